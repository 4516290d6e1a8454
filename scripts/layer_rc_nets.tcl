# usage: DATABASE=routed.odb SPEF=routed.spef OUTPUT=nets.csv SETUP=... BLOCK_DIR=... TECH_DIR=... SDC=... openroad -exit scripts/layer_rc_nets.tcl
# Writes, for every routed signal and clock net, its extracted wire resistance and capacitance
# beside the lengths that the placement and global-route estimates see. The fit is done by
# scripts/fit_layer_rc.py.

source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
set_thread_count $threads
read_db $::env(DATABASE)
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/lib/timing.tcl
set tech [ord::get_db_tech]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
if {![grt::have_routes]} {
    error "layer rc: $::env(DATABASE) holds no global routes"
}

proc wire_rc {net} {
    return [list [expr {[rsz::sum_parasitic_network_resist $net] / 1e3}] \
        [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]]
}

set nets {}
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$db_net getWire] eq "NULL" && [llength [$db_net getGuides]] == 0} continue
    if {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] < 2} continue
    lappend nets $net
}

# extracted
read_spef $::env(SPEF)
foreach net $nets {
    set extracted($net) [wire_rc $net]
}

# Placement estimates every net at one value a micron (clocks at the clock layer's), so its
# length is the estimated capacitance over that value.
estimate_parasitics -placement
set clock_c [lindex $layer_rc [expr {[lsearch -exact $layer_rc $clock_wire_layer] + 2}]]
foreach net $nets {
    set c [expr {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK" ? $clock_c : [lindex $signal_wire_rc 1]}]
    set steiner($net) [expr {[lindex [wire_rc $net] 1] / $c}]
}

# global route lengths by layer
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        lappend routing_layers [$layer getNumber] [$layer getName]
    }
}
set channel [open $::env(OUTPUT) w]
puts $channel "net,type,extracted_r_kohm,extracted_c_ff,steiner_um,[join [dict values $routing_layers] ,]"
foreach net $nets {
    set db_net [sta::sta_to_db_net $net]
    set lengths [grt::route_layer_lengths $db_net]
    set row [list [get_full_name $net] [string tolower [$db_net getSigType]] {*}$extracted($net) $steiner($net)]
    foreach number [dict keys $routing_layers] {
        lappend row [expr {[lindex $lengths $number] / double($dbu)}]
    }
    puts $channel [join $row ,]
}
close $channel
puts "layer rc: [llength $nets] nets written to $::env(OUTPUT)"
