# Bad input for the metal repair stage's guard: a net that the layout does not hold.
# expect: metal repair: no net no_such_net
set metal_repair_clock_inputs {}
set metal_repair_nets {net1403 no_such_net}
