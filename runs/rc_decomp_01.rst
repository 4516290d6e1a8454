RC correlation on route_16, split by path and by net (rc_decomp_01)
====================================================================

Requirement 5 was open on route_16, the route of release 1.3's block: 136 of the 200 worst setup endpoints differ by more than 20 ps between the global-route estimate and extraction. These runs time route_16's database again. No stage of the flow was run, and nothing was routed in detail or extracted again.

What each figure times
----------------------

Every figure here is setup at SS with propagated clocks. The netlist is the same in all of them, since detailed routing changes no cell: the global-route stage's repair ends with 6_grt.odb, and 7_route.odb holds that netlist with its wires and the global-route guides.

.. list-table::
   :header-rows: 1

   * - Figure
     - Database and parasitics
     - Clock nets
     - Endpoints
   * - grt_19, +28.1 ps
     - global-route stage's end (6_grt.odb), global-route estimate, corners SS and FF
     - estimated
     - the single worst by estimate, ``u_range_tracker.g_entry[5].u_entry.end_lba[47]$_DFF_P_/D``
   * - route_16, +11.2 ps
     - 7_route.odb with route_16's extraction
     - extracted
     - the single worst by extraction, ``u_zone_serializer.candidate[13]$_DFF_P_/D``
   * - route_16's endpoint list, 136 beyond 20 ps, mean +24.3 ps
     - the route stage's session, the estimate on 6_grt.odb before routing, then the extraction
     - estimated, then extracted
     - the 200 worst by estimate

The two single figures are the worst of two different endpoints. The estimate's worst endpoint reads +28.1 ps in grt_19, +28.1 ps in route_16's list and +28.06 ps when ``make rc-endpoints`` estimates it again from 7_route.odb, and its extraction is +41.4 ps. The extraction's worst endpoint reads +61.6 ps under the estimate, below the estimate's 200th endpoint (+52.7 ps), so it is not in the list at all. Its data path is 46.8 ps slower when extracted, most of it (42.0 ps) on ``_050369_``, 68 um of M6 beside the macros, estimated at 16.1 fF and extracted at 22.1 fF.

``make rc-endpoints`` on 7_route.odb gives the route stage's list line for line, apart from one port endpoint: ``drv_cq_ready`` is +30.9 ps by estimate when timed at SS and FF together and +70.0 ps at SS alone, because the reference register that ``at_mean_arrival`` picks for the port budgets depends on the corners timed. It reads 136 beyond 20 ps, mean +24.2 ps (+24.3 ps in the route stage's list) and worst +61.9 ps.

The 200 worst by estimate are the endpoints whose estimate is low, so that list leans to a pessimistic estimate, and an endpoint whose estimate is too high can fall outside it. The requirement names the 200 worst setup endpoints of the routed block, and those are the 200 worst by extraction, each timed again with the global-route estimate on the same netlist. Both sets are given below. 161 endpoints are in both.

Split by path and by net
------------------------

``make rc-decompose`` (``scripts/rc_decompose.tcl`` and ``scripts/rc_decompose.py``) times both sets under each parasitics source, splits each endpoint's difference (extracted slack minus estimated slack) into the launch clock arrival, the capture clock arrival, the data path after the launch clock, and the rest (setup time and clock reconvergence), and then assigns each stage's change to the net that it drives. Where the worst data path differs between the two timings (60 of the 200 by estimate), only the clock paths are split by net. ``reports/rc_decompose/nets.txt`` gives every net on the paths with its estimated and extracted capacitance and resistance, its pin box in GCells, and its global-route and routed length by layer. The estimated resistance there is the global-route length times the layer values, without vias.

Net classes, in this order of precedence: clock nets not driven by a clock gate (trunk), clock nets driven by a clock gate (gate to register), nets with a clock gate enable among their sinks, fanout of 10 or more, pins within two GCells (0.57 um each), global-route length above 1.5 times the pin box and at least two GCells longer, and a pin box within 5 um of a macro.

