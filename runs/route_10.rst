Release pass (route_10)
=======================

Runs place_12 to signoff_03 are the release pass. ``make signoff`` started from a clean checkout at commit 35e2496, in a clone with an empty build folder, at 15:35 UTC. While it ran, the ECO was changed to route the whole block from its guides (commits a95abdf and 210abbd, below), and those commits were pulled into the clone before its ECO stage. No input of synthesis to detailed routing differs between 35e2496 and 210abbd. The ECO stage first stopped on a script error (eco_05), so the rest of ``make signoff`` after detailed routing (ECO, finish, views, the sign-off command and the project's checks) was run again as the same commands without the clean.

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
     - 8 min
   * - place_12
     - placement and repair
     - -17.1, margin -18
     - not run
     - 3.4% SLVT
     - 7 min
   * - cts_16
     - clock tree and repair
     - -1.8, margin -3
     - +4.2
     - 143 gates split into 282 copies, 5,009 delay cells, 3.6% SLVT
     - 13 min
   * - grt_13
     - global route and repair
     - +17.8, margin 10
     - +9.7
     - overflow 0, 92 hold buffers, 3.9% SLVT, 21,022 um2 (60%)
     - 23 min
   * - route_10
     - detailed route, 12 threads, and extraction
     - +9.0 extracted
     - -3.8 extracted
     - 0 violations after eight passes (22,784, 3,008, 1,808, 39, 7, 6, 6, 0), 17.3 GB peak
     - 42 min

Placement and the tree give the same worst slack as the fifth pass (place_11 and cts_15), but the tree stage is not exactly repeatable: its cell counts differ by a few cells between the two passes, and global route then reads +17.8 ps against +11.0 ps. Detailed routing took 31 minutes, 9 more than route_09, because it shared the machine with eco_03 for its first half.

The stage margins are those now written under checks in the setup file, derived from the fifth pass (place_11, cts_15 and grt_12 against route_09). The slack rose by 28.9 ps from placement to the routed extraction there, by 13.6 ps from the tree and by 0.8 ps from global route, and each margin keeps 10 ps of that rise back. The repairs still aim at 45, 10 and 30 ps, which they do not reach. In this pass the rise was 26.1 ps from placement, 10.8 ps from the tree and -8.8 ps from global route.

Layer RC
--------

Of the 200 worst setup endpoints, 39 differ by more than 20 ps between the global-route estimate and extraction (mean +11.3 ps, the estimate pessimistic). The worst are the enables of the command translator's bus clock gate and its split copies, up to +52.9 ps::

    u_command_translator.u_gate_bus.u_cell/ENA         37.2  88.1  50.9
    u_command_translator.u_gate_bus.u_cell_split2/ENA  53.5 106.0  52.5
    u_command_translator.u_gate_bus.u_cell_split3/ENA  54.2 107.1  52.9

At a clock gate's enable the required time follows the gate's own clock arrival, so the difference there includes the estimate of the clock nets, not only of the data path. Requirement 5 is not met.

ECO
---

The ECO of the fifth pass never completed. eco_02 stopped twice on DRT-1231 and then stalled. eco_03 (commit f5c7e31) made the same edits on route_09 (26 clock drivers sized up, 902 nets changed, 479 cells new or resized), and its route stopped on DRT-1231 at ``u_range_tracker.g_entry[12].u_entry.end_lba[25]/D`` as eco_02's had, at 7,059 violations. It then removed every signal wire and routed the block again in the same session. The passes read 30,082, 10,239, 8,934 and 7,094 violations, then exactly 7,059 for 14 passes in a row, each taking under a second. That is the count at which the first attempt stopped, so the router kept the stopped pass's markers, found nothing to route under them, and would never have cleared them. The real violations had fallen to about 35 after four passes. The run was stopped by hand.

In the router's worker, DRT-1231 is raised for a pin that the worker must connect when none of the pin's access points lies inside the worker's routing box. Pin access itself found an access point for every pin (``#stdCellPinNoAp = 0``). A pin that stops the ECO's first route was each time on a cell that the ECO had not touched.

The ECO now removes every signal wire after its edits and routes the block once from the guides, at the route stage's 12 threads (commit a95abdf). Guides of the untouched nets are those of the route stage. In that commit the route's arguments were passed in braces, so the pass limit reached the router as the text ``$drt_end_iteration`` and the call stopped at once on STA-0574, in eco_04 on route_09 and in eco_05, the release pass's first ECO. Commit 210abbd passes them as a list.

Run eco_06 (commit 210abbd) completed on route_10's database, the first ECO of the project to do so. It took 15 clock drivers one size up, then 6 and 4 more, repaired 87 slew violations with 139 buffers on 86 nets and 9 resized cells, and inserted 256 hold buffers for 255 endpoints, 777 nets changed and 419 cells new or resized in all. The route from the guides reached zero violations after eight passes (22,917, 2,879, 1,806, 54, 5, 4, 4, 0) in 35 minutes at 12 threads, 19.0 GB peak. Its extraction reads worse than the database it started from::

    eco: extracted setup slack 9.0 ps, hold slack -3.8 ps before repair
    eco: extracted setup slack -55.4 ps (was 9.0), hold slack -30.4 ps (was -3.8)

Both worst paths run through cells that the ECO inserted. The worst setup path, from ``u_zone_serializer.result_first_lba[16]`` to ``u_range_tracker.waiting_hit[2]``, passes the slew buffer ``wire9922`` and then the hold buffer ``hold9962`` (HB4xp67, 222 ps at 148 ps of output slew). The worst hold path, from ``u_zone_serializer.zone_read_state[0]`` to ``wd_in[56]`` of ``u_zone_serializer.u_bank3_ram``, is 30.4 ps short through the slew buffers ``load_slew9949`` and ``wire9948``. None of the four is in route_10's netlist. The repairs read the route's extraction, which holds no parasitics for the nets that they create or split, so every such net was timed as if it had no wire. Hold buffers then went onto paths whose setup room existed only without those wires, and slew buffers sped up paths into the SRAM inputs with no hold check against their real wires. The fix is to time the nets that the repair makes with an estimate while the others keep their extraction, and to repair once more on the ECO's own extraction. Neither has been run.

The release block is therefore route_10's database finished without the ECO, as signoff_01 and signoff_02 were (``make finish views FINISH_INPUT=build/antbird_nvb/7_route.odb``, commit f7c0e1f). The ECO's database stays in the build folder and is not signed off.

Sign-off
--------

Run signoff_03 is ``signoff run signoff/antbird_nvb.toml -j 7 --record`` on the release block, from the release checkout, so the lock comparison ran and passed. It took 60 minutes beside the release run ``--release``. Its verdict::

    SIGNOFF OPEN antbird_nvb (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run gives ``SIGNOFF FAIL`` with 26 checks passed (record is counted there) and the same three failed.

::

    fail hold/func/FF: -0.003782 ns (at least 0), u_command_translator.bus_data[104]$_DFF_P_/QN to u_capsule_parser.tracker_credits[1]$_DFF_P_/SI; 2 of 31218 endpoints miss, by 0.004292 ns in all
    fail port_skew/func/SS/core_clk: 0.065141 ns (at most 0.0625), u_completion_builder.pin_cid[4]$_DFF_P_/CLK at 0.5322, mean 0.4671; 11 of 776 port registers over
    fail slew/func/TT: 100.3 ps (at most 60), u_range_tracker.table_marking$_DFF_P_/CLK; 42 of 14852 pins over
    fail slew/func/SS: 79 pins over; worst _097155_/B 0.366 ns (at most 0.32), _097154_/Y 0.3618 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_02 (route_09, no ECO)
     - signoff_03 (route_10, no ECO)
   * - setup at SS
     - +11.8 ps
     - +9.0 ps
   * - hold at SS, TT, FF
     - +9.4, +5.2, -1.9 ps (7 endpoints)
     - +10.5, +5.9, -3.8 ps (2 endpoints)
   * - port register skew at SS, TT, FF
     - 62.3, 59.1, 54.8 ps
     - 65.1, 61.4, 57.1 ps
   * - clock pin slew at TT
     - 94.7 ps, 50 pins over
     - 100.3 ps, 42 pins over
   * - pin slew at SS
     - 370.6 ps, 97 pins over
     - 366 ps, 79 pins over
   * - static drop
     - 2.13% VDD, 2.10% VSS
     - 2.13%
   * - power
     - 66.1 mW
     - 66.1 mW

Port register skew at SS had passed by 0.2 ps in signoff_02 and now misses by 2.6 ps, on the completion builder's ``pin_cid`` registers, which sit at the west end of the strip on the latest branch of the tree. The ECO's clock leaf sizing, which is not in this block, does not move these arrivals.

Project checks
--------------

``make checks`` on the release block: stage margins pass (-17.1, -1.8 and +17.8 ps against -18, -3 and +10 ps), SLVT 3.7% against 35% passes, the reset simulation passes (503 core cycles, 8 control outputs known from cycle 24), and the scan shift simulation passes through all nine chains of the final netlist. RC correlation fails with 39 problems, and the clock arrival check (check_clocks_03) fails with 157 problems at SS: core_clk insertion up to 625.0 ps against 500 ps (mean 503.0 ps), port registers up to +69.1 ps from the mean against 30 ps, and SRAM clock pins up to +122.0 ps against 50 ps. The testbench that reaches inside the design passes every run (``make bench-internal``), utilization is 59.5% against 65%, and the read-back of every view passes (check_views_04, with the GDS matching the abstract's outline). The comparison of the early and late views with flat timing (compare_views_04) passes at SS and TT and fails at FF on one of 116 slacks, the input hold of ``drv_sq_ready``, 49.0 ps in the view against 40.3 ps flat::

    compare views: ok at ss, 58 ports within 4.0 ps
    compare views: ok at tt, 58 ports within 4.0 ps
    compare views: FAIL ff drv_sq_ready: hold slack 49.0 ps in the model against 40.3 ps flat, +8.7 ps apart

The checks took 39 minutes, beside the release run.
