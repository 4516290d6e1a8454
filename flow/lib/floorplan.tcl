source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
source [file dirname [info script]]/scan.tcl
set_thread_count $threads
set reports $::env(REPORTS_DIR)

# design
read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
    read_lef $lef
}
foreach lib $tech_libs_ss {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size
# The core holds the synthesized cells with scan flops in place of plain ones, plus the
# macros, at the starting utilization. Repair and the clock tree come out of the rest.
set db [ord::get_db]
set flop_master [$db findMaster $tech_flop]
set scan_master [$db findMaster $tech_scan_flop]
set scan_growth [expr {([$scan_master getWidth] - [$flop_master getWidth]) * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$master getName] eq $tech_flop && ![scan_excluded [$inst getName]]} {
            incr scan_flops
        }
    }
}
set scan_area [expr {$cell_area + $scan_flops * $scan_growth}]
set core_area [expr {($scan_area + $macro_area) / $core_utilization}]

# The outline, margins included, is the strip of the block's aspect; the core inside it has
# the area above. A block whose outline is fixed gives it as outline_die_um instead, and the
# utilization then follows from its cells.
set margin $core_margin_um
if {[info exists outline_die_um]} {
    lassign $outline_die_um fixed_width fixed_height
    set die_height $fixed_height
    set core_area [expr {($fixed_width - 2 * $margin) * ($fixed_height - 2 * $margin)}]
} else {
    set sum [expr {2 * $margin * ($outline_aspect + 1)}]
    set die_height [expr {($sum + sqrt($sum ** 2 - 4 * $outline_aspect * (4 * $margin ** 2 - $core_area))) / (2 * $outline_aspect)}]
}
set core_height [expr {round(($die_height - 2 * $margin) / $tech_row_height) * $tech_row_height}]
set core_width [expr {round($core_area / $core_height / $tech_site_width) * $tech_site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $tech_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_um $core_margin_um [expr {$core_margin_um + $core_width}] [expr {$core_margin_um + $core_height}]]
source $tech_tracks

set summary [open $reports/floorplan.txt w]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "scan_flops %d" $scan_flops]
puts $summary [format "cell_area_with_scan_um2 %.1f" $scan_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_um %.3f %.3f" $core_width $core_height]
puts $summary [format "die_um %.3f %.3f" $die_width $die_height]
close $summary
puts [format "floorplan: core %.2f x %.2f um from %.0f um2 of cells with scan and %.0f um2 of macros" \
    $core_width $core_height $scan_area $macro_area]

# macros, pins, keep-outs
source $::env(BLOCK_DIR)/floorplan.tcl

# scan flops
scan_swap $block

# taps
cut_rows -halo_width_x $macro_halo_x_um -halo_width_y $macro_halo_y_um -row_min_width $tap_row_min_um
tapcell -distance $tap_distance_um -tapcell_master $tech_tap_cell -endcap_master $tech_tap_cell

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(OUTPUT)
