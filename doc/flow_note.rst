ASAP7 flow note
===============

The flow is a Tcl library in ``flow/lib``, one script per stage, run by make for the block named by ``BLOCK``. A block's folder ``flow/blocks/<block>`` holds ``setup.tcl``, ``floorplan.tcl``, ``clock.tcl``, ``eco.tcl`` and, where needed, ``eco_clock.tcl``, with each key explained beside it, and its constraints are ``flow/constraints/<block>_<mode>.sdc``. The cell list is generated for every block alike. The RC tables, the stage margins and the setup targets of the three stages are the flow's defaults in ``flow/lib/defaults.tcl``, which every script reads before the block's ``setup.tcl``. A block that needs another value sets the same name in its setup file, with its reason, and that value is used. The floorplan sizes the core from the synthesized cells at ``core_utilization`` and ``outline_aspect``, unless the block fixes its outline with ``outline_die_um``, as this one does with the outline of its RTL freeze. Make hashes the settings, not the comments, of the sections that each stage reads in both files, so a stage reruns only when one of its values changes. The metal repair stage after the ECO reads two lists of its section, clock buffers whose input moves up their clock path and nets whose wires are drawn again. Both are empty by default, and a block names cells and nets of one layout there, so the lists are emptied or renamed when the block is laid out again. The section's ``metal_repair_sram_offset_ps``, unset by default, moves by rule the buffer of every SRAM whose extracted clock arrival at SS lies more than that offset after its clock's registers' mean, which needs no names.

Cell list
---------

``make tech`` runs ``flow/lib/tech.tcl`` on the block's settings at build time. It reads the cell names from the installed kit's Liberty files of the flavours in ``vt_flavours`` and writes ``tech.tcl`` and ``cells.txt`` (every cell's use and the reason for any bar). It names the kit's files in place, copies none of them and only narrows the kit.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Use
   * - Weak
     - drives written ``xp`` or ``x1p`` (for example ``INVxp33``)
     - barred everywhere
   * - Delay
     - ``HB*``
     - barred, except that those of the primary flavour are the hold cells
   * - Flops
     - ``DFFHQNx1`` of the primary flavour, ``DFFASRHQNx1`` in the reset synchronizer module alone
     - synthesis
   * - Scan flops
     - ``SDFH*`` of the primary flavour
     - the scan swap only
   * - Clock gates
     - ``ICG`` of x2 and up, primary flavour
     - clock gates, the only ones allowed
   * - Clock buffers and inverters
     - ``BUFx2`` and up, ``INVx2`` and up, ``CKINVDC`` of x2 and up, primary flavour
     - the only cells allowed on clock nets
   * - Other sequential cells, and ties or sequential cells of another flavour
     - for example ``ICGx1``, latches, LVT flops
     - barred

The tree stage stops when a buffer named in the block's clock file is not on the clock list, and repairs the clock nets with every other buffer and inverter barred. After the tree stage and after global route every clock is walked from its port, and the stage stops on any cell that is not on the list. Delay cells are freed only for the hold repair of the tree stage, global route and the ECO. Synthesis maps to RVT and LVT only, so SLVT enters through timing repair alone, and the placement, tree, global route and ECO stages stop when it exceeds ``slvt_max_pct`` (35%) of the cells. ``make check-vt`` on signoff_14's block reads 3.6%.

RC tables
---------

Every stage sets the layer values before it reads the constraints, so placement, the tree and global route estimate wires with them. M2 to M6 are fitted by ``make layer-rc`` to the extraction of route_16, the tenth pass's route (rc_fit_03), and the placement estimate's signal value to the extraction of route_05 (rc_fit_01). M1 and M7 carry under 0.2% of the routed length and keep the kit's values, M1 capacitance a token positive one because the kit's fit is negative. M8 and M9 carry only supply and take the extraction rules' values, because the kit gives them none and the grid analysis stops without them. Via resistance is the kit's, and clock nets are estimated on M5.

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit R (kohm/um)
     - Kit C (fF/um)
     - Fitted R
     - Fitted C
   * - M2
     - 4.62e-02
     - 0.185
     - 5.04e-02
     - 0.131
   * - M3
     - 3.63e-02
     - 0.154
     - 5.57e-02
     - 0.160
   * - M4
     - 2.03e-02
     - 0.189
     - 2.24e-02
     - 0.204
   * - M5
     - 1.93e-02
     - 0.172
     - 2.41e-02
     - 0.148
   * - M6
     - 1.19e-02
     - 0.176
     - 1.31e-02
     - 0.213
   * - placement estimate
     - 3.23e-02
     - 0.173
     - 3.00e-02
     - 0.205

The fifth to the tenth pass ran with rc_fit_01's values, and the count of endpoints beyond 20 ps of the specification's agreement rose from 42 on route_05 to 136 on route_16, as the routes moved away from those the values were fitted on. The split of route_16's differences by path and by net (rc_decomp_01) puts most of the mean +24.2 ps in the data paths, on nets of high fanout and nets beside dense logic, and almost none at clock gate enables or on short nets. Refitted to route_16 (rc_fit_03), the values leave 25 endpoints beyond 20 ps there. The eleventh pass, the first with them, has 61 of the 200 worst by extraction and 87 by estimate beyond 20 ps on route_19 (rc_decomp_02), and the agreement stands in ``signoff/pending``. What remains is coupling, which varies within a layer and which one value a layer cannot follow: the clock trunk's wires, with few neighbours, read about 8% below the fitted capacitance, the serializer's nets beside the macros above it.

Stage margins
-------------

A stage margin is the worst setup slack at SS that placement (with ideal clocks), the tree stage and global route must each leave, and ``make check-margins`` holds each stage's report to it and to a reason written above it. Every later stage repairs again, so the slack changes from each stage to the routed block's extraction. The flow's defaults keep 10 ps of the rise that the fifth pass measured (place_11, cts_15 and grt_12 against route_09), with repairs aimed at 45, 10 and 30 ps. A block sets its own margins, with their reasons, in its setup file, before the pass that they judge. This block's were set from the trunk's trial (route_17), each 3 to 10 ps under the trial's figure, with the global-route repair aimed at 50 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Default margin
     - This block's margin
     - Thirteenth pass
     - Change to extraction, thirteenth pass
   * - Placement
     - -18 ps
     - -20 ps
     - -3.7 ps (place_23)
     - +29.2 ps
   * - Clock tree
     - -3 ps
     - -5 ps
     - -7.8 ps (cts_43), missed
     - +33.3 ps
   * - Global route
     - +10 ps
     - +25 ps
     - +42.2 ps (grt_26)
     - -16.7 ps
   * - Detailed route, extracted
     - -
     - -
     - +25.5 ps (route_21)
     - -

The thirteenth pass meets the margins of placement and global route and misses the tree stage's by 2.8 ps, which ``signoff/pending`` lists. The tree stage's worst path is a clock gate's enable, whose gate is clocked ahead of its launching registers, and global route's repair takes it up. The tree stage's setup repair reaches -2.4 ps, and its hold repair and legalization then take 5.4 ps; a second setup repair after them ended the stage at -1.0 ps on the same placement (cts_44) and is not in the flow yet. The flow's default for the tree stage (-3 ps) was also missed, in the twelfth pass (-14.4 ps, cts_41) and in this one.
