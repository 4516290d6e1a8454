# usage: DATABASE=db.odb PARASITICS=placement|global_route|extraction|computed [SPEF=routed.spef]
#            OUTPUT=report.txt SETUP=... BLOCK_DIR=... TECH_DIR=... SDC=... openroad -exit scripts/clock_trunk_arithmetic.tcl
# Writes the clock trunk's late rise arrival and slew at SS at every trunk buffer, and each
# trunk net's wire resistance, capacitance and length, under one kind of parasitics.
# Computed parasitics are the fitted layer values on each net's routed length by layer, laid
# as a uniform line along each branch and read as a SPEF, so the database must be routed.
# scripts/clock_trunk_arithmetic.py makes the table from the reports.

source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
source $::env(BLOCK_DIR)/clock.tcl
source [file dirname [info script]]/../flow/lib/clock_layers.tcl
set_thread_count [expr {min($threads, 4)}]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/lib/timing.tcl
set parasitics $::env(PARASITICS)

# trunk nets by stage from the port, the port's net as stage -1; a repeater in a long
# branch is a stage of its own
set port_net [[$block findBTerm $clock_trunk_port] getNet]
set trunk [list -1 [list $port_net]]
set nets [list $port_net]
for {set level 0} {[llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^clock_trunk_.*_buffer$} [$inst getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    if {[llength $next]} {
        lappend trunk $level $next
    }
    set nets $next
}
if {[llength $trunk] / 2 - 1 < $clock_trunk_levels + 1} {
    error "clock trunk arithmetic: [expr {[llength $trunk] / 2 - 1}] trunk stages found in $::env(DATABASE)"
}
set clock_trunk_levels [expr {[llength $trunk] / 2 - 2}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [lrange [$iterm getAvgXY] 1 2]
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    return [lrange [$bterm getFirstPinLocation] 1 2]
}

proc sinks_of {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc layer_value {layer column} {
    set index [lsearch -exact $::layer_rc $layer]
    return [lindex $::layer_rc [expr {$index + $column}]]
}

# computed parasitics
# The rule doubles the width on M4 to M7, but extraction reads the trunk's wire at the fitted
# value a micron all the same (route_17: 22.5 ohm/um on clock_trunk_0_0, M4 fitted at 22.4),
# so the resistance is taken as fitted. NDR_RESISTANCE_FACTOR (0.5 for a halved one)
# scales it on those layers. The capacitance is taken as fitted. Each branch is a uniform
# line from the driver to its sink, and the net's driving-point load is reduced to a pi
# model by its first three admittance moments.
proc line_moments {resistance capacitance load} {
    set sections 32
    set r [expr {$resistance / $sections}]
    set c [expr {$capacitance / $sections}]
    lassign [list [expr {$load + $c / 2}] 0.0 0.0] y1 y2 y3
    for {set step 0} {$step < $sections} {incr step} {
        set y3 [expr {$y3 - 2 * $r * $y1 * $y2 + $r * $r * $y1 * $y1 * $y1}]
        set y2 [expr {$y2 - $r * $y1 * $y1}]
        set y1 [expr {$y1 + ($step == $sections - 1 ? $c / 2 : $c)}]
    }
    return [list $y1 $y2 $y3]
}

if {$parasitics eq "computed"} {
    regexp {M(\d+):M(\d+)} $clock_trunk_ndr -> low high
    set ndr_factor [expr {[info exists ::env(NDR_RESISTANCE_FACTOR)] ? $::env(NDR_RESISTANCE_FACTOR) : 1.0}]
    set pin_load [expr {[sta::capacitance_sta_ui [[get_lib_pins */$clock_trunk_buffer/A] capacitance NULL max]]}]
    set computed {}
    dict for {level nets} $trunk {
        if {$level == $clock_trunk_levels} continue
        foreach net $nets {
            set resistance 0.0
            set capacitance 0.0
            dict for {layer length} [wire_layer_lengths $net] {
                set r [expr {[layer_value $layer 1] * $length}]
                regexp {^M(\d+)$} $layer -> number
                if {$level >= 0 && $number >= $low && $number <= $high} {
                    set r [expr {$r * $ndr_factor}]
                }
                set resistance [expr {$resistance + $r}]
                set capacitance [expr {$capacitance + [layer_value $layer 2] * $length}]
            }
            if {$capacitance == 0.0} {
                error "clock trunk arithmetic: [$net getName] has no routed wire in $::env(DATABASE)"
            }
            set sinks [sinks_of $net]
            set branch_r [expr {$resistance / [llength $sinks]}]
            set branch_c [expr {$capacitance / [llength $sinks]}]
            lassign [line_moments $branch_r $branch_c $pin_load] y1 y2 y3
            set y1 [expr {$y1 * [llength $sinks]}]
            set y2 [expr {$y2 * [llength $sinks]}]
            set y3 [expr {$y3 * [llength $sinks]}]
            set far [expr {$y2 * $y2 / $y3}]
            set driver [expr {$level < 0 ? [get_ports $clock_trunk_port] : [get_pins [$net getName]_buffer/Y]}]
            sta::set_pi_model [get_full_name $driver] [expr {$y1 - $far}] [expr {-$y3 * $y3 / ($y2 * $y2 * $y2)}] $far
            set elmore [expr {$branch_r * ($branch_c / 2 + $pin_load)}]
            foreach sink $sinks {
                sta::set_elmore [get_full_name $driver] [[$sink getInst] getName]/[[$sink getMTerm] getName] $elmore
            }
            dict set computed [$net getName] [list $resistance $capacitance $elmore]
        }
    }
} elseif {$parasitics eq "extraction"} {
    read_spef $::env(SPEF)
} elseif {$parasitics eq "global_route"} {
    if {![grt::have_routes]} {
        error "clock trunk arithmetic: $::env(DATABASE) holds no global routes"
    }
    estimate_parasitics -global_routing
} elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
} else {
    error "clock trunk arithmetic: unknown parasitics $parasitics"
}

# report
# A pin without an arrival fails the script.
proc timing_of {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
        error "clock trunk arithmetic: no $property at [get_full_name $pin]"
    }
    return $value
}

