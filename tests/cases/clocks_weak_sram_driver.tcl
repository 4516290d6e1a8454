# The buffer in front of one context SRAM's clock pin becomes a BUFx2, too weak for the
# pin's 25 fF.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_context_store* [$inst getName]]} {
        set net [get_nets -of_objects [get_pins [$inst getName]/clk]]
        replace_cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]] BUFx2_ASAP7_75t_R
        break
    }
}
