Third pass through the flow
===========================

Runs place_08 to route_03 took the packed-array RTL of commit 2619f65 from an empty build folder through the flow as far as detailed routing, which was stopped in its third pass. Placement ran at commit 644e39b and the later stages at 9335ac3, which differs from the second pass (runs/route_02.rst) in two ways:

- The tree stage gives each SRAM clock pin a clock buffer of its own (BUFx8, 3 um outside the macro's pin edge), driven from the nearest leaf of the register tree, before timing repair. In the second pass the ECO added these buffers, after routing.
- Detailed routing runs on 12 threads in place of 8, since nothing else of the flow runs beside it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other figures
   * - place_08
     - detailed placement
     - +60.5 (ideal clocks)
     - not run
     - 76,142 cells after repair, 3.1% SLVT, 55% design utilization
   * - cts_10
     - clock tree and repair
     - -22.9
     - -41.4
     - 6,649 delay cells, core setup skew 435 ps, hold TNS -0.90 ns
   * - grt_07
     - global route and repair
     - -15.6 (one endpoint)
     - +3.9
     - overflow 0, 4.0% SLVT, 59% design utilization, 1,003 mm of global route
   * - route_03
     - detailed route, 12 threads
     - not reached
     - not reached
     - 35,155 and 6,782 violations after the first two passes (48 and 68 minutes, 37.6 GB peak), 5,606 at 70% of the third, stopped

Synthesis of the packed-array RTL gives 67,857 cells (68,422 before), and placement ends 10 ps better than place_07, at +60.5 ps against the 80 ps target. The SRAM clock buffers in the tree stage were also tried on the database of place_07 (run cts_11): setup after repair came to -43.7 ps against -50.6 ps in cts_07, with the same hold, so of the 28 ps between cts_07 and cts_10 about 7 come from the buffers and the rest from the new netlist.

The worst setup paths at the tree stage end on clock-gate enables and on registers behind other gates, as in the second pass::

    0* | ... | -246.031 | -170651.9 | -1493.1 | 289 | u_range_tracker.u_gate_release.u_cell/ENA

Register clock arrivals after the tree (SS, placement estimate, 14,717 registers on ``core_clk``): mean 593 ps, 448 to 727 ps, 541 to 655 ps between the 5th and 95th percentiles. The setup skew that the stage reports, 435 ps, is from an ungated register (684 ps) to the clock pin of the zone serializer's result gate (274 ps).

Clock gate split (trial)
------------------------

The gates are the cause of both the enable misses and most of the hold repair. Flat synthesis gives one clock gate to each enable, and the placer spreads a gate's registers along the strip: of the 327 gates, the parser's queue gate drives 615 registers over 165 um, the translator's command gate 385 over 305 um, and each range tracker entry's gates about 50 registers over 110 to 124 um. The tree builder builds a deep tree below each such gate and delays the gates' inputs to balance, so a gate's clock pin arrives 250 to 400 ps before its registers do; its enable path loses that time, and registers on different gates' branches are left tens of ps apart, which hold repair then pays for.

Run cts_12 repeated cts_10 with one step added ahead of the tree builder: every gate whose registers spread wider than 40 um in x is split into one gate for each 40 um stretch, placed at the centre of its registers, with the copies sharing the enable and test inputs. 51 gates were split and 109 copies added::

    cts: 51 clock gates split, 109 copies added
    cts: worst setup slack -0.9 ps against a target of 40 ps: not met
    cts: worst hold slack 1.9 ps, 5447 delay cells

.. list-table::
   :header-rows: 1

   * - Figure (SS, placement estimate, after the tree stage)
     - cts_10
     - cts_12, 40 um
     - cts_13, 20 um
   * - gates split, copies added
     - none
     - 51, 109
     - 143, 282
   * - worst setup slack
     - -22.9 ps
     - -0.9 ps
     - +14.5 ps
   * - worst hold slack at FF
     - -41.4 ps
     - +1.9 ps
     - +1.9 ps
   * - delay cells
     - 6,649
     - 5,447
     - 5,042
   * - core setup skew (report_clock_skew)
     - 435 ps
     - 335 ps
     - 312 ps
   * - register clock arrival, mean
     - 593 ps
     - 493 ps
     - 487 ps
   * - register clock arrival, 5th to 95th percentile
     - 541 to 655 ps
     - 449 to 534 ps
     - 455 to 522 ps
   * - latest register clock arrival
     - 727 ps
     - 607 ps
     - 590 ps
   * - design area with macros
     - 20,713 um2
     - 20,697 um2
     - 20,866 um2

Run cts_13 repeated cts_12 with 20 um stretches.

Global route on that tree (run grt_08) came out at +11.2 ps setup and +9.8 ps hold with no overflow, against -15.6 and +3.9 ps in grt_07. The rtl and crossings checks were run alone on the database of grt_08 (runs rtl_04 and crossings_02, with a copy of the configuration that names that database), and both pass::

    PASS  crossings    5 of 5 items passed, 121 s
    PASS  rtl          7 of 7 items passed, 1109 s

The split is now part of the tree stage, at 20 um (``clock_gate_split_um`` in the block's clock file), from run cts_13. It came too late for this pass, whose route had started, so the block of this pass has the unsplit tree of cts_10; no block with split gates has yet been routed, and the rtl and crossings checks have been run only on the 40 um split of grt_08. Global route on the 20 um tree (run grt_09) came out at +14.4 ps setup and +10.0 ps hold, with no overflow and 3.6% SLVT.

Names
-----

The first attempt at rtl_04 stopped before any comparison, because the tree stage named each SRAM clock buffer's output net after the buffer itself, and a Verilog reader refuses a net and a cell of one name::

    ERROR: Cannot add cell `\clock_macro_buffer_1' because a signal with the same name was already created

The finish stage renames such nets before it writes the netlist (it already did so for the scan enable tree), so a finished block is not affected, but a stage's database read directly, as in these trials, is. The tree stage now names those nets apart (``clock_macro_buffer_N_net``); the copy of the database of grt_08 that rtl_04 and crossings_02 read had its ten nets renamed so.

Layer fit
---------

The per-layer fit (``make layer-rc``: scripts/layer_rc_nets.tcl, then scripts/fit_layer_rc.py) had never run, since it needs a routed database with its extraction. To see it work end to end before then, run rc_fit_00 gave it the database of grt_08 with the global-route estimate written as SPEF (``estimate_parasitics -global_routing -spef_file``) in the place of extraction, and with the script's filter for detailed-routed nets taken out in a scratch copy. It wrote 81,408 nets, 2,596 of them clock nets, and fitted back capacitances near those that made the estimate::

    # layer share_pct resistance_kohm_um capacitance_ff_um
    M2 31.1 6.72353e-02 1.66501e-01
    M3 24.4 5.00782e-02 1.49839e-01
    M4 21.9 2.13720e-02 1.89719e-01
    M5 4.1 2.65002e-02 1.69308e-01
    M6 18.3 1.32653e-02 1.76330e-01

Capacitance came back within 0.2% on M4 and M6, 1.3% on M5, 3% on M3 and 10% on M2, against the setup file's values. Resistance came back higher (M2 0.067 against 0.046 kohm/um), since the estimate's via resistance is folded into the layers'. This shows that the scripts run and read what they should; it is not the fit to extraction, which still waits for a routed block. Fed an extraction in which no net has resistance, which is what the estimate alone gave before the SPEF was written, the fit now stops with its own complaint (``make checks-fail``, case layer_rc_unextracted).

Detailed route
--------------

The route ran on 12 threads and was as slow to converge as route_02 on 8. The first pass took 48 minutes in place of 58, the second 68 in place of 86, and the counts were close to route_02's::

    [INFO DRT-0199]   Number of violations = 35155.
    [INFO DRT-0199]   Number of violations = 6782.

The third pass stood at 5,606 violations at 70% after 38 minutes. Route_01 had needed eight passes; at this rate the route would not have ended in time for the ECO, the finish stage and a sign-off run within the session, so it was stopped, and its cores were given to the trial below. There is therefore no routed block of the packed-array RTL, and signoff_01 stays the latest full sign-off run.

The router's own table shows where the violations are. After the first pass, 20,000 of the 35,155 are on M2, the layer of the cells' pins, and most of the rest on M3 and M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      232    849      0   2362      0   1374      0     99      0    146      0      6
    Recheck             25   4326      0   2687      0    580      0    115      0     42      0      1
    Short                0   3581    120    598     27   1221     34     94     21    199      1      1
    eolKeepOut           0   9976      0   1420      0   1373      0    111      0     57      0      3

After the second pass M2 still holds 3,300 of the 6,782 (1,914 end-of-line keep-outs), M3 about 1,400 and M4 about 1,200. Global routing had left M2 at 47% of its tracks and M3 at 39%, while M5 carried 9% and M7 under 1%::

    M2              732883        342169           46.69%             0 /  0 /  0
    M3             1015418        390910           38.50%             0 /  0 /  0
    M4              879526        362858           41.26%             0 /  0 /  0
    M5              828095         71078            8.58%             0 /  0 /  0
    M6              786698        298728           37.97%             0 /  0 /  0
    M7              616094          2687            0.44%             0 /  0 /  0

So the global router's choice of layers, with only a quarter of M2 and M3 held back, crowds the pin layer, and the detailed router spends its passes there.

Layer adjustment trial
----------------------

Run grt_10 repeated the global route stage of grt_07, from the same tree (cts_10), with half of M2 and 40% of M3 held back from the global router in place of a quarter each; the other layers kept their values. Demand moved off the pin layers and up::

    M2              486216        254752           52.39%             0 /  0 /  0
    M3              777132        357323           45.98%             0 /  0 /  0
    M4              879526        402927           45.81%             0 /  0 /  0
    M5              828095        116106           14.02%             0 /  0 /  0
    M6              786698        344684           43.81%             0 /  0 /  0
    M7              616094          5391            0.88%             0 /  0 /  0

M2 demand fell by a quarter (342,169 to 254,752) and M3 by 9%, while M5 rose from 71,078 to 116,106, for 1% more wire (1,013 mm). There was no overflow. Setup after repair came to -22.6 ps and hold to +1.9 ps, against -15.6 and +3.9 ps in grt_07.

Run route_04 then ran the first pass of detailed routing on it, alone on 12 threads as route_03 was::

    [INFO DRT-0199]   Number of violations = 28579.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Recheck             29   4322      0   2544      0    656      0    149      0     72      0      3
    Short                0   1847     50    242     23   1266     46    183     24    299      7      6
    eolKeepOut           0   7827      0    739      0   1304      0    153      0     51      0     12

The first pass ended with 28,579 violations in 42 minutes, against 35,155 in 48 minutes in route_03: 19% fewer violations and 12% less time. The M2 violations fell from 20,641 to 15,836, shorts on M2 by half, while M4 to M6 gained a little. The run was stopped after its first pass, as planned, so whether the later passes converge faster is not known, and the setup slack at global route is 7 ps worse. The setup file keeps a quarter on M2 and M3 until a full route with the new values has been run; the values of grt_10 are the next pass's first candidate.
