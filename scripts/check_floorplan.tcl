# usage: DATABASE=placed.odb SETUP=flow/lib/settings.tcl BLOCK_DIR=flow/blocks/NAME [CASE=edit.tcl] openroad -exit scripts/check_floorplan.tcl
# Holds a placed database and the block's settings to the floorplan and scan targets.
# Utilization is the starting one, so the database is the one from global placement.
# CASE names an odb edit that is applied before checking, to show that a check can fail.

source $::env(SETUP)
source [file dirname [info script]]/../flow/lib/scan.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}
set tech_scan_flop SDFHx1_ASAP7_75t_$primary_vt

set failures 0
proc verdict {name problems {detail ""}} {
    if {[llength $problems] == 0} {
        puts "check $name: ok $detail"
        return
    }
    incr ::failures
    foreach problem [lrange $problems 0 19] {
        puts "check $name: FAIL $problem"
    }
    if {[llength $problems] > 20} {
        puts "check $name: FAIL and [expr {[llength $problems] - 20}] more"
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# utilization
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / $core_area}]
set problems {}
if {abs($utilization - $core_utilization) > 0.015} {
    lappend problems [format "utilization %.3f, target %.2f" $utilization $core_utilization]
}
verdict utilization $problems [format "(%.3f)" $utilization]

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
set problems {}
if {abs($aspect - $outline_aspect) / $outline_aspect > 0.02} {
    lappend problems [format "outline aspect %.3f, target %.1f" $aspect $outline_aspect]
}
verdict outline $problems [format "(%.2f x %.2f um, %.3f)" [um [$die dx]] [um [$die dy]] $aspect]

# macros
# The row runs along the south core edge in pairs MY then R0, pins facing a channel, the
# pairs in the order of the settings, with the free ends kept clear.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [[$inst getBBox] xMin] $inst]
    }
}
set macros [lsort -integer -index 0 $macros]
set expected {}
foreach {group master pattern count} $macro_groups {
    for {set i 0} {$i < $count} {incr i} {
        lappend expected [list $group $master $pattern]
    }
}
set problems {}
if {[llength $macros] != [llength $expected]} {
    lappend problems "[llength $macros] macros, [llength $expected] expected"
}
set index 0
set previous ""
foreach entry $macros expectation $expected {
    if {$entry eq "" || $expectation eq ""} break
    set inst [lindex $entry 1]
    lassign $expectation group master pattern
    set name [$inst getName]
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne $master || ![string match $pattern $name]} {
        lappend problems "position $index holds $name, expected $master of $group"
    }
    set orient [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $orient} {
        lappend problems "$name has orientation [$inst getOrient], expected $orient"
    }
    if {[$box yMin] != [$core yMin]} {
        lappend problems "$name is not flush with the south core edge"
    }
    if {$previous ne ""} {
        set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
        if {$index % 2} {
            if {$gap < $channel_min_um} {
                lappend problems [format "channel before %s is %.2f um, below %.1f" $name $gap $channel_min_um]
            }
        } elseif {$gap > 0.001} {
            set closed 0
            foreach blockage [$block getBlockages] {
                set blocked [$blockage getBBox]
                if {[$blocked xMin] <= [[$previous getBBox] xMax] && [$blocked xMax] >= [$box xMin]} {
                    set closed 1
                }
            }
            if {!$closed} {
                lappend problems [format "open gap of %.2f um between the pairs before %s" $gap $name]
            }
        }
    }
    set previous $inst
    incr index
}
if {[llength $macros] > 0} {
    set west [um [expr {[[[lindex $macros 0 1] getBBox] xMin] - [$core xMin]}]]
    set east [um [expr {[$core xMax] - [[[lindex $macros end 1] getBBox] xMax]}]]
    if {$west < $west_free_um - 1.0} {
        lappend problems [format "west end free for %.1f um, %.1f wanted" $west $west_free_um]
    }
    if {$east < $east_free_um - 1.0} {
        lappend problems [format "east end free for %.1f um, %.1f wanted" $east $east_free_um]
    }
}
verdict macros $problems "([llength $macros] in the south row)"

