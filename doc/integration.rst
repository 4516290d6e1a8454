Antbird-NVB integration
=======================

Antbird-NVB is hardened flat as one level, ``antbird_nvb``, and is placed in the storage enclosure bridge chip as a hard block, twice, one copy for each 200G fabric port. Each copy sits as a 5:1 strip between the data-buffer block and the PCIe controller, with the fabric streams on its west edge, the drive side on its east edge, and APB, clocks, resets and scan at mid-north. The block is handed over as GDS, an abstract LEF, Liberty views at SS, TT and FF, a netlist, SPEF and the hand-off SDC. The abstract is written with ``-bloat_occupied_layers``, which covers every layer that the block uses, M1 to M9, with one obstruction over the outline, so the chip routes nothing across the block.

The block is not signed off. Every figure below names the run that produced it, and the figures of the release run will replace them. What is seen at the ports is specified in the Antbird-NVB interface document, and the constraints in the Constraints document.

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

No finished block of the current flow, with its clock gates split, has been measured yet. The figures that exist are register clock arrivals on ``core_clk`` after the tree stage, with placement parasitics, so they are tree-stage figures only. The latest arrival of cts_13 is already above the 500 ps limit.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Mean arrival
     - 5th to 95th percentile
     - Latest
     - Run
   * - ``core_clk``, SS
     - 487 ps
     - 455 to 522 ps
     - 590 ps
     - cts_13 (trial, tree stage)
   * - ``core_clk``, TT and FF
     - not yet measured
     -
     -
     -
   * - ``apb_clk``, every corner
     - not yet measured
     -
     -
     -

On the finished block of the previous flow, the clock arrival check found port registers up to 91 ps and SRAM clock pins up to 68 ps from the mean at SS (finish_01). The check stops at the first corner that fails, so TT and FF were not reached.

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

Run signoff_01, on the finished block of the frozen RTL, is the only measurement against these budgets. No setup miss there was at a port, since all 16 setup misses lay on the bound from ``apb_clk`` into ``core_clk``. Hold missed on scan inputs into SI pins at SS and TT. The skew of the port registers failed, and it comes out of the budgets, because they count from the mean arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Limit
     - Run
   * - Port register skew on ``core_clk``
     - 134 ps (501 of 776 port registers over)
     - 96 ps
     - 74 ps
     - 62.5 ps
     - signoff_01
   * - APB inputs reaching logic with no buffer
     - 11
     -
     -
     - 0
     - signoff_01

The port buffers added since then (run place_07) have not yet been measured on a finished block.

Timing views
------------

Each Liberty view is compared with the flat netlist and its SPEF at its own corner, under the same constraints, by ``make compare-views``. The view is timed in a wrapper that ties each of its pins to a top port of the same name. The ports compared are the lowest, middle and highest bit of every bus and every single-bit port except the clocks. The worst setup and the worst hold slack from or to each of them must agree within 4 ps, and a port that is timed on one side only is a failure. The limit is the part of the hold margin that is left to the chip. Hold is repaired to 10 ps at FF, of which flat timing with the neighbours takes up to 6 ps (ASAP7 flow note, Stage margins), so a view that is more than 4 ps optimistic could hide a hold miss. No finished block has been compared yet.

Resets
------

Both resets are active low, asserted asynchronously and released through synchronizers inside the block, so the chip may release them at any point of the clocks. The pins have no input delay. Each reset is specified alone in the Antbird-NVB interface, section Resets, and the chip needs no order between them.

Of a core reset the interface says, "While ``core_rst_n`` is low, and from its rise until the zone table walk has ended, ``fab_cap_tready`` and ``drv_cq_ready`` are low, and ``fab_rsp_tvalid`` and ``drv_sq_valid`` are low. The neighbours on ``core_clk`` are reset with the same signal, so no transfer spans a core reset." The chip must therefore give the fabric transport engine and the PCIe queue engine the same ``core_rst_n`` for their core-domain logic. The walk takes 256 core cycles, and capsules are accepted once CONTROL.ENABLE is set. During a core reset or a walk, every APB access is answered with ``apb_pslverr`` within 3 ``apb_clk`` cycles.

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
     - 1.11% (7.8 mV)
     - signoff_01
   * - Power on the bench workload
     - 65.1 mW, 52.9 mW of it in the macros (an estimate, from the macros' typical-only view)
     - signoff_01

The static drop limit of 3% per rail covers the block and the chip together, since their drops add. With 1.11% taken inside the block, 1.89% is left to the chip from its supply to the block's M9 pins. The grid has not changed since signoff_01, but the drop has not been measured on a later block.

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
