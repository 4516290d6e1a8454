The clock check's mean against the port budgets' mean
=====================================================

Runs clock_mean_01 to clock_mean_04, on signoff_14's finished block (``final.odb`` with ``views/antbird_nvb.spef``), at SS and FF. On that block the project's clock check counted port registers from a ``core_clk`` mean of 432.8 ps at SS, while sign-off's port register skew and the port budgets, whose reference pin ``at_mean_arrival`` sets, counted from 402.0 ps.

Trace
-----

Run clock_mean_01 read every register clock pin of both clocks in one openroad session per corner, set up as the check sets it up, and wrote its early and late rise arrival, once with the constraints' derates and once with them removed. A third session reported the clock path of sign-off's reference register at SS.

Both means average the same pins: 14,707 ``core_clk`` and 145 ``apb_clk`` flop clock pins, the ten SRAMs left out. Both take the rising edge, the same parasitics (the sign-off command's extraction differs from the view's SPEF only in its date line) and one corner's libraries per session. Neither has a clock source latency, and both count the clock port's driving cell (39.7 ps late, 33.8 ps early at SS). They differ in which arrival they average:

- The check took the late arrival (``arrival_max_rise``). It carries the 1.05 late derate and the upper end of each Liberty pin's capacitance range.
- Sign-off takes, for each register, the midpoint of its early and late rise arrival. The early arrival carries the 0.95 derate and the lower end of the capacitance range. The midpoints from clock_mean_01 match every sink arrival in the sign-off command's SS and FF timing tables within 0.001 ps, and their mean is its reference (``u_zone_serializer.s1_last_lba[44]`` at SS: late 433.12 ps, early 370.92 ps, midpoint 402.02 ps).

The check's mean therefore lies later by half the spread between late and early arrival, which splits into a part from the derates and a part from the capacitance ranges:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Late mean (ps)
     - Early mean (ps)
     - Midpoint mean (ps)
     - Gap (ps)
     - From the derates (ps)
     - From the pin capacitance ranges (ps)
   * - ``core_clk``, SS
     - 432.80
     - 371.24
     - 402.02
     - 30.78
     - 20.07
     - 10.71
   * - ``core_clk``, FF
     - 240.29
     - 207.18
     - 223.74
     - 16.55
     - 11.17
     - 5.38
   * - ``apb_clk``, SS
     - 168.64
     - 142.48
     - 155.56
     - 13.08
     - 7.76
     - 5.32
   * - ``apb_clk``, FF
     - 90.70
     - 77.36
     - 84.03
     - 6.67
     - 4.20
     - 2.47

Without derates the late and early ``core_clk`` means at SS are 412.19 and 390.78 ps. The derates scale them exactly (by 1.05 and 0.95), and the remaining 21.41 ps comes from the lower pin capacitances of the early analysis, for example 0.323 against 0.448 fF at an SDFHx1 clock pin.

Fix
---

The port budgets count from the midpoint mean, so ``scripts/check_clocks.tcl`` now takes each register's midpoint of early and late rise arrival, for the mean, the port registers and the SRAM clock pins. The insertion limit still reads the late arrival. Its port register offsets now equal sign-off's port register skew: -34.1 ps at SS (``_115557_``) and +46.6 ps at FF (``u_completion_builder.pin_cid[6]``) for ``core_clk``, and 6.0 and 7.0 ps for ``apb_clk``.

.. code-block:: text

   clock_mean_02 (check before the change)
   check clocks: core_clk at ss, mean 432.8 ps, insertion up to 496.0 ps, 776 port registers within -38.4 ps, 10 SRAMs within +21.3 ps
   check clocks: core_clk at ff, mean 240.3 ps, insertion up to 308.4 ps, 776 port registers within +51.5 ps, 10 SRAMs within -22.3 ps
   clock_mean_03 (check after the change)
   check clocks: core_clk at ss, mean 402.0 ps, insertion up to 496.0 ps, 776 port registers within -34.1 ps, 10 SRAMs within +23.1 ps
   check clocks: core_clk at ff, mean 223.7 ps, insertion up to 308.4 ps, 776 port registers within +46.6 ps, 10 SRAMs within -19.3 ps

Port registers beyond the check's 30 ps, ``core_clk`` (no ``apb_clk`` port register is beyond it under either mean):

.. list-table::
   :header-rows: 1

   * - Registers
     - SS, late mean (ps)
     - SS, midpoint mean (ps)
     - FF, late mean (ps)
     - FF, midpoint mean (ps)
   * - ``u_completion_builder.pin_cid`` [0] and [4] to [15], ``u_submission_stage.sent_valid``
     - +33.6 to +35.8, fail
     - +30.4 to +32.3, fail
     - +49.2 to +51.5, fail
     - +44.5 to +46.6, fail
   * - ``u_completion_builder.pin_cid[3]``
     - +32.3, fail
     - +30.2, fail
     - +38.0, fail
     - +34.9, fail
   * - ``u_completion_builder.pin_cid`` [1] and [2]
     - +31.1 and +31.8, fail
     - +29.1 and +29.7, pass
     - +36.8 and +37.4, fail
     - +33.9 and +34.4, fail
   * - ``_115557_`` (reset synchronizer output)
     - -38.4, fail
     - -34.1, fail
     - -27.8, pass
     - -25.1, pass
   * - ``_115555_`` (reset synchronizer output)
     - -31.4, fail
     - -27.6, pass
     - -21.8, pass
     - -19.6, pass
   * - ``u_submission_stage.drv_sq_data`` [244] to [246], [248], [249], [251]
     - pass
     - pass
     - +32.3 to +32.9, fail
     - +30.3 to +30.8, fail
   * - ``u_submission_stage.drv_sq_data[96]``, ``u_completion_builder.fab_rsp_tdata`` [115] to [117] and [120], ``u_completion_builder.pin_status`` [1], [2], [4] to [6], ``u_capsule_parser.pin_beat[108]``
     - pass
     - pass
     - +30.1 to +31.7, fail
     - +27.3 to +29.5, pass
   * - Problems in all
     - 19
     - 16
     - 34
     - 23

The same block thus fails the check on 16 port registers at SS and 23 at FF once the mean is the budgets' one. The late west-end registers and the early reset synchronizer output stay, since their cause is the tree.

Bad input
---------

Run clock_mean_04 applied ``tests/cases/clocks_late_sram.tcl`` (a delay cell in front of one context SRAM's clock pin) before the changed check at SS. The check fails as ``make checks-fail`` expects:

.. code-block:: text

   check clocks: FAIL core_clk: insertion delay 726.3 ps, limit 500 ps
   check clocks: FAIL core_clk: SRAM u_context_store.u_word0_ram.u_macro/clk at +282.1 ps from the mean
   check clocks: FAIL 18 problems at ss

Before the change the same case read +293.5 ps. The case still needs nothing else. The check was run directly with the block's files read in place, as ``make check-clocks`` and the case's line in ``make checks-fail`` run it. ``make checks-fail`` as a whole was not run, and neither was the sign-off command.
