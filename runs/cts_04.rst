First complete clock tree
=========================

Run cts_04 took commit f6ec937 through synthesis, placement and the clock tree stage. Against place_03 it adds the namespace match in the parser, the split capacity subtraction in the serializer, and the flow's bound on ``scan_en`` into the APB flops by the shift period. With that bound the setup repair after the tree, which in cts_03 had started at -457 ps on the scan-enable pins, starts near zero.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_04
     - cts_04
   * - WNS at SS (ps)
     - +28.9 (ideal clocks)
     - -1.5 (propagated)
   * - TNS at SS (ns)
     - 0
     - -0.003
   * - Hold WNS at FF (ps)
     - not run
     - -3.6
   * - Delay cells for hold
     -
     - 6,572
   * - SLVT share
     - 1.9%
     - 4.7%
   * - Design area (um2, macros included)
     - 19,482 (55%)
     - 20,630 (58%)

Lines from the stage's report::

    worst slack max -1.46
    worst slack min -3.55
    Clock core_clk
     722.31 source latency registers_reset_n$_DFF_P_/CLK ^
    -347.02 target latency u_control_registers.u_gate_config.u_cell/CLK ^
     400.29 setup skew

The setup target of 40 ps after the tree is missed by 41.5 ps and hold by 3.6 ps. The setup skew of 400 ps between the registered reset copy and the configuration clock gate shows that the tree is far from balanced. The tree was built with the settings of the block's clock file and the timing figures use placement parasitics. The output buffers of ``fab_rsp_tdata`` still break the 320 ps slew limit (29 pins, up to 509 ps), because the repair in placement and in this stage left them alone.

Not done in this run: the macro clock pins were not moved to the register tree, and insertion delay and skew at the port registers were not measured by the project's clock check.

Global route
------------

Run grt_04 routed the cts_04 database globally with the stage's repair. The first pass had no overflow, and the heaviest layers are M2, M4 and M6 at about 41 to 46%::

    M2              733132        334151           45.58%             0 /  0 /  0
    M4              879526        359175           40.84%             0 /  0 /  0
    M6              786698        320694           40.76%             0 /  0 /  0
    Total          4859718       1482799           30.51%             0 /  0 /  0
    grt: worst setup slack -43.4 ps against a target of 20 ps: not met
    grt: worst hold slack 7.8 ps, no overflow

Hold is met at FF after this stage's repair. The worst setup paths start at ``scan_en`` and end at clock-gate test pins (``u_zone_serializer.u_gate_stage1``, -43.4 ps, and ``u_submission_stage.u_gate_input``, -29.9 ps). Sign-off holds ``scan_en`` at 0 in the func mode, so these paths exist only in the flow's own reading of the constraints, which keeps ``scan_en`` free for hold repair and bounds it by its 500 ps input budget into the core flops. Whether the flow should time ``scan_en`` into the core clock gates by the shift period too is open. The figures rest on global-route parasitics, not extraction. Detailed routing was not started on this database, because its port pins straddle the die edge, the cause of the router's stop on the earlier trial.

Placement from a clean checkout
-------------------------------

Run place_05 is the flow part of CI from a clean checkout of commit 35447eb, which adds the serializer's walk fix and the port pins placed inside the die on routing tracks. Placement gives +50.8 ps at SS with ideal clocks, on 68,422 cells, with the core at 430.27 x 82.35 um and 53.6% starting utilization. The floorplan check passes, and each of its three bad inputs fails as it should::

    check utilization: ok (0.536)
    check outline: ok (434.59 x 86.67 um, 5.014)
    check scan: ok (9 chains, lengths 1838 1838 1838 1838 1838 1838 1838 1833 137)
    tests/cases/floorplan_pin_east.tcl: failed as expected (pin side: fab_cap_tvalid)

The early sign-off run on that database passes its placement, exceptions, constrained and sdc checks. The flow part took 10.6 minutes and the function checks 11 minutes.
