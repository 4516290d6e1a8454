Sixth pass (route_11) and the two-round ECO
============================================

Runs place_13 to signoff_06. The build folder was empty at the start (21:49 UTC). Synthesis to detailed routing ran by ``make route`` at commit 613daf1; none of their inputs differs from the later commits of this pass. The ECO was then changed and run on route_11's database six times: eco_07 to eco_09 as trials, eco_10 and eco_11 as the two rounds of commit d21c19e, and eco_12 and eco_13 as the two rounds of commit fe0b906, each pair by ``make eco``. Each pair was followed by ``make finish views``, the sign-off command (signoff_05, signoff_06) and ``make checks``. This is the same sequence of commands as ``make signoff``, run in steps; ``make signoff`` itself was not run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
     - Time
   * - synthesis
     - synthesis, floorplan and grid
     - -
     - -
     - 67,857 cells
     - 4 min
   * - place_13
     - placement and repair
     - -17.1, margin -18
     - not run
     - 3.4% SLVT
     - 4 min
   * - cts_17
     - clock tree and repair
     - -1.8, margin -3
     - +4.2
     - 143 gates split into 282 copies, 5,012 delay cells, 3.6% SLVT
     - 8 min
   * - grt_14
     - global route and repair
     - +11.0, margin 10
     - +10.0
     - overflow 0, 375 hold buffers, 4.0% SLVT, 21,018 um2 (60%)
     - 13 min
   * - route_11
     - detailed route, 12 threads, and extraction
     - +11.8 extracted
     - -1.9 extracted
     - 0 violations after five passes (22,982, 3,002, 1,861, 16, 0), 16 minutes, 17.4 GB peak
     - 21 min

The flow reached the routed database in 51 minutes, against 94 in the release pass, which shared the machine with an ECO run. Placement and the tree read as in the release pass; global route reads +11.0 ps against +17.8 ps, since the tree stage is not exactly repeatable. All three stage margins are met. Every stage reads as in the fifth pass (place_11 to route_09), so the rise from each stage to the routed extraction is again 28.9, 13.6 and 0.8 ps; in the release pass it was 26.1, 10.8 and -8.8 ps.

Of the 200 worst setup endpoints, 57 differ by more than 20 ps between the global-route estimate and extraction (mean +13.5 ps, worst +63.6 ps at ``u_capsule_parser.q_zone[4]/D``, the estimate pessimistic). Requirement 5 stays unmet.

ECO
---

Five runs on route_11's database, each with the commit's or the working tree's ECO, led to the two-round ECO of commit d21c19e.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO
     - Edits
     - Route passes
     - Extracted setup / hold (ps)
   * - eco_07
     - estimate from the global routes, made before the clock edits
     - stopped on EST-0104 at repair_design
     - not run
     - -
   * - eco_08
     - estimate made after the clock edits
     - 26 clock drivers sized up, 4 leaf drivers for port skew, 161 slew buffers, 204 hold buffers
     - 23,173, 3,057, 1,827, 30, 1, 1, 0
     - +27.2 / -7.4
   * - eco_09
     - and unchanged clock nets keep their wires
     - as eco_08
     - 24,346, 2,210, 1,271, 29, 1, 1, 0
     - +27.8 / -9.2
   * - eco_10
     - and stray clock sinks move to a nearer leaf (first round of d21c19e)
     - 23 sinks moved, 22 clock drivers sized up, 4 leaf drivers for port skew, 161 slew buffers, 207 hold buffers; 1,115 nets changed, 596 cells new or resized
     - 24,507, 2,205, 1,080, 26, 3, 3, 0 (15 min, 19.2 GB peak)
     - +5.2 / -2.2
   * - eco_11
     - second round, on eco_10's own extraction
     - 1 sink moved, 2 clock drivers sized up, 20 slew buffers on 11 nets, 101 hold buffers; 370 nets changed, 189 cells new or resized
     - 24,119, 2,229, 1,131, 27, 2, 2, 0 (15 min, 19.3 GB peak)
     - +8.7 / +7.0
   * - eco_12
     - and a leaf driver away from its registers moves to their centre (first round of fe0b906)
     - as eco_10, and 7 leaf drivers moved 12 to 46 um
     - 24,394, 2,318, 1,292, 25, 0 (14 min, 19.0 GB peak)
     - +9.5 / -6.3
   * - eco_13
     - second round, on eco_12's own extraction
     - 1 sink moved, 3 clock drivers sized up, 22 slew buffers on 12 nets, 105 hold buffers; 344 nets changed, 177 cells new or resized
     - 24,490, 2,502, 1,292, 24, 1, 1, 0 (13 min, 19.0 GB peak)
     - +3.8 / +7.1

