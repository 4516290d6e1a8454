source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/vt_mix.tcl
set_thread_count $threads
set reports $::env(REPORTS_DIR)

read_db $::env(INPUT)
set block [ord::get_db_block]
source $::env(BLOCK_DIR)/clock.tcl

# The tree is built, so the port budgets are read against it from here on.
set ::clock_tree_built 1
set timing_corners {ss ff}
source [file dirname [info script]]/timing.tcl

# Overflow as the router's final congestion table gives it, or, where an incremental run
# prints no table, summed over the congestion report that it writes.
proc overflow_total {log report_file} {
    set total ""
    foreach line [split $log \n] {
        if {[regexp {^Total\s+.*\s(\d+)\s*$} $line -> count]} {
            set total $count
        }
    }
    if {$total ne ""} {
        return $total
    }
    set total 0
    if {[file exists $report_file]} {
        set channel [open $report_file]
        while {[gets $channel line] >= 0} {
            if {[regexp {overflow:(\d+)} $line -> count]} {
                incr total $count
            }
        }
        close $channel
    }
    return $total
}

proc route_incremental {report_file} {
    file delete $report_file
    global_route -start_incremental
    detailed_placement
    tee -quiet -variable log [list global_route -end_incremental -allow_congestion -verbose -congestion_report_file $report_file]
    return [overflow_total $log $report_file]
}

# global route
foreach {layer adjustment} $grt_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
file delete $reports/grt_congestion.rpt
tee -variable log [list global_route -allow_congestion -verbose -congestion_report_file $reports/grt_congestion.rpt]
set overflow [overflow_total $log $reports/grt_congestion.rpt]
puts "grt: overflow $overflow after the first global route"
if {$overflow > 0} {
    write_db [file rootname $::env(OUTPUT)]-failed.odb
    error "grt: overflow $overflow, see $reports/grt_congestion.rpt"
}

# electrical repair on routed estimates
estimate_parasitics -global_routing
repair_design
set overflow [route_incremental $reports/grt_congestion_design.rpt]

# timing repair
# Hold cells are freed for the hold pass alone, as in the clock tree stage.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_target_ps -repair_tns 100
unset_dont_use $tech_hold_cells
repair_timing -hold -hold_margin $hold_margin_ps
set_dont_use $tech_hold_cells
global_connect
incr overflow [route_incremental $reports/grt_congestion_timing.rpt]

# second setup repair
# As in the tree stage, the hold repair and the routes after it take setup slack that the
# first repair had won: the fourteenth pass's global route came to -4.1 ps after a first
# repair to +44.2 ps (grt_27), behind a 94 ps hold buffer after a result register. With the
# second repair the same stage ends at +50.0 ps, hold 9.7 ps (grt_28).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_target_ps -repair_tns 100
global_connect
incr overflow [route_incremental $reports/grt_congestion_setup.rpt]

check_placement -verbose
set clock_cells [concat $tech_clock_buffers $tech_clock_inverters $tech_clock_gates]
set problems [concat [check_macros $block] [check_supplies $block] [check_clock_cells $block $clock_ports $clock_cells]]
if {$overflow > 0} {
    lappend problems "overflow $overflow after repair"
}

# reports, setup at the slow corner and hold at the fast one
estimate_parasitics -global_routing
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
report_worst_slack -max > $reports/grt_timing.txt
report_tns -max >> $reports/grt_timing.txt
report_worst_slack -min >> $reports/grt_timing.txt
report_tns -min >> $reports/grt_timing.txt
report_clock_skew >> $reports/grt_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/grt_timing.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/grt_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/grt_hold_paths.txt
report_design_area > $reports/grt_area.txt
vt_mix $block $reports/grt_vt.txt
stop_on_problems grt $problems

# stage margin
puts [format "grt: worst setup slack %.1f ps against a target of %d ps: %s" $setup_slack $grt_setup_target_ps \
    [expr {$setup_slack >= $grt_setup_target_ps ? "met" : "not met"}]]
puts [format "grt: worst hold slack %.1f ps, no overflow" $hold_slack]

write_db $::env(OUTPUT)
