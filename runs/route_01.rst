First routed block and full sign-off run
========================================

Runs place_06 to signoff_01 took commit cfa4bc3 (RTL unchanged since 921e60c) through the whole flow at eight threads, and the finished block through `signoff run signoff/antbird_nvb.toml` in both modes and at every corner. Against place_05 the flow adds a buffer at every output pin, moves the 178 buffers that drive constant outputs from beside their tie cells to their pins, and bounds ``scan_en`` by the shift period into every flop and clock gate in its own reading of the func constraints.

Stages
------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other figures
   * - place_06
     - detailed placement
     - +50.3 (ideal clocks)
     - not run
     - 76,414 cells after repair, 2.3% SLVT
   * - cts_05
     - clock tree and repair
     - -31.3
     - -39.7
     - 7,296 delay cells, core setup skew 474 ps
   * - grt_05
     - global route and repair
     - -0.2
     - -29.0
     - overflow 0, 5.7% SLVT, 59% design utilization
   * - route_01
     - detailed route and extraction
     - -58.8
     - -24.6
     - 0 violations after 8 passes, 2 h 26 min and 34 GB at eight threads
   * - eco_01
     - ECO on the routed database
     - not reached
     - not reached
     - stopped at DRT-1231
   * - finish_01
     - fill, GDS, views
     -
     -
     - 59.2% utilization without fill, 4,340 taps

The output slew fix worked. The fab_rsp_tdata buffers that reached 720 ps after grt_04 are gone, and the global route stage leaves three pins over the 320 ps limit, the worst at 338 ps. The setup miss of grt_04 on ``scan_en`` into the clock gates' test pins is gone too.

The route converged from 35,871 violations after the first pass to none after the eighth::

    [INFO DRT-0199]   Number of violations = 35871.
    [INFO DRT-0199]   Number of violations = 127.
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 violations, extracted setup slack -58.8 ps, hold slack -24.6 ps
    route: 200 worst endpoints, estimate and extraction differ by up to 401.5 ps

The ECO repaired setup on 16 endpoints and hold with 2 buffers and 31 delay cells at launching registers, and then its detailed route stopped on a net it had not touched::

    [ERROR DRT-1231] Pin u_range_tracker.g_group\[7\].u_group.g_tag\[9\].stored_zone\[8\]$_DFF_P_/SI does not have access point

The block was therefore finished from the route stage's database, without the ECO. Destroying the wires of such nets as well and routing again is the known cure, and it has not been tried.

Sign-off
--------

Run signoff_01 read the final database, its GDS and the synthesized netlist, in 20 minutes at twelve jobs. The verdict was FAIL, and every check that failed for a reason of its own is now a row of signoff/pending with its figure. The remaining failures were rows of signoff/pending that no longer failed and have been removed. Lines from the run::

    figures: synth_cells=68412 die_area_um2=37666 core_area_um2=35433 cell_area_um2=12811 wire_length_um=8.4535e+05 power_mw=65.101 period_ns=1.25 setup_slack_ns=-0.058756 hold_slack_ns=-0.032634
    fail setup/func/SS | -0.058756 ns (at least 0), u_apb_bridge.access_address[3]$_DFF_P_/QN to u_control_registers.access_read_data[28]$_DFF_P_/D; 16 of 30936 endpoints miss
    fail hold/func/FF | -0.024598 ns (at least 0), u_control_registers.namespace_fabric_nsid[31]$_DFF_P_/QN to u_capsule_parser.q_namespace_match[0]$_DFF_P_/D; 29 of 30936 endpoints miss
    fail port_skew/func/SS/core_clk | 0.13417 ns (at most 0.0625) ... 501 of 776 port registers over

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Pass
     - lock, size, design, bench, coverage (99.0% lines, 98.9% branches), mutants (26 of 30, 17 of 20), goals, gatesim, equiv, placement, macros, grid, routing (0 violations, 845 mm of wire), antenna, power (65.1 mW), ir (1.11%, 7.8 mV), drc (0 violations), lvs, corners, parasitics, sdc, constrained, exceptions
   * - Open
     - slack, clocks, electrical, rtl, structure, crossings

The structure check's 178 constant outputs and 55 unread inputs are fields that the interface fixes or leaves unread (SQHD, the upper SQID byte, the phase bit and the upper half of a response capsule, its one-beat tlast and header, the APB byte address bits, the drive's SQHD, SQID and phase bits, and the reserved capsule header bits). With them listed under [[allow]], run structure_01 (`signoff run --only structure`) passes.

Setup misses only at SS, on the 1,250 ps bound from apb_clk into the control registers' read data, where hold cells inserted for core-domain paths share the read mux. Hold misses by up to 32.6 ps, on scan inputs into SI pins at SS and TT and on configuration registers into the parser's namespace match at FF. The configuration registers hang from a clock gate whose branch arrives 146 ps before the ungated registers, and the match registers' other inputs come from the fabric port, so hold repair could not delay them at the endpoint.

Project checks on finish_01
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization
     - pass, 59.2% against 65%
   * - SLVT share
     - pass, 5.6% against 35%
   * - stage margins
     - fail: placement +50.3 ps (target 80), clock tree -31.3 ps (40), global route -0.2 ps (20)
   * - RC correlation
     - fail: 53 of 200 endpoints beyond 20 ps, up to 401.5 ps at the configuration clock gate's enable
   * - clock arrival
     - fail at SS: 778 problems, port registers up to 91 ps and SRAM clock pins up to 68 ps from the mean; FF not run, since the check stops at the first corner that fails
   * - reset simulation
     - pass (run sim_reset_01): 503 core cycles on the final netlist, and the eight control outputs are known from cycle 24
   * - scan shift simulation
     - started on this netlist, result not kept

Clock gate balancing trial
--------------------------

Run cts_06 repeated the clock tree stage of this pass with buffers placed ahead of each clock gate whose registers arrived more than 20 ps before the ungated ones (164 buffers in three rounds). The core setup skew fell from 474 to 345 ps and the hold TNS at FF from -2.80 to -1.45 ns, but setup after repair was -63.6 ps against -31.3 ps, on clock-gate enables, and the worst hold was unchanged at -39.1 ps. The trial was stopped before global route and is not part of the committed flow.