eco_06, the single round of the release pass, timed every net that its repairs made as if it had no wire: repair_design warned EST-0027 ("no estimated parasitics. Using wire load models"), because the stage read only the route's extraction. On a small routed test block, reading the extraction over an estimate from the global routes gives the same slack as the extraction alone, and the nets that a repair makes are then estimated from their new global routes (EST-0027 gone). The estimate must follow the clock edits: made before them, the sized drivers leave nets marked for a new estimate, and the repairs stop on EST-0104 (eco_07).

With the estimate, eco_08 read +27.2 ps of setup, but hold stayed at -7.4 ps on three endpoints. The worst, ``u_submission_stage.queued_lba[0][31]/SI``, is captured by ``clkbuf_leaf_150_core_clk_regs``, whose input net ``clknet_4_10__leaf_core_clk_regs`` runs from a BUFx12f at x = 337 um to six leaf buffers between x = 286 and 413 um. The ECO sized one of those leaves up for clock slew, so the net was rerouted, and the far leaf's input slew at FF rose from 79 to 139 ps: the leaf arrived 30 ps later than the repairs had timed it. Keeping the wires of clock nets that the ECO does not change (eco_09) changed nothing there, since this net had changed. The second round (eco_11) repairs on the first round's own extraction and closed it.

Sign-off on eco_08's block (signoff_04, ``--only slack,clocks,electrical``) read the same hold and slew figures as the ECO's own report (-7.36 ps, 337.8 ps on 7 pins at SS), and passed port skew at every corner; clock pin slew at TT failed on 20 pins, up to 88.5 ps at ``u_completion_builder.error_credit_result/CLK``. That register sits 60 um west of its BUFx24 leaf driver, whose other 20 sinks lie within 20 um, and ``u_range_tracker.table_marking`` (87.1 ps) 96 um from another BUFx24: no driver size mends that wire. The block's ECO clock edits now move such a register to the nearest leaf of the same tree within 40 um whose arrival is within 10 ps (eco_10: 23 moved, 32 with no such leaf).

The port skew edit sizes up the leaf drivers of core_clk port registers later than the mean by more than 50 ps at SS. In both rounds its second sizing made the latest register later (+56.7 to +64.9 ps, +56.5 to +62.6 ps), by loading the branch above, so that sizing was undone.

Sign-off of eco_11's block (signoff_05) passed slack and electrical at every corner and in both modes, and failed clock pin slew at TT on 11 pins, up to 75.4 ps at ``u_control_registers.zone_access_pointer[5]/CLK``. All 11 hang on ``clkbuf_leaf_133_core_clk_regs``, a BUFx24 at x = 315 um, y = 54 um, whose 13 registers lie between x = 278 and 304 um at y = 30 um, up to 37 um away, and no other leaf of the same arrival lies within 40 um of them. The block's clock edits now move a leaf driver whose registers are over the slew aim, and whose centre lies more than 10 um from theirs, to their centre; the ECO compares each cell's master and place, so that a moved driver is legalized and both its nets are routed again. eco_12 moved 7 such drivers, by 12 to 46 um; eco_13 moved none. On eco_13's finished block no register clock pin is over 60 ps at TT (worst 49.9 ps, an OpenROAD session on the finished block and its SPEF, before signoff_06).

