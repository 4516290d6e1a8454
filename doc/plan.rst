Antbird-NVB plan
================

Antbird-NVB is the command path of an NVMe-oF to NVMe zoned-storage bridge. The storage enclosure bridge chip carries two copies, one for each 200G fabric port. Command capsules from the fabric transport engine enter at the west edge, are parsed, translated to local submission entries, serialized per zone, checked for overlap with unfinished writes, and leave at the east edge to the PCIe queue engine. Drive completions enter at the east edge, pick up the fabric context of their command in the middle of the strip, and leave at the west edge as response capsules.

The block runs on one 800 MHz core clock (``core_clk``) and a 100 MHz APB clock (``apb_clk``) for control. It is built flat and goes to the sign-off command as one level named ``antbird_nvb``, on ASAP7. What is seen at the ports and in the registers is given in the Antbird-NVB interface document.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Macros
   * - ``capsule_parser``
     - Input skid register, beat assembly, header and field extraction, length check, issue on even cycles
     -
   * - ``command_translator``
     - Tag allocation from a free bitmap of 256, namespace map (8 entries) and queue map (64 entries) lookup, rewrite of CID, NSID and queue, context word 0 write
     -
   * - ``context_store``
     - Fabric context of each tag: word 0 (fabric queue, host CID, opcode, flags) written at translation, word 1 (assigned LBA) written by the serializer
     - two ``fakeram_256x64``
   * - ``zone_serializer``
     - Shadow write pointer, capacity and state of 1,024 zones in four banks (bank = zone[1:0]), append to write conversion, zone checks, zone management, APB zone access, walk after reset
     - four ``fakeram_256x64``
   * - ``range_tracker``
     - Range table (one record a tag, even tags in one macro and odd in the other) and the overlap window of ``WINDOW_ENTRIES`` flop entries
     - two ``fakeram7_128x64``
   * - ``submission_stage``
     - 64-entry staging ring of rewritten entries (beat 0 in one macro, beat 1 in the other), LBA and opcode patch at read-out, drop of rejected entries
     - two ``fakeram7_64x256``
   * - ``completion_builder``
     - Drive completion skid, tag check, context read, response assembly, merge of local error responses, tag and window release
     -
   * - ``apb_bridge``
     - APB slave in the ``apb_clk`` domain, four-phase handshake into the core domain
     -
   * - ``control_registers``
     - Configuration, status, zone table access and the 48-bit counters, in the core domain
     -

Each macro sits behind a wrapper (``sram_256x64``, ``sram_64x256``, ``sram_128x64``), and so do clock gates (``clock_gate`` on ICGx2), synchronizers (``sync_cell``) and reset synchronizers (``reset_sync``). The kit's model of fakeram_256x64 ORs each write into the old word and the other two macros ship no model, so the project keeps its own overwrite models of all three and names them as the macros' models in simulation and sign-off.

Pipeline
--------

Commands issue from the parser into the translator on even cycles only, at most one every two cycles. Every later stage sits at a fixed offset from the issue, so each single-port macro is given one access slot in each cycle parity. The table counts from the edge that accepts beat 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0, 1
     - Capsule beats 0 and 1 accepted
   * - 2
     - Parse, field extract, parity alignment
   * - 3
     - Translate, tag, context word 0 write, rewritten beats sent east to the staging ring
   * - 4
     - S0, zone bank read (even)
   * - 5
     - S1, SRAM output registered, forward compare against the command ahead
   * - 6
     - S2, registered or forwarded entry selected, block count added, capacity and state checked
   * - 7
     - S3, write back (odd), context word 1 write, result to the tracker
   * - 8
     - Window compare, one registered hit bit per entry
   * - 9
     - Hit reduce, insert or stall, release to the staging ring
   * - 10
     - Staging read of beat 0 with the LBA and opcode patch
   * - 11
     - ``drv_sq_valid`` with beat 0

The latency from capsule to submission entry is 11 cycles against a limit of 12.

Macro slots
~~~~~~~~~~~

A slot is named by the edge that latches the macro's address, write enable and data, counted as in the pipeline table.

