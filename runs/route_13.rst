Eighth pass (route_13): clock gates at their registers' centre, and an ECO that changes nets
============================================================================================

Runs eco_24 to eco_36 and signoff_08 to signoff_10, on route_12 and on route_13. signoff_07 failed on one item: clock pin slew at TT reads 61.1 ps against 60 ps on 10 of 14,852 pins. This pass finds the cause of those pins, fixes it at the tree stage and in the ECO, makes the ECO's second round complete when its clock edits move pins, and stops the ECO from sizing clock drivers on the extracted wires of their old place. Its block passes sign-off: signoff_09 ends SIGNOFF PASS with 28 checks passed.

Cause of the clock pin slew
---------------------------

The slew of every clock pin of signoff_07's block was read at SS and at TT with the sign-off command's own extraction of each corner (one session a corner). All 10 pins over 60 ps at TT are registers of two clock gates, ``u_range_tracker.g_group[0].u_group.g_tag[31].u_gate_overflow.u_cell`` and ``g_group[5].u_group.g_tag[4]``'s, and every pin over 55 ps at TT but two is on one of four such gates. Twelve gates of this kind, each an ICGx5 with 13 registers, stood 10 to 20 um to one side of their registers, for example:

.. code-block:: text

   gate g_group[5].g_tag[4]   at x =  80.2 um, y = 71.0 um; registers x  50.6 to  70.2 um, y 72.0 to 84.1 um
   gate g_group[0].g_tag[31]  at x = 121.2 um, y = 49.7 um; registers x 132.7 to 147.8 um, y 49.5 to 66.3 um

The tree stage splits each gate into copies of at most 20 registers within 20 um, and moves the first copy to its group's centre, but a gate whose registers already form one group was left where global placement had put it, beside its enable logic. The ECO then sized these gates up to ICGx5, the top of its ladder, and the wire still set the slew. At SS the same pins read 1.15 to 1.34 times their TT slew (pins over 50 ps at TT), so the ECO's rule of 65 ps at SS stands for 48 to 57 ps at TT.

Fixes:

- Tree stage (commit 436c86f): a gate whose registers form one group moves to their centre too. In cts_23, 161 such gates moved.
- ECO (commit ec0a508): a clock gate whose registers see more than 65 ps at SS and whose centre lies more than 10 um from theirs moves to their centre, as leaf buffers already did, and the gates' sizing ladder goes on to ICGx6p67DC and ICGx8DC. On route_12 the first round moved 12 gates 25 to 35 um (Manhattan) and left no clock driver at the top of its ladder (eco_25).

Why the second ECO round stopped
--------------------------------

Every ECO round so far estimated the nets from their global routes, under the extraction, so that the nets that its repairs make have wire. A clock edit that moves or resizes a clock gate moves its enable pin off that net's global route. The estimate then warns EST-0026 (missing route to pin), and repair_design stops with RSZ-0074 when it buffers such a net:

.. code-block:: text

   [WARNING EST-0026] Missing route to pin u_range_tracker.g_group\[5\].u_group.g_tag\[4\].u_gate_overflow.u_cell/ENA in net ...
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer4009/Y' and
   net 'net4000' at grid (374205, 57285): found route to 3 pins, expected 4

