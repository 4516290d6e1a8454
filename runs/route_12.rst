Seventh pass (route_12): a tree that ends at the clock gates
=============================================================

Runs cts_18 to signoff_07. The sixth pass's block met sign-off, but the project's clock arrival check failed on it with 44 problems at SS: insertion up to 587.3 ps against 500 ps, 20 port registers up to 55.1 ps from the mean against 30 ps, and 8 SRAM clock pins up to 72.2 ps against 50 ps. This pass changes the tree stage and the ECO's clock edits, and was built by one ``make signoff`` from a clean checkout.

Cause
-----

Every register sat about 500 ps from the clock port, at either end of the strip as in the middle (mean 481 to 541 ps in each 25 um stretch along x at SS, signoff_06's block), so the insertion came from the tree's depth, not its length. The tree builder grows two trees from the port: one to the 606 clock gate copies (clustered four at a time, 152 leaves, seven buffers deep) and one to the 3,543 free registers (178 leaves, seven deep), and then a tree of its own below each of the 591 gate copies. That last tree was two buffers deep for every gate, even for 11 registers, and each gate drove 18 registers on average. A gated register's clock therefore passed the port, eight buffers, the gate and two more buffers:

.. code-block:: text

   37.5   37.5 ^ core_clk (in)
   51.6   89.1 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_R)
   ...
   48.4  335.5 ^ clkbuf_leaf_137_core_clk/Y (BUFx8_ASAP7_75t_R)
   32.5  368.0 ^ delaybuf_47_core_clk/Y (BUFx12f_ASAP7_75t_R)
   34.6  402.6 ^ u_zone_serializer.u_gate_result.u_cell_split2/GCLK (ICGx2_ASAP7_75t_R)
   40.0  442.6 ^ clkbuf_0_u_zone_serializer.result_clk_split2/Y (BUFx12f_ASAP7_75t_R)
   37.1  479.7 ^ clkbuf_3_0__f_u_zone_serializer.result_clk_split2/Y (BUFx12f_ASAP7_75t_R)

Each SRAM clock pin had a buffer of its own hung on a register leaf, one stage below the registers beside it, which made the SRAMs the latest pins of the tree.

Trials at the tree stage
------------------------

Each trial ran the tree stage on place_13's placement, with the clock arrivals read at SS under the placement estimate (the stage's own parasitics, which read 30 to 45 ps below extraction).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup / hold (ps)
     - Delay cells
     - Mean / latest (ps)
     - Port registers beyond 30 ps
     - SRAMs from the mean (ps)
   * - cts_17
     - sixth pass
     - -1.8 / +4.2
     - 5,012
     - 461 / 572
     - 149 (-25 to +53)
     - up to +111
   * - cts_18
     - the gates clustered 20 at a time within 40 um
     - -3.9 / +7.1
     - 6,441
     - 506 / 634
     - more than cts_17 (+71)
     - up to +129
   * - cts_19
     - tree built on the port nets alone, each gate copy cut to at most 20 registers and sized by them
     - +0.2 / +3.5
     - 4,060
     - 390 / 485
     - 48 (-41 to +37)
     - up to +95
   * - cts_20
     - and the SRAM buffers take the leaf driver's input
     - +0.2 / +3.5
     - 3,606
     - 391 / 444
     - 32 (to +37)
     - -23 to 0
   * - cts_21
     - and each copy's registers within a 20 um square
     - +1.6 / +4.3
     - 3,274
     - 395 / 430
     - 35 (to -40)
     - -27 to 0

Clustering the gates more coarsely (cts_18) made the gate tree shallower but its leaves longer, and every figure worse, so it was dropped. With the tree ending at the gates, gated and free registers came out balanced by the builder (392 and 384 ps at the tree stage in cts_19). In cts_20 the gates driving 13 to 14 registers over a tall stretch reached 113 ps of clock slew under the placement estimate; cutting each stretch into squares (cts_21) took that to 81 ps. cts_21 is commit 0fcf1e1.

One ``make signoff`` from a clean checkout
------------------------------------------

``make signoff`` at 0fcf1e1, in a fresh clone with an empty build folder, from 04:30 to 07:40 UTC, 3 h 9 min. Synthesis to placement repeat the sixth pass exactly (place_14 reads -17.1 ps), and the tree stage repeats cts_21 exactly.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Notes
     - Ended (UTC)
   * - place_14
     - synthesis to placement
     - -17.1, margin -18
     - not run
     - 67,847 cells synthesized
     - 04:41
   * - cts_22
     - clock tree and repair
     - +1.6, margin -3
     - +4.3
     - 1,272 gates (663 copies added), 3,274 delay cells
     - 04:47
   * - grt_15
     - global route and repair
     - +23.4, margin 10
     - +9.7
     - overflow 0, 3.8% SLVT
     - 05:06
   * - route_12
     - detailed route, 12 threads
     - +22.1 extracted
     - -0.0 extracted
     - 0 violations after seven passes (23,136, 2,876, 1,795, 28, 4, 4, 0), 18.7 minutes, 17.2 GB peak
     - 05:32
   * - eco_14, eco_15
     - the two ECO rounds
     - +20.7, then +13.8
     - -24.7, then +5.0
     - 0 router violations after seven passes in each
     - 06:40
   * - signoff_07
     - finish, views, ``signoff run -j 12``
     - +13.8
     - +5.0
     - SIGNOFF FAIL, 26 passed; clocks: clock pin slew 61.1 ps at TT on 10 of 14,852 pins
     - 07:20

