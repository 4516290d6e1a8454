Placement after RTL pipelining, and the first clock tree
========================================================

Run place_03 placed the RTL after the tracker, completion, reset and serializer paths of place_01 had been pipelined in the RTL (commit 6e94f09), with the same flow settings as place_02.

The main RTL changes were these. The read's zones are decoded once when a command enters the tracker's queue, and the 256 overflow compares run in the insert cycle in eight groups of 32 tags, each with its own copy of the read's zones. The completion tag check is registered next to the east pins. The four port handshakes are gated by two lightly loaded reset synchronizers of their own, and every unit takes its synchronous reset from a registered copy of the core synchronizer's output, so that the 15,000 reset loads are off the port paths. Stall and walk selects come from local flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_02
     - place_03
   * - Flat cells
     - 66,639
     - 67,510
   * - WNS at SS (ps)
     - -37
     - +62.5
   * - TNS (ns)
     - -3.9
     - 0
   * - SLVT share
     - 6.3%
     - 2.5%
   * - Core (um)
     - 426.65 x 82.08
     - 428.00 x 82.35

The worst paths left are the port paths::

    Startpoint: _114857_ (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: drv_cq_ready (output port clocked by core_clk)
                                  62.5   slack (MET)
    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_submission_stage.drv_sq_data[31]$_DFF_P_
                                  73.9   slack (MET)

The placement stage target of 80 ps is missed by 17.5 ps. The report still shows about 70 maximum-slew violations, at up to 519 ps against 320, on the output buffers of ``fab_rsp_tdata``, which the clock tree stage's repair has to take.

First clock tree
----------------

Run cts_03 built the tree on that database and began setup repair with propagated clocks. It started at -457 ps on 5,510 endpoints, the worst of them at the scan-enable pins of the APB flops, and had reached -251 ps after 2,100 iterations when it was stopped::

       0* ... -457.401 ... 5510 u_apb_bridge.u_gate_hold.u_cell/SE
    2100* ... -251.255 ... 5510 u_apb_bridge.apb_prdata\[7\]$_DFF_P_/SE

The flow reads the func constraints with ``scan_en`` free, so that shift paths get hold repair, and so it timed ``scan_en`` into the APB flops by the one-period bound between the clocks. Sign-off holds ``scan_en`` at 0 in this mode, and in shift both clocks run at 10 ns. The flow's reading now bounds ``scan_en`` into the APB flops by the shift period (commit f6ec937), and the tree is run again from there.
