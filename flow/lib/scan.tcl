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
# data and output nets, and its scan enable on the scan_en port.
proc scan_swap {block} {
    set db [ord::get_db]
    set scan_master [$db findMaster $::tech_scan_flop]
    set scan_enable [[$block findBTerm scan_en] getNet]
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
# bands of rows, alternating direction, from its scan_in to its scan_out port.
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

            set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
            foreach entry $ordered {
                set flop [lindex $entry 0]
                [$flop findITerm SI] connect $previous
                set previous [[$flop findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
                    [$flop findITerm QN] connect $previous
                }
            }

            set output [$block findBTerm "scan_out\[$chain\]"]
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
