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

Drives below x2 are kept off clock nets by the clock list and by the stages that use it. The tree stage stops when a buffer named in the block's clock file is not on the clock list, and it repairs the clock nets with every other buffer and inverter barred. After the tree stage and after global route, every clock is walked from its port through buffers, inverters and gates, and the stage stops on any cell that is not on the list. The ECO only sizes clock drivers up.

Delay cells are barred in every stage. They are freed for the hold repair of the tree stage, global route and the ECO (with the block's ECO file, which places delay cells of its own), and barred again as soon as it ends.

Synthesis maps only to RVT and LVT (``synth_vt``), so SLVT enters only through timing repair. After placement, the tree stage, global route and the ECO, the flow counts every instance that is not a macro (taps and endcaps included), writes the share of each flavour, and stops the stage when SLVT is above ``slvt_max_pct`` (35%). ``make checks`` holds the routed block before fill to the same count. The latest figures are 3.1% after placement (place_08), 3.6% at global route (grt_09), and 5.6% on the last finished block (finish_01).

RC tables
---------

Every stage sets these values before it reads the constraints, so placement, the tree and global route estimate wires with them. They are the kit's correlation over four designs (aes, cva6, ibex and riscv32i), kept until extraction on this block replaces them. M1 capacitance is a token positive value, because the kit's fit gave a negative one. M8 and M9 carry only supply and take the extraction rules' values, because the kit gives them none and the grid analysis stops without them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance (kohm/um)
     - Capacitance (fF/um)
   * - M1
     - 7.04175e-02
     - 1e-10
   * - M2
     - 4.62311e-02
     - 1.84542e-01
   * - M3
     - 3.63251e-02
     - 1.53955e-01
   * - M4
     - 2.03083e-02
     - 1.89434e-01
   * - M5
     - 1.93005e-02
     - 1.71593e-01
   * - M6
     - 1.18619e-02
     - 1.76146e-01
   * - M7
     - 1.25311e-02
     - 1.47030e-01
   * - M8
     - 8.4e-03
     - 1.47030e-01
   * - M9
     - 8.9e-03
     - 1.47030e-01
   * - Signal wire, placement estimate
     - 3.23151e-02
     - 1.73323e-01
   * - Clock wire, placement estimate
     - as M5
     - as M5

Via resistance is 1.72e-02 kohm for V1 to V3, 1.18e-02 for V4 and V5, 8.20e-03 for V6 and V7, and 6.30e-03 for V8, as in the kit. Clock nets are estimated on M5, which carries the tree's trunks, in place of the kit's clock average of 51 ohm/um.

These values do not yet meet the requirement. After routing, 53 of the 200 worst setup endpoints differed by more than 20 ps between estimate and extraction, up to 401.5 ps (route_01). The per-layer fit (``make layer-rc``) has run end to end only on a global-route estimate written as SPEF (rc_fit_00), not on extraction. The values fitted to a routed block's extraction, with the run that fitted them, will replace this table.

Stage margins
-------------

Each target is a setup slack at SS that the stage's repair aims for, with the reason that the setup file gives. Hold is repaired at FF to 10 ps at every stage that repairs it, because the block's hold reads 4 to 6 ps worse in flat timing with its neighbours than alone. No run has yet met a target.

.. list-table::
   :header-rows: 1

   * - Stage
     - Target
     - Reason
     - Latest
   * - Placement, ideal clocks
     - 80 ps
     - The built tree brings skew between gated and free branches, and hold repair and legalization move cells on the critical paths, so placement leaves 80 ps for the tree stage's 40
     - +60.5 ps (place_08)
   * - Clock tree
     - 40 ps
     - Global routing replaces the placer's straight-line estimate with routes that detour around the macro row, so the tree stage leaves 40 ps for global route's 20
     - -22.9 ps (cts_10), +14.5 ps with split clock gates (trial cts_13)
   * - Global route
     - 20 ps
     - The estimate agrees with extraction within 20 ps on the 200 worst endpoints, so 20 ps keeps the extracted run at or above zero
     - -15.6 ps (grt_07), +14.4 ps with split clock gates (trial grt_09)
   * - ECO, extracted
     - 0 ps
     - The ECO's margins are those of the signed-off run
     - not reached (eco_01 stopped), -58.8 ps on the routed block before it (route_01)

The reason for the global route target rests on an agreement that no run shows yet (Antbird-NVB design review, Layout and runs, row L1). The targets will be derived again from the measured change between each stage and extraction.

Setup keys
----------

A block's setup file gives every key below. The lower-case label lines (``# technology``, ``# synthesis`` and so on) are the sections that make hashes for each stage, so a key must stand under the label of the stage that reads it, or a change to it will not rerun that stage. ``design`` and ``threads`` stand ahead of the first label.

.. list-table::
   :header-rows: 1

   * - Key
     - Stage
     - Meaning
   * - ``design``
     - synthesis on
     - top module and level name
   * - ``threads``
     - every stage
     - threads of each OpenROAD stage
   * - ``vt_flavours``
     - technology
     - flavours whose libraries and LEFs are loaded
   * - ``primary_vt``
     - technology
     - flavour of flops, clock cells, ties, taps and hold cells
   * - ``macro_masters``
     - technology
     - SRAM masters, read from the kit and kept out of mapping
   * - ``slvt_max_pct``
     - technology
     - SLVT cap as a share of all cells
   * - ``synth_vt``
     - synthesis
     - flavours synthesis maps to
   * - ``synth_delay_ps``
     - synthesis
     - delay target of the mapper
   * - ``synth_driver``, ``synth_load_ff``
     - synthesis
     - input driver and output load seen by the mapper
   * - ``synth_keep``
     - synthesis
     - wrapper modules whose cells are kept (clock gates, synchronizers)
   * - ``synth_reset_synchronizer``
     - synthesis
     - module whose flops keep an asynchronous set and reset, off the chains
   * - ``synth_adder``
     - synthesis
     - adder and comparator structure
   * - ``core_utilization``, ``outline_aspect``
     - floorplan
     - starting utilization and die aspect, from which the core is derived
   * - ``core_margin_um``
     - floorplan
     - die to core distance
   * - ``macro_halo_x_um``, ``macro_halo_y_um``
     - floorplan
     - halo around each macro, also cut from the rows and the macro grid
   * - ``west_free_um``, ``east_free_um``
     - floorplan
     - core kept free of macros at each end
   * - ``channel_min_um``
     - floorplan
     - narrowest channel between macro pairs
   * - ``macro_groups``
     - floorplan
     - group name, master, instance pattern and count, west to east
   * - ``tap_row_min_um``, ``tap_distance_um``
     - floorplan
     - narrowest row that gets taps, and the tap spacing
   * - ``pin_sides``
     - floorplan
     - port patterns of each edge, in order
   * - ``pin_layers_horizontal``, ``pin_layers_vertical``
     - floorplan
     - the two layers of the east and west edges, and of the north edge
   * - ``north_pin_span_um``
     - floorplan
     - span of the north pins, centred on the core
   * - ``signal_layers``, ``clock_layers``
     - floorplan
     - lowest and highest routing layer of signal and clock nets
   * - ``scan_in_port``, ``scan_out_port``, ``scan_enable_port``
     - scan
     - scan ports
   * - ``scan_exclude``
     - scan
     - instance patterns kept off the chains
   * - ``scan_chains``
     - scan
     - clock and chain count, in chain order
   * - ``scan_enable_fanout``, ``scan_enable_buffers``
     - scan
     - fanout and cells of the scan enable tree
   * - ``supply_pin_layer``
     - power grid
     - layer of the supply pins
   * - ``rail_width_um``
     - power grid
     - M1 and M2 rail width
   * - ``m5_strap`` to ``m9_strap``, ``macro_m5_strap``
     - power grid
     - width, pitch and offset of each strap layer, and of the M5 straps over macros
   * - ``m6_m7_cut_pitch``, ``m8_m9_cut_pitch``
     - power grid
     - cut pitch of the via arrays between those layers
   * - ``place_density``, ``place_pad_left``, ``place_pad_right``
     - placement
     - global placement density and cell padding in sites
   * - ``port_buffer``
     - placement
     - buffer at every port but the clocks
   * - ``place_setup_target_ps``
     - placement
     - stage margin
   * - ``place_repair_tns_pct``, ``place_max_utilization_pct``
     - placement
     - share of violating endpoints repaired, and the utilization that repair stops at
   * - ``cts_setup_target_ps``
     - clock tree
     - stage margin
   * - ``hold_margin_ps``
     - clock tree
     - hold repair margin at FF, also at global route and in the ECO
   * - ``grt_setup_target_ps``
     - global route
     - stage margin
   * - ``grt_layer_adjustment``
     - global route
     - share of each layer's tracks held back from the global router
   * - ``drt_end_iteration``
     - detailed route
     - passes after which a route with violations stops
   * - ``route_threads``
     - detailed route
     - threads of the router, if given
   * - ``rc_endpoints``, ``rc_agreement_ps``
     - detailed route
     - worst endpoints compared between estimate and extraction, and their allowed difference
   * - ``eco_setup_margin_ps``, ``eco_max_passes``, ``eco_slew_margin_pct``
     - eco
     - setup margin, repair passes, and slew and load margin of the ECO's repair
   * - ``eco_neighbour_um``, ``eco_route_retries``
     - eco
     - distance from an edit within which nets are routed again, and routes after DRT-1231
   * - ``fill_cells``
     - finish
     - filler cells, in every flavour in use
   * - ``clock_port_offset_ps``, ``clock_macro_offset_ps``
     - checks
     - allowed distance of port registers and SRAM clock pins from the mean arrival
   * - ``clock_check_skip_ports``
     - checks
     - inputs without a port budget
   * - ``clock_insertion_max_ps``
     - checks
     - largest insertion delay allowed
   * - ``final_utilization_max``
     - checks
     - largest utilization of the finished block
   * - ``layer_rc``, ``via_resistance``, ``signal_wire_rc``, ``clock_wire_layer``
     - parasitics
     - the RC tables above

The block's clock file gives the keys of the tree stage, which global route and the checks also read.

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``clock_ports``
     - clock ports
   * - ``clock_root_buffer``, ``clock_tree_buffers``
     - root buffer and tree buffers, all on the clock list
   * - ``clock_tree_args``
     - further arguments of the tree builder
   * - ``clock_macros_on_register_tree``
     - SRAM clock pins joined to the register tree's nearest leaf
   * - ``clock_macro_buffer``, ``clock_macro_buffer_offset_um``
     - buffer of each SRAM clock pin and its distance outside the pin edge (an empty name connects the pin directly)
   * - ``clock_gate_split_um``
     - stretch of registers for one clock gate, if given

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
     - optional, clock edits sourced ahead of the ECO's repair

The constraints are ``flow/constraints/<block>_<mode>.sdc``, one file for each mode. The flow reads ``<block>_func.sdc`` and reruns a stage when any of them changes. ``design.json`` at the top of the checkout lists the RTL files and include folders that synthesis reads. No second block is kept in this repository.
