# usage: BEFORE=7_route.odb AFTER=final.odb REPORT=route_reuse.txt openroad -exit scripts/route_reuse.tcl
# Counts the signal nets (neither supply nor clock) whose routed wires differ between two
# databases of one block. A net's wire is compared as geometry, each layer's segments
# merged along their track and each via at its place, so a route drawn again on the same
# tracks counts as kept however the router ordered it. Patches (RECT) count by layer and
# place only, since the decoder gives no size to Tcl, and wire extensions are not compared.

foreach name {BEFORE AFTER REPORT} {
    if {![info exists ::env($name)]} {
        puts "route reuse: FAIL $name is not set"
        exit 1
    }
}
foreach name {BEFORE AFTER} {
    if {![file readable $::env($name)]} {
        puts "route reuse: FAIL no database $::env($name)"
        exit 1
    }
}

foreach code {PATH SHORT JUNCTION POINT POINT_EXT VIA TECH_VIA RECT VWIRE END_DECODE} {
    set opcode([set odb::dbWireDecoder_$code]) $code
}

# merged segments and vias of one net, sorted
proc wire_geometry {wire} {
    global opcode
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set tracks [dict create]
    set shapes {}
    set layer ""
    set last ""
    while {1} {
        set code $opcode([$decoder next])
        switch $code {
            PATH - SHORT - VWIRE - JUNCTION {
                set layer [[$decoder getLayer] getName]
                set last ""
            }
            POINT - POINT_EXT {
                set point [lrange [expr {$code eq "POINT" ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                if {$last ne ""} {
                    lassign $last x1 y1
                    lassign $point x2 y2
                    if {$x1 == $x2 && $y1 != $y2} {
                        dict lappend tracks "$layer v $x1" [list [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
                    } elseif {$y1 == $y2 && $x1 != $x2} {
                        dict lappend tracks "$layer h $y1" [list [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
                    } elseif {$x1 != $x2} {
                        lappend shapes "$layer diagonal $last $point"
                    }
                }
                set last $point
            }
            TECH_VIA {
                lappend shapes "via [[$decoder getTechVia] getName] $last"
                set layer [[$decoder getLayer] getName]
            }
            VIA {
                lappend shapes "via [[$decoder getVia] getName] $last"
                set layer [[$decoder getLayer] getName]
            }
            RECT {
                lappend shapes "patch $layer $last"
            }
            END_DECODE {
                break
            }
        }
    }
    rename $decoder ""

    dict for {track spans} $tracks {
        set merged {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {[llength $merged] && $low <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
            } else {
                lappend merged $span
            }
        }
        foreach span $merged {
            lappend shapes "$track $span"
        }
    }
    return [lsort $shapes]
}

# signal nets by name, with their geometry
proc signal_routes {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        puts "route reuse: FAIL no block in $path"
        exit 1
    }
    set routes [dict create]
    set routed 0
    foreach net [[$chip getBlock] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set routes [$net getName] ""
        } else {
            dict set routes [$net getName] [wire_geometry $wire]
            incr routed
        }
    }
    odb::dbDatabase_destroy $db
    if {$routed == 0} {
        puts "route reuse: FAIL no routed signal net in $path"
        exit 1
    }
    return $routes
}

set before [signal_routes $::env(BEFORE)]
set after [signal_routes $::env(AFTER)]

# compare
set kept 0
set changed {}
set unrouted 0
set before_only {}
set after_only {}
dict for {name geometry} $before {
    if {![dict exists $after $name]} {
        lappend before_only $name
    } elseif {$geometry eq "" && [dict get $after $name] eq ""} {
        incr unrouted
    } elseif {$geometry eq [dict get $after $name]} {
        incr kept
    } else {
        lappend changed $name
    }
}
dict for {name geometry} $after {
    if {![dict exists $before $name]} {
        lappend after_only $name
    }
}
set compared [expr {$kept + [llength $changed]}]

set report [open $::env(REPORT) w]
puts $report "# before $::env(BEFORE)"
puts $report "# after $::env(AFTER)"
foreach {kind names} [list changed $changed before_only $before_only after_only $after_only] {
    foreach name $names {
        puts $report "$kind $name"
    }
}
close $report

puts [format "route reuse: %d signal nets routed in both, %d with the same wires, %d routed differently (%.1f%%)" \
    $compared $kept [llength $changed] [expr {100.0 * [llength $changed] / $compared}]]
puts [format "route reuse: %d only in %s, %d only in %s, %d without wires in either" \
    [llength $before_only] [file tail $::env(BEFORE)] [llength $after_only] [file tail $::env(AFTER)] $unrouted]