The flow took 2 h 19 min, the sign-off command 31 min and the project's checks 19 min, beside the tree and ECO trials of this record, which shared the machine throughout. That is well inside one session (review row L8). The command ended with status 2, since sign-off failed. Every project check passed but two, both listed in ``signoff/pending``: RC correlation and clock arrival.

On route_12 the project's clock arrival check reads a mean of 433.1 ps at SS, insertion up to 476.8 ps and the SRAMs within -28.2 ps of the mean, all within their limits, and 31 port registers beyond 30 ps, all of them early, on six leaves of the free-register tree. After signoff_07 the check found 8 problems (insertion 486.4 ps, SRAMs within -27.7 ps, port registers from -40.2 to +30.2 ps), against 44 on the sixth pass.

The 10 pins over the clock slew limit sit on gates of 13 registers that the ECO had already sized to ICGx5, the top of its ladder for gates.

ECO trials on route_12
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Clock edit for early port registers
     - Result
   * - eco_16
     - a BUFx4 made in the database in front of each early port register's driver
     - one driver also fed clock gates, which took port registers to +47.7 ps; the estimate then stopped on EST-0005
   * - eco_17
     - only leaf drivers; a stray register moves only to a leaf within 10 ps of its own clock
     - EST-0005 again: the new nets have no global route
   * - eco_18
     - as eco_17, with ``global_route -end_incremental`` and ``-start_incremental`` after the edits
     - repair_design stopped on RSZ-0074 on a net that no edit touched
   * - eco_19
     - the buffers added by ``insert_buffer`` after the estimate
     - SIGFPE in the detailed placer's ``pointOffMacro``, called by insert_buffer's legalization
   * - eco_20, eco_21
     - each early leaf driver moves to a later net of its own tree within 40 um; no cell is added
     - first round +14.8 ps setup and +1.6 ps hold extracted; the second round stopped in repair_design on RSZ-0074, on a net that no edit touched

In eco_20 the six leaf drivers moved to nets 19.6 to 36.5 ps later, each 4.3 to 23.8 um away, which took the port registers from -40.1 to +29.5 ps to -29.7 to +29.3 ps before repair. In eco_21 four more leaves moved (-32.2 to +30.2 ps before, -29.6 to +30.0 ps after), and repair_design then stopped:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer4009/Y' and
   net 'net4000' at grid (374205, 57285): found route to 3 pins, expected 4

The same error stopped eco_18, so the move was taken out (commit 46790c6).

The two other changes of commit 26ec7bb were then run alone on route_12 (eco_22 and eco_23, commit 46790c6): the stray-register rule, which compares a candidate leaf with the register's own clock (in signoff_07's ECO it had moved ``walk_row[1]`` off a long wire onto a leaf that made it 40.2 ps early), and the gates' sizing ladder, which goes on to ICGx6p67DC and ICGx8DC, the kit's largest clock gates of the same function (``latch_posedge_precontrol``, pins CLK, ENA, SE and GCLK). The first round read +15.9 ps of setup and +2.0 ps of hold extracted, with no clock driver left at the top of its ladder. The second round sized five port leaves (latest port register from +33.2 to +24.5 ps) and then stopped in repair_design on the same RSZ-0074, on the same net ``net4000`` as eco_21. The error therefore does not come from the leaf move but from one of these two changes, and which one has not been traced. Both were taken out, so the flow is again that of commit 0fcf1e1, whose two rounds complete (eco_14, eco_15), and signoff_07's clock pin slew stays open.

No block of this pass is signed off. The next step is to trace RSZ-0074 on eco_22's database (net ``net4000``, driven by ``rebuffer4009``), then to run the larger gates alone.

Correlation and margins
-----------------------

Of the 200 worst setup endpoints of route_12, 103 differ by more than 20 ps between the global-route estimate and extraction (mean +19.7 ps, worst +70.0 ps, the estimate pessimistic), against 57 on route_11. Requirement 5 stays unmet. The three stage margins are met: -17.1, +1.6 and +23.4 ps against -18, -3 and +10 ps. The rise from each stage to the routed extraction is 39.2, 20.5 and -1.3 ps in this pass.

Not run
-------

The release run (``signoff run --release``) was not run on this pass's block, and ``make handoff`` was not rerun.
