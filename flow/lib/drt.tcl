source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
source [file dirname [info script]]/checks.tcl
set_thread_count $threads
if {[info exists route_threads]} {
    set_thread_count $route_threads
}
set reports $::env(REPORTS_DIR)
set spef [file rootname $::env(OUTPUT)].spef

read_db $::env(INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
set timing_corners {ss ff}
source [file dirname [info script]]/timing.tcl
if {![grt::have_routes]} {
    error "route: $::env(INPUT) holds no global routes"
}

# The worst setup endpoints at the slow corner, as pairs of pin and slack in ps.
proc worst_endpoints {count} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [list [get_property $path_end endpoint] [get_property $path_end slack]]
    }
    return [lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]]
}

proc endpoint_slack {pin} {
    set path_end [lindex [find_timing_paths -path_delay max -scenes ss -to $pin] 0]
    if {$path_end eq ""} {
        error "route: no path to [get_full_name $pin] after extraction"
    }
    return [get_property $path_end slack]
}

# estimate ahead of routing
estimate_parasitics -global_routing
set estimated [worst_endpoints $rc_endpoints]

# detailed route
tee -variable route_log [list detailed_route -output_drc $reports/route_drc.rpt \
    -droute_end_iter $drt_end_iteration -drc_report_iter_step 1 -verbose 1]
set violations ""
foreach line [split $route_log \n] {
    regexp {Number of violations = (\d+)} $line -> violations
}
if {$violations eq ""} {
    error "route: the router reported no violation count"
}
set problems [concat [check_macros $block] [check_supplies $block]]
if {$violations > 0} {
    lappend problems "$violations routing violations after $drt_end_iteration passes, see $reports/route_drc.rpt"
}
if {![design_is_routed -verbose]} {
    lappend problems "nets are left unrouted"
}
# A route left with violations is still written, as -failed beside the output, extracted
# and reported, and the stage stops at the end.
set written $::env(OUTPUT)
if {[llength $problems]} {
    set written [file rootname $::env(OUTPUT)]-failed.odb
    set spef [file rootname $written].spef
}

# Extraction drops the router's patches from the database in memory, so the database is
# written first.
write_db $written

# extraction
extract_parasitics -ext_model_file $tech_rcx_rules
file delete $spef
write_spef $spef
if {![file exists $spef]} {
    error "no parasitics were extracted"
}
foreach corner $timing_corners {
    read_spef -corner $corner $spef
}

# estimate against extraction
set channel [open $reports/rc_endpoints.txt w]
puts $channel "# endpoint estimated_ps extracted_ps difference_ps"
set worst_difference 0.0
foreach pair $estimated {
    lassign $pair pin before
    set after [endpoint_slack $pin]
    set difference [expr {$after - $before}]
    if {abs($difference) > abs($worst_difference)} {
        set worst_difference $difference
    }
    puts $channel [format "%s %.1f %.1f %.1f" [get_full_name $pin] $before $after $difference]
}
close $channel

# reports, setup at the slow corner and hold at the fast one
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
report_worst_slack -max > $reports/route_timing.txt
report_tns -max >> $reports/route_timing.txt
report_worst_slack -min >> $reports/route_timing.txt
report_tns -min >> $reports/route_timing.txt
report_clock_skew >> $reports/route_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/route_timing.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/route_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/route_hold_paths.txt
report_design_area > $reports/route_area.txt

puts [format "route: %s violations, extracted setup slack %.1f ps, hold slack %.1f ps" $violations $setup_slack $hold_slack]
puts [format "route: %d worst endpoints, estimate and extraction differ by up to %.1f ps" [llength $estimated] $worst_difference]
stop_on_problems route $problems
