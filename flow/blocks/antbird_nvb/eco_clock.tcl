# SRAM clock buffers
# An SRAM clock pin (25 fF) hung on a leaf of the register tree directly took every register
# on that leaf over the 60 ps clock slew limit at TT. The tree stage now gives each pin a
# buffer of its own; a pin that still shares its net with other sinks, as on databases built
# before that, gets one here, just outside the macro's pin edge.
set sram_clock_buffer BUFx8_ASAP7_75t_R
set sram_clock_pin clk
set sram_clock_offset_um 3.0
set sram_clock_buffers 0
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set iterm [$inst findITerm $sram_clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName] has no connected $sram_clock_pin pin"
    }
    set sinks 0
    foreach term [[$iterm getNet] getITerms] {
        if {[$term isInputSignal]} {
            incr sinks
        }
    }
    if {$sinks == 1} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "eco: [$inst getName]/$sram_clock_pin has no shape"
    }
    set box [$inst getBBox]
    set offset [ord::microns_to_dbu $sram_clock_offset_um]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $offset}]
    } else {
        set x [expr {[$box xMax] + $offset}]
    }
    # The buffer is made in the database, since insert_buffer's own legalization stops
    # with a division by zero beside a macro. The ECO's legalization places it.
    incr sram_clock_buffers
    set name eco_sram_clock_$sram_clock_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $name]
    set leaf [$iterm getNet]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    foreach term [$buffer getITerms] {
        if {[$term isInputSignal]} {
            $term connect $leaf
        } elseif {[$term isOutputSignal]} {
            $term connect $net
        }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
puts "eco: $sram_clock_buffers of $macros SRAM clock pins buffered here, the others had a buffer of their own"

# stray clock sinks
# A register far from its leaf driver sees the wire's slew, which no size of the driver
# mends. In eco_08, u_range_tracker.table_marking sat 96 um west of a BUFx24 whose other
# 15 sinks lie within 20 um of it, at 87 ps of clock slew at TT, and
# u_completion_builder.error_credit_result 60 um west of another. A register clock pin
# over eco_clock_slew_ps at SS and farther than eco_stray_sink_um from its driver moves to
# the nearest leaf of the same tree within that distance: a leaf whose chain of clock
# buffers starts at the same net, so that no clock gate is added or left out, and whose
# driver's output arrives within eco_stray_arrival_ps of the old one's at SS, so that the
# register keeps its place in the tree. The register tree and the clock gates' tree both
# start at the clock port, 100 ps or more apart.
set eco_stray_sink_um 40
set eco_stray_arrival_ps 10
set eco_clock_slew_ps 65
proc clock_buffer_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc clock_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}
# the net where a chain of clock buffers starts
proc clock_tree_root {net} {
    for {set step 0} {$step < 64} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ni $::tech_clock_buffers} {
            return [$net getName]
        }
        set net [clock_buffer_input_net $driver]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}
# a register or clock gate: a standard cell that is not a clock buffer
proc clock_sink {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && [$master getName] ni $::tech_clock_buffers}]
}
proc output_arrival {inst} {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]
    return [get_property $pin arrival_max_rise]
}
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# leaves: clock buffers that drive registers or clock gates
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tech_clock_buffers} continue
    set net [clock_output_net $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [clock_sink [$iterm getInst]]} {
            set registers 1
            break
        }
    }
    if {$registers} {
        dict lappend leaves [clock_tree_root $net] $inst
    }
}
set limit [ord::microns_to_dbu $eco_stray_sink_um]
# drivers whose output nets this round's edits change: their extracted wires are stale
set eco_stale_drivers {}
# Moves are made only in the rounds up to eco_clock_move_rounds, so that a later round
# times the moved drivers on their own extraction and sizes them. In eco_35, the last round,
# clkbuf_leaf_19_core_clk moved away from one of its clock gates and could no longer be
# sized, and that gate's 13 registers came 33 ps later, at 510.2 ps of insertion at SS.
# With moves in the first round only, the second round on eco_34's database (eco_36) sized
# that leaf instead, and the latest register arrived at 495.0 ps.
set eco_clock_move_rounds 1
set moved 0
set stranded 0
dict for {root drivers} $leaves {
    if {$root eq "" || $eco_round > $eco_clock_move_rounds} continue
    foreach driver $drivers {
        set net [clock_output_net $driver]
        lassign [inst_center $driver] dx dy
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![clock_sink [$iterm getInst]]} continue
            set register [$iterm getInst]
            lassign [inst_center $register] rx ry
            if {abs($rx - $dx) + abs($ry - $dy) <= $limit} continue
            set pin [get_pins -quiet "[$register getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "" || ![get_property $pin is_clock]
                || [get_property $pin slew_max] * 1.0 <= $eco_clock_slew_ps} continue
            set best ""
            set best_distance $limit
            set arrival [output_arrival $driver]
            foreach other $drivers {
                if {$other eq $driver} continue
                if {abs([output_arrival $other] - $arrival) > $eco_stray_arrival_ps} continue
                lassign [inst_center $other] ox oy
                set distance [expr {abs($rx - $ox) + abs($ry - $oy)}]
                if {$distance <= $best_distance} {
                    set best $other
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                incr stranded
                continue
            }
            $iterm disconnect
            $iterm connect [clock_output_net $best]
            dict set eco_stale_drivers [$driver getName] 1
            dict set eco_stale_drivers [$best getName] 1
            incr moved
            puts [format "eco: %s moved from %s to %s, %.1f um from its new driver" [$register getName] \
                [$driver getName] [$best getName] [ord::dbu_to_microns $best_distance]]
        }
    }
}
puts "eco: $moved stray clock sinks moved to a nearer leaf of their tree, $stranded with no leaf within $eco_stray_sink_um um"

