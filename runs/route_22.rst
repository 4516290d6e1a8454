route_22: the fourteenth pass, with the tree stage's second setup repair
=========================================================================

The fourteenth pass is one ``make signoff`` from a clean checkout of commit b234919 with an empty build folder (flow from 20:24 UTC, 4 threads, detailed routing at 12). Against the thirteenth pass (runs/route_21.rst) it changes three things:

- The tree stage repairs setup a second time after its hold repair and legalization (commit a64ec22), as cts_44 tried on a copy.
- The block's metal repair lists are empty, since their names belong to release 1.5's layout.
- The views stage rewrites the SDF that folds the derates (commit 58f864d, runs/views_01.rst).

The RTL, constraints, floorplan and every other stage are the thirteenth pass's, and synthesis and placement repeat it: 69,440 cells, and place_24 ends at -3.7 ps as place_23 did.

Stages
------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
   * - place_24
     - -3.7
     - -
     - equal to place_23
   * - cts_45
     - -1.0
     - +7.7
     - 1,514 delay cells; the first setup repair ends at -2.4 ps, the second repairs 14 endpoints to +0.3 ps, and legalization leaves -1.0 ps, as in cts_44
   * - grt_27
     - -4.1
     - +9.7
     - overflow 0; the setup repair ends at +44.2 ps, and the hold repair (356 buffers) and its incremental route leave -4.1 ps
   * - route_22
     - +18.2
     - 0.0
     - 0 violations after 6 passes, 34.4 minutes at 12 threads beside the project's trials, extracted

Stage margins
-------------

Requirement 6's margins are -20, -5 and +25 ps. Placement (-3.7 ps) and the tree stage (-1.0 ps) meet theirs, which the tree stage had missed in the thirteenth pass at -7.8 ps. Global route misses its own by 29.1 ps. Its worst path runs from ``u_zone_serializer.result_class[2]`` to ``u_range_tracker.waiting_hit[8]``, and its second cell is a hold buffer that the stage's hold repair put behind the launching register::

     1    0.7   27.9   90.8  564.4 ^ u_zone_serializer.result_class[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1    1.4   47.9   94.4  658.8 ^ hold6237/Y (HB4xp67_ASAP7_75t_R)
                              -4.1   slack (VIOLATED)

The stage's margin rests on the twelfth pass's change from global route to extraction, -23.2 ps. In this pass extraction reads 22.3 ps better than global route instead (route_22 at +18.2 ps against grt_27 at -4.1 ps), so the miss at global route did not carry into the routed block.

The same second repair at global route, after the hold repair and its incremental route, was run on this pass's tree stage database in a copy of the stage (grt_28, commit e2c913c): it repairs 6 endpoints and ends at +50.0 ps with hold at +9.7 ps and no overflow, inside the margin. It is in the flow from that commit and has not been through a whole pass.

ECO and metal repair
--------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Edits
   * - eco_55
     - +18.2 to +29.1
     - 0.0 to +0.5
     - 15 clock drivers sized for slew, 3 leaf drivers for port skew (+27.7 to +20.0 ps), 152 slew buffers, 2 setup endpoints, 96 hold buffers; 612 nets routed on new guides, 0 violations after 6 passes in 35.0 minutes
   * - eco_56
     - +29.1 to +26.3
     - +0.5 to +1.0
     - 2 clock drivers sized, 29 slew buffers, 33 hold buffers; 132 nets on new guides, 0 violations after 5 passes in 28.5 minutes
   * - metal_03
     - +26.3
     - +1.0
     - nothing named, the ECO's database kept

The ECO's SRAM, stray sink, leaf and trunk rules made no edit. The metal repair at this pass's commit has no SRAM rule; the rule of the present flow, run on eco_56's database up to its choice (sram_rule_02), is given below.

The SRAM rule of the metal repair (commit 64ceebf onwards), run on eco_56's database with its 40 ps up to its choice (sram_rule_02), finds the latest SRAM clock pin, clock_macro_buffer_1's, at +34.2 ps after the registers' late mean at SS and moves nothing, so the present flow's metal repair leaves this block as metal_03 did::

    metal repair: 10 SRAM clock buffers checked against 40 ps, the latest clock_macro_buffer_1 at +34.2 ps
    metal repair: nothing to change, the ECO's database is kept

Sign-off
--------

Once the finish stage was done (00:52 UTC, 4 h 28 min after the start), ``make signoff`` was stopped, and ``signoff run signoff/antbird_nvb.toml -j 11 --record`` (signoff_22, 00:53 to 01:37) and then ``make views`` and ``make checks`` (checks_16) were run beside each other by hand in the same checkout, to save the time of running them one after the other::

    SIGNOFF PASS antbird_nvb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup (ps)
     - +26.3
     - +219.5
     - +316.9
   * - Hold (ps)
     - +17.4
     - +12.9
     - +1.0

The worst port register skew is 21.4 ps, clock pin slew 44.7 ps at TT, static IR drop 2.14%, power 68.2 mW at TT, and the router and DRC report 0 violations, with no metal repair.

The project's checks at commit b234919 (checks_16): the clock check passes at SS, FF and TT (insertion 482.2 ps at SS, SRAMs within +35.5 ps, port registers within -21.4 ps, clock pin slew 44.7 ps), and so do the SLVT share (5.2%), utilization (58.0%), the reset and scan shift simulations on the final netlist, the views' read-back, and the views against flat timing within 4 ps at all 58 sampled ports at every corner. The RC correlation is open, 22 of the route's 200 worst endpoints by estimate beyond 20 ps, and the stage margins fail at global route (-4.1 ps against +25 ps). The block is not signed off, and it is not released.
