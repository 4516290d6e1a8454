# core_clk enters at mid-north and reaches every unit through its own clock gates. apb_clk
# reaches only the APB side of the bridge, next to its pins.

set clock_ports {core_clk apb_clk}
set clock_root_buffer BUFx12f_ASAP7_75t_R

# A short list of tree buffers from the block's clock cells keeps the tree builder's
# characterization to a minute.
set clock_tree_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# Sinks are clustered so that each leaf buffer drives a compact group of flops, which keeps
# the clock-pin slew under the kit's 60 ps at the typical corner. Dummy loads are left out
# because the tree builder picks them in SLVT, off the clock cell list.
# The tree is built on the clock ports' nets alone, with the clock gates among its sinks,
# and each gate drives its registers directly (see clock_gate_max_sinks below).
# The tree's nets take no non-default rule. The builder gave 1,208 of them double spacing,
# each split gate's root among them, in the middle of the logic, and those root nets were
# named in 1,911 of the first routing pass's violations (route_05). With the rule taken
# off the same database, the first pass fell from 26,091 to 21,970 violations and from 55
# to 21 minutes (route_06 against route_07).
set clock_tree_args {
    -sink_clustering_enable
    -sink_clustering_size 20
    -sink_clustering_max_diameter 40
    -dont_use_dummy_load
    -apply_ndr none
    -clk_nets {core_clk apb_clk}
}

# The SRAM clock pins join the register tree after it is built, through the nearest leaf
# driver's input. On a macro tree of their own they arrived up to 68 ps from the mean, and
# their inputs, all on one pin edge, then needed hold buffers.
set clock_macros_on_register_tree 1

# Each SRAM clock pin (25 fF in the macro's view) is driven by a buffer of its own, 3 um
# outside the pin edge. Hung on a leaf directly, it took every register on nine leaves over
# the 60 ps clock slew limit at TT (run grt_06). An empty name connects the pin directly.
set clock_macro_buffer BUFx8_ASAP7_75t_R
set clock_macro_buffer_offset_um 3.0

# Flat synthesis gives one clock gate to each enable, and placement spreads a gate's
# registers along the strip (the translator's command gate: 385 registers over 305 um).
# Below such a gate the tree builder grows a deep tree, so the gate's clock pin arrives
# 250 to 400 ps before its registers and the enable path loses that time, and the gated
# branches are balanced only coarsely, which hold repair pays for. A gate whose registers
# spread wider than this in x is split into one gate for each such stretch, placed among
# its registers. On the placement of place_08, 20 um took the tree stage from -22.9 to
# +14.5 ps of setup and from -41.4 to +1.9 ps of hold, with 5,042 delay cells in place of
# 6,649 (runs cts_10 and cts_13); 40 um gave -0.9 and +1.9 ps (cts_12).
set clock_gate_split_um 20.0

# Below each gate the tree builder added two levels of its own, even for 11 registers, so
# registers arrived 460 ps after the clock port on average at the tree stage, and 505 ps
# once routed, over the block's insertion limit of 500 ps. Each gate copy is therefore cut
# to at most this many registers within a square of clock_gate_split_um, which it drives
# itself, and the tree ends at the gates. On the placement of place_13 this took the mean
# arrival at SS from 461 to 395 ps and the latest from 572 to 430 ps, with 3,274 delay
# cells in place of 5,012 (cts_17 against cts_21).
set clock_gate_max_sinks 20

# Gate size by the number of registers it drives, as pairs of the largest count and cell.
set clock_gate_sizes {6 ICGx2_ASAP7_75t_R 10 ICGx3_ASAP7_75t_R 14 ICGx4_ASAP7_75t_R 20 ICGx5_ASAP7_75t_R}

# core_clk reaches the logic over a trunk of its own: three levels of splits from the
# core's centre, at its halves, quarters and eighths, give 8 taps 53.6 um apart on one line
# above the macros, and the tree builder grows a local tree below each tap. Every split has
# equal wires on both sides, so the taps are balanced by construction. With four levels
# (16 taps 26.8 um apart) the latest register came at 492.6 ps at SS on route_19, and at
# 486.5 ps at the tree stage once the repeaters below were added (cts_36), against the
# insertion limit of 500 ps. The fourth level's buffers stood one stage above the tree
# builder's own root buffers, and with three levels the local trees grew no deeper: on the
# same placement the latest register came at 471.7 ps and the registers' mean 20.4 ps
# earlier (cts_37). Two levels gave 475.3 ps (cts_40). On the extraction of route_17, the
# trunk's trial route, the 16 taps' inputs arrived between 221.3 and 230.0 ps at SS
# (trunk_arithmetic_01). A split by sink count in place of the core's width gave taps of 283
# sinks each, but it moved the root far west of the port, with 121 ps of slew at its input,
# and the latest register came at 558 ps at the tree stage against 470 ps (cts_27 against
# cts_28). The trunk nets take double width and spacing on M6 and M7. On M4 and M5 the
# rule's wide wires broke the kit's rectangles-only rule at every jog and via, and the
# router still had 24 to 62 violations on the trunk nets after 25 passes (route_18).
set clock_trunk_port core_clk
set clock_trunk_levels 3
set clock_trunk_buffer BUFx12f_ASAP7_75t_R
set clock_trunk_ndr {-width {M6:M7 *2} -spacing {M6:M7 *2}}
set clock_trunk_split width

# The first split's branches are 107 um long, and the router took them on M4 at the
# single width, where the root's two branches left 131.1 ps of slew at the first split's
# inputs at SS (route_19). A branch longer than this gets a repeater at its middle.
set clock_trunk_repeat_um 80

# Below a tap the free registers came 10 to 100 ps ahead of the gated ones at the tree
# stage (cts_28), so the early subtrees are delayed there, one buffer a round, to within
# this tolerance of the mean.
set clock_balance_buffer BUFx4_ASAP7_75t_R
set clock_balance_tolerance_ps 10
set clock_balance_max_buffers 6
