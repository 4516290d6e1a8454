source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/vt_mix.tcl
set_thread_count $threads
set reports $::env(REPORTS_DIR)

read_db $::env(INPUT)
set block [ord::get_db_block]
set timing_corners {ss ff}
source [file dirname [info script]]/timing.tcl
source $::env(BLOCK_DIR)/clock.tcl

# macro clock pins off the tree
# The tree builder gives the macros a tree of their own, balanced apart from the registers.
# Their clock pins are taken off before the tree is built and joined to the register tree's
# nearest leaf afterwards.
set macro_clock_pins {}
if {$clock_macros_on_register_tree} {
    foreach port $clock_ports {
        set net [[$block findBTerm $port] getNet]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend macro_clock_pins [list $iterm [$net getName]]
            }
        }
    }
    if {![llength $macro_clock_pins]} {
        error "cts: no macro clock pin found on the clock ports' nets"
    }
    foreach entry $macro_clock_pins {
        [lindex $entry 0] disconnect
    }
    puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"
}

# clock gate split
# A gate whose registers spread along the strip drives a deep tree of its own, so its
# clock pin arrives long before its registers' and its enable path loses that time.
# Each gate is split by its registers' x into stretches of clock_gate_split_um, one gate
# for each, placed at the stretch's centre; the copies share the enable input.
#
# A do-not-touch input net is a leaf of the scan enable tree, built for the gate's place
# after placement. A gate that moves takes its test enable from the leaf of that level
# whose buffer is nearest, since the leaf's own wire would otherwise stretch along the strip
# with nothing to repair it (SE pins up to 634 ps at SS on route_08).
proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc tree_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
            return [$iterm getNet]
        }
    }
    return ""
}

# every net of the tree at the given net's depth, as pairs of net and driver
proc tree_level {net} {
    set depth 0
    set top $net
    while {[set driver [tree_driver $top]] ne "" && [set parent [tree_input_net $driver]] ne ""} {
        set top $parent
        incr depth
    }
    set level [list $top]
    for {set step 0} {$step < $depth} {incr step} {
        set next {}
        foreach upper $level {
            foreach iterm [$upper getITerms] {
                if {![$iterm isInputSignal]} continue
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] isDoNotTouch]} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set level $next
    }
    set pairs {}
    foreach leaf $level {
        set driver [tree_driver $leaf]
        if {$driver ne ""} {
            lappend pairs [list $leaf $driver]
        }
    }
    return $pairs
}

proc nearest_leaf_net {net x y} {
    if {![dict exists $::tree_levels [$net getName]]} {
        set pairs [tree_level $net]
        foreach pair $pairs {
            dict set ::tree_levels [[lindex $pair 0] getName] $pairs
        }
        dict set ::tree_levels [$net getName] $pairs
    }
    set best $net
    set best_distance ""
    foreach pair [dict get $::tree_levels [$net getName]] {
        lassign [[lindex $pair 1] getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best [lindex $pair 0]
            set best_distance $distance
        }
    }
    return $best
}
set tree_levels {}