set scene [sta::cmd_scene]
set out [open $::env(OUTPUT) w]
puts $out "# $parasitics parasitics on $::env(DATABASE), late rise at SS in ps, fF, kohm, um"
dict for {level nets} $trunk {
    foreach net $nets {
        set sta_net [get_nets [$net getName]]
        if {$parasitics eq "computed"} {
            lassign [expr {[dict exists $computed [$net getName]] ? [dict get $computed [$net getName]] : {0 0 0}}] resistance capacitance elmore
        } else {
            set capacitance [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
            set resistance [expr {[rsz::sum_parasitic_network_resist $sta_net] / 1e3}]
            set elmore 0
        }
        # The placement estimate keeps no network, only one value a micron on a clock net.
        if {$parasitics eq "placement"} {
            set resistance [expr {$capacitance / [layer_value $clock_wire_layer 2] * [layer_value $clock_wire_layer 1]}]
        }
        lassign [driver_of $net] dx dy
        set placed 0.0
        set sinks [sinks_of $net]
        foreach sink $sinks {
            lassign [lrange [$sink getAvgXY] 1 2] sx sy
            set placed [expr {$placed + [ord::dbu_to_microns [expr {abs($sx - $dx) + abs($sy - $dy)}]]}]
        }
        set layers {}
        dict for {layer length} [wire_layer_lengths $net] {
            lappend layers $layer [format %.2f $length]
        }
        puts $out [format "net %s %d %d %.2f %.3f %.4f %.2f {%s}" [$net getName] $level [llength $sinks] $placed $capacitance $resistance $elmore $layers]
        if {$level < 0} continue
        set inst [$block findInst [$net getName]_buffer]
        set input [get_pins [$inst getName]/A]
        set output [get_pins [$inst getName]/Y]
        lassign [$inst getLocation] x y
        puts $out [format "buffer %s %d %.2f %.2f %.2f %.2f %.2f %.2f" [$net getName] $level \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
            [timing_of $input arrival_max_rise] [timing_of $output arrival_max_rise] \
            [timing_of $input slew_max_rise] [timing_of $output slew_max_rise]]
    }
}
close $out
puts "clock trunk arithmetic: $parasitics written to $::env(OUTPUT)"
