ASAP7 flow note
===============

The flow is a Tcl library in ``flow/lib``, one script per stage, run by make for the block named by ``BLOCK``. A block's folder ``flow/blocks/<block>`` holds ``setup.tcl``, ``floorplan.tcl``, ``clock.tcl``, ``eco.tcl`` and, where needed, ``eco_clock.tcl``, with each key explained beside it, and its constraints are ``flow/constraints/<block>_<mode>.sdc``. The cell list is generated for every block alike. The RC tables, the stage margins and the setup targets of the three stages are the flow's defaults in ``flow/lib/defaults.tcl``, which every script reads before the block's ``setup.tcl``. A block that needs another value sets the same name in its setup file, with its reason, and that value is used. Make hashes the settings, not the comments, of the sections that each stage reads in both files, so a stage reruns only when one of its values changes.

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

Every pass from the fifth (route_09) to the tenth (route_16) ran with the fitted values. The specification's agreement, the 200 worst setup endpoints within 20 ps between the global-route estimate and extraction, is not met, and it stands in ``signoff/pending``. On route_05 the fit put 42 endpoints beyond 20 ps, against 131 with the kit's values. With the tree ending at the clock gates (route_12 on) the count rose, and route_16 has 136 beyond, the estimate pessimistic by 24.3 ps on average and by up to 61.9 ps. A refit to the fifth pass (rc_fit_02) moved only M2 and M5 capacitance by more than 8%. The worst endpoints lie at clock gate enables and on nets whose guides overstate their length (runs/route_05.rst, runs/route_10.rst), which a layer constant does not reach.

Stage margins
-------------

A stage margin is the worst setup slack at SS that placement (with ideal clocks), the tree stage and global route must each leave, and ``make check-margins`` holds each stage's report to it and to a reason written above it. Every later stage repairs again, so the slack changes from each stage to the routed block's extraction. Each margin keeps 10 ps of the rise that the fifth pass measured (place_11, cts_15 and grt_12 against route_09). The repairs aim higher (45, 10 and 30 ps), since each stops short of its aim. The margins hold for this flow and these layer values only, and a change of either needs a pass of its own to derive them again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Rise to extraction, fifth pass
     - Margin
     - Tenth pass
     - Rise to extraction, tenth pass
   * - Placement
     - +28.9 ps
     - -18 ps
     - -17.1 ps (place_18)
     - +28.3 ps
   * - Clock tree
     - +13.6 ps
     - -3 ps
     - +1.2 ps (cts_26)
     - +10.0 ps
   * - Global route
     - +0.8 ps
     - +10 ps
     - +28.1 ps (grt_19)
     - -16.9 ps
   * - Detailed route, extracted
     - -
     - -
     - +11.2 ps (route_16)
     - -

The margins are met in every pass from route_10 to route_16.
