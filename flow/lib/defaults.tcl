# Read ahead of every block's setup file, which overrides any of these by setting the same
# name with its own reason. The values were derived on the first block built on this flow.

# placement
# Placement's repair aims at this slack, with ideal clocks. In the third pass the tree,
# hold repair and routing took 40 ps (-1.6 ps placed, -41.9 ps after one router pass,
# place_08 and route_05), and the aim keeps that and 5 ps more. The repair stops short of
# it, since it takes only the worst tenth of the endpoints, and the slack that the stage
# must leave is its margin under checks.
set place_setup_target_ps 45

# clock tree
# The tree stage's repair aims at this slack. In the third pass the tree stage read
# 6.6 ps worse than extraction (-48.5 against -41.9 ps, cts_13 and route_05), and 10 ps
# covers the hold repair at global route, which took 2.2 ps of setup in grt_11. The
# stage's margin is under checks.
set cts_setup_target_ps 10

# global route
# Global route's repair aims at this slack. The global-route estimate of the 200 worst
# endpoints read 7.9 ps more slack than extraction after one router pass at the median and
# 31.4 ps more at the 5th percentile (rc_fit_01), so 30 ps keeps nearly all of them at or
# above zero once extracted. The stage's margin is under checks.
set grt_setup_target_ps 30

# metal repair
# Clock buffers whose input the metal repair stage moves up their clock path, as pairs of
# buffer and net, and nets whose wires it draws again after the ECO. None by default, and
# no offset, so that no SRAM clock buffer is moved by rule.
set metal_repair_clock_inputs {}
set metal_repair_nets {}
set metal_repair_sram_offset_ps ""

# checks
# Stage margins, the worst setup slack at SS that each stage must leave. Every later stage
# repairs again, and in the fifth pass the slack rose by 28.9 ps from placement to the
# routed block's extraction, by 13.6 ps from the tree and by 0.8 ps from global route
# (place_11, cts_15 and grt_12 against route_09). Each margin keeps 10 ps of that rise
# back, rounded up to a whole ps, so a stage that meets it leaves about 10 ps at routing.
set place_stage_margin_ps -18
set cts_stage_margin_ps -3
set grt_stage_margin_ps 10

# parasitics
# M2 to M6 are fitted to the extraction of route_16 (rc_fit_03), the route of the tenth
# pass. On that route they put 25 of the 200 worst setup endpoints by estimate, and 15 of
# the 200 worst by extraction, more than 20 ps from extraction, against 136 and 105 with
# the values of route_05's first router pass, which no longer matched the routes once the
# tree ended at the gates (rc_decomp_01). The placement estimate's signal value is still
# route_05's (rc_fit_01). M1 and M7 carry under 0.2% of the routed length, so they keep the
# kit's values, M1 capacitance a token positive one because the kit's fit gave a negative
# value. Via resistance is the kit's, and extraction reads the same table from the
# database, so the two never differ there. Clock nets are estimated on M5 before global
# route, in place of the kit's average of 51 ohm/um, and on their guides' layers after it.
# M8 and M9 carry only supply and take the extraction rules' values, because the kit gives
# them none and the grid analysis stops without them.
set layer_rc {
    M1 7.04175e-02 1e-10
    M2 5.04091e-02 1.31024e-01
    M3 5.57218e-02 1.59574e-01
    M4 2.24427e-02 2.03876e-01
    M5 2.41448e-02 1.48119e-01
    M6 1.30963e-02 2.12629e-01
    M7 1.25311e-02 1.47030e-01
    M8 8.4e-03 1.47030e-01
    M9 8.9e-03 1.47030e-01
}
set via_resistance {
    V1 1.72e-02 V2 1.72e-02 V3 1.72e-02 V4 1.18e-02
    V5 1.18e-02 V6 8.20e-03 V7 8.20e-03 V8 6.30e-03
}
set signal_wire_rc {2.99503e-02 2.04542e-01}
set clock_wire_layer M5