proc connect_held {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc split_clock_gates {block width_um} {
    set width [ord::microns_to_dbu $width_um]
    set copies 0
    set split 0
    set moved_enables 0
    set centred 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ni $::tech_clock_gates} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output $iterm
            }
        }
        if {$output eq ""} continue
        set net [$output getNet]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $output || ![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
        if {[llength $sinks] < 2} continue
        set sinks [lsort -integer -index 1 $sinks]
        set x0 [lindex $sinks 0 1]
        if {![info exists ::clock_gate_max_sinks] && [lindex $sinks end 1] - $x0 <= $width} continue
        set groups {}
        set group {}
        set start $x0
        foreach sink $sinks {
            if {[lindex $sink 1] - $start > $width && [llength $group]} {
                lappend groups $group
                set group {}
                set start [lindex $sink 1]
            }
            lappend group $sink
        }
        lappend groups $group
        # Each stretch is cut again along y into groups no taller than the stretch is wide
        # and no larger than clock_gate_max_sinks, so that each copy drives its registers
        # directly.
        if {[info exists ::clock_gate_max_sinks]} {
            set rows {}
            foreach group $groups {
                set row {}
                set bottom ""
                foreach sink [lsort -integer -index 2 $group] {
                    if {[llength $row] && ([llength $row] >= $::clock_gate_max_sinks || [lindex $sink 2] - $bottom > $width)} {
                        lappend rows $row
                        set row {}
                    }
                    if {![llength $row]} {
                        set bottom [lindex $sink 2]
                    }
                    lappend row $sink
                }
                lappend rows $row
            }
            set groups $rows
        }
        # A gate whose registers form one group is not copied, but it too moves to their
        # centre: left where global placement put it, beside its enable logic, such a
        # gate of 13 registers stood 10 to 20 um to one side of them and broke the 60 ps
        # clock slew limit at TT even at ICGx5 (signoff_07).
        if {[llength $groups] > 1} {
            incr split
        } else {
            incr centred
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [list [[$iterm getMTerm] getName] [$iterm getNet]]
            }
        }
        # The first group keeps the original gate, which moves to its centre.
        set index 0
        foreach group $groups {
            set sx 0
            set sy 0
            foreach sink $group {
                incr sx [lindex $sink 1]
                incr sy [lindex $sink 2]
            }
            set cx [expr {$sx / [llength $group]}]
            set cy [expr {$sy / [llength $group]}]
            if {$index == 0} {
                $inst setLocation $cx $cy
                foreach input $inputs {
                    set input_net [lindex $input 1]
                    if {![$input_net isDoNotTouch]} continue
                    set leaf [nearest_leaf_net $input_net $cx $cy]
                    if {$leaf ne $input_net} {
                        connect_held [$inst findITerm [lindex $input 0]] $leaf
                        incr moved_enables
                    }
                }
            } else {
                set name "[$inst getName]_split$index"
                set copy [odb::dbInst_create $block $master $name]
                set copy_net [odb::dbNet_create $block "[$net getName]_split$index"]
                $copy_net setSigType [$net getSigType]
                foreach input $inputs {
                    set input_net [lindex $input 1]
                    if {[$input_net isDoNotTouch]} {
                        set input_net [nearest_leaf_net $input_net $cx $cy]
                    }
                    connect_held [$copy findITerm [lindex $input 0]] $input_net
                }
                [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
                foreach sink $group {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $copy_net
                }
                $copy setLocation $cx $cy
                $copy setPlacementStatus PLACED
                incr copies
            }
            incr index
        }
    }
    puts "cts: $split clock gates split, $copies copies added, $centred unsplit gates moved to their registers' centre, $moved_enables moved gates given a nearer test enable"
}
if {[info exists clock_gate_split_um] && $clock_gate_split_um > 0} {
    split_clock_gates $block $clock_gate_split_um
}
# gate sizes by sink count
if {[info exists clock_gate_sizes]} {
    set sized 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $tech_clock_gates} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set sinks [expr {[llength [$net getITerms]] - 1}]
        foreach {limit cell} $clock_gate_sizes {
            if {$sinks <= $limit} break
        }
        if {[[$inst getMaster] getName] ne $cell} {
            $inst swapMaster [[ord::get_db] findMaster $cell]
            incr sized
        }
    }
    puts "cts: $sized clock gates sized by their sink count"
}

# clock trunk
# The trunk is a binary tree of clock buffers from the port along the strip. Each split
# halves the sinks by x, so every tap gets the same number of sinks and the tree builder's
# local trees below the taps come out alike in depth. A parent stands midway between its
# two children, so both branches of a split have the same wire. The buffers stand on one
# line above the tallest macro, from where the local trees reach the sinks below.
set trunk_taps {}
set trunk_nets {}
# A trunk buffer is fixed on the trunk's row, at the nearest free site to its place, so
# that legalization moves the logic and not the trunk. Its name differs from its net's,
# since a parasitics reader takes a net's node (net:12) for a pin of a cell of the same name.
proc trunk_buffer {name x y input_net} {
    set master [[ord::get_db] findMaster $::clock_trunk_buffer]
    set inst [odb::dbInst_create $::block $master ${name}_buffer]
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && $input_net ne "NULL"} {
            $term connect $input_net
        } elseif {[$term isOutputSignal]} {
            $term connect $net
        }
    }
    set width [$master getWidth]
    set site_x [expr {$::trunk_row_x + ($x - $width / 2 - $::trunk_row_x) / $::trunk_site * $::trunk_site}]
    for {set step 0} {$step < 200} {incr step} {
        set left [expr {$site_x + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $::trunk_site}]
        set free 1
        foreach box $::trunk_row_blocked {
            if {$left < [lindex $box 1] && $left + $width > [lindex $box 0]} {
                set free 0
                break
            }
        }
        if {$free} break
    }
    if {!$free} {
        error "cts: no free site for trunk buffer $name near x = [ord::dbu_to_microns $x] um"
    }
    lappend ::trunk_row_blocked [list $left [expr {$left + $width}]]
    $inst setOrient $::trunk_row_orient
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    lappend ::trunk_nets $net
    return [list $inst $net]
}

