Antbird-NVB integration
=======================

Antbird-NVB is hardened flat as one level, ``antbird_nvb``, and is placed in the storage enclosure bridge chip as a hard block, twice, one copy for each 200G fabric port. Each copy sits as a 5:1 strip between the data-buffer block and the PCIe controller, with the fabric streams on its west edge, the drive side on its east edge, and APB, clocks, resets and scan at mid-north. The block is handed over as GDS, an abstract LEF, early and late Liberty views at SS, TT and FF, a netlist, SPEF and the hand-off SDC. The abstract is written with ``-bloat_occupied_layers``, which covers every layer that the block uses, M1 to M9, with one obstruction over the outline, so the chip routes nothing across the block.

The README and the Antbird-NVB release document give the current release and the sign-off of its block. Every figure below names the run that produced it. What is seen at the ports is specified in the Antbird-NVB interface document, and the constraints in the Constraints document.

Outline and origin
------------------

The die's origin is its lower left corner, and the core sits 2.16 um inside the die on every side (``core_margin_um``). The die is derived from the synthesized cell area at 53% starting utilization and a 5:1 aspect, so it follows the netlist.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Core (um)
     - Run
   * - Frozen at RTL freeze, the sign-off goal
     - 434.59 x 86.67 (37,666 um\ :sup:`2`)
     - 430.27 x 82.35
     - signoff_01
   * - Packed-array RTL, as now derived
     - 433.08 x 86.67 (37,535 um\ :sup:`2`)
     - 428.76 x 82.35
     - place_08

The sign-off limits hold the die to 37,670 um\ :sup:`2` at most, which is the frozen outline. The chip should reserve 434.59 x 86.67 um for each copy. The current floorplan is 1.51 um narrower, and its pins move with its width (see below).

Pins
----

Every signal pin is 0.4 um long, lies wholly inside the die at its edge, and is centred on a routing track of its layer. Along each edge the ports are taken in the order of the table, and within one pattern in name order, bit by bit (``fab_rsp_tdata[0]`` to ``[255]``, then ``fab_rsp_tlast``, ``fab_rsp_tready``, ``fab_rsp_tuser[0]`` to ``[31]``, ``fab_rsp_tvalid``). They are spread evenly over the edge's span and alternate between the edge's two layers, the first pin of each edge on the lower layer. No pin is on the south edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Layers
     - Span
     - Pins
   * - West
     - south to north: ``fab_rsp_*`` (291), ``fab_cap_*`` (291)
     - M4, M6
     - 1 um inside the core's south and north edges (y = 3.16 to 83.51 um)
     - 582
   * - East
     - south to north: ``drv_sq_*`` (267), ``drv_cq_*`` (130)
     - M4, M6
     - as on the west edge
     - 397
   * - North
     - west to east: ``scan_in[0]`` to ``[8]``, ``scan_en``, ``apb_p*`` (85), ``core_clk``, ``core_rst_n``, ``apb_clk``, ``apb_rst_n``, ``scan_out[0]`` to ``[8]``
     - M5, M7
     - 80 um centred on the core's middle (x = 176.54 to 256.54 um on the 433.08 um die, 177.30 to 257.30 um on the frozen one)
     - 108

The counts follow from the port widths of the RTL top, 1,087 signal pins in all. The spans are those that the floorplan script derives from the block's setup; the pins of the finished block in the abstract LEF are the reference.

Clocks
------

The chip balances its clock tree to the block's mean register arrival, because every port budget counts from that arrival. The block's own clock check, at SS and at FF with extracted parasitics, allows an insertion delay of at most 500 ps, port registers within 30 ps of the mean arrival and SRAM clock pins within 50 ps.

The figures below are from the block of release 1.5, which passes the sign-off command and is not signed off (the README, Status), with extracted parasitics. The mean arrivals are the sign-off command's (signoff_21), and the latest arrival and the spreads against the block's own limits are the block's own check (checks_15, on the same block).

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival, SS
     - Mean arrival, TT
     - Mean arrival, FF
     - Run
   * - ``core_clk``
     - 414.7 ps
     - 296.9 ps
     - 230.4 ps
     - signoff_21
   * - ``apb_clk``
     - 168.2 ps
     - 118.1 ps
     - 91.2 ps
     - signoff_21

