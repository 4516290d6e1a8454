# A chain of delay cells in front of the apb hold registers' clock gate clocks them late.
set gate ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_apb_bridge.u_gate_hold* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        set gate [$inst getName]
        break
    }
}
if {$gate eq ""} {
    puts "case: no hold register clock gate"
    exit 1
}
for {set index 0} {$index < 8} {incr index} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list $gate/CLK] \
        -buffer_name late_hold_clock_$index -net_name late_hold_clock_$index
}