.. list-table:: rc_decomp_01, under the setup file's values; mean contribution per endpoint (ps)
   :header-rows: 1

   * - Part or class
     - 200 worst by estimate
     - 200 worst by extraction
   * - beyond 20 ps
     - 136
     - 105
   * - mean difference
     - +24.2
     - +15.9
   * - range
     - -27.1 to +61.9
     - -50.4 to +32.0
   * - launch clock
     - +11.0
     - +10.6
   * - capture clock
     - -7.1
     - -7.1
   * - data path
     - +18.9
     - +11.0
   * - setup time and reconvergence
     - +1.5
     - +1.4
   * - clock trunk nets
     - +1.7
     - +2.4
   * - clock gate to register nets
     - -0.5
     - -0.5
   * - clock gate enables
     - +0.3
     - 0.0
   * - fanout 10 or more
     - +6.3
     - +4.7
   * - within two GCells
     - +0.7
     - +0.6
   * - guides that detour
     - +2.5
     - +2.2
   * - beside the macros
     - 0.0
     - -1.4
   * - other nets
     - +1.7
     - +1.7

The largest single contributors, summed over the 200 worst by estimate:

.. code-block:: text

   net                           class        paths  ps      est/ext C (fF)  est/ext R (ohm)  global route / routed (um)
   _023516_                      fanout 10+   95     +493.0  16.93 / 17.40   3561 / 3343      97.1 / 94.0
   clknet_leaf_34_core_clk_regs  trunk        108    +388.8  18.04 / 16.60   3247 / 3204      94.4 / 89.0
   _023514_                      fanout 10+   95     +312.7  16.01 / 16.96   2853 / 2864      90.5 / 88.3
   _023529_                      detour       93     +279.0   0.83 /  0.45    281 /  350       5.2 /  2.9
   _037213_                      macro        25     -140.0  15.66 / 18.96   1350 / 1326      80.6 / 80.2
   clknet_0_core_clk_regs        trunk        122    -115.3  18.82 / 21.59   1703 / 1696      99.2 / 97.1

The clock gate enables and the short nets, named in signoff/pending as the seat of the worst endpoints, carry little: +0.3 and +0.7 ps of the +24.2 ps. The short nets' guides do overstate them (64.7 fF estimated against 28.1 fF extracted over 349 nets), but in absolute terms that is a tenth of a femtofarad each. Most of the difference is in the data paths' long nets (fanout 10 or more, and nets such as ``_023529_`` whose M2 guide is twice the wire) and in the clock, whose arrivals are later under the estimate at both ends.

The setup file's layer values were fitted to route_05, one router pass with its violations. A fit to route_16 (rc_fit_03, ``make layer-rc``) gives M2 0.131 fF/um against the setup file's 0.158 and M5 0.148 against 0.128, much as rc_fit_02 gave on the fifth pass (0.130 and 0.150). Those values were not put in the setup file, and no run record gives the endpoints' figure under them.

Attempts at the causes
----------------------

Each attempt changes only the setup file's values or the global route, and is measured as ``make rc-endpoints`` measures (the 200 worst by estimate, SS). The sets by extraction come from ``make rc-decompose`` under the same values. Worst is the difference of largest size.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - By estimate: beyond 20 ps, mean, worst (ps)
     - By extraction: beyond 20 ps, mean, worst (ps)
   * - rc_decomp_01
     - none (the values fitted to route_05)
     - 136, +24.2, +61.9
     - 105, +15.9, -50.4
   * - rc_attempt_01
     - ``clock_wire_layer`` M5 to M2
     - 136, +24.2, +61.9 (the same list)
     - not run
   * - rc_fit_03
     - M2 to M6 refitted to route_16
     - 25, +8.1, +45.3
     - 15, +0.7, -66.9
   * - rc_attempt_02
     - global route again on a copy of 6_grt.odb, same settings (control)
     - 168, +39.0, +74.8
     - not run
   * - rc_attempt_03
     - global route again with ``grt_layer_adjustment`` M2 0.25 and M3 0.25 (from 0.50 and 0.40)
     - 170, +35.3, +67.9
     - not run
   * - rc_attempt_04
     - rc_attempt_03 with M2 to M6 refitted to its guides
     - 49, +13.7, +46.8
     - not run
   * - rc_attempt_05
     - rc_fit_03, with M4 to M6 fitted to the clock nets alone
     - 13, -2.2, -41.4
     - 35, -15.4, -134.4

