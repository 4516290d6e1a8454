First placements
================

Run place_01 took the full RTL (``WINDOW_ENTRIES`` = 16) through synthesis, floorplan, power grid, global placement with scan stitching, and detailed placement, with only electrical repair. Run place_02 added setup repair at the end of placement and changed nothing else.

Synthesis
---------

The flat netlist has 66,639 cells, against the plan's estimate of about 50,000. The count by unit (each unit mapped on its own, so the sum is larger than the flat count) shows the range tracker as the cause.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - capsule_parser
     - 5,399
     - 1,714
   * - command_translator
     - 6,317
     - 919
   * - zone_serializer
     - 4,436
     - 822
   * - range_tracker, 16 entries
     - 50,794
     - 6,694
   * - submission_stage
     - 5,006
     - 1,272
   * - completion_builder
     - 5,408
     - 1,160
   * - apb_bridge, control_registers
     - 11,045
     - 1,983
   * - flat netlist
     - 66,639
     - 14,564

Two rules added after the plan's estimate account for the tracker. The overflow flag and zone of every tag, with two 10-bit compares a tag, cost about 16,000 cells whatever the window size, and the join rule (overlap or adjacency, widening both ends) takes four 48-bit compares an entry, about 710 cells against the planned 440. At 32 entries the flat netlist had 77,379 cells, at 16 it has 66,639, so 16 entries is the setting nearest 50,000 and the plan's figure cannot be reached with these rules. The limit of the specification is a ceiling of 100,000 cells.

Cause of the setup miss
-----------------------

The worst group in place_01 was the overflow compare of the range tracker::

    -804.0   256 u_zone_serializer.result_last_lba[*] -> u_range_tracker.waiting_overflow_hit[*]
    -440.5     1 core reset synchronizer -> drv_cq_ready
    -430.1    15 u_range_tracker.queue_count[*] -> u_range_tracker.waiting_hit[*]
    -349.3   256 u_completion_builder.pin_cid[*] -> u_completion_builder.in_flight[*]
    -285.3   227 u_zone_serializer.walk_active -> u_command_translator.bus_data[*]

The read's zones are shifted out of its LBA by ZONE_SHIFT and compared with 256 stored zones in one cycle. The reset and stall paths are fanout, which the placement stage had not repaired, because it ran only ``repair_design``. Of 2,124 violating endpoints, most lay behind nets of over 200 loads.

Fix and result
--------------

Setup repair was added to the placement stage, aimed at the stage's target of 80 ps and limited to the worst tenth of the violating endpoints.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_01
     - place_02
   * - WNS (ps)
     - -804
     - -37
   * - TNS (ns)
     - -390.6
     - -3.9
   * - SLVT share of cells
     - 0.2%
     - 6.3%
   * - Design area and utilization
     -
     - 19,486 um2, 56%

The repair log shows the trend (iteration, WNS in ns)::

       0* ... -806.726 ... 2622 u_range_tracker.waiting_overflow_hit\[118\]$_DFF_P_/D
    5200* ... -39.389  ... 2622 u_range_tracker.g_tag\[72\].u_gate_overflow.u_cell/ENA

Placed WNS of -37 ps lies within 5% of the period. The stage target of 80 ps was not met, and the worst paths left are the counter carry of the control registers, the tracker's clock-gate enables and the APB zone path of the serializer, which the RTL pipelining that follows addresses. Hold, clock tree and routing were not run. The core is 426.65 x 82.08 um at 53.0% starting utilization.
