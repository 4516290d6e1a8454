# usage: DATABASE=final.odb SPEF=final.spef CORNER=ss|ff|tt SETUP=... BLOCK_DIR=... TECH_DIR=... SDC=...
#            [CASE=edit.tcl] openroad -exit scripts/check_clocks.tcl
# Holds the built clock tree at one corner, with extracted parasitics, to the block's
# limits. At SS and FF: the clock arrival at each port register and each SRAM against the
# mean arrival of its clock's registers, and the largest insertion delay; at SS also the
# slew at every sink of the clock trunk. At TT: the slew at every clock pin of a register,
# clock gate or SRAM. CASE names an edit that is applied first, to show that the check can
# fail.

source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
source $::env(BLOCK_DIR)/clock.tcl
set_thread_count $threads
set corner $::env(CORNER)
if {$corner ni {ss ff tt}} {
    puts "check clocks: FAIL no checks at corner $corner"
    exit 1
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
set timing_corners $corner
source [file dirname [info script]]/../flow/lib/timing.tcl
read_spef $::env(SPEF)
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

# Timing is updated in full before any pin is read. Read pin by pin without it, clock pin
# slews at TT came out up to 11 ps low on route_17's block, and stale after a CASE edit.
sta::find_timing -full_update

set problems {}
set report [open $::env(REPORTS_DIR)/clocks_$corner.txt w]

# extracted parasitics
# A net that the SPEF leaves without wire is timed on its pin loads alone, so a clock net
# whose driver is listed here fails the check. On route_17's block every trunk net was
# such a net, because its buffer had the net's name.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
        dict set unannotated $name 1
    }
}

proc unannotated_nets {nets} {
    set missing {}
    foreach net $nets {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            if {[dict exists $::unannotated [get_full_name $driver]]} {
                lappend missing [get_full_name $net]
            }
        }
    }
    return [lsort -unique $missing]
}

if {$corner in {ss ff}} {
    # Offsets count from the mean that the port budgets' reference pin stands for: the midpoint
    # of each register's early and late rise arrival, averaged over the clock's registers. The
    # late arrival alone carries the 5% derate and the upper pin capacitances, and put the mean
    # 30.8 ps later at SS on signoff_14's block (clock_mean_01). Insertion stays the late arrival.
    proc arrival {pin} {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            return ""
        }
        return [expr {($early + $late) / 2.0}]
    }

    proc late_arrival {pin} {
        return [get_property $pin arrival_max_rise]
    }

    proc clock_pin_of {pin} {
        return [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"]
    }

    # port registers
    # Clocks, resets and the scan enable carry no port budget, so they are left out.
    set skipped [concat [get_ports $clock_ports] [get_ports $clock_check_skip_ports]]
    set port_clock_pins {}
    foreach port [all_inputs] {
        if {$port in $skipped} continue
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            if {[get_property $pin is_port]} continue
            lappend port_clock_pins {*}[clock_pin_of $pin]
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

    puts $report "# clock registers mean_ps insertion_max_ps port_registers port_offset_ps macros macro_offset_ps"
    foreach clock $clock_ports {
        set flops {}
        set macros {}
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend macros $pin
            } else {
                lappend flops $pin
            }
        }
        if {[llength $flops] == 0} {
            lappend problems "$clock: no registers"
            continue
        }
        set sum 0.0
        set insertion 0.0
        foreach pin [concat $flops $macros] {
            set value [late_arrival $pin]
            if {![string is double -strict $value] || [arrival $pin] eq ""} {
                lappend problems "$clock: no arrival at [get_full_name $pin]"
                continue
            }
            set insertion [expr {max($insertion, $value)}]
        }
        foreach pin $flops {
            set sum [expr {$sum + [arrival $pin]}]
        }
        set mean [expr {$sum / [llength $flops]}]
        if {$insertion > $clock_insertion_max_ps} {
            lappend problems [format "%s: insertion delay %.1f ps, limit %d ps" $clock $insertion $clock_insertion_max_ps]
        }

        set port_registers 0
        set port_offset 0.0
        foreach pin $port_clock_pins {
            if {$pin ni $flops} continue
            incr port_registers
            set offset [expr {[arrival $pin] - $mean}]
            if {abs($offset) > abs($port_offset)} {
                set port_offset $offset
            }
            if {abs($offset) > $clock_port_offset_ps} {
                lappend problems [format "%s: port register %s at %+.1f ps from the mean" $clock [get_full_name $pin] $offset]
            }
        }
        set macro_offset 0.0
        foreach pin $macros {
            set offset [expr {[arrival $pin] - $mean}]
            if {abs($offset) > abs($macro_offset)} {
                set macro_offset $offset
            }
            if {abs($offset) > $clock_macro_offset_ps} {
                lappend problems [format "%s: SRAM %s at %+.1f ps from the mean" $clock [get_full_name $pin] $offset]
            }
        }
        puts $report [format "%s %d %.1f %.1f %d %+.1f %d %+.1f" $clock [llength $flops] $mean $insertion \
            $port_registers $port_offset [llength $macros] $macro_offset]
        puts [format "check clocks: %s at %s, mean %.1f ps, insertion up to %.1f ps, %d port registers within %+.1f ps, %d SRAMs within %+.1f ps" \
            $clock $corner $mean $insertion $port_registers $port_offset [llength $macros] $macro_offset]
    }
}

