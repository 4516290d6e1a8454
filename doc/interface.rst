Antbird-NVB interface
=====================

Antbird-NVB takes NVMe-oF command capsules from the fabric transport engine, forwards them to the PCIe queue engine as local submission entries, and returns the drive's completions to the fabric as response capsules. This document gives everything that can be seen at the ports and in the registers. The pipeline, memories, floorplan and clocking are in the Antbird-NVB plan.

Byte ``k`` of a bus is ``data[8k+7:8k]``, and dword ``n`` of a 32-byte beat is ``data[32n+31:32n]``. All multi-byte fields are little-endian, as in NVMe.

Ports
-----

All data ports are synchronous to ``core_clk`` except the APB port, which is synchronous to ``apb_clk``. A transfer takes place on a rising edge at which both valid and ready are high. A source that raises valid keeps it and its data stable until the transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 800 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``fab_cap_tdata``
     - in
     - 256
     - core
     - Command capsule data
   * - ``fab_cap_tuser``
     - in
     - 32
     - core
     - Capsule header, read on the first beat only
   * - ``fab_cap_tlast``
     - in
     - 1
     - core
     - Last beat of a capsule
   * - ``fab_cap_tvalid``, ``fab_cap_tready``
     - in, out
     - 1
     - core
     - Handshake
   * - ``fab_rsp_tdata``
     - out
     - 256
     - core
     - Response capsule, completion in bits 127:0, zero above
   * - ``fab_rsp_tuser``
     - out
     - 32
     - core
     - Response header
   * - ``fab_rsp_tlast``
     - out
     - 1
     - core
     - Always 1 while ``fab_rsp_tvalid`` is high
   * - ``fab_rsp_tvalid``, ``fab_rsp_tready``
     - out, in
     - 1
     - core
     - Handshake
   * - ``drv_sq_data``
     - out
     - 256
     - core
     - Submission entry, 32 bytes a beat
   * - ``drv_sq_queue``
     - out
     - 8
     - core
     - Drive submission queue of the entry, equal on both beats
   * - ``drv_sq_last``
     - out
     - 1
     - core
     - Second beat of the entry
   * - ``drv_sq_valid``, ``drv_sq_ready``
     - out, in
     - 1
     - core
     - Handshake
   * - ``drv_cq_data``
     - in
     - 128
     - core
     - Drive completion queue entry
   * - ``drv_cq_valid``, ``drv_cq_ready``
     - in, out
     - 1
     - core
     - Handshake
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - Byte address, dword aligned
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb
     - APB control
   * - ``apb_pwdata``, ``apb_pstrb``
     - in
     - 32, 4
     - apb
     - Write data and byte strobes
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - Read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - apb
     - Transfer done, error
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     -
     - Scan chains 0 to 7 on ``core_clk``, chain 8 on ``apb_clk``

Command capsule
---------------

A command capsule is exactly two beats. Beat 0 holds capsule bytes 0 to 31 with ``fab_cap_tlast`` low, and beat 1 holds bytes 32 to 63 with ``fab_cap_tlast`` high. The 64 bytes are an NVMe submission queue entry. The header on ``fab_cap_tuser`` is read with beat 0 and ignored on later beats.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - Fabric queue
     - ``tuser[7:0]``
     - Fabric I/O queue of the command, 0 to 63 valid
   * - Kind
     - ``tuser[11:8]``
     - 1 for a command capsule
   * - Reserved
     - ``tuser[31:12]``
     - Ignored

The bridge reads these fields of the submission entry and passes all others through unchanged.

.. list-table::
   :header-rows: 1

   * - Field
     - Beat and bits
     - Meaning
   * - Opcode
     - beat 0 ``[7:0]``
     - Command opcode
   * - CID
     - beat 0 ``[31:16]``
     - Host command identifier
   * - NSID
     - beat 0 ``[63:32]``
     - Fabric namespace identifier
   * - SLBA
     - beat 1 ``[127:64]``
     - Starting LBA (ZSLBA for Zone Append and Zone Management Send)
   * - NLB
     - beat 1 ``[143:128]``
     - Number of logical blocks, zero based (count = NLB + 1)
   * - ZSA
     - beat 1 ``[167:160]``
     - Zone Send Action of Zone Management Send
   * - Select All
     - beat 1 ``[168]``
     - Zone Management Send applies to every zone

Commands are sorted by opcode into classes.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Class
   * - 0x01
     - Write
     - write
   * - 0x08
     - Write Zeroes
     - write
   * - 0x7D
     - Zone Append
     - append
   * - 0x02
     - Read
     - read
   * - 0x79
     - Zone Management Send
     - zone management
   * - any other
     - for example Flush or Zone Management Receive
     - other, forwarded with no range