# Returns the node's buffer and x; its input pin is left open for the parent. The sinks
# are split at their median x, or at the middle of the node's stretch of the core.
proc trunk_node {sinks x0 x1 level index} {
    if {$level == $::clock_trunk_levels} {
        set x [expr {($x0 + $x1) / 2}]
        if {$::clock_trunk_split eq "sinks"} {
            set sum 0
            foreach sink $sinks {
                incr sum [lindex $sink 1]
            }
            set x [expr {$sum / max(1, [llength $sinks])}]
        }
        set node [trunk_buffer clock_trunk_${level}_$index $x $::trunk_y NULL]
        foreach sink $sinks {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect [lindex $node 1]
        }
        lappend ::trunk_taps [lindex $node 1]
        return [list [lindex $node 0] $x]
    }
    set sinks [lsort -integer -index 1 $sinks]
    if {$::clock_trunk_split eq "sinks"} {
        set half [expr {[llength $sinks] / 2}]
        set middle [lindex $sinks $half 1]
    } else {
        set middle [expr {($x0 + $x1) / 2}]
        set half 0
        while {$half < [llength $sinks] && [lindex $sinks $half 1] < $middle} {
            incr half
        }
    }
    set left [trunk_node [lrange $sinks 0 [expr {$half - 1}]] $x0 $middle [expr {$level + 1}] [expr {2 * $index}]]
    set right [trunk_node [lrange $sinks $half end] $middle $x1 [expr {$level + 1}] [expr {2 * $index + 1}]]
    set x [expr {([lindex $left 1] + [lindex $right 1]) / 2}]
    set node [trunk_buffer clock_trunk_${level}_$index $x $::trunk_y NULL]
    foreach child [list $left $right] side {west east} {
        lassign $child child_inst child_x
        set net [lindex $node 1]
        # A branch longer than clock_trunk_repeat_um gets a repeater at its middle, and
        # so does its twin, which has the same length.
        if {abs($child_x - $x) > [ord::microns_to_dbu $::clock_trunk_repeat_um]} {
            set repeater [trunk_buffer clock_trunk_${level}_${index}_$side [expr {($x + $child_x) / 2}] $::trunk_y $net]
            set net [lindex $repeater 1]
        }
        foreach term [$child_inst getITerms] {
            if {[$term isInputSignal]} {
                $term connect $net
            }
        }
    }
    return [list [lindex $node 0] $x]
}

