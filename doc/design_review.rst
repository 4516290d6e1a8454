Antbird-NVB design review
=========================

The plan was reviewed against the requirements before design work began, by working concrete cases through it by hand. Each row below is a case that broke the plan, the fix that the plan and the specification now carry, and the test or run that covers it. Bench runs are named by their ``+test`` argument. Rows marked open are not yet covered by a run that has passed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A read compared once at cycle 8 against a window that the write ahead of it had not yet entered, so a later read overtook an overlapping write (W1, R1 stalls, W2, R2 compared before W2 is inserted)
     - serious
     - Compare and insert interlocked, and a waiting read's hit bits masked by the entries' current valid bits every cycle
     - ``ordering`` (R1 sequences with writes and with appends, an entry freed in the compare cycle, entry edges and joins on every LBA bit), and the R1 fault variant of the pipeline model
   * - R2
     - One window entry held per unfinished write, so the rate fell to one command in 6.3 cycles at 32 entries with a 200-cycle round trip
     - serious
     - Entries hold merged ranges with a count of writes, and a write that finds no entry is forwarded and marked overflowed
     - ``window`` (300-cycle round trip), ``workload``, and the window-size script at 16, 32 and 48 entries
   * - R3
     - An APB zone read found no free bank slot under a single-zone stream and held ``apb_pready`` low for the whole stream
     - serious
     - APB zone access is a pseudo-command with its own issue slot
     - ``zones`` (APB zone reads during a single-zone append stream, wait bounded)
   * - R4
     - An APB zone write landed between an append's read and write-back and was lost
     - serious
     - The same pseudo-command path, ordered by the forward compare
     - ``zones`` (zone write between two appends, both orders), and the R4 fault variant of the pipeline model
   * - R5
     - After a core reset, completions for old tags freed new windows entries or answered new commands
     - serious
     - Both neighbours in the core reset domain, and completions for tags not in flight dropped and counted
     - ``core_reset`` (reset in mid-traffic with the neighbour models reset, completions for free tags)
   * - R6
     - The APB handshake failed across either reset (``apb_pready`` stuck, held data cleared while sampled)
     - serious
     - Core reset synchronized into the APB domain, hold registers without reset, cut accesses dropped by the core, first request after an APB reset waits for the acknowledge to be low
     - ``apb_reset`` (each reset during an access, an access in the first cycle after each)
   * - R7
     - The stated outline did not give 53% utilization
     - serious
     - Core derived from the synthesized cell area plus the macro area, over 0.53
     - the floorplan check in CI (starting utilization)
   * - R8
     - Ready outputs accepted a beat at the first edge of a core reset
     - serious
     - ``fab_cap_tready`` and ``drv_cq_ready`` gated by the reset synchronizer's output
     - ``core_reset`` (beat offered at the first edge)
   * - R9
     - After an odd number of stalled cycles the staging macro was read in the cycle in which it was written
     - minor
     - Release and ring read only in their own parity, both output beats in registers
     - ``ordering`` (odd stalls on every port)
   * - R10
     - The forward path carried the pointer but not the zone state, so an append after a fill or a Finish saw a stale state
     - minor
     - The result register forwards the whole zone entry
     - ``zones`` (fill then append at 2 to 6 cycles, entry read back over APB), and the R10 fault variant of the pipeline model
   * - R11
     - The clock gate wrapper used ICGx1, about 440 ps of transition into 106 flops
     - minor
     - ICGx2 or larger with the tree buffering below it
     - sign-off clock slew, open until the first full sign-off run
   * - R12
     - The kit's SRAM models OR writes into the old word or ship no body
     - minor
     - Own overwrite models named as the macros' models
     - ``zones`` pointer write-back tests; gate simulation is open until the first full sign-off run
   * - R13
     - Macro heights misstated, and the window and APB units crowded the centre
     - minor
     - Floorplan budgeted by unit area
     - placed density map of the first placement
   * - R14
     - The parser's flop count was low
     - minor
     - Counted at the first synthesis
     - synthesis count per unit

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Appends to one zone from two fabric queues mapped to two drive queues reached the drive out of order
     - serious
     - Writes, appends and zone management in a zoned namespace take the drive queue of their namespace map entry
     - ``zones`` (two fabric queues, a drive that arbitrates between its queues and keeps its own write pointers)
   * - S2
     - A host's zone reset or finish left the shadow pointer and state unchanged
     - serious
     - Zone Management Send is a serializer operation, and Select All walks every zone keeping its capacity
     - ``zones`` (every action, single zone and Select All), ``errors`` (row 13)
   * - S3
     - A repeated completion freed a window entry now held by another write
     - serious
     - A guard bit a tag, set at insert and cleared by the first completion, gates the release
     - ``ordering`` (second completion with another write on the entry), and the stray fault variant of the pipeline model
   * - S4
     - Window overflow stalled every read, so the rate depended on the window size
     - serious
     - A flag, a zone and an any-zone bit a tag for overflowed writes; a read waits only when such a write lies in its zones, covers more than one zone or was marked before a change of ZONE_SHIFT
     - ``window`` (more write ranges than entries with reads of other zones), ``tags`` (every tag in flight with overflowed writes) and ``overflow_zones`` (the ten-bit zone compare and its wrap)
   * - S5
     - A growing entry held reads of data whose writes had finished
     - serious
     - An entry closes to joins after 16 writes
     - ``window`` (reads of finished appends 100 cycles after completion)

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A command in the slot right after a walk step of its row read the bank before the walk wrote it back
     - serious
     - One empty issue slot follows every walk, the walk after reset included, and a Select All's own slot stays empty
     - the pipeline model, and ``zones`` (last-row zones as soon as the walk after a core reset lets them in, first- and last-row commands right behind each kind of Select All)
   * - M2
     - The bridge is correct only if the drive executes one zone's writes in queue order
     - serious
     - Stated as a requirement on the drive side in the interface document
     - message model with a reordering drive (fails as expected)
   * - M3
     - A fill followed by an append gives Zone Is Full with or without the forwarded state, so that test alone cannot fail
     - minor
     - The test also reads the entry back over APB and appends two cycles after a Finish or a Reset
     - ``zones`` (fill then append with APB read-back, appends two and four cycles behind a Finish, Reset, Offline, Open and Close of the same zone, every entry read back over APB)

