Eighth pass (route_13): clock gates at their registers' centre, and an ECO that changes nets
============================================================================================

Runs eco_24 to eco_32, on route_12 and on route_13. signoff_07 failed on one item: clock pin slew at TT reads 61.1 ps against 60 ps on 10 of 14,852 pins. This pass finds the cause of those pins, fixes it at the tree stage and in the ECO, and makes the ECO's second round complete when its clock edits move pins. No block of this pass has been through sign-off yet.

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
     - first round +21.9 ps setup, -29.3 ps hold extracted, 0 router violations after seven passes (23,462 to 0); the second round's repairs completed without RSZ-0074; its route had not ended when this record was written
   * - eco_31, eco_32
     - the ECO files of 1867079, route_12
     - as eco_29
     - first round +18.3 ps, -21.3 ps extracted, 0 router violations after eight passes (24,004 to 0); the second round's repairs completed without RSZ-0074; its route had not ended when this record was written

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
     - repairs completed; before them the latest port register read +59.2 ps at SS against a mean of 435.8 ps (27 beyond the block's 30 ps), and the port skew sizing was undone; route not ended at the time of this record

In eco_27 only five leaf drivers were far from their registers and no clock gate was, against twelve gates on route_12, since the tree stage had already moved them.

Not run
-------

The second round on route_13 (eco_30) starts from a block whose port registers are up to +59.2 ps late at SS, against +28.6 ps at the same point in eco_28, whose first round estimated from global routes; sign-off allows 62.5 ps. On route_12 the same point reads +31.1 ps (eco_32). Why the placement estimate's first round leaves them later has not been traced, and it is the first thing to read on eco_29's extraction.

No sign-off run, ``make checks``, release run or ``make handoff`` was made on a block of this pass, so the clock pin slew has not been measured by the sign-off command on a block with these fixes. The README's picture and ``runs/signoff.csv`` stay those of the sixth pass.