# leaf drivers beside their registers
# A leaf driver can stand well away from the registers that it clocks: in eco_11,
# clkbuf_leaf_133_core_clk_regs, a BUFx24, stood at x = 315 um, y = 54 um, and its 13
# registers between x = 278 and 304 um at y = 30 um, up to 75.4 ps of clock slew at TT. A
# leaf driver whose registers see more than eco_clock_slew_ps at SS, and whose centre lies
# more than eco_leaf_offset_um from theirs, moves to their centre; the ECO's legalization
# places it and both its nets are routed again.
# Clock gates take the same rule: a gate that the tree stage did not split stayed where
# global placement put it, beside its enable logic. On signoff_07's block,
# u_range_tracker.g_group[5].u_group.g_tag[4].u_gate_overflow.u_cell, an ICGx5, stood at
# x = 80 um and its 13 registers between x = 51 and 70 um, at 74.1 ps of clock slew at SS
# and 61.1 ps at TT.
set eco_leaf_offset_um 10
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $tech_clock_gates && [clock_output_net $inst] ne "NULL"} {
        lappend gates $inst
    }
}
set relocated 0
set movable {}
if {$eco_round <= $eco_clock_move_rounds} {
    set movable [concat {*}[dict values $leaves] $gates]
}
foreach driver $movable {
    set net [clock_output_net $driver]
    set count 0
    set sum_x 0
    set sum_y 0
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![clock_sink [$iterm getInst]]} continue
        lassign [inst_center [$iterm getInst]] x y
        incr count
        incr sum_x $x
        incr sum_y $y
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "" && [get_property $pin is_clock]} {
            set worst [expr {max($worst, [get_property $pin slew_max] * 1.0)}]
        }
    }
    if {$count == 0 || $worst <= $eco_clock_slew_ps} continue
    set cx [expr {$sum_x / $count}]
    set cy [expr {$sum_y / $count}]
    lassign [inst_center $driver] dx dy
    set offset [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$offset <= [ord::microns_to_dbu $eco_leaf_offset_um]} continue
    set box [$driver getBBox]
    $driver setLocation [expr {$cx - [$box getDX] / 2}] [expr {$cy - [$box getDY] / 2}]
    dict set eco_stale_drivers [$driver getName] 1
    incr relocated
    puts [format "eco: %s moved %.1f um to the centre of its %d registers, %.1f ps of slew at SS" \
        [$driver getName] [ord::dbu_to_microns $offset] $count $worst]
}
puts "eco: $relocated leaf drivers and clock gates moved beside their registers"

