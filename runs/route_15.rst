Ninth pass (route_15): the ECO's global routes made afresh
=========================================================

Runs place_17 to signoff_13. The eighth pass's flow, built again in one piece from a clean checkout (signoff_10, runs/route_13.rst), failed sign-off on hold at FF (-23.2 ps) and on clock pin slew at TT (61.7 ps against 60): the ECO's second round sized a leaf driver on the trunk net ``clknet_4_12__leaf_core_clk_regs``, and that net came back from the round's routing with 56 um on M2 and 56 um on M3, below the clock layers M4 to M7, after the round's repairs had timed it on its old wires. This pass changes how the ECO routes, measures every clock trunk net's layers in each round, and builds the block again from a clean checkout.

The change
----------

Commit f40ffe8 changes the ECO's routing (flow/lib/eco.tcl):

- Each round removed the wires of the nets that its edits changed, closed an incremental global route that it had opened on the routed database, removed every other signal net's wires and routed in detail. An incremental global route opened on a routed database counts every old wire, the changed nets' own included, as taken room, so the guides that it gives a changed net are made against a full block.
- Each round now removes the wires first and then runs a full global route, with the global route stage's pin access and layer adjustments; the clock nets that the round left as they were keep their wires and count as taken room. Every net then has guides made for the block as it stands. The global route took 55 s in the first round and 27 s in the second, with no overflow; a round stops if it overflows.
- Each round writes every clock trunk net's wire and guide length by layer, before and after (``eco_clock_layers_in.txt``, ``eco_clock_layers.txt``, and ``eco_2_`` for the second round), and prints the trunk nets that it routed again and those with more than 10 um of wire below M4. A trunk net is a clock net whose sinks are all clock buffers or inverters; the global router keeps such nets on the clock layers. ``make clock-layers`` writes the same table for any database.

Whether signoff_10's net went below M4 in its guides or only in the detailed router was not read before that database was lost. In this pass, the full global route put every trunk net's guides on M4 to M6, apart from the pin stacks on M1 to M3, and the detailed router followed them.

The pass
--------

``make route`` from a clean checkout of commit 01f0dd9, flow start 20:31:46 UTC, then, in the same checkout and build folder, the checkout moved to commit f40ffe8, whose changes touch only the ECO, a report script and a Makefile target, and ``make eco``, ``make finish views`` and ``signoff run signoff/antbird_nvb.toml -j 12 --record``: the steps of ``make signoff`` after its clean, without its project checks, which were stopped once signoff_11 had failed. A CI rehearsal (12 minutes) ran beside the ECO's first round, and the next ECO (eco_41) beside the end of signoff_11.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Other
   * - place_17
     - synthesis to placement, done 20:40
     - -17.1, margin -18
     - -
     - the same figures as place_16
   * - cts_25
     - tree and repair, done 20:45
     - +1.2, margin -3
     - +5.0
     - 3,123 delay cells
   * - grt_18
     - global route and repair, done 20:59
     - +28.1, margin +10
     - +10.0
     - overflow 0
   * - route_15
     - detailed route, 12 threads, done 21:21
     - +11.2 extracted
     - +3.7 extracted
     - 0 violations after seven passes in 17.4 minutes; 200 worst endpoints differ by up to 61.9 ps; the same figures as route_14
   * - eco_39
     - first ECO round, done 21:55
     - +7.3 extracted
     - -7.4 extracted
     - 17 stray sinks and 4 leaf drivers moved, 22 drivers sized and 13 left for the second round, 5 leaves sized for port skew; 1,071 nets changed, 544 cells new or resized; 7 trunk nets routed again, none below M4; 0 router violations after seven passes (23,048, 2,361, 1,139, 22, 1, 1, 0) in 16.2 minutes
   * - eco_40
     - second ECO round, done 22:30
     - +25.5 extracted
     - +1.7 extracted
     - 5 drivers sized for slew; a port skew round that made the latest port register later (+44.6 against +36.2 ps) undone; 348 nets changed, 185 cells new or resized; 5 trunk nets routed again, none below M4; 0 router violations after seven passes (23,243, 2,033, 1,086, 32, 5, 5, 0) in 16.6 minutes
   * - signoff_11
     - sign-off (-j 12), 22:38 to 23:02
     - +25.5
     - +9.2 at SS, +11.3 at TT, +1.7 at FF
     - SIGNOFF FAIL, 26 passed; failed: electrical (8 pins over the 320 ps slew limit at SS, worst ``_098185_/Y`` at 341.4 ps); clock pin slew 55.4 ps at TT, port register skew 35.7, 40.9 and 45.1 ps at SS, TT and FF, static drop 2.13%, power 66.0 mW

