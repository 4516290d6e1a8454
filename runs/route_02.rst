Second pass through the flow
============================

Runs place_07 to route_02 took commit f6c2fd0 (RTL unchanged since 921e60c) from an empty build folder through the flow at eight threads, and stopped in detailed routing. Against the first pass (runs place_06 to signoff_01) the flow and its configuration change in six ways, the last two in the ECO stage, which this pass did not reach:

- Every input port but the clocks gets a buffer at its pin, as the outputs already did.
- The SRAM clock pins are taken off the clock net before the tree is built and joined to the nearest leaf of the register tree after it.
- Paths from ``apb_clk`` into ``core_clk`` are bounded by two core periods in place of one, since the core samples the APB hold registers no earlier than that (constraints document, Crossings).
- The crossing entries name the APB hold registers as synthesis names them, and add ``hold_read_error`` and ``core_ready_level``.
- The ECO gives each SRAM clock pin a clock buffer of its own and sizes up clock drivers whose registers see more than 65 ps of clock slew at SS, before its timing repair.
- The ECO repairs slew first, takes hold misses at both corners, reroutes the nets of every cell within 1 um of an edit, and routes again after a DRT-1231.

Stages
------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other figures
   * - place_07
     - detailed placement
     - +50.3 (ideal clocks)
     - not run
     - 428 input and 423 output port buffers, 76,843 cells after repair, 2.3% SLVT
   * - cts_07
     - clock tree and repair
     - -50.6
     - -38.8
     - 7,024 delay cells, core setup skew 445 ps, hold TNS -5.30 ns
   * - grt_06
     - global route and repair
     - -56.2
     - -22.8
     - overflow 0, 3.5% SLVT, 59% design utilization
   * - route_02
     - detailed route
     - not reached
     - not reached
     - 35,324, 6,423 and 4,745 violations after the first three passes, stopped in the fourth

Placement came out as in place_06 (+50.3 ps), so the input buffers cost nothing there. The clock tree and global route stages came out 19 and 56 ps worse on setup than cts_05 and grt_05, on the paths that the next section describes.

Clock tree
----------

The tree stage joined the ten SRAM clock pins to leaves between 3 and 76 um from their drivers::

    cts: 10 macro clock pins taken off the tree
    cts: u_zone_serializer.u_bank2_ram.u_macro clocked from clknet_leaf_128_core_clk_regs, 75.5 um from its driver
    cts: u_context_store.u_word1_ram.u_macro clocked from clknet_leaf_55_core_clk_regs, 3.2 um from its driver

An SRAM clock pin is 25 fF in the macro's view, so every register on those nine leaves came out over the 60 ps clock slew limit at TT (299 register clock pins over 60 ps at TT on the global-routed database, 431 over 65 ps at SS under the placement estimate). The ECO's clock edits, tried on the global-routed database, brought the second figure to 33: ten SRAM clock buffers and 33 clock drivers sized up in three rounds. The 33 pins left are on long leaf wires of ``command_clk`` and ``table_clk``, at 66 to 77 ps at SS.

``-balance_levels`` was added to the tree builder's arguments for this pass. Run cts_08 repeated the stage without it and gave the same tree to the cell (setup -50.6 ps, hold -38.8 ps, 7,024 delay cells, the same skew), so it does nothing on this design and has been taken out. Run cts_09 tried ``-no_insertion_delay`` as well, which builds the tree without allowing for the trees below the clock gates. Hold after repair came to -0.6 ps, but setup to -133.9 ps, with 7,465 delay cells and 394 ps of setup skew, so it was not taken further.

Register clock arrivals after the tree (SS, placement estimate, 14,717 registers on ``core_clk``) spread from 479 to 783 ps, mean 611 ps. The 3,553 ungated registers average 677 ps. The per-entry gated branches of the range tracker and most unit gates arrive 50 to 200 ps earlier, and the per-tag overflow gates of groups 0, 5 and 7 up to 36 ps later. The tree builder balances the gated branches only by chains of BUFx12f delay buffers ahead of them (up to eight in series at the root), and the insertion delay reaches 700 ps, against the 500 ps that the setup file allows. The worst setup paths at the tree and global-route stages run from a late gated branch into an early one, or into the release clock gate's enable, and hold repair then put delay cells on shared segments of such paths (a 189 ps HB4xp67 on the worst path at global route).

Detailed route
--------------

The route stage ran far slower than route_01, which took 2 h 26 min to none. Here the first pass took 63 minutes and the second 85, at 34 GB::

    [INFO DRT-0199]   Number of violations = 35324.
    [INFO DRT-0199]   Number of violations = 6423.
    [INFO DRT-0199]   Number of violations = 4745.

The third pass took about 70 minutes and left 4,745 violations, so the route was converging far more slowly than route_01 and was stopped in the fourth pass, so that the work could land within the session. There is therefore no extracted timing, ECO, GDS or sign-off run of this pass, and the ECO's new steps (clock buffers at the SRAMs, clock driver sizing, the reroute of neighbouring nets and the retry after DRT-1231) have run only on the global-routed database, without their detailed route. The cause of the slower route has not been looked into. The input port buffers and the SRAM clock wires are the parts of the layout that route_01 did not have.

Sign-off
--------

The full sign-off run of this pass was not reached, so signoff_01 stands as the latest. Two checks were run alone on this pass's databases, with the results below. The early run early_02 (``signoff run --early`` on the globally placed database) passes lock, placement, exceptions, constrained and sdc with the new bound between the clocks. Run crossings_01 (``signoff run --only crossings`` with a copy of the configuration that names the database of grt_06 in place of the final one) passes all five items with the corrected entries::

    PASS  crossings    5 of 5 items passed, 164 s

The rtl check
-------------

The rtl check's failure in signoff_01 (577 registers and 3 macro inputs reported as different from the RTL) was traced to register names, not logic. Yosys treats ``counter_ones`` in ``control_registers`` (declared ``logic [1:0] counter_ones [8]``) as a memory and widens it by a factor of four::

    Widening base width of memory counter_ones in module control_registers$antbird_nvb.u_control_registers by factor 4.

Flop ``counter_ones[w][k]`` of the netlist then holds entry 4w + k/2, bit k mod 2. The check pairs registers by name first, and ``counter_ones[1][0]`` and ``counter_ones[1][1]`` are also names in the RTL, where they mean entry 1. That pairing gave 34 differing points, and once that proof failed, the check's pairing of merged and moved registers (``context_word0[26:24]`` merged into ``command_class``, which gives the three macro inputs, ``beat1_hold``, ``tag_free_valid``, the completion builder's status decode) was dropped, which gave the other 543.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result of ``signoff run --only rtl``
   * - rtl_01
     - floorplan database and netlist of place_07, as built
     - fail, 577 registers and 3 macro inputs, as in signoff_01
   * - rtl_02
     - the same database with only the 16 ``counter_ones`` flops renamed to their entry and bit
     - pass, 7 of 7 items, 2 of 46,766 points on random cycles
   * - rtl_03
     - the RTL with ``counter_ones`` declared packed (``logic [7:0][1:0]``), synthesized with the flow's script, without scan
     - pass, 7 of 7 items, 3 of 46,547 points on random cycles

The RTL is changed accordingly (a packed array is not a memory, so both readers name its flops alike). The layout of this pass was built before that change, so its rtl check still fails for this reason. The changed RTL passes design, bench (16 of 16), coverage and mutants (the same seven survivors) in ``signoff run --only lock,design,bench,coverage,mutants``; it has not been through the flow.