# trunk buffers beside their leaves
# The tree builder places a level-4 buffer near the branch point above it, not among its
# leaves: on signoff_14's block clkbuf_4_5__f_core_clk_regs stood at x = 74.7 um and drove
# 169 um of M4 and M5 to 18 leaves from x = 6 to 89 um, with 198 ps of slew at their inputs
# at SS, and the west-end port registers behind it came 35.8 ps after the mean at SS and
# 51.5 ps at FF. A clock buffer that drives only clock buffers, whose sinks see more than
# eco_trunk_slew_ps at SS and whose centre lies more than eco_leaf_offset_um from the centre
# of its sinks' bounding box, moves to that centre, which shortens its farthest branch.
# The rule is off (an empty eco_trunk_slew_ps), as in release 1.3. With 150 ps on route_16
# (eco_47, eco_48, runs/route_16.rst) it moved clkbuf_4_5__f_core_clk_regs alone, 35.6 um,
# and the project's clock check fell from 19 problems at SS and 34 at FF to 2 and 3, with
# the latest insertion at 473.3 ps; but sign-off (signoff_15) failed on one clock pin, the
# stray sink u_completion_builder.error_credit_result at 64.3 ps at TT against 60, which
# release 1.3's block passes by 0.6 ps. It is to be turned on together with a repair of
# that sink.
set eco_trunk_slew_ps {}
set trunks_moved 0
if {$eco_trunk_slew_ps ne "" && $eco_round <= $eco_clock_move_rounds} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $tech_clock_buffers} continue
        set net [clock_output_net $inst]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set sinks 0
        set buffers 0
        set worst 0.0
        set x0 ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set sink [$iterm getInst]
            incr sinks
            if {[[$sink getMaster] getName] in $tech_clock_buffers} {
                incr buffers
            }
            lassign [inst_center $sink] x y
            if {$x0 eq ""} {
                lassign [list $x $x $y $y] x0 x1 y0 y1
            }
            set x0 [expr {min($x0, $x)}]
            set x1 [expr {max($x1, $x)}]
            set y0 [expr {min($y0, $y)}]
            set y1 [expr {max($y1, $y)}]
            set pin [get_pins -quiet "[$sink getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne ""} {
                set worst [expr {max($worst, [get_property $pin slew_max] * 1.0)}]
            }
        }
        if {$sinks < 2 || $buffers != $sinks || $worst <= $eco_trunk_slew_ps} continue
        set cx [expr {($x0 + $x1) / 2}]
        set cy [expr {($y0 + $y1) / 2}]
        lassign [inst_center $inst] dx dy
        set offset [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$offset <= [ord::microns_to_dbu $eco_leaf_offset_um]} continue
        set box [$inst getBBox]
        $inst setLocation [expr {$cx - [$box getDX] / 2}] [expr {$cy - [$box getDY] / 2}]
        dict set eco_stale_drivers [$inst getName] 1
        incr trunks_moved
        puts [format "eco: %s moved %.1f um to the centre of its %d leaves, %.1f ps of slew at their inputs at SS" \
            [$inst getName] [ord::dbu_to_microns $offset] $sinks $worst]
    }
}
puts "eco: $trunks_moved trunk clock buffers moved to the centre of their leaves"

# clock leaf sizing
# The tree builder does not know the 60 ps clock slew limit at TT. A clock buffer or gate
# whose sinks see more than eco_clock_slew_ps at SS takes the next size up. On
# signoff_07's block the clock pins over 50 ps at TT read 1.15 to 1.34 times as much at
# SS, so 65 ps at SS stands for 48 to 57 ps at TT.
# A driver that this round moved, or whose sinks it changed, is not sized here: its nets
# are still timed on the extracted wires of its old place and sinks. In eco_29,
# clkbuf_leaf_133_core_clk_regs, a BUFx8, moved 19.8 um to its registers and was then
# sized up in three steps to a BUFx24 on the 94.6 ps that its old wire gave; extracted in
# its new place, at 200 ps of input slew, the BUFx24 put its port registers 59.1 ps after
# the mean at SS, and a BUFx12f in its place 43.8 ps, at 63.8 ps of clock slew. The next
# round sizes such a driver on its new extraction.
set clock_ladders [list \
    {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R} \
    {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}]
set eco_clock_rounds 3
for {set round 1} {$round <= $eco_clock_rounds} {incr round} {
    set resized 0
    set unresolved 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[lsearch -exact [join $clock_ladders] $master] < 0} continue
        if {[dict exists $eco_stale_drivers [$inst getName]]} continue
        set next ""
        foreach ladder $clock_ladders {
            set position [lsearch -exact $ladder $master]
            if {$position >= 0} {
                set next [lindex $ladder [expr {$position + 1}]]
            }
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output $iterm
            }
        }
        if {$output eq ""} continue
        set worst 0.0
        foreach sink [[$output getNet] getITerms] {
            if {[[$sink getMTerm] getIoType] ne "INPUT"} continue
            set pin [get_pins -quiet "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
            if {$pin eq "" || ![get_property $pin is_clock]} continue
            set worst [expr {max($worst, [get_property $pin slew_max] * 1.0)}]
        }
        if {$worst <= $eco_clock_slew_ps} continue
        if {$next eq ""} {
            incr unresolved
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $next]
        incr resized
    }
    puts "eco: round $round, $resized clock drivers sized up for sink slew over $eco_clock_slew_ps ps at SS, $unresolved already at the largest size, [dict size $eco_stale_drivers] moved or changed drivers left for the next round"
    if {$resized == 0} break
}