What signoff_11 shows
---------------------

The trunk nets stayed on the clock layers in both rounds. The first round routed 7 trunk nets again and the second 5, ``clknet_4_12__leaf_core_clk_regs`` in both; none has more than 10 um below M4 before or after either round. That net, for example, in um of wire (and of guide) on M2, M3, M4 and M5:

.. code-block:: text

   route_15   0.1 (9.7)   6.2 (9.7)   81.7 (108.3)   50.8 (67.3)
   eco_39     0.5 (9.7)   5.8 (9.7)   81.8 (111.1)   70.4 (87.2)
   eco_40     1.2 (9.7)   6.0 (9.7)   83.9 (112.9)   70.8 (87.2)

Hold and clocks pass: hold +1.7 ps at FF, and no clock pin over 60 ps at TT. The miss moved to pin slew. The second round's own extraction lists the same 8 pins over 320 ps (``eco_2_timing.txt``) that sign-off does. Its repairs had read the first round's extraction, which lists none of these pins over the limit (``eco_timing.txt``; the repair aims at 320 ps less 10%), and its full global route then gave every signal net new guides, so that nets which no edit had touched were drawn again on other routes after the last repair. The first round's extraction shows the same effect at a larger scale, up to 375.6 ps, which the second round repaired. Before f40ffe8 the untouched nets kept the route stage's guides and came back close to their old routes, and signoff_09 and signoff_10 passed the slew limit (295.5 ps and under 320 ps).

Commit 64cd3a5 keeps both gains: the changed nets are routed globally afresh with every other net's wires still in place as taken room, and their own old wires removed, so a trunk net is routed on the clock layers against the block as it stands; the untouched nets keep the guides that they were routed on. A net that reaches the detailed router without guides stops the round.

The first round with 64cd3a5 on route_15 (eco_41) shows the difference: its extraction lists no pin over the slew limit, where eco_39's listed 55 (up to 375.6 ps), at +11.0 ps setup against +7.3. The net behind signoff_11's worst pin, ``u_zone_serializer.bank_address[9]``, driven by an AO21x1 that no round changed, has 59.5 um of wire in route_15 and in eco_41, and had 89.0 um in eco_40, 33 um of it on M4 in place of M6.

The ECO again, with 64cd3a5
---------------------------

