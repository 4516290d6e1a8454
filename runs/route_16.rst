Tenth pass (route_16): one ``make signoff`` from a clean checkout
=================================================================

Runs place_18 to release_05. The ninth pass (runs/route_15.rst) passed the sign-off command (signoff_13), but its block was built as the steps of ``make signoff`` at two commits: ``make route`` at 01f0dd9, then ``make eco``, ``make finish views`` and the sign-off command at 80bfb81. This pass runs ``make signoff`` once, from a clean checkout of commit 498e361 with an empty build folder, to show that the committed flow makes that block by itself, and to time it. No file of the flow changed between 80bfb81 and 498e361.

The pass
--------

``make signoff`` in a clean clone of commit 498e361, flow start 02:43:51 UTC, with the machine otherwise running only the release run on signoff_13's block (release_04, 02:48 to about 03:15) and short timing scripts. The clone sits beside the locked limits, so the sign-off command's lock check runs (it was not applicable in signoff_13, whose clone had none beside it).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Other
   * - place_18
     - synthesis to placement, done 02:53
     - -17.1, margin -18
     - -
     - the same figures as place_17
   * - cts_26
     - tree and repair, done 02:58
     - +1.2, margin -3
     - +5.0
     - 3,123 delay cells
   * - grt_19
     - global route and repair, done 03:14
     - +28.1, margin +10
     - +10.0
     - overflow 0
   * - route_16
     - detailed route, 12 threads, done 03:34
     - +11.2 extracted
     - +3.7 extracted
     - 0 violations after seven passes (22,715, 2,905, 1,677, 49, 15, 15, 0) in 15.4 minutes; 200 worst endpoints differ by up to 61.9 ps; the extraction is route_15's, line for line apart from its date
   * - eco_45
     - first ECO round, 03:34 to 04:08
     - +17.3 extracted
     - -9.0 extracted
     - eco_43's edits and figures; 0 router violations after eight passes (23,039, 2,284, 1,221, 20, 3, 2, 2, 0) in 15.6 minutes
   * - eco_46
     - second ECO round, 04:08 to 04:39
     - +16.6 extracted
     - +7.3 extracted
     - eco_44's edits and figures (the port skew round that made the latest port register later, +44.9 against +36.5 ps, undone); 0 router violations after seven passes (23,124, 2,258, 1,209, 32, 4, 4, 0) in 14.6 minutes
   * - signoff_14
     - sign-off (-j 12), 04:48 to 05:06
     - +16.6
     - +14.6 at SS, +12.6 at TT, +7.3 at FF
     - SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (figures written to runs/signoff.csv, which they leave unchanged); clock pin slew 59.4 ps at TT; port register skew 34.1, 42.2 and 46.6 ps at SS, TT and FF; pin slew 310.9 ps at SS; static drop 2.13% (VDD) and 2.10% (VSS); power 66.0 mW

``make signoff`` ended with status 0.

The block is signoff_13's: the finished GDS has the same geometry (KLayout's layout comparison of the two GDS files finds no difference in any of their 188 cells), and the netlist, LEF and SPEF views are the same files apart from the SPEF's date line. So the ninth pass repeats at its thread counts, and release 1.3 is a block that ``make signoff`` at its commit rebuilds.

Timing: 2 h 4 min for the flow (02:43:51 to 04:47:43; synthesis to placement 9 minutes, the tree 5, global route 16, detailed route 20, the ECO's two rounds 64, fill, GDS and views 9), 18 minutes for the sign-off command, and 18 minutes for the project's checks (05:05:34 to 05:24:01): 2 h 40 min in all, well within a session.

The project's clock arrival check
---------------------------------

On this block the check's insertion limit passes (496.0 ps at SS against 500 ps), and so do the SRAM clock pins, but 19 port registers lie beyond 30 ps of the mean at SS and 34 at FF (``make check-clocks`` at commit a92afca, which since commit 955de39 runs both corners before it fails; the check had stopped at the first failing corner, so no earlier record gives FF). Tracing the clock paths of the worst ones on the finished database with its extraction at SS (``scripts/clock_path_trace.tcl`` on signoff_14's block, run clock_trace_01):