# apb to core crossing
# The bound from apb_clk into core_clk keeps crossing_margin_ps of two core periods back
# for the clock arrivals that -ignore_clock_latency drops. The launches are the apb_clk
# registers whose paths end at core_clk registers, the request level among them, and the
# first synchronizer stage is where the request level's paths end.
if {$corner in {ss ff} && [info exists crossing_request_register]} {
    set request_cells [get_cells -quiet $crossing_request_register]
    set request_clock [get_pins -quiet -of_objects $request_cells -filter "is_clock==1"]
    set core_clock_pins [all_registers -clock [get_clocks core_clk] -clock_pins]
    set apb_clock_pins [all_registers -clock [get_clocks apb_clk] -clock_pins]
    if {[llength $request_clock] != 1} {
        lappend problems "crossing: [llength $request_clock] clock pins match $crossing_request_register, 1 expected"
    } else {
        set launch_late 0.0
        set launch_pin ""
        set first_stage {}
        set captures {}
        foreach clock_pin $apb_clock_pins {
            set cell [get_cells -of_objects $clock_pin]
            set outputs [get_pins -of_objects $cell -filter "direction==output"]
            set ends {}
            foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
                if {[get_property $pin is_port]} continue
                foreach end_clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"] {
                    if {$end_clock in $core_clock_pins} {
                        lappend ends $end_clock
                    }
                }
            }
            if {[llength $ends] == 0} continue
            if {$clock_pin eq $request_clock} {
                set first_stage [lsort -unique $ends]
                continue
            }
            lappend captures {*}$ends
            set late [late_arrival $clock_pin]
            if {![string is double -strict $late]} {
                lappend problems "crossing: no arrival at [get_full_name $clock_pin]"
                continue
            }
            if {$late > $launch_late || $launch_pin eq ""} {
                set launch_late $late
                set launch_pin $clock_pin
            }
        }
        set captures [lsort -unique $captures]
        set request_early [get_property $request_clock arrival_min_rise]
        if {[llength $first_stage] != 1} {
            lappend problems "crossing: the request level ends at [llength $first_stage] core_clk registers, 1 expected"
        } elseif {$launch_pin eq "" || [llength $captures] == 0} {
            lappend problems "crossing: no apb_clk register other than the request level reaches a core_clk register"
        } elseif {![string is double -strict $request_early]} {
            lappend problems "crossing: no arrival at [get_full_name $request_clock]"
        } else {
            set launch_term [expr {$launch_late - $request_early}]
            set stage_late [late_arrival [lindex $first_stage 0]]
            set capture_term 0.0
            set capture_pin ""
            foreach pin $captures {
                set early [get_property $pin arrival_min_rise]
                if {![string is double -strict $early]} {
                    lappend problems "crossing: no arrival at [get_full_name $pin]"
                    continue
                }
                if {$stage_late - $early > $capture_term || $capture_pin eq ""} {
                    set capture_term [expr {$stage_late - $early}]
                    set capture_pin $pin
                }
            }
            set total [expr {max($launch_term, 0.0) + $crossing_hold_window_ps + max($capture_term, 0.0)}]
            puts [format "check clocks: crossing at %s, launches %+.1f ps (%s), hold window %d ps, capture %+.1f ps (%s), %d capture pins, %.1f ps of a %d ps margin" \
                $corner $launch_term [get_full_name $launch_pin] $crossing_hold_window_ps $capture_term \
                [get_full_name $capture_pin] [llength $captures] $total $crossing_margin_ps]
            puts $report [format "# crossing launch_ps %.1f hold_window_ps %d capture_ps %.1f total_ps %.1f margin_ps %d" \
                $launch_term $crossing_hold_window_ps $capture_term $total $crossing_margin_ps]
            if {$total > $crossing_margin_ps} {
                lappend problems [format "crossing: %.1f ps of clock arrivals against a margin of %d ps" $total $crossing_margin_ps]
            }
        }
    }
}

