source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
set_thread_count $threads
set views $::env(VIEWS_DIR)

# One corner a session. With several loaded, every view gets the slow corner's
# clock-to-output, which hides hold misses at the chip level.
set corner $::env(CORNER)
set timing_corners $corner
read_db $::env(INPUT)

# The ports' driving cell would be counted into every arc of the view, so the view is
# written from the hand-off constraints without it, and the chip's own drivers are timed
# at the chip level.
set source [open $views/$design.sdc]
set kept [open $views/${design}_$corner.sdc w]
set commands {}
set command ""
while {[gets $source line] >= 0} {
    if {![string match set_driving_cell* $line]} {
        puts $kept $line
    }
    append command [string trimright $line \\]
    if {[string index $line end] ne "\\"} {
        lappend commands $command
        set command ""
    }
}
close $source
close $kept
set ::env(SDC) $views/${design}_$corner.sdc
source [file dirname [info script]]/timing.tcl
read_spef $views/$design.spef

# derates
# write_timing_model sets the constraints' derates aside, and a derate at the chip cannot
# rebuild a setup or hold arc, which mixes data and clock delays. The derates are folded
# into the delays instead: the corner's delays are written as SDF, the early and late
# values scaled, and read back in place of the derates.
array set derate {cell,early 1.0 cell,late 1.0 net,early 1.0 net,late 1.0}
foreach command $commands {
    if {![string match set_timing_derate* $command]} continue
    if {![regexp {^set_timing_derate((?: -[a-z_]+)+) ([0-9.]+)(?: \[get_lib_cells \{([^\}]+)\}\])?$} \
              $command -> options value cells]
        || [regexp -- {-(rise|fall|clock|data|cell_check)\M} $options]} {
        error "views: derate not folded into the view: $command"
    }
    set side [expr {[string match *-early* $options] ? "early" : "late"}]
    set kinds [regexp -all -inline {cell|net} $options]
    if {[llength $kinds] == 0} {
        set kinds {cell net}
    }
    foreach kind $kinds {
        if {$cells eq ""} {
            set derate($kind,$side) $value
        } else {
            foreach cell $cells {
                set derate($kind,[file tail $cell],$side) $value
            }
        }
    }
}
puts "views: $corner derates [lmap key [lsort [array names derate]] {string cat $key=$derate($key)}]"

