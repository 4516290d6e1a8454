Fourth pass through the flow
============================

Runs place_09 to route_06 took the packed-array RTL from an empty build folder through the flow at commit 831aeb4. Two changes answer the first-pass violation map of runs/route_05.rst: the M5 and M6 straps stand every 10.8 um instead of 5.4 um, which halves the grid's V2 to V4 stacks, and the global router holds back half of M2 and 40% of M3 instead of a quarter of each. The shared flow also takes the scan ports, the reset synchronizer and the macro libraries from the setup file now, which changes no result. Synthesis, placement and the tree came out exactly as in the third pass and its trials (67,857 cells, +60.5 ps at placement, +14.5 ps and 5,042 delay cells after the tree, as in place_08 and cts_13), since the grid is not seen before global routing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other figures
   * - place_09
     - detailed placement
     - +60.5 (ideal clocks)
     - not run
     - 3.1% SLVT, 19,564 um2 with macros
   * - cts_14
     - clock tree and repair, gates split at 20 um
     - +14.5
     - +1.9
     - 143 gates split into 282 copies, 5,042 delay cells, 20,866 um2
   * - grt_11
     - global route and repair
     - +17.9
     - +3.6
     - overflow 0, 3.7% SLVT, 20,915 um2; -42.5 ps before the stage's repair
   * - route_06
     - detailed route, 12 threads
     - not reached
     - not reached
     - 26,091 violations after the first pass (55 minutes, 32.1 GB peak)

Global route moved demand off M2 as route_04 did, and the thinner grid gave M4 and M6 more room:

::

    grt_09 (third pass's trial)               grt_11
    M2  732442  340595  46.50%               M2  485986  251476  51.75%
    M3 1015418  393909  38.79%               M3  791826  359529  45.41%
    M4  879526  361103  41.06%               M4  885697  399328  45.09%
    M5  828095   76483   9.24%               M5  850820  109734  12.90%
    M6  786698  293962  37.37%               M6  849902  343380  40.40%

First routing pass
------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - route_05 (grid at 5.4 um, a quarter held back)
     - route_04 (grid at 5.4 um, adjusted)
     - route_06 (grid at 10.8 um, adjusted)
   * - M2
     - 20,768
     - 15,836
     - 15,362
   * - M3
     - 7,817
     - not kept
     - 4,777
   * - M4
     - 5,003
     - not kept
     - 3,928
   * - all
     - 35,807
     - 28,579
     - 26,091

The adjustment accounts for most of the change on M2, where route_04 had already brought it, and the grid for the change on M3, where Metal Spacing fell from 2,642 to 1,265 and eolKeepOut from 1,453 to 692. The first pass has about three quarters of the third pass's violations, not the third that was aimed at. Its time is not comparable with route_03's 48 minutes, because other jobs shared the machine.

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    421      0    297      0     51      0      7      0
    EOL                  0   1155      0    181      0    199      0     25      0      8      0      2
    Metal Spacing      227    573      0   1265      0   1073      0    155      0     57      0      2
    Recheck             26   4160      0   2377      0    707      0    156      0     28      0      1
    Short                0   1800     50    262     14    897     50    134      8    146      4      2
    eolKeepOut           0   7674      0    692      0   1052      0    123      0     24      0      6

The router writes its report after every pass from the second on (``route_drc.rpt-1.rpt`` and so on), but none after the first, even with ``-drc_report_iter_step 1``, so no location map of route_06's first pass exists.

The route was stopped 30 minutes into its second pass, at 10% of the pass, to free the machine for trial route_07 below. No ECO, finish or sign-off run followed, so the fourth pass has no extracted timing.

Clock nets without the double-spacing rule
------------------------------------------

Trial route_07 took grt_11's database, cleared the non-default rule that the tree builder had put on 1,208 clock nets, and ran one router pass (13 threads, with nothing else on the machine for most of it). Its guides are grt_11's, so only the spacing rule differs from route_06.

::

    ndr: rule cleared on 1208 nets
    [INFO DRT-0199]   Number of violations = 21970.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    179      0     88      0     41      0      5      0
    EOL                  0   1119      0    127      0    122      0      3      0      4      0      1
    Metal Spacing      226    497      0    750      0    358      0      7      0     37      0      1
    Recheck             31   4088      0   2318      0    562      0     85      0     29      0      2
    Short                0   1721     52    197     17    463     11     45      7    125      5      2
    eolKeepOut           0   7518      0    468      0    635      0      9      0     12      0      3

.. list-table::
   :header-rows: 1

   * - Layer
     - route_05
     - route_06
     - route_07
   * - M2
     - 20,768
     - 15,362
     - 14,943
   * - M3
     - 7,817
     - 4,777
     - 3,860
   * - M4
     - 5,003
     - 3,928
     - 2,140
   * - all
     - 35,807
     - 26,091
     - 21,970

The rule's cost was on M3 and M4, where the trees run: Metal Spacing on M4 fell from 1,073 to 358 and Shorts from 897 to 463. The pass took 21 minutes of routing against route_06's 55, though route_06 shared the machine. Near the clock gates the markers fell to 1.54 times their share of the area, from 2.45 in route_05. The clock file now builds the tree without the rule, which the next pass will show.

.. figure:: route_07_map.png

   Markers of route_07's first pass, drawn as in runs/route_05.rst. The lines under the M5 straps now stand every 10.8 um.

After the three changes the first pass has 61% of route_05's violations, not the third that was aimed at. M2 holds two thirds of them, 7,518 as end-of-line keep-outs beside the cells' pins, and the markers near the grid's stacks are still 2.6 times their share of the area (14.6% of them in 5.7% of the core).

Placement under the fitted layer values
---------------------------------------

Run place_10 took commit 9c9a476, whose setup file holds the fitted layer values and the derived targets, through placement from an empty build folder. The same netlist and placement steps now read -17.1 ps at the worst endpoint, against a target of 45 ps, where the kit's values read +60.5 ps (place_09). The change is the estimate's, since the fitted placement value carries 18% more capacitance a micron, and it is of the size that extraction showed: the same endpoints read -41.9 ps after one router pass (route_05). Placement repairs only the worst tenth of the violating endpoints, so it does not reach the new target, and the tree stage and global route have not yet run under the fitted values.

Convergence without the rule
----------------------------

Trial route_08 ran the router again on the same cleared database at the same 13 threads, for three passes, the ones that route every net again. Its first pass repeated route_07 exactly (21,970 violations), the second left 2,915 in 20 minutes, where route_03 had left 6,782 after its second pass, which took 68 minutes on 12 threads, and the third left 1,738 in 10 minutes, 54 minutes of routing in all. The passes after the third work only around the violations that are left; they were not run, so a route to zero is not yet shown.

::

    [INFO DRT-0199]   Number of violations = 2915.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0     73      0     30      0     11      0      2
    EOL                  0    196      0     25      0     39      0      0      0      0      0
    Metal Spacing       67     36      0    267      0     60      0      0      0      0      0
    Recheck             17    465      0    292      0     29      0      0      0      0      0
    Short                0     85      1     12      0     49      0      1      0      4      0
    eolKeepOut           0    915      0     82      0    154      0      3      0      0      0

.. figure:: route_08_map.png

   Markers left after route_08's second pass, drawn as in runs/route_05.rst.

Of the 2,915 left, 19% lie within 0.15 um of the grid's stacks, in 5.7% of the core (3.35 times their share, most on M3), and only 52 name a clock net. The stacks are the next cause to work on.