At SS the latest ``core_clk`` insertion is 476.9 ps, inside the block check's 500 ps. The ``core_clk`` port registers lie within 24.2 ps of the sign-off command's mean at SS, 19.0 ps at TT and 16.0 ps at FF, against the 62.5 ps of the sign-off limits, and the ``apb_clk`` port registers within 14.3 ps at every corner. The block check counts from the same mean, the average over a clock's registers of each one's midpoint of early and late arrival, and every port register lies within its own 30 ps: +24.2 ps at SS and +16.0 ps at FF. The SRAM clock pins lie within +31.7 ps at SS and +17.9 ps at FF, inside its 50 ps.

Release 1.4's block (signoff_18) had mean ``core_clk`` arrivals of 411.8, 295.5 and 229.8 ps at SS, TT and FF, 2.9, 1.4 and 0.6 ps earlier than these, and mean ``apb_clk`` arrivals of 155.4, 108.7 and 83.9 ps, 12.8, 9.4 and 7.3 ps earlier: a chip that took that block balances its ``apb_clk`` again to the table above.

Release 1.3's block (signoff_14) had mean ``core_clk`` arrivals of 402.0, 287.4 and 223.7 ps at SS, TT and FF, 9.8, 8.1 and 6.1 ps earlier than release 1.4's: a chip that took that block balances again to the table above, whose trunk is built from the floorplan (Antbird-NVB plan, Clocks and resets).

Release 1.2's block (signoff_09) had mean ``core_clk`` arrivals of 405.3, 290.7 and 226.7 ps at SS, TT and FF, within 3.3 ps of release 1.3's.

Release 1.1's block (signoff_06), whose tree went below the clock gates, arrived later: a mean ``core_clk`` arrival of 468.4 ps at SS, 335.9 ps at TT and 261.4 ps at FF. A chip that took that block must balance again to the table above (the eighth pass's run record, route_13).

Port budgets
------------

A budget is the time taken outside the block, counted from the mean clock arrival at the block's registers, with a minimum input delay of 0. Every input is driven in the constraints by BUFx4_ASAP7_75t_R and every output drives 4 fF. The Liberty views leave the driving cell out, so the chip times its own drivers. Every port but the clocks has a BUFx4_ASAP7_75t_R at its pin, from run place_07 on.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay, ``func``
     - ``shift``
   * - ``fab_cap_*``, ``fab_rsp_*``
     - ``core_clk``
     - 560 ps
     - 2.5 ns
   * - ``drv_sq_*``, ``drv_cq_*``
     - ``core_clk``
     - 500 ps
     - 2.5 ns
   * - ``apb_p*``
     - ``apb_clk``
     - 4 ns
     - 2.5 ns
   * - ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - ``core_clk``
     - 500 ps
     - 2.5 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``apb_clk``
     - 500 ps
     - 2.5 ns

On the block of release 1.5, in the sign-off command's run signoff_21, every budget is met at every corner in both modes, setup and hold, inputs and outputs. Every port has a buffer between its pin and the logic. The port registers' skew comes out of the budgets, because they count from the mean arrival, and on ``core_clk`` it is 24.2 ps at SS, 19.0 ps at TT and 16.0 ps at FF, against the 62.5 ps allowed. The worst setup path of the block is internal, at +34.9 ps at SS; the worst output setup path, from a reset synchronizer's output register to ``drv_cq_ready``, has +50.0 ps, and the worst output hold path, to ``drv_sq_data[27]``, +65.5 ps at FF.

Timing views
------------

Each corner has two Liberty views of the cell ``antbird_nvb``, written from the finished block with its extracted parasitics by ``make views``. The chip reads them as the corner's maximum and minimum libraries (in OpenSTA, ``read_liberty -max`` and ``read_liberty -min``).

.. list-table::
   :header-rows: 1

   * - File
     - Analysis
     - Contents
   * - ``antbird_nvb_<corner>_late.lib``
     - setup
     - input setup and hold arcs, latest clock-to-output at each output
   * - ``antbird_nvb_<corner>_early.lib``
     - hold
     - the same input arcs, earliest clock-to-output at each output
   * - ``antbird_nvb_<corner>.sdc``
     - both
     - the hand-off SDC without driving cells, under which the views are written and compared

