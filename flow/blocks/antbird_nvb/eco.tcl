# Hold repair can leave a few endpoints short (RSZ-0064), mostly at the SRAM inputs, whose
# pins all sit on one edge. Each endpoint still under the margin at either corner gets a
# delay cell of its own in front of its pin, where setup at the slow corner leaves room.
# Misses are taken at both corners, since port registers late on the tree miss hold at
# the slow one too.
# Path ends are turned into pin names before the first edit, since an edit invalidates them.

set eco_hold_cell HB2xp67_ASAP7_75t_R
set eco_hold_cell_delay_ps 40
set eco_hold_endpoints 100

proc hold_misses {count per_endpoint margin_ps} {
    set misses {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count $count \
            -endpoint_path_count $per_endpoint -slack_max [expr {$margin_ps - 0.5}]] {
        lappend misses [list [get_full_name [get_property $path_end endpoint]] \
            [get_full_name [get_property $path_end startpoint]]]
    }
    return $misses
}

proc setup_slack_ps {args} {
    set path_end [lindex [find_timing_paths -path_delay max -scenes ss {*}$args] 0]
    if {$path_end eq ""} {
        return 1e9
    }
    return [expr {[get_property $path_end slack]}]
}

# A delay cell goes at the pin itself. At a macro's origin it would land inside the macro,
# where the legalizer that insert_buffer calls crashes.
proc location_of {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] x y
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set inserted 0
foreach miss [hold_misses $eco_hold_endpoints 1 $hold_margin_ps] {
    set pin [get_pins -quiet [lindex $miss 0]]
    if {$pin eq ""} continue
    if {[setup_slack_ps -to $pin] < $eco_setup_margin_ps + $eco_hold_cell_delay_ps} continue
    incr inserted
    insert_buffer -buffer_cell $eco_hold_cell -load_pins [list [get_full_name $pin]] -location [location_of $pin] \
        -buffer_name eco_hold_$inserted -net_name eco_hold_$inserted
}
puts "eco: $inserted delay cells at hold endpoints left by repair"

# Where the endpoint has no setup room, because its other inputs come from ports or
# long paths, the delay goes on the launching register's output instead. Registers behind
# the shallow clock gates (configuration, APB side) launch early enough for that. Every
# short path to such an endpoint is taken, since each launching register needs its own.
set eco_launch_cell HB4xp67_ASAP7_75t_R
set eco_launch_cell_delay_ps 110
set eco_launch_paths 2000

set launched 0
set buffered_nets {}
foreach miss [hold_misses $eco_launch_paths 100 $hold_margin_ps] {
    set start [get_pins -quiet [lindex $miss 1]]
    if {$start eq ""} continue
    foreach output [get_pins -of_objects [get_cells -of_objects $start] -filter "direction==output"] {
        set net_name [get_full_name [get_nets -of_objects $output]]
        if {$net_name in $buffered_nets} continue
        if {[setup_slack_ps -through $output] < $eco_setup_margin_ps + $eco_launch_cell_delay_ps} continue
        incr launched
        lappend buffered_nets $net_name
        insert_buffer -buffer_cell $eco_launch_cell -net $net_name -location [location_of $output] \
            -buffer_name eco_launch_$launched -net_name eco_launch_$launched
    }
}
puts "eco: $launched delay cells at launching registers"