Clock nets. ``set_wire_rc -clock`` serves the placement and tree-stage estimates only: with the clock layer moved from M5 to M2 the global-route estimate writes the same list to the last digit (rc_attempt_01). The global-route estimate gives clock nets the layer values that the signals share. Fitted to the clock nets alone, M4 to M6 read 0.191, 0.139 and 0.165 fF/um against 0.204, 0.148 and 0.213 for all nets, and the clock guides are 5.6% longer than their wires (6,966 against 6,598 um on the paths). This points to fewer neighbours beside the clock wires than beside the buses. The clock-fitted values (rc_attempt_05) bring the clock parts of the difference within 3 ps on average, but they make the signals on M4 to M6 read optimistic, up to 134.4 ps on the routed block's worst endpoints, so they are not taken.

Layer adjustments. A global route made again from 6_grt.odb does not reproduce the stage's own guides, which come from the first route and two incremental routes after repair: the control alone moves the count from 136 to 168 (rc_attempt_02). Against that control, lower M2 and M3 adjustments change little (170, rc_attempt_03), and with a refit (rc_attempt_04) they stay worse than the refit on the stage's guides (49 against 25). No gain from the adjustments could be shown.

Coupling. On M6 the extracted capacitance runs from about 0.12 fF/um (``clknet_4_1__leaf_core_clk_regs``, 22.2 fF estimated and 13.8 fF extracted) to about 0.28 fF/um on the serializer's nets beside the macros (``_050369_``, ``_050331_``). These two ends make the largest differences left after the refit: ``u_range_tracker.release_read`` at +45.3 ps, through its launch clock and data path, and ``u_zone_serializer.candidate[5]`` at -42.1 ps, through its data path. One value per layer cannot hold both.

Via resistance. The extraction takes its via resistance from the same table as the estimate, because ``set_layer_rc -via`` writes it into the database that OpenRCX reads (a single cut from M1 to M2 is 17.2 ohm in route_16's SPEF, the table's V1). Changing the table changes both sides in a run of the flow, so it cannot be an attempt on a routed database.

GCell size. The GCells are 0.57 um, about two rows, and the nets within two of them carry +0.7 ps (+0.2 ps after the refit). This build's ``global_route`` has no option for the GCell size, and the control above shows that a route made again differs by itself by more than such a change would, so no GCell trial was run.

Finished block
--------------

The finished block's route (the ECO's second round, 8_eco_2.odb against its own extraction) was timed as ``make rc-endpoints`` times route_16, with ``scripts/rc_compare.tcl`` pointed at those files:

.. list-table::
   :header-rows: 1

   * - Run
     - Values
     - By estimate: beyond 20 ps, mean, worst (ps)
   * - rc_eco_01
     - the setup file's
     - 98, +23.3, +61.2
   * - rc_eco_02
     - rc_fit_03
     - 46, +9.7, +44.3

Result
------

The values fitted to route_16 (rc_fit_03) give the best figure that holds on both sets: 25 of the 200 worst by estimate and 15 of the 200 worst by extraction beyond 20 ps, against 136 and 105, and 46 against 98 on the finished block, whose routes the fit did not see. The setup file takes them for M2 to M6. The requirement is still not met. What is left comes from coupling that differs within a layer, between sparse clock wires and dense buses beside the macros, which a per-layer value cannot represent.

Not run: a flow pass with the new values (the placement and tree-stage estimates, the stage margins and the repair at global route all move with them), the placement estimate's signal value from the same fit (2.759e-02 kohm/um and 0.200 fF/um), a GCell size trial, and the finished block's split by net.
