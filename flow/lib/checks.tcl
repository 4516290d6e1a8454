# Each check returns a list of problems, empty when clean.

proc check_constraints {sdc_log} {
    set problems {}
    foreach line [split $sdc_log \n] {
        if {[regexp {STA-\d+} $line] && [regexp -nocase {not found|no match|matches nothing} $line]} {
            lappend problems "constraint: [string trim $line]"
        }
    }
    tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
    foreach line [split $setup_log \n] {
        if {[string trim $line] ne ""} {
            lappend problems "check_setup: [string trim $line]"
        }
    }
    return $problems
}

proc check_macros {block} {
    set problems {}
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            lappend problems "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend problems "macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    if {[llength $macros] == 0} {
        lappend problems "no macro in the design"
    }
    return $problems
}

proc check_supplies {block {grid_options {}}} {
    set problems {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
            lappend problems "grid $net: $message"
        }
    }
    return $problems
}

proc stop_on_problems {stage problems} {
    if {[llength $problems] == 0} {
        puts "$stage: checks clean"
        return
    }
    foreach problem [lrange $problems 0 49] {
        puts "$stage: $problem"
    }
    error "$stage: [llength $problems] problems"
}

# Walks each clock from its port through buffers, inverters and gates to the registers,
# and names every cell on the way that is not on the block's clock cell list.
proc check_clock_cells {block ports allowed} {
    set problems {}
    set pending {}
    foreach port $ports {
        lappend pending [[$block findBTerm $port] getNet]
    }
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} continue
            if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
            if {[$master getName] ni $allowed} {
                lappend problems "clock cell [$inst getName] is [$master getName]"
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $problems
}