# port register skew
# Sign-off holds each register on a port path within 62.5 ps (5% of the period) of its
# clock's mean register arrival, at every corner, and the slow corner is the widest: in
# signoff_03, 11 of 776 core_clk port registers were up to 65.1 ps late at SS, all at the
# ends of the strip. The leaf driver of each port register later than the mean by more
# than eco_port_skew_ps at SS takes the next size up, which shortens its own delay and its
# wire's; a driver already at the largest size is counted. Early port registers are left
# alone, since a smaller driver would break the clock slew limit. The repair aims 5 ps inside
# the block's own port offset limit, which is tighter than sign-off's: it reads the late
# arrival before the round's route, and the clock check the midpoint after it, which in the
# eleventh pass put the latest port register at +29.4 ps here and at +31.1 ps in the check
# (eco_50, and the clock check on signoff_16's block). Drivers that this round moved or whose
# sinks it changed are left for the next round, as in the sizing above.
set eco_port_skew_ps [expr {$clock_port_offset_ps - 5}]
set eco_port_skew_rounds 4
set eco_port_skew_clock core_clk
source $::env(BLOCK_DIR)/clock.tcl
set skipped [concat [get_ports $clock_ports] [get_ports $clock_check_skip_ports]]
set port_clock_pins {}
foreach port [all_inputs] {
    if {$port in $skipped} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        lappend port_clock_pins {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"]
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {![get_property $pin is_port] && [get_property $pin is_clock]} {
            lappend port_clock_pins $pin
        }
    }
}
set port_clock_pins [lsort -unique $port_clock_pins]
set register_clock_pins {}
foreach pin [all_registers -clock [get_clocks $eco_port_skew_clock] -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        lappend register_clock_pins $pin
    }
}
set port_clock_pins [lmap pin $port_clock_pins {expr {$pin in $register_clock_pins ? $pin : [continue]}}]
if {[llength $register_clock_pins] == 0 || [llength $port_clock_pins] == 0} {
    error "eco: no $eco_port_skew_clock registers or port registers found for the skew repair"
}
proc port_skew {} {
    set sum 0.0
    foreach pin $::register_clock_pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$sum / [llength $::register_clock_pins]}]
    set late {}
    set worst 0.0
    foreach pin $::port_clock_pins {
        set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
        set worst [expr {max($worst, $offset)}]
        if {$offset > $::eco_port_skew_ps} {
            lappend late $pin
        }
    }
    return [list $mean $worst $late]
}
# Sizing one leaf up loads the branch above it, which delays its other leaves: a round
# that leaves the latest port register later than before is undone, and the repair stops.
set swapped {}
set previous ""
for {set round 1} {$round <= $eco_port_skew_rounds + 1} {incr round} {
    lassign [port_skew] mean worst late
    puts [format "eco: port skew, mean %.1f ps at SS, latest port register %+.1f ps, %d over %d ps" \
        $mean $worst [llength $late] $eco_port_skew_ps]
    if {$previous ne "" && $worst >= $previous} {
        foreach {inst master} $swapped {
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
        lassign [port_skew] mean worst late
        puts [format "eco: port skew round %d undone, latest port register %+.1f ps" [expr {$round - 1}] $worst]
        break
    }
    if {[llength $late] == 0 || $round > $eco_port_skew_rounds} break
    set drivers {}
    foreach pin $late {
        foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    set swapped {}
    set unresolved 0
    dict for {name inst} $drivers {
        if {[dict exists $eco_stale_drivers $name]} continue
        set master [[$inst getMaster] getName]
        set next ""
        foreach ladder $clock_ladders {
            set position [lsearch -exact $ladder $master]
            if {$position >= 0} {
                set next [lindex $ladder [expr {$position + 1}]]
            }
        }
        if {$next eq ""} {
            incr unresolved
            continue
        }
        lappend swapped $inst $master
        $inst swapMaster [[ord::get_db] findMaster $next]
    }
    puts [format "eco: port skew round %d, %d leaf drivers sized up, %d not on a ladder or at its top" \
        $round [expr {[llength $swapped] / 2}] $unresolved]
    if {[llength $swapped] == 0} break
    set previous $worst
}