Each round routes every signal net again at 12 threads, to zero violations in five to seven passes. Each pair of rounds took 45 to 47 minutes.

Sign-off
--------

Run signoff_06 is ``signoff run signoff/antbird_nvb.toml -j 10 --record`` on the block finished from eco_13, at commit fe0b906 with the pending rows of slack, clocks and electrical removed. It took 20 minutes, beside ``make checks``. Its verdict::

    SIGNOFF PASS antbird_nvb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_03 (route_10, no ECO)
     - signoff_05 (eco_11)
     - signoff_06 (eco_13)
   * - setup at SS, TT, FF (func)
     - +9.0, +249, +346 ps
     - +2.4, +221.5, +338.6 ps
     - +3.8, +223.0, +341.1 ps
   * - hold at SS, TT, FF
     - +10.5, +5.9, -3.8 ps (2 endpoints)
     - +14.4, +13.9, +7.0 ps
     - +9.6, +10.2, +7.1 ps
   * - core_clk port register skew at SS, TT, FF
     - 65.1, 61.4, 57.1 ps
     - 53.7 ps at most
     - 50.9, 52.7, 52.6 ps
   * - clock pin slew at TT
     - 100.3 ps, 42 pins over
     - 75.4 ps, 11 pins over
     - 49.9 ps, none over
   * - pin slew at SS
     - 366 ps, 79 pins over
     - none over
     - 296.1 ps, none over
   * - static drop
     - 2.13%
     - 2.13%
     - 2.13% (14.9 mV)
   * - power
     - 66.1 mW
     - 66.1 mW
     - 66.1 mW, 52.9 mW in the macros

signoff_05 (the same command on eco_11's block, commit d21c19e) ended SIGNOFF FAIL: slack and electrical passed every item but failed on their pending rows, which it found stale, and clocks was open on clock pin slew at TT. In signoff_05 the worst setup path entered at a port, ``fab_rsp_tready`` to the enable of a split copy of ``u_completion_builder.u_gate_hold``, and the sign-off command read it about 6 ps worse than the ECO's own timing had (+2.4 against +8.7 ps on eco_11's block); why was not traced. In signoff_06 the worst setup path is internal, ``u_zone_serializer.result_first_lba[31]`` to ``u_range_tracker.waiting_grows_first[4]``, at +3.8 ps, the ECO's own figure. The setup margin at sign-off is 3.8 ps.

``signoff run signoff/antbird_nvb.toml --release -j 12`` on the same block at commit 61ca437, once signoff_06's figures were recorded, ended ``SIGNOFF PASS antbird_nvb: 29 passed`` in 22 minutes (release_02, doc/release.rst).

Project checks
--------------

``make checks`` on signoff_06's block (6 minutes, beside the sign-off command): stage margins pass (-17.1, -1.8 and +11.0 ps against -18, -3 and +10 ps), SLVT 3.8% against 35%, utilization 59.8% against 65%, the reset simulation (503 core cycles, 8 control outputs known from cycle 24), the scan shift simulation through all nine chains of the final netlist, the testbench that reaches inside the design, the read-back of every view, and the comparison of the early and late views with flat timing at SS, TT and FF, all 58 sampled ports within 4 ps. ``drv_sq_ready`` is still the port where the two differ most, its input hold +3.3 ps at SS, +2.5 ps at TT and +1.7 ps at FF in the view's favour; its cause has not been traced.

RC correlation fails with 57 problems (route_11, above). The clock arrival check fails with 44 problems at SS: core_clk insertion up to 587.3 ps against 500 ps (mean 504.6 ps), 20 port registers up to +55.1 ps from the mean against the block's 30 ps, and 8 of the 10 SRAM clock pins up to +72.2 ps against 50 ps. Both stay in signoff/pending.
