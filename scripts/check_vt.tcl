# usage: DATABASE=routed.odb REPORT=vt.txt SETUP=... BLOCK_DIR=... [CASE=edit.tcl] openroad -exit scripts/check_vt.tcl
# Holds the routed block to the SLVT cap, counted as the flow counts it at every stage.
# The database is the one before fill. CASE names an edit that is applied first, to show
# that the check can fail.

source $::env(SETUP)
source [file dirname [info script]]/../flow/lib/vt_mix.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}
if {[catch {vt_mix $block $::env(REPORT)} message]} {
    puts "check vt: FAIL $message"
    exit 1
}
puts "check vt: ok ([exec tail -1 $::env(REPORT)])"
