Clocks and pin slew on a routed trial
=====================================

Run clocks_01 is ``signoff run --only clocks,electrical`` on the database of trial route_08, the fourth pass's global route (grt_11, commit 831aeb4) after three detailed routing passes with the clock nets' spacing rule cleared. It had 1,738 routing violations left and no ECO, so it is no finished block, but its tree is the one that the flow builds today, and the sign-off command extracts it in full.

Port registers
--------------

Every port register of ``core_clk`` lies within 62.5 ps of the mean arrival at every corner, in both modes. The tree below split clock gates therefore meets the port skew item without a trunk of its own.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival (ps)
     - Farthest port register from the mean (ps)
     - Register
   * - SS
     - 466.2
     - 49.3
     - ``u_completion_builder.pin_cid[4]``, late
   * - TT
     - 333.4
     - 48.9
     - the same
   * - FF
     - 258.9
     - 46.7
     - the same

The 84 ``apb_clk`` port registers lie within 9.2 ps of their mean.

Clock pin slew
--------------

At TT, 53 of 14,852 clock pins are over 60 ps, the worst 101.3 ps at ``u_completion_builder.error_credit_result``. The ECO's clock leaf sizing, which this database has not been through, takes the drivers of such pins one size up.

Pin slew
--------

407 pins are over 320 ps at SS in either mode, 62 at TT and 51 at FF. Half of them (196) are SE pins of clock gates and of the scan flops beside them:

::

    u_range_tracker.g_entry[9].u_entry.u_gate_end.u_cell/SE          0.634 ns
    u_range_tracker.g_entry[6].u_entry.u_gate_end.u_cell/SE          0.634 ns
    u_range_tracker.g_entry[5].u_entry.u_gate_end.u_cell_split1/SE   0.587 ns

The tree stage gave each copy of a split gate the original gate's SE net, which is a leaf of the scan enable tree and is kept from repair, and moved the original gate to the first of its stretches. Those leaves then ran along the strip. The tree stage now takes each moved or copied gate's test enable from the nearest leaf of the same level (commit bef20c3). On place_09's placement this cuts the enable tree's half-perimeter wire after the split from 15,088 to 10,695 um, against 10,630 um before it, and its longest net is again the 248.7 um of an upper level, where the old split had made a leaf of 324.4 um.

The other pins over the limit, up to 395 ps, are data pins after extraction, which the ECO's repair at a 10% margin is there to take. None of this is shown on a finished block yet.
