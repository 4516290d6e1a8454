Antbird-NVB releases
====================

After release 1.5
-----------------

The metal repair stage checks its names before it reads the parasitics, so that a bad name stops it within minutes, and it takes a bad input for ``make checks-fail`` through ``CASE``. Two bad inputs were added: a net that the layout does not hold (tests/cases/metal_repair_missing_net.tcl) and a clock net off the buffer's own clock path (tests/cases/metal_repair_foreign_clock_net.tcl). The stage's edits are unchanged, but its script differs from the one that built release 1.5's block, so ``make`` reruns the stage in that build folder; the stage with the new order has not been run through its routing.

``make checks-fail`` on release 1.5's block (checks_fail_07, at commit 7123e6d) stopped at the SLVT case: its edit tried to change the master of a clock trunk buffer, which the thirteenth pass marks dont_touch, and the database refused (ODB-0368) before the check ran. Every case before it failed as expected, the two of the metal repair among them. The case now leaves dont_touch cells alone (commit 355271c), and the cases from it on were run on the same block by a copy of the target that starts there (checks_fail_08): all nine failed as expected, the SLVT case at 52.7% above the 35% cap, and the crossing check on the late hold clock gate, which before had been seen failing only on a tree-stage database, now on the finished block.

The views stage rewrites the SDF through which it folds the derates before reading it back: each pin pair's conditional delays are merged into one entry of the least early and the greatest late delay, and the timing checks are left out (commit 58f864d). The views that it writes from release 1.5's block agree with flat timing within 0.8 ps at every corner (compare_views_06, runs/views_01.rst), where the hand-off's views read the input hold of ``drv_sq_ready`` 4.6 ps optimistic at SS. The release's hand-off keeps the views of its tag.

The tree stage and global route each repair setup a second time after their hold repair (commits a64ec22 and e2c913c), and the block's metal repair lists are empty, since their names belong to release 1.5's layout; the metal repair now moves a late SRAM clock buffer by rule (sram_rule_01). The fourteenth pass, one ``make signoff`` from a clean checkout of commit b234919, has the tree stage's second repair but not global route's (runs/route_22.rst). Its tree stage meets its margin (-1.0 ps, cts_45), and its global route misses its own (-4.1 ps against +25 ps, grt_27); the second repair there ends the same stage at +50.0 ps on a copy (grt_28). Its sign-off run (signoff_22) ends ``SIGNOFF PASS antbird_nvb: 28 passed`` with no metal repair, setup +26.3 ps at SS and hold +1.0 ps at FF, and the project's clock check passes at SS, FF and TT (checks_16). With the RC correlation open and the global route's margin missed, it is not signed off, and it has not been released.

The bench times the 12-cycle release of every held read, every APB access against its 6, 8 and 24 cycles, and the hold behind a Select All, keeps the rate with random mixes of local errors, and reaches the APB bridge's pending state; line and branch coverage are at 100%, and the mutant check still catches 26 of 30. The bench that reaches inside the design no longer counts an access offered at an edge where the bridge's reset is low as a capture.

Release 1.5
-----------

Release 1.5 is the commit tagged ``v1.5``, which records it. Its block lays out the RTL with six repairs: overflowed writes over more than one zone, or marked before a change of ZONE_SHIFT, hold every read of their namespace; clearing CONTROL.ENABLE stops a back-to-back capsule stream; CAPSULES_RECEIVED and CAPSULES_DISCARDED count at the port; Select All changes only the zones of the NVMe ZNS sets; and a waiting local error takes the completion builder's context read first. Paths from ``apb_clk`` into ``core_clk`` are bounded by 2000 ps, two core periods less a margin of 500 ps that the clock check measures. The die is the outline of RTL freeze (434.59 x 86.67 um), and the stage margins are -20, -5 and +25 ps, set before the pass.

The block was built in two steps (runs/route_21.rst):

- The thirteenth pass: ``make signoff`` from a clean checkout of commit cb6b006 with an empty build folder ran the flow through the ECO and finish (06:49 to 11:42 UTC). Its sign-off, signoff_19, ended ``SIGNOFF FAIL`` on the rtl check's register pairing in the completion builder, which passes with the recoded register listed under ``[[retimed]]`` (rtl_check_01), and on one corner spacing violation on M3 that the router had not reported. That block was not released.
- In a later session, in the same build folder at later commits, whose changes leave every input of synthesis to the ECO's second round as at cb6b006: the metal repair stage (commit 51f5716, metal_02, 15:15 to 15:41 UTC) drew again the two nets of the violation and moved the bank 3 SRAM's clock buffer one level up its subtree; ``make finish`` and ``make views`` followed (to 15:54).