.. list-table::
   :header-rows: 1

   * - Macro
     - Command path
     - Completion path
   * - Context word 0
     - write at edge 4 (even)
     - read at odd edges
   * - Context word 1
     - write at edge 8 (even)
     - read at odd edges
   * - Zone banks
     - S0 read at edge 4 (even), S3 write back at edge 7 (odd)
     - none
   * - Range table
     - insert write at odd edges
     - release read at even edges
   * - Staging beat 0
     - write at edge 5 (odd), read at edge 10 (even)
     -
   * - Staging beat 1
     - write at edge 6 (even), read at edge 11 (odd)
     -

The issue parity is kept by one flop in the parser that toggles every cycle. While nothing is in flight between the translator and the staging read, and no pseudo-command or walk is in the serializer, the flop may hold for one cycle, so that an uncontended capsule always takes 11 cycles whatever the parity of its arrival. Under load a capsule that arrives out of parity waits one cycle.

At full rate these macros run at 100% occupancy without arbitration loss. A bank under a stream to a single zone is busy in every cycle, so APB access to the zone table and the walk after reset travel through the serializer as pseudo-commands in an issue slot of their own, with S0 to S3 and the forward path. A pending APB zone access makes the parser leave one issue slot empty within 16 core cycles. An APB access takes at least 16 core cycles, so this costs at most one command slot in eight, and only while software accesses zones.

Fixed-latency stages never stall. A stage ahead of a stall point issues only with a credit for the FIFO behind it. After a stall the tracker releases, and the staging ring is read, only in their own parity, which costs at most one cycle, and the output holds both beats of an entry in registers.

The completion path has one context read in each odd cycle, as many as there are issue slots, and a waiting local error always takes it. A local error that waited for drive completions would fill the local error FIFO of 8 entries and stop issue, while a drive completion can wait at the drive, since its tag stays held until its response leaves. Every issue slot without a local error frees a read for the drive completions, so only a stream of local errors in every slot holds them back for long.

Pointer loop
~~~~~~~~~~~~

A zone's next write pointer is computed in S2 alone. The result register of the command ahead holds the whole zone entry (pointer and state) and feeds the forward select of the next command, so back-to-back appends to one zone issue every two cycles. The capacity test is computed beside the add, as pointer not above capacity minus count, because an add and a compare in series take about 1,180 ps in RVT at SS. A command two places behind reads the bank after the write, so one forward source is enough. Reads, and commands outside the zoned namespace, pass the serializer as bubbles to keep arrival order.

Overlap window
--------------

A window entry holds a range of LBAs in one namespace and a count of the unfinished writes that joined it. A new write that overlaps an entry, or starts just after its last LBA, joins that entry and widens it. An entry closes to joins after 16 writes, so that the finished part of a long stream is freed while the stream goes on. A write that can join no entry takes a free one. A write that finds neither is forwarded anyway and marked as overflowed, in a flag a tag, with the zone of its first LBA and a bit a tag that is set when its last LBA lies in another zone. Appends to one zone are contiguous, so a single-zone stream needs about one entry for every 16 writes in flight, whatever the drive's round trip.

A read waits at the tracker while it overlaps a valid entry, or while an unfinished overflowed write of its namespace has its zone within those of the read's first and last LBA or has its bit set. The bit makes an overflowed write over more than one zone hold every read of its namespace, which costs one flop a tag where a stored last zone would cost eleven. Issue is in order, so a write behind a waiting read cannot pass it. The window therefore bounds the number of distinct write ranges in flight, not the number of writes. LBAs are 48 bits inside the block.

Zones are ten bits, and a read's run of zones can wrap from 1,023 to 0. Two compares a tag decide whether the write's zone lies within the read's run. Both must pass when the run does not wrap, and one is enough when it wraps.

Zones computed under one ZONE_SHIFT cannot be compared with zones computed under another. In the first cycle of a new ZONE_SHIFT every tag sets the same bit, and every command held in the tracker's queue, compare or table registers sets a stale bit of its own, which passes to its tag when the write is marked. An overflowed write with the bit set holds every read of its namespace until its completion. A read needs no such bit, because every write ahead of it computed its zones earlier, under the same shift unless a change came between, and that change made the write stale. The window entries hold LBAs, and the serializer's forward compare works on zone table rows, so neither depends on the shift.

