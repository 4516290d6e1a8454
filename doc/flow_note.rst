ASAP7 flow note
===============

The flow is a Tcl library in ``flow/lib``, one script per stage, run by make for the block named by ``BLOCK``. The cell list is generated for every block alike. The RC tables and the stage margins stand in each block's setup file, and a new block takes them unchanged from this one.

Cell list
---------

``make tech`` runs ``flow/lib/tech.tcl`` on the block's setup at build time. It reads the cell names from the installed kit's Liberty files of the flavours in ``vt_flavours``, and writes ``tech.tcl``, with the kit's files named in place and the cell classes below, and ``cells.txt``, with every cell's use and the reason for any bar. It copies no kit file and only narrows the kit.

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

Drives below x2 are kept off clock nets by the clock list and by the stages that use it. The tree stage stops when a buffer named in the block's clock file is not on the clock list, and it repairs the clock nets with every other buffer and inverter barred. After the tree stage and after global route, every clock is walked from its port through buffers, inverters and gates, and the stage stops on any cell that is not on the list. The ECO itself adds no clock cell. This block's clock edits in the ECO size clock drivers and gates up, and move a register that lies far from its leaf driver to a nearer leaf of the same tree, one whose arrival is within 10 ps. A cell made in the database at that point leaves a net without a global route, on which the estimate stops (EST-0005), and insert_buffer stops in its own legalization on this block (runs/route_12.rst), so the edits only size and reconnect.