``signoff run signoff/antbird_nvb.toml -j 11 --record`` on that block (signoff_21, at commit b53c98d, 15:46 to 16:32 UTC) ends ``SIGNOFF PASS antbird_nvb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, with the lock check run against the locked limits. ``signoff run signoff/antbird_nvb.toml --release -j 12`` on the same block (release_07, 16:32 to 17:16 UTC, at commit b5bf54c with signoff_21's figures in runs/signoff.csv) ends ``SIGNOFF PASS antbird_nvb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``; its lock and record checks pass.

``make checks`` ran beside signoff_21 (checks_15, 15:54 to 16:10): the project's clock check passes at SS, FF and TT (insertion 476.9 ps at SS, SRAMs within +31.7 ps, port registers within +24.2 ps), and so do utilization (58.0%), SLVT share (5.3%), the reset and scan shift simulations on the final netlist, the testbench that reaches inside the design and the views' read-back. Three checks fail and are open in ``signoff/pending``: the RC correlation of requirement 5 (72 of the route stage's 200 worst endpoints beyond 20 ps), the tree stage's margin of requirement 6 (-7.8 ps against -5 ps, cts_43), and the views against flat timing at SS (the early view 4.6 ps optimistic in the hold of ``drv_sq_ready``, against 4 ps). Requirements 5 and 6 are not met, so the block passes the sign-off command and is not signed off. ``make handoff`` gathered the block's databases (the routed one, both ECO rounds, the metal repair and the finished one), views and reports after the release run, in the checkout that built the block at commit b5bf54c; its manifest is runs/handoff_manifest.txt, which says clean.

Figures are in the README's table, each with its run. The setup margin at sign-off is 34.9 ps at SS, hold 2.9 ps at FF, and the worst clock pin slew 44.7 ps at TT against 60 ps.

The metal repair names cells and nets of this layout. ``make signoff`` from a clean checkout of ``v1.5`` runs every stage and then the metal repair with the same names; the flow has repeated its blocks at its fixed thread counts since the ninth pass, but release 1.5's block has not been rebuilt in one piece, and on a block that differs the stage stops on any name that it cannot find.

Release 1.4
-----------

Release 1.4 is the commit tagged ``v1.4``, which records it. Its block is the twelfth pass (runs/route_20.rst), built by one ``make signoff`` from a clean checkout of commit 4ac875e with an empty build folder (flow 16:18 to 18:14 UTC, sign-off to 18:32, the project's checks to 18:49). The RTL, constraints, floorplan and placement are those of release 1.3; the tree stage builds ``core_clk``'s trunk from the floorplan (three levels of splits to 8 taps, with repeaters in the first split's branches, a double-width, double-spacing rule on M6 and M7, balancing buffers, and SRAM clock buffers moved to the registers' mean), the layer values are refitted to the tenth pass's route (rc_fit_03), and the ECO repairs setup to 25 ps.

The sign-off run inside that command (signoff_17) failed only on the pending row ``antbird_nvb:slack``, left from the eleventh pass's setup miss, under which nothing failed any more; every timing item passed. The row was removed (commit b7b1a6e), and ``signoff run signoff/antbird_nvb.toml -j 12 --record`` on the same block (signoff_18, 18:51 to 19:09 UTC) ends ``SIGNOFF PASS antbird_nvb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, with the lock check run against the locked limits. ``signoff run signoff/antbird_nvb.toml --release -j 12`` on the same block (release_06, 19:13 to 19:30 UTC, at commit 6fb99a1 with signoff_18's figures in runs/signoff.csv) ends ``SIGNOFF PASS antbird_nvb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``; its lock and record checks pass.

``make checks`` ran inside ``make signoff``: the RC correlation is open, as listed in signoff/pending (18 of the 200 worst endpoints beyond 20 ps, the best of any pass); the stage margins failed against the margins of that checkout and pass against those derived from the pass itself (check_margins_01); every other check passes, the project's clock check at SS, FF and TT among them (insertion 489.5 ps, trunk slew 58.7 ps, port registers within 28.7 ps, clock pin slew 50.9 ps), with SLVT share 3.5%, utilization 57.4%, the reset and scan shift simulations on the final netlist, the testbench that reaches inside the design, the views' read-back, and the views against flat timing within 4 ps at all 58 sampled ports at every corner. The block passes the sign-off command and is not signed off. ``make handoff`` gathered the block's databases, views and reports after the release run, in the checkout that built the block, moved to the release's commit (which changes only project checks, scripts, the pending list and documents since 4ac875e); its manifest is runs/handoff_manifest.txt.

Figures are in the README's table, each with its run. The setup margin at sign-off is 33.5 ps at SS, hold 7.9 ps at FF, and the worst clock pin slew 50.9 ps at TT against 60 ps.

Release 1.3
-----------

Release 1.3 is the commit tagged ``v1.3``, which records it. Its block is the tenth pass (runs/route_16.rst), built by one ``make signoff`` from a clean checkout of commit 498e361 with an empty build folder (flow 02:43 to 04:47 UTC, sign-off to 05:06, the project's checks to 05:24). Its sign-off, ``signoff run signoff/antbird_nvb.toml -j 12 --record`` inside that command (signoff_14), ends ``SIGNOFF PASS antbird_nvb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, with the lock check run against the locked limits, and ``signoff run signoff/antbird_nvb.toml --release -j 12`` on the same block (release_05, 05:26 to 05:48 UTC, at commit a92afca with signoff_14's figures in runs/signoff.csv, beside a CI rehearsal) ends ``SIGNOFF PASS antbird_nvb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``; its lock and record checks pass. The RTL, constraints, floorplan and tree stage are those of release 1.2; the ECO changed: clock drivers and sinks move in its first round only (commit 286f606), and its routing takes new global routes for the changed nets while the untouched nets keep theirs (commits f40ffe8, 64cd3a5 and 80bfb81, runs/route_15.rst); the project's clock check now reports both corners (955de39).

The block is the one on which signoff_13 passed in the ninth pass, built there in two steps at two commits: the finished GDS has the same geometry and the netlist and parasitics are the same. So, unlike release 1.2, ``make signoff`` at the release's flow commit repeats the released block at the flow's thread counts. release_04, the release run on signoff_13's block (02:48 to 03:13), also ends SIGNOFF PASS, with the lock check not applicable in that checkout.

``make checks`` ran inside ``make signoff``: the RC correlation and the clock arrival check are open, as listed in signoff/pending, and every other check passes (stage margins, SLVT share 3.6%, utilization 58.0%, the reset and scan shift simulations on the final netlist, the testbench that reaches inside the design, the views' read-back, and the views against flat timing within 4 ps at all 58 sampled ports at every corner). The block passes the sign-off command and is not signed off. ``make check-clocks`` at commit a92afca, which runs both corners since commit 955de39, gave the clock arrival check's FF figures. ``make handoff`` gathered the block's databases, views and reports; after the release run, in the checkout that built the block, moved to commit a92afca (which changes only project checks, scripts and documents since 498e361); its manifest is runs/handoff_manifest.txt, which says clean.

Figures are in the README's table, each with its run. The setup margin at sign-off is 16.6 ps at SS, hold 7.3 ps at FF, and the worst clock pin slew 59.4 ps at TT against 60 ps, on the stray sink ``u_completion_builder.error_credit_result``, 66 um from its leaf driver, which the ECO's last round cannot act on.

After the tag, commit f992ffd adds to the ECO a rule that moves a trunk clock buffer to the centre of its leaves, turned off: on, it brought the project's clock check to 2 problems at SS and 3 at FF, but its block failed sign-off on that stray sink (signoff_15, runs/route_16.rst). With the rule off the ECO's edits are those of release 1.3; the block has not been rebuilt at that commit. Later commits replace the top of the tree with a trunk built at the tree stage and refit the layer values; the first pass with them (the eleventh, runs/route_19.rst) fails sign-off on setup by 20.0 ps at SS (signoff_16) and is not released.

Release 1.2
-----------

Release 1.2 is the commit tagged ``v1.2``, which records it. Its block is the eighth pass (runs/route_13.rst), and it passes the sign-off command: ``signoff run signoff/antbird_nvb.toml -j 12 --record`` at commit c78d185 (signoff_09) ends ``SIGNOFF PASS antbird_nvb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, and ``signoff run signoff/antbird_nvb.toml --release -j 12`` on the same block, at commit ec4d8de with signoff_09's figures recorded in runs/signoff.csv (release_03, 17:37 to 18:07 UTC), ends ``SIGNOFF PASS antbird_nvb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. The RTL, constraints and floorplan are those of release 1.1; the tree stage (commit 436c86f) and the ECO (commits ec0a508, 1867079 and a4099d9) changed.

The block was built in steps: ``make signoff`` from a clean checkout of commit 436c86f ran through detailed routing (route_13, flow start 10:28 UTC, route done at 11:25), and its ECO, taken at a later commit, stopped in the second round on RSZ-0074 (eco_28). The outputs of synthesis to detailed routing, with their content stamps, were then copied into the build folder of a clean checkout of commit a4099d9, where ``make finish views`` reran only the ECO's two rounds (eco_34 and eco_35, 15:58 to 17:04), fill, GDS and the views (17:04 to 17:12): no input of synthesis to detailed routing differs between 436c86f and a4099d9, and the stages rerun on content. ``make checks`` ran beside signoff_09 (17:14 to 17:34); the RC correlation and the clock arrival check are open, as listed in signoff/pending, and every other check passes, so the block is not signed off. ``make handoff`` gathered the block's databases, views and reports after the release run; its manifest is runs/handoff_manifest.txt, written at commit ec4d8de with this record's documents not yet committed, which is why it says modified.

Figures are in the README's table, each with its run. The setup margin at sign-off is 18.7 ps at SS, and hold 6.3 ps at FF.

The release's flow does not repeat this block. ``make signoff`` from a clean checkout of commit c78d185, in one piece (flow 17:14 to 19:34 UTC, sign-off to 19:56), gave a block whose sign-off, signoff_10, ends ``SIGNOFF FAIL antbird_nvb (not signed off): 25 passed; failed: slack, clocks``: hold -23.2 ps at FF on 86 endpoints and clock pin slew 61.7 ps at TT on 2 pins. Its detailed placement already differs slightly from the release block's, and its ECO's second round sized a leaf driver whose level-4 clock net the router then drew on M2 and M3 (runs/route_13.rst). Release 1.2 is therefore the block as built and passed by the sign-off command, with its databases and views in the hand-off, not a result that ``make signoff`` at its commit reproduces.

The ninth pass (runs/route_15.rst) changed how the ECO routes, twice, and was built from a clean checkout each time: signoff_11 (commit f40ffe8) failed on pin slew, and signoff_12 (commit 64cd3a5) on one clock pin, 90.5 ps at TT against 60 ps, with everything else passing. With commit 80bfb81, signoff_13 ends SIGNOFF PASS (27 passed) on a block built from a clean checkout; the project's checks, the release run and the hand-off were not run on it, so no later release has been made, and release 1.2 was then the block to take; release 1.3 above is that block, rebuilt by one ``make signoff``.

Release 1.1
-----------

Release 1.1 is the commit tagged ``v1.1``, which records it. It is release 1.0 with the two-round ECO (commits d21c19e and fe0b906), and its block passes the sign-off command: ``signoff run signoff/antbird_nvb.toml -j 10 --record`` (signoff_06) ends ``SIGNOFF PASS antbird_nvb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. The RTL, constraints, floorplan and every stage up to detailed routing are those of release 1.0.

The block is the sixth pass (runs/route_11.rst), built in an empty build folder as the steps of ``make signoff``, not as that one command: ``make route`` at commit 613daf1 (51 minutes, 21:49 to 22:40 UTC), ``make eco`` at fe0b906 (45 minutes, the rounds eco_12 and eco_13), ``make finish views`` (7 minutes), then the sign-off command (20 minutes) with ``make checks`` beside it (6 minutes). No input of synthesis to detailed routing differs between 613daf1 and fe0b906.

``signoff run signoff/antbird_nvb.toml --release -j 12`` on the same block, at commit 61ca437 with signoff_06's figures recorded in runs/signoff.csv, took 22 minutes (02:46 to 03:08 UTC) and ends ``SIGNOFF PASS antbird_nvb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``; the record check compares its figures with runs/signoff.csv and passes.

Figures are in the README's table, each with its run. Still open, in signoff/pending: the RC correlation of requirement 5 (57 of the 200 worst endpoints beyond 20 ps, up to 63.6 ps, route_11) and the project's clock arrival check (44 problems at SS on its own limits, which are tighter than the sign-off limits), so the block is not signed off. The setup margin at sign-off is 3.8 ps. Rebuilding is as for release 1.0 below, with ``make eco`` now two rounds. ``make handoff`` gathered the block's databases (the routed one, both ECO rounds and the finished one), views and reports; its manifest is runs/handoff_manifest.txt, written at commit 61ca437 with this record's documents not yet committed, which is why it says modified.

Release 1.0
-----------

Release 1.0 is commit f7c0e1f, tagged ``v1.0``. It holds the RTL frozen at commit cfa4bc3 (with the packed ``counter_ones`` of commit 2619f65), its testbench and reference model, the flow library, this block's setup, floorplan, clock and ECO files, the constraints of both modes, the sign-off configuration with the locked limits, and the documents. The block is not signed off.

Release run
~~~~~~~~~~~

The release pass (runs/route_10.rst) ran ``make signoff`` from a clean checkout of commit 35e2496 with an empty build folder. Commits a95abdf, 210abbd and f7c0e1f were pulled into that checkout during the run. They change only the ECO, the hand-off views and the project's checks, and no input of synthesis to detailed routing. The ECO stopped first on a script error, then completed on the second run, but its extraction read worse than the routed database, so the block was finished from the routed database without it (``make finish views FINISH_INPUT=build/antbird_nvb/7_route.odb``). The sign-off command and the project's checks then ran on that block.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
   * - synthesis to the routed, extracted database
     - 15:35
     - 94 min, detailed routing partly beside another run
   * - ECO, first run, stopped on STA-0574 (eco_05)
     - 17:09
     - 10 min
   * - ECO, second run (eco_06), not used
     - 17:34
     - 47 min
   * - finish from the routed database, and the views
     - 18:29
     - 19 min
   * - ``signoff run signoff/antbird_nvb.toml -j 7 --record`` (signoff_03)
     - 18:49
     - 60 min, beside the release run below
   * - ``signoff run signoff/antbird_nvb.toml --release -j 7``
     - 18:50
     - 73 min
   * - ``make checks``
     - 19:49
     - 39 min, beside the release run

A single ``make signoff`` with one ECO run therefore takes about four hours, within one session.

Verdicts
~~~~~~~~

signoff_03 gives ``SIGNOFF OPEN antbird_nvb (not signed off): 25 passed; open: slack, clocks, electrical``. The release run gives ``SIGNOFF FAIL antbird_nvb (not signed off): 26 passed; failed: slack, clocks, electrical``, since nothing may be open under the release bars.

Passed in signoff_03: lock, size, structure, design, placement, crossings, equiv, lvs, grid, parasitics, corners, bench, coverage, power, macros, ir, exceptions, constrained, sdc, gatesim, routing, drc, mutants, rtl and goals. Not applicable: frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults and record.

What stays open
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - hold at FF
     - -3.8 ps on 2 of 31,218 endpoints, in func and shift
     - signoff_03
   * - port register skew at SS
     - 65.1 ps against 62.5 ps, 11 of 776 registers
     - signoff_03
   * - clock pin slew at TT
     - 100.3 ps against 60 ps, 42 of 14,852 pins
     - signoff_03
   * - pin slew at SS
     - 366 ps against 320 ps, 79 pins
     - signoff_03
   * - layer RC correlation (requirement 5)
     - 39 of the 200 worst endpoints beyond 20 ps, up to 52.9 ps
     - route_10
   * - clock arrival, the project's check
     - insertion up to 625.0 ps against 500 ps, port registers up to +69.1 ps against 30 ps, SRAM clock pins up to +122.0 ps against 50 ps
     - check_clocks_03
   * - ECO
     - completes with zero router violations, but reads -55.4 ps setup and -30.4 ps hold once extracted
     - eco_06
   * - hand-off views against flat timing
     - input hold of ``drv_sq_ready`` at FF 8.7 ps optimistic in the early view, every other sampled slack within 4 ps
     - compare_views_04

The project's checks of utilization, SLVT share, stage margins, the reset and scan shift simulations, the testbench that reaches inside the design and the views' read-back pass on the release block. The three stage margins of requirement 6 are met in the release pass (-17.1 ps against -18 ps, -1.8 ps against -3 ps, +17.8 ps against +10 ps). Because requirement 5 is not met in the same run, the exit criterion of both in one signed-off run is not reached. signoff/pending gives each open row with its cause.

Hand-off
~~~~~~~~

``make handoff`` gathers the routed and finished databases, the views, the stage and sign-off reports into ``build/handoff`` with a manifest of sizes and SHA-256 sums. The manifest of the release 1.0 block, written by scripts/handoff.sh, was runs/handoff_manifest.txt until release 1.1 replaced it (the earlier one is in the history of that file). The databases, GDS, SPEF and netlists are not kept in the repository, and the same commit rebuilds them.

Rebuilding
~~~~~~~~~~

From a clean checkout of ``v1.0`` on the team's ASAP7 machine::

    make signoff
    make finish views FINISH_INPUT=build/antbird_nvb/7_route.odb
    signoff run signoff/antbird_nvb.toml --record
    make checks FINISH_INPUT=build/antbird_nvb/7_route.odb

``make signoff`` builds every stage, the ECO included, and runs the sign-off command and the checks on the block finished from the ECO. The second line finishes the block from the routed database instead, as the release did, and the last two lines repeat the sign-off run and the project's checks on it. The clock tree stage is not exactly repeatable, so a rebuild gives figures close to these but not equal to them.