# trunk slew
# The trunk's sinks are the inputs on the nets that the tree stage names
# clock_trunk_<level>_<index>, with _west or _east after a repeater, and the root
# buffer's input on the port's own net.
if {$corner eq "ss" && [info exists clock_trunk_levels] && $clock_trunk_levels > 0} {
    set trunk_nets {}
    set node_nets 0
    foreach net [get_nets -quiet clock_trunk_*] {
        if {[regexp {^clock_trunk_[0-9]+_[0-9]+(_west|_east)?$} [get_full_name $net] -> repeater]} {
            lappend trunk_nets $net
            if {$repeater eq ""} {
                incr node_nets
            }
        }
    }
    set expected [expr {(2 << $clock_trunk_levels) - 1}]
    if {$node_nets != $expected} {
        lappend problems "$node_nets trunk nets named clock_trunk_<level>_<index>, $expected expected for $clock_trunk_levels levels"
    }
    set port_net [[[ord::get_db_block] findBTerm $clock_trunk_port] getNet]
    lappend trunk_nets [get_nets [$port_net getName]]
    foreach net [unannotated_nets $trunk_nets] {
        lappend problems "trunk net $net has no extracted wire"
    }
    if {[dict exists $unannotated $clock_trunk_port]} {
        lappend problems "the net of port $clock_trunk_port has no extracted wire"
    }

    set trunk_sinks 0
    set trunk_slew 0.0
    set trunk_pin ""
    foreach pin [get_pins -quiet -of_objects $trunk_nets -filter "direction==input"] {
        incr trunk_sinks
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            lappend problems "trunk sink [get_full_name $pin]: no slew"
            continue
        }
        if {$slew > $trunk_slew} {
            set trunk_slew $slew
            set trunk_pin [get_full_name $pin]
        }
        if {$slew > $clock_trunk_slew_max_ps} {
            lappend problems [format "trunk sink %s slew %.1f ps, limit %d ps" [get_full_name $pin] $slew $clock_trunk_slew_max_ps]
        }
    }
    if {$trunk_sinks == 0} {
        lappend problems "no trunk sinks"
    }
    puts $report "# trunk_nets trunk_sinks trunk_slew_max_ps pin"
    puts $report [format "%d %d %.1f %s" [llength $trunk_nets] $trunk_sinks $trunk_slew $trunk_pin]
    puts [format "check clocks: trunk slew up to %.1f ps at SS at %s, %d sinks on %d nets (limit %d ps)" \
        $trunk_slew $trunk_pin $trunk_sinks [llength $trunk_nets] $clock_trunk_slew_max_ps]
}

# clock pin slew
# Every clock pin of a register, clock gate or SRAM, the larger of rise and fall.
if {$corner eq "tt"} {
    set clock_pins [get_pins -quiet -hierarchical * -filter "is_clock==1"]
    if {[llength $clock_pins] == 0} {
        lappend problems "no clock pins"
    }
    foreach net [unannotated_nets [get_nets -quiet -of_objects $clock_pins]] {
        lappend problems "clock net $net has no extracted wire"
    }
    set pin_slew 0.0
    set slew_pin ""
    set slow_pins 0
    foreach pin $clock_pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            lappend problems "clock pin [get_full_name $pin]: no slew"
            continue
        }
        if {$slew > $pin_slew} {
            set pin_slew $slew
            set slew_pin [get_full_name $pin]
        }
        if {$slew > $clock_pin_slew_max_ps} {
            incr slow_pins
            lappend problems [format "clock pin %s slew %.1f ps, limit %d ps" [get_full_name $pin] $slew $clock_pin_slew_max_ps]
        }
    }
    puts $report "# clock_pins over_limit slew_max_ps pin"
    puts $report [format "%d %d %.1f %s" [llength $clock_pins] $slow_pins $pin_slew $slew_pin]
    puts [format "check clocks: clock pin slew up to %.1f ps at TT at %s, %d pins, %d over (limit %d ps)" \
        $pin_slew $slew_pin [llength $clock_pins] $slow_pins $clock_pin_slew_max_ps]
}
close $report

# Port registers and slow clock pins can be many, so only the first of them are printed; every other problem is.
set printed 0
foreach problem $problems {
    if {[regexp {port register|clock pin .* slew} $problem] && [incr printed] > 20} continue
    puts "check clocks: FAIL $problem"
}
if {[llength $problems]} {
    puts "check clocks: FAIL [llength $problems] problems at $corner"
    exit 1
}
puts "check clocks: ok at $corner"
