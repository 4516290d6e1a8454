# Bad input for the metal repair stage's guard: the bank 3 SRAM's clock buffer moved to a
# net of another branch of the trunk, which is not on its own clock path.
# expect: is not on the clock path of clock_macro_buffer_1
set metal_repair_clock_inputs {{clock_macro_buffer_1 clock_trunk_3_3}}
set metal_repair_nets {}
