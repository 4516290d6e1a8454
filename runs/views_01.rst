Timing views against flat timing at SS: view_trace_01 and compare_views_06
=========================================================================

Runs view_trace_01 and compare_views_06, on release 1.5's finished block (the thirteenth pass with the metal repair, build folder of runs/route_21.rst). No stage of the flow was run.

The miss
--------

``make compare-views`` on that block (checks_15) failed at SS on one port::

    compare views: ss   drv_sq_ready         drv_sq        156.4      156.4    +0.0       85.6       90.1    +4.6
    compare views: FAIL ss drv_sq_ready: hold slack 90.1 ps in the model against 85.6 ps flat, +4.6 ps apart

TT (+3.4 ps) and FF (+1.7 ps) passed at the same port, and ``fab_rsp_tready`` read +2.6 ps at SS. Every input hold difference at every corner was in the view's favour, from +0.2 to +4.6 ps; input setup agreed to 0.0 ps.

The trace (view_trace_01)
-------------------------

The comparison script was run with ``report_checks -from drv_sq_ready -path_delay min`` added on the flat side and on the view side, and the views stage's own session was run up to ``write_timing_model`` with the same report, on the same path: ``drv_sq_ready`` through ``input148`` and five gates to ``u_submission_stage.output_count[0]``, launched from the reference pin's early arrival of 365.16 ps and captured at a late arrival of 423.73 ps.

.. list-table::
   :header-rows: 1

   * - Term
     - Flat timing
     - Views session (SDF read back)
   * - Data arrival at D
     - 528.93 ps
     - 529.87 ps
   * - of it, ``_064600_`` (OA21x2) B to Y, fall
     - 23.98 ps
     - 24.94 ps
   * - Library hold time at the register
     - 11.64 ps
     - 8.01 ps
   * - Slack
     - 85.57 ps
     - 90.14 ps

The views session is the one whose delays ``write_timing_model`` puts into the view, so the view's hold constraint (267.03 ps, read in the early view) carries both differences, 0.94 and 3.63 ps, which add to the 4.57 ps of the comparison. The slews at D (10.35 ps) and at the clock pin (39.28 ps) are the same on both sides.

Both come from the SDF through which the views stage folds the derates into the delays:

- The SDF written by OpenSTA holds for the OA21's B to Y an entry without condition, fall 26.23 ps before the derate, and three conditional entries (``COND (~A1 & A2)`` with 25.25 ps, and two more). Read back, the conditional entries match no arc, so every arc of the pin pair takes the entry without condition: 26.23 x 0.95 = 24.92 ps. Flat timing takes the least of the arcs for an early path, 25.25 x 0.95 = 23.98 ps.
- The SDF also holds the timing checks, each a fixed value from the session that wrote it. Read back, the register's hold is annotated and no longer follows the slews at its pins: 8.01 ps against the library's 11.64 ps at the path's slews.

Input setup agreed to 0.0 ps at every sampled port before the fix; why the annotated setup checks did not move it was not traced.

The fix
-------

The views stage (commit 58f864d) now rewrites the SDF before it reads it back: each pin pair of a cell keeps one entry, the least early and the greatest late delay over its entries with and without condition, and the timing checks are left out, so that the graph computes each from the cell library at the slews at its pins, as flat timing does; no derate applies to checks. The stage prints what it merged and left out, and stops on an SDF line that it cannot read::

    views: ss SDF read back with 225521 conditional delays merged into their pins' entries and 595334 timing checks left out

The commit message names the comparison compare_views_05; that name was already taken by an earlier run, and the run is compare_views_06.

compare_views_06
----------------

The views of release 1.5's block were written again with the new stage into a scratch folder, one corner a session, from the block's finished database and its hand-off SDC and SPEF, and ``scripts/compare_views.tcl`` and ``scripts/check_views.tcl`` were run on them. All three corners pass::

    compare views: ok at ss, 58 ports within 4.0 ps
    compare views: ok at tt, 58 ports within 4.0 ps
    compare views: ok at ff, 58 ports within 4.0 ps
    check views: ok, abstract, netlist, SPEF, SDC and 6 timing views read back

.. list-table::
   :header-rows: 1

   * - Largest difference
     - SS
     - TT
     - FF
   * - checks_15 (views of release 1.5's hand-off)
     - +4.6 ps, input hold, ``drv_sq_ready``
     - +3.4 ps, input hold, ``drv_sq_ready``
     - +1.7 ps, input hold, ``drv_sq_ready``
   * - compare_views_06
     - +0.8 ps, output setup
     - +0.7 ps, output setup
     - +0.6 ps, output setup
   * - Input hold, range in compare_views_06
     - 0.0 ps
     - 0.0 ps
     - -0.3 to 0.0 ps

The output setup differences are unchanged; they come from the view's load tables (the Antbird-NVB integration guide, Timing views). The views in release 1.5's hand-off are those of checks_15, written by the earlier stage.