In the second round the warnings name nets whose pins moved in the first round, so the incremental global route of one round does not renew the guides that the next round reads. Whether a run stopped depended only on whether repair_design chose to buffer one of those nets: eco_15 (signoff_07's second round) did not; eco_21, eco_23, eco_26 and eco_28 did.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, database
     - ECO change
     - Result
   * - eco_24
     - ec0a508, route_12
     - ``global_route -end_incremental`` and ``-start_incremental`` after the clock edits, before the estimate
     - first round stopped on RSZ-0074 at ``net4081`` (``rebuffer4090/Y``), a net that no edit touched
   * - eco_25, eco_26
     - the ECO files of d7502da, route_12
     - the nets whose pins the clock edits moved held (do not touch) during the round's repairs
     - first round +18.6 ps setup, -19.5 ps hold extracted, 0 router violations; second round stopped on RSZ-0074 at ``net4000``, whose pins had moved in the first
   * - eco_27, eco_28
     - d7502da, route_13
     - as eco_25
     - first round +23.6 ps, -2.4 ps extracted, 0 router violations; second round stopped on RSZ-0074 at ``net7297`` (``wire7306/Y``)
   * - eco_29, eco_30
     - 1867079, route_13
     - nets estimated from their placement (Steiner trees), not from global routes, under the extraction; nothing held
     - first round +21.9 ps setup, -29.3 ps hold extracted, 0 router violations after seven passes (23,462 to 0); the second round's repairs completed without RSZ-0074, and its route was stopped by the end of a session; run again as eco_33, it routed to 0 violations
   * - eco_31, eco_32
     - the ECO files of 1867079, route_12
     - as eco_29
     - first round +18.3 ps, -21.3 ps extracted, 0 router violations after eight passes (24,004 to 0); the second round's repairs completed without RSZ-0074, and its route was stopped by the end of a session and not run again

The placement estimate builds no tree from global routes, so RSZ-0074 cannot arise; the extraction still replaces it on every net that it holds, and only the nets that the repairs make are timed on the estimate.

The pass on route_13
--------------------

``make signoff`` started from a clean checkout of commit 436c86f (flow start 10:28:56 UTC). Synthesis and placement repeat the seventh pass exactly (place_15: -17.1 ps, as place_14). The tree, global and detailed route of 436c86f are those of every later commit of this pass, which change only the ECO's files; the ECO was restarted from route_13 with ``make finish views`` at each of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Other
   * - place_15
     - synthesis to placement
     - -17.1, margin -18
     - -
     - 3.4% SLVT
   * - cts_23
     - tree and repair; 161 unsplit gates moved to their registers' centre
     - +1.2, margin -3
     - +5.0
     - 3,127 delay cells (3,274 in cts_22)
   * - grt_16
     - global route and repair
     - +20.6, margin +10
     - +10.0
     - overflow 0
   * - route_13
     - detailed route, 12 threads
     - +21.1 extracted
     - -5.7 extracted
     - 0 violations after seven passes (23,000, 2,790, 1,591, 27, 2, 2, 0), 19.1 minutes, 17.2 GB peak
   * - eco_27
     - first ECO round, commit d7502da
     - +23.6 extracted
     - -2.4 extracted
     - 5 leaf drivers moved (no gate needed it), 27 clock drivers sized up, port skew repair from +42.5 to +30.8 ps at SS
   * - eco_29
     - first ECO round, commit 1867079, restarted from route_13
     - +21.9 extracted
     - -29.3 extracted
     - 0 router violations after seven passes; the same clock edits as eco_27
   * - eco_30
     - second ECO round, commit 1867079
     - -
     - -
     - repairs completed; before them the latest port register read +59.2 ps at SS against a mean of 435.8 ps (27 beyond the block's 30 ps), and the port skew sizing was undone; the route was stopped by the end of a session
   * - eco_33
     - eco_30 run again (``make finish views`` in the same build folder)
     - +21.7 extracted
     - +3.6 extracted
     - 0 router violations after eight passes (23,549 to 0) in 21.4 minutes; 7 clock drivers sized, 20 hold buffers
   * - signoff_08
     - sign-off of eco_33's block (-j 12, 25 min)
     - +21.7
     - +3.6
     - SIGNOFF FAIL, 26 passed; failed only clocks, on its pending row, under which nothing fails: clock pin slew at most 48.2 ps at TT, port registers within 39.4, 39.3 and 44.1 ps of the mean at SS, TT and FF; ``make checks``: the clock arrival check 11 problems (port registers -43.7 to +31.6 ps), the others pass or are open as listed
   * - eco_34
     - first ECO round, commit a4099d9, restarted from route_13
     - +18.9 extracted
     - -23.6 extracted
     - 17 clock drivers sized, 14 moved or changed ones left for the second round; 0 router violations after seven passes (23,587 to 0) in 19.0 minutes
   * - eco_35
     - second ECO round, commit a4099d9
     - +18.7 extracted
     - +6.3 extracted
     - latest port register +37.9 ps at SS before the repairs (eco_30: +59.2); 0 router violations after eight passes (23,593 to 0) in 22.1 minutes
   * - signoff_09
     - sign-off of eco_35's block (-j 12, 23 min), commit c78d185
     - +18.7
     - +6.3
     - SIGNOFF PASS, 28 passed; ``make checks``: the clock arrival check 9 problems (insertion 510.2 ps against 500, port registers -39.5 to +31.1 ps), the others pass or are open as listed
   * - release_03
     - ``signoff run --release -j 12`` on signoff_09's block, commit ec4d8de (30 min)
     - +18.7
     - +9.2 at SS, +15.8 at TT, +6.3 at FF
     - SIGNOFF PASS, 29 passed; clock pin slew 54.0 ps at TT; port registers within 35.1, 38.9 and 43.9 ps of the mean at SS, TT and FF; pin slew 295.5 ps at SS; static drop 2.13%

In eco_27 only five leaf drivers were far from their registers and no clock gate was, against twelve gates on route_12, since the tree stage had already moved them.

Port registers after the ECO's first round
-------------------------------------------

eco_30 began with port registers up to +59.2 ps after the mean at SS. All seven above +56 ps are on ``clkbuf_leaf_133_core_clk_regs``, read on eco_29's database with its own extraction (one session, SS):

.. code-block:: text

   +59.1 u_submission_stage.drv_sq_data[244]$_DFF_P_/CLK  clkbuf_leaf_133_core_clk_regs BUFx24, 20 sinks, (367.4, 32.9)
   leaf 133 input: 392.3 ps, slew 203.3 ps; output 481.5 ps    (route_13: a BUFx8 at (313.1, 50.2))
   leaf 120 input: 389.0 ps, slew 195.1 ps; output 459.3 ps    a BUFx12f on the same parent, clkbuf_4_12__f_core_clk_regs

The first round moved leaf 133 19.8 um to its registers, and then its three sizing steps took it from BUFx8 to BUFx24, each on the 94.6 ps of sink slew that the extraction gave: the extraction of the wire from its old place, since a moved driver's nets keep their extracted parasitics until the next extraction. Once routed, the BUFx24, at 200 ps of input slew, is 22 ps slower than the BUFx12f beside it. Trials on the same database and extraction (one session each):

.. code-block:: text

   as routed                               latest port register +59.1 ps
   parent clkbuf_4_12__f as BUFx16f        +58.7 ps
   parent as BUFx24                        +61.6 ps
   leaf 133 as BUFx12f                     +43.8 ps, 63.8 ps of clock slew at SS

A larger parent does not help: the slew at the leaves' inputs is the wire's. Commit a4099d9: a driver that a round moved, or whose sinks it changed, is sized neither for slew nor for port skew in that round, and the next round sizes it on its new extraction. In eco_34 the first round sized 17 drivers and left 14, and eco_35 began with the latest port register at +37.9 ps.

The same rule leaves a driver that the last round moves unsized. In eco_35, ``clkbuf_leaf_19_core_clk``, a BUFx8 moved in both rounds, ended 43 um from one of its clock gates, ``u_range_tracker.g_entry[13].u_entry.u_gate_first.u_cell_split1``, with 68.4 ps of slew at the gate's clock pin; that gate's 13 registers arrive at 510.2 ps at SS, above the project's insertion limit of 500 ps, which signoff_09's checks report. In eco_33 the same leaf was a BUFx12f 34 um from the gate, and those registers arrived at 477.7 ps. Commit 286f606 makes the moves in the first round only. Its second round on eco_34's database (eco_36, in a scratch checkout; a first attempt was killed by the kernel for lack of memory while two other runs shared the machine) moved nothing, sized ``clkbuf_leaf_19_core_clk`` among 7 drivers, and routed to 0 violations after seven passes (23,739 to 0) in 22.5 minutes, at +20.2 ps setup and +6.7 ps hold extracted. The project's clock check on its database (``scripts/check_clocks.tcl`` at SS on the round's own extraction, not on a finished block) reads an insertion of 495.0 ps, within the 500 ps, but 17 port registers beyond 30 ps against 8 on signoff_09's block: 15 registers of ``u_completion_builder.pin_cid`` at the west end lie between +30.1 and +32.6 ps, where signoff_09's block had 5 of them between +30.3 and +31.1 ps, with the mean 1.6 ps earlier, and the earliest is -38.8 ps. So the change mends the insertion and leaves the port registers, whose cause is the tree's shape at the strip's ends, as they were. No block with 286f606 has been through sign-off.

Repeatability
-------------

``make signoff`` from a clean checkout of commit c78d185 (runs place_16 onwards) did not repeat place_15 exactly, although synthesis did (the same netlist, byte for byte) and so did global placement's log: the detailed placement's mirroring step ended at an HPWL of 695,225.3 um against 695,225.5 um, at the same thread count of 4, and from there the tree stage differs slightly (3,123 delay cells against 3,127). A sign-off run therefore holds for the block as built, not for a copy of another run.

The pass from a clean checkout of the release's flow
---------------------------------------------------

``make signoff`` from a clean checkout of commit c78d185 (the ECO of a4099d9), one command, flow start 17:14:04 UTC, on a machine shared with the release run, a CI rehearsal and the ECO trial eco_36:

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Other
   * - place_16
     - synthesis to placement, done 17:25
     - -17.1, margin -18
     - -
     - 3.4% SLVT
   * - cts_24
     - tree and repair, done 17:31
     - +1.2, margin -3
     - +5.0
     - 3,123 delay cells
   * - grt_17
     - global route and repair, done 17:51
     - +28.1, margin +10
     - +10.0
     - overflow 0
   * - route_14
     - detailed route, 12 threads, done 18:23
     - +11.2 extracted
     - +3.7 extracted
     - 0 violations after seven passes (22,715, 2,905, 1,677, 49, 15, 15, 0) in 20.4 minutes; 200 worst endpoints differ by up to 61.9 ps
   * - eco_37
     - first ECO round, done 18:58
     - +16.0 extracted
     - -10.4 extracted
     - 17 stray sinks and 4 drivers moved, 22 drivers sized and 13 left for the second round; 0 router violations after seven passes in 21.5 minutes
   * - eco_38
     - second ECO round, done 19:25
     - +19.9 extracted
     - -23.2 extracted
     - 2 stray sinks moved, 4 drivers sized; 0 router violations after five passes in 16.0 minutes
   * - signoff_10
     - sign-off in ``make signoff`` (-j 12), 19:34 to 19:56
     - +19.9
     - -23.2 at FF, -2.5 at SS and TT
     - SIGNOFF FAIL, 25 passed; failed: slack (hold: 86 endpoints at FF, 1 at SS and 2 at TT, the SS and TT ones on ``u_zone_serializer.s0_zone[4]`` to ``s1_zone[4]``) and clocks (clock pin slew 61.7 ps at TT on 2 pins against 60)

The hold miss at FF is on 86 endpoints behind ``clkbuf_4_12__f_core_clk_regs``, a level-4 buffer of the register tree whose net feeds 16 leaf drivers over about 100 um. The worst path, ``u_control_registers.counter[2][44]`` to ``counter[2][46]``, is captured through ``clkbuf_leaf_103_core_clk_regs``, and the wire from the level-4 buffer to that leaf's input reads, at FF with each database's own extraction:

.. code-block:: text

   route_14   35.2 ps, 106 ps of slew at the leaf's input    net: M3 6 um, M4 82 um, M5 51 um, 4.1 kOhm in all
   eco_37     40.1 ps, 121 ps                                 M3 3 um, M4 74 um, M5 75 um, 4.4 kOhm
   eco_38     68.5 ps, 206 ps                                 M2 56 um, M3 56 um, M4 29 um, M5 24 um, 6.5 kOhm

The second round sized a leaf driver on that net, ``clkbuf_leaf_120_core_clk_regs``, from BUFx12f to BUFx16f for 66.3 ps of sink slew at SS, so the ECO removed the net's wires, and the router drew it again with 112 um on M2 and M3, where the tree's layer range (M4 to M7, set for global routing) had kept it off. The second round's hold repair had timed the net on its old wires, so nothing mended the 33 ps that the leaf's registers lost. The router's choice is not tied to the round: on signoff_09's block the same net went to M2 and M3 in the first round (eco_34: 49 and 43 um) and back to M4 and M5 in the second (eco_35: 85 and 74 um), which made its leaves earlier, the safe direction for hold. The 200 ps of slew at the inputs of that net's leaves in eco_29 (above) was the same kind of route. Of the block's 1,526 clock nets, 645 have over 20 um on M1 to M3 already after detailed routing, almost all leaf nets that reach register pins; the level-4 net of eco_38 is the only one above 100 um.

The same reroute is behind signoff_10's second miss: the registers of ``clkbuf_leaf_120_core_clk_regs`` itself, whose input slew rose from 118 to 196 ps at SS, read 69.0 ps of clock slew at SS and 61.7 ps at TT on ``u_control_registers.access_read_data[29]``, against 60 ps; the sizing meant to lower that slew raised it. So the release's flow does not repeat its own result: the same commits that gave signoff_09's block give, built again in one piece, a block that misses hold by 23.2 ps at FF and clock pin slew by 1.7 ps at TT. The causes are the ECO's last-round clock sizing, which reroutes a trunk net that its repairs then time on stale wires, and the detailed router's freedom to take such a net below M4. Neither is fixed here; the next pass should size no clock driver in the ECO's last round, as 286f606 already stops it moving them, or keep the wires of a trunk net whose sink was only resized, and should check the layers of the rerouted clock nets.

Not run
-------

No ECO, sign-off or check ran on a block with commit 286f606, and no pass with a fix for eco_38's hold miss was made. The project's clock arrival check stays open (signoff/pending), and so does the RC correlation of requirement 5.