Delay cells are barred in every stage. They are freed for the hold repair of the tree stage, global route and the ECO (with the block's ECO file, which places delay cells of its own), and barred again as soon as it ends.

Synthesis maps only to RVT and LVT (``synth_vt``), so SLVT enters only through timing repair. After placement, the tree stage, global route and the ECO, the flow counts every instance that is not a macro (taps and endcaps included), writes the share of each flavour, and stops the stage when SLVT is above ``slvt_max_pct`` (35%). ``make checks`` holds the routed block before fill to the same count. In the release pass the share is 3.4% after placement (place_12), 3.6% after the tree (cts_16) and 3.9% at global route (grt_13).

RC tables
---------

Every stage sets the setup file's layer values before it reads the constraints, so placement, the tree and global route estimate wires with them. Up to the fourth pass they were the kit's correlation over four designs. M1 capacitance is a token positive value, because the kit's fit gave a negative one. M8 and M9 carry only supply and take the extraction rules' values (8.4e-03 and 8.9e-03 kohm/um), because the kit gives them none and the grid analysis stops without them. Via resistance is the kit's (1.72e-02 kohm for V1 to V3, 1.18e-02 for V4 and V5, 8.20e-03 for V6 and V7, 6.30e-03 for V8). Clock nets are estimated on M5 before routing.

The fit to this block's extraction comes from ``make layer-rc``, which reads the route stage's database and extraction. Its first run (rc_fit_01) read the extraction of one router pass and gave these values, which the setup file now holds for M2 to M6 and the placement estimate. No pass has yet run with them.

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
     - 5.42e-02
     - 0.158
   * - M3
     - 3.63e-02
     - 0.154
     - 5.27e-02
     - 0.169
   * - M4
     - 2.03e-02
     - 0.189
     - 2.23e-02
     - 0.209
   * - M5
     - 1.93e-02
     - 0.172
     - 2.50e-02
     - 0.128
   * - M6
     - 1.19e-02
     - 0.176
     - 1.30e-02
     - 0.215
   * - placement estimate
     - 3.23e-02
     - 0.173
     - 3.00e-02
     - 0.205

On that pass's 200 worst setup endpoints, the kit's values put 131 beyond the specification's 20 ps between estimate and extraction and the fitted values 42, up to 81.2 ps. The fifth and the release pass ran with the fitted values. In the release pass 39 of the 200 worst endpoints differ by more than 20 ps, the estimate pessimistic by 11.3 ps on average and by up to 52.9 ps at the enables of one clock gate and its split copies (route_10). A fit to the fifth pass's full route (rc_fit_02) moved only M2 and M5 capacitance by more than 8%, so the setup file keeps rc_fit_01's values. The agreement is not met. Its remaining part lies at clock gate enables, whose required time follows the estimate of the clock nets, and on single nets whose global-route guides overstate their length (runs/route_05.rst, runs/route_10.rst).

Stage margins
-------------

Each stage has a margin, the worst setup slack at SS that it must leave, under ``# checks`` in the setup file, and ``make check-margins`` holds each stage's own report to it. The margins come from the fifth pass (place_11, cts_15 and grt_12 against route_09, commit bef20c3). Every later stage repairs again, so the slack rose from each stage to the routed block's extraction, and each margin keeps 10 ps of that rise back. The repairs of the three stages aim higher than the margins (45, 10 and 30 ps, with their reasons beside them), because each repair stops short of its aim. Hold is repaired at FF to 10 ps at every stage that repairs it, because the block's hold reads 4 to 6 ps worse in flat timing with its neighbours than alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Rise to extraction, fifth pass
     - Margin
     - Release pass
     - Rise to extraction, release pass
   * - Placement, ideal clocks
     - +28.9 ps
     - -18 ps
     - -17.1 ps (place_12)
     - +26.1 ps
   * - Clock tree
     - +13.6 ps
     - -3 ps
     - -1.8 ps (cts_16)
     - +10.8 ps
   * - Global route
     - +0.8 ps
     - +10 ps
     - +17.8 ps (grt_13)
     - -8.8 ps
   * - Detailed route, extracted
     - -
     - 0 ps
     - +9.0 ps (route_10)
     - -

All three margins are met in the release pass, and its routed block ends at +9.0 ps. Global route read 6.8 ps more than in the fifth pass, from a tree stage that is not exactly repeatable, and lost it again in routing. The margins therefore hold for this flow and these layer values only. A change of either needs a pass of its own to derive them again. In the sixth pass, whose block is signed off (release 1.1, runs/route_11.rst), they are met again at -17.1, -1.8 and +11.0 ps, and the routed block ends at +11.8 ps before the ECO. In the seventh pass, whose tree ends at the clock gates, they are met at -17.1, +1.6 and +23.4 ps, and the routed block ends at +22.1 ps (runs/route_12.rst). The rise from the tree stage to the routed block is now 20.5 ps against 13.6 ps, and from global route -1.3 ps against +0.8 ps, so the margins stand.

Setup keys
----------

A block's setup file gives these keys, each under the label line of the stage that reads it (``# technology``, ``# synthesis`` and so on), since make hashes each stage's sections and reruns a stage only when they change. ``design`` and ``threads`` stand ahead of the first label.

.. list-table::
   :header-rows: 1

   * - Section
     - Keys
   * - technology
     - ``vt_flavours``, ``primary_vt``, ``macro_masters``, ``slvt_max_pct``
   * - synthesis
     - ``synth_vt``, ``synth_delay_ps``, ``synth_driver``, ``synth_load_ff``, ``synth_keep``, ``synth_reset_synchronizer``, ``synth_adder``
   * - floorplan
     - ``core_utilization``, ``outline_aspect``, ``core_margin_um``, ``macro_halo_x_um``, ``macro_halo_y_um``, ``west_free_um``, ``east_free_um``, ``channel_min_um``, ``macro_groups``, ``tap_row_min_um``, ``tap_distance_um``, ``pin_sides``, ``pin_layers_horizontal``, ``pin_layers_vertical``, ``north_pin_span_um``, ``signal_layers``, ``clock_layers``
   * - scan
     - ``scan_in_port``, ``scan_out_port``, ``scan_enable_port``, ``scan_exclude``, ``scan_chains``, ``scan_enable_fanout``, ``scan_enable_buffers``
   * - power grid
     - ``supply_pin_layer``, ``rail_width_um``, ``m5_strap`` to ``m9_strap``, ``macro_m5_strap``, ``m6_m7_cut_pitch``, ``m8_m9_cut_pitch``
   * - placement
     - ``place_density``, ``place_pad_left``, ``place_pad_right``, ``port_buffer``, ``place_setup_target_ps``, ``place_repair_tns_pct``, ``place_max_utilization_pct``
   * - clock tree
     - ``cts_setup_target_ps``, ``hold_margin_ps``
   * - global route
     - ``grt_setup_target_ps``, ``grt_layer_adjustment``
   * - detailed route
     - ``drt_end_iteration``, ``route_threads``, ``rc_endpoints``, ``rc_agreement_ps``
   * - eco
     - ``eco_setup_margin_ps``, ``eco_max_passes``, ``eco_slew_margin_pct``
   * - finish
     - ``fill_cells``
   * - checks
     - ``clock_port_offset_ps``, ``clock_macro_offset_ps``, ``clock_check_skip_ports``, ``clock_insertion_max_ps``, ``final_utilization_max``, ``place_stage_margin_ps``, ``cts_stage_margin_ps``, ``grt_stage_margin_ps``
   * - parasitics
     - ``layer_rc``, ``via_resistance``, ``signal_wire_rc``, ``clock_wire_layer``

The block's clock file gives ``clock_ports``, ``clock_root_buffer``, ``clock_tree_buffers``, ``clock_tree_args``, ``clock_macros_on_register_tree``, ``clock_macro_buffer``, ``clock_macro_buffer_offset_um`` and, where clock gates are split, ``clock_gate_split_um``, ``clock_gate_max_sinks`` and ``clock_gate_sizes``. The meaning of each key is given beside it in this block's files.

A block's folder
----------------

A block is the folder ``flow/blocks/<block>``, built with ``make BLOCK=<block>``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``setup.tcl``
     - the keys above
   * - ``floorplan.tcl``
     - sourced once the core is made: places the macros, the pins of every port, the halos and the blockages
   * - ``clock.tcl``
     - the clock keys above
   * - ``eco.tcl``
     - sourced within the ECO's hold repair, with the delay cells free
   * - ``eco_clock.tcl``
     - optional, clock edits sourced ahead of the repair in each of the ECO's two rounds

The constraints are ``flow/constraints/<block>_<mode>.sdc``, one file for each mode. The flow reads ``<block>_func.sdc`` and reruns a stage when any of them changes. ``design.json`` at the top of the checkout lists the RTL files and include folders that synthesis reads. No second block is kept in this repository.
