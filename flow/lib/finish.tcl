source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
source [file dirname [info script]]/checks.tcl
set_thread_count $threads
set reports $::env(REPORTS_DIR)
set output [file rootname $::env(OUTPUT)]
set views $::env(VIEWS_DIR)
file mkdir $views

read_db $::env(INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
source [file dirname [info script]]/timing.tcl

# fill
# Every gap in every row is filled, down to the half-site filler, and taps stay as placed.
# The filler takes the implant of its neighbours, so each flavour in use brings its own.
set fillers {}
foreach vt $vt_flavours {
    foreach name $fill_cells {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
set fill_area 0.0
set macro_area 0.0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[lsearch -exact $fillers [$master getName]] >= 0} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$master getName] eq $tech_tap_cell} {
            incr taps
        }
    }
}
set problems [concat [check_macros $block] [check_supplies $block]]
set empty [expr {($row_area - $cell_area - $fill_area) / ($dbu * $dbu)}]
if {abs($empty) > 0.01} {
    lappend problems [format "%.2f um2 of the rows is left empty" $empty]
}
if {$taps == 0} {
    lappend problems "no tap cells"
}
stop_on_problems finish $problems
set core [$block getCoreArea]
set utilization [expr {($cell_area + $macro_area) / (double([$core dx]) * [$core dy])}]
set channel [open $reports/finish_area.txt w]
puts $channel [format "cell_area_um2 %.1f" [expr {$cell_area / ($dbu * $dbu)}]]
puts $channel [format "macro_area_um2 %.1f" [expr {$macro_area / ($dbu * $dbu)}]]
puts $channel [format "fill_area_um2 %.1f" [expr {$fill_area / ($dbu * $dbu)}]]
puts $channel [format "core_area_um2 %.1f" [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]]
puts $channel [format "utilization %.4f" $utilization]
puts $channel "tap_cells $taps"
close $channel

# Verilog keeps nets and instances in one name space, so a net named like an instance
# (the scan enable tree's buffers and their nets) is renamed before anything is written.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "finish: $renamed nets renamed apart from instances"

# Extraction drops the router's patches from the database in memory, so the database,
# its DEF and the netlist are written first.
write_db $::env(OUTPUT)
write_def $output.def

# GDS
set gds_files {}
foreach vt $vt_flavours {
    lappend gds_files $tech_platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
puts [exec klayout -zz -rd design=$design -rd def_file=$output.def -rd out_file=$output.gds \
    -rd tech_file=$tech_platform/KLayout/asap7.lyt -rd empty_cells=[join $macro_masters |] \
    -rd "lef_files=[join [concat [list $tech_lef] $tech_cell_lefs $tech_macro_lefs]]" \
    -rd "gds_files=[join $gds_files]" -r [file dirname [info script]]/stream.py 2>@1]
write_verilog -remove_cells [concat $fillers [list $tech_tap_cell]] $views/$design.v
write_sdc -no_timestamp $views/$design.sdc
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# hand-off parasitics
extract_parasitics -ext_model_file $tech_rcx_rules
file delete $views/$design.spef
write_spef $views/$design.spef
if {![file exists $views/$design.spef]} {
    error "no parasitics were extracted"
}

puts [format "finish: utilization %.1f%% without fill, %d taps, rows filled" [expr {100 * $utilization}] $taps]
