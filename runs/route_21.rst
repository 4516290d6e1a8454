route_21: the thirteenth pass, on the repaired RTL
===================================================

The thirteenth pass is one ``make signoff`` from a clean checkout of commit cb6b006 with an empty build folder (flow from 06:49 UTC). Against the twelfth pass (runs/route_20.rst) it changes the RTL, one constraint, the floorplan's outline rule and the stage margins:

- Six RTL repairs: overflowed writes over more than one zone, or marked before a change of ZONE_SHIFT, hold every read of their namespace; CONTROL.ENABLE acts on the beats that the port has accepted; CAPSULES_RECEIVED and CAPSULES_DISCARDED count at the port; Select All changes only the zones of the NVMe ZNS sets; and a waiting local error takes the completion builder's context read first. Synthesis gives 69,440 cells, 1,593 more than the twelfth pass.
- Paths from ``apb_clk`` into ``core_clk`` are bounded by 2000 ps, two core periods less 500 ps for the clock arrivals that ``-ignore_clock_latency`` drops (Antbird-NVB constraints, Crossings).
- The die is the outline of RTL freeze, 434.59 x 86.67 um, which the die limit names, in place of one derived at 53% from the cells. The repaired RTL starts at 53.5%.
- The stage margins are -20, -5 and +25 ps, set with their reasons before the pass.

The outline
-----------

The first mend of the overflowed writes kept a last zone and a wrap bit a tag, twelve flops a tag with the stale bit. Synthesized, it gave 71,580 cells and 11,916 um2 of cells with scan, and at 53% the floorplan derived a die of 447.23 x 89.37 um (39,969 um2), over the specification's 37,670 um2. At the frozen outline the same cells would have started at 56.5%, outside the floorplan check's 53 +- 1.5%. With one bit a tag that makes an overflowed write over more than one zone hold every read of its namespace, the cells with scan are 10,899 um2 and the frozen outline starts at 53.5%:

.. list-table::
   :header-rows: 1

   * - Mend
     - Cells
     - Cells with scan (um2)
     - Die at 53%
     - Start at the frozen outline
   * - first and last zone a tag
     - 71,580
     - 11,916
     - 447.23 x 89.37 um
     - 56.5%
   * - first zone and an any-zone bit a tag
     - 69,440
     - 10,899
     - 434.59 x 86.67 um
     - 53.5%

Stages
------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
   * - place_23
     - -3.7
     - -
     - 56% of the core after placement
   * - cts_43
     - -7.8
     - +7.7
     - 1,514 delay cells, 10 balancing buffers, 1 of 10 SRAM buffers moved
   * - grt_26
     - +42.2
     - +10.0
     - overflow 0
   * - route_21
     - +25.5
     - +1.6
     - 0 violations after 7 passes, 40.3 minutes at 12 threads, extracted