# The delays are written without the outputs' external load, which write_timing_model also
# sets aside, because a fixed delay would count that load again in the view's load tables.
set sdf $views/${design}_$corner.sdf
set_load 0 [all_outputs]
write_sdf -digits 6 -no_timestamp $sdf.raw
# Two kinds of entry do not come back as written, so they are rewritten first:
# - A cell's conditional delays (COND) match no arc when read back, and the arc then takes
#   the default entry's delay (25.2 ps of the conditional fall against 26.2 ps at an OA21's
#   B pin on release 1.5's block). Flat timing takes the least of the arcs for early paths
#   and the greatest for late ones, so each pin pair keeps one entry of the least early and
#   the greatest late delay over all its entries, conditional or not.
# - Timing checks would be fixed at the slews of the session that wrote them, where the
#   graph computes each from the slews at the pins, as flat timing does (a hold of 8.0 ps
#   from the SDF against 11.6 ps from the library at one register, which with the OA21
#   made a view's input hold 4.6 ps optimistic at SS on that block). They are left out,
#   and no derate applies to them.
proc sdf_values {text} {
    set values {}
    foreach {-> value} [regexp -all -inline {\(([-0-9.]*(?:::[-0-9.]+)?)\)} $text] {
        lappend values $value
    }
    return $values
}
proc sdf_merge {values more} {
    if {[llength $values] == 1 && [llength $more] == 2} {
        set values [list [lindex $values 0] [lindex $values 0]]
    }
    if {[llength $more] == 1 && [llength $values] == 2} {
        set more [list [lindex $more 0] [lindex $more 0]]
    }
    set merged {}
    foreach value $values other $more {
        if {$value eq ""} {
            lappend merged $other
        } elseif {$other eq ""} {
            lappend merged $value
        } else {
            lassign [split [string map {:: :} $value] :] low high
            lassign [split [string map {:: :} $other] :] other_low other_high
            lappend merged "[expr {min($low, $other_low)}]::[expr {max($high, $other_high)}]"
        }
    }
    return $merged
}
proc sdf_scaled {values early late} {
    set text ""
    foreach value $values {
        if {$value eq ""} {
            append text " ()"
        } else {
            lassign [split [string map {:: :} $value] :] low high
            append text [format " (%.6f::%.6f)" [expr {$low * $early}] [expr {$high * $late}]]
        }
    }
    return $text
}
set source [open $sdf.raw]
set target [open $sdf w]
set kind net
set skip 0
set paths {}
set conditional_entries 0
set check_entries 0
while {[gets $source line] >= 0} {
    if {$skip > 0} {
        incr skip [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
        if {[regexp {^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW)\M} $line]} {
            incr check_entries
        }
        continue
    }
    if {[regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> cell_type]} {
        set kind [expr {$cell_type eq $design ? "net" : "cell"}]
        set early $derate($kind,early)
        set late $derate($kind,late)
        if {$kind eq "cell" && [info exists derate(cell,$cell_type,early)]} {
            set early $derate(cell,$cell_type,early)
            set late $derate(cell,$cell_type,late)
        }
    } elseif {[regexp {^\s*\(TIMINGCHECK\s*$} $line]} {
        set skip 1
        continue
    } elseif {[regexp {^\s*\(COND } $line]} {
        incr conditional_entries
        continue
    } elseif {[regexp {^\s*\(IOPATH (.+?)((?: \((?:[-0-9.]+::[-0-9.]+)?\))+)\)+\s*$} $line -> pins values]} {
        set values [sdf_values $values]
        if {![dict exists $paths $pins]} {
            dict set paths $pins $values
        } else {
            dict set paths $pins [sdf_merge [dict get $paths $pins] $values]
        }
        continue
    } elseif {[string match "*IOPATH*" $line] || [string match "*COND*" $line]} {
        error "views: SDF line not read: $line"
    } elseif {[dict size $paths] && [regexp {^\s*\)\s*$} $line]} {
        # the end of the cell's delays
        dict for {pins values} $paths {
            puts $target "    (IOPATH $pins[sdf_scaled $values $early $late])"
        }
        set paths {}
    } elseif {[string match "*(INTERCONNECT *" $line]} {
        if {![regexp {^(\s*\(INTERCONNECT \S+ \S+)((?: \((?:[-0-9.]+::[-0-9.]+)?\))+)\)\s*$} $line -> head values]} {
            error "views: SDF line not read: $line"
        }
        set line "$head[sdf_scaled [sdf_values $values] $early $late])"
    } elseif {[string match "*::*" $line] && ![regexp {^\s*\((VOLTAGE|PROCESS|TEMPERATURE) } $line]} {
        error "views: SDF line not read: $line"
    }
    puts $target $line
}
close $source
close $target
if {$skip != 0 || [dict size $paths]} {
    error "views: the SDF ends inside an entry"
}
puts "views: $corner SDF read back with $conditional_entries conditional delays merged into their pins' entries and $check_entries timing checks left out"
file delete $sdf.raw
read_sdf $sdf
file delete $sdf
unset_timing_derate

# reset bound
# A reset pin is bounded with set_max_delay -ignore_clock_latency, but the view counts its
# setup arc from the clock pin, with the block's clock latency taken off. The arc is set
# to the pin's own part of the bound instead, the bound less the flat slack, so the chip
# gets the same slack under the same constraint.
array set reset_arc {}
set bounded_ports {}
foreach command $commands {
    if {![regexp {^set_max_delay -ignore_clock_latency\s+-from (.*) ([0-9.]+)$} $command -> from bound]
        || ![string match "*get_ports*" $from]} continue
    if {[regexp -- {-(to|through)\M} $from]} {
        error "views: bound not carried into the view: $command"
    }
    foreach {-> name} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
        lappend bounded_ports $name
        foreach rf {rise fall} {
            foreach path [find_timing_paths -${rf}_from [get_ports $name] -path_delay max \
                              -group_path_count 10000 -endpoint_path_count 1] {
                set clock [get_name [get_property $path endpoint_clock]]
                set value [expr {$bound - [get_property $path slack]}]
                set key $name,$clock,$rf
                if {![info exists reset_arc($key)] || $value > $reset_arc($key)} {
                    set reset_arc($key) $value
                }
            }
        }
    }
}

# early clock-to-output
# write_timing_model keeps the late clock-to-output alone. The early view takes each
# output's table moved by the early arrival less the late one.
array set output_shift {}
foreach rf {rise fall} {
    foreach delay {min max} {
        foreach path [find_timing_paths -${rf}_to [all_outputs] -path_delay $delay \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set port [get_full_name [get_property $path endpoint]]
            set clock [get_name [get_property $path startpoint_clock]]
            set arrival($delay,$port,$clock,$rf) [get_property [lindex [get_property $path points] end] arrival]
        }
    }
}
foreach key [array names arrival min,*] {
    set late max,[string range $key 4 end]
    if {![info exists arrival($late)]} {
        error "views: no late arrival for [string range $key 4 end]"
    }
    set output_shift([string range $key 4 end]) [expr {$arrival($key) - $arrival($late)}]
}
puts "views: [array size output_shift] early clock-to-output shifts, [array size reset_arc] reset arcs"

# views
set model $views/${design}_${corner}_model.lib
write_timing_model -library_name ${design}_${corner}_late -cell_name $design $model
set source [open $model]
set text [split [read $source] \n]
close $source
file delete $model

foreach side {late early} {
    set target [open $views/${design}_${corner}_$side.lib w]
    set pin ""
    set clock ""
    set type ""
    set rf ""
    set reset_done 0
    set shift_done 0
    foreach line $text {
        if {[regexp {^library \(} $line]} {
            set line "library (${design}_${corner}_$side) \{"
        }
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        regexp {^\s*related_pin : "([^"]+)"} $line -> clock
        regexp {^\s*timing_type : (\w+)} $line -> type
        if {[regexp {^\s*(cell|rise|fall)_(rise|fall|constraint)\(} $line -> first second]} {
            set rf [expr {$second eq "constraint" ? $first : $second}]
        }
        if {$rf ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
            if {$pin in $bounded_ports && $type eq "setup_rising"} {
                if {![info exists reset_arc($pin,$clock,$rf)]} {
                    error "views: no flat slack for the $rf setup arc of $pin to $clock"
                }
                set line $head[format %.5f $reset_arc($pin,$clock,$rf)]$tail
                incr reset_done
            } elseif {$side eq "early" && $type in {rising_edge falling_edge}} {
                if {![info exists output_shift($pin,$clock,$rf)]} {
                    error "views: no early arrival for the $rf arc of $pin from $clock"
                }
                set shift $output_shift($pin,$clock,$rf)
                set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}] ,]$tail
                incr shift_done
            }
            set rf ""
        }
        puts $target $line
    }
    close $target
    if {$reset_done != [array size reset_arc]} {
        error "views: $reset_done of [array size reset_arc] reset arcs set in the $side view"
    }
    puts "views: $corner $side timing view written, $reset_done reset arcs, $shift_done early tables"
}
