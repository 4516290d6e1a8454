source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
set views $::env(VIEWS)
set corner $::env(CORNER)
set work $::env(WORK)
file mkdir $work
set late $views/${design}_${corner}_late.lib
if {[info exists ::env(LIBERTY)]} {
    set late $::env(LIBERTY)
}
set early $views/${design}_${corner}_early.lib

# the hold margin left to the chip, in ps
set tolerance 4.0

# The block's views are read ahead of any netlist, so that the wrapper's instance binds to
# the Liberty cell and not to the netlist's module of the same name. The late view times
# setup and the early one hold, as at the chip.
foreach lib [set tech_libs_$corner] {
    read_liberty $lib
}
read_liberty -max $late
read_liberty -min $early

# flat
read_verilog $views/$design.v
link_design $design
read_spef $views/$design.spef
read_sdc $views/${design}_$corner.sdc

proc worst_slack {port direction delay} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# port sample
# Ports are grouped by their name without its last word (fab_cap, drv_sq, apb, scan), and
# each bus gives its lowest, middle and highest bit.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
array set bits {}
array set direction {}
set names {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set base $name
    set index ""
    regexp {^(.*)\[([0-9]+)\]$} $name -> base index
    if {$base ni $names} {
        lappend names $base
        set bits($base) {}
        set direction($base) [get_property $port direction]
    }
    if {$index ne ""} {
        lappend bits($base) $index
    }
}
set sample {}
foreach base [lsort $names] {
    if {$base in $clock_ports} continue
    set indices [lsort -integer -unique $bits($base)]
    if {[llength $indices] == 0} {
        lappend sample $base
        continue
    }
    set middle [lindex $indices [expr {[llength $indices] / 2}]]
    foreach index [lsort -integer -unique [list [lindex $indices 0] $middle [lindex $indices end]]] {
        lappend sample "$base\[$index\]"
    }
}
array set streams {}
foreach name $sample {
    regsub {\[[0-9]+\]$} $name {} base
    set stream [regsub {_[^_]+$} $base {}]
    lappend streams($stream) $name
}

# A port that neither side times must be an input without loads or an output driven by a
# tie cell through buffers, found by walking the flat netlist.
proc untimed_reason {name direction} {
    set net [get_nets -quiet $name]
    if {$direction eq "input"} {
        if {[llength $net] && ![llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
            return "input without loads"
        }
        return ""
    }
    for {set step 0} {$step < 16 && [llength $net]} {incr step} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} break
        set cell [get_cells -of_objects $drivers]
        set reference [get_property $cell ref_name]
        if {[string match TIE* $reference]} {
            return "output tied by $reference"
        }
        if {![regexp {^(BUF|INV)} $reference]} break
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
    }
    return ""
}

foreach name $sample {
    regsub {\[[0-9]+\]$} $name {} base
    set port [get_ports $name]
    set flat_setup($name) [worst_slack $port $direction($base) max]
    set flat_hold($name) [worst_slack $port $direction($base) min]
    if {$flat_setup($name) eq "" && $flat_hold($name) eq ""} {
        set untimed($name) [untimed_reason $name $direction($base)]
    }
}

# The port budgets count from a register's clock pin (-reference_pin), which the model
# does not have. Each is moved to the clock port by that pin's arrival in the flat timing,
# the late arrival for -max and the early one for -min, as OpenSTA takes them.
set model_sdc $work/${design}_${corner}_model.sdc
set source [open $views/${design}_$corner.sdc]
set target [open $model_sdc w]
set pattern {^(set_(input|output)_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
while {[gets $source line] >= 0} {
    if {[string match current_design* $line]} continue
    if {[regexp $pattern $line -> command kind value options pin rest]} {
        set late [string match "* -max *" " $options "]
        set arrival [get_property [get_pins $pin] [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
        set shift [expr {$kind eq "input" ? $arrival : -$arrival}]
        set line [format "%s %.4f %s %s" $command [expr {$value + $shift}] $options $rest]
    }
    puts $target $line
}

# The views already hold the block's derates, so the chip must not derate their arcs again.
foreach side {early late} {
    puts $target "set_timing_derate -cell_delay -$side 1.0 \[get_lib_cells */$design\]"
}
close $source
close $target

# model
# A wrapper of the same ports as the block, each tied straight to the Liberty cell.
set wrapper $work/${design}_model.v
set channel [open $wrapper w]
puts $channel "module ${design}_model ([join $names {, }]);"
foreach base $names {
    if {[llength $bits($base)]} {
        set indices [lsort -integer $bits($base)]
        puts $channel "  $direction($base) \[[lindex $indices end]:[lindex $indices 0]\] $base;"
    } else {
        puts $channel "  $direction($base) $base;"
    }
}
set connections {}
foreach base $names {
    lappend connections ".$base\($base\)"
}
puts $channel "  $design u_model ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design ${design}_model
if {[get_property [get_cells u_model] is_hierarchical]} {
    puts "compare views: FAIL the wrapper bound to the netlist, not to the Liberty cell"
    exit 1
}
read_sdc $model_sdc

foreach name $sample {
    regsub {\[[0-9]+\]$} $name {} base
    set port [get_ports $name]
    set model_setup($name) [worst_slack $port $direction($base) max]
    set model_hold($name) [worst_slack $port $direction($base) min]
}

# comparison
proc slack_text {slack} {
    return [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
}

set problems {}
set unused {}
puts [format "compare views: %-4s %-20s %-8s %10s %10s %7s %10s %10s %7s" \
    corner port stream "setup flat" model diff "hold flat" model diff]
foreach stream [lsort [array names streams]] {
    foreach name $streams($stream) {
        set row [format "compare views: %-4s %-20s %-8s" $corner $name $stream]
        if {[info exists untimed($name)] && $model_setup($name) eq "" && $model_hold($name) eq ""} {
            if {$untimed($name) eq ""} {
                lappend problems "$name: timed on neither side, but not an input without loads or a tied output"
            } else {
                lappend unused "$name ($untimed($name))"
            }
        }
        foreach check {setup hold} {
            set flat [set flat_${check}($name)]
            set model [set model_${check}($name)]
            if {$flat eq "" || $model eq ""} {
                append row [format " %10s %10s %7s" [slack_text $flat] [slack_text $model] -]
                if {$flat ne "" || $model ne ""} {
                    lappend problems "$name: $check is timed in the [expr {$flat eq "" ? "model" : "flat netlist"}] only"
                }
                continue
            }
            set difference [expr {$model - $flat}]
            append row [format " %10.1f %10.1f %+7.1f" $flat $model $difference]
            if {abs($difference) > $tolerance} {
                lappend problems [format "%s: %s slack %.1f ps in the model against %.1f ps flat, %+.1f ps apart" \
                    $name $check $model $flat $difference]
            }
        }
        puts $row
    }
}

if {[llength $unused]} {
    puts "compare views: $corner timed on neither side: [join $unused {, }]"
}
foreach problem $problems {
    puts "compare views: FAIL $corner $problem"
}
if {[llength $problems]} {
    puts "compare views: FAIL $corner, [llength $problems] of [expr {2 * [llength $sample]}] slacks differ by more than $tolerance ps or are timed on one side only"
    exit 1
}
puts "compare views: ok at $corner, [llength $sample] ports within $tolerance ps"
