# usage: DATABASE=final.odb SPEF=final.spef CORNER=ss|ff SETUP=... BLOCK_DIR=... TECH_DIR=... SDC=...
#            [CASE=edit.tcl] openroad -exit scripts/check_clocks.tcl
# Holds the built clock tree at one corner, with extracted parasitics, to the block's
# limits: the clock arrival at each port register and each SRAM against the mean arrival
# of its clock's registers, and the largest insertion delay. CASE names an edit that is
# applied first, to show that the check can fail.

source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
source $::env(BLOCK_DIR)/clock.tcl
set_thread_count $threads
set corner $::env(CORNER)
read_db $::env(DATABASE)
set ::clock_tree_built 1
set timing_corners $corner
source [file dirname [info script]]/../flow/lib/timing.tcl
read_spef $::env(SPEF)
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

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

set problems {}
set report [open $::env(REPORTS_DIR)/clocks_$corner.txt w]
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
close $report

# Port registers can be many, so only the first of them are printed; every other problem is.
set printed 0
foreach problem $problems {
    if {[string match "*port register*" $problem] && [incr printed] > 20} continue
    puts "check clocks: FAIL $problem"
}
if {[llength $problems]} {
    puts "check clocks: FAIL [llength $problems] problems at $corner"
    exit 1
}
puts "check clocks: ok at $corner"