Two views are needed because ``write_timing_model`` keeps one clock-to-output delay, the latest. The early view takes each clock-to-output table of the late view, moved by the earliest arrival at that output less the latest one in flat timing.

The views already contain the block's derates, 5% on cell and net delays and 10% on SRAM cell delays (Constraints, Clocks). ``write_timing_model`` sets derates aside, and a derate applied at the chip cannot rebuild a setup or hold arc, because such an arc mixes data and clock delays. The derated delays are therefore written as SDF and read back before the views are written. Two kinds of SDF entry would not come back as flat timing has them, so they are rewritten first: a cell's conditional delays match no arc when read back, so each pin pair keeps one entry of the least early and the greatest late delay over its entries, which is what flat timing takes over the arcs; and the timing checks, which the SDF would fix at the slews of the session that wrote it, are left out, so the setup and hold of each register come from the cell library at the slews at its pins, as in flat timing. The chip must not derate the views again, so it sets ``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on ``[get_lib_cells */antbird_nvb]``, while its own cells and nets keep their derates.

The reset pins are bounded from the pin by ``set_max_delay 1250 -ignore_clock_latency`` (Constraints, Resets), which a setup arc counted from the clock pin cannot express, since the block's clock latency is already taken off inside it. The setup arcs of ``apb_rst_n`` and ``core_rst_n`` are therefore set to the block's own part of the bound, the bound less the flat slack, which is the delay from the pin to the slowest synchronizer with its recovery time. The chip must time its reset into these pins with ``set_max_delay -ignore_clock_latency`` and no hold check, as the block does. Timed as an ordinary clocked recovery check instead, these arcs are pessimistic by the block's clock latency.

Each corner's views are compared with the flat netlist and its SPEF under the same SDC by ``make compare-views``. The views are timed in a wrapper that ties each of their pins to a top port of the same name, read as above with the derates of the view cell set to 1.0, and the budgets that count from a register's clock pin are moved to the clock port by that pin's flat arrival. The ports compared are the lowest, middle and highest bit of every bus and every single-bit port except the clocks. The worst setup and the worst hold slack from or to each of them must agree within 4 ps, and a port that is timed on one side only is a failure. A port that neither side times must be an input without loads or an output driven by a tie cell through buffers, which the comparison checks in the flat netlist. The limit is the part of the hold margin that is left to the chip. Hold is repaired to 10 ps at FF, of which flat timing with the neighbours takes up to 6 ps (ASAP7 flow note, Stage margins), so a view that is more than 4 ps optimistic could hide a hold miss.

On release 1.5's block, with the views written again by the present ``make views`` (compare_views_06), every corner agrees within 1 ps at all 58 sampled ports. A positive difference in the table means that the view reads more slack than flat timing.

.. list-table::
   :header-rows: 1

   * - Slack
     - SS
     - TT
     - FF
   * - Input setup
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - Input hold
     - 0.0 ps
     - 0.0 ps
     - -0.3 to 0.0 ps
   * - Output setup
     - +0.6 to +0.8 ps
     - +0.5 to +0.7 ps
     - +0.4 to +0.6 ps
   * - Output hold
     - -0.1 to +0.2 ps
     - -0.2 to 0.0 ps
     - -0.2 to -0.1 ps
   * - Reset bound
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps

The output setup difference comes from the view's load tables. ``write_timing_model`` adds the change of the output buffer's delay with the external load straight from the cell library, without the derate, so about 5% of that change (under 1 ps at 4 fF) is missing. The early clock-to-output tables and the reset arcs are taken from flat timing, so for those the comparison shows that the views carry the values, not that an independent model agrees.

