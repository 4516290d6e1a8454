set design antbird_nvb
set threads 8

# technology
set vt_flavours {R L SL}
set primary_vt R
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeram7_64x256}

# SLVT is allowed for timing repair only, and at most this share of all cells.
set slvt_max_pct 35

# synthesis
set synth_vt {R L}
set synth_delay_ps 1250
set synth_driver BUFx2_ASAP7_75t_R
set synth_load_ff 3.9
set synth_keep {clock_gate sync_cell reset_sync}

# The reset synchronizer module keeps its flops with asynchronous set and reset off the scan
# chains.
set synth_reset_synchronizer reset_sync

# Adders and comparators are built as parallel-prefix trees. The default ripple carry left
# 48-bit compares over a nanosecond long, and abc does not restructure them.
set synth_adder kogge-stone

# floorplan
set core_utilization 0.53
set outline_aspect 5.0

# The outline was fixed at RTL freeze, at 53% of the frozen RTL's cells, and the
# specification limits the die to it. Later RTL keeps it, so its starting utilization
# follows from its cells.
set outline_die_um {434.59 86.67}
set core_margin_um 2.16

# The halo beside a macro keeps cells off its pin edge, where the M4 pins are reached.
set macro_halo_x_um 2.0
set macro_halo_y_um 1.08
set west_free_um 40.0
set east_free_um 20.0
set channel_min_um 15.0

# Macro pairs, west to east in data-flow order. Each entry finds its macros by master and
# instance path; they are sorted by name and taken two at a time. The first of a pair is
# mirrored (MY) so that its pins face east, the second stands in R0 with its pins facing
# west, across one shared channel.
set macro_groups {
    context fakeram_256x64 u_context_store.* 2
    zone_banks fakeram_256x64 u_zone_serializer.* 4
    range_table fakeram7_128x64 u_range_tracker.* 2
    staging fakeram7_64x256 u_submission_stage.* 2
}

# Rows narrower than this beside a macro get no tap from tapcell, so their cells would
# break the 30 um tap rule; channels are sized to stay above it.
set tap_row_min_um 14.0

# Taps stand 25 um apart in alternate rows, which keeps every cell within the kit's 30 um.
set tap_distance_um 25.0

# Pin sides by port pattern, in order along each edge: west and east run south to north,
# north runs west to east.
set pin_sides {
    west {fab_rsp_* fab_cap_*}
    east {drv_sq_* drv_cq_*}
    north {scan_in* scan_en apb_p* core_clk core_rst_n apb_clk apb_rst_n scan_out*}
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set north_pin_span_um 80.0
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# scan
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_exclude {*u_sync_* *u_reset_sync_*}
set scan_chains {core_clk 8 apb_clk 1}
set scan_enable_fanout 24
set scan_enable_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# power grid
# Straps are width, pitch and offset in um. The upper straps repeat every 10.8 um, because
# the M7 straps carry the whole block down to M6: at 21.6 um the estimated static drop,
# with 3 mW in each macro, was 2.4% at the range table macros, and at 10.8 um it is 1.1%.
# M5 and M6 repeat every 10.8 um too. Each M5 strap reaches the rails through a V2 to V4
# stack at every other row, which closes the M3 and M4 tracks under it, and at 5.4 um these
# stacks held a share of the first routing pass's violations well above their share of
# the area (runs/route_05.rst). The rails' own drop between straps 10.8 um apart is under
# 0.1 mV at the block's 0.6 uA/um2 of logic current, so the drop stays with the upper
# straps and the macros.
set supply_pin_layer M9
set rail_width_um 0.018
set m5_strap {0.12 10.8 0.30}
set m6_strap {0.288 10.8 0.513}
set m7_strap {0.544 10.8 4.0}
set m8_strap {1.6 10.8 6.0}
set m9_strap {1.6 10.8 10.0}

# Straps over the macros start 1 um inside their pin area, so that none lands on the
# pin edge, where it would touch the M4 supply pins too little for a via. They are twice
# as dense as the core's, since each macro draws its 3 mW through its own pins.
set macro_m5_strap {0.12 2.7 1.0}

# Via arrays between M6 and M7, and between M8 and M9, are thinned to these cut pitches
# because the generator's default spacing breaks the kit's via spacing rules.
set m6_m7_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}

# placement
# At this density the channels between macro pairs are about 40% full after global
# placement, which leaves room for the hold buffers at the macro inputs.
set place_density 0.62
set place_pad_left 1
set place_pad_right 1

# Every port but the clocks gets this buffer at its pin. It drives the 4 fF load of the
# specification and the wire to the next repeater, and gives each input one known load.
set port_buffer BUFx4_ASAP7_75t_R

# Placement repairs only the worst tenth of the violating endpoints, and stops short of
# filling the rows, which the tree and hold buffers still need.
set place_repair_tns_pct 10
set place_max_utilization_pct 70

# clock tree
# Hold is repaired at the fast corner with this margin, because the block's hold reads
# 4 to 6 ps worse in flat timing with its neighbours than alone.
set hold_margin_ps 10

# global route
# Global route's repair aims at this slack. On route_17, the trunk's trial route, the worst
# endpoint (u_command_translator.bus_data[30]) read +54.1 ps on the global-route estimate
# with the present layer values and -12.4 ps once extracted, 72 ps of it in the data path,
# whose nets beside the parser's dense logic carry more coupling than the layer values
# give. The aim of 50 ps keeps most of such a loss above zero.
set grt_setup_target_ps 50