The compare (cycle 8) and the insert (cycle 9) are interlocked. A command enters the compare only in the cycle after the command ahead has left the insert, and the hit bits of a waiting read are masked with each entry's current valid bit in every cycle. An insert and a release on one entry in the same cycle both apply to its count. A drive completion reads the range table at its tag on its way west through the centre, and lowers the count of its entry or clears the overflow flag of its tag. The entry is freed at zero. One bit a tag, set when a write is inserted and cleared by its first completion, guards the release, so a stray or repeated completion lowers nothing.

Size
----

The requirements' size of about 50,000 cells was estimated before trial synthesis. The planned size is 69,440 cells, which is the flat synthesized netlist at ``WINDOW_ENTRIES`` = 16 (run place_23). Of the 16 to 48 entries that the requirements accept, 16 is the setting nearest the estimate. The difference is mostly the per-tag overflow marks and the closing join rule of the overlap window, which the second review added (Antbird-NVB design review, Second review, rows S4 and S5) and which cost about 16,000 cells. Neither function is cut to reach the estimate, and no logic is added to reach a size. The sign-off limits hold the block to a ceiling of 100,000 cells.

The same synthesis also maps each unit on its own and reports it. The units then sum to 89,594 cells, more than the flat netlist, because the flat mapping works across unit boundaries. Flops are the DFFHQNx1 flops that become scan flops. The reset synchronizers' flops have an asynchronous set and reset and count only as cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um\ :sup:`2`)
   * - top level
     - 16
     - 8
     - 2.7
   * - ``u_apb_bridge``
     - 424
     - 182
     - 68.8
   * - ``u_capsule_parser``
     - 6,112
     - 1,790
     - 876.4
   * - ``u_command_translator``
     - 5,297
     - 950
     - 642.0
   * - ``u_completion_builder``
     - 5,528
     - 1,248
     - 762.7
   * - ``u_context_store``
     - 47
     - 0
     - 3.7
   * - ``u_control_registers``
     - 10,608
     - 1,817
     - 1,330.3
   * - ``u_range_tracker``
     - 51,939
     - 7,026
     - 6,175.0
   * - ``u_reset_sync_apb``, ``_core``, ``_core_apb``, ``_east``, ``_west``
     - 4 each
     - 0
     - 0.8 each
   * - ``u_submission_stage``
     - 5,006
     - 1,272
     - 684.7
   * - ``u_zone_serializer``
     - 4,597
     - 835
     - 603.7
   * - sum of units
     - 89,594
     - 15,128
     - 11,154.0
   * - flat netlist
     - 69,440
     -
     -

Clocks and resets
-----------------

``core_clk`` enters at mid-north and feeds one tree with clock gates per unit and per window entry. ``apb_clk`` feeds only ``apb_bridge`` and the APB side of the handshake, next to the pins. Every configuration register and counter is in the core domain, so only the handshake crosses. The request and acknowledge levels cross through two-flop synchronizers, and address, write data, strobes, direction and read data sit in hold registers without reset that are stable while they cross. Crossings into ``apb_clk`` are bounded by one core period with ``set_max_delay``, crossings into ``core_clk`` by two, and none has a hold check.

``core_clk`` reaches the logic over a trunk that the tree stage builds from the floorplan. A wire runs from the port at mid-north to the root buffer at the core's centre, and three levels of splits, at the core's halves, quarters and eighths, end in 8 taps 53.6 um apart. Every branch longer than 80 um, which is each of the first split's two, has a repeater at its middle. Every split drives two wires of the same length, so the taps are balanced by construction. The trunk's buffers are BUFx12f, fixed on the row at y = 67.23 um above the tallest macro, and its nets take double width and spacing on M6 and M7. Below each tap the tree builder grows one local tree for the tap's clock gates and one for its free registers. Each gate is split into copies, one for each group of at most 20 of its registers within a 20 um square, placed among them and sized by their number (ICGx2 up to 6 registers, ICGx3 up to 10, ICGx4 up to 14, ICGx5 up to 20), and each copy drives its registers directly. The builder balances a tap's two local trees only coarsely, so the tree stage puts a BUFx4 in front of every subtree whose registers arrive, on average at SS, more than 10 ps ahead of the mean of all registers, and repeats this up to six times. Each SRAM clock pin has a buffer of its own beside its pin edge. It is first fed from the input of the nearest register leaf, and once the subtrees are balanced it is moved to the net on that leaf's path from its tap whose arrival at SS, with the buffer's own delay, comes nearest the registers' mean, so that it arrives with the registers and not a stage after them.

