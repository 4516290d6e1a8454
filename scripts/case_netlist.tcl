# usage: DATABASE=final.odb OUTPUT=netlist.v [CASE=edit.tcl] openroad -exit scripts/case_netlist.tcl
# Writes the netlist of a database, after the odb edit that CASE names, for the gate
# simulations to be shown failing on a broken design.

read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(OUTPUT)