Capsules of another kind are discarded whole and counted, with no response. A command capsule of one beat, or of more than two, is discarded whole and answered with Invalid Field in Command, using the CID and fabric queue of its first beat. A capsule of more than two beats is answered once its second beat arrives without ``fab_cap_tlast``, so its response may leave before its last beat. The bridge carries I/O queues only; admin capsules never reach it.

Submission entry
----------------

Each accepted command that is not rejected leaves on ``drv_sq`` as two beats, beat 0 with ``drv_sq_last`` low and beat 1 with it high, in the order in which the capsules arrived. The entry is the capsule's 64 bytes with these fields replaced.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - CID
     - The command's tag (0 to 255) in bits 7:0, zero in bits 15:8
   * - NSID
     - The local NSID of the namespace map entry that matched
   * - Opcode
     - 0x01 (Write) for a Zone Append, else unchanged
   * - SLBA
     - The assigned LBA for a Zone Append, else unchanged

``drv_sq_queue`` comes from the queue map entry of the fabric queue. Commands of the write, append and zone management classes in a zoned namespace instead take the drive queue of their namespace map entry, so that all writes to a zone reach the drive through one submission queue and the drive sees them in the order of the zone's write pointer.

The bridge forwards the writes to a zone before the earlier ones have completed, at the zone's write pointer. This is correct only because the PCIe queue engine and the drive execute the writes of one zone in the order of their submission queue, which is a requirement on the drive side. A drive that reorders the writes of one zone, even within one queue, fails them with Zone Invalid Write.

Drive completion and response capsule
-------------------------------------

``drv_cq_data`` is a 16-byte NVMe completion queue entry. The bridge reads the CID in bits 111:96 and the status field in bits 127:113. A completion is for a tag in flight when its CID bits 15:8 are zero and the tag's entry has been sent on ``drv_sq`` (its last beat accepted) and has had no completion since. Any other completion, for example a second completion for one tag, is dropped and counted in COMPLETIONS_DROPPED, and changes nothing else. A completion for a tag whose entry has not yet been fully sent is outside the protocol.

Each accepted command gets exactly one response capsule, one beat with ``fab_rsp_tlast`` high.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - From a drive completion
     - From a local error
   * - DW0, DW1
     - ``tdata[63:0]``
     - The assigned LBA, zero extended, for a Zone Append, else the drive's DW0 and DW1
     - Zero
   * - SQHD
     - ``tdata[79:64]``
     - Zero
     - Zero
   * - SQID
     - ``tdata[95:80]``
     - Fabric queue
     - Fabric queue
   * - CID
     - ``tdata[111:96]``
     - Host CID
     - Host CID
   * - Phase
     - ``tdata[112]``
     - Zero
     - Zero
   * - Status
     - ``tdata[127:113]``
     - The drive's status field
     - SC, SCT and DNR = 1 from the error table
   * - Upper half
     - ``tdata[255:128]``
     - Zero
     - Zero
   * - Header
     - ``tuser``
     - Fabric queue in bits 7:0, kind 2 in bits 11:8, zero above
     - The same

The tag of a forwarded command is freed when its response capsule is accepted on ``fab_rsp``. The order between a local error response and a response from a drive completion is free. Responses from drive completions leave in the order in which the completions were accepted.

Checks and errors
-----------------

A rejected command is not forwarded. It is answered locally with the first status in this table that applies, and counted in LOCAL_ERRORS. The status field holds SC in bits 7:0, SCT in bits 10:8, CRD and M as zero, and DNR in bit 14 (response bits 120:113, 123:121 and 127).

