First-pass violation map
========================

Run route_05 is one pass of the detailed router (``detailed_route -droute_end_iter 0 -output_drc``, 10 threads) on the global-routed database of trial grt_09, which is the third pass's placement (place_08) with the clock gates split at 20 um (cts_13), at commit 5b6d5b0. It was run to find where the first pass's violations lie before anything in the flow changed. The router reported 35,807 violations after 77 minutes (30.6 GB peak), and its report lists 32,533 markers, which the map reads.

::

    [INFO DRT-0199]   Number of violations = 35807.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      215      0    879      0   2642      0   1308      0    142      0     69      0      7
    Recheck             32      0   4427      0   2670      0    666      0    113      0     40      0      2
    Short                0      1   3377    125    632     35   1205     29    103     16    251      5      3
    eolKeepOut           0      0  10143      0   1453      0   1512      0    121      0     36      0      9
    #stdCellPinNoAp        = 0
    #stdCellPinCnt         = 292637

The map is made by ``make violation-map``: ``scripts/route_context.tcl`` lists the database's macros, macro pins, cells by kind and the supply grid's wires and vias, and ``scripts/route_violation_map.py`` places each marker's centre against them. For each kind of object it counts the markers within a short reach of one (2 um of a macro pin, 1 um of a port buffer, 0.5 um of a clock gate or SRAM clock buffer, 0.2 um of a tap, 0.15 um of a V2 or V3 of the grid) and compares that share with the share of the free core that the same reach covers.

.. list-table::
   :header-rows: 1

   * - Near
     - Share of free core
     - Share of markers
     - Ratio
     - Layers
   * - supply stack (V2 to V4 under an M5 strap)
     - 11.2%
     - 22.9% (7,436)
     - 2.04
     - M2 2,657, M3 2,621, M4 1,785
   * - clock gate or its split copies
     - 5.5%
     - 13.5% (4,399)
     - 2.45
     - M2 1,806, M3 1,130, M4 1,026
   * - tap cell
     - 3.5%
     - 2.5% (821)
     - 0.72
     - M2 475
   * - port buffer
     - 1.5%
     - 0.4% (124)
     - 0.25
     - M2 54
   * - macro pin
     - 3.0%
     - 0.4% (127)
     - 0.13
     - M4 41

.. figure:: route_05_map.png

   Markers of the first pass in red over the core (west at the left), macros grey, port buffers blue, clock gates and SRAM clock buffers green. The vertical lines of markers stand every 5.4 um, under the M5 straps.

Causes
------

The grid (cause a) is confirmed. A fifth of the markers lie within 0.15 um of a V2 or V3 of the grid, twice their share of the area, and the picture shows them as vertical lines at the M5 strap pitch. Each M5 strap reaches the M2 rails through a V2 to V4 stack at every other row, 18,047 stacks in all, and the M3 and M4 landing pads of the stacks close the tracks under each strap. The straps were twice the kit's usual density, for a static drop of 1.11% against 3% (signoff_01). The rails' own drop between straps is below 0.1 mV at either pitch, since each rail carries about 0.2 uA per um of row, so the fix halves the M5 and M6 straps to a 10.8 um pitch, which halves the stacks (9,143).

The port buffers (cause b) are ruled out: the markers near them are a quarter of their share of the area. The same holds for the macro pin channels and, at 0.72, for the taps.

Pin access (cause c) is ruled out. The router's own pin access step found an access point for every one of 292,637 standard-cell pins and every macro pin.

The layer adjustments (cause d) are confirmed by trial route_04 (runs/route_03.rst): holding back half of M2 and 40% of M3 took the first pass from 35,155 to 28,579 markers and its M2 share from 20,641 to 15,836, for 7 ps of setup at global route. The fix takes those shares into the setup file.

Local density (cause e) counts, but not through hold repair. Markers per 5 um bin rise from 18 where cells cover under half of the bin to 43 to 53 above 60%, yet the bins above 70% hold only a tenth of the markers, and delay cells are 3 to 8% of the cell area across all classes.

A cause that the list did not name shows beside the clock gates. Markers within 0.5 um of a clock gate are 2.45 times their share of the area, and 18.8% of all markers name a clock net. Of these, 1,911 name a root net of a tree (``clknet_0_*``), mostly Metal Spacing on M3 and M4. The tree builder gave 1,208 clock nets of the database a non-default rule of double spacing, among them all 598 root nets, and with the gates split, each of the 282 copies starts a tree of its own in the middle of the logic. Taking that rule off the trees below the split gates is the next change to try; it is not in the fourth pass.

Layer fit
---------

Run rc_fit_01 extracted route_05's database (OpenRCX with the kit's rules) and fitted the estimates' per-layer values to it (``scripts/layer_rc_nets.tcl`` and ``scripts/fit_layer_rc.py``, as ``make layer-rc`` runs them). Its wires are those of one router pass, with the pass's violations still in them, so the fit stands for the routed block only as far as one pass's wire lengths and layers do. Via resistance was not fitted. M1 and M7 carry under 0.2% of the length and keep the kit's values.

.. list-table::
   :header-rows: 1

   * - Layer
     - Share of length
     - Kit R (kohm/um)
     - Fitted R
     - Kit C (fF/um)
     - Fitted C
   * - M2
     - 31.0%
     - 4.62e-02
     - 5.42e-02
     - 0.185
     - 0.158
   * - M3
     - 24.5%
     - 3.63e-02
     - 5.27e-02
     - 0.154
     - 0.169
   * - M4
     - 21.9%
     - 2.03e-02
     - 2.23e-02
     - 0.189
     - 0.209
   * - M5
     - 4.2%
     - 1.93e-02
     - 2.50e-02
     - 0.172
     - 0.128
   * - M6
     - 18.1%
     - 1.19e-02
     - 1.30e-02
     - 0.176
     - 0.215
   * - placement, signal
     - 
     - 3.23e-02
     - 3.00e-02
     - 0.173
     - 0.205

The global-route estimate under the fitted values has the sum of wire capacitance within 4.1% of extraction, but single nets scatter (median error 28%, 90th percentile 188%). On route_05's 200 worst setup endpoints (``scripts/rc_compare.tcl``), the kit's values put 131 beyond 20 ps, with extraction 23.4 ps worse on average and 87.2 ps at most. The fitted values put 42 beyond 20 ps, 3.7 ps worse on average and 81.2 ps at most. This is a fit checked on its own data, not yet on a route made with the fitted values.

The largest remaining differences come from single nets, not from a layer constant. On the path to ``u_zone_serializer.candidate[13]`` (``scripts/rc_path_nets.tcl``), 81 ps of the difference sit in two stages: an AO21x1 whose net the estimate loads with 16.6 fF (260 ps slew) and extraction with 10.1 fF (161 ps), and the OA21x2 that it drives. Clock arrivals on the launch and capture sides differ by about 23 ps each and cancel. The estimate counts a net's length from its global-route guides, which overstate a net that runs within a few GCells. The 401.5 ps of route_01 at the configuration clock gate's enable could not be traced net by net, since route_01's database is no longer kept. No endpoint of route_05 differs by more than 87.2 ps under either set of values. A route built with the fitted values is needed before the remaining gap can be told apart from the first pass's own faults.

The setup file keeps the kit's values in this pass, because the layer values are inputs of every stage from placement on and the fourth pass was already placed. The fitted values go into the setup file after the fourth pass's route.