The chip balances its own tree to this block's mean arrival, and with the 5% derate the unshared part of an insertion of 500 ps reaches the 25 ps of setup uncertainty. The block therefore holds its insertion to 500 ps, its port registers to 30 ps of the mean arrival that the port budgets use (the mean of each register's midpoint of early and late arrival) and its SRAM clock pins to 50 ps. The trunk's sinks see at most 100 ps of slew at SS, so that a level's delay is set by its buffer more than by its wire, and clock pins at most 55 ps at TT.

The tables give the trunk of the twelfth pass stage by stage at SS, computed from the fitted layer values on route_20's routed wires, and the arrival at the taps' inputs computed, at the tree stage, at global route and extracted (``make clock-trunk-arithmetic`` with ``TRUNK_RUNS`` set to the four runs, trunk_arithmetic_03). A stage is one buffer's net: stage 0 is the root's net to the first split's two repeaters, stage 1 the repeaters' nets, stage 2 the first split's and stage 3 the second split's, whose sinks are the 8 tap buffers. The computed branch resistance takes the single width, because the router drew the first stages on M4, where the rule does not apply. The extracted capacitance lies below the fitted one on the trunk, whose wires have few neighbours.

.. list-table:: Clock trunk by level at SS, computed from the fitted layer values on route_20's routes
   :header-rows: 1

   * - Level
     - Branch (um)
     - Routed per net (um)
     - Branch R (ohm)
     - Net C (fF, route_20 extracted)
     - Elmore (ps)
     - Wire delay, STA (ps)
     - Wire slew ln(9) x Elmore (ps)
     - Sink input slew (ps)
     - Buffer delay (ps)
   * - port
     - 50.3
     - 50.5
     - 876
     - 9.5 (5.1)
     - 6.1
     - 
     - 13.3
     - 56.9
     - 
   * - 0
     - 53.6
     - 107.2
     - 1214
     - 21.8 (20.3)
     - 9.3
     - 9.1
     - 20.3
     - 50.1
     - 48.7
   * - 1
     - 53.6
     - 57.0
     - 1300
     - 11.4 (11.1)
     - 10.3
     - 9.3
     - 22.6
     - 37.9
     - 39.4
   * - 2
     - 53.6
     - 111.7
     - 1279
     - 22.5 (22.5)
     - 10.0
     - 9.7
     - 22.0
     - 51.6
     - 43.9
   * - 3
     - 26.8
     - 55.7
     - 641
     - 11.2 (9.9)
     - 3.2
     - 3.3
     - 7.0
     - 29.7
     - 43.1
   * - 4
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 29.0

.. list-table:: Arrival at the 8 tap buffers' inputs at SS, late rise (ps)
   :header-rows: 1

   * - Parasitics (run)
     - Min
     - Mean
     - Max
     - Spread
     - Worst input slew
     - Tap buffer delay
   * - Computed (route_20)
     - 231.6
     - 233.9
     - 236.6
     - 5.0
     - 31.2
     - 29.0
   * - Tree stage, placement estimate (cts_41)
     - 222.3
     - 223.0
     - 223.7
     - 1.3
     - 26.0
     - 30.0
   * - Global-route estimate (grt_25)
     - 239.9
     - 241.5
     - 244.8
     - 4.8
     - 33.8
     - 32.1
   * - Extraction (route_20)
     - 218.7
     - 221.3
     - 226.3
     - 7.6
     - 32.3
     - 31.5

