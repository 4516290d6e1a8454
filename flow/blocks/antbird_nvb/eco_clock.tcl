# SRAM clock buffers
# An SRAM clock pin (25 fF) hung on a leaf of the register tree directly took every register
# on that leaf over the 60 ps clock slew limit at TT. The tree stage now gives each pin a
# buffer of its own; a pin that still shares its net with other sinks, as on databases built
# before that, gets one here, just outside the macro's pin edge.
set sram_clock_buffer BUFx8_ASAP7_75t_R
set sram_clock_pin clk
set sram_clock_offset_um 3.0
set sram_clock_buffers 0
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set iterm [$inst findITerm $sram_clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName] has no connected $sram_clock_pin pin"
    }
    set sinks 0
    foreach term [[$iterm getNet] getITerms] {
        if {[$term isInputSignal]} {
            incr sinks
        }
    }
    if {$sinks == 1} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "eco: [$inst getName]/$sram_clock_pin has no shape"
    }
    set box [$inst getBBox]
    set offset [ord::microns_to_dbu $sram_clock_offset_um]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $offset}]
    } else {
        set x [expr {[$box xMax] + $offset}]
    }
    # The buffer is made in the database, since insert_buffer's own legalization stops
    # with a division by zero beside a macro. The ECO's legalization places it.
    incr sram_clock_buffers
    set name eco_sram_clock_$sram_clock_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $name]
    set leaf [$iterm getNet]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    foreach term [$buffer getITerms] {
        if {[$term isInputSignal]} {
            $term connect $leaf
        } elseif {[$term isOutputSignal]} {
            $term connect $net
        }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
puts "eco: $sram_clock_buffers of $macros SRAM clock pins buffered here, the others had a buffer of their own"

# clock leaf sizing
# The tree builder does not know the 60 ps clock slew limit at TT. A clock buffer or gate
# whose sinks see more than eco_clock_slew_ps at SS, about 60 ps at TT, takes the next
# size up.
set eco_clock_slew_ps 65
set clock_ladders [list \
    {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R} \
    {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}]
set eco_clock_rounds 3
for {set round 1} {$round <= $eco_clock_rounds} {incr round} {
    set resized 0
    set unresolved 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[lsearch -exact [join $clock_ladders] $master] < 0} continue
        set next ""
        foreach ladder $clock_ladders {
            set position [lsearch -exact $ladder $master]
            if {$position >= 0} {
                set next [lindex $ladder [expr {$position + 1}]]
            }
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output $iterm
            }
        }
        if {$output eq ""} continue
        set worst 0.0
        foreach sink [[$output getNet] getITerms] {
            if {[[$sink getMTerm] getIoType] ne "INPUT"} continue
            set pin [get_pins -quiet "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
            if {$pin eq "" || ![get_property $pin is_clock]} continue
            set worst [expr {max($worst, [get_property $pin slew_max] * 1.0)}]
        }
        if {$worst <= $eco_clock_slew_ps} continue
        if {$next eq ""} {
            incr unresolved
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $next]
        incr resized
    }
    puts "eco: round $round, $resized clock drivers sized up for sink slew over $eco_clock_slew_ps ps at SS, $unresolved already at the largest size"
    if {$resized == 0} break
}
