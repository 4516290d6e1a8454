Constraints
===========

Antbird-NVB has two clocks, ``core_clk`` (1250 ps) and ``apb_clk`` (10 ns), which are asynchronous to each
other. The block is timed in two modes. In ``func`` the clocks run at their own periods and ``scan_en`` is
low. In ``shift`` both clocks run at 10 ns and ``scan_en`` is high. Times in the SDC are in ps and
capacitances in fF.

Files
-----

Each mode has its own file, and both source a common file with the clocks, derates, drive, load, port groups
and exceptions.

========================================  =======================================================
File                                      Contents
========================================  =======================================================
flow/constraints/antbird_nvb_common.sdc   clocks, uncertainty, derates, drive and load, port
                                          groups, reset and crossing exceptions
flow/constraints/antbird_nvb_func.sdc     periods and port budgets of ``func``
flow/constraints/antbird_nvb_shift.sdc    periods and port budgets of ``shift``
========================================  =======================================================

The files read these Tcl variables:

``SIGNOFF_MODE``
   Set by sign-off, as a Tcl or an environment variable. Only when it is set does the ``func`` file hold
   ``scan_en`` low by case analysis. The flow reads the ``func`` file without it, so that the shift paths
   from each scan flop to the next are timed at the core period and get hold repair.

``clock_tree_built``
   Set to 1 by the flow after clock tree synthesis, before it reads the file again. The clocks are then
   propagated, and every port delay is given a reference pin at the register nearest the mean clock arrival.

The command units are set to ps and fF in the file itself, because the SRAM views are in ns and pF and the
first library read would otherwise set the units.

Clocks
------

=========  ========  ==========  ===========  ==============  =============
Clock      Port      ``func``    ``shift``    Setup margin    Hold margin
=========  ========  ==========  ===========  ==============  =============
core_clk   core_clk  1250 ps     10000 ps     25 ps           8 ps
apb_clk    apb_clk   10000 ps    10000 ps     25 ps           8 ps
=========  ========  ==========  ===========  ==============  =============

Cell and net delays are derated by 5% early and late. The SRAM macros have only a typical view, so their
cell delays are derated by 10% instead. Every input is driven by BUFx4_ASAP7_75t_R, and every output
drives 4 fF. No maximum transition or fanout is set beyond the library's own.

Port budgets
------------

A budget is the time taken outside the block, counted from the mean clock arrival at the block's
registers. Input delays have a minimum of 0. The time left inside the block is the period less the budget
and the setup margin.

==============================  ========  ========  ===========  =========
Ports                           Clock     ``func``  Left inside  ``shift``
==============================  ========  ========  ===========  =========
``fab_cap_*``, ``fab_rsp_*``    core_clk  560 ps    665 ps       2500 ps
``drv_sq_*``, ``drv_cq_*``      core_clk  500 ps    725 ps       2500 ps
``apb_p*``                      apb_clk   4000 ps   5975 ps      2500 ps
``scan_en``, chains 0 to 7      core_clk  500 ps    725 ps       2500 ps
chain 8                         apb_clk   500 ps    9475 ps      2500 ps
==============================  ========  ========  ===========  =========

A port is registered at the edge with only its pin buffer between pin and flop, so the time left inside holds
the wire and its repeaters. These ports are the exceptions:

* ``fab_cap_tready`` and ``fab_rsp_tvalid`` are ANDed after their register with the output of the west port
  reset synchronizer, and ``drv_cq_ready`` and ``drv_sq_valid`` with that of the east one.
* ``fab_rsp_tready`` and ``drv_sq_ready`` are not registered. Each is ANDed with its port's valid register
  and drives the port's output slots: the load of the port register, the clock gates of the hold registers,
  the slot count and the flag of a completed transfer.
* ``fab_cap_tvalid``, ``drv_cq_valid``, ``apb_psel`` and ``apb_penable`` pass the synchronous reset gate of
  their register.
* ``scan_en`` is not registered. It drives the scan enable of every scan flop and the test input of every
  clock gate.
* ``fab_rsp_tlast``, ``fab_rsp_tdata`` bits 255:128, 112, 95:88 and 79:64, and ``fab_rsp_tuser`` bits 31:8
  are constants.
* ``fab_cap_tuser`` bits 31:12, ``drv_cq_data`` bits 112 and 95:64, and ``apb_paddr`` bits 1:0 have no
  loads.

