Runs
====

Each row is one run of the flow on the full design. Slack is setup at SS with 25 ps of uncertainty and 5% derate, and hold at FF, with ideal clocks before the clock tree. Cells are those of the synthesized netlist, area is the standard-cell area after the stage, without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - place_01
     - 9f59917
     - detailed placement, no timing repair
     - -804
     - -390.6
     - not run
     - not run
     - not run
     - 66,639
     - 10,514 before repair
     - place_01.rst
   * - place_02
     - edba42f
     - detailed placement with setup repair
     - -37
     - -3.9
     - not run
     - not run
     - not run
     - 66,639
     - 11,438
     - place_01.rst
   * - place_03
     - 6e94f09
     - detailed placement with setup repair
     - +62.5
     - 0
     - not run
     - not run
     - not run
     - 67,510
     - 11,411
     - place_03.rst
   * - cts_03
     - 6e94f09
     - clock tree, stopped during setup repair
     - -251 (in repair)
     - -116
     - not reached
     - not run
     - not run
     - 67,510
     -
     - place_03.rst
   * - place_04
     - f6ec937
     - detailed placement with setup repair
     - +28.9
     - 0
     - not run
     - not run
     - not run
     - 67,844
     - 11,434
     - cts_04.rst
   * - cts_04
     - f6ec937
     - clock tree with setup repair at SS and hold repair at FF
     - -1.5
     - -0.003
     - -3.6
     - not run
     - not run
     - 67,844
     - 12,582
     - cts_04.rst
   * - place_05
     - 35447eb
     - detailed placement with setup repair, from a clean checkout as CI runs it
     - +50.8
     - 0
     - not run
     - not run
     - not run
     - 68,422
     - 11,517
     - cts_04.rst
   * - grt_04
     - f6ec937
     - global route with repair
     - -43.4
     - -0.227
     - +7.8
     - 0
     - not run
     - 67,844
     - 12,658
     - cts_04.rst
   * - place_06
     - cfa4bc3
     - detailed placement with output buffers at the pins
     - +50.3
     - 0
     - not run
     - not run
     - not run
     - 68,412
     - not recorded
     - route_01.rst
   * - cts_05
     - cfa4bc3
     - clock tree with repair
     - -31.3
     - -0.220
     - -39.7
     - not run
     - not run
     - 68,412
     - not recorded
     - route_01.rst
   * - cts_06
     - cfa4bc3 with a trial script
     - clock tree with buffers ahead of early clock gates, stopped
     - -63.6
     - -0.224
     - -39.1
     - not run
     - not run
     - 68,412
     - not recorded
     - route_01.rst
   * - grt_05
     - cfa4bc3
     - global route with repair
     - -0.2
     - -0.000
     - -29.0
     - 0
     - not run
     - 68,412
     - 20,986 with macros
     - route_01.rst
   * - route_01
     - cfa4bc3
     - detailed route, extracted
     - -58.8
     - -0.257
     - -24.6
     - 0
     - 0
     - 68,412
     - not recorded
     - route_01.rst
   * - eco_01
     - e1be86f
     - ECO on the routed database, stopped at DRT-1231
     - not reached
     - -
     - not reached
     - -
     - -
     - 68,412
     - -
     - route_01.rst
   * - finish_01
     - e1be86f
     - fill and GDS from route_01
     - -
     - -
     - -
     - -
     - -
     - 68,412
     - 12,938 without macros
     - route_01.rst
   * - signoff_01
     - e1be86f
     - full sign-off run, func and shift, every corner
     - -58.8
     - -
     - -32.6
     - -
     - 0
     - 68,412
     - 12,811 without macros
     - route_01.rst
   * - place_07
     - f6c2fd0
     - detailed placement with setup repair, every port buffered
     - +50.3
     - 0.000
     - not run
     - not run
     - not run
     - 68,422
     - 19,659 with macros
     - route_02.rst
   * - cts_07
     - f6c2fd0
     - clock tree with SRAM clock pins on the register tree, repair
     - -50.6
     - -0.102
     - -38.8
     - not run
     - not run
     - 68,422
     - 20,838 with macros
     - route_02.rst
   * - cts_08
     - f6c2fd0
     - trial: cts_07 without -balance_levels, stopped after the tree
     - -50.6
     - -0.102
     - -38.8
     - not run
     - not run
     - 68,422
     - same tree as cts_07
     - route_02.rst
   * - cts_09
     - f6c2fd0
     - trial: cts_08 with -no_insertion_delay, stopped after the tree
     - -133.9
     - -
     - -0.6
     - not run
     - not run
     - 68,422
     - -
     - route_02.rst
   * - grt_06
     - f6c2fd0
     - global route with repair
     - -56.2
     - -0.568
     - -22.8
     - 0
     - not run
     - 68,422
     - 21,031 with macros
     - route_02.rst
   * - rtl_01
     - f6c2fd0
     - rtl check alone on the floorplan database of place_07
     - -
     - -
     - -
     - -
     - -
     - 68,422
     - fail, 577 registers
     - route_02.rst
   * - rtl_02
     - f6c2fd0
     - rtl check alone, the same database with 16 counter_ones flops renamed
     - -
     - -
     - -
     - -
     - -
     - 68,422
     - pass
     - route_02.rst
   * - rtl_03
     - 2619f65
     - rtl check alone on the packed-array RTL, synthesized without scan
     - -
     - -
     - -
     - -
     - -
     - 67,857
     - pass
     - route_02.rst
   * - early_02
     - ff0b1e6
     - signoff --early on the globally placed database of place_07
     - -
     - -
     - -
     - -
     - -
     - 68,422
     - pass, 5 checks
     - route_02.rst
   * - crossings_01
     - 46328de
     - crossings check alone on the database of grt_06
     - -
     - -
     - -
     - -
     - -
     - 68,422
     - pass, 5 of 5
     - route_02.rst
   * - route_02
     - f6c2fd0
     - detailed route, stopped in the fourth pass
     - not reached
     - -
     - not reached
     - 0
     - 4,745 after three passes
     - 68,422
     - -
     - route_02.rst
   * - place_08
     - 644e39b
     - detailed placement with setup repair, packed-array RTL
     - +60.5
     - 0.000
     - not run
     - not run
     - not run
     - 67,857
     - 19,564 with macros
     - route_03.rst
   * - cts_10
     - 9335ac3
     - clock tree, SRAM clock pins buffered on the register tree, repair
     - -22.9
     - -0.070
     - -41.4
     - not run
     - not run
     - 67,857
     - 20,713 with macros
     - route_03.rst
   * - cts_11
     - 9335ac3
     - trial: the tree stage of cts_10 on the database of place_07
     - -43.7
     - -
     - -38.8
     - not run
     - not run
     - 68,422
     - -
     - route_03.rst
   * - grt_07
     - 9335ac3
     - global route with repair
     - -15.6
     - -0.016
     - +3.9
     - 0
     - not run
     - 67,857
     - 20,836 with macros
     - route_03.rst
   * - sim_scan_01
     - 9335ac3
     - scan shift simulation on the placed netlist of place_08
     - -
     - -
     - -
     - -
     - -
     - 67,857
     - pass, 9 chains
     - route_03.rst
   * - cts_12
     - 9335ac3 and the clock gate split
     - trial: cts_10 with every clock gate split into 40 um stretches of its registers
     - -0.9
     - -0.001
     - +1.9
     - not run
     - not run
     - 67,857
     - 20,697 with macros
     - route_03.rst
   * - grt_08
     - 9335ac3 and the clock gate split
     - trial: global route with repair on cts_12
     - +11.2
     - 0.000
     - +9.8
     - 0
     - not run
     - 67,857
     - 20,751 with macros
     - route_03.rst
   * - rtl_04
     - 9335ac3 and the clock gate split
     - rtl check alone on the database of grt_08, nets named apart from cells
     - -
     - -
     - -
     - -
     - -
     - 67,857
     - pass, 7 of 7
     - route_03.rst
   * - crossings_02
     - 9335ac3 and the clock gate split
     - crossings check alone on the same database
     - -
     - -
     - -
     - -
     - -
     - 67,857
     - pass, 5 of 5
     - route_03.rst
   * - cts_13
     - 9335ac3 and the clock gate split
     - trial: cts_12 with 20 um stretches
     - +14.5
     - 0.000
     - +1.9
     - not run
     - not run
     - 67,857
     - 20,866 with macros
     - route_03.rst
   * - rc_fit_00
     - 5058a31
     - layer fit run on grt_08 with the global-route estimate written as SPEF in place of extraction
     - -
     - -
     - -
     - -
     - -
     - 67,857
     - runs end to end
     - route_03.rst
   * - route_03
     - 9335ac3
     - detailed route on 12 threads, stopped in the third pass
     - not reached
     - -
     - not reached
     - 0
     - 5,606 at 70% of the third pass
     - 67,857
     - -
     - route_03.rst
   * - grt_09
     - 9335ac3 and the clock gate split
     - trial: global route with repair on cts_13
     - +14.4
     - 0.000
     - +10.0
     - 0
     - not run
     - 67,857
     - 20,914 with macros
     - route_03.rst
   * - grt_10
     - 5b6d5b0
     - trial: grt_07's stage from cts_10, half of M2 and 40% of M3 held back
     - -22.6
     - -0.202
     - +1.9
     - 0
     - not run
     - 67,857
     - 20,881 with macros
     - route_03.rst
   * - route_04
     - 5b6d5b0
     - trial: first detailed route pass on grt_10, 12 threads
     - not reached
     - -
     - not reached
     - 0
     - 28,579 after the first pass (42 min)
     - 67,857
     - -
     - route_03.rst
   * - route_05
     - 5b6d5b0
     - trial: one detailed route pass on grt_09, 10 threads, violation map
     - not reached
     - not reached
     - not reached
     - 0
     - 35,807 after the first pass (77 min)
     - 67,857
     - -
     - route_05.rst
   * - rc_fit_01
     - 5b6d5b0
     - layer fit to route_05's extraction
     - -
     - -
     - -
     - -
     - -
     - 67,857
     - -
     - route_05.rst
   * - place_09
     - 831aeb4
     - detailed placement, from an empty build folder, M5 and M6 straps at 10.8 um
     - +60.5
     - -
     - not run
     - -
     - -
     - 67,857
     - 19,564 with macros
     - route_06.rst
   * - cts_14
     - 831aeb4
     - clock tree and repair, clock gates split at 20 um
     - +14.5
     - 0
     - +1.9
     - -
     - -
     - 67,857
     - 20,866 with macros
     - route_06.rst
   * - grt_11
     - 831aeb4
     - global route and repair, half of M2 and 40% of M3 held back
     - +17.9
     - 0
     - +3.6
     - 0
     - -
     - 67,857
     - 20,915 with macros
     - route_06.rst
   * - route_06
     - 831aeb4
     - detailed route, 12 threads, stopped in the second pass
     - not reached
     - not reached
     - not reached
     - 0
     - 26,091 after the first pass (55 min)
     - 67,857
     - -
     - route_06.rst
   * - route_07
     - 831aeb4
     - trial: one detailed route pass on grt_11 with the clock nets' spacing rule cleared, 13 threads
     - not reached
     - not reached
     - not reached
     - 0
     - 21,970 after the first pass (21 min)
     - 67,857
     - -
     - route_06.rst
   * - place_10
     - 9c9a476
     - detailed placement under the fitted layer values and the 45 ps target, from an empty build folder
     - -17.1
     - -
     - not run
     - -
     - -
     - 67,857
     - 19,653 with macros
     - route_06.rst
   * - route_08
     - 831aeb4
     - trial: three detailed route passes on grt_11 with the clock nets' spacing rule cleared, 13 threads
     - not reached
     - not reached
     - not reached
     - 0
     - 21,970, 2,915 and 1,738 after the three passes (54 min of routing)
     - 67,857
     - -
     - route_06.rst
   * - clocks_01
     - 831aeb4
     - trial: sign-off clocks and electrical checks alone on route_08's database (no ECO, 1,738 routing violations)
     - not run
     - not run
     - not run
     - 0
     - 1,738
     - 67,857
     - -
     - clocks_01.rst
   * - place_11
     - bef20c3
     - detailed placement, fifth pass, from a clean checkout
     - -17.1
     - -
     - not run
     - -
     - -
     - 67,857
     - -
     - route_09.rst
   * - cts_15
     - bef20c3
     - clock tree and repair
     - -1.8
     - -
     - +4.2
     - -
     - -
     - 67,857
     - -
     - route_09.rst
   * - grt_12
     - bef20c3
     - global route and repair
     - +11.0
     - -
     - +10.0
     - 0
     - -
     - 67,857
     - 21,018
     - route_09.rst
   * - route_09
     - bef20c3
     - detailed route (five passes, 22 min at 12 threads) and extraction
     - +11.8
     - -
     - -1.9
     - 0
     - 0
     - 67,857
     - -
     - route_09.rst
   * - eco_02
     - e55881c
     - ECO on route_09: stopped twice on DRT-1231, then stalled
     - not reached
     - not reached
     - not reached
     - 0
     - 7,604
     - 67,857
     - -
     - route_09.rst
   * - signoff_02
     - e55881c
     - sign-off of route_09 finished without the ECO
     - +11.8
     - -
     - -1.9 at FF
     - 0
     - 0
     - 67,847
     - 12,844 cells without macros
     - route_09.rst
   * - eco_03
     - f5c7e31
     - ECO on route_09: stopped on DRT-1231, and the full route in the same session stalled on the stopped pass's markers; stopped by hand
     - not reached
     - -
     - not reached
     - -
     - 7,059
     - 67,857
     - -
     - route_10.rst
   * - eco_04
     - a95abdf
     - ECO on route_09 with a full route from the guides: the route call stopped on a script error (STA-0574)
     - not reached
     - -
     - not reached
     - -
     - -
     - 67,857
     - -
     - route_10.rst
   * - place_12
     - 35e2496
     - detailed placement, release pass, from a clean checkout
     - -17.1
     - -
     - not run
     - -
     - -
     - 67,857
     - -
     - route_10.rst
   * - cts_16
     - 35e2496
     - clock tree and repair
     - -1.8
     - -
     - +4.2
     - -
     - -
     - 67,857
     - -
     - route_10.rst
   * - grt_13
     - 35e2496
     - global route and repair
     - +17.8
     - -
     - +9.7
     - 0
     - -
     - 67,857
     - 21,022
     - route_10.rst
   * - route_10
     - 35e2496
     - detailed route (eight passes, 31 min at 12 threads, partly beside eco_03) and extraction
     - +9.0
     - -
     - -3.8
     - 0
     - 0
     - 67,857
     - -
     - route_10.rst
   * - eco_05
     - a95abdf
     - ECO on route_10: the route call stopped on the same script error (STA-0574)
     - not reached
     - -
     - not reached
     - -
     - -
     - 67,857
     - -
     - route_10.rst
   * - eco_06
     - 210abbd
     - ECO on route_10, every signal net routed again from the guides (eight passes, 35 min at 12 threads); not used, since its extraction reads worse
     - -55.4
     - -0.354
     - -30.4
     - -
     - 0
     - 67,857
     - -
     - route_10.rst
   * - signoff_03
     - f7c0e1f
     - sign-off of route_10 finished without the ECO, release block: SIGNOFF OPEN, 25 passed
     - +9.0
     - -
     - -3.8 at FF
     - 0
     - 0
     - 67,847
     - 12,848 cells without macros
     - route_10.rst
   * - release_01
     - f7c0e1f
     - ``signoff run --release`` on the same block: SIGNOFF FAIL, 26 passed; slack, clocks and electrical failed
     - +9.0
     - -
     - -3.8 at FF
     - 0
     - 0
     - 67,847
     - -
     - release.rst
   * - compare_views_04
     - f7c0e1f
     - early and late views of the release block against flat timing: SS and TT within 4 ps, FF 1 of 116 slacks apart (drv_sq_ready hold, +8.7 ps)
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - route_10.rst
   * - place_13
     - 613daf1
     - placement and repair, sixth pass from an empty build folder
     - -17.1
     - -17.06
     - not run
     - -
     - -
     - 67,857
     - -
     - route_11.rst
   * - cts_17
     - 613daf1
     - clock tree and repair: 143 gates split into 282 copies, 5,012 delay cells
     - -1.8
     - -2.37
     - +4.2
     - -
     - -
     - 67,857
     - -
     - route_11.rst
   * - grt_14
     - 613daf1
     - global route and repair, 375 hold buffers
     - +11.0
     - 0
     - +10.0
     - 0
     - -
     - 67,857
     - 21,018 (60%)
     - route_11.rst
   * - route_11
     - 613daf1
     - detailed route to zero violations in five passes, 16 min at 12 threads; 57 of 200 endpoints beyond 20 ps of the estimate
     - +11.8
     - 0
     - -1.9
     - -
     - 0
     - 67,857
     - -
     - route_11.rst
   * - eco_07
     - d21c19e (an earlier form, not committed)
     - ECO with the estimate made before the clock edits: stopped on EST-0104
     - -
     - -
     - -
     - -
     - -
     - 67,857
     - -
     - route_11.rst
   * - eco_08
     - d21c19e (an earlier form, not committed)
     - ECO with the nets that repairs make estimated from their global routes
     - +27.2
     - 0
     - -7.4
     - -
     - 0
     - 67,857
     - -
     - route_11.rst
   * - eco_09
     - d21c19e (an earlier form, not committed)
     - as eco_08, unchanged clock nets keep their wires
     - +27.8
     - 0
     - -9.2
     - -
     - 0
     - 67,857
     - -
     - route_11.rst
   * - signoff_04
     - d21c19e (an earlier form, not committed)
     - signoff --only slack,clocks,electrical on eco_08's block finished: hold -7.4 ps at FF (3 endpoints), 7 pins over the slew limit at SS, clock pin slew 88.5 ps at TT (20 pins); port skew passes
     - +27.2
     - -
     - -7.4 at FF
     - -
     - -
     - 67,847
     - -
     - route_11.rst
   * - compare_views_05
     - d21c19e (an earlier form, not committed)
     - early and late views at FF of eco_08's block against flat timing: 58 ports within 4 ps (drv_sq_ready hold +3.9 ps)
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - route_11.rst
   * - eco_10
     - d21c19e
     - ECO first round: 23 stray clock sinks moved, 22 clock drivers sized up, 161 slew buffers, 207 hold buffers; seven route passes
     - +5.2
     - 0
     - -2.2
     - -
     - 0
     - 67,857
     - -
     - route_11.rst
   * - eco_11
     - d21c19e
     - ECO second round on eco_10's extraction: 20 slew buffers, 101 hold buffers; no slew violation left
     - +8.7
     - 0
     - +7.0
     - -
     - 0
     - 67,857
     - -
     - route_11.rst
   * - signoff_05
     - d21c19e
     - sign-off of eco_11 finished (-j 10, 20 min): SIGNOFF FAIL, 25 passed; slack and electrical pass every item and fail only on their pending rows, which nothing fails under any more; clocks open on clock pin slew at TT (75.4 ps, 11 pins); port skew 53.7 ps
     - +2.4
     - -
     - +7.0 at FF
     - 0
     - 0
     - 67,847
     - 12,931 cells without macros
     - route_11.rst
   * - eco_12
     - fe0b906
     - ECO first round: as eco_10, and 7 leaf drivers moved beside their registers; five route passes
     - +9.5
     - 0
     - -6.3
     - -
     - 0
     - 67,857
     - -
     - route_11.rst
   * - eco_13
     - fe0b906
     - ECO second round on eco_12's extraction: 22 slew buffers, 105 hold buffers, no slew violation left
     - +3.8
     - 0
     - +7.1
     - -
     - 0
     - 67,857
     - -
     - route_11.rst
   * - signoff_06
     - fe0b906
     - sign-off of eco_13 finished (-j 10, 20 min): SIGNOFF PASS, 28 passed; port skew 52.7 ps, clock pin slew 49.9 ps at TT; the project's checks pass but RC correlation (57) and clock arrival (44)
     - +3.8
     - -
     - +7.1 at FF
     - 0
     - 0
     - 67,847
     - 12,930 cells without macros
     - route_11.rst
   * - release_02
     - 61ca437
     - signoff run --release on signoff_06's block (-j 12, 22 min): SIGNOFF PASS, 29 passed
     - +3.8
     - -
     - +7.1 at FF
     - 0
     - 0
     - 67,847
     - -
     - route_11.rst
   * - cts_18
     - 1476b68
     - trial in the working tree: the clock gates clustered 20 at a time within 40 um by the tree builder, on place_13
     - -3.9
     - -
     - +7.1
     - -
     - -
     - 67,857
     - -
     - route_12.rst
   * - cts_19
     - 1476b68
     - trial in the working tree: tree on the port nets alone, gate copies of at most 20 registers sized by load, on place_13
     - +0.2
     - -
     - +3.5
     - -
     - -
     - 67,857
     - -
     - route_12.rst
   * - cts_20
     - 1476b68
     - trial in the working tree: and SRAM clock buffers from the leaf driver's input
     - +0.2
     - -
     - +3.5
     - -
     - -
     - 67,857
     - -
     - route_12.rst
   * - cts_21
     - 0fcf1e1
     - make cts in a second build folder: and each copy's registers within a 20 um square; 3,274 delay cells
     - +1.6
     - 0
     - +4.3
     - -
     - -
     - 67,857
     - -
     - route_12.rst
   * - place_14
     - 0fcf1e1
     - make signoff from a clean checkout: synthesis to placement
     - -17.1
     - -17.06
     - not run
     - -
     - -
     - 67,847
     - -
     - route_12.rst
   * - cts_22
     - 0fcf1e1
     - clock tree and repair: 1,272 gates, 3,274 delay cells (as cts_21)
     - +1.6
     - 0
     - +4.3
     - -
     - -
     - 67,847
     - -
     - route_12.rst
   * - grt_15
     - 0fcf1e1
     - global route and repair
     - +23.4
     - 0
     - +9.7
     - 0
     - -
     - 67,847
     - -
     - route_12.rst
   * - route_12
     - 0fcf1e1
     - detailed route, 0 violations after seven passes in 18.7 min at 12 threads; extracted
     - +22.1
     - 0
     - -0.0
     - -
     - 0
     - 67,847
     - -
     - route_12.rst
   * - eco_14
     - 0fcf1e1
     - ECO first round: 20 stray registers and 4 leaf drivers moved, 32 clock drivers sized up; seven route passes
     - +20.7
     - 0
     - -24.7
     - -
     - 0
     - 67,847
     - -
     - route_12.rst
   * - eco_15
     - 0fcf1e1
     - ECO second round, on eco_14's extraction; seven route passes
     - +13.8
     - 0
     - +5.0
     - -
     - 0
     - 67,847
     - -
     - route_12.rst
   * - signoff_07
     - 0fcf1e1
     - sign-off in make signoff (-j 12, 31 min): SIGNOFF FAIL, 26 passed; clock pin slew 61.1 ps at TT on 10 pins on ICGx5 gates; the project's clock arrival check 8 problems
     - +13.8
     - -
     - +5.0
     - 0
     - 0
     - 67,847
     - 12,430 (58.0%)
     - route_12.rst
   * - eco_16
     - 0fcf1e1
     - trial in the working tree on route_12: delay buffer made in the database before early port registers' drivers; stopped on EST-0005
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - route_12.rst
   * - eco_17
     - 0fcf1e1
     - trial in the working tree: leaf drivers only, strays compared with their own clock; stopped on EST-0005
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - route_12.rst
   * - eco_18
     - 0fcf1e1
     - trial in the working tree: global route brought up to date after the clock edits; stopped on RSZ-0074
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - route_12.rst
   * - eco_19
     - 0fcf1e1
     - trial in the working tree: insert_buffer after the estimate; SIGFPE in the detailed placer
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - route_12.rst
   * - eco_20
     - 26ec7bb
     - ECO first round with early port leaves moved to a later net (6), gate ladder to ICGx8DC; seven route passes
     - +14.8
     - 0
     - +1.6
     - -
     - 0
     - 67,847
     - -
     - route_12.rst
   * - eco_21
     - 26ec7bb
     - ECO second round: stopped in repair_design on RSZ-0074; the early leaf move was taken out
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - route_12.rst
   * - eco_22
     - 46790c6
     - ECO first round with the stray-register rule and the gate ladder to ICGx8DC alone; seven route passes
     - +15.9
     - 0
     - +2.0
     - -
     - 0
     - 67,847
     - -
     - route_12.rst
   * - eco_23
     - 46790c6
     - ECO second round: stopped in repair_design on RSZ-0074 on the same net as eco_21; both changes taken out
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - route_12.rst
   * - eco_24
     - ec0a508
     - trial on route_12: ECO with unsplit clock gates moved to their registers, gate ladder to ICGx8DC, and the edited nets routed globally before the estimate; first round stopped on RSZ-0074 at a net that no edit touched
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - route_13.rst
   * - eco_25
     - ec0a508 + d7502da's ECO
     - trial on route_12: nets whose pins the clock edits moved held from the repairs; 12 gates moved, no clock driver left at the top of its ladder; seven route passes
     - +18.6
     - 0
     - -19.5
     - -
     - 0
     - 67,847
     - -
     - route_13.rst
   * - eco_26
     - ec0a508 + d7502da's ECO
     - second round on eco_25: stopped on RSZ-0074 at net4000, whose pins had moved in the first round
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - route_13.rst
   * - place_15
     - 436c86f
     - make signoff from a clean checkout: synthesis to placement, as place_14
     - -17.1
     - -17.06
     - not run
     - -
     - -
     - 67,847
     - -
     - route_13.rst
   * - cts_23
     - 436c86f
     - clock tree and repair; 161 unsplit gates moved to their registers' centre; 3,127 delay cells
     - +1.2
     - 0
     - +5.0
     - -
     - -
     - 67,847
     - -
     - route_13.rst
   * - grt_16
     - 436c86f
     - global route and repair
     - +20.6
     - 0
     - +10.0
     - 0
     - -
     - 67,847
     - -
     - route_13.rst
   * - route_13
     - 436c86f
     - detailed route, 0 violations after seven passes in 19.1 min at 12 threads; extracted; 137 of the 200 worst endpoints beyond 20 ps of the estimate
     - +21.1
     - 0
     - -5.7
     - -
     - 0
     - 67,847
     - -
     - route_13.rst
   * - eco_27
     - d7502da
     - ECO first round on route_13: 5 leaf drivers moved, 27 clock drivers sized up; seven route passes
     - +23.6
     - 0
     - -2.4
     - -
     - 0
     - 67,847
     - -
     - route_13.rst
   * - eco_28
     - d7502da
     - ECO second round: stopped on RSZ-0074 at net7297, whose pins had moved in the first round; make signoff stopped
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - route_13.rst
   * - eco_29
     - 1867079
     - ECO first round on route_13, nets estimated from placement; seven route passes
     - +21.9
     - -
     - -29.3
     - -
     - 0
     - 67,847
     - -
     - route_13.rst
   * - eco_30
     - 1867079
     - ECO second round on eco_29: repairs completed; latest port register +59.2 ps at SS before them; route stopped by the end of a session
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - route_13.rst
   * - eco_31
     - ec0a508 + 1867079's ECO
     - trial on route_12, nets estimated from placement; 12 gates moved; eight route passes
     - +18.3
     - -
     - -21.3
     - -
     - 0
     - 67,847
     - -
     - route_13.rst
   * - eco_32
     - ec0a508 + 1867079's ECO
     - second round on eco_31: repairs completed; route stopped by the end of a session, not run again
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - route_13.rst
   * - eco_33
     - 1867079
     - eco_30 run again: ECO second round on eco_29, 0 router violations after eight passes
     - +21.7
     - -
     - +3.6
     - -
     - 0
     - 67,847
     - -
     - route_13.rst
   * - signoff_08
     - 1867079
     - sign-off of eco_33's block (-j 12, 25 min): SIGNOFF FAIL, 26 passed, failed only on the pending clocks row, under which nothing fails (clock pin slew 48.2 ps at TT, port skew 44.1 ps at FF); make checks: clock arrival 11 problems
     - +21.7
     - -
     - +3.6
     - 0
     - 0
     - 67,847
     - 12,303
     - route_13.rst
   * - eco_34
     - a4099d9
     - ECO first round on route_13, moved clock drivers not sized in the round that moved them; seven route passes
     - +18.9
     - -
     - -23.6
     - -
     - 0
     - 67,847
     - -
     - route_13.rst
   * - eco_35
     - a4099d9
     - ECO second round on eco_34; latest port register +37.9 ps at SS before the repairs; eight route passes
     - +18.7
     - -
     - +6.3
     - -
     - 0
     - 67,847
     - -
     - route_13.rst
   * - signoff_09
     - c78d185
     - sign-off of eco_35's block (-j 12, 23 min): SIGNOFF PASS, 28 passed; make checks: clock arrival 9 problems, RC correlation 137, the others pass
     - +18.7
     - -
     - +6.3
     - 0
     - 0
     - 67,847
     - 12,296 (58.0%)
     - route_13.rst
   * - release_03
     - ec4d8de
     - signoff run --release on signoff_09's block (-j 12, 30 min): SIGNOFF PASS, 29 passed
     - +18.7
     - -
     - +6.3 at FF
     - 0
     - 0
     - 67,847
     - -
     - route_13.rst
   * - eco_36
     - 286f606
     - trial: ECO second round on eco_34's database, clock moves in the first round only; seven route passes; the project's clock check on its database: insertion 495.0 ps, 17 port registers beyond 30 ps
     - +20.2
     - -
     - +6.7
     - -
     - 0
     - 67,847
     - -
     - route_13.rst
   * - place_16
     - c78d185
     - make signoff from a clean checkout: synthesis to placement; the mirroring step differs from place_15 by 0.2 um of HPWL
     - -17.1
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - route_13.rst
   * - cts_24
     - c78d185
     - tree and repair, 3,123 delay cells
     - +1.2
     - -
     - +5.0
     - -
     - -
     - 67,847
     - -
     - route_13.rst
   * - grt_17
     - c78d185
     - global route and repair
     - +28.1
     - -
     - +10.0
     - 0
     - -
     - 67,847
     - -
     - route_13.rst
   * - route_14
     - c78d185
     - detailed route, seven passes in 20.4 min; 200 worst endpoints differ by up to 61.9 ps
     - +11.2
     - -
     - +3.7
     - -
     - 0
     - 67,847
     - -
     - route_13.rst
   * - eco_37
     - c78d185
     - ECO first round, seven route passes
     - +16.0
     - -
     - -10.4
     - -
     - 0
     - 67,847
     - -
     - route_13.rst
   * - eco_38
     - c78d185
     - ECO second round, five route passes; a leaf sized on clkbuf_4_12__f's net had that net drawn again with 112 um on M2 and M3
     - +19.9
     - -
     - -23.2
     - -
     - 0
     - 67,847
     - -
     - route_13.rst
   * - signoff_10
     - c78d185
     - sign-off in make signoff (-j 12, 22 min): SIGNOFF FAIL, 25 passed; failed: slack (hold -23.2 ps at FF on 86 endpoints), clocks (clock pin slew 61.7 ps at TT on 2 pins)
     - +19.9
     - -
     - -23.2
     - 0
     - 0
     - 67,847
     - 12,294
     - route_13.rst
   * - place_17
     - 01f0dd9
     - make route from a clean checkout: synthesis to placement, the same figures as place_16
     - -17.1
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - route_15.rst
   * - cts_25
     - 01f0dd9
     - tree and repair, 3,123 delay cells
     - +1.2
     - -
     - +5.0
     - -
     - -
     - 67,847
     - -
     - route_15.rst
   * - grt_18
     - 01f0dd9
     - global route and repair
     - +28.1
     - -
     - +10.0
     - 0
     - -
     - 67,847
     - -
     - route_15.rst
   * - route_15
     - 01f0dd9
     - detailed route, seven passes in 17.4 min; 200 worst endpoints differ by up to 61.9 ps; the same figures as route_14
     - +11.2
     - -
     - +3.7
     - -
     - 0
     - 67,847
     - -
     - route_15.rst
   * - eco_39
     - f40ffe8
     - ECO first round with a full global route (55 s, overflow 0), seven route passes in 16.2 min; 7 trunk nets routed again, none below M4
     - +7.3
     - -
     - -7.4
     - 0
     - 0
     - 67,847
     - -
     - route_15.rst
   * - eco_40
     - f40ffe8
     - ECO second round with a full global route (27 s, overflow 0), seven route passes in 16.6 min; 5 trunk nets routed again, none below M4
     - +25.5
     - -
     - +1.7
     - 0
     - 0
     - 67,847
     - -
     - route_15.rst
   * - signoff_11
     - f40ffe8
     - sign-off (-j 12, 24 min): SIGNOFF FAIL, 26 passed; failed: electrical (8 pins over the 320 ps slew limit at SS, worst 341.4 ps)
     - +25.5
     - -
     - +1.7
     - 0
     - 0
     - 67,847
     - 12,305
     - route_15.rst
   * - eco_41
     - 64cd3a5
     - ECO first round, changed nets routed globally against the kept wires (15 s, overflow 0), seven route passes in 15.2 min; 7 trunk nets routed again, none below M4; no pin over the slew limit
     - +11.0
     - -
     - -8.5
     - 0
     - 0
     - 67,847
     - -
     - route_15.rst
   * - eco_42
     - 64cd3a5
     - ECO second round, the same way (5 s, overflow 0), seven route passes in 15.8 min; 3 trunk nets routed again, none below M4; no pin over the slew limit
     - +12.0
     - -
     - +6.6
     - 0
     - 0
     - 67,847
     - -
     - route_15.rst
   * - signoff_12
     - 64cd3a5
     - sign-off (-j 12, 22 min): SIGNOFF FAIL, 26 passed; failed: clocks (clock pin slew 90.5 ps at TT on 1 pin, a stray sink whose leaf net the first ECO round drew with 140 um on M2 and M3)
     - +12.0
     - -
     - +6.6
     - 0
     - 0
     - 67,847
     - 12,295
     - route_15.rst
   * - eco_43
     - 80bfb81
     - ECO first round, full global route then the untouched nets' guides restored, eight route passes in 17.7 min; 7 trunk nets routed again, none below M4; no pin over the slew limit
     - +17.3
     - -
     - -9.0
     - 0
     - 0
     - 67,847
     - -
     - route_15.rst
   * - eco_44
     - 80bfb81
     - ECO second round, the same way, seven route passes in 15.9 min; 3 trunk nets routed again, none below M4; no pin over the slew limit
     - +16.6
     - -
     - +7.3
     - 0
     - 0
     - 67,847
     - -
     - route_15.rst
   * - signoff_13
     - 80bfb81
     - sign-off (-j 12, 20 min) on the block of make route at 01f0dd9 and make eco, finish and views at 80bfb81 in one clean checkout: SIGNOFF PASS, 27 passed; clock pin slew 59.4 ps at TT
     - +16.6
     - -
     - +7.3
     - 0
     - 0
     - 67,847
     - 12,293
     - route_15.rst
   * - release_04
     - 498e361
     - signoff run --release on signoff_13's block (-j 8, 02:48 to 03:13, beside the first half of make signoff below): SIGNOFF PASS, 28 passed; not applicable: lock (no lock folder beside that clone), frozen, antenna, rebuilt, levels, faults; the record check compares with runs/signoff.csv and passes
     - +16.6
     - -
     - +7.3 at FF
     - 0
     - 0
     - 67,847
     - -
     - route_15.rst
   * - trunk_whatif_01
     - 71d8d76
     - scripts/clock_trunk_whatif.tcl on signoff_13's second ECO database, leaves over 90 ps: 8 level-4 clock buffers moved to the centre of their leaves; on the placement estimate the latest insertion falls from 442.6 to 433.0 ps and port registers beyond 30 ps of the mean rise from 20 to 65; not taken into the ECO
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - route_16.rst
   * - trunk_whatif_02
     - 71d8d76
     - the same with leaves over 150 ps: clkbuf_4_5__f_core_clk_regs alone moved 35.6 um; insertion 442.6 to 433.0 ps, port registers -39.0 to +25.1 ps (20 beyond 30 ps) against -39.3 to +24.8 ps; the estimate puts the late pin_cid registers at +25 ps where extraction has +36 ps, so it cannot judge this move
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - route_16.rst
   * - place_18
     - 498e361
     - make signoff from a clean checkout, in one piece: synthesis to placement, the same figures as place_17
     - -17.1
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - route_16.rst
   * - cts_26
     - 498e361
     - tree and repair, 3,123 delay cells
     - +1.2
     - -
     - +5.0
     - -
     - -
     - 67,847
     - -
     - route_16.rst
   * - grt_19
     - 498e361
     - global route and repair
     - +28.1
     - -
     - +10.0
     - 0
     - -
     - 67,847
     - -
     - route_16.rst
   * - route_16
     - 498e361
     - detailed route, seven passes in 15.4 min; 200 worst endpoints differ by up to 61.9 ps; route_15's extraction line for line
     - +11.2
     - -
     - +3.7
     - -
     - 0
     - 67,847
     - -
     - route_16.rst
   * - eco_45
     - 498e361
     - ECO first round, eco_43's edits and figures, eight route passes in 15.6 min
     - +17.3
     - -
     - -9.0
     - 0
     - 0
     - 67,847
     - -
     - route_16.rst
   * - eco_46
     - 498e361
     - ECO second round, eco_44's edits and figures, seven route passes in 14.6 min; no pin over the slew limit
     - +16.6
     - -
     - +7.3
     - 0
     - 0
     - 67,847
     - -
     - route_16.rst
   * - signoff_14
     - 498e361
     - sign-off of make signoff (-j 12, 18 min): SIGNOFF PASS, 28 passed, lock included; the block is signoff_13's (same GDS geometry, netlist and SPEF); clock pin slew 59.4 ps at TT
     - +16.6
     - -
     - +7.3
     - 0
     - 0
     - 67,847
     - 12,293
     - route_16.rst
   * - clock_trace_01
     - a92afca
     - scripts/clock_path_trace.tcl on signoff_14's block at SS: pin_cid[14] at 468.4 ps behind clkbuf_leaf_54_core_clk_regs (input 398.3 ps) and clkbuf_4_5__f_core_clk_regs (input 298.4 ps); reset synchronizer output _115557_ at 394.4 ps behind clkbuf_leaf_132_core_clk_regs (input 334.0 ps)
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - route_16.rst
   * - release_05
     - a92afca
     - signoff run --release on signoff_14's block (-j 12, 22 min, beside a CI rehearsal): SIGNOFF PASS, 29 passed; lock and record pass
     - +16.6
     - -
     - +7.3 at FF
     - 0
     - 0
     - 67,847
     - 12,293
     - route_16.rst
   * - eco_47
     - f992ffd (rule on at 150 ps)
     - ECO first round on route_16 with the trunk rule: clkbuf_4_5__f_core_clk_regs moved 35.6 um; seven route passes in 14.8 min
     - +16.0
     - -
     - -14.3
     - 0
     - 0
     - 67,847
     - -
     - route_16.rst
   * - eco_48
     - f992ffd (rule on at 150 ps)
     - ECO second round, eight route passes in 13.4 min; latest port register +22.2 ps at SS
     - +15.5
     - -
     - +8.6
     - 0
     - 0
     - 67,847
     - -
     - route_16.rst
   * - signoff_15
     - f992ffd (rule on at 150 ps)
     - sign-off (-j 12, 17 min): SIGNOFF FAIL, 27 passed; failed: clocks (clock pin slew 64.3 ps at TT on the stray sink error_credit_result); port register skew 34.2, 28.3, 28.2 ps; the project's clock check 2 problems at SS and 3 at FF
     - +15.5
     - -
     - +8.6
     - 0
     - 0
     - 67,847
     - 12,295
     - route_16.rst
   * - rc_decomp_01
     - 24bbf0f
     - route_16's database timed again, global-route estimate against extraction, split by path and by net; 136 of the 200 worst by estimate beyond 20 ps (mean +24.2 ps), 105 of the 200 worst by extraction (mean +15.9 ps)
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - rc_decomp_01.rst
   * - rc_attempt_01
     - 24bbf0f
     - clock layer of the placement estimate moved from M5 to M2: the global-route estimate's list is unchanged (136)
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - rc_decomp_01.rst
   * - rc_fit_03
     - 24bbf0f
     - layer fit to route_16's extraction, M2 to M6 measured on route_16: 25 beyond 20 ps by estimate (mean +8.1 ps, worst +45.3 ps), 15 by extraction
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - rc_decomp_01.rst
   * - rc_attempt_02
     - 24bbf0f
     - global route again on a copy of grt_19's database, same settings (control): 168 beyond 20 ps
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - rc_decomp_01.rst
   * - rc_attempt_03
     - 24bbf0f
     - global route again with M2 and M3 adjustments at 0.25: 170 beyond 20 ps
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - rc_decomp_01.rst
   * - rc_attempt_04
     - 24bbf0f
     - rc_attempt_03 with a refit to its guides: 49 beyond 20 ps
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - rc_decomp_01.rst
   * - rc_attempt_05
     - 24bbf0f
     - rc_fit_03 with M4 to M6 fitted to the clock nets alone: 13 beyond 20 ps by estimate, 35 by extraction (worst -134.4 ps)
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - rc_decomp_01.rst
   * - rc_eco_01
     - 24bbf0f
     - the finished block's route (eco_46) against its own extraction, the setup file's values: 98 beyond 20 ps (mean +23.3 ps)
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - rc_decomp_01.rst
   * - rc_eco_02
     - 24bbf0f
     - the same under rc_fit_03's values: 46 beyond 20 ps (mean +9.7 ps)
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - rc_decomp_01.rst
   * - clock_mean_01
     - d25abf8
     - signoff_14's block at SS and FF, one session a corner: the project's clock check's mean (late rise arrival, 432.8 ps at SS) against the port budgets' mean (midpoint of early and late rise arrival, 402.0 ps); 20.1 ps of the gap from the derates, 10.7 ps from the pin capacitance ranges
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - clock_mean_01.rst
   * - clock_mean_02
     - d25abf8
     - project clock check with the late mean on signoff_14's block: 19 port registers beyond 30 ps at SS, 34 at FF
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - clock_mean_01.rst
   * - clock_mean_03
     - d25abf8
     - project clock check with the budgets' mean on signoff_14's block: 16 port registers beyond 30 ps at SS (-34.1 to +32.3 ps), 23 at FF (up to +46.6 ps)
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - clock_mean_01.rst
   * - clock_mean_04
     - d25abf8
     - bad input clocks_late_sram with the budgets' mean: fails, SRAM u_context_store.u_word0_ram at +282.1 ps
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - clock_mean_01.rst
   * - route_reuse_01
     - e016e32
     - make route-reuse, route_16 against signoff_14's finished block: 55,329 of 77,191 signal nets routed in both (71.7%) have different wires; route_16 against eco_45 71.6%, eco_45 against eco_46 58.0%, while the two rounds changed 1,071 and 175 nets; 0 on a database against itself
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - route_16.rst
   * - cts_27
     - before b864203
     - tree stage on place_18's placement with the trunk split by sink count (16 taps of 283 sinks), no balancing: setup +0.3 ps, hold +6.0 ps, 1,672 delay cells; on the placement estimate the mean register arrival (midpoint) 452.4 ps and the latest 557.8 ps at SS, against 363.7 and 430.0 ps on cts_26's tree; the root stood far west of the port with 121 ps of slew at its input
     - +0.3
     - -
     - 6.0
     - -
     - -
     - 67,847
     - -
     - route_17.rst
   * - cts_28
     - before b864203
     - as cts_27 with the trunk split at the core's halves to sixteenths: setup +3.3 ps, hold +6.2 ps, 1,614 delay cells; mean arrival 402.3 ps and the latest 469.8 ps at SS on the placement estimate; free registers 10 to 100 ps ahead of the gated ones below each tap
     - +3.3
     - -
     - 6.2
     - -
     - -
     - 67,847
     - -
     - route_17.rst
   * - cts_29
     - before b864203
     - as cts_27 with the tree builder's clock gate clustering at 20 gates within 40 um: setup -31.4 ps, 2,598 delay cells, the latest register at 581.5 ps; dropped
     - -31.4
     - -
     - 6.6
     - -
     - -
     - 67,847
     - -
     - route_17.rst
   * - grt_20
     - before b864203
     - global route of cts_28: overflow 0, setup +15.2 ps and hold +10.0 ps; timed again with rc_fit_03's values +34.8 ps
     - +15.2
     - -
     - 10.0
     - 0
     - -
     - 67,847
     - -
     - route_17.rst
   * - route_17
     - before b864203
     - detailed route of grt_20 at 12 threads: 6 violations left after 40 passes, all at the core_clk port pin on M5 and M7, where the trunk's rule was put on the port's net; extracted setup -12.4 ps at u_command_translator.bus_data[30] (+54.1 ps on the global-route estimate), hold +2.0 ps; its own timing dropped the parasitics of the 31 trunk nets (STA-1652), since each trunk buffer bore its net's name
     - -12.4
     - -
     - 2.0
     - -
     - 6
     - 67,847
     - -
     - route_17.rst
   * - trunk_arithmetic_01
     - 968d599
     - make clock-trunk-arithmetic on cts_28, grt_20 and route_17, with route_17's SPEF read with the trunk buffers renamed: taps' inputs at SS computed 271.2 to 275.6 ps, tree stage 250.2 to 255.3 ps, global-route estimate 251.1 to 257.8 ps, extracted 221.3 to 230.0 ps; the first split's sinks at up to 88 ps of slew extracted
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - route_17.rst
   * - clock_check_01
     - 6a0d8bf
     - the extended clock check on route_17 with its SPEF read with the trunk buffers renamed: trunk slew up to 88.3 ps at SS (limit 100), clock pin slew up to 50.8 ps at TT (limit 55), mean register arrival 388.6 ps and the latest 458.6 ps at SS; as route_17 read it, the trunk nets fail as unextracted; on signoff_14's block the clock pin slew is 59.4 ps at TT, sign-off's figure
     - -
     - -
     - -
     - -
     - -
     - 67,847
     - -
     - route_17.rst
   * - cts_30
     - before b864203
     - as cts_28 with rc_fit_03's layer values and the early subtrees balanced to the latest subtree's mean: 41 balancing buffers, subtree means 457.3 to 492.6 ps at SS, setup -17.5 ps, hold +7.4 ps, 1,662 delay cells
     - -17.5
     - -
     - 7.4
     - -
     - -
     - 67,847
     - -
     - route_17.rst
   * - cts_31
     - b864203
     - as cts_30 balanced to the mean of all registers: 27 balancing buffers, subtree means 439.0 to 472.9 ps, setup -22.2 ps at a clock gate enable (u_range_tracker.u_gate_release), hold +7.4 ps, 1,764 delay cells
     - -22.2
     - -
     - 7.4
     - -
     - -
     - 67,847
     - -
     - route_17.rst
   * - cts_32
     - 968d599
     - as cts_31 with the trunk buffers fixed on their row and named apart from their nets: legal placement, 26 balancing buffers, subtree means 434.0 to 467.3 ps, setup -14.9 ps, hold +7.9 ps, 1,727 delay cells
     - -14.9
     - -
     - 7.9
     - -
     - -
     - 67,847
     - -
     - route_17.rst
