source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
source [file dirname [info script]]/checks.tcl
set_thread_count $threads
set reports $::env(REPORTS_DIR)
set spef [file rootname $::env(OUTPUT)].spef

# Metal-only repair of the routed block. No cell is added, moved or changed.
# - metal_repair_clock_inputs: pairs of a clock buffer and a net of the same clock tree;
#   the buffer's input is moved to that net. The two nets that change are routed again
#   from new global routes.
# - metal_repair_nets: nets whose wires are taken away and drawn again on their own guides.
# - metal_repair_sram_offset_ps: SRAM clock buffers found late by the rule below are moved
#   in the same way.
# Every other wire and guide is left as it is. With nothing to change, the ECO's database is
# written unchanged.

read_db $::env(INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
set timing_corners {ss ff}
source [file dirname [info script]]/timing.tcl

proc slacks {} {
    return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
# A bad input for make checks-fail may set the lists again here.
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

# The nets from a clock net up to its port: each driver's input A, or CLK of a clock gate.
proc upstream_nets {net} {
    set names {}
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} break
        set source [$driver getInst]
        set input [$source findITerm A]
        if {$input eq "NULL"} {
            set input [$source findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
        if {$net ne "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Every named cell and net must exist, or the stage stops: a name that no longer matches
# means that the layout has changed under the list. A buffer's clock input moves only up its
# own clock path, to a net between it and the clock's port.
set problems {}
set moves {}
foreach pair $metal_repair_clock_inputs {
    lassign $pair cell_name net_name
    set inst [$block findInst $cell_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        lappend problems "metal repair: no cell $cell_name or no net $net_name"
        continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK" || [$net getSigType] ne "CLOCK"} {
        lappend problems "metal repair: $cell_name has no input A on a clock net, or $net_name is not a clock net"
        continue
    }
    if {[lsearch -exact [upstream_nets [$input getNet]] $net_name] < 0} {
        lappend problems "metal repair: $net_name is not on the clock path of $cell_name"
        continue
    }
    lappend moves [list $inst $input $net]
}
set nets {}
foreach name $metal_repair_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend problems "metal repair: no net $name"
    } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        lappend problems "metal repair: $name is a supply net"
    } elseif {[$net getWire] eq "NULL"} {
        lappend problems "metal repair: $name has no wire"
    } elseif {[llength [$net getGuides]] == 0} {
        lappend problems "metal repair: $name has no guides to route on"
    } else {
        lappend nets $net
    }
}
stop_on_problems metal_repair $problems

foreach corner $timing_corners {
    read_spef -corner $corner $::env(SPEF)
}
lassign [slacks] setup_before hold_before

# late SRAM clocks
# The tree stage places each SRAM's own buffer from estimated arrivals, and on a routed
# block one can still come late. An SRAM clock pin that arrives more than
# metal_repair_sram_offset_ps after its clock's registers at SS gets its buffer's input
# moved up its own path, through clock buffers only, to the net that brings the pin
# nearest the registers' mean, with the buffer's delay taken as it stands.
if {$metal_repair_sram_offset_ps ne ""} {
    set named [lmap move $moves {[lindex $move 0] getName}]
    set checked 0
    for {set index 1} {[set inst [$block findInst clock_macro_buffer_$index]] ne "NULL"} {incr index} {
        if {[$inst getName] in $named} continue
        set input [$inst findITerm A]
        set output [$inst getFirstOutput]
        if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
            error "metal repair: [$inst getName] is not connected"
        }
        set sram_pins {}
        foreach term [[$output getNet] getITerms] {
            if {[$term isInputSignal] && [[[$term getInst] getMaster] isBlock]} {
                lappend sram_pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
            }
        }
        if {[llength $sram_pins] == 0} continue
        set clocks [get_property [lindex $sram_pins 0] clocks]
        set register_pins {}
        foreach pin [all_registers -clock_pins -clock $clocks] {
            if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
                lappend register_pins $pin
            }
        }
        if {[llength $register_pins] == 0} {
            error "metal repair: no registers on the clock of [$inst getName]"
        }
        set sum 0.0
        foreach pin $register_pins {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        }
        set mean [expr {$sum / [llength $register_pins]}]
        set latest [tcl::mathfunc::max {*}[lmap pin $sram_pins {get_property $pin arrival_max_rise}]]
        set offset [expr {$latest - $mean}]
        incr checked
        if {$checked == 1 || $offset > $worst} {
            set worst $offset
            set worst_name [$inst getName]
        }
        if {$offset <= $metal_repair_sram_offset_ps} continue

        set start [get_property [get_pins [$inst getName]/A] arrival_max_rise]
        set best [$input getNet]
        set best_offset $offset
        set net [$input getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set source [$driver getInst]
            if {$net ne [$input getNet]} {
                set arrival [get_property [get_pins [$source getName]/[[$driver getMTerm] getName]] arrival_max_rise]
                set expected [expr {$offset - ($start - $arrival)}]
                if {abs($expected) < abs($best_offset)} {
                    set best $net
                    set best_offset $expected
                }
            }
            if {[[$source getMaster] getName] ni $tech_clock_buffers || [$source isDoNotTouch]} break
            set upper [$source findITerm A]
            if {$upper eq "NULL" || [$upper getNet] eq "NULL" || [[$upper getNet] getSigType] ne "CLOCK"} break
            set net [$upper getNet]
        }
        puts [format "metal repair: %s pin %.1f ps after the registers' mean of %.1f ps at SS, against %s ps; %s"             [$inst getName] $offset $mean $metal_repair_sram_offset_ps \
            [expr {$best eq [$input getNet] ? "no net up its path comes nearer" : [format "moved to %s, expected %+.1f ps" [$best getName] $best_offset]}]]
        if {$best ne [$input getNet]} {
            lappend moves [list $inst $input $best]
        }
    }
    if {$checked == 0} {
        error "metal repair: no SRAM clock buffer found to check"
    }
    puts [format "metal repair: %d SRAM clock buffers checked against %s ps, the latest %s at %+.1f ps" \
        $checked $metal_repair_sram_offset_ps $worst_name $worst]
}