``scan_in[8]`` and ``scan_out[8]`` belong to chain 8, whose flops are clocked by
``apb_clk``, so they are timed on ``apb_clk`` in both modes. On ``core_clk`` they would form a crossing at
the pins.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are asserted asynchronously and reach only the reset synchronizers, which
release them in their own domain. They have no input delay. Each is bounded from its pin by one core period
with ``set_max_delay -ignore_clock_latency`` and has no hold check. The bound makes an assertion reach every
synchronizer within the cycle in which it arrives. ``core_rst_n`` also feeds the synchronizer that carries
the core reset into the ``apb_clk`` domain.

Crossings
---------

Only the handshake of ``apb_bridge`` crosses between the clocks:

=========================================  ========  ========  ==================
Signal                                     From      To        Structure
=========================================  ========  ========  ==================
request level                              apb_clk   core_clk  two-flop sync_cell
acknowledge level                          core_clk  apb_clk   two-flop sync_cell
core ready level                           core_clk  apb_clk   two-flop sync_cell
address, write data, strobes, direction    apb_clk   core_clk  hold registers
read data                                  core_clk  apb_clk   hold registers
=========================================  ========  ========  ==================

Every path between the clocks is bounded by ``set_max_delay -ignore_clock_latency`` and has no hold check.
There is no full false path or clock group between the clocks, because either would remove the bound. Clock
latency is left out because the phase between the clocks is arbitrary. Paths from ``core_clk`` into
``apb_clk`` are bounded by one core period (1250 ps), and paths from ``apb_clk`` into ``core_clk`` by two
core periods less a margin of 500 ps (2000 ps).

A hold register is loaded at the ``apb_clk`` edge that launches the level announcing it, and the receiving
side samples it only after the level has passed both synchronizer stages. The second stage takes the level
one core edge after the first, and the access is decoded and applied at the edge after that
(``access_valid`` is combinational from the second stage). A register in the core domain that reads the APB
hold registers therefore captures them two core periods after the edge at which the first stage takes the
level. Three terms shorten that time and are not timed, because ``-ignore_clock_latency`` drops clock
latency:

.. list-table::
   :header-rows: 1

   * - Term
     - Allowance
     - Measured by the clock check as
   * - The hold registers' clock, through ``u_gate_hold``, arrives after ``request_level``'s ungated ``apb_clk``
     - 180 ps
     - late arrival at the hold registers less early arrival at ``request_level``
   * - The first stage takes a level that arrives inside its hold window, after the edge
     - 80 ps
     - not measured: the largest hold time of any flip-flop in the kit's slow tables is 73.8 ps
   * - ``core_clk`` reaches the first stage after a register or SRAM that captures a hold register
     - 240 ps
     - late arrival at the first stage less early arrival at each capturing clock pin

The margin of 500 ps covers their sum. The clock check (``make check-clocks``) measures the first and third
on the finished block at SS and FF, and fails when their sum with the second's allowance exceeds the margin. The
path's own delay from the request level to the first stage only adds time and is not counted.
``hold_read_data``, which takes the decoded read data from the same addresses, is loaded a cycle later still.
In the APB domain the same order leaves at least two APB periods, far more than the bound of 1250 ps.

Scan
----

In ``func`` sign-off holds ``scan_en`` at 0, and in ``shift`` at 1. Note that OpenSTA passes no clock edge
through an ICG whose test enable is held at 1, so registers behind clock gates are untimed when the flow's
own tools read the ``shift`` file. Sign-off times them. The flow times shift paths through the ``func``
file with ``scan_en`` free instead. In that reading ``scan_en`` is bounded into every flop and clock gate
by the shift period of 10 ns, because it changes only in shift, where both clocks run at 10 ns. Its hold
check against the input's minimum delay of 0 stays, so that shift paths get hold repair. With the one-period
limit between the clocks on it, the clock tree stage's repair started at -457 ps (run cts_03), and with the
core port budget of 500 ps it left -43.4 ps at the clock gates' test pins after global route (run grt_04),
on paths that neither sign-off mode times.

Note that a change of ``scan_en`` is timed by neither sign-off mode, and the scan shift simulation holds it
at 1 throughout. A tester must therefore change it with a full shift period of settling before the next
clock edge. This is an open weakness of the test set-up, not a closed check.
