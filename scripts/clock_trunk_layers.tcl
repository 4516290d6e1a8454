# usage: DATABASE=7_route.odb REPORT=clock_layers.txt SETUP=... BLOCK_DIR=... TECH_DIR=... openroad -exit scripts/clock_trunk_layers.tcl
# Writes each clock trunk net's routed and guide length by layer (flow/lib/clock_layers.tcl)
# and prints the trunk nets that have wire below the lowest clock layer. A report only: it
# exits with 0 either way, and with an error when the database has no trunk net or no wire.

source $::env(SETUP)
source $::env(TECH_DIR)/tech.tcl
source [file dirname [info script]]/../flow/lib/clock_layers.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set trunks [clock_trunk_nets $block]
if {[llength $trunks] == 0} {
    error "clock trunk layers: no clock trunk net in $::env(DATABASE)"
}
set low [clock_trunk_layers $block $::env(REPORT)]
puts "clock trunk layers: [llength $trunks] trunk nets, [llength $low] with more than $clock_trunk_low_um um below [lindex $clock_layers 0]"
foreach entry $low {
    puts [format "clock trunk layers: %s %.1f um below [lindex $clock_layers 0]" {*}$entry]
}