Layout and runs
---------------

These cases come from working the layout scripts and the run records through against the requirements. A row whose fix has not yet been run is open, with what will cover it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The reasons for the stage margins in the setup file rest on estimates that agree with extraction within 20 ps, which no run shows. In route_01, 53 of the 200 worst endpoints differed by more than 20 ps, up to 401.5 ps at the configuration clock gate's enable
     - serious
     - Fit the layer resistance and capacitance to this block's extraction, and derive each stage's target from the measured change between that stage and extraction
     - open: with the fitted values the release pass has 39 of the 200 worst endpoints beyond 20 ps, up to 52.9 ps at one clock gate's enables (route_10), and the sixth pass 57, up to 63.6 ps (route_11). The stage margins are now derived from the fifth pass's measured change to extraction and are met in the release pass and in the sixth pass, release 1.1's block (make check-margins)
   * - L2
     - The power grid is denser than the static drop needs (M5 and M6 straps every 5.4 um, a V2 to V4 stack at every rail crossing, for 1.11% in signoff_01 against 3%), and what it costs in routing tracks is not measured
     - minor
     - M5 and M6 straps every 10.8 um, half the V2 to V4 stacks. Within 0.15 um of a stack lay 22.9% of the first pass's violations, in 11.2% of the free core (route_05)
     - route_06's first pass: M3 violations fell from 7,817 to 4,777, with the layer adjustment of the same pass; the drop is measured by the next full sign-off run
   * - L3
     - The ECO stage has never completed on a routed database. Run eco_01 stopped at DRT-1231 on the pin of a net that the ECO had not touched
     - serious
     - The ECO removes every signal wire after its edits and routes the block once from its guides. A retry in the same session kept the stopped pass's markers and stalled on them (eco_03)
     - eco_06 completed with zero violations on route_10's database but timed the nets that its repairs made without wires (-55.4 ps setup, -30.4 ps hold extracted). The ECO now estimates those nets from their global routes and runs in two rounds, the second on the first one's extraction: eco_12 and eco_13 completed with zero violations on route_11's database, at +3.8 ps setup and +7.1 ps hold extracted, and signoff_06 passes slack and electrical on the block finished from them (runs/route_11.rst). Reopened in part: once the clock edits move or resize clock gates, the second round stopped on RSZ-0074, because the global routes that its estimate read missed pins that the first round had moved (eco_26, eco_28, runs/route_13.rst). The ECO now estimates from placement under the extraction, and both rounds' repairs complete on route_12 and route_13 (eco_29 to eco_32). Both rounds then routed to zero violations on route_13 (eco_29 and eco_33; eco_34 and eco_35 with commit a4099d9, which sizes a moved clock driver only in the next round), and signoff_09 passes slack, electrical and clocks on the block finished from eco_35 (runs/route_13.rst). Reopened in part: the same flow built again gave a block that fails hold and clock pin slew, after the second round's routing drew a trunk clock net on M2 and M3 (signoff_10). A full global route in each round kept the trunk nets on the clock layers but moved untouched nets after the last repair, and 8 pins broke the slew limit (signoff_11); a global route of the changed nets alone, against the kept wires, passes slack and pin slew but drew one changed clock leaf net on M2 and M3, and one clock pin reads 90.5 ps at TT (signoff_12, runs/route_15.rst). A full global route followed by restoring the untouched nets' guides (commit 80bfb81) passes: signoff_13 ends SIGNOFF PASS on the block of eco_43 and eco_44, and one ``make signoff`` from a clean checkout of commit 498e361 repeats that block exactly, through eco_45 and eco_46, and signoff_14 ends SIGNOFF PASS on it (runs/route_16.rst)
   * - L4
     - The bound of two core periods from ``apb_clk`` into ``core_clk`` holds only if the core captures the hold registers no earlier than two core edges after the first synchronizer stage can see the request level. No test checks that order
     - serious
     - An assertion checks the order on every APB access, accesses cut by either reset included. It reaches inside the design, which the sign-off bench must not, so it stands in a testbench that wraps the sign-off bench (``make bench-internal``)
     - ``make bench-internal``: 2,521 accesses checked over the bench's runs, 18 cut by an APB reset and 5 by a core reset, closest capture 2 core edges. It fails on tests/cases/apb_bridge_early_capture.sv, a bridge that captures one edge early (``make checks-fail``)
   * - L5
     - The clock distribution below the split clock gates is what the tree builder made, not a structure designed from the floorplan
     - minor
     - The tree was found deep rather than long: every register sat about 500 ps from the port at either end of the strip as in the middle, with two builder levels below each of 591 gate copies. The tree now ends at the gates, each copy driving at most 20 registers within a 20 um square, and the SRAM clock buffers take the leaf driver's input (Antbird-NVB plan, Clocks and resets). No trunk was built
     - cts_17 against cts_21 and signoff_07 (runs/route_12.rst): mean ``core_clk`` arrival at SS 433.5 ps and the latest 486.4 ps on the finished block, against 504.6 and 587.3 ps on signoff_06's; port register skew 36.4 ps at SS against 50.9 ps; SRAM clock pins within -27.7 ps against +72.2 ps. Sign-off's clock pin slew (61.1 ps at TT on 10 pins in signoff_07), caused by unsplit clock gates left beside their registers, is fixed at the tree stage (cts_23) and in the ECO: 54.0 ps at TT in release_03, port register skew 35.1 ps at SS (runs/route_13.rst). Open: the project's own clock arrival check, 9 problems on signoff_09's block (insertion 510.2 ps against 500 ps behind one leaf driver that the ECO's last round moved, and 8 port registers beyond 30 ps)
   * - L6
     - The ``counter_shadow`` survivor is listed as out of reach of any test, but a counter deposited just below 2\ :sup:`32` carries into COUNTER_HI within a few events
     - minor
     - The ``counter_carry`` run deposits 0xFFFF_FFFD into counter 0 from the wrapping testbench, counts five capsules and reads COUNTER_HI before and after the carry and after a core reset
     - ``make bench-internal``, which fails with the survivor's fault applied. The sign-off command's mutant run cannot use the deposit, because its bench must not reach inside the design, so the survivor stays in its count
   * - L7
     - The picture at the head of the README is a density map, not the finished block
     - minor
     - Pictures kept with the run records: the finished block (macros, cells, pins and routing), the violation map of the first detailed route pass, and the clock tree
     - runs/layout_final.png (the README's picture) and runs/clock_tree.png from the release block, ``make picture-final``; the first-pass violation maps are runs/route_05_map.png, runs/route_07_map.png and runs/route_08_map.png
   * - L9
     - The tree builder puts a double-spacing rule on 1,208 clock nets, among them the root of every split clock gate's tree, in the middle of the logic. Those root nets were named in 1,911 of the first routing pass's violations (route_05)
     - minor
     - The clock file builds the tree without a non-default rule
     - trial route_07 on grt_11's database: 21,970 violations after the first pass against 26,091 with the rule (route_06); the next pass builds its tree so
   * - L10
     - The tree stage gave each copy of a split clock gate the original's test enable net, a leaf of the scan enable tree that is kept from repair, and moved the original to its first stretch. Those leaves then ran along the strip, and 196 SE pins of gates and scan flops reached up to 634 ps of slew at SS against 320 ps (run clocks_01, on route_08)
     - major
     - Each moved or copied gate takes its test enable from the nearest leaf of the same level of the tree. On place_09's placement the tree's half-perimeter wire falls from 15,088 to 10,695 um
     - signoff_02: no SE pin among the 97 pins over the limit at SS, worst 370.6 ps
   * - L8
     - ``make signoff`` from a clean checkout must finish within one session, and its time has never been measured
     - minor
     - Measured in the release pass: 94 minutes to the routed and extracted database, 47 for the ECO, 19 for finish and views, and about an hour for the sign-off command, about four hours in all
     - One uninterrupted ``make signoff`` from a clean checkout of commit 0fcf1e1 took 3 h 9 min: 2 h 19 min of flow, 31 min of the sign-off command and 19 min of the project's checks, on a machine shared with other runs (runs/route_12.rst). Earlier passes were measured as steps only: the release pass about four hours (runs/route_10.rst) and the sixth pass, alone on the machine, about two (runs/route_11.rst). One at commit c78d185 took 2 h 20 min of flow and 22 min of the sign-off command, beside other runs (signoff_10, runs/route_13.rst). The ninth pass, as the steps of ``make signoff`` in one checkout: 50 minutes from synthesis to detailed routing, 62 for the two ECO rounds, 9 for fill, GDS and views and 22 for the sign-off command (signoff_12, runs/route_15.rst). One uninterrupted ``make signoff`` from a clean checkout of commit 498e361 with an empty build folder took 2 h 40 min: 2 h 4 min of flow, 18 min of the sign-off command and 18 min of the project's checks, with only a release run and short scripts beside it (signoff_14, runs/route_16.rst), well inside one session
   * - L11
     - The three attempts on requirement 5 were all layer constants (the kit's values, rc_fit_01 and rc_fit_02). The causes that their own record names, clock gate enables and guides that overstate short nets, were never measured, and the count beyond 20 ps grew from 39 (route_10) to 136 (route_16)
     - serious
     - ``make rc-decompose`` splits each endpoint's difference into launch clock, capture clock and data, then by net and by kind of net (rc_decomp_01). On route_16 clock gate enables carry +0.3 ps and nets within two GCells +0.7 ps of the mean +24.2 ps, and the data paths +18.9 ps, most of it on nets of high fanout and nets beside dense logic whose coupling one value a layer cannot follow. Attempts at the causes: the clock nets' estimate (no effect on the global-route estimate, rc_attempt_01), the layer adjustments against detoured guides (no gain against a control route, rc_attempt_03 and rc_attempt_04), a clock-fitted M4 to M6 (rejected, 35 beyond by extraction, rc_attempt_05), and a refit to the present routes (rc_fit_03: 25 by estimate, 15 by extraction, 46 on the finished block). Via resistance is read by extraction from the same table, so it cannot differ
     - open: route_20, the twelfth pass's route, has 18 of the 200 worst endpoints by extraction and 18 of the 200 worst by estimate beyond 20 ps, up to 40.5 ps (rc_decomp_03), the best of any pass, against 61 and 87 on route_19 (rc_decomp_02). The largest contributors are high-fanout data nets whose extracted capacitance lies 7 to 14% above the estimate. Listed in signoff/pending with the three attempts
   * - L12
     - The clock distribution was the tree builder's, repaired by a block-specific ECO: a level-4 BUFx12f drove 169 um of M4 and M5 to 18 leaves with 198 ps of slew at SS, clock pin slew was 59.4 ps at TT against 60, and the project's clock check failed on 19 port registers at SS and 34 at FF (signoff_14)
     - serious
     - A trunk from the floorplan at the tree stage: three levels of BUFx12f from the port, split at the core's halves, quarters and eighths, on one fixed row above the macros, with a repeater in every branch over 80 um, double width and spacing on M6 and M7, and the tree builder's local trees below 8 taps; subtrees more than 10 ps ahead of the mean get balancing buffers, and each SRAM's buffer is moved to the net of its path that brings it nearest the registers' mean. The trial found three faults on its way (route_17): the rule on the port's net, trunk buffers named like their nets, which made the reader drop the trunk's parasitics, and tap buffers moved off their row by legalization. The eleventh pass, with four levels, missed the insertion and the trunk slew; three levels and the repeaters were chosen at the tree stage (cts_36 to cts_40)
     - closed in the twelfth pass (runs/route_20.rst): trunk slew 58.7 ps at SS against 100, clock pin slew 50.9 ps at TT against 55, the clock arrival check passing at SS and FF with the insertion at 489.5 ps against 500, and sign-off's port register skew 28.7, 21.5 and 18.4 ps at SS, TT and FF (make checks in that pass, signoff_18). The ECO's stray sink, leaf move and SRAM buffer rules made no edit (eco_51, eco_52); slew sizing made 14 and 5 edits and the port skew rule 4
   * - L13
     - The project's clock check counted port registers from the mean of the late rise arrivals, 432.8 ps for ``core_clk`` at SS on signoff_14's block, while the port budgets and sign-off's port register skew count from 402.0 ps, the mean of each register's midpoint of early and late arrival. The late arrival alone carries the 5% derate (20.1 ps of the gap) and the upper pin capacitances (10.7 ps)
     - minor
     - The check takes each register's midpoint of early and late rise arrival for the mean, the port registers and the SRAM pins, and the insertion limit still reads the late arrival. Its offsets now equal sign-off's: -34.1 ps at SS and +46.6 ps at FF on signoff_14's block. The ECO's own port skew repair still reads the late mean, since it times both corners in one session, and so aims 5 ps inside the check's limit (commit 4ac875e)
     - clock_mean_01 (the trace), clock_mean_02 and clock_mean_03 (19 against 16 port registers beyond 30 ps at SS, 34 against 23 at FF), clock_mean_04 (``clocks_late_sram`` still fails, SRAM at +282.1 ps)
   * - L14
     - Each ECO round removes every signal wire and routes every signal net again, 64 of the tenth pass's 124 minutes of flow, so no signal net keeps the wires it had at route, and a metal-only or small functional ECO could not use it
     - major
     - Not fixed. The README lists the limit
     - route_reuse_01 (``make route-reuse``): 55,329 of the 77,191 signal nets routed in both route_16 and signoff_14's finished block (71.7%) have different wires, while the two ECO rounds changed 1,071 and 175 nets. route_reuse_03: 53,701 of 75,414 (71.2%) in the twelfth pass, whose ECO now repairs setup to 25 ps so that its own reroute, which moved a path by 20.7 ps in the eleventh pass (eco_50), does not undo the repair.
   * - L15
     - The flow note was longer than the one page that the hand-off names and partly stale ("No pass has yet run with them" beside the passes that did), and the RC tables and stage margins, which the next block takes unchanged, stood in this block's setup file, so a next block would copy them
     - minor
     - The RC tables and the stages' setup targets and margins stand in the flow's defaults (``flow/lib/defaults.tcl``), read ahead of every block's setup file, which overrides any of them by name. The stage targets that the specification wants with their reasons in the block's setup file are set there again, with this block's reasons, over the defaults. The flow note is one page: cell list, RC tables and stage margins
     - Stamps, layer values, ``check-margins`` and ``check-rc`` read as before on route_16's build folder after the move, and an override in a block's setup file wins (checked by hand); doc/flow_note.rst

Surviving mutants
-----------------

The mutant runs of the sign-off command leave seven faults uncaught, four of 30 in the whole design and three of 20 in control logic, both within their bars (26 of 30 and 14 of 20 must be caught). Each was looked at for a test that the specification allows. For six of them none was found, because the fault changes no port while that port's valid is high. The seventh, ``counter_shadow``, changes COUNTER_HI only once a counter has passed 2\ :sup:`32` events, which a test can reach by depositing a counter just below that value (row L6). The reasons are listed here so that a later change of the design or the specification can reopen them.

.. list-table::
   :header-rows: 1

   * - Fault
     - Why no test sees it
   * - ``counter_shadow`` reset inverted in control_registers
     - COUNTER_HI then reads 0, which is also the correct value until a counter passes 2^32 events, seconds of simulated time away from reset. A test that deposits a counter just below 2^32 would see it (row L6, open)
   * - clock inverted at the overflow clock gate of one tag
     - the gate clocks only the tag's stored zone and namespace, which then take the same values half a cycle early and are read only once the overflow flag, on the ungated clock, is set
   * - range-table read bit 35 stuck at 0
     - the record holds zeros in that bit, and nothing reads it
   * - zone bank read bit 60 inverted
     - only bits 58 to 0 of a zone entry are written with data and read
   * - ``read_valid`` stuck at 1 in completion_builder
     - ``fab_rsp_tdata`` changes only while ``fab_rsp_tvalid`` is low, and the specification leaves data on idle cycles free
   * - beat-0 staging write enabled in the second input cycle
     - the extra write lands in the slot read in that cycle, which is refilled before it is read again, so only ``drv_sq_data`` while ``drv_sq_valid`` is low differs
   * - ``select_all_issue`` taken for any command class
     - the one extra check cycle falls on the off-parity slot, in which no capsule or zone access can issue, and the translator checks the class itself

The configuration clock gate's enable held on, the eighth survivor of the previous round, is now caught by the ``registers`` run, which writes configuration registers during a Select All walk and reads them back after it. The table's reasons for the first four rest on reading the RTL lines that use the signals; the last three were also compared cycle by cycle with the unmutated RTL, in simulations of the ``ordering``, ``core_reset``, ``zones``, ``errors`` and ``workload`` runs outside the sign-off command.

Faults at the ports
-------------------

Each fault below is a one-line change of the RTL that shows at the block's ports, with the run that fails on it. The fault is kept in ``tests/cases`` as a patch, and ``make checks-fail`` applies it and expects the run to fail.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run that fails on it
   * - ``access_done`` in control_registers set by ``access_valid | !zone_start`` in place of ``access_valid & !zone_start``, so that a ZONE_COMMAND access is answered in the cycle after it reaches the core, before its zone access has passed the serializer
     - ``walk_access``, which offers a ZONE_COMMAND write of zone 1019 (Full, a new pointer each time) 32 times, with a Select All Close sent 0 to 31 core cycles after the write's setup phase, and reads the zone back after each walk. A write that is still waiting for its issue slot when the walk starts must be refused and change nothing. With the fault it completes without ``apb_pslverr`` and is lost, and the read-back shows the old pointer, at the three writes with the Select All sent 12 to 14 cycles after the setup phase (checks_fail_10). Without the fault those three are refused, and 17 of the 32 complete (bench_fault_01). The run also fails if the 32 writes are not both completed and refused, since the sweep would then miss the walk's start (tests/cases/control_registers_early_done.patch)
