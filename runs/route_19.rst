route_19: the eleventh pass, with the clock trunk
=================================================

The eleventh pass is one ``make signoff`` from a clean checkout of commit 087c9b3 with an empty build folder. It is the first pass with the clock trunk (runs/route_17.rst), the layer values refitted to route_16 (rc_fit_03), the stage margins and the global-route aim set from the trunk's trial, and the project's clock check counting from the port budgets' mean. RTL, constraints and floorplan are those of release 1.3.

A first attempt at commit 968d599 was stopped in detailed routing (route_18). After 25 passes it still had 24 to 62 violations, nearly all on the trunk nets::

    violation type: Rect Only
        srcs: net:clock_trunk_3_5
        bbox = (289.1250, 70.0680) - (289.1490, 70.1040) on Layer M4

The rule's double width broke the kit's rectangles-only rule on M4 and M5 at every jog and via. The rule now applies on M6 and M7 alone (commit 087c9b3), and route_19 reached 0 violations after 7 passes in 15.6 minutes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
   * - place_20
     - -17.1
     - -
     - 3.4% SLVT
   * - cts_34
     - -14.9
     - +7.9
     - 1,727 delay cells, 26 balancing buffers
   * - grt_22
     - +16.3
     - +10.0
     - overflow 0
   * - route_19
     - -15.5
     - +2.4
     - 0 violations, extracted
   * - eco_49
     - +0.7
     - +3.3
     - 649 nets changed, 339 cells new or resized
   * - eco_50
     - -20.0
     - +0.8
     - 92 nets changed, 50 cells new or resized

The tree stage ends at -14.9 ps on a clock gate's enable (``u_range_tracker.u_gate_release.u_cell``), whose clock arrives one gate delay before its launching register's. On the trial's tree without balancing it was +3.3 ps (cts_28).

The ECO's clock rules
---------------------

On the trunk's tree most of the ECO's clock rules no longer act.

.. list-table::
   :header-rows: 1

   * - Rule
     - eco_49
     - eco_50
   * - SRAM clock pins given a buffer
     - 0
     - 0
   * - Stray clock sinks moved to a nearer leaf
     - 0
     - 0
   * - Leaf drivers and clock gates moved beside their registers
     - 0
     - 0
   * - Trunk buffers moved to their leaves' centre (off)
     - 0
     - 0
   * - Clock drivers sized up for sink slew over 65 ps at SS
     - 17, then 0
     - 0
   * - Leaf drivers of late port registers sized up
     - 1
     - 0 (no port register over 30 ps)

The first three rules stay in the ECO as a fallback for a tree that the tree builder grows alone, as for the APB clock.

RC correlation
--------------

``make rc-decompose`` on route_19 (rc_decomp_02) puts 87 of the 200 worst endpoints by estimate beyond 20 ps (mean +14.5 ps) and 61 of the 200 worst by extraction (mean +4.1 ps, from -77.3 to +26.3 ps), against 136 and 105 on route_16 with route_05's values. The data paths now carry +10.1 ps of the difference by extraction. The trunk nets carry -18.4 ps: their estimate lies above extraction (``clock_trunk_0_0`` 45.6 against 41.9 fF, the port's net 9.5 against 5.2 fF), because the trunk's wires have few neighbours and the fitted values are those of the dense logic. On the finished block, the ECO's database against its own extraction, 94 of the 200 worst by estimate lie beyond 20 ps (mean +13.9 ps, worst 82.9 ps, rc_eco_03), against 98 on signoff_14's block with route_05's values.

Clocks
------

On route_19, before the ECO, the project's clock check (clock_check_02) finds the port registers within +30.0 ps of the mean at SS and the SRAM clock pins within +48.0 ps, with the clock pin slew at 49.3 ps at TT. It fails on the insertion, 504.9 ps against 500, and on the trunk slew, 131.1 ps at the first split's inputs against 100. The first split's two branches of 107 um were routed on M4, where the rule does not apply, and their wire alone gives 74.8 ps of slew as computed (trunk_arithmetic_02). The flow now puts a repeater in the middle of every trunk branch longer than 80 um. On place_20's placement this takes the global-route estimate's worst trunk slew from 126.6 to 57.0 ps and moves the latest register from 517.2 to 522.9 ps (cts_35, grt_23). That tree has not been routed.

