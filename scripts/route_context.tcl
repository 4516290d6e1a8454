# Writes the placed objects that a detailed route's violations are read against, one line
# each: kind, name or layer, and box in um. Usage:
# DATABASE=... CONTEXT=... openroad -no_init -exit scripts/route_context.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(CONTEXT) w]

proc um_box {box} {
    global dbu
    return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

puts $channel "core - [um_box [$block getCoreArea]]"

# cells by the part of the flow that placed them
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set cell [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* $cell]} {
        set kind tap
    } elseif {[string match {input[0-9]*} $name] || [string match {output[0-9]*} $name]} {
        set kind port_buffer
    } elseif {[string match clock_macro_buffer_* $name]} {
        set kind sram_clock_buffer
    } elseif {[string match ICG* $cell]} {
        set kind clock_gate
    } elseif {[string match HB*xp67* $cell] || [string match DLY* $cell] || [string match hold* $name]} {
        set kind delay
    } elseif {[string match clkbuf* $name] || [string match clkinv* $name]} {
        set kind clock_buffer
    } elseif {[string match SDF* $cell] || [string match DFF* $cell] || [string match DHL* $cell]} {
        set kind register
    } else {
        set kind logic
    }
    puts $channel "$kind $name|$cell [um_box [$inst getBBox]]"
}

# macro pins, by layer
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        puts $channel "macro_pin [$inst getName]/[[$iterm getMTerm] getName] [um_box $box]"
    }
}

# supply straps and vias of the grid
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via_name [[$sbox getTechVia] getName]
                } else {
                    set via_name [$via getName]
                }
                puts $channel "supply_via $via_name [um_box $sbox]"
            } else {
                puts $channel "supply_wire [[$sbox getTechLayer] getName] [um_box $sbox]"
            }
        }
    }
}
close $channel