if {[info exists clock_trunk_levels] && $clock_trunk_levels > 0} {
    if {$clock_trunk_buffer ni $tech_clock_buffers} {
        error "cts: $clock_trunk_buffer is not on the clock cell list"
    }
    set port_net [[$block findBTerm $clock_trunk_port] getNet]
    set sinks {}
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < (1 << $clock_trunk_levels)} {
        error "cts: [llength $sinks] sinks on $clock_trunk_port, too few for $clock_trunk_levels trunk levels"
    }

    # the line above the macros and their halo, halfway to the core's top edge
    set core [$block getCoreArea]
    set macro_top [$core yMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
        }
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set trunk_y [expr {($macro_top + [ord::microns_to_dbu $macro_halo_y_um] + [$core yMax]) / 2}]
    set trunk_y [expr {$trunk_y - ($trunk_y - [$core yMin]) % $row_height}]

    # the trunk's row, and the fixed cells on it
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        if {$row_y == $trunk_y} {
            set trunk_row_x $row_x
            set trunk_row_orient [$row getOrient]
            set trunk_site [[$row getSite] getWidth]
        }
    }
    if {![info exists trunk_row_x]} {
        error "cts: no row at the trunk's y = [ord::dbu_to_microns $trunk_y] um"
    }
    set trunk_row_blocked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} continue
        set box [$inst getBBox]
        if {[$box yMin] < $trunk_y + $row_height && [$box yMax] > $trunk_y} {
            lappend trunk_row_blocked [list [$box xMin] [$box xMax]]
        }
    }

    set root [trunk_node $sinks [$core xMin] [$core xMax] 0 0]
    foreach term [[lindex $root 0] getITerms] {
        if {[$term isInputSignal]} {
            $term connect $port_net
        }
    }
    lappend trunk_nets $port_net
    global_connect

    # The taps' nets stay free, since the tree builder moves their sinks.
    foreach net $trunk_nets {
        if {$net ni $trunk_taps} {
            $net setDoNotTouch 1
        }
    }
    foreach net $trunk_nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }
    # The port's own net keeps the default rule, since its pin is narrower than the rule's
    # width and the router cannot leave it without a violation.
    create_ndr -name clock_trunk {*}$clock_trunk_ndr
    foreach net $trunk_nets {
        if {$net ne $port_net} {
            assign_ndr -ndr clock_trunk -net [$net getName]
        }
    }
    puts [format "cts: clock trunk of %d buffers on y = %.2f um, %d taps of %d to %d sinks" \
        [expr {[llength $trunk_nets] - 1}] [ord::dbu_to_microns $trunk_y] [llength $trunk_taps] \
        [expr {[llength [[lindex $trunk_taps 0] getITerms]] - 1}] [expr {[llength [[lindex $trunk_taps end] getITerms]] - 1}]]

    # the tree builder starts at the taps
    set index [lsearch -exact $clock_tree_args -clk_nets]
    set tree_nets {}
    foreach net [lindex $clock_tree_args [expr {$index + 1}]] {
        if {$net ne [$port_net getName]} {
            lappend tree_nets $net
        }
    }
    foreach net $trunk_taps {
        lappend tree_nets [$net getName]
    }
    set clock_tree_args [lreplace $clock_tree_args [expr {$index + 1}] [expr {$index + 1}] $tree_nets]
}

# clock tree
foreach cell [concat $clock_tree_buffers [list $clock_root_buffer]] {
    if {$cell ni $tech_clock_buffers} {
        error "cts: $cell is not on the clock cell list"
    }
}
clock_tree_synthesis -buf_list $clock_tree_buffers -root_buf $clock_root_buffer {*}$clock_tree_args
global_connect

# Leaves are the nets below the root that tree buffers drive and that reach a register.
# Clock gates are not followed, so each macro joins its clock's free branches.
proc clock_leaves {root} {
    set buffers [concat $::tech_clock_buffers $::tech_clock_inverters]
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set registers 0
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master getName] in $buffers} {
                    foreach term [$inst getITerms] {
                        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                            lappend next [$term getNet]
                        }
                    }
                } elseif {[$master getName] ni $::tech_clock_gates && ![$master isBlock]} {
                    incr registers
                }
            }
            set driver [$net getFirstOutput]
            if {$registers > 0 && $driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $buffers} {
                lappend leaves $net
            }
        }
        set nets $next
    }
    return $leaves
}

set macro_buffers 0
if {$clock_macro_buffer ne "" && $clock_macro_buffer ni $tech_clock_buffers} {
    error "cts: $clock_macro_buffer is not on the clock cell list"
}
foreach entry $macro_clock_pins {
    lassign $entry iterm root_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
    }
    set best ""
    foreach leaf [clock_leaves [$block findNet $root_name]] {
        lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of $root_name found for [[$iterm getInst] getName]"
    }
    # The SRAM's own buffer is a stage of its own, so it takes its clock from the leaf
    # driver's input, a level above the registers beside it.
    if {$clock_macro_buffer ne ""} {
        foreach term [[[$best getFirstOutput] getInst] getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                set best [$term getNet]
            }
        }
    }
    puts [format "cts: [[$iterm getInst] getName] clocked from %s, %.1f um from the leaf driver" \
        [$best getName] [ord::dbu_to_microns $best_distance]]
    if {$clock_macro_buffer eq ""} {
        $iterm connect $best
        continue
    }
    # A buffer of its own, just outside the macro's pin edge, so that the leaf sees one
    # small input in place of the macro's clock pin. It is made in the database, since
    # insert_buffer's legalization stops with a division by zero beside a macro; the
    # stage's legalization places it.
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set offset [ord::microns_to_dbu $clock_macro_buffer_offset_um]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set buffer_x [expr {[$box xMin] - $offset}]
    } else {
        set buffer_x [expr {[$box xMax] + $offset}]
    }
    set name clock_macro_buffer_[incr macro_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_macro_buffer] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $iterm connect $net
    foreach term [$buffer getITerms] {
        if {[$term isInputSignal]} {
            $term connect $best
        } elseif {[$term isOutputSignal]} {
            $term connect $net
        }
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
}
if {[llength $macro_clock_pins]} {
    puts "cts: $macro_buffers macro clock buffers"
}

