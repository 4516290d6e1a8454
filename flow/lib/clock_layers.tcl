# Clock trunk layers
# A trunk net is a clock net whose sinks are all clock buffers or inverters: the global
# router keeps such a net on the clock layers, and its wire feeds every leaf below it. In
# the second ECO round of signoff_10's block, the router drew clkbuf_4_12__f_core_clk_regs's
# net again with 56 um on M2 and 56 um on M3, and its leaves' input slew rose to 206 ps.
# clock_trunk_layers writes, for each trunk net, its routed length and its guides' length
# on each layer, and returns the nets that have more than clock_trunk_low_um of wire
# below the lowest clock layer. Pin access takes a few um on M1 to M3 at each pin.

set clock_trunk_low_um 10.0

# routed length in um by layer name, from the net's wire
proc wire_layer_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set previous ""
    while {1} {
        set op [$decoder next]
        if {$op == 12} break
        switch -- $op {
            0 - 1 - 2 {
                # path, junction, short: a new path starts on this layer
                set layer [[$decoder getLayer] getName]
                set previous ""
            }
            4 - 5 {
                # point, point with extension
                set point [$decoder getPoint]
                set x [lindex $point 0]
                set y [lindex $point 1]
                if {$previous ne ""} {
                    set length [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
                    dict incr lengths $layer $length
                }
                set previous [list $x $y]
            }
            6 - 7 {
                # via: the path goes on on the via's other layer
                set layer [[$decoder getLayer] getName]
            }
            default {}
        }
    }
    $decoder -delete
    set microns [dict create]
    dict for {name length} $lengths {
        dict set microns $name [ord::dbu_to_microns $length]
    }
    return $microns
}

# guide length in um by layer name: the longer side of each guide box
proc guide_layer_lengths {net} {
    set lengths [dict create]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {max([$box dx], [$box dy])}]
        set name [[$guide getLayer] getName]
        if {![dict exists $lengths $name]} {
            dict set lengths $name 0.0
        }
        dict set lengths $name [expr {[dict get $lengths $name] + [ord::dbu_to_microns $length]}]
    }
    return $lengths
}

proc clock_trunk_nets {block} {
    set trunks {}
    set clock_cells [concat $::tech_clock_buffers $::tech_clock_inverters]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set sinks 0
        set trunk 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr sinks
            if {[[[$iterm getInst] getMaster] getName] ni $clock_cells} {
                set trunk 0
                break
            }
        }
        if {$trunk && $sinks > 0} {
            lappend trunks $net
        }
    }
    return $trunks
}

proc clock_trunk_layers {block report} {
    set tech [[ord::get_db] getTech]
    set lowest [[$tech findLayer [lindex $::clock_layers 0]] getRoutingLevel]
    set layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend layers [$layer getName]
        }
    }
    set low {}
    set out [open $report w]
    puts $out "# clock trunk nets: routed length (and guide length) in um by layer; * marks more than $::clock_trunk_low_um um of wire below [lindex $::clock_layers 0]"
    puts $out [format "%-48s %s" net [join $layers " "]]
    foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [clock_trunk_nets $block]] {
        set wires [wire_layer_lengths $net]
        set guides [guide_layer_lengths $net]
        set below 0.0
        set fields {}
        foreach name $layers {
            set wire [expr {[dict exists $wires $name] ? [dict get $wires $name] : 0.0}]
            set guide [expr {[dict exists $guides $name] ? [dict get $guides $name] : 0.0}]
            if {[[$tech findLayer $name] getRoutingLevel] < $lowest} {
                set below [expr {$below + $wire}]
            }
            lappend fields [format "%.1f(%.1f)" $wire $guide]
        }
        set mark [expr {$below > $::clock_trunk_low_um ? "*" : " "}]
        if {$mark eq "*"} {
            lappend low [list [$net getName] $below]
        }
        puts $out [format "%s%-47s %s" $mark [$net getName] [join $fields " "]]
    }
    close $out
    return $low
}