# keep-outs
set problems {}
set halo_x [expr {round($macro_halo_x_um * $dbu)}]
set halo_y [expr {round($macro_halo_y_um * $dbu)}]
foreach entry $macros {
    set inst [lindex $entry 1]
    set name [$inst getName]
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] < $halo_x || [$halo yMin] < $halo_y || [$halo xMax] < $halo_x || [$halo yMax] < $halo_y} {
        lappend problems "$name has no halo of $macro_halo_x_um x $macro_halo_y_um um"
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set blocked [$blockage getBBox]
        if {[$blocked xMin] <= [$box xMin] - $halo_x && [$blocked xMax] >= [$box xMax] + $halo_x && [$blocked yMax] >= [$box yMax] + $halo_y} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend problems "$name has no placement blockage over its halo"
    }
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] + $halo_x && [$area xMax] > [$box xMin] - $halo_x &&
            [$area yMin] < [$box yMax] + $halo_y && [$area yMax] > [$box yMin] - $halo_y} {
            lappend problems "row [$row getName] runs into the keep-out of $name"
        }
    }
}
foreach row [$block getRows] {
    set width [um [[$row getBBox] dx]]
    if {$width < $tap_row_min_um} {
        lappend problems [format "row %s is %.2f um, too short for a tap" [$row getName] $width]
    }
}
verdict keep_outs $problems

# pins
set problems {}
set north_middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
set north_half [expr {$north_pin_span_um * $dbu / 2.0 + 1.0 * $dbu}]
set signal_top [lindex $signal_layers end]
set top_level [[[[ord::get_db] getTech] findLayer $signal_top] getRoutingLevel]
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {candidate patterns} $pin_sides {
        foreach pattern $patterns {
            if {$side eq "" && [string match $pattern $name]} {
                set side $candidate
            }
        }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend problems "$name is not placed"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set actual ""
    if {[$box xMin] <= [$die xMin]} {
        set actual west
    } elseif {[$box xMax] >= [$die xMax]} {
        set actual east
    } elseif {[$box yMax] >= [$die yMax]} {
        set actual north
    } elseif {[$box yMin] <= [$die yMin]} {
        set actual south
    }
    if {$side eq ""} {
        lappend problems "$name matches no pin side"
    } elseif {$actual ne $side} {
        lappend problems "pin side: $name is on the [expr {$actual eq "" ? "inside" : $actual}] edge, expected $side"
    } elseif {$side eq "north" && abs(([$box xMin] + [$box xMax]) / 2.0 - $north_middle) > $north_half} {
        lappend problems "pin side: $name is off the middle of the north edge"
    }
    if {[$layer getRoutingLevel] > $top_level} {
        lappend problems "$name is on [$layer getName], above $signal_top"
    }
    incr counted
}
verdict pins $problems "($counted ports)"

# layers
set problems {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                        lappend problems "supply pin [$bterm getName] on [[$box getTechLayer] getName], expected $supply_pin_layer"
                    }
                }
            }
        }
        if {[llength [$net getBTerms]] == 0} {
            lappend problems "supply net [$net getName] has no pin"
        }
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend problems "net [$net getName] is routed on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
}
verdict layers $problems "(signals up to $signal_top, supply pins on $supply_pin_layer)"

# scan chains
# Each chain is walked from its scan_in port through the SI pins, and through any buffer
# that repair put on the way, to its scan_out port.
proc next_on_chain {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
    }
    return $found
}

set problems {}
set chain 0
set on_chain 0
set chain_summary {}
foreach {clock count} $scan_chains {
    for {set i 0} {$i < $count} {incr i} {
        set input [$block findBTerm "scan_in\[$chain\]"]
        if {$input eq "NULL"} {
            lappend problems "no port scan_in\[$chain\]"
            incr chain
            continue
        }
        set net [$input getNet]
        set length 0
        set ended ""
        set last ""
        for {set step 0} {$step < 100000} {incr step} {
            set hops [next_on_chain $net]
            if {[llength $hops] != 1} {
                lappend problems "chain $chain forks or breaks after $length flops"
                break
            }
            lassign [lindex $hops 0] kind object
            if {$kind eq "port"} {
                set ended $object
                break
            }
            incr length
            set last [$object getName]
            set source [scan_clock_port [$object findITerm CLK]]
            if {$source ne $clock} {
                lappend problems "chain $chain on $clock holds [$object getName], clocked from '$source'"
            }
            set net [[$object findITerm QN] getNet]
        }
        if {$ended ne "scan_out\[$chain\]"} {
            lappend problems "chain $chain from scan_in\[$chain\] ends at '$ended'"
        }
        if {$last ne "" && [scan_excluded $last]} {
            lappend problems "chain $chain ends on synchronizer flop $last"
        }
        incr on_chain $length
        lappend chain_summary $length
        incr chain
    }
}
set scan_total [llength [scan_flops $block]]
if {$on_chain != $scan_total} {
    lappend problems "$on_chain flops on chains, $scan_total scan flops in the design"
}
if {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
    lappend problems "port scan_in\[$chain\] is beyond the $chain chains of the settings"
}
verdict scan $problems "($chain chains, lengths $chain_summary)"

if {$failures} {
    puts "check_floorplan: FAIL ($failures checks)"
    exit 1
}
puts "check_floorplan: PASS"
