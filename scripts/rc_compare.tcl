# usage: DATABASE=route.odb SPEF=route.spef OUTPUT=endpoints.txt SETUP=... BLOCK_DIR=... TECH_DIR=... SDC=... openroad -exit scripts/rc_compare.tcl
# Lists the worst setup endpoints at the slow corner with their slack from the global-route
# estimate, under the present layer values, and from extraction, in the form that
# scripts/check_rc_correlation.tcl reads. The route stage writes the same list as it routes;
# this serves when the layer values change after the route.

source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
set_thread_count $threads
read_db $::env(DATABASE)
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/lib/timing.tcl
if {![grt::have_routes]} {
    error "rc compare: $::env(DATABASE) holds no global routes"
}

estimate_parasitics -global_routing
set estimated {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $rc_endpoints -endpoint_path_count 1 -sort_by_slack] {
    lappend estimated [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
set estimated [lrange [lsort -real -index 1 $estimated] 0 [expr {$rc_endpoints - 1}]]

read_spef $::env(SPEF)
set channel [open $::env(OUTPUT) w]
puts $channel "# endpoint estimated_ps extracted_ps difference_ps"
foreach pair $estimated {
    lassign $pair name before
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
        set endpoint [get_ports $name]
    }
    set path_end [lindex [find_timing_paths -path_delay max -to $endpoint] 0]
    if {$path_end eq ""} {
        error "rc compare: no path to $name after extraction"
    }
    set after [get_property $path_end slack]
    puts $channel [format "%s %.1f %.1f %.1f" $name $before $after [expr {$after - $before}]]
}
close $channel
puts "rc compare: [llength $estimated] endpoints written to $::env(OUTPUT)"