if {[llength $nets] == 0 && [llength $moves] == 0} {
    puts "metal repair: nothing to change, the ECO's database is kept"
    write_db $::env(OUTPUT)
    file copy -force $::env(SPEF) $spef
    exit 0
}

global_route -start_incremental
set rerouted {}
foreach move $moves {
    lassign $move inst input net
    set old [$input getNet]
    set name [$inst getName]
    puts [format "metal repair: %s input from %s (latest arrival %.1f ps) to %s" $name [$old getName] \
        [get_property [get_pins $name/A] arrival_max_rise] [$net getName]]
    $input disconnect
    $input connect $net
    foreach changed [list $old $net] {
        if {[$changed getWire] ne "NULL"} {
            odb::dbWire_destroy [$changed getWire]
        }
        lappend rerouted $changed
    }
}
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $net
}
global_route -end_incremental
puts "metal repair: [llength $moves] clock inputs moved, wires of [llength $rerouted] nets removed: [lsort -unique [lmap net $rerouted {$net getName}]]"

if {[info exists route_threads]} {
    set_thread_count $route_threads
}
tee -variable route_log [list detailed_route -output_drc $reports/metal_repair_drc.rpt \
    -droute_end_iter $drt_end_iteration -verbose 1]
set_thread_count $threads
set violations ""
foreach line [split $route_log \n] {
    regexp {Number of violations = (\d+)} $line -> violations
}
set problems [concat [check_macros $block] [check_supplies $block]]
if {$violations eq ""} {
    lappend problems "the router reported no violation count"
} elseif {$violations > 0} {
    lappend problems "$violations routing violations, see $reports/metal_repair_drc.rpt"
}
foreach net $rerouted {
    if {[$net getWire] eq "NULL"} {
        lappend problems "metal repair: [$net getName] was not routed again"
    }
}
if {![design_is_routed -verbose]} {
    lappend problems "nets are left unrouted"
}
if {[llength $problems]} {
    write_db [file rootname $::env(OUTPUT)]-failed.odb
}
stop_on_problems metal_repair $problems
# extraction drops the router's patches, so the database is written first
write_db $::env(OUTPUT)

extract_parasitics -ext_model_file $tech_rcx_rules
file delete $spef
write_spef $spef
if {![file exists $spef]} {
    error "no parasitics were extracted"
}
foreach corner $timing_corners {
    read_spef -corner $corner $spef
}
lassign [slacks] setup_after hold_after
foreach move $moves {
    set name [[lindex $move 0] getName]
    puts [format "metal repair: %s input, latest arrival %.1f ps after the move, extracted" $name [get_property [get_pins $name/A] arrival_max_rise]]
}
report_worst_slack -max > $reports/metal_repair_timing.txt
report_worst_slack -min >> $reports/metal_repair_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/metal_repair_timing.txt
puts [format "metal repair: extracted setup slack %.1f ps (was %.1f), hold slack %.1f ps (was %.1f)" \
    $setup_after $setup_before $hold_after $hold_before]