In the same checkout and build folder, moved to commit 64cd3a5: ``make eco`` reran both rounds on route_15 (the ECO's files changed, nothing before them), then ``make finish views``, the sign-off command and ``make checks``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Other
   * - eco_41
     - first ECO round, 22:48 to 23:18
     - +11.0 extracted
     - -8.5 extracted
     - the same edits as eco_39 (17 stray sinks and 4 leaf drivers moved, 22 drivers sized, 5 leaves sized for port skew; 1,071 nets changed, 544 cells new or resized); global route of the changed nets in 15 s, overflow 0; 7 trunk nets routed again, none below M4; no pin over the slew limit; 0 router violations after seven passes (22,965, 2,314, 1,096, 16, 5, 5, 0) in 15.2 minutes
   * - eco_42
     - second ECO round, 23:19 to 23:50
     - +12.0 extracted
     - +6.6 extracted
     - 6 drivers sized for slew and 1 already at the top of its ladder; a port skew round that made the latest port register later (+48.2 against +41.8 ps) undone; 198 nets changed, 101 cells new or resized; global route in 5 s, overflow 0; 3 trunk nets routed again, none below M4; no pin over the slew limit; 0 router violations after seven passes (23,440, 2,380, 1,158, 22, 3, 3, 0) in 15.8 minutes
   * - signoff_12
     - sign-off (-j 12), 23:59 to 00:21
     - +12.0
     - +10.5 at SS, +11.5 at TT, +6.6 at FF
     - SIGNOFF FAIL, 26 passed; failed: clocks (clock pin slew 90.5 ps at TT on 1 of 14,852 pins, ``u_completion_builder.error_credit_result``, against 60); pin slew and hold pass; port register skew 38.2, 47.9 and 52.1 ps at SS, TT and FF; static drop 2.13%, power 66.0 mW

What signoff_12 shows
---------------------

Slack and electrical pass, and so does everything else but one clock pin. ``u_completion_builder.error_credit_result`` is a register at x = 154.9 um whose leaf driver, ``clkbuf_leaf_159_core_clk_regs``, stands at x = 214.3 um beside its other 19 registers, a stray sink 66 um (Manhattan) from its driver. The first round's stray sink rule (a register over 65 ps at SS more than 40 um from its driver goes to a leaf of the same tree within 40 um whose output arrives within 10 ps of its own) did not move it; which condition failed was not read. It was already the worst clock pin of signoff_11, at 55.4 ps. In route_15 the leaf was a BUFx8 whose net ran 70.7 um on M6, 29.1 um on M3 and 19.6 um on M2. The first round sized it in three steps to a BUFx24 for its sinks' slew, so its net changed, and the global route of the changed nets, made against every other net's old wires, drew it with 79.6 um of M2 and 60.9 um of M3 and 25.6 um above (guides: 118.0 um on M2, 74.7 um on M3). Leaf nets reach register pins, so the clock layer range does not hold them. The second round found a driver over 65 ps at SS already at the top of its ladder, and moves are made in the first round only, so nothing mended it; the net's wire is the same in eco_41 and eco_42.

So routing the changed nets against the old wires keeps the untouched nets' routes, and with them the pin slew, but it crowds the changed nets themselves into the lower layers, where a clock leaf net's long stub costs slew; routing every net afresh keeps the changed clock nets up but moves the untouched nets. Commit 80bfb81 therefore routes globally afresh and then gives the untouched nets back the guides that they were routed on, so that each kind of net keeps what it had (below). The stray sink itself stays: a register 66 um from its leaf driver, which the ECO's last round cannot act on; a clock buffer of its own beside it would take its slew off the leaf net's wire.

The ECO with 80bfb81
--------------------

Commit 80bfb81 takes the changed nets' guides from a full global route made once every signal wire is gone, as f40ffe8 did, and then gives each untouched net back the guides that it was routed on (76,686 nets a round; the save and restore take under a minute). In the same checkout and build folder, moved to 80bfb81, ``make eco`` reran both rounds on route_15, then ``make finish views`` and the sign-off command ran.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Other
   * - eco_43
     - first ECO round, 00:38 to 01:13
     - +17.3 extracted
     - -9.0 extracted
     - the same edits as eco_39 and eco_41; global route overflow 0; 7 trunk nets routed again, none below M4; no pin over the slew limit; 0 router violations after eight passes (23,039, 2,284, 1,221, 20, 3, 2, 2, 0) in 17.7 minutes
   * - eco_44
     - second ECO round, 01:14 to 01:47
     - +16.6 extracted
     - +7.3 extracted
     - 3 drivers sized for slew and 1 already at the top of its ladder; a port skew round that made the latest port register later (+44.9 against +36.5 ps) undone; 175 nets changed, 90 cells new or resized; global route overflow 0; 3 trunk nets routed again, none below M4; no pin over the slew limit; 0 router violations after seven passes (23,124, 2,258, 1,209, 32, 4, 4, 0) in 15.9 minutes

   * - signoff_13
     - sign-off (-j 12), 01:55 to 02:15
     - +16.6
     - +14.6 at SS, +12.6 at TT, +7.3 at FF
     - SIGNOFF PASS, 27 passed; not applicable: lock (the checkout has no lock folder beside it), frozen, antenna, rebuilt, levels, faults, record; clock pin slew 59.4 ps at TT on ``u_completion_builder.error_credit_result`` (limit 60); port register skew 34.1, 42.2 and 46.6 ps at SS, TT and FF; pin slew 310.9 ps at SS; static drop 2.13%; power 66.0 mW

In eco_43 the two nets behind signoff_11's and signoff_12's misses are back on their routes: the leaf net of ``clkbuf_leaf_159_core_clk_regs``, sized to a BUFx24 as before, runs 66.3 um on M6, 29.3 um on M3 and 16.5 um on M2 (route_15: 70.7, 29.1 and 19.6 um), and ``u_zone_serializer.bank_address[9]`` has the 59.5 um of route_15.

Timing of this pass: synthesis to detailed routing 50 minutes (20:31 to 21:21), the two ECO rounds 62 minutes, fill, GDS and views 9 minutes, the sign-off command 22 minutes.

Not run
-------

signoff_13 is the first SIGNOFF PASS on a block built from a clean checkout as the steps of ``make signoff``: ``make route`` at 01f0dd9, then ``make eco``, ``make finish views`` and the sign-off command at 80bfb81 in the same checkout and build folder, with no input of synthesis to detailed routing changed between the two commits. ``make checks`` was not run on signoff_13's block, nor the release run, nor ``make handoff``; the figures of the project's checks above are signoff_12's block's. Its worst clock pin, the stray sink ``u_completion_builder.error_credit_result``, passes by 0.6 ps at TT. Release 1.2 stays the released block.