- Late: the 16 ``u_completion_builder.pin_cid`` registers and ``u_submission_stage.sent_valid``, at the west end (x = 24 to 27 um), +31.1 to +35.8 ps at SS and up to +51.5 ps at FF. They hang on ``clkbuf_leaf_54_core_clk_regs``, whose input arrives at 398.3 ps, against 334 to 337 ps at the leaves of the early registers below. The 100 ps before it are the level-4 buffer ``clkbuf_4_5__f_core_clk_regs`` (a BUFx12f at x = 74.7 um) and its net, 169 um of M4 and M5 to 18 leaves from x = 6 to 89 um, with up to 198 ps of slew at the leaves' inputs at SS. A wire's delay does not shrink at FF as the cells' does, which is why these registers sit further from the mean there. Sizing the buffer does not help: a BUFx16f or BUFx24 in its place, timed on the same extraction in a scratch session that was not kept, leaves the leaf's input within 1.5 ps of where it is, since the wire's resistance, not the driver, sets the slew.
- Early: the output registers of the two reset synchronizers (``_115557_`` and ``_115555_``, -38.4 and -31.4 ps at SS), whose outputs reach ``drv_cq_ready`` and ``drv_sq_valid`` through logic, so that the check counts them as port registers; they sit on ordinary leaves in the middle of the strip.

Level-4 buffers stand far from their leaves in several places: of the 16, ten have their farthest leaf 74.7 to 134.4 um away (Manhattan), where the centre of their leaves' bounding box would put it 21.1 to 74.0 um away. ``scripts/clock_trunk_whatif.tcl`` moves such buffers to that centre on the second ECO round's database (eco_44's, which is eco_46's), without writing it, legalizes only them, and times the core clock on the placement estimate before and after:

.. code-block:: text

   trunk_whatif_01, buffers whose leaves see over 90 ps at SS (8 moved)
   whatif extracted mean 432.8 ps, insertion 496.0 ps, port registers -38.4 to +35.8 ps, 19 beyond 30 ps, clock slew 66.7 ps
   whatif estimate  mean 394.1 ps, insertion 442.6 ps, port registers -39.3 to +24.8 ps, 20 beyond 30 ps, clock slew 76.7 ps
   whatif moved     mean 393.4 ps, insertion 433.0 ps, port registers -38.5 to +33.7 ps, 65 beyond 30 ps, clock slew 76.7 ps
   trunk_whatif_02, over 150 ps (clkbuf_4_5__f_core_clk_regs alone, moved 35.6 um)
   whatif moved     mean 393.9 ps, insertion 433.0 ps, port registers -39.0 to +25.1 ps, 20 beyond 30 ps, clock slew 76.7 ps