The repeaters take the first split's inputs from 131.1 ps of slew on route_19 to 37.9 ps computed, with 50.1 ps at the repeaters' own inputs, and the trunk's worst sink, a second-split buffer's input, sees 58.7 ps extracted on the finished block (``make checks`` in the twelfth pass). The taps are balanced to 5.0 ps as computed and their extracted spread is 7.6 ps. At the tree stage the trunk reads 1.7 ps later than extracted, at global route 20.2 ps later. On the finished block the latest clock pin arrives at 489.5 ps at SS and the registers' mean midpoint at 411.8 ps.

Each reset is asserted asynchronously and released through a reset synchronizer in its own domain. All functional flops use a synchronous reset from their synchronizer, because no ASAP7 scan flop has an asynchronous reset. ``fab_cap_tready`` and ``drv_cq_ready`` are gated by the synchronizer's output, which asserts at once, so no beat is accepted at the first edge of a reset. A copy of the core reset is synchronized into the ``apb_clk`` domain so that ``apb_bridge`` answers with ``apb_pslverr`` at once while the core is in reset or walking. An APB reset holds the request low for at least one APB period, the core drops an access whose request falls before it acts, and after the reset the APB side waits for the synchronized acknowledge to be seen low before its first request. An access cut by either reset therefore takes effect at most once, and never with another access's data.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``core_clk`` 1.25 ns, ``apb_clk`` 10 ns, asynchronous
     - ``scan_en`` = 0
   * - ``shift``
     - both 10 ns
     - ``scan_en`` = 1

Scan uses nine chains, 0 to 7 on ``core_clk`` and 8 on ``apb_clk``, each clock domain on its own chains. Reset synchronizer and synchronizer flops stay off the chains, so no chain ends on a synchronizer's first stage. Clock gates take ``scan_en`` on their test input. Flops are mapped to DFFHQNx1 and swapped to SDFHx1 by the flow, whose inverting output inverts the chain between stages. Chains are stitched by placement order.

Floorplan
---------

The outline is a 5:1 strip between the data-buffer block and the PCIe controller. The core is derived as (cell area at the start of placement + macro area) / 0.53, where the cell area is that of the synthesized netlist with scan flops, before repair. The macro area is 8,047 um\ :sup:`2`. In run place_05 the synthesized cells with scan flops take 10,731 um\ :sup:`2`, which gives (10,731 + 8,048) / 0.53 = 35,433 um\ :sup:`2` of core, or 430.27 x 82.35 um once rounded to rows and sites, inside a die of 434.59 x 86.67 um (5.01:1).

The macros are 21.6 to 46.8 um tall, with every pin on their west edge on M4 and obstructions on M1 to M4. They sit in one row along the south edge, flush with the core edge, in data-flow order from west to east.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - Size (um)
   * - Context
     - 2 x fakeram_256x64
     - 16.72 x 42.0 each
   * - Zone banks
     - 4 x fakeram_256x64
     - 16.72 x 42.0 each
   * - Range table
     - 2 x fakeram7_128x64
     - 16.72 x 21.6 each
   * - Staging ring
     - 2 x fakeram7_64x256
     - 33.25 x 46.8 each

Macros stand in mirrored pairs (MY then R0), so that the pin edges of a pair face one shared channel. A channel is at least 15 um wide, so that its rows get taps and hold the pin-side logic and the hold buffers, or closed. About 40 um at the west end is kept free of macros for the parser and the response output, and about 20 um at the east end for the submission output and the completion input. Logic fills the rows above the macro row along the whole length. The parser and translator sit west, the completion builder beside the context pair, the serializer above the zone banks, and the window centred on the range pair. ``apb_bridge`` stays by the APB pins at mid-north, and ``control_registers`` go over the western zone pair. M5 and M7 (north-south) and M6 (east-west) route over the macros. Only the 256-bit submission data and the 128-bit drive completion cross the length of the strip.

Power, layers and threshold voltage
-----------------------------------

Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps over the whole block, with the block's supply pins on M9. The static drop limit is 3% per rail with 3 mW per SRAM macro. When the block sits in a chip hierarchy, the chip's drop adds to the block's, so the chip's budget must leave the block its share.

RVT is the primary flavour (flops, clock tree, ties). LVT serves where timing needs it, and SLVT is held to 35% of cells at most. The technology set-up is generated at build time from the installed kit and only narrows it: cells below x2 are kept off clock nets, and delay cells are allowed only in hold repair.
