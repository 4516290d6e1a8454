package nvb_drive_model_pkg;
  import nvb_reference_model_pkg::*;

  typedef struct {
    logic [255:0] beat0;
    logic [255:0] beat1;
    logic [7:0] queue;
    longint arrival;
  } drive_entry_t;

  typedef struct {
    longint due;
    logic [127:0] data;
    int serial;
    int duplicate_delay;
  } drive_completion_t;

  // PCIe queue engine and drive: one FIFO per submission queue, served in random order,
  // completions after a round trip and in any order
  class nvb_drive_model;
    nvb_random random;
    int round_trip;
    int jitter;
    int ready_mode;
    int stall_percent;
    int stall_left;

    // drive-side zone pointers of one zoned namespace
    bit check_zones;
    int zone_shift;
    logic [31:0] zoned_nsid;
    zone_entry_t zones[int];
    int zone_errors;

    // per-command controls, by the serial that the bench puts in dword 2
    int latency_override[int];
    bit hold[int];
    drive_completion_t held[int];
    logic [14:0] status_override[int];
    int duplicate_after[int];

    drive_entry_t fifo[256][$];
    drive_completion_t pending[$];
    int fifo_entries;

    bit sq_ready;
    bit cq_valid;
    logic [127:0] cq_data;
    drive_completion_t presenting;
    bit have_beat0;
    logic [255:0] beat0;
    longint entries_received;
    longint completions_sent;

    function new(longint unsigned seed);
      random = new(seed);
      round_trip = 300;
      jitter = 40;
      ready_mode = 0;
      stall_percent = 0;
      stall_left = 0;
      check_zones = 0;
      zone_shift = 16;
      zoned_nsid = 32'hFFFF_FFFF;
      zone_errors = 0;
      entries_received = 0;
      completions_sent = 0;
      reset();
    endfunction

    function void reset();
      foreach (fifo[q]) fifo[q].delete();
      pending.delete();
      held.delete();
      fifo_entries = 0;
      sq_ready = 0;
      cq_valid = 0;
      cq_data = '0;
      have_beat0 = 0;
      stall_left = 0;
    endfunction

    function bit idle();
      return fifo_entries == 0 && pending.size() == 0 && held.num() == 0 && !cq_valid && !have_beat0;
    endfunction

    function void set_zone(int zone, zone_entry_t entry);
      zones[zone] = entry;
    endfunction

    // complete a held command after delay cycles
    function void release_held(int serial, int delay);
      drive_completion_t completion;
      if (!held.exists(serial)) begin
        bench_fail($sformatf("bench released serial %0d, which the drive does not hold", serial));
        return;
      end
      completion = held[serial];
      held.delete(serial);
      completion.due = bench_cycle + delay;
      pending.push_back(completion);
    endfunction

    function bit holds(int serial);
      return held.exists(serial);
    endfunction

    // a completion that answers no command, sent as soon as the port is free
    function void inject(logic [15:0] cid, logic [14:0] status);
      drive_completion_t completion;
      completion.due = bench_cycle;
      completion.data = {status, 1'b0, cid, 16'h0000, 16'h0000, random.next64()};
      completion.serial = -1;
      completion.duplicate_delay = -1;
      pending.push_back(completion);
    endfunction

    function logic [14:0] drive_zone_check(logic [7:0] opcode, logic [63:0] slba, longint unsigned count, bit select_all, int action);
      int zone = int'(slba >> zone_shift);
      longint unsigned offset = slba & ((64'd1 << zone_shift) - 1);
      zone_entry_t entry;
      if (opcode == OPCODE_ZONE_SEND) begin
        if (select_all) begin
          foreach (zones[z]) begin
            entry = zones[z];
            if (select_all_action(action, entry)) zones[z] = entry;
          end
          return STATUS_SUCCESS;
        end
        entry = zones.exists(zone) ? zones[zone] : zone_entry_t'(0);
        if (!zone_action(action, entry)) return STATUS_ZONE_TRANSITION;
        zones[zone] = entry;
        return STATUS_SUCCESS;
      end
      if (opcode != OPCODE_WRITE && opcode != OPCODE_WRITE_ZEROES) return STATUS_SUCCESS;
      entry = zones.exists(zone) ? zones[zone] : zone_entry_t'(0);
      if (entry.state >= ZONE_FULL || offset != 64'(entry.pointer) || 64'(entry.pointer) + count > 64'(entry.capacity)) begin
        return STATUS_ZONE_INVALID_WRITE;
      end
      entry.pointer = entry.pointer + count[27:0];
      entry.state = (entry.pointer == entry.capacity) ? ZONE_FULL : ZONE_OPEN;
      zones[zone] = entry;
      return STATUS_SUCCESS;
    endfunction

    function void process(drive_entry_t entry, longint cycle);
      drive_completion_t completion;
      int serial = int'(entry.beat0[95:64]);
      logic [7:0] opcode = entry.beat0[7:0];
      logic [63:0] slba = entry.beat1[127:64];
      longint unsigned count = 64'(entry.beat1[143:128]) + 1;
      logic [14:0] status = STATUS_SUCCESS;
      logic [63:0] noise;
      int latency;
      if (check_zones && entry.beat0[63:32] == zoned_nsid) begin
        status = drive_zone_check(opcode, slba, count, entry.beat1[168], int'(entry.beat1[167:160]));
        if (status != STATUS_SUCCESS) begin
          zone_errors++;
          bench_fail($sformatf("drive rejected serial %0d (opcode 0x%02h at LBA 0x%0h count %0d) against its own zone pointer",
                               serial, opcode, slba, count));
        end
      end
      if (status_override.exists(serial)) status = status_override[serial];
      latency = latency_override.exists(serial) ? latency_override[serial] : round_trip + int'(random.below(jitter + 1));
      completion.due = entry.arrival + latency;
      noise = random.next64();
      completion.data = {status, noise[63], 8'h00, entry.beat0[23:16], 8'h00, entry.queue, noise[15:0], random.next64()};
      completion.serial = serial;
      completion.duplicate_delay = duplicate_after.exists(serial) ? duplicate_after[serial] : -1;
      if (hold.exists(serial)) begin
        held[serial] = completion;
      end else begin
        pending.push_back(completion);
      end
    endfunction

    // one core clock edge, with the values that the edge samples
    function void clock(longint cycle, bit in_reset, bit sq_valid, logic [255:0] sq_data, logic [7:0] sq_queue, bit sq_last, bit cq_ready);
      int choices[$];
      int best;
      if (in_reset) begin
        reset();
        return;
      end

      // submission entries
      if (sq_valid && sq_ready) begin
        if (!sq_last) begin
          have_beat0 = 1;
          beat0 = sq_data;
        end else if (have_beat0) begin
          drive_entry_t entry;
          entry.beat0 = beat0;
          entry.beat1 = sq_data;
          entry.queue = sq_queue;
          entry.arrival = cycle;
          fifo[sq_queue].push_back(entry);
          fifo_entries++;
          entries_received++;
          have_beat0 = 0;
        end
      end

      // completion handshake
      if (cq_valid && cq_ready) begin
        completions_sent++;
        if (presenting.duplicate_delay >= 0) begin
          drive_completion_t again = presenting;
          again.due = cycle + presenting.duplicate_delay;
          again.duplicate_delay = -1;
          pending.push_back(again);
        end
        cq_valid = 0;
      end

      // serve one submission queue, chosen at random
      if (fifo_entries > 0) begin
        foreach (fifo[q]) begin
          if (fifo[q].size() != 0 && fifo[q][0].arrival < cycle) choices.push_back(q);
        end
        if (choices.size() != 0) begin
          int q = choices[random.below(choices.size())];
          process(fifo[q].pop_front(), cycle);
          fifo_entries--;
        end
      end

      // next completion: the earliest that is due
      if (!cq_valid) begin
        best = -1;
        foreach (pending[i]) begin
          if (pending[i].due <= cycle && (best < 0 || pending[i].due < pending[best].due)) best = i;
        end
        if (best >= 0) begin
          presenting = pending[best];
          pending.delete(best);
          cq_valid = 1;
          cq_data = presenting.data;
        end
      end

      // ready for the next edge; stalls are 1, 3, 5 or 7 cycles long
      case (ready_mode)
        0: sq_ready = 1;
        1: begin
          if (stall_left == 0 && random.chance(stall_percent)) stall_left = 2 * int'(random.below(4)) + 1;
          sq_ready = stall_left == 0;
          if (stall_left > 0) stall_left--;
        end
        default: sq_ready = 0;
      endcase
    endfunction
  endclass

endpackage
