# A delay cell in front of the clock pin of one context SRAM clocks it late.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_context_store* [$inst getName]]} {
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list [$inst getName]/clk] \
            -buffer_name late_sram_clock -net_name late_sram_clock
        break
    }
}