.. list-table::
   :header-rows: 1

   * - Order
     - Condition
     - SCT
     - SC
     - Name
   * - 1
     - Capsule of one beat or more than two
     - 0
     - 0x02
     - Invalid Field in Command
   * - 2
     - Fabric queue above 63, or its queue map entry not valid
     - 1
     - 0x01
     - Invalid Queue Identifier
   * - 3
     - NSID matches no valid namespace map entry
     - 0
     - 0x0B
     - Invalid Namespace or Format
   * - 4
     - Append or zone management class in a namespace that is not zoned
     - 0
     - 0x01
     - Invalid Command Opcode
   * - 5
     - Read, write or append with SLBA bits 63:48 set, or a read or write with SLBA + count above 2\ :sup:`48`
     - 0
     - 0x80
     - LBA Out of Range
   * - 6
     - In a zoned namespace, a read or write with SLBA + count above 1,024 zones, or an append or zone management command (not Select All) with a zone index above 1,023
     - 0
     - 0x80
     - LBA Out of Range
   * - 7
     - Append or zone management command (not Select All) whose SLBA is not the first LBA of a zone, or zone management with ZSA not 1 to 5
     - 0
     - 0x02
     - Invalid Field in Command
   * - 8
     - Write or append to a zone in the offline state
     - 1
     - 0xBB
     - Zone Is Offline
   * - 9
     - Write or append to a zone in the read-only state
     - 1
     - 0xBA
     - Zone Is Read Only
   * - 10
     - Write or append to a zone in the full state, or whose pointer equals its capacity
     - 1
     - 0xB9
     - Zone Is Full
   * - 11
     - Write whose in-zone offset differs from the zone's write pointer
     - 1
     - 0xBC
     - Zone Invalid Write
   * - 12
     - Write or append with pointer + count above the zone's capacity
     - 1
     - 0xB8
     - Zone Boundary Error
   * - 13
     - Zone management transition not allowed from the zone's state
     - 1
     - 0xBF
     - Invalid Zone State Transition

A read is never checked against zone state or pointer, and may cross zone boundaries.

Zones
-----

The zoned namespace is divided into 1,024 zones of 2\ :sup:`ZONE_SHIFT` blocks. A command's zone is SLBA >> ZONE_SHIFT, and its in-zone offset is the low ZONE_SHIFT bits of SLBA. The bridge keeps a shadow of each zone: a write pointer (an offset in the zone), a capacity and a state. Every namespace map entry marked zoned shares the one zone table.

.. list-table::
   :header-rows: 1

   * - State
     - Code
   * - Empty
     - 0
   * - Open
     - 1
   * - Closed
     - 2
   * - Full
     - 3
   * - Read only
     - 4
   * - Offline
     - 5

Codes 6 and 7 behave as offline.

A write or append that passes the checks moves the pointer by its count. The zone becomes full when the pointer reaches the capacity, and open otherwise. An append is forwarded as a write at the zone's first LBA plus the pointer before the move. A write must start exactly at the pointer.

Zone Management Send changes the zone, and is then forwarded to the drive, whose completion gives the response.

.. list-table::
   :header-rows: 1

   * - ZSA
     - Action
     - Allowed from
     - Select All changes
     - Result
   * - 1
     - Close
     - open, closed
     - open
     - closed, pointer kept
   * - 2
     - Finish
     - empty, open, closed, full
     - open, closed
     - full, pointer = capacity
   * - 3
     - Open
     - empty, open, closed
     - closed
     - open, pointer kept
   * - 4
     - Reset
     - empty, open, closed, full
     - open, closed, full
     - empty, pointer = 0
   * - 5
     - Offline
     - read only, offline
     - read only
     - offline, pointer kept

A single-zone command from another state is rejected with Invalid Zone State Transition. With Select All, SLBA is ignored, the zones in the states of the Select All column are changed and every other zone is left alone, as in the NVM Express Zoned Namespace Command Set. An empty zone is therefore never changed by Select All, and the command is never rejected by state. A Select All command holds the commands behind it for at most 520 cycles while the serializer walks the table. Capacity never changes except by APB.

All commands that change zones take effect in capsule arrival order. Two appends to one zone get consecutive ranges in arrival order, at any spacing.

Read and write ordering
-----------------------

A forwarded write, Write Zeroes or append is unfinished from its arrival until the drive completion for its tag is accepted. The bridge never forwards a read while an earlier unfinished write of the same namespace overlaps the read's LBA range (for an append, the range assigned to it). Rejected commands take no part. Zone management commands are not ordered against reads, since a host that needs that order waits for the completion. Commands leave on ``drv_sq`` in arrival order, so a read that waits holds every later command behind it. Ranges are compared as LBA ranges within one namespace.

The bridge may hold a read longer than that rule needs, but only in these cases, which bound the rule's cost:

* The read overlaps a window entry. An entry covers the union of contiguous or overlapping writes that joined it, and is freed when all of them have completed. An entry takes at most 16 writes and then closes to further joins.
* An unfinished overflowed write of the read's namespace whose zones meet the zones of the read's first and last LBA. A write is overflowed when the window had no entry for it. Its zone is that of its first LBA when its first and last LBA lie in one zone, and every zone otherwise, so an overflowed write over more than one zone holds every read of its namespace. Zones are compared here as bits 9:0 of LBA >> ZONE_SHIFT, also in a namespace that is not zoned, and a read whose zones pass 1,023 wraps to 0. In a namespace that is not zoned, zones 1,024 apart therefore count as one.
* An unfinished overflowed write of the read's namespace that arrived before an APB write of ZONE_CONFIG changed ZONE_SHIFT, whatever its zones.

