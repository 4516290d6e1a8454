proc find_macros {block master pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set insts {}
    foreach entry [lsort -dictionary -index 0 $found] {
        lappend insts [lindex $entry 1]
    }
    return $insts
}

set pairs {}
set placed_macros {}
foreach {group master pattern count} $macro_groups {
    set insts [find_macros $block $master $pattern]
    if {[llength $insts] != $count} {
        error "floorplan: $group expects $count $master under $pattern, found [llength $insts]"
    }
    foreach {first second} $insts {
        lappend pairs [list $group $first $second]
        lappend placed_macros $first $second
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $placed_macros} {
        error "floorplan: macro [$inst getName] belongs to no group"
    }
}

# channel width
# Whatever the strip leaves after the free ends and the macros is shared equally by the
# channels, which must stay wide enough for tapped rows inside their halos.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set macro_width 0.0
foreach inst $placed_macros {
    set macro_width [expr {$macro_width + [[$inst getMaster] getWidth] / double($dbu)}]
}
set spare [expr {$core_x1 - $core_x0 - $west_free_um - $east_free_um - $macro_width}]
set channel [expr {floor($spare / [llength $pairs] / $tech_site_width) * $tech_site_width}]
if {$channel < $channel_min_um || $channel - 2 * $macro_halo_x_um < $tap_row_min_um} {
    error [format "floorplan: channels of %.2f um, below %.1f um or too narrow for tapped rows" $channel $channel_min_um]
}
puts [format "floorplan: %d macro pairs, channels %.2f um" [llength $pairs] $channel]

# macro row along the south edge
set x [expr {$core_x0 + $west_free_um}]
foreach pair $pairs {
    lassign $pair group first second
    place_macro -macro_name [$first getName] -location [list $x $core_y0] -orientation MY
    set x [expr {$x + [[$first getMaster] getWidth] / double($dbu) + $channel}]
    place_macro -macro_name [$second getName] -location [list $x $core_y0] -orientation R0
    set x [expr {$x + [[$second getMaster] getWidth] / double($dbu)}]
}
if {$x > $core_x1 - $east_free_um + 0.001} {
    error "floorplan: macro row ends at $x um, into the east end"
}

# halos and blockages
set halo_x [expr {round($macro_halo_x_um * $dbu)}]
set halo_y [expr {round($macro_halo_y_um * $dbu)}]
foreach inst $placed_macros {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - $halo_x)}] [$core yMin] \
        [expr {min([$core xMax], [$box xMax] + $halo_x)}] [expr {[$box yMax] + $halo_y}]
}

# pins
# Ports are spread evenly over their share of an edge, alternating between two layers, in
# the order of the patterns and bit by bit.
proc ports_matching {block patterns} {
    set ports {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
                lappend matched $name
            }
        }
        if {[llength $matched] == 0} {
            error "floorplan: no port matches $pattern"
        }
        lappend ports {*}[lsort -dictionary $matched]
    }
    return $ports
}

proc spread_pins {ports side layers first last} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set tech [[ord::get_db] getTech]
    set length 0.4
    set step [expr {($last - $first) / double([llength $ports])}]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set tech_layer [$tech findLayer $layer]
        set wire [expr {[$tech_layer getWidth] / double($dbu)}]

        # The pin sits wholly inside the die and centred on a routing track, since the
        # router cannot reach a pin that straddles the edge or lies between tracks.
        set grid [$block findTrackGrid $tech_layer]
        set tracks [expr {$side eq "north" ? [$grid getGridX] : [$grid getGridY]}]
        set wanted [expr {round(($first + ($index + 0.5) * $step) * $dbu)}]
        set nearest [lsearch -sorted -integer -bisect $tracks $wanted]
        set position [expr {[lindex $tracks [expr {max($nearest, 0)}]] / double($dbu)}]

        switch $side {
            west {set location [list [expr {$length / 2}] $position]; set size [list $length $wire]}
            east {set location [list [expr {$width - $length / 2}] $position]; set size [list $length $wire]}
            north {set location [list $position [expr {$height - $length / 2}]]; set size [list $wire $length]}
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -placed_status
        incr index
    }
}

set edge_margin 1.0
foreach {side patterns} $pin_sides {
    set ports [ports_matching $block $patterns]
    switch $side {
        west - east {
            spread_pins $ports $side $pin_layers_horizontal [expr {$core_y0 + $edge_margin}] [expr {$core_y1 - $edge_margin}]
        }
        north {
            set middle [expr {($core_x0 + $core_x1) / 2}]
            spread_pins $ports $side $pin_layers_vertical [expr {$middle - $north_pin_span_um / 2}] [expr {$middle + $north_pin_span_um / 2}]
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no side"
    }
}
