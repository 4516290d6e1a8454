route_17: the clock trunk's trial
=================================

The tenth pass's tree was the tree builder's down to the split clock gates. On signoff_14's block a level-4 BUFx12f drove 169 um of M4 and M5 to 18 leaves with 198 ps of slew at their inputs at SS, the insertion was 496.0 ps against 500 ps, and the project's clock check failed on 19 port registers at SS and 34 at FF. The trial replaces the top of the tree with a trunk built from the floorplan, and leaves the tree builder the local trees below its taps.

Trunk
-----

The trunk is a binary tree of BUFx12f from the ``core_clk`` port. The root stands at the core's centre, and each split halves the stretch of core that its node serves, so that the 16 taps stand at the centres of 26.8 um stretches and both branches of every split have the same wire. All 31 buffers stand on the row at y = 67.23 um, above the tallest macro, and the trunk's nets take double width and spacing on M4 to M7. Each tap's sinks are the clock gates and free registers of its stretch. ``clock_tree_synthesis`` then runs on the 16 tap nets and ``apb_clk`` alone.

A first split by sink count gave every tap 283 sinks, but moved the root far west of the port, with 121 ps of slew at its input, and the latest register came at 557.8 ps at the tree stage (cts_27). The split by width gave 469.8 ps (cts_28). Larger clusters of clock gates made it worse (cts_29).

Faults found
------------

Detailed routing left six violations after 40 passes, all on the ``core_clk`` net at its pin on M5 and M7::

    violation type: Rect Only
        srcs: net:core_clk
        bbox = (247.2320, 86.3560) - (247.2800, 86.3880) on Layer M7

The rule's double width does not fit the port pin. The port's net now keeps the default rule.

The route's own timing read every trunk level at 24 ps with 12 ps of slew, and the latest register at 345.7 ps. Those figures were wrong. Each trunk buffer bore the name of the net it drives, and the parasitics reader took that net's nodes (``clock_trunk_3_0:11``) for pins of the buffer and dropped them::

    [WARNING STA-1652] 7_route-failed.spef line 163053, pin clock_trunk_3_0:11 not found.

The warning came 1,001 times, and all 31 trunk nets were timed with their pin loads only. Read again with the buffers renamed, the taps' inputs arrive between 221.3 and 230.0 ps at SS, the latest register at 458.6 ps, and the first split's sinks see 88 ps of slew (trunk_arithmetic_01, clock_check_01). Trunk and balancing buffers now bear names of their own (``clock_trunk_1_0_buffer`` on net ``clock_trunk_1_0``). The project's clock check now fails on a clock net that the SPEF leaves without wire.

Legalization moved the tap buffers off the trunk's row, down to y = 36.5 um, so each level-3 net carried 18 to 28 um of M5 to them. The trunk buffers are now fixed on their row at the nearest free site, and the logic is legalized around them (cts_32).

Below each tap the tree builder grows one tree for the clock gates and one for the free registers, and balances them coarsely: the free registers came 10 to 100 ps ahead of the gated ones at the tree stage (cts_28), and the free registers at the west end hold many of the port registers. The tree stage now delays every subtree whose registers arrive, on average at SS, more than 10 ps ahead of the mean of all registers, by one BUFx4 in front of its root a round (cts_31, cts_32).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tenth pass
     - Trial
     - Run
   * - Delay cells after the tree stage
     - 3,123
     - 1,614
     - cts_26, cts_28
   * - Setup at SS, tree stage
     - +1.2 ps
     - +3.3 ps
     - cts_26, cts_28
   * - Latest register at SS, extracted
     - 496.0 ps
     - 458.6 ps (trunk read with wire)
     - signoff_14, clock_check_01
   * - Trunk sink slew at SS, extracted
     - 198 ps at the level-4 leaves' inputs
     - 88.3 ps
     - clock_trace_01, clock_check_01
   * - Clock pin slew at TT, extracted
     - 59.4 ps
     - 50.8 ps
     - signoff_14, clock_check_01

The trial was not taken through the ECO or sign-off. Its placement is place_18's, made with the layer values of route_05; the next pass places with rc_fit_03's.