The views in release 1.5's hand-off were written before the SDF was rewritten, and their input hold is up to 4.6 ps optimistic, at ``drv_sq_ready`` at SS (checks_15): an OA21 before its register read its default arc's delay where flat timing takes a conditional arc 1.0 ps shorter, and the register's hold time came from the SDF at 8.0 ps where the library gives 11.6 ps at the slews of the path (view_trace_01). A chip that reads those views keeps 5 ps of its own hold margin on ``drv_sq_ready`` and 3 ps on ``fab_rsp_tready`` (+2.6 ps at SS); with views written by the present ``make views`` it needs none. Nine sampled ports are timed on neither side: ``apb_paddr[0]``, ``drv_cq_data[64]``, ``fab_cap_tuser[16]`` and ``fab_cap_tuser[31]`` have no loads, and ``fab_rsp_tdata[128]``, ``fab_rsp_tdata[255]``, ``fab_rsp_tlast``, ``fab_rsp_tuser[16]`` and ``fab_rsp_tuser[31]`` are tied.

Resets
------

Both resets are active low, asserted asynchronously and released through synchronizers inside the block, so the chip may release them at any point of the clocks. The pins have no input delay. Each reset is specified alone in the Antbird-NVB interface, section Resets, and the chip needs no order between them.

Of a core reset the interface says, "While ``core_rst_n`` is low, and from its rise until the zone table walk has ended, ``fab_cap_tready`` and ``drv_cq_ready`` are low, and ``fab_rsp_tvalid`` and ``drv_sq_valid`` are low. The neighbours on ``core_clk`` are reset with the same signal, so no transfer spans a core reset." The chip must therefore give the fabric transport engine and the PCIe queue engine the same ``core_rst_n`` for their core-domain logic. The walk takes 256 core cycles, and capsules are accepted once CONTROL.ENABLE is set. During a core reset or a walk, every APB access is answered with ``apb_pslverr``, in one of the first 3 cycles of its access phase except just after a walk starts.

Of an APB reset alone the interface says, "``apb_rst_n`` resets only the APB side. While it is low, ``apb_pready`` and ``apb_pslverr`` are low and the core keeps running." The first access after an APB reset waits two ``apb_clk`` cycles.

Scan
----

The block has nine chains, from ``scan_in[i]`` to ``scan_out[i]``, with ``scan_en`` common to all of them. Chains 0 to 7 are clocked by ``core_clk`` and chain 8 by ``apb_clk``. In the ``shift`` mode both clocks run at 10 ns (100 MHz) with ``scan_en`` at 1. The scan flops have an inverting output, so a chain may invert its data, and the chains are stitched in placement order, so their lengths and order come from the layout.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Run
   * - 0 to 7
     - ``core_clk``
     - 1,833 to 1,838 each
     - place_05
   * - 8
     - ``apb_clk``
     - 137
     - place_05

These lengths are those of the frozen RTL. The lengths of the packed-array netlist are not recorded, and its shift simulation passes through all nine chains on the placed netlist (sim_scan_01). A change of ``scan_en`` is timed by neither mode, so the tester must leave a full shift period after it before the next clock edge (Constraints, Scan).

Power
-----

The supply pins are ``VDD`` and ``VSS`` on M9. The block's M8 and M9 straps are 1.6 um wide at a pitch of 10.8 um over the whole block, and the chip's grid connects to the M9 straps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Static drop, 3 mW in each SRAM macro
     - 2.14% (15.0 mV) on VDD and 2.09% (14.7 mV) on VSS, with M5 and M6 straps every 10.8 um
     - signoff_21
   * - Power on the bench workload
     - 68.2 mW at TT, the macros' part an estimate from their typical-only view
     - signoff_21

The static drop limit of 3% per rail covers the block and the chip together, since their drops add. With 2.14% taken inside the block, 0.86% is left to the chip from its supply to the block's M9 pins.

Halos and keep-outs
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Where
   * - Core margin
     - 2.16 um
     - between the die edge and the core on every side, holding only the pins
   * - Macro row
     - flush with the core's south edge
     - ten macros, 2.16 um from the die's south edge, with obstructions on M1 to M4
   * - Macro halo
     - 2.0 um in x, 1.08 um in y
     - around each macro, kept free of cells from the core's south edge to 1.08 um above the macro
   * - West end
     - 40 um
     - of core kept free of macros, for the parser and the response output
   * - East end
     - 20 um
     - of core kept free of macros, for the submission output and the completion input
   * - Channels
     - at least 15 um
     - between macro pairs
