Fifth pass through the flow
===========================

Runs place_11 to signoff_02 took the block from an empty build folder of a clean checkout through the whole flow, as ``make signoff`` does. The pass began at commit bef20c3, which builds the tree without the clock nets' spacing rule, estimates wires with the layer values fitted in rc_fit_01, aims at the stage targets derived from them (45, 10 and 30 ps), and gives each moved or copied clock gate its test enable from the nearest leaf of the scan enable tree. Its ECO stopped at the first route on DRT-1231, because the retry read the pin from the error text, which holds only the message number. The retry now reads the router's log (commit e55881c), and the ECO and everything after it ran again on the same routed database.

Stages
------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Other figures
     - Time
   * - synthesis
     - synthesis, floorplan and grid
     - -
     - -
     - 67,857 cells
     - 7 min
   * - place_11
     - placement and repair
     - -17.1 against 45
     - not run
     - 3.4% SLVT
     - 7 min
   * - cts_15
     - clock tree and repair
     - -1.8 against 10
     - +4.2
     - 143 gates split into 282 copies, 142 moved gates given a nearer test enable, 5,012 delay cells, 3.6% SLVT
     - 11 min
   * - grt_12
     - global route and repair
     - +11.0 against 30
     - +10.0
     - overflow 0, 375 hold buffers, 4.0% SLVT, 21,018 um2 (60%)
     - 22 min
   * - route_09
     - detailed route, 12 threads, and extraction
     - +11.8 extracted
     - -1.9 extracted
     - 0 violations after five passes, 17.2 GB peak
     - 29 min

Detailed routing
----------------

The router reached zero in five passes and 22 minutes, where route_01 had taken eight passes and 2 h 26 min at 8 threads, and the second to fourth passes of the flow had been stopped in their third pass.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations left
     - Minutes
   * - 1
     - 22,982
     - 8.3
   * - 2
     - 3,002
     - 7.7
   * - 3
     - 1,861
     - 4.3
   * - 4
     - 16
     - 1.4
   * - 5
     - 0
     - 0.1

The first pass is 65% of route_01's 35,155, not the third that was aimed at. Its bulk is still M2 end-of-line and short violations between cells, which the later passes clear.

Layer RC
--------

Under the fitted values the global-route estimate reads more pessimistic than extraction, the reverse of rc_fit_01. Of the 200 worst setup endpoints, 57 differ by more than 20 ps (mean +13.5 ps, median +8.5 ps, 5th percentile -9.8 ps, 95th +45.1 ps, worst +63.6 ps at ``u_zone_serializer.candidate_limit[25]``, 17.2 ps estimated and 57.3 ps extracted). Requirement 5 is not met.

A fit to this route's own extraction (rc_fit_02, ``make layer-rc``) changes little: M2 capacitance falls from 0.158 to 0.130 fF/um, M5 capacitance rises from 0.128 to 0.150 fF/um, M2 resistance falls by 8%, and the other values move by under 7%. A layer constant therefore does not explain the worst differences. The worst endpoints are clock gate enables and the serializer's limit registers, whose paths have not yet been compared net by net.

ECO
---

Run eco_02 (commit e55881c) repaired the routed database under its own extraction: setup +11.8 ps and hold -1.9 ps before repair, 26 clock drivers taken one size up over three rounds (17, 5 and 4), no delay cells needed at the end, 902 nets changed and 479 cells new or resized. The wires of 16,967 neighbouring nets were removed with them. The route then stopped twice on DRT-1231, at ``u_range_tracker.g_entry[12].u_entry.end_lba[25]/D`` and at ``u_control_registers.queue_drive[234]/SI``, both on cells that the ECO had not touched, and the third attempt stalled at 7,604 violations (3,451 shorts and 3,079 M2 end-of-line keep-outs) for the rest of its passes. The stage failed and wrote no database. The ECO now routes the whole block again from its guides on DRT-1231 (commit f5c7e31). Run eco_03, on the same routed database, had reached that full route when this record was written, so its result is not known.

Sign-off
--------

Run signoff_02 is ``signoff run signoff/antbird_nvb.toml -j 6 --record`` on the block finished from route_09's database without the ECO (``make finish FINISH_INPUT=build/antbird_nvb/7_route.odb``, commit e55881c), as signoff_01 was. It took 51 minutes. The verdict was FAIL: 22 checks passed, rtl and crossings failed only because their pending rows no longer fail (those rows are removed), and slack, clocks and electrical stayed open.

::

    OPEN  slack        40 of 42 items passed
            fail hold/func/FF: -0.001913 ns (at least 0), u_submission_stage.drv_sq_data[47]$_DFF_P_/QN to
            u_submission_stage.hold_second[47]$_DFF_P_/SI; 7 of 31218 endpoints miss, by 0.007227 ns in all
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 94.688 ps (at most 60), u_completion_builder.error_credit_result$_DFF_P_/CLK;
            50 of 14852 pins over
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 97 pins over; worst _097155_/B 0.3706 ns (at most 0.32)
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_01
     - signoff_02
   * - Setup at SS
     - -58.8 ps
     - +11.8 ps
   * - Hold, worst corner
     - -32.6 ps at SS
     - -1.9 ps at FF (+9.4 at SS, +5.2 at TT)
   * - Port register skew at SS
     - 134 ps
     - 62.3 ps (limit 62.5)
   * - Clock pin slew at TT
     - 182 ps on 102 pins
     - 94.7 ps on 50 pins
   * - Pins over 320 ps at SS
     - 203, worst 452 ps
     - 97, worst 370.6 ps
   * - Static drop
     - 1.11% (straps every 5.4 um)
     - 2.13% VDD, 2.10% VSS (every 10.8 um)
   * - Power
     - 65.1 mW
     - 66.1 mW
   * - Die
     - 37,666 um2
     - 37,535 um2
   * - Utilization
     - 59.2%
     - 59.5%

Every miss that is left is what the ECO is there to repair: the clock leaf sizing for the clock pin slew, repair at a 10% margin for the pin slew, and hold repair at FF.

Project checks
--------------

On signoff_02's block: utilization 59.5% against 65% and SLVT 3.8% against 35% pass, and the read-back of the views passes (check_views_02). The stage margins, RC correlation, clock arrival (check_clocks_02, 69 problems at SS) and the views' comparison with flat timing (compare_views_02) fail, each as its row of signoff/pending says. The reset and scan simulations on the final netlist and the testbench that reaches inside the design were not run on this block.

Time
----

``make signoff`` ran from a clean checkout at commit bef20c3 (a clone with an empty build folder). Synthesis to the routed and extracted database took 75 minutes (09:38 to 10:54). The ECO then stopped, so the single command did not reach the sign-off run, and the rest was run stage by stage: eco_02 took 88 minutes for three route attempts, the finish stage and the three views 9 minutes, and the sign-off command 51 minutes at six jobs beside the ECO. A run in which the ECO completes in one attempt is expected to take about 3 h 15 min with the project's checks, which is within a session; it has not been measured.