Moving all eight shortens the latest arrival but spreads the port registers further, since the leaves near each moved buffer come earlier while the mean hardly moves. The estimate does not see the late west end at all (+24.8 ps where extraction gives +35.8 ps), the same gap between estimate and extraction that keeps requirement 5 open, so it cannot judge a move of ``clkbuf_4_5__f_core_clk_regs`` alone; that move was then tried through the ECO's two rounds (below). The check stays open in ``signoff/pending``, its limits being the project's own (sign-off's port register skew, 62.5 ps, passes at 46.6 ps).

The project's checks
--------------------

``make checks`` inside ``make signoff`` (05:05 to 05:24):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - RC correlation
     - open (``signoff/pending``): 136 of the 200 worst endpoints beyond 20 ps, estimate pessimistic by +24.3 ps on average and up to +61.9 ps
   * - stage margins
     - pass: -17.1 ps against -18, +1.2 ps against -3, +28.1 ps against +10
   * - SLVT share
     - pass: 3.6% against 35%
   * - clock arrival
     - open (``signoff/pending``): 19 problems at SS, the check then stopping at its first failing corner; ``make check-clocks`` at a92afca afterwards: 34 at FF (above)
   * - utilization
     - pass: 58.0% against 65%
   * - reset simulation
     - pass: 503 core cycles, the 8 control outputs known from cycle 24
   * - scan shift simulation
     - pass: 9 chains, 0 wrong bits
   * - testbench that reaches inside the design
     - pass: 13 runs
   * - views' read-back
     - pass: abstract, netlist, SPEF, SDC and the 6 timing views
   * - views against flat timing
     - pass: 58 ports within 4 ps at SS, TT and FF; largest differences ``fab_rsp_tready`` input hold +3.9, +3.2 and +3.7 ps, ``drv_sq_ready`` +3.4 ps at SS

Release run and hand-off
------------------------

In the checkout that built the block, moved to commit a92afca (its changes since 498e361 are project checks, two report scripts and documents, none of them read by a stage or by the sign-off command's checks of the block), with signoff_14's figures in runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Result
   * - clock arrival at both corners
     - ``make check-clocks``, 05:24
     - 19 problems at SS, 34 at FF (above)
   * - release_05
     - ``signoff run signoff/antbird_nvb.toml --release -j 12``, 05:26 to 05:48, beside a CI rehearsal of a92afca (rc 0, 13.5 minutes)
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; lock and record pass
   * - hand-off
     - ``make handoff``, 05:49
     - 47 files, manifest in runs/handoff_manifest.txt, commit a92afca, clean

release_04, the release run on signoff_13's block at commit 498e361 (02:48 to 03:13, in that pass's checkout, which has no lock folder beside it), also ends SIGNOFF PASS (28 passed, lock not applicable). The pictures runs/layout_final.png and runs/clock_tree.png are drawn from signoff_14's finished database with ``scripts/layout_picture.tcl``, as ``make picture-final`` does.

Trial: the west-end trunk buffer moved in the ECO
-------------------------------------------------

The what-ifs could not judge a move of ``clkbuf_4_5__f_core_clk_regs`` alone, so the ECO's two rounds were run with it, on this pass's route: a clone of commit 54cced6 with this pass's build folder copied in, whose ``eco_clock.tcl`` had one more rule in its first round (a clock buffer that drives only clock buffers, whose sinks see more than 150 ps at SS and whose centre lies more than 10 um from the centre of its sinks' bounding box, moves to that centre). Commit f992ffd puts that rule in the block's ``eco_clock.tcl``, turned off. Then ``make finish views``, the sign-off command with its own ``--out``, and ``make check-clocks``, 05:49 to 07:12 UTC, beside nothing else but short scripts.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Other
   * - eco_47
     - first ECO round, 05:49 to 06:17
     - +16.0 extracted
     - -14.3 extracted
     - eco_45's edits and ``clkbuf_4_5__f_core_clk_regs`` moved 35.6 um to the centre of its 18 leaves (155.9 ps of slew at their inputs at SS); 1,072 nets changed, 545 cells new or resized; 8 trunk nets routed again, none below M4; 0 router violations after seven passes (23,561, 2,417, 1,196, 20, 2, 2, 0) in 14.8 minutes
   * - eco_48
     - second ECO round, 06:17 to 06:45
     - +15.5 extracted
     - +8.6 extracted
     - 2 drivers sized for slew, 1 already at the top of its ladder; port skew needed no repair (latest port register +22.2 ps at SS); 196 nets changed, 102 cells new or resized; 0 router violations after eight passes (23,221, 2,425, 1,233, 28, 8, 7, 7, 0) in 13.4 minutes
   * - signoff_15
     - sign-off (-j 12), 06:53 to 07:10
     - +15.5
     - +9.8 at SS, +13.5 at TT, +8.6 at FF
     - SIGNOFF FAIL, 27 passed; failed: clocks (clock pin slew 64.3 ps at TT on 1 of 14,852 pins, ``u_completion_builder.error_credit_result``, against 60); lock not applicable in that clone; port register skew 34.2, 28.3 and 28.2 ps at SS, TT and FF; pin slew 296.5 ps at SS; static drop 2.13%; power 66.0 mW
   * - clock check
     - ``make check-clocks`` on signoff_15's block
     - -
     - -
     - 2 problems at SS (the reset synchronizers' outputs, -38.4 and -31.8 ps) and 3 at FF (``pin_status[2]``, ``pin_status[6]`` and ``fab_rsp_tdata[116]``, +30.1 to +31.1 ps); latest insertion 473.3 ps at SS and 281.1 ps at FF; SRAM clock pins within +19.9 ps

The move did what the trace said it would: the west-end port registers are no longer late, the latest insertion falls by 22.7 ps at SS and 27.3 ps at FF, and sign-off's port register skew at FF falls from 46.6 to 28.2 ps. What is left of the clock check is the two reset synchronizer outputs, early by 1.8 and 8.4 ps beyond the limit at SS, and three port registers just over it at FF. But the stray sink ``u_completion_builder.error_credit_result``, which release 1.3's block passes by 0.6 ps, reads 64.3 ps at TT here. Its leaf net is drawn much as before (66.8 um on M6, 29.0 um on M3 and 20.3 um on M2, against 66.3, 29.3 and 16.5 um); what else raised its slew (its leaf's input, or the extra 3.8 um of M2) was not traced. The rule therefore stays off until that sink gets a repair of its own, a clock buffer beside it, and the two go into the next pass together.

Not run
-------

- A clock buffer of its own for the stray sink ``u_completion_builder.error_credit_result``, whose clock pin slew of 59.4 ps at TT leaves 0.6 ps to the limit.
- The window-size script at 32 and 48 entries (the RTL is unchanged since it last ran).