# Share of each layer's tracks kept back from the global router for detailed routing.
# Traffic along the strip is east-west, on M2, M4 and M6 alone, and M2 and M4 are closed
# over the macro row, so the horizontal layers above M2 keep back less than the vertical
# ones, which are lightly used. M2 keeps half for pin access in the rows and M3 40% for the
# vias up from it: with a quarter on each, three fifths of the first routing pass's
# violations were on M2, and these shares moved a quarter of the M2 demand up and cut that
# pass's violations by a fifth, for 7 ps of setup at global route (runs/route_03.rst).
set grt_layer_adjustment {M2 0.50 M3 0.40 M4 0.10 M5 0.25 M6 0.10 M7 0.25}

# detailed route
# A route that still has violations after this many passes is stopped and reported
# rather than left to run for hours.
set drt_end_iteration 40

# Detailed routing is most of the flow's time (route_02: 58 minutes and 31 GB for the first
# pass at 8 threads), and nothing else of the flow runs beside it, so it takes 12 of the
# machine's 15 cores. The count is fixed, since the router repeats exactly only at one count.
set route_threads 12

# The specification's correlation of estimate to extraction, on the worst setup endpoints.
set rc_endpoints 200
set rc_agreement_ps 20

# eco
# The ECO repairs the last misses with extracted parasitics, hold at the clock tree stage's
# margin and setup at this one. Each round routes every signal net again, and in the
# eleventh pass that moved the worst path by 20.7 ps after the repair had left it at
# +0.7 ps: the second round found nothing to repair at a margin of zero and ended at
# -20.0 ps (eco_49, eco_50). The margin covers such a move.
set eco_setup_margin_ps 25
set eco_max_passes 2
set eco_slew_margin_pct 10

# metal repair
# Empty. The stage names cells and nets of one layout, and a block laid out again needs its
# own list, or none. Release 1.5's block named two (doc/release.rst, Release 1.5): the
# input of the bank 3 SRAM's clock buffer, moved one level up its subtree
# ({clock_macro_buffer_1 clknet_0_clock_trunk_3_4_regs}, clock_trace_01, clock_edit_01), and
# the two nets of a corner spacing violation on M3 that sign-off found on the thirteenth
# pass (net1403 and scan_enable_0_87_net, signoff_19). The tree stage's second setup repair
# changes every stage from the tree on, so those names no longer hold.
set metal_repair_clock_inputs {}
set metal_repair_nets {}

# An SRAM clock pin more than 40 ps after the registers' mean at SS has its buffer moved up
# its path. The project's clock check allows 50 ps, and the finished blocks of the twelfth
# pass and of release 1.5 came to +34.9 and +31.7 ps, which the rule leaves alone. On the
# thirteenth pass's ECO database the rule finds the bank 3 SRAM at +59.8 ps and moves its
# buffer to clknet_0_clock_trunk_3_4_regs, the net that the hand list named for release 1.5
# (sram_rule_01).
set metal_repair_sram_offset_ps 40

# finish
# Fill uses the plain filler cells only. Decap cells placed after routing can break
# spacing to the wires already drawn beside them.
set fill_cells {FILLERxp5 FILLER}

# checks
# Port budgets count from the mean arrival of their clock, so a port register away from
# the mean takes its offset out of the budget. SRAM clock pins away from the mean cost hold
# buffers at their inputs, which all sit on one pin edge.
set clock_port_offset_ps 30
set clock_macro_offset_ps 50
set clock_check_skip_ports {core_rst_n apb_rst_n scan_en}

# The bound from apb_clk into core_clk is two core periods less this margin (Constraints,
# Crossings). The hold window is the largest hold time of any flip-flop in the kit's slow
# tables, 73.8 ps, since the first synchronizer stage may take a level inside it.
set crossing_request_register u_apb_bridge.request_level*
set crossing_margin_ps 500
set crossing_hold_window_ps 80

# A trunk sink's slew at SS stays below this, so that each level's delay is set by its
# buffer more than by its wire.
set clock_trunk_slew_max_ps 100

# Clock pin slew at TT is held 5 ps inside sign-off's 60 ps, which is measured on an
# extraction of its own.
set clock_pin_slew_max_ps 55

# The chip balances its tree to this block's mean arrival. With the 5% derate, the
# unshared part of an insertion delay of 500 ps reaches the 25 ps of setup uncertainty.
set clock_insertion_max_ps 500

# Stage margins, the worst setup slack at SS that each stage must leave, set ahead of the
# pass that they judge. On the trunk's trial (place_18's placement, cts_28, grt_20 and
# route_17, timed again with the present layer values) the worst slack went from -17.1 ps
# placed and +1.0 ps after the tree to +34.8 ps at global route and -12.4 ps once routed and
# extracted, and the ECO repairs what extraction still shows. Placement and the tree stage
# may end below zero, because each later stage repairs again on a closer estimate: placement
# times ideal clocks, and the tree stage times the trunk on the placement estimate at about
# twice its extracted delay. Each margin lies 3 to 10 ps under the trial's figure, so a pass
# that meets them routes no worse than the trial did.
set place_stage_margin_ps -20
set cts_stage_margin_ps -5
set grt_stage_margin_ps 25

# Repair, the tree and hold cells take the starting 53% up by about a tenth of the core.
# Above 65% the channels between macro pairs crowd and detailed routing no longer clears.
set final_utilization_max 0.65