# Port budgets count from the mean clock arrival, which the constraints take from the tree
# once it is built, so they are read again here.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# timing repair
estimate_parasitics -placement

# subtree balancing
# Below each tap the tree builder grows one tree for the clock gates and one for the free
# registers, and balances the two only coarsely: the free registers came 20 to 100 ps
# ahead of the gated ones. Every subtree whose registers arrive, on average at SS, more
# than clock_balance_tolerance_ps ahead of the mean of all registers gets clock buffers in
# front of its root, one at a time, until it is within the tolerance.
proc subtree_registers {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {$master in $::tech_clock_buffers || $master in $::tech_clock_gates} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } elseif {![[$inst getMaster] isBlock]} {
                    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
        set nets $next
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

if {[llength $trunk_taps]} {
    set subtrees {}
    foreach tap $trunk_taps {
        foreach iterm [$tap getITerms] {
            if {![$iterm isInputSignal]} continue
            set root [$iterm getInst]
            set output [lindex [lmap term [$root getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
            set pins [subtree_registers [$output getNet]]
            if {[llength $pins]} {
                lappend subtrees [list $root $pins]
            }
        }
    }
    set all_pins {}
    foreach subtree $subtrees {
        lappend all_pins {*}[lindex $subtree 1]
    }
    set target [mean_arrival $all_pins]
    set added 0
    set master [[ord::get_db] findMaster $clock_balance_buffer]
    for {set round 0} {$round < $clock_balance_max_buffers} {incr round} {
        set early {}
        foreach subtree $subtrees {
            if {[mean_arrival [lindex $subtree 1]] < $target - $clock_balance_tolerance_ps} {
                lappend early $subtree
            }
        }
        if {![llength $early]} break
        set next {}
        foreach subtree $subtrees {
            lassign $subtree root pins
            if {$subtree ni $early} {
                lappend next $subtree
                continue
            }
            set input [lindex [lmap term [$root getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
            set net [$input getNet]
            set name clock_balance_[incr added]
            set buffer [odb::dbInst_create $block $master ${name}_buffer]
            set buffer_net [odb::dbNet_create $block $name]
            $buffer_net setSigType CLOCK
            $input disconnect
            $input connect $buffer_net
            foreach term [$buffer getITerms] {
                if {[$term isInputSignal]} {
                    $term connect $net
                } elseif {[$term isOutputSignal]} {
                    $term connect $buffer_net
                }
            }
            $buffer setLocation {*}[$root getLocation]
            $buffer setPlacementStatus PLACED
            lappend next [list $buffer $pins]
        }
        set subtrees $next
        global_connect
        estimate_parasitics -placement
    }
    set spread {}
    foreach subtree $subtrees {
        lappend spread [mean_arrival [lindex $subtree 1]]
    }
    puts [format "cts: %d balancing buffers over %d subtrees, subtree means %.1f to %.1f ps at SS" $added \
        [llength $subtrees] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]

    # SRAM clock pins at the registers' mean
    # Each SRAM's own buffer hangs a stage above the registers beside it, and behind the
    # balancing buffers that its subtree got, so the SRAMs came up to 48 ps after the
    # registers' mean and set the block's insertion delay (504.9 ps at SS on route_19).
    # Each SRAM buffer is therefore moved to the net on its own path from the tap, at or
    # above its present one, where its arrival at SS comes nearest the registers' mean.
    # The buffer's own delay is taken as it stands, on its present net.
    if {$clock_macro_buffer ne "" && $macro_buffers > 0} {
        set target [mean_arrival $all_pins]
        set moved 0
        set offsets {}
        for {set index 1} {$index <= $macro_buffers} {incr index} {
            set buffer [$block findInst clock_macro_buffer_$index]
            set input [lindex [lmap term [$buffer getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
            set output [lindex [lmap term [$buffer getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
            set macro_pin [lindex [lmap term [[$output getNet] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
            set buffer_delay [expr {[get_property [get_pins [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]] arrival_max_rise] \
                - [get_property [get_pins clock_macro_buffer_$index/[[$input getMTerm] getName]] arrival_max_rise]}]
            # candidates from the present net up to the tap, through clock buffers only
            set best ""
            set net [$input getNet]
            while {$net ne "NULL"} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                set driver_inst [$driver getInst]
                set arrival [get_property [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
                set offset [expr {$arrival + $buffer_delay - $target}]
                if {$best eq "" || abs($offset) < abs($best_offset)} {
                    set best $net
                    set best_offset $offset
                }
                if {$net in $trunk_taps || [[$driver_inst getMaster] getName] ni $tech_clock_buffers} break
                set net [[lindex [lmap term [$driver_inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
            }
            if {$best ne [$input getNet]} {
                $input disconnect
                $input connect $best
                incr moved
            }
            lappend offsets [format %+.0f $best_offset]
        }
        estimate_parasitics -placement
        puts [format "cts: %d of %d SRAM clock buffers moved up their path to the registers' mean of %.1f ps at SS, expected offsets %s ps" \
            $moved $macro_buffers $target [join $offsets " "]]
    }
}

# The clock nets' own repair may only use the clock cells, so every other buffer and
# inverter is barred while it runs.
set barred {}
foreach cell [get_lib_cells -quiet {*/BUF* */INV* */CKINV*}] {
    set name [get_name $cell]
    if {$name ni $tech_clock_buffers && $name ni $tech_clock_inverters && $name ni $tech_dont_use} {
        lappend barred $name
    }
}
set_dont_use [lsort -unique $barred]
repair_clock_nets
unset_dont_use [lsort -unique $barred]
repair_timing -setup -setup_margin $cts_setup_target_ps -repair_tns 100

# Delay cells are allowed here and nowhere else.
unset_dont_use $tech_hold_cells
repair_timing -hold -hold_margin $hold_margin_ps
set_dont_use $tech_hold_cells
global_connect

# legalization
detailed_placement
check_placement -verbose

# second setup repair
# The hold repair and legalization take setup slack that the first repair had won: 5.4 ps
# on the thirteenth pass, which ended the stage at -7.8 ps after a first repair to -2.4 ps
# (cts_43). A second setup repair on the legal placement, with the delay cells barred again,
# and a second legalization of what it changed, ended the same stage at -1.0 ps (cts_44).
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_target_ps -repair_tns 100
global_connect
detailed_placement
check_placement -verbose
set clock_cells [concat $tech_clock_buffers $tech_clock_inverters $tech_clock_gates]
stop_on_problems cts [concat [check_macros $block] [check_supplies $block] \
    [check_clock_cells $block $clock_ports $clock_cells]]

# reports, setup at the slow corner and hold at the fast one
estimate_parasitics -placement
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
report_worst_slack -max > $reports/cts_timing.txt
report_tns -max >> $reports/cts_timing.txt
report_worst_slack -min >> $reports/cts_timing.txt
report_tns -min >> $reports/cts_timing.txt
report_clock_skew >> $reports/cts_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/cts_timing.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/cts_hold_paths.txt
report_design_area > $reports/cts_area.txt
vt_mix $block $reports/cts_vt.txt

set hold_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $tech_hold_cells} {
        incr hold_cells
    }
}
puts [format "cts: worst setup slack %.1f ps against a target of %d ps: %s" $setup_slack $cts_setup_target_ps \
    [expr {$setup_slack >= $cts_setup_target_ps ? "met" : "not met"}]]
puts [format "cts: worst hold slack %.1f ps, %d delay cells" $hold_slack $hold_cells]

write_db $::env(OUTPUT)