On the finished block the project's checks (inside ``make signoff``) give::

    check clocks: core_clk at ss, mean 427.7 ps, insertion up to 507.4 ps, 776 port registers within +31.1 ps, 10 SRAMs within +49.1 ps
    check clocks: trunk slew up to 134.3 ps at SS at clock_trunk_1_0_buffer/A, 62 sinks on 32 nets (limit 100 ps)
    check clocks: core_clk at ff, mean 241.3 ps, insertion up to 284.8 ps, 776 port registers within +24.0 ps, 10 SRAMs within +26.1 ps

At SS, 11 ``fab_rsp_tdata`` port registers lie at +30.9 to +31.1 ps against 30 ps, the insertion is 507.4 ps against 500 and the trunk slew fails. FF passes. Sign-off's port register skew is 31.1, 27.0 and 24.0 ps at SS, TT and FF, against 34.1, 42.2 and 46.6 ps on release 1.3's block, and its clock pin slew 49.7 ps at TT against 59.4 ps.

Sign-off
--------

``signoff run signoff/antbird_nvb.toml -j 12 --record`` inside ``make signoff`` (signoff_16, 14:47 to 15:06 UTC) ends::

    SIGNOFF FAIL antbird_nvb (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.020025 ns (at least 0), u_zone_serializer.s0_zone[0]$_DFF_P_/QN to u_zone_serializer.candidate[0]$_DFF_P_/D; 2 of 31599 endpoints miss, by 0.02109 ns in all

The first ECO round had repaired setup to +0.7 ps, and the second round found nothing to repair at SS, but its routing of every signal net again cost this path 20.7 ps (eco_50). The path starts at a free register of tap 7, behind two balancing buffers that add 82.3 ps to its launch, and ends at a gated register of tap 9. The balancing that brings the free registers to the mean also brings their launches later against gated captures, and the ECO's full reroute left no round to repair what it moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff_14)
     - Eleventh pass (signoff_16)
   * - Setup at SS, TT, FF
     - +16.6, +251.5, +342.8 ps
     - -20.0, +259.3, +347.4 ps
   * - Hold at SS, TT, FF
     - +14.6, +12.6, +7.3 ps
     - +22.7, +14.1, +0.8 ps
   * - Port register skew at SS, TT, FF (at most 62.5 ps)
     - 34.1, 42.2, 46.6 ps
     - 31.1, 27.0, 24.0 ps
   * - Mean ``core_clk`` arrival at SS, TT, FF
     - 402.0, 287.4, 223.7 ps
     - 427.7, 308.7, 241.3 ps
   * - Clock pin slew at TT (at most 60 ps)
     - 59.4 ps
     - 49.7 ps
   * - Pin slew at SS (at most 320 ps)
     - 310.9 ps
     - 308.5 ps
   * - Static drop, power
     - 2.13%, 66.0 mW
     - 2.13%, 66.2 mW

Project checks
--------------

``make checks`` inside the pass (15:06 to 15:25 UTC): utilization 57.5%, SLVT 3.6%, the reset and scan shift simulations, ``bench-internal``, ``check-views`` and ``compare-views`` (58 ports within 4 ps at every corner, ``fab_rsp_tready`` at +2.8 ps of hold at SS) pass. The clock check fails at SS as above, the RC correlation with 87 beyond 20 ps by estimate, and the stage margins at the tree stage (-14.8 ps against -5) and global route (+16.3 ps against +25). The pass's checkout listed only the first two in ``signoff/pending``, so ``make signoff`` ended with ``checks failed: check-margins``; both margins are now listed.

Not run
-------

The release run, the hand-off and the pictures were not run on this block, since it is not released (the clock check's trunk slew and insertion limits are missed). The repeater of the first split has been taken to global route only.
