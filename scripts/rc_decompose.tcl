# usage: DATABASE=7_route.odb SPEF=7_route.spef OUTPUT=folder SETUP=... TECH_DIR=... SDC=... openroad -exit scripts/rc_decompose.tcl
# Times the worst setup endpoints at the slow corner once under the global-route estimate and
# once under extraction, and writes their paths (paths_estimated.json, paths_extracted.json)
# and a table of every net on them (nets.txt), which scripts/rc_decompose.py splits and
# groups. Both sets of endpoints are written: the worst by estimate and the worst by
# extraction.

source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
set_thread_count [expr {min($threads, 4)}]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/lib/timing.tcl
source [file dirname [info script]]/../flow/lib/clock_layers.tcl
if {![grt::have_routes]} {
    error "rc decompose: $::env(DATABASE) holds no global routes"
}
set output $::env(OUTPUT)
file mkdir $output
set scene [sta::cmd_scene]

proc worst_endpoints {count} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
    }
    return [lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]]
}

proc endpoint_object {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    return $pin
}

proc write_paths {file_name names} {
    set channel [open $file_name w]
    foreach name $names {
        tee -quiet -variable text [list report_checks -path_delay max -to [endpoint_object $name] -format json -digits 6]
        puts $channel $text
    }
    close $channel
}

set nets {}
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ni {SIGNAL CLOCK}} continue
    lappend nets $net
}

# estimate
estimate_parasitics -global_routing
set by_estimate [worst_endpoints $rc_endpoints]
foreach net $nets {
    set estimated_c($net) [expr {[$net wire_capacitance $scene max] * 1e15}]
}

# extraction
read_spef $::env(SPEF)
set by_extraction [worst_endpoints $rc_endpoints]
set names {}
foreach pair [concat $by_estimate $by_extraction] {
    if {[lindex $pair 0] ni $names} {
        lappend names [lindex $pair 0]
    }
}
write_paths $output/paths_extracted.json $names
foreach net $nets {
    set extracted_c($net) [expr {[$net wire_capacitance $scene max] * 1e15}]
    set extracted_r($net) [rsz::sum_parasitic_network_resist $net]
}

# estimate again, held to the first one
estimate_parasitics -global_routing
lassign [lindex $by_estimate 0] first slack
set again [get_property [lindex [find_timing_paths -path_delay max -to [endpoint_object $first]] 0] slack]
if {abs($again - $slack) > 0.05} {
    error "rc decompose: the second estimate gives $first $again ps against $slack ps"
}
write_paths $output/paths_estimated.json $names

set channel [open $output/endpoints.txt w]
puts $channel "# set endpoint slack_ps"
foreach pair $by_estimate {
    puts $channel "estimate [lindex $pair 0] [format %.2f [lindex $pair 1]]"
}
foreach pair $by_extraction {
    puts $channel "extraction [lindex $pair 0] [format %.2f [lindex $pair 1]]"
}
close $channel

# nets on the paths
set path_nets [dict create]
foreach file_name [list $output/paths_extracted.json $output/paths_estimated.json] {
    set channel [open $file_name]
    foreach {match name} [regexp -all -inline {"net": "([^"]*)"} [read $channel]] {
        dict set path_nets $name 1
    }
    close $channel
}

# macro outlines with their halo, grown by the distance that counts as beside
set beside_um 5.0
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set grow [expr {round($beside_um * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

set grid [$block getGCellGrid]
set gcell_x [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set gcell_y [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
set tech [ord::get_db_tech]
set layer_names {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        lappend layer_names [$layer getNumber] [$layer getName]
    }
}
set layer_r [dict create]
foreach {layer resistance capacitance} $layer_rc {
    dict set layer_r $layer $resistance
}
set gate_masters $tech_clock_gates

set channel [open $output/nets.txt w]
puts $channel "# net type driver fanout gate_enable macro span_x span_y hpwl_um est_c_ff ext_c_ff est_r_ohm ext_r_ohm grt_um routed_um guide_um grt_by_layer routed_by_layer"
puts $channel "# gcell_um [format %.3f [expr {double($gcell_x) / $dbu}]] [format %.3f [expr {double($gcell_y) / $dbu}]]"
foreach name [dict keys $path_nets] {
    set net [get_nets -quiet $name]
    if {$net eq "" || ![info exists estimated_c($net)]} continue
    set db_net [sta::sta_to_db_net $net]
    set driver_master -
    set fanout 0
    set enable 0
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal]} {
            set driver_master $master
        } else {
            incr fanout
            if {$master in $gate_masters && [[$iterm getMTerm] getName] eq "ENA"} {
                set enable 1
            }
        }
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$db_net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr fanout
        } else {
            set driver_master port
        }
    }
    if {![llength $xs]} continue
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set span_x [expr {$x1 / $gcell_x - $x0 / $gcell_x + 1}]
    set span_y [expr {$y1 / $gcell_y - $y0 / $gcell_y + 1}]
    set macro 0
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x1 >= $bx0 && $x0 <= $bx1 && $y1 >= $by0 && $y0 <= $by1} {
            set macro 1
            break
        }
    }

    # lengths by layer: global route, routed wire and guide boxes
    set lengths [grt::route_layer_lengths $db_net]
    set grt_fields {}
    set grt_total 0.0
    set estimated_r 0.0
    foreach {number layer} $layer_names {
        set length [expr {[lindex $lengths $number] / double($dbu)}]
        if {$length > 0} {
            lappend grt_fields "$layer=[format %.2f $length]"
            set grt_total [expr {$grt_total + $length}]
            if {[dict exists $layer_r $layer]} {
                set estimated_r [expr {$estimated_r + $length * [dict get $layer_r $layer] * 1e3}]
            }
        }
    }
    set routed_fields {}
    set routed_total 0.0
    dict for {layer length} [wire_layer_lengths $db_net] {
        if {$length > 0} {
            lappend routed_fields "$layer=[format %.2f $length]"
            set routed_total [expr {$routed_total + $length}]
        }
    }
    set guide_total 0.0
    dict for {layer length} [guide_layer_lengths $db_net] {
        set guide_total [expr {$guide_total + $length}]
    }
    puts $channel [format "%s %s %s %d %d %d %d %d %.2f %.3f %.3f %.1f %.1f %.2f %.2f %.2f %s %s" \
        $name [string tolower [$db_net getSigType]] $driver_master $fanout $enable $macro $span_x $span_y \
        [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}] $estimated_c($net) $extracted_c($net) \
        $estimated_r [expr {$extracted_r($net)}] $grt_total $routed_total $guide_total \
        [expr {[llength $grt_fields] ? [join $grt_fields ,] : "-"}] \
        [expr {[llength $routed_fields] ? [join $routed_fields ,] : "-"}]]
}
close $channel
puts "rc decompose: [llength $names] endpoints, [dict size $path_nets] nets written to $output"
