# The root of the clock trunk becomes a BUFx2, too weak for the wire to the two halves.
set root [get_cells -of_objects [get_pins -of_objects [get_nets clock_trunk_0_0] -filter "direction==output"]]
[[ord::get_db_block] findInst [get_full_name $root]] setDoNotTouch 0
replace_cell $root BUFx2_ASAP7_75t_R
