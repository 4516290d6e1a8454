# The kit's scan flops are inserted by odb edits: scan_replace fails on this kit, and the
# chains are stitched by location so that they follow the placement.

proc scan_excluded {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::tech_scan_flop} {
            lappend flops $inst
        }
    }
    return $flops
}

# swap
# Each plain flop is rebuilt under its own name as the scan flop, with the same clock,
# data and output nets, and its scan enable on the scan enable port.
proc scan_swap {block} {
    set db [ord::get_db]
    set scan_master [$db findMaster $::tech_scan_flop]
    set scan_enable [[$block findBTerm $::scan_enable_port] getNet]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::tech_flop} continue
        set name [$inst getName]
        if {[scan_excluded $name]} {
            incr kept
            continue
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flops swapped to $::tech_scan_flop, $kept synchronizer flops kept"
    return $swapped
}

# clock source
# Follows a clock pin back through clock gates and buffers to the port that drives it.
proc scan_clock_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# driver cleanup
# Removes the tie cell, and any buffer between it and the port, that drove a scan output.
proc scan_remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} {
            return
        }
        set next "NULL"
        set input [$driver findITerm A]
        if {$input ne "NULL"} {
            set next [$input getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# stitch
# Flops of each clock domain are cut into equal groups by x, and each group is walked in
# bands of rows, alternating direction, from its scan input port to its scan output port.
proc scan_stitch {block report_file} {
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round(10.0 * $dbu)}]
    set domains {}
    foreach flop [scan_flops $block] {
        set port [scan_clock_port [$flop findITerm CLK]]
        dict lappend domains $port $flop
    }
    foreach port [dict keys $domains] {
        if {$port ni [dict keys $::scan_chains]} {
            error "scan: [llength [dict get $domains $port]] scan flops clocked from '$port', which has no chain"
        }
    }

    set report [open $report_file w]
    puts $report "# chain clock flops first last"
    puts $report "# Every flop has an inverting output (QN), so each stage inverts the shifted data."
    set chain 0
    foreach {clock count} $::scan_chains {
        if {![dict exists $domains $clock]} {
            error "scan: no scan flop on $clock"
        }
        set located {}
        foreach flop [dict get $domains $clock] {
            lassign [$flop getLocation] x y
            lappend located [list $flop $x $y]
        }
        set located [lsort -integer -index 1 $located]
        set size [expr {int(ceil([llength $located] / double($count)))}]
        for {set group 0} {$group < $count} {incr group} {
            set members [lrange $located [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set keyed {}
            foreach member $members {
                lassign $member flop x y
                set row [expr {$y / $band}]
                set key [expr {$row % 2 ? -$x : $x}]
                lappend keyed [list $flop $row $key]
            }
            set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

            set previous [[$block findBTerm "$::scan_in_port\[$chain\]"] getNet]
            foreach entry $ordered {
                set flop [lindex $entry 0]
                [$flop findITerm SI] connect $previous
                set previous [[$flop findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
                    [$flop findITerm QN] connect $previous
                }
            }

            set output [$block findBTerm "$::scan_out_port\[$chain\]"]
            set old [$output getNet]
            $output disconnect
            scan_remove_dead_drivers $old
            $output connect $previous

            set first [[lindex $ordered 0 0] getName]
            set last [[lindex $ordered end 0] getName]
            if {[scan_excluded $last]} {
                error "scan: chain $chain ends on synchronizer flop $last"
            }
            puts $report "$chain $clock [llength $ordered] $first $last"
            incr chain
        }
    }
    close $report
    puts "scan: $chain chains stitched"
}

# scan enable tree
# The enable reaches every scan flop and clock gate. Left to repair, it became a chain of
# buffers thirty deep, so it is built here as a tree. Each level cuts its loads into
# vertical strips of equal count, cuts each strip from south to north into groups of the
# fanout, and drives each group from a buffer at its centre; one buffer at the port drives
# the top level. The tree's nets are marked do-not-touch so that later repair keeps it.
proc scan_enable_groups {loads fanout width height} {
    set count [expr {int(ceil([llength $loads] / double($fanout)))}]
    set strips [expr {max(1, min($count, round(sqrt($count * $width / double($height)))))}]
    set per_strip [expr {int(ceil([llength $loads] / double($strips)))}]
    set by_x [lsort -integer -index 1 $loads]
    set groups {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lsort -integer -index 2 [lrange $by_x [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]]
        for {set first 0} {$first < [llength $members]} {incr first $fanout} {
            lappend groups [lrange $members $first [expr {$first + $fanout - 1}]]
        }
    }
    return $groups
}

proc scan_enable_buffer {block master name members parent {location {}}} {
    if {$location eq ""} {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            set sum_y [expr {$sum_y + [lindex $member 2]}]
        }
        set location [list [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]]
    }
    lassign $location x y
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    # the net takes its own name, since a Verilog netlist cannot give a net and a cell one name
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $parent
    return [list [$buffer findITerm A] $x $y $net]
}

proc scan_enable_tree {block} {
    set db [ord::get_db]
    set core [$block getCoreArea]
    set port [$block findBTerm $::scan_enable_port]
    set port_net [$port getNet]

    set loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }

    set level 0
    set created 0
    set tree_nets [list $port_net]
    set buffers $::scan_enable_buffers
    while {[llength $loads] > $::scan_enable_fanout} {
        set master [$db findMaster [lindex $buffers [expr {min($level, [llength $buffers] - 1)}]]]
        set next {}
        foreach members [scan_enable_groups $loads $::scan_enable_fanout [$core dx] [$core dy]] {
            set made [scan_enable_buffer $block $master "scan_enable_${level}_[incr created]" $members $port_net]
            lappend tree_nets [lindex $made 3]
            lappend next [lrange $made 0 2]
        }
        set loads $next
        incr level
    }

    set pin [[lindex [$port getBPins] 0] getBBox]
    set beside_port [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$core yMax] - 2 * [$block getDbUnitsPerMicron]}]]
    set root [scan_enable_buffer $block [$db findMaster [lindex $buffers end]] scan_enable_root $loads $port_net $beside_port]
    lappend tree_nets [lindex $root 3]
    incr created
    foreach net $tree_nets {
        $net setDoNotTouch 1
    }
    puts "scan: enable tree of [expr {$level + 1}] levels, $created buffers"
}