A read held by a write leaves within 12 cycles of the completion that finishes the last write holding it, when nothing else holds it. The count runs from the edge that accepts that completion on ``drv_cq`` to the first edge at which ``drv_sq_valid`` is high with the read's beat 0.

WINDOW_OVERFLOWS counts overflowed writes and READ_STALL_CYCLES counts the cycles in which a read waits. With every in-flight write range in one entry and no overlap, reads never wait, at any window size.

Throughput and latency
----------------------

A command meets no contention when ``drv_sq`` and ``fab_rsp`` are ready and nothing that either held back is still queued, tags are free, and no waiting read, walk or pending APB zone access is ahead of it. Such a command is forwarded 11 cycles after its first beat is accepted: the edge that accepts beat 0 is cycle 0, and ``drv_sq_valid`` is high with the entry's beat 0 from the edge of cycle 11. The limit is 12. The bridge accepts a capsule every two cycles, including appends to a single zone, as long as tags are free, ``drv_sq`` and ``fab_rsp`` take their beats, and no read waits. ``fab_cap_tready`` can be high on every cycle. A pending APB zone access takes one command slot. Tags are 256, so the rate holds with a drive round trip of up to about 500 cycles.

Registers
---------

Every register is 32 bits and lives in the core domain. An access to an address not in the table answers with ``apb_pslverr`` and read data zero, and changes nothing. A write to a read-only register is ignored and answers with ``apb_pslverr``. Byte strobes apply to every writable field. Fields not listed read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4E564231
     - Block identifier
   * - 0x004
     - CONTROL
     - RW
     - 0
     - [0] ENABLE: a capsule can begin only while set. Clearing it stops acceptance after the capsule in progress, whose remaining beats are still accepted
   * - 0x008
     - ZONE_CONFIG
     - RW
     - 16
     - [4:0] ZONE_SHIFT, 12 to 27. A write that leaves the field outside that range after the byte strobes are applied is ignored with ``apb_pslverr``
   * - 0x00C
     - STATUS
     - RO
     - 0
     - [0] a walk is running, [16:8] tags in use, each from its command's issue until its response is accepted (rejected commands included), [29:24] valid window entries
   * - 0x010
     - ZONE_INDEX
     - RW
     - 0
     - [9:0] zone for ZONE_COMMAND
   * - 0x014
     - ZONE_POINTER
     - RW
     - 0
     - [27:0] write pointer
   * - 0x018
     - ZONE_CAPACITY
     - RW
     - 0
     - [27:0] capacity
   * - 0x01C
     - ZONE_STATE
     - RW
     - 0
     - [2:0] state code
   * - 0x020
     - ZONE_COMMAND
     - WO
     -
     - Write 1 to read zone ZONE_INDEX into ZONE_POINTER, ZONE_CAPACITY and ZONE_STATE; write 2 to write those three into the zone. Other values are ignored with ``apb_pslverr``
   * - 0x100 + 16n
     - NS_FABRIC_NSID n (n = 0 to 7)
     - RW
     - 0
     - [31:0] fabric NSID
   * - 0x104 + 16n
     - NS_LOCAL_NSID n
     - RW
     - 0
     - [31:0] local NSID sent to the drive
   * - 0x108 + 16n
     - NS_CONTROL n
     - RW
     - 0
     - [0] valid, [1] zoned, [15:8] drive queue for writes, appends and zone management
   * - 0x200 + 4q
     - QUEUE_MAP q (q = 0 to 63)
     - RW
     - 0
     - [7:0] drive queue, [31] valid
   * - 0x300 + 8c
     - COUNTER_LO c (c = 0 to 7)
     - RO
     - 0
     - Bits 31:0 of counter c; the read also captures bits 47:32 for COUNTER_HI c
   * - 0x304 + 8c
     - COUNTER_HI c
     - RO
     - 0
     - [15:0] bits 47:32 of counter c as captured by the last read of COUNTER_LO c

The NSID lookup takes the lowest valid namespace map entry whose fabric NSID matches. The queue and namespace checks apply to commands of every class. A namespace, for the ordering rule, is a namespace map entry, so two valid entries must not carry the same local NSID. A read of ZONE_COMMAND returns zero without an error, and a write to it compares the value after the byte strobes are applied, with bytes whose strobe is low counted as zero.

