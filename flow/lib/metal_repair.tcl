source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
source [file dirname [info script]]/checks.tcl
set_thread_count $threads
set reports $::env(REPORTS_DIR)
set spef [file rootname $::env(OUTPUT)].spef

# Metal-only repair of the routed block: the wires of the nets that the block's setup names
# (metal_repair_nets) are taken away and drawn again by the detailed router on their own
# guides, with every other wire, cell and guide left as it is. No cell moves or changes, so
# the netlist is the ECO's. With no net named, the ECO's database is written unchanged.

read_db $::env(INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
set timing_corners {ss ff}
source [file dirname [info script]]/timing.tcl

proc slacks {} {
    return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
foreach corner $timing_corners {
    read_spef -corner $corner $::env(SPEF)
}
lassign [slacks] setup_before hold_before

# Every named net must exist, be a signal net and carry a wire, or the stage stops: a name
# that no longer matches means the layout has changed under the list.
set problems {}
set nets {}
foreach name $metal_repair_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend problems "metal repair: no net $name"
    } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        lappend problems "metal repair: $name is a supply net"
    } elseif {[$net getWire] eq "NULL"} {
        lappend problems "metal repair: $name has no wire"
    } elseif {[llength [$net getGuides]] == 0} {
        lappend problems "metal repair: $name has no guides to route on"
    } else {
        lappend nets $net
    }
}
stop_on_problems metal_repair $problems

if {[llength $nets] == 0} {
    puts "metal repair: no nets named, the ECO's database is kept"
    write_db $::env(OUTPUT)
    file copy -force $::env(SPEF) $spef
    exit 0
}

foreach net $nets {
    odb::dbWire_destroy [$net getWire]
}
puts "metal repair: wires of [llength $nets] nets removed: [lmap net $nets {$net getName}]"

if {[info exists route_threads]} {
    set_thread_count $route_threads
}
tee -variable route_log [list detailed_route -output_drc $reports/metal_repair_drc.rpt \
    -droute_end_iter $drt_end_iteration -verbose 1]
set_thread_count $threads
set violations ""
foreach line [split $route_log \n] {
    regexp {Number of violations = (\d+)} $line -> violations
}
set problems [concat [check_macros $block] [check_supplies $block]]
if {$violations eq ""} {
    lappend problems "the router reported no violation count"
} elseif {$violations > 0} {
    lappend problems "$violations routing violations, see $reports/metal_repair_drc.rpt"
}
foreach net $nets {
    if {[$net getWire] eq "NULL"} {
        lappend problems "metal repair: [$net getName] was not routed again"
    }
}
if {![design_is_routed -verbose]} {
    lappend problems "nets are left unrouted"
}
if {[llength $problems]} {
    write_db [file rootname $::env(OUTPUT)]-failed.odb
}
stop_on_problems metal_repair $problems
# extraction drops the router's patches, so the database is written first
write_db $::env(OUTPUT)

extract_parasitics -ext_model_file $tech_rcx_rules
file delete $spef
write_spef $spef
if {![file exists $spef]} {
    error "no parasitics were extracted"
}
foreach corner $timing_corners {
    read_spef -corner $corner $spef
}
lassign [slacks] setup_after hold_after
report_worst_slack -max > $reports/metal_repair_timing.txt
report_worst_slack -min >> $reports/metal_repair_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/metal_repair_timing.txt
puts [format "metal repair: extracted setup slack %.1f ps (was %.1f), hold slack %.1f ps (was %.1f)" \
    $setup_after $setup_before $hold_after $hold_before]
