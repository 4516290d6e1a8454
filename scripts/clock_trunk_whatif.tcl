# usage: DATABASE=8_eco_2.odb [SPEF=8_eco_2.spef] TRUNK_SLEW=ps SETUP=... BLOCK_DIR=... TECH_DIR=... SDC=...
#            openroad -exit scripts/clock_trunk_whatif.tcl
# A what-if, not a flow stage: each clock buffer that drives only clock buffers, whose
# sinks see more than TRUNK_SLEW ps of slew at SS and whose centre lies more than 10 um from
# the centre of its sinks' bounding box, moves to that centre; only the moved cells are
# legalized. The core_clk arrivals are printed before and after, both on the placement
# estimate (and first on the extraction if SPEF is given): mean register arrival, latest
# insertion, the port registers' range from the mean and how many lie beyond 30 ps, and the
# worst register clock slew. Nothing is written.
source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
source $::env(BLOCK_DIR)/clock.tcl
set_thread_count 2
read_db $::env(DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
set timing_corners ss
source [file dirname [info script]]/../flow/lib/timing.tcl
set slew_limit $::env(TRUNK_SLEW)
set offset_um 10
set skipped [concat [get_ports $clock_ports] [get_ports $clock_check_skip_ports]]
set port_clock_pins {}
foreach port [all_inputs] {
    if {$port in $skipped} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        lappend port_clock_pins {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"]
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {![get_property $pin is_port] && [get_property $pin is_clock]} { lappend port_clock_pins $pin }
    }
}
set port_clock_pins [lsort -unique $port_clock_pins]
set regs {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} { lappend regs $pin }
}
set port_clock_pins [lmap pin $port_clock_pins {expr {$pin in $regs ? $pin : [continue]}}]
proc stats {label} {
    set sum 0.0
    foreach pin $::regs { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    set mean [expr {$sum/[llength $::regs]}]
    set lo 1e9
    set hi -1e9
    set over 0
    foreach pin $::port_clock_pins {
        set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
        set lo [expr {min($lo, $offset)}]
        set hi [expr {max($hi, $offset)}]
        if {abs($offset) > 30} { incr over }
    }
    set ins 0
    set cs 0
    foreach pin $::regs {
        set ins [expr {max($ins, [get_property $pin arrival_max_rise])}]
        set cs [expr {max($cs, [get_property $pin slew_max])}]
    }
    puts [format "whatif %-9s mean %.1f ps, insertion %.1f ps, port registers %+.1f to %+.1f ps, %d beyond 30 ps, clock slew %.1f ps" $label $mean $ins $lo $hi $over $cs]
}
if {[info exists ::env(SPEF)]} { read_spef $::env(SPEF); stats extracted }
estimate_parasitics -placement
stats estimate
# rule
set movers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tech_clock_buffers} continue
    set out NULL
    foreach it [$inst getITerms] { if {[$it isOutputSignal] && [$it getNet] ne "NULL"} {set out [$it getNet]} }
    if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
    set n 0; set bufs 0; set worst 0.0
    set x0 1e12; set x1 -1e12; set y0 1e12; set y1 -1e12
    foreach it [$out getITerms] {
        if {[$it isOutputSignal]} continue
        set s [$it getInst]; incr n
        if {[[$s getMaster] getName] in $tech_clock_buffers} {incr bufs}
        set b [$s getBBox]; set sx [expr {([$b xMin]+[$b xMax])/2}]; set sy [expr {([$b yMin]+[$b yMax])/2}]
        set x0 [expr {min($x0,$sx)}]; set x1 [expr {max($x1,$sx)}]; set y0 [expr {min($y0,$sy)}]; set y1 [expr {max($y1,$sy)}]
        set p [get_pins -quiet "[$s getName]/[[$it getMTerm] getName]"]
        if {$p ne ""} { set worst [expr {max($worst, [get_property $p slew_max]*1.0)}] }
    }
    if {$n < 2 || $bufs != $n || $worst <= $slew_limit} continue
    set cx [expr {($x0+$x1)/2}]; set cy [expr {($y0+$y1)/2}]
    set b [$inst getBBox]; set dx [expr {([$b xMin]+[$b xMax])/2}]; set dy [expr {([$b yMin]+[$b yMax])/2}]
    set off [expr {abs($cx-$dx)+abs($cy-$dy)}]
    if {$off <= [ord::microns_to_dbu $offset_um]} continue
    lappend movers [list $inst $cx $cy $off $worst]
}
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [$inst getLocation] }
foreach m $movers {
    lassign $m inst cx cy off worst
    set b [$inst getBBox]
    $inst setLocation [expr {$cx - [$b getDX]/2}] [expr {$cy - [$b getDY]/2}]
    puts [format "whatif: %s moved %.1f um, sink slew %.1f ps" [$inst getName] [ord::dbu_to_microns $off] $worst]
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $masters [$inst getName]] eq [$inst getLocation]} { $inst setPlacementStatus LOCKED; lappend locked $inst }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
estimate_parasitics -placement
stats moved