A write to a namespace or queue map register takes effect between two commands in arrival order, with one exception. The valid bit of NS_CONTROL takes effect one core cycle after its zoned bit and drive queue, so a write that clears valid and changes either of them can reach the next command half applied. Software that needs both changes clears valid in a write of its own first.

A ZONE_COMMAND access completes (``apb_pready``) only when the zone access has passed the serializer. It takes effect between two commands in arrival order: every command that changes the zone is either entirely before it or entirely after it. A zone write forces nothing else, so software that writes a pointer beyond the capacity or the zone size gets the checks of the zone table as written.

Counters are 48 bits, count up from zero after a core reset, and wrap. A read returns the count of one core cycle of its access, and an event is counted within 8 core cycles. A capsule of bad length counts in CAPSULES_DISCARDED and, when it is rejected, in LOCAL_ERRORS. Local error responses leave in arrival order among themselves.

.. list-table::
   :header-rows: 1

   * - c
     - Counter
     - Counts
   * - 0
     - CAPSULES_RECEIVED
     - Capsules of any kind and length, when their last beat is accepted
   * - 1
     - COMMANDS_FORWARDED
     - Entries whose beat 1 was accepted on ``drv_sq``
   * - 2
     - RESPONSES_SENT
     - Response capsules accepted on ``fab_rsp``
   * - 3
     - LOCAL_ERRORS
     - Commands rejected, counted at the rejection
   * - 4
     - CAPSULES_DISCARDED
     - Capsules discarded for their kind or length, when the beat that decides it is accepted: beat 0 of another kind or of a one-beat command capsule, beat 1 of a longer one
   * - 5
     - COMPLETIONS_DROPPED
     - Drive completions for no tag in flight
   * - 6
     - WINDOW_OVERFLOWS
     - Writes that found no window entry
   * - 7
     - READ_STALL_CYCLES
     - Cycles in which a read at the tracker is held by a window entry or an overflowed write, not those in which it waits only for ``drv_sq``

APB transfers
-------------

The APB port is an APB4 slave with wait states. A transfer starts with its setup phase, and ``apb_pready`` rises for one cycle when it is done. Every register lives in the core domain, so an access crosses to ``core_clk`` and back. Access times are counted in ``apb_clk`` cycles from the setup phase to the cycle in which ``apb_pready`` is high, both included. A register access takes 6 cycles and a ZONE_COMMAND access at most 8 when the crossing is idle, and a ZONE_COMMAND access never takes more than 24 under any traffic. ``apb_pslverr`` is valid with ``apb_pready``.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own domain. ``apb_clk`` may stop while no access is in progress, and ``core_clk`` while ``core_rst_n`` is low.

While ``core_rst_n`` is low, and from its rise until the zone table walk has ended, ``fab_cap_tready`` and ``drv_cq_ready`` are low, and ``fab_rsp_tvalid`` and ``drv_sq_valid`` are low. The neighbours on ``core_clk`` are reset with the same signal, so no transfer spans a core reset. A core reset clears every command, tag, window entry, counter and register to its reset value. After release the bridge writes every zone to the empty state with pointer 0 and capacity 0, which takes 256 cycles. Capsules are then accepted once CONTROL.ENABLE is set.

While the core is in reset or a walk is running (the walk after reset or that of a Select All), every APB access answers with ``apb_pslverr`` and read data zero in one of the first 3 cycles of its access phase. The start of a walk takes up to 3 ``apb_clk`` cycles to reach the APB side, and an access that begins in that time can still reach the core, which refuses it in the time of a register access. A refused access changes nothing. A ZONE_COMMAND access that is still waiting for its issue slot when a walk starts is refused in the same way, and one that has already taken its slot completes normally. STATUS bit 0 can therefore read 1 only in an access that began just before a Select All walk started. ``fab_cap_tready`` is also low during a Select All walk.

``apb_rst_n`` resets only the APB side. While it is low, ``apb_pready`` and ``apb_pslverr`` are low and the core keeps running. An APB access cut by either reset takes effect once or not at all, and never with another access's data. The first access after either reset ends is served normally. After an APB reset it waits two ``apb_clk`` cycles for the crossing to settle.

Scan
----

In functional operation ``scan_en`` is 0 and ``scan_in`` is ignored. In scan shift (``scan_en`` = 1, both clocks at 10 ns) each of the nine chains shifts one bit a cycle from ``scan_in[i]`` to ``scan_out[i]``. The scan flops have an inverting output, so a chain may invert its data. Chain lengths and order are given by the layout.
