  // common to the runs

  function automatic longint random_below(longint limit);
    logic [63:0] value = bench_random.next64();
    return longint'(value % 64'(limit));
  endfunction

  function automatic logic [31:0] random_word();
    logic [63:0] value = bench_random.next64();
    return value[31:0];
  endfunction

  function automatic int random_queue();
    return int'(bench_random.below(8));
  endfunction

  task automatic core_reset_now(int hold_cycles);
    core_rst_n = 0;
    core_fall_time = $realtime;
    repeat (hold_cycles) @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1;
    core_rise_time = $realtime;
  endtask

  task automatic wait_for_arrivals(longint count, int limit);
    int waited = 0;
    while (model.arrivals < count && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit) bench_fail($sformatf("only %0d of %0d capsules arrived", model.arrivals, count));
  endtask

  function automatic void check_rate(real interval, string label);
    if (interval > 2.0) bench_fail($sformatf("%s: %0.3f cycles a command, above 2.0", label, interval));
  endfunction

  function automatic bit stall_delta_zero(string label, longint earlier);
    if (counter_value[COUNTER_READ_STALL_CYCLES] != earlier) begin
      bench_fail($sformatf("%s: reads waited %0d cycles where no read may wait",
                           label, counter_value[COUNTER_READ_STALL_CYCLES] - earlier));
      return 0;
    end
    return 1;
  endfunction

  // a mixed stream in which no read overlaps a write
  function automatic void queue_mixed(int total, int first_zone, ref longint pointer[int], ref logic [63:0] plain_next, input int gap_limit, input bit measured);
    for (int i = 0; i < total; i++) begin
      int pick = int'(bench_random.below(100));
      int queue = random_queue();
      int count = 1 + int'(bench_random.below(16));
      int gap = (gap_limit == 0) ? 0 : int'(bench_random.below(gap_limit + 1));
      if (pick < 30) begin
        void'(append(first_zone + int'(bench_random.below(4)), count, queue, gap, measured));
      end else if (pick < 50) begin
        int zone = first_zone + 4 + int'(bench_random.below(4));
        logic [7:0] opcode = bench_random.chance(25) ? OPCODE_WRITE_ZEROES : OPCODE_WRITE;
        void'(send(make_capsule(opcode, queue, NSID_ZONED, zone_lba(zone, pointer[zone]), count, 0, 0), gap, measured));
        pointer[zone] += count;
      end else if (pick < 70) begin
        void'(read_lba(NSID_ZONED, zone_lba(100 + int'(bench_random.below(800)), random_below(60000)), 1 + int'(bench_random.below(64)), queue, gap, measured));
      end else if (pick < 80) begin
        void'(read_lba(NSID_PLAIN, 64'(random_below(64'h8000_0000)), 1 + int'(bench_random.below(64)), queue, gap, measured));
      end else if (pick < 90) begin
        void'(write_lba(NSID_PLAIN, plain_next, count, queue, gap, measured));
        plain_next += count;
      end else begin
        case (bench_random.below(3))
          0: void'(send(make_capsule(OPCODE_FLUSH, queue, NSID_ZONED, 0, 1, 0, 0), gap, measured));
          1: void'(send(make_capsule(OPCODE_ZONE_RECEIVE, queue, NSID_ZONED, zone_lba(first_zone, 0), 1, 0, 0), gap, measured));
          default: void'(send(make_capsule(OPCODE_ZONE_SEND, queue, NSID_ZONED, zone_lba(first_zone + int'(bench_random.below(4)), 0), 1, ACTION_OPEN, 0), gap, measured));
        endcase
      end
    end
  endfunction

  task automatic setup_mixed_zones(int first_zone, ref longint pointer[int]);
    for (int z = first_zone; z < first_zone + 8; z++) begin
      write_zone(z, 0, 60000, ZONE_EMPTY);
      pointer[z] = 0;
    end
  endtask

  // workload: mixed traffic, then a long single-zone append stream, one capsule offered every beat

  task automatic test_workload();
    longint pointer[int];
    logic [63:0] plain_next = PLAIN_WRITE_BASE;
    longint stalls_before;
    real interval;
    bring_up(16);
    setup_mixed_zones(1, pointer);
    write_zone(10, 0, 65000, ZONE_EMPTY);
    drive.round_trip = 300;
    drive.jitter = 40;
    drive.check_zones = 1;
    read_counters(1);
    stalls_before = counter_value[COUNTER_READ_STALL_CYCLES];

    measure_start();
    queue_mixed(600, 1, pointer, plain_next, 0, 1);
    for (int i = 0; i < 600; i++) void'(append(10, 4, random_queue(), 0, 1));
    wait_until_idle("workload", 20000);
    interval = measure_interval("workload, 1,200 commands, round trip 300");
    check_rate(interval, "workload");
    check_idle("workload");
    void'(stall_delta_zero("workload", stalls_before));
    if (drive.zone_errors != 0) bench_fail("workload: the drive saw writes away from its zone pointers");
    local_error_mix(0);
    local_error_mix(1);
    $display("FIGURE cmd_interval_cycles %0.3f", worst_interval);
  endtask

  // local errors among forwarded reads, back to back, with completions from 1 to 600 cycles after their entries;
  // the fixed mix, or each command drawn from reads and five kinds of local error
  task automatic local_error_mix(bit random_kinds);
    string label = random_kinds ? "reads and five kinds of local error drawn at random" : "zone Close of empty zones, reads and unmapped NSIDs";
    int total = random_kinds ? 1200 : 2400;
    int serials[$];
    bit forwarded_kind[$];
    int late = 0;
    int worst = 0;
    longint span;
    for (int z = 40; z < 48; z++) write_zone(z, 0, 65536, ZONE_EMPTY);
    drive.round_trip = 1;
    drive.jitter = 599;
    measure_start();
    for (int i = 0; i < total; i++) begin
      int kind = random_kinds ? int'(bench_random.below(6)) : ((i % 4 == 0) ? 5 : ((i % 4 == 1) ? 0 : 2));
      int queue = random_queue();
      case (kind)
        0: serials.push_back(read_lba(NSID_PLAIN, 64'h70_0000 + 64'(i), 1, queue, 0, 1));
        1: serials.push_back(read_lba(NSID_PLAIN, 64'h70_0000 + 64'(i), 1, 8, 0, 1));
        2: serials.push_back(read_lba(32'h0000_0009, 64'h100, 1, queue, 0, 1));
        3: serials.push_back(send(make_capsule(OPCODE_ZONE_APPEND, queue, NSID_PLAIN, 64'h100, 1, 0, 0), 0, 1));
        4: serials.push_back(read_lba(NSID_PLAIN, 64'h0001_0000_0000_0000 + 64'(i), 1, queue, 0, 1));
        default: serials.push_back(send(make_capsule(OPCODE_ZONE_SEND, queue, NSID_ZONED, zone_lba(40 + (i / 4) % 8, 0), 1, ACTION_CLOSE, 0), 0, 1));
      endcase
      forwarded_kind.push_back(kind == 0);
    end
    wait_until_idle(label, 20000);
    void'(measure_interval(label));
    span = measure_last - measure_first;
    if (span != 2 * (total - 1)) bench_fail($sformatf("%s: %0d cycles from the first capsule's beat 0 to the last's, expected %0d", label, span, 2 * (total - 1)));
    if (measure_ready_low != 0) bench_fail($sformatf("%s: fab_cap_tready low for %0d cycles", label, measure_ready_low));
    foreach (serials[i]) begin
      command_record record = model.by_serial[serials[i]];
      if (record.valid_seen) begin
        int latency = int'(record.valid_cycle - record.first_beat_cycle);
        if (latency > worst) worst = latency;
        if (latency > 12) late++;
      end
    end
    if (late != 0) bench_fail($sformatf("%s: %0d forwarded commands took more than 12 cycles, up to %0d", label, late, worst));
    check_idle(label);
    foreach (serials[i]) begin
      if (forwarded_kind[i]) expect_forwarded(serials[i], label);
      else expect_rejected(serials[i], label);
    end
  endtask

  // latency: one command at a time, every class, both start parities

  task automatic test_latency();
    int worst = 0;
    longint zoned_pointer = 0;
    bring_up(16);
    write_zone(1, 0, 60000, ZONE_EMPTY);
    write_zone(2, 0, 60000, ZONE_EMPTY);
    drive.round_trip = 30;
    drive.jitter = 0;
    for (int round = 0; round < 4; round++) begin
      for (int kind = 0; kind < 10; kind++) begin
        int serial;
        int latency;
        string label;
        command_record record;
        while ((cycle % 2) != (round % 2)) @(negedge core_clk);
        case (kind)
          0: begin label = "write"; serial = write_lba(NSID_PLAIN, 64'h4000 + 64'(round * 64), 8); end
          1: begin label = "write zeroes"; serial = send(make_capsule(OPCODE_WRITE_ZEROES, 1, NSID_PLAIN, 64'h8000 + 64'(round * 64), 16, 0, 0)); end
          2: begin label = "zoned write"; serial = write_lba(NSID_ZONED, zone_lba(2, zoned_pointer), 4, 2); zoned_pointer += 4; end
          3: begin label = "append"; serial = append(1, 8, 3); end
          4: begin label = "zoned read"; serial = read_lba(NSID_ZONED, zone_lba(7, 10), 8, 4); end
          5: begin label = "read"; serial = read_lba(NSID_PLAIN, 64'h1_0000, 32, 5); end
          6: begin label = "zone open"; serial = zone_send(1, ACTION_OPEN, 0, 6); end
          7: begin label = "flush"; serial = send(make_capsule(OPCODE_FLUSH, 7, NSID_ZONED, 0, 1, 0, 0)); end
          8: begin label = "zone receive"; serial = send(make_capsule(OPCODE_ZONE_RECEIVE, 0, NSID_ZONED, zone_lba(1, 0), 1, 0, 0)); end
          default: begin label = "zone close"; serial = zone_send(1, ACTION_CLOSE, 0, 1); end
        endcase
        drain("latency", 2000);
        record = model.by_serial.exists(serial) ? model.by_serial[serial] : null;
        if (record == null || !record.valid_seen) begin
          bench_fail($sformatf("latency: %s was not forwarded", label));
          continue;
        end
        latency = int'(record.valid_cycle - record.first_beat_cycle);
        $display("note: latency %s, start parity %0d: %0d cycles", label, record.first_beat_cycle % 2, latency);
        if (latency != 11) bench_fail($sformatf("latency: uncontended %s took %0d cycles where 11 is specified", label, latency));
        if (latency > worst) worst = latency;
      end
    end
    check_idle("latency");
    if (worst > 12) bench_fail($sformatf("latency %0d cycles, above the limit of 12", worst));
    $display("FIGURE cmd_latency_cycles %0d", worst);
  endtask

  // core reset alone in mid-traffic

  task automatic test_core_reset();
    longint pointer[int];
    logic [63:0] plain_next = PLAIN_WRITE_BASE;
    logic [31:0] data;
    bit error;
    bit cut;
    bring_up(16);
    for (int round = 0; round < 3; round++) begin
      int waited = 0;
      int late_serial;
      int apb_id;
      bit condition;
      setup_mixed_zones(1, pointer);
      drive.round_trip = 200;
      drive.jitter = 150;
      drive.ready_mode = 1;
      drive.stall_percent = 10;
      sink.ready_mode = 1;
      sink.stall_percent = 10;
      queue_mixed(400, 1, pointer, plain_next, (round == 2) ? 3 : 0, 0);
      wait_for_arrivals(model.arrivals + 100 + 40 * round, 4000);

      // the first edge of the reset sees a beat offered, and a completion or half an entry
      condition = 0;
      while (!condition && waited < 2000) begin
        @(negedge core_clk);
        waited++;
        case (round)
          0: condition = fab_cap_tvalid && drv_cq_valid;
          1: condition = fab_cap_tvalid && sq_expect_beat1;
          default: condition = fab_cap_tvalid && source.beat_index == 1 && fab_rsp_tvalid;
        endcase
      end
      if (!condition) $display("note: core reset round %0d started without its planned state", round);
      core_reset_now(10 + round);

      // first cycle after the reset: a capsule offered and an APB access
      late_serial = read_lba(NSID_PLAIN, 64'h7_0000, 8, 1);
      apb_id = apb_post(REG_CONTROL, 1, 1, 4'hF);
      apb_wait(apb_id, data, error, cut);
      if (!error) bench_fail("write of CONTROL in the first cycle after a core reset was not refused");
      wait_walk();
      apb_read(REG_CONTROL, data);
      if (model.arrivals != 0) bench_fail("a capsule was accepted before CONTROL.ENABLE was set after reset");
      configure_standard(16);
      drive.ready_mode = 0;
      sink.ready_mode = 0;
      drain("core reset, capsule offered in the first cycle after it", 4000);
      if (!model.by_serial.exists(late_serial)) bench_fail("the capsule offered in the first cycle after the core reset was lost");

      // completions for tags not in flight
      drive.inject({8'h00, 8'(17 + round)}, STATUS_SUCCESS);
      drive.inject({8'h01, 8'h02}, STATUS_SUCCESS);
      wait_cycles(20);
      check_idle("core reset, stray completions");
      read_zone(1);
    end
  endtask

  // APB reset alone during APB accesses with core traffic running, then core resets during APB accesses

  task automatic test_apb_reset();
    longint pointer[int];
    logic [63:0] plain_next = PLAIN_WRITE_BASE;
    logic [31:0] data;
    bit error;
    bit cut;
    bring_up(16);
    setup_mixed_zones(1, pointer);
    drive.round_trip = 200;
    drive.jitter = 100;
    queue_mixed(1500, 1, pointer, plain_next, 5, 0);
    wait_for_arrivals(50, 2000);

    for (int trial = 0; trial < 8; trial++) begin
      logic [31:0] value = 32'hC0DE_0000 | 32'(trial);
      logic [31:0] earlier = model.ns_fabric_nsid[7];
      bit write_trial = trial < 6;
      logic [11:0] cut_address = write_trial ? (REG_NS_BASE + 12'h070) : (REG_NS_BASE + 12'h004);
      int id = apb_post(cut_address, write_trial, value, 4'hF);
      int next_id;
      while (!(apb_state != 0 && apb_current.id == id)) @(posedge apb_clk);
      repeat (trial % 4) @(posedge apb_clk);
      #(apb_period_ns * 0.3);
      apb_rst_n = 0;
      repeat (3) @(posedge apb_clk);
      #(apb_period_ns * 0.2);
      apb_rst_n = 1;
      next_id = apb_post(write_trial ? (REG_NS_BASE + 12'h074) : (REG_NS_BASE + 12'h000), write_trial, 32'h7700 | 32'(trial), 4'hF);
      apb_wait(id, data, error, cut);
      apb_wait(next_id, data, error, cut);
      if (cut || error) bench_fail($sformatf("APB access in the first cycle after an APB reset failed (cut %0d pslverr %0d)", cut, error));
      if (write_trial) begin
        int check_id = apb_post(REG_NS_BASE + 12'h070, 0, 0, 4'h0, 1);
        apb_wait(check_id, data, error, cut);
        if (error || (data != earlier && data != value)) begin
          bench_fail($sformatf("write cut by an APB reset left 0x%08h, neither the old 0x%08h nor the new 0x%08h", data, earlier, value));
        end
        model.ns_fabric_nsid[7] = data;
        $display("note: APB reset trial %0d: the cut write %s", trial, (data == value) ? "took effect" : "was dropped");
      end
      apb_read(REG_NS_BASE + 12'h070, data);
      apb_read(REG_NS_BASE + 12'h074, data);
      apb_read(REG_NS_BASE + 12'h078, data);
      apb_read(REG_NS_BASE + 12'h000, data);
      apb_read(REG_NS_BASE + 12'h004, data);
      apb_read(REG_CONTROL, data);
      apb_read(REG_ZONE_CONFIG, data);
      apb_read(REG_QUEUE_BASE, data);
    end
    drain("APB reset with traffic running", 60000);
    read_counters(1);

    // APB reset during zone reads, which wait in the core for a slot under a single-zone stream
    write_zone(13, 0, 60000, ZONE_EMPTY);
    write_zone(9, 77, 60000, ZONE_OPEN);
    for (int i = 0; i < 2000; i++) void'(append(13, 1, random_queue()));
    wait_for_arrivals(model.arrivals + 20, 2000);
    for (int trial = 0; trial < 12; trial++) begin
      int id = apb_post(REG_ZONE_COMMAND, 1, 1, 4'hF);
      int next_id;
      while (!(apb_state != 0 && apb_current.id == id)) @(posedge apb_clk);
      repeat (1 + trial % 3) @(posedge apb_clk);
      #(apb_period_ns * (0.1 + 0.2 * real'(trial / 3)));
      apb_rst_n = 0;
      repeat (1 + 2 * (trial % 2)) @(posedge apb_clk);
      #(apb_period_ns * 0.2);
      apb_rst_n = 1;
      next_id = apb_post(REG_ZONE_COMMAND, 1, 1, 4'hF);
      apb_wait(id, data, error, cut);
      apb_wait(next_id, data, error, cut);
      if (cut || error) bench_fail($sformatf("zone read in the first cycle after an APB reset failed (cut %0d pslverr %0d)", cut, error));
      apb_read(REG_ZONE_POINTER, data);
      apb_read(REG_ZONE_CAPACITY, data);
      apb_read(REG_ZONE_STATE, data);
    end
    if (source.normal.size() == 0) $display("note: the append stream ended before the zone reads cut by APB resets did");
    drain("APB reset during zone reads", 20000);

    // core reset during an APB read; the read is refused or returns the register's own value
    for (int trial = 0; trial < 6; trial++) begin
      int id;
      int after_id;
      apb_write(REG_NS_BASE + 12'h060, 32'h5EED_0000 | 32'(trial));
      id = apb_post(REG_NS_BASE + 12'h060, 0, 0, 4'h0);
      while (!(apb_state != 0 && apb_current.id == id)) @(negedge core_clk);
      wait_cycles(5 * trial);
      core_reset_now(48);
      after_id = apb_post(REG_ID, 0, 0, 4'h0);
      apb_wait(id, data, error, cut);
      $display("note: core reset trial %0d: the cut read gave pslverr %0d data 0x%08h", trial, error, data);
      apb_wait(after_id, data, error, cut);
      if (!error) bench_fail("APB access in the first cycle after a core reset was served during the walk");
      wait_walk();
    end

    // core reset while an access waits for the crossing behind the access before it
    for (int trial = 0; trial < 8; trial++) begin
      int first_id;
      int second_id;
      apb_back_to_back = 1;
      first_id = apb_post(REG_NS_BASE + 12'h060, 0, 0, 4'h0);
      second_id = apb_post(REG_ID, 0, 0, 4'h0);
      while (!(apb_state != 0 && apb_current.id == first_id)) @(negedge core_clk);
      wait_cycles(30 + 4 * trial);
      core_reset_now(48);
      apb_wait_all({first_id, second_id});
      wait_walk();
    end

    // The acknowledge of an access falls about three core cycles after its pready, before an access
    // right behind it can start, so the bridge waits for it only with the core clock below a third of
    // the APB clock's rate. Run the core at 12 ns for these accesses, with their times left unchecked.
    apb_untimed = 1;
    core_slow_ns = 12.0;
    wait_cycles(4);
    begin
      int batch[$];
      apb_back_to_back = 1;
      for (int k = 0; k < 6; k++) begin
        batch.push_back(apb_post(REG_NS_BASE + 12'h060 + 12'(4 * (k % 3)), k % 2, 32'h0A5A_0000 | 32'(k), 4'hF));
      end
      batch.push_back(apb_post(REG_ID, 0, 0, 4'h0));
      apb_wait_all(batch);
    end

    // a core reset while the second access waits for the acknowledge of the first to fall
    for (int trial = 0; trial < 4; trial++) begin
      int first_id;
      int second_id;
      core_slow_ns = 12.0;
      wait_cycles(4);
      apb_back_to_back = 1;
      first_id = apb_post(REG_NS_BASE + 12'h064, 0, 0, 4'h0);
      second_id = apb_post(REG_ID, 0, 0, 4'h0);
      while (!(apb_state != 0 && apb_current.id == second_id)) @(posedge apb_clk);
      repeat (1 + trial) @(posedge apb_clk);
      #(apb_period_ns * 0.3);
      core_slow_ns = 0.0;
      core_reset_now(48);
      apb_wait_all({first_id, second_id});
      wait_walk();
    end
    core_slow_ns = 0.0;
    apb_untimed = 0;
    configure_standard(16);
    setup_mixed_zones(1, pointer);
    queue_mixed(200, 1, pointer, plain_next, 0, 0);
    check_idle("after core resets during APB accesses");
  endtask

  // ordering: R1 sequences, an entry freed in the compare cycle, odd stalls, duplicate completion

  task automatic r1_sequence(logic [63:0] base, int first_latency, int second_latency, string label);
    int first_write = write_lba(NSID_PLAIN, base + 100, 8);
    int second_write;
    int first_read;
    int second_read;
    drive.latency_override[first_write] = first_latency;
    first_read = read_lba(NSID_PLAIN, base + 104, 1);
    second_write = write_lba(NSID_PLAIN, base + 500, 8);
    drive.latency_override[second_write] = second_latency;
    second_read = read_lba(NSID_PLAIN, base + 500, 1);
    drain(label, 4000);
    expect_release(first_read, {first_write}, label);
    expect_release(second_read, {second_write}, label);
  endtask

  task automatic test_ordering();
    longint stalls_before;
    int held_write;
    int first_write;
    int late_read;
    bring_up(16);
    write_zone(1, 0, 60000, ZONE_EMPTY);
    write_zone(2, 0, 60000, ZONE_EMPTY);
    write_zone(3, 0, 60000, ZONE_EMPTY);
    drive.round_trip = 60;
    drive.jitter = 0;

    // R1: the read behind a stalled read must still see the write ahead of it
    r1_sequence(64'h10_0000, 150, 400, "R1");

    // the same behind many writes that found no entry
    for (int i = 0; i < 60; i++) begin
      int serial = write_lba(NSID_PLAIN, 64'h100_0000 + 64'(i) * 64'h1_0000, 4);
      drive.latency_override[serial] = 500;
    end
    r1_sequence(64'h20_0000, 150, 400, "R1 behind overflowed writes");

    // with appends, whose ranges come from the pointer
    begin
      int first = append(1, 8);
      int second;
      int first_read;
      int second_read;
      drive.latency_override[first] = 150;
      first_read = read_lba(NSID_ZONED, zone_lba(1, 4), 1);
      second = append(2, 8);
      drive.latency_override[second] = 400;
      second_read = read_lba(NSID_ZONED, zone_lba(2, 0), 1);
      drain("R1 with appends", 3000);
      expect_release(first_read, {first}, "R1 with appends");
      expect_release(second_read, {second}, "R1 with appends");
    end

    // an entry freed in the cycle that the waiting read compares against it
    for (int gap = 0; gap < 32; gap++) begin
      int write_serial = write_lba(NSID_PLAIN, 64'h30_0000 + 64'(gap) * 64, 8);
      int second;
      int first_read;
      int second_read;
      drive.latency_override[write_serial] = 1 + (gap % 3);
      first_read = read_lba(NSID_PLAIN, 64'h30_0000 + 64'(gap) * 64 + 3, 2, 0, gap);
      second = write_lba(NSID_PLAIN, 64'h40_0000 + 64'(gap) * 64, 8);
      drive.latency_override[second] = 40 + gap;
      second_read = read_lba(NSID_PLAIN, 64'h40_0000 + 64'(gap) * 64 + 7, 1);
      drain("entry freed during the compare", 2000);
      expect_release(first_read, {write_serial}, "entry freed during the compare");
      expect_release(second_read, {second}, "entry freed during the compare");
    end

    // R9: odd stalls on every port, reads that wait odd numbers of cycles
    drive.round_trip = 40;
    drive.jitter = 120;
    drive.ready_mode = 1;
    drive.stall_percent = 15;
    sink.ready_mode = 1;
    sink.stall_percent = 15;
    for (int i = 0; i < 500; i++) begin
      int pick = int'(bench_random.below(100));
      int gap = 2 * int'(bench_random.below(3)) + ((i % 3 == 0) ? 1 : 0);
      logic [63:0] lba = 64'h50_0000 + 64'(random_below(2048));
      if (pick < 40) void'(write_lba(NSID_PLAIN, lba, 1 + int'(bench_random.below(8)), random_queue(), gap));
      else if (pick < 80) void'(read_lba(NSID_PLAIN, lba, 1 + int'(bench_random.below(8)), random_queue(), gap));
      else if (pick < 90) void'(append(3, 1 + int'(bench_random.below(4)), random_queue(), gap));
      else void'(read_lba(NSID_ZONED, zone_lba(3, random_below(400)), 1 + int'(bench_random.below(4)), random_queue(), gap));
    end
    drain("R9 odd stalls", 60000);
    drive.ready_mode = 0;
    sink.ready_mode = 0;
    drive.jitter = 0;

    // a second completion for a finished write must not release the entry that another write holds
    read_counters(1);
    stalls_before = counter_value[COUNTER_READ_STALL_CYCLES];
    drive.round_trip = 20;
    first_write = write_lba(NSID_PLAIN, 64'h60_0000, 8);
    drive.latency_override[first_write] = 30;
    drive.duplicate_after[first_write] = 3;
    held_write = write_lba(NSID_PLAIN, 64'h60_0008, 8);
    drive.hold[held_write] = 1;
    while (!(model.by_serial.exists(first_write) && model.by_serial[first_write].completed)) @(negedge core_clk);
    wait_cycles(12);
    late_read = read_lba(NSID_PLAIN, 64'h60_000C, 2);
    wait_cycles(300);
    if (model.by_serial.exists(late_read) && model.by_serial[late_read].valid_seen) begin
      bench_fail("read overlapping a held write was forwarded after a duplicate completion");
    end
    drive.release_held(held_write, 0);
    check_idle("duplicate completion");
    if (counter_value[COUNTER_READ_STALL_CYCLES] - stalls_before < 250) begin
      bench_fail($sformatf("the read behind the held write waited only %0d cycles", counter_value[COUNTER_READ_STALL_CYCLES] - stalls_before));
    end

    // exact entry edges, joins and closing, then a join in the cycle of the entry's last release
    configure_namespace(5, 32'h0000_0066, 32'h0000_0066, 1, 0, 8'h26);
    drive.round_trip = 20;
    drive.jitter = 0;
    for (int round = 0; round < 2; round++) window_edges(round);
    window_insert_at_release();
    window_closing();
    window_widen_sweep();
    check_idle("window edges");
    note_release("ordering");
  endtask

  // window: R2 rate with a long round trip, overflowed writes, reads of finished appends

  task automatic test_window();
    longint stalls_before;
    longint overflows_before;
    longint next_offset[int];
    bring_up(16);

    // R2
    write_zone(3, 0, 65000, ZONE_EMPTY);
    drive.round_trip = 440;
    drive.jitter = 20;
    drive.check_zones = 1;
    measure_start();
    for (int i = 0; i < 600; i++) void'(append(3, 2, random_queue(), 0, 1));
    wait_until_idle("R2", 20000);
    check_rate(measure_interval("R2 single-zone appends, round trip 440"), "R2");
    check_idle("R2");

    // more distinct write ranges than entries, with reads of other zones between them
    stalls_before = counter_value[COUNTER_READ_STALL_CYCLES];
    overflows_before = counter_value[COUNTER_WINDOW_OVERFLOWS];
    drive.round_trip = 300;
    drive.jitter = 60;
    for (int z = 64; z < 128; z++) next_offset[z] = 0;
    measure_start();
    for (int i = 0; i < 600; i++) begin
      if (i % 2 == 0) begin
        int zone = 64 + (i / 2) % 64;
        void'(write_lba(NSID_PLAIN, zone_lba(zone, next_offset[zone]), 4, random_queue(), 0, 1));
        next_offset[zone] += 4;
      end else begin
        void'(read_lba(NSID_PLAIN, zone_lba(300 + int'(bench_random.below(400)), random_below(60000)), 1 + int'(bench_random.below(16)), random_queue(), 0, 1));
      end
    end
    wait_until_idle("overflowed writes", 20000);
    check_rate(measure_interval("64 write ranges in flight, reads of other zones"), "overflowed writes");
    check_idle("overflowed writes");
    void'(stall_delta_zero("overflowed writes", stalls_before));
    if (counter_value[COUNTER_WINDOW_OVERFLOWS] == overflows_before) bench_fail("64 distinct write ranges in flight raised no window overflow");

    // reads of finished appends, 100 cycles after their completion
    stalls_before = counter_value[COUNTER_READ_STALL_CYCLES];
    write_zone(4, 0, 65000, ZONE_EMPTY);
    drive.round_trip = 300;
    drive.jitter = 0;
    read_back_enable = 1;
    read_back_delay = 100;
    measure_start();
    for (int i = 0; i < 500; i++) void'(append(4, 1 + int'(bench_random.below(4)), random_queue(), 0, 1));
    wait_until_idle("reads of finished appends", 20000);
    read_back_enable = 0;
    check_rate(measure_interval("appends with reads of finished blocks"), "reads of finished appends");
    check_idle("reads of finished appends");
    void'(stall_delta_zero("reads of finished appends", stalls_before));
    $display("FIGURE cmd_interval_cycles %0.3f", worst_interval);
  endtask

  // outcome checks that do not lean on the model alone

  function automatic command_record record_of(int serial, string label);
    if (!model.by_serial.exists(serial)) begin
      bench_fail($sformatf("%s: the capsule never arrived", label));
      return null;
    end
    return model.by_serial[serial];
  endfunction

  function automatic void expect_rejected(int serial, string label);
    command_record record = record_of(serial, label);
    if (record != null && (!record.local_error || record.valid_seen)) begin
      bench_fail($sformatf("%s: %s was not answered locally", label, record.describe()));
    end
  endfunction

  function automatic void expect_forwarded(int serial, string label);
    command_record record = record_of(serial, label);
    if (record != null && (!record.sent || record.local_error)) begin
      bench_fail($sformatf("%s: %s was not forwarded", label, record.describe()));
    end
  endfunction

  function automatic void expect_written_at(int serial, logic [63:0] lba, string label);
    command_record record = record_of(serial, label);
    expect_forwarded(serial, label);
    if (record != null && record.sent && record.range_first != lba) begin
      bench_fail($sformatf("%s: %s was written at LBA 0x%0h, not 0x%0h", label, record.describe(), record.range_first, lba));
    end
  endfunction

  function automatic void expect_zone(int zone, longint pointer, longint capacity, logic [2:0] state, string label);
    zone_entry_t entry = model.zone_get(zone, model.first_alive());
    if (entry.pointer != pointer[27:0] || entry.capacity != capacity[27:0] || entry.state != state) begin
      bench_fail($sformatf("%s: zone %0d holds pointer %0d capacity %0d state %0d, expected %0d %0d %0d",
                           label, zone, entry.pointer, entry.capacity, entry.state, pointer, capacity, state));
    end
  endfunction

  function automatic void note_spacing(int first, int second, string label);
    command_record a = record_of(first, label);
    command_record b = record_of(second, label);
    if (a != null && b != null && b.first_beat_cycle - a.first_beat_cycle != 2) begin
      $display("note: %s: the two capsules were accepted %0d cycles apart", label, b.first_beat_cycle - a.first_beat_cycle);
    end
  endfunction

  // Select All against every state code, empty zones included
  task automatic select_all_sets();
    string label = "Select All Finish and Open beside empty zones";
    int follower;
    write_zone(20, 0, 1000, ZONE_EMPTY);
    write_zone(21, 10, 1000, ZONE_CLOSED);
    write_zone(22, 0, 1000, ZONE_EMPTY);
    void'(zone_send(0, ACTION_FINISH, 1));
    drain(label, 3000);
    follower = append(20, 4);
    drain(label, 2000);
    expect_written_at(follower, zone_lba(20, 0), label);
    void'(zone_send(0, ACTION_OPEN, 1));
    drain(label, 3000);
    for (int zone = 20; zone <= 22; zone++) read_zone(zone);
    expect_zone(20, 4, 1000, ZONE_OPEN, label);
    expect_zone(21, 1000, 1000, ZONE_FULL, label);
    expect_zone(22, 0, 1000, ZONE_EMPTY, label);

    // the set of each action, by state code: Close takes open zones, Finish open and closed,
    // Open closed, Reset open, closed and full, and Offline read-only zones
    for (int action = ACTION_CLOSE; action <= ACTION_OFFLINE; action++) begin
      logic [7:0] taken;
      label = $sformatf("Select All action %0d against every state code", action);
      case (action)
        ACTION_CLOSE: taken = 8'b0000_0010;
        ACTION_FINISH: taken = 8'b0000_0110;
        ACTION_OPEN: taken = 8'b0000_0100;
        ACTION_RESET: taken = 8'b0000_1110;
        default: taken = 8'b0001_0000;
      endcase
      for (int code = 0; code < 8; code++) write_zone(24 + code, 10 + code, 1000, code);
      void'(zone_send(0, action, 1));
      drain(label, 3000);
      for (int code = 0; code < 8; code++) begin
        longint pointer = 10 + code;
        logic [2:0] state = 3'(code);
        read_zone(24 + code);
        if (taken[code]) begin
          case (action)
            ACTION_CLOSE: state = ZONE_CLOSED;
            ACTION_FINISH: begin state = ZONE_FULL; pointer = 1000; end
            ACTION_OPEN: state = ZONE_OPEN;
            ACTION_RESET: begin state = ZONE_EMPTY; pointer = 0; end
            default: state = ZONE_OFFLINE;
          endcase
        end
        expect_zone(24 + code, pointer, 1000, state, $sformatf("%s, code %0d", label, code));
      end
    end
  endtask

  // M3: an append two cycles behind a zone action on its own zone, entry read back over APB

  task automatic zone_action_then_append();
    for (int gap = 0; gap <= 2; gap += 2) begin
      int action;
      int follower;
      int second;
      string label;

      label = $sformatf("Finish of an open zone, append %0d cycles later", gap + 2);
      write_zone(16, 100, 4000, ZONE_OPEN);
      action = zone_send(16, ACTION_FINISH);
      follower = append(16, 1, 0, gap);
      drain(label, 2000);
      if (gap == 0) note_spacing(action, follower, label);
      expect_forwarded(action, label);
      expect_rejected(follower, label);
      read_zone(16);
      expect_zone(16, 4000, 4000, ZONE_FULL, label);

      label = $sformatf("Finish of an empty zone, append %0d cycles later", gap + 2);
      write_zone(17, 0, 4000, ZONE_EMPTY);
      action = zone_send(17, ACTION_FINISH);
      follower = append(17, 3, 0, gap);
      drain(label, 2000);
      if (gap == 0) note_spacing(action, follower, label);
      expect_rejected(follower, label);
      read_zone(17);
      expect_zone(17, 4000, 4000, ZONE_FULL, label);

      label = $sformatf("Reset of a full zone, append %0d cycles later", gap + 2);
      write_zone(18, 4000, 4000, ZONE_FULL);
      action = zone_send(18, ACTION_RESET);
      follower = append(18, 8, 0, gap);
      second = append(18, 2);
      drain(label, 2000);
      if (gap == 0) note_spacing(action, follower, label);
      expect_written_at(follower, zone_lba(18, 0), label);
      expect_written_at(second, zone_lba(18, 8), label);
      read_zone(18);
      expect_zone(18, 10, 4000, ZONE_OPEN, label);

      label = $sformatf("Reset of an open zone, write at the start %0d cycles later", gap + 2);
      write_zone(19, 300, 4000, ZONE_OPEN);
      action = zone_send(19, ACTION_RESET);
      follower = write_lba(NSID_ZONED, zone_lba(19, 0), 4, 0, gap);
      drain(label, 2000);
      expect_written_at(follower, zone_lba(19, 0), label);
      read_zone(19);
      expect_zone(19, 4, 4000, ZONE_OPEN, label);

      label = $sformatf("Offline of a read-only zone, append %0d cycles later", gap + 2);
      write_zone(20, 5, 4000, ZONE_READ_ONLY);
      action = zone_send(20, ACTION_OFFLINE);
      follower = append(20, 1, 0, gap);
      drain(label, 2000);
      expect_rejected(follower, label);
      read_zone(20);
      expect_zone(20, 5, 4000, ZONE_OFFLINE, label);

      label = $sformatf("Open of a closed zone and Close of an open one, append %0d cycles later", gap + 2);
      write_zone(21, 10, 4000, ZONE_CLOSED);
      void'(zone_send(21, ACTION_OPEN));
      follower = append(21, 2, 0, gap);
      void'(zone_send(21, ACTION_CLOSE));
      second = append(21, 2, 0, gap);
      drain(label, 2000);
      expect_written_at(follower, zone_lba(21, 10), label);
      expect_written_at(second, zone_lba(21, 12), label);
      read_zone(21);
      expect_zone(21, 14, 4000, ZONE_OPEN, label);

      label = $sformatf("Reset, append, Finish, append on one zone %0d cycles apart", gap + 2);
      write_zone(22, 64, 64, ZONE_FULL);
      void'(zone_send(22, ACTION_RESET));
      follower = append(22, 4, 0, gap);
      void'(zone_send(22, ACTION_FINISH, 0, 0, gap));
      second = append(22, 1, 0, gap);
      drain(label, 2000);
      expect_written_at(follower, zone_lba(22, 0), label);
      expect_rejected(second, label);
      read_zone(22);
      expect_zone(22, 64, 64, ZONE_FULL, label);
    end
  endtask

  // The command right behind a Select All, offered at once, may be held for at most 520 cycles:
  // it is accepted, and leaves when it is forwarded, at most that much later than with nothing ahead.
  int select_all_worst = -1;

  function automatic void expect_select_all_hold(int walk, int follower, string label);
    command_record walk_record = record_of(walk, label);
    command_record next_record = record_of(follower, label);
    longint unheld_beat;
    longint held;
    if (walk_record == null || next_record == null) return;
    unheld_beat = walk_record.first_beat_cycle + 2;
    held = next_record.first_beat_cycle - unheld_beat;
    if (next_record.valid_seen) held = next_record.valid_cycle - (unheld_beat + 11);
    if (held > 520) bench_fail($sformatf("%s: the command behind the Select All was held %0d cycles, more than 520", label, held));
    if (held > select_all_worst) select_all_worst = int'(held);
  endfunction

  // M1: the command right behind a Select All reads the walk's result, in the first and last rows

  task automatic select_all_then_command();
    int walk;
    int follower;
    int second;
    string label;
    write_zone(1020, 7, 4000, ZONE_CLOSED);
    write_zone(1021, 100, 4000, ZONE_OPEN);
    write_zone(1022, 4000, 4000, ZONE_FULL);
    write_zone(1023, 0, 4000, ZONE_READ_ONLY);
    write_zone(0, 4000, 4000, ZONE_FULL);
    write_zone(2, 50, 4000, ZONE_OPEN);

    label = "append to the last row right behind a Select All Finish";
    walk = zone_send(0, ACTION_FINISH, 1);
    follower = append(1021, 1);
    drain(label, 3000);
    expect_select_all_hold(walk, follower, label);
    expect_rejected(follower, label);
    read_zone(1021);
    expect_zone(1021, 4000, 4000, ZONE_FULL, label);

    label = "appends to the last row right behind a Select All Reset";
    walk = zone_send(0, ACTION_RESET, 1);
    follower = append(1022, 4);
    second = append(1022, 4);
    drain(label, 3000);
    expect_select_all_hold(walk, follower, label);
    expect_written_at(follower, zone_lba(1022, 0), label);
    expect_written_at(second, zone_lba(1022, 4), label);
    read_zone(1022);
    expect_zone(1022, 8, 4000, ZONE_OPEN, label);

    label = "write to the first row right behind a Select All Finish";
    write_zone(2, 50, 4000, ZONE_OPEN);
    walk = zone_send(0, ACTION_FINISH, 1);
    follower = write_lba(NSID_ZONED, zone_lba(2, 50), 1);
    drain(label, 3000);
    expect_select_all_hold(walk, follower, label);
    expect_rejected(follower, label);
    read_zone(2);
    expect_zone(2, 4000, 4000, ZONE_FULL, label);

    label = "append to the last row right behind a Select All Offline";
    walk = zone_send(0, ACTION_OFFLINE, 1);
    follower = append(1023, 1);
    drain(label, 3000);
    expect_select_all_hold(walk, follower, label);
    expect_rejected(follower, label);
    read_zone(1023);
    expect_zone(1023, 0, 4000, ZONE_OFFLINE, label);

    label = "append to the first row right behind a Select All Reset";
    walk = zone_send(0, ACTION_RESET, 1);
    follower = append(0, 2);
    drain(label, 3000);
    expect_select_all_hold(walk, follower, label);
    expect_written_at(follower, zone_lba(0, 0), label);
    read_zone(0);
    expect_zone(0, 2, 4000, ZONE_OPEN, label);

    // the walks above left zone 1020 empty, which no Select All changes
    label = "Close of a last-row zone right behind a Select All Open";
    write_zone(1020, 9, 4000, ZONE_CLOSED);
    walk = zone_send(0, ACTION_OPEN, 1);
    follower = zone_send(1020, ACTION_CLOSE);
    drain(label, 3000);
    expect_select_all_hold(walk, follower, label);
    expect_forwarded(follower, label);
    read_zone(1020);
    expect_zone(1020, 9, 4000, ZONE_CLOSED, label);
    $display("note: the commands behind a Select All were held up to %0d cycles", select_all_worst);
  endtask

  // a Select All that arrives while an APB zone read crosses into the core
  task automatic select_all_during_zone_access();
    logic [31:0] data;
    bit error;
    bit cut;
    for (int trial = 0; trial < 12; trial++) begin
      int id = apb_post(REG_ZONE_COMMAND, 1, 1, 4'hF);
      while (!(apb_state != 0 && apb_current.id == id)) @(negedge core_clk);
      wait_cycles(3 * trial);
      void'(zone_send(0, (trial % 2) ? ACTION_CLOSE : ACTION_OPEN, 1));
      apb_wait(id, data, error, cut);
      wait_until_idle("Select All during a zone read", 3000);

      // the registers tell on which side of the walk the read fell
      apb_read(REG_ZONE_POINTER, data);
      apb_read(REG_ZONE_CAPACITY, data);
      apb_read(REG_ZONE_STATE, data);
      drain("Select All during a zone read", 3000);
    end
  endtask

  // a zone write with a Select All Close sent one core cycle later in each trial, across the
  // walk's start; the zone is written Full, which Close leaves as it is
  task automatic zone_write_at_walk_start();
    logic [31:0] data;
    bit error;
    bit cut;
    int completed = 0;
    int refused = 0;
    write_zone(1019, 100, 4000, ZONE_FULL);
    for (int trial = 0; trial < 32; trial++) begin
      int id;
      zone_entry_t entry;
      entry.pointer = 28'(200 + trial);
      entry.capacity = 28'd4000;
      entry.state = ZONE_FULL;
      apb_write(REG_ZONE_POINTER, 32'(entry.pointer));
      id = apb_post(REG_ZONE_COMMAND, 1, 2, 4'hF);
      while (!(apb_state != 0 && apb_current.id == id)) @(negedge core_clk);
      wait_cycles(trial);
      void'(zone_send(0, ACTION_CLOSE, 1));
      apb_wait(id, data, error, cut);
      if (cut) bench_fail("zone write at a walk's start: the access was cut");
      if (error) begin
        refused++;
      end else begin
        completed++;
        drive.set_zone(1019, entry);
      end
      if (verbose) $display("note: Select All %0d cycles after the zone write's setup phase: pslverr %0d", trial, error);
      wait_until_idle("zone write at a walk's start", 3000);

      // the zone shows whether the write took effect
      read_zone(1019);
      drain("zone write at a walk's start", 3000);
    end
    if (completed == 0 || refused == 0) begin
      bench_fail($sformatf("zone writes at a walk's start: %0d completed and %0d refused, so the trials did not cross the walk's start", completed, refused));
    end
    $display("note: zone writes at a walk's start: %0d completed, %0d refused", completed, refused);
  endtask

  // M1: the first commands and zone access after the walk after a core reset, in the last and first rows.
  // ENABLE, the queue map and the namespace map are clear after a reset, so the capsules wait behind three
  // APB writes; the zone read of zone 0 is the first access that the walk does not refuse.
  task automatic reset_walk_then_command(int round);
    int serials[$];
    logic [31:0] data;
    bit error;
    int attempts;
    longint walk_end;
    longint zone_read_done;
    string label = $sformatf("first commands after the walk after reset, round %0d", round);
    write_zone(0, 12, 4000, ZONE_READ_ONLY);
    write_zone(3, 40, 4000, ZONE_OPEN);
    write_zone(1020, 100, 4000, ZONE_OPEN);
    write_zone(1021, 4000, 4000, ZONE_FULL);
    write_zone(1022, 30, 4000, ZONE_READ_ONLY);
    write_zone(1023, 20, 4000, ZONE_CLOSED);
    drain(label, 2000);

    core_reset_now(8 + round);
    walk_end = cycle + 256;

    // zoned namespace 0 with fabric NSID 0, as the registers come out of reset
    for (int k = 0; k < 4; k++) begin
      int zone = 1020 + (round + k) % 4;
      case (k)
        0: serials.push_back(send(make_capsule(OPCODE_ZONE_SEND, 0, 32'h0, zone_lba(zone, 0), 1, ACTION_OPEN, 0)));
        1: serials.push_back(send(make_capsule(OPCODE_ZONE_APPEND, 0, 32'h0, zone_lba(zone, 0), 1, 0, 0)));
        2: serials.push_back(send(make_capsule(OPCODE_ZONE_SEND, 0, 32'h0, zone_lba(zone, 0), 1, ACTION_FINISH, 0)));
        default: serials.push_back(send(make_capsule(OPCODE_WRITE, 0, 32'h0, zone_lba(zone, 0), 1, 0, 0)));
      endcase
    end
    serials.push_back(send(make_capsule(OPCODE_ZONE_SEND, 0, 32'h0, zone_lba(3, 0), 1, ACTION_CLOSE, 0)));

    error = 1;
    for (attempts = 0; attempts < 400 && error; attempts++) begin
      apb_access(REG_ZONE_COMMAND, 1, 1, 4'hF, data, error);
    end
    if (error) bench_fail($sformatf("%s: no zone read was served after the walk", label));
    zone_read_done = cycle;
    apb_write(REG_QUEUE_BASE, 32'h8000_0010);
    apb_write(REG_NS_BASE + 12'h008, 32'h0000_2003);
    apb_write(REG_CONTROL, 1);
    apb_read(REG_ZONE_POINTER, data);
    apb_read(REG_ZONE_CAPACITY, data);
    apb_read(REG_ZONE_STATE, data);
    drain(label, 2000);
    if (model.by_serial.exists(serials[0])) begin
      $display("note: %s: zone read done %0d cycles and first capsule accepted %0d cycles after the walk", label,
               zone_read_done - walk_end, model.by_serial[serials[0]].first_beat_cycle - walk_end);
    end
    expect_forwarded(serials[0], label);
    expect_rejected(serials[1], label);
    expect_forwarded(serials[2], label);
    expect_rejected(serials[3], label);
    expect_rejected(serials[4], label);
    for (int zone = 1020; zone <= 1023; zone++) read_zone(zone);
    read_zone(3);
    expect_zone(1020 + round % 4, 0, 0, ZONE_OPEN, label);
    expect_zone(1020 + (round + 2) % 4, 0, 0, ZONE_FULL, label);
    expect_zone(3, 0, 0, ZONE_EMPTY, label);
  endtask

  // window bounds: exact entry edges, joins, closing, same-cycle insert and release

  function automatic bit arrived_serial(int serial);
    return model.by_serial.exists(serial);
  endfunction

  function automatic bit forwarded(int serial);
    return model.by_serial.exists(serial) && model.by_serial[serial].valid_seen;
  endfunction

  task automatic wait_held(int serials[$], string label, int limit = 6000);
    int waited = 0;
    foreach (serials[i]) begin
      while (!drive.holds(serials[i]) && waited < limit) begin
        @(negedge core_clk);
        waited++;
      end
    end
    if (waited >= limit) bench_fail($sformatf("%s: the held commands did not all reach the drive", label));
  endtask

  task automatic wait_responded(int serials[$], string label, int limit = 6000);
    int waited = 0;
    foreach (serials[i]) begin
      while (!(arrived_serial(serials[i]) && model.by_serial[serials[i]].responded) && waited < limit) begin
        @(negedge core_clk);
        waited++;
      end
    end
    if (waited >= limit) begin
      foreach (serials[i]) begin
        if (!(arrived_serial(serials[i]) && model.by_serial[serials[i]].responded)) begin
          bench_fail($sformatf("%s: serial %0d was not answered (arrived %0d)", label, serials[i], arrived_serial(serials[i])));
          if (arrived_serial(serials[i])) $display("note: %s, LBA 0x%0h count %0d", model.by_serial[serials[i]].describe(), model.by_serial[serials[i]].slba, model.by_serial[serials[i]].count);
          break;
        end
      end
    end
  endtask

  // everything answered but the commands that the drive holds
  task automatic wait_until_idle_but_held(string label, int limit = 6000);
    int waited = 0;
    while (!(source.idle() && capsule_beats.size() == 0 && drive.fifo_entries == 0 && drive.pending.size() == 0 && !drive.cq_valid &&
             model.outstanding() == drive.held.num()) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit) bench_fail($sformatf("%s: traffic other than the held commands did not drain", label));
    wait_cycles(8);
  endtask

  function automatic string tag_span(int serials[$]);
    int lowest = 256;
    int highest = -1;
    foreach (serials[i]) begin
      int tag = model.by_serial[serials[i]].tag;
      if (tag < lowest) lowest = tag;
      if (tag > highest) highest = tag;
    end
    return $sformatf("%0d to %0d", lowest, highest);
  endfunction

  task automatic release_list(int serials[$]);
    foreach (serials[i]) drive.release_held(serials[i], 0);
  endtask

  task automatic read_status(output int tags, output int entries);
    logic [31:0] data;
    apb_read(REG_STATUS, data);
    tags = int'(data[16:8]);
    entries = int'(data[29:24]);
  endtask

  task automatic read_counter(int index, output longint value);
    logic [31:0] low;
    logic [31:0] high;
    apb_read(REG_COUNTER_BASE + 12'(8 * index), low);
    apb_read(REG_COUNTER_BASE + 12'(8 * index + 4), high);
    value = {high[15:0], low};
  endtask

  task automatic expect_status(int tags, int entries, string label);
    int seen_tags;
    int seen_entries;
    read_status(seen_tags, seen_entries);
    if (seen_tags != tags || seen_entries != entries) begin
      bench_fail($sformatf("%s: STATUS shows %0d tags and %0d window entries, expected %0d and %0d", label, seen_tags, seen_entries, tags, entries));
    end
  endtask

  // release of a held read, counted from the edge that accepts the last completion of the writes holding it;
  // a read that leaves 11 cycles after its first beat was not held
  int release_worst = -1;
  int release_count = 0;

  function automatic void expect_release(int read_serial, int writes[$], string label);
    longint last_completion = -1;
    command_record read_record;
    int release_cycles;
    if (!forwarded(read_serial)) begin
      bench_fail($sformatf("%s: serial %0d was not forwarded once the writes holding it had completed", label, read_serial));
      return;
    end
    foreach (writes[i]) begin
      command_record write_record = record_of(writes[i], label);
      if (write_record == null) return;
      if (!write_record.completed) begin
        bench_fail($sformatf("%s: read serial %0d was forwarded before write serial %0d completed", label, read_serial, writes[i]));
        return;
      end
      if (write_record.completion_cycle > last_completion) last_completion = write_record.completion_cycle;
    end
    read_record = model.by_serial[read_serial];
    if (read_record.valid_cycle <= read_record.first_beat_cycle + 11) return;
    release_cycles = int'(read_record.valid_cycle - last_completion);
    if (release_cycles > 12) begin
      bench_fail($sformatf("%s: read serial %0d left %0d cycles after the completion that finished the last write holding it, more than 12",
                           label, read_serial, release_cycles));
    end
    if (release_cycles > release_worst) release_worst = release_cycles;
    release_count++;
  endfunction

  function automatic void note_release(string label);
    $display("note: %s: %0d held reads timed, the latest left %0d cycles after its last completion", label, release_count, release_worst);
  endfunction

  // each read in turn must wait at the head of the queue until the writes of its own group are released
  task automatic hold_then_release(int reads[$], int group_first[$], int group_count[$], int writes[$], string label);
    int waited = 0;
    foreach (reads[i]) begin
      waited = 0;
      while (!(arrived_serial(reads[i]) && (i == 0 || forwarded(reads[i - 1]))) && waited < 8000) begin
        @(negedge core_clk);
        waited++;
      end
      if (i != 0) expect_release(reads[i - 1], writes[group_first[i - 1] : group_first[i - 1] + group_count[i - 1] - 1], label);
      wait_cycles(12);
      if (forwarded(reads[i])) begin
        bench_fail($sformatf("%s: read %0d was forwarded while the write it overlaps was held", label, i));
      end
      for (int k = 0; k < group_count[i]; k++) drive.release_held(writes[group_first[i] + k], 0);
    end
    waited = 0;
    while (!forwarded(reads[reads.size() - 1]) && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    expect_release(reads[reads.size() - 1], writes[group_first[reads.size() - 1] : group_first[reads.size() - 1] + group_count[reads.size() - 1] - 1], label);
  endtask

  function automatic logic [63:0] aligned_lba(int low_bit, int high_bit);
    int alignment = low_bit + int'(bench_random.below(high_bit - low_bit + 1));
    logic [63:0] value = bench_random.next64() & 64'h0000_7FFF_FFFF_FFFF;
    value = value | (64'd1 << (30 + bench_random.below(17)));
    value = value & ~((64'd1 << alignment) - 1);
    if (value < 64'h0100_0000) value = 64'd1 << 46;
    return value;
  endfunction

  function automatic bit near_any(logic [63:0] first, logic [63:0] last, logic [63:0] firsts[$], logic [63:0] lasts[$]);
    foreach (firsts[i]) begin
      if (first <= lasts[i] + 64 && firsts[i] <= last + 64) return 1;
    end
    return 0;
  endfunction

  task automatic window_edges(int round);
    logic [63:0] firsts[$];
    logic [63:0] lasts[$];
    bit zoned_group[$];
    int writes[$];
    int group_first[$];
    int group_count[$];
    int reads[$];
    int must_wait[$];
    longint stalls_before;
    longint stalls_after;
    longint overflows_before;
    longint overflows_after;
    int append_zones[$];
    string label = $sformatf("window edges, round %0d", round);

    // append groups get their zones first, while the bridge is idle
    for (int g = 0; g < 4; g++) begin
      int zone = 100 + 200 * g + int'(bench_random.below(200));
      longint pointer = (longint'(1) << (3 + bench_random.below(13))) - 3;
      write_zone(zone, pointer, 65000, ZONE_OPEN);
      append_zones.push_back(zone);
    end
    read_counter(COUNTER_READ_STALL_CYCLES, stalls_before);
    read_counter(COUNTER_WINDOW_OVERFLOWS, overflows_before);

    // ten plain groups of three or four joined writes, with edges on aligned LBAs
    for (int g = 0; g < 10; g++) begin
      logic [63:0] first;
      logic [63:0] last;
      longint span = 6 + longint'(bench_random.below(30));
      longint split = 1 + longint'(bench_random.below(span - 3));
      do begin
        if (bench_random.chance(50)) begin
          first = aligned_lba(1, 40);
          last = first + span - 1;
        end else begin
          last = aligned_lba(1, 40) - 1;
          first = last - span + 1;
        end
      end while (near_any(first, last, firsts, lasts));
      firsts.push_back(first);
      lasts.push_back(last);
      zoned_group.push_back(0);
      group_first.push_back(writes.size());
      writes.push_back(write_lba(NSID_PLAIN, first + split, 2));
      if (bench_random.chance(50)) writes.push_back(write_lba(NSID_PLAIN, first + split + 2, int'(last - first - split - 1)));
      else writes.push_back(write_lba(NSID_PLAIN, first + split + 1, int'(last - first - split)));
      writes.push_back(write_lba(NSID_PLAIN, first, int'(split + 1)));
      if (bench_random.chance(50)) writes.push_back(write_lba(NSID_PLAIN, first + 1, 1));
      group_count.push_back(writes.size() - group_first[g]);
    end

    // seventeen adjacent writes: sixteen close one entry, the last takes another
    begin
      logic [63:0] first;
      do first = aligned_lba(1, 30); while (near_any(first, first + 33, firsts, lasts));
      firsts.push_back(first);
      lasts.push_back(first + 31);
      zoned_group.push_back(0);
      group_first.push_back(writes.size());
      for (int i = 0; i < 16; i++) writes.push_back(write_lba(NSID_PLAIN, first + 64'(2 * i), 2));
      group_count.push_back(16);
      firsts.push_back(first + 32);
      lasts.push_back(first + 33);
      zoned_group.push_back(0);
      group_first.push_back(writes.size());
      writes.push_back(write_lba(NSID_PLAIN, first + 32, 2));
      group_count.push_back(1);
    end

    // two appends to each zone from a pointer just below a power of two
    foreach (append_zones[g]) begin
      int zone = append_zones[g];
      logic [63:0] first = zone_lba(zone, model.zone_get(zone, model.first_alive()).pointer);
      firsts.push_back(first);
      lasts.push_back(first + 10);
      zoned_group.push_back(1);
      group_first.push_back(writes.size());
      writes.push_back(append(zone, 5));
      writes.push_back(append(zone, 6));
      group_count.push_back(2);
    end
    foreach (writes[i]) drive.hold[writes[i]] = 1;
    wait_held(writes, label);
    expect_status(writes.size(), 16, label);

    // reads next to every edge, and over every group in another namespace, wait for nothing;
    // the two entries of the long run touch, so the edge between them is left out
    foreach (firsts[g]) begin
      logic [31:0] nsid = zoned_group[g] ? NSID_ZONED : NSID_PLAIN;
      logic [31:0] other = zoned_group[g] ? NSID_PLAIN : 32'h0000_0066;
      int below = 1 + int'(bench_random.below(4));
      int above = 1 + int'(bench_random.below(4));
      if (g != 11) reads.push_back(read_lba(nsid, firsts[g] - 64'(below), below));
      if (g != 10) reads.push_back(read_lba(nsid, lasts[g] + 1, above));
      reads.push_back(read_lba(other, firsts[g], int'(lasts[g] - firsts[g] + 1)));
    end
    wait_responded(reads, label);
    read_counter(COUNTER_READ_STALL_CYCLES, stalls_after);
    read_counter(COUNTER_WINDOW_OVERFLOWS, overflows_after);
    if (stalls_after != stalls_before) bench_fail($sformatf("%s: reads beside the window's entries waited %0d cycles", label, stalls_after - stalls_before));
    if (overflows_after != overflows_before) bench_fail($sformatf("%s: %0d writes overflowed a window with room for all", label, overflows_after - overflows_before));

    // a read on an edge of each group waits for that group alone
    foreach (firsts[g]) begin
      logic [31:0] nsid = zoned_group[g] ? NSID_ZONED : NSID_PLAIN;
      if (g == 10 || (g != 11 && (g + round) % 2 == 0)) must_wait.push_back(read_lba(nsid, firsts[g] - 2, 3));
      else must_wait.push_back(read_lba(nsid, lasts[g], 3));
    end
    hold_then_release(must_wait, group_first, group_count, writes, label);
    drain(label, 8000);
  endtask

  // every bit of the widening compares, in every entry: a join across an edge aligned on bit b,
  // widening the first LBA in one pass and the last in the other
  task automatic window_widen_sweep();
    for (int b = 1; b < 47; b++) begin
      for (int widen_end = 0; widen_end < 2; widen_end++) begin
        logic [63:0] firsts[$];
        logic [63:0] lasts[$];
        logic [63:0] edges[$];
        int writes[$];
        int group_first[$];
        int group_count[$];
        int outside[$];
        int must_wait[$];
        string label = $sformatf("widen %s across bit %0d", widen_end ? "last" : "first", b);
        for (int g = 0; g < 16; g++) begin
          logic [63:0] edge_lba;
          int attempts = 0;
          do begin
            logic [63:0] high = bench_random.next64() & ((64'd1 << (47 - b)) - 1);
            edge_lba = (high << (b + 1)) | (64'd1 << b);
            attempts++;
          end while ((edge_lba < 64'h100 || near_any(edge_lba - 4, edge_lba + 3, firsts, lasts)) && attempts < 20);
          if (attempts >= 20) break;
          edges.push_back(edge_lba);
          firsts.push_back(edge_lba - 4);
          lasts.push_back(edge_lba + 3);
          group_first.push_back(writes.size());
          if (widen_end) begin
            writes.push_back(write_lba(NSID_PLAIN, edge_lba - 2, 2));
            writes.push_back(write_lba(NSID_PLAIN, edge_lba, 2));
            writes.push_back(write_lba(NSID_PLAIN, edge_lba - 4, 3));
          end else begin
            writes.push_back(write_lba(NSID_PLAIN, edge_lba, 2));
            writes.push_back(write_lba(NSID_PLAIN, edge_lba - 2, 3));
            writes.push_back(write_lba(NSID_PLAIN, edge_lba + 2, 2));
          end
          group_count.push_back(3);
        end
        foreach (writes[i]) drive.hold[writes[i]] = 1;
        wait_held(writes, label);

        // the union is [edge - 4, edge + 1] or [edge - 2, edge + 3]; a read just outside it waits for nothing
        foreach (edges[g]) begin
          if (widen_end) outside.push_back(read_lba(NSID_PLAIN, edges[g] + 2, 1));
          else outside.push_back(read_lba(NSID_PLAIN, edges[g] - 3, 1));
        end
        wait_responded(outside, $sformatf("%s, reads beside the widened edge", label), 600);

        // a read of the widened edge waits for its own group
        foreach (edges[g]) begin
          if (widen_end) must_wait.push_back(read_lba(NSID_PLAIN, edges[g] + 1, 1));
          else must_wait.push_back(read_lba(NSID_PLAIN, edges[g] - 2, 1));
        end
        hold_then_release(must_wait, group_first, group_count, writes, label);
        wait_responded(must_wait, label);
      end
    end
    drain("widen sweep", 4000);
  endtask

  // an entry closes after exactly 16 writes, in every entry
  task automatic window_closing();
    int fillers[$];
    logic [63:0] base = 64'h0000_3000_0000_0000;
    for (int entry = 0; entry < 16; entry++) begin
      int run[$];
      for (int i = 0; i < 16; i++) run.push_back(write_lba(NSID_PLAIN, base + 64'(2 * i), 2));
      foreach (run[i]) drive.hold[run[i]] = 1;
      wait_held(run, "closing");
      expect_status(entry + 16, entry + 1, $sformatf("sixteen writes joined in entry %0d", entry));
      // the top entry of the smallest window has none above it for the seventeenth write
      if (entry < 15) begin
        run.push_back(write_lba(NSID_PLAIN, base + 32, 2));
        drive.hold[run[16]] = 1;
        wait_held(run, "closing");
        expect_status(entry + 17, entry + 2, $sformatf("a seventeenth write beside entry %0d", entry));
      end
      release_list(run);
      wait_until_idle_but_held("closing");

      // hold this entry, so that the next run uses the one above it
      base += 64'h1_0000;
      fillers.push_back(write_lba(NSID_PLAIN, base, 1));
      drive.hold[fillers[fillers.size() - 1]] = 1;
      wait_held(fillers, "closing");
      base += 64'h1_0000;
    end
    release_list(fillers);
    drain("closing", 4000);
  endtask

  // a write joins an entry in the cycle in which the last write of that entry is released
  task automatic window_insert_at_release();
    int fillers[$];
    logic [63:0] base = 64'h0000_2000_0000_0000;
    for (int entry = 0; entry < 16; entry++) begin
      for (int gap = 2; gap < 14; gap++) begin
        int first_write;
        int joining;
        int read_serial;
        int waited = 0;
        base += 64'h1000;
        first_write = write_lba(NSID_PLAIN, base, 4);
        drive.latency_override[first_write] = 1;
        joining = write_lba(NSID_PLAIN, base + 4, 4, 0, gap);
        drive.hold[joining] = 1;
        read_serial = read_lba(NSID_PLAIN, base + 5, 1);
        while (!(drive.holds(joining) && arrived_serial(read_serial)) && waited < 2000) begin
          @(negedge core_clk);
          waited++;
        end
        wait_cycles(12);
        if (forwarded(read_serial)) bench_fail($sformatf("write joining entry %0d at gap %0d: an overlapping read was not held", entry, gap));
        drive.release_held(joining, 0);
        wait_responded({read_serial}, "insert at release");
      end

      // hold this entry, so that the next round uses the one above it
      base += 64'h1000;
      fillers.push_back(write_lba(NSID_PLAIN, base, 1));
      drive.hold[fillers[fillers.size() - 1]] = 1;
      wait_held(fillers, "insert at release");
    end
    expect_status(16, 16, "insert at release");
    release_list(fillers);
    drain("insert at release", 4000);
  endtask

  // walk_access: a Select All that arrives while an APB zone read crosses into the core

  task automatic test_walk_access();
    bring_up(16);
    write_zone(1020, 7, 4000, ZONE_CLOSED);
    select_all_during_zone_access();
    zone_write_at_walk_start();
    check_idle("walk_access");
  endtask

  // tags: every tag in flight, overflowed writes on each tag, reads beside their zones

  // Overflowed zones are compared on bits 9:0, so each write gets its own value there, 1 modulo 4,
  // and no read beside one write's zone reaches another's.
  function automatic logic [63:0] spread_zone(int zone_bits, int index);
    int alignment = int'(bench_random.below(zone_bits - 14));
    logic [63:0] high = bench_random.next64() & ((64'd1 << (zone_bits - 10)) - 1);
    high = bench_random.chance(50) ? (high & ~((64'd1 << alignment) - 1)) : (high | ((64'd1 << alignment) - 1));
    if (high == 0) high = 1;
    if (high == (64'd1 << (zone_bits - 10)) - 1) high = high - 1;
    return (high << 10) | 64'((4 * index + 1) % 1024);
  endfunction

  // writes, each alone in its zone and held at the drive
  task automatic overflow_writes(int total, int shift, ref int next_index, ref int writes[$], ref logic [63:0] zones[$],
                                 ref logic [63:0] firsts[$], ref logic [63:0] lasts[$], input bit with_rejects);
    for (int i = 0; i < total; i++) begin
      logic [63:0] zone = spread_zone(48 - shift, next_index++);
      int count = 1 + int'(bench_random.below(8));
      logic [63:0] first = (zone << shift) + 64'(random_below((longint'(1) << shift) - 8));
      int serial = write_lba(NSID_PLAIN, first, count);
      drive.hold[serial] = 1;
      writes.push_back(serial);
      zones.push_back(zone);
      firsts.push_back(first);
      lasts.push_back(first + 64'(count - 1));
      // a rejected command takes a tag and frees it in S3
      if (with_rejects && i % 6 == 5) void'(append(1, 1));
    end
  endtask

  // reads in the zones beside each write wait for nothing; a read over each write waits for it alone
  task automatic overflow_reads(int shift, int writes[$], logic [63:0] zones[$], logic [63:0] firsts[$], logic [63:0] lasts[$], string label);
    int reads[$];
    int must_wait[$];
    int group_first[$];
    int group_count[$];
    longint stalls_before;
    longint stalls_after;
    logic [63:0] zone_size = 64'd1 << shift;
    read_counter(COUNTER_READ_STALL_CYCLES, stalls_before);
    foreach (writes[i]) begin
      logic [63:0] start = zones[i] << shift;
      int extra = int'(bench_random.below(8));
      reads.push_back(read_lba(NSID_PLAIN, start - 64'(1 + extra), 1 + extra));
      reads.push_back(read_lba(NSID_PLAIN, start + zone_size, 1 + extra));
      reads.push_back(read_lba(NSID_PLAIN, start - zone_size - 3, 7));
      reads.push_back(read_lba(NSID_PLAIN, start + 2 * zone_size - 4, 7));
    end
    wait_responded(reads, label, 40000);
    if (verbose) foreach (writes[i]) $display("note: %s: write serial %0d tag %0d zone 0x%0h LBA 0x%0h to 0x%0h", label, writes[i], model.by_serial[writes[i]].tag, zones[i], firsts[i], lasts[i]);
    read_counter(COUNTER_READ_STALL_CYCLES, stalls_after);
    if (stalls_after != stalls_before) bench_fail($sformatf("%s: reads of the zones beside overflowed writes waited %0d cycles", label, stalls_after - stalls_before));
    foreach (writes[i]) begin
      must_wait.push_back(read_lba(NSID_PLAIN, (i % 2) ? lasts[i] : firsts[i], 1));
      group_first.push_back(i);
      group_count.push_back(1);
    end
    hold_then_release(must_wait, group_first, group_count, writes, label);
  endtask

  // overflow_zones: an overflowed write inside one zone holds reads of that zone only, compared on ten zone bits

  task automatic test_overflow_zones();
    int next_index = 100;
    int fillers[$];
    logic [63:0] zones[$];
    logic [63:0] firsts[$];
    logic [63:0] lasts[$];
    logic [63:0] zone = 64'h9_1234_56BC;
    logic [63:0] wrap_zone = 64'h0_0345_67FC;
    logic [63:0] low_zone = 64'h0_0456_7800;
    logic [63:0] high_zone = 64'h0_0567_8BFF;
    int held[$];
    int reads[$];
    int must_wait[$];
    int group_first[$];
    int group_count[$];
    longint stalls_before;
    longint stalls_after;
    bring_up(12);
    drive.round_trip = 6;
    drive.jitter = 0;

    // the window fills first, so that every write below overflows; filler zones end in 401 to 589
    overflow_writes(48, 12, next_index, fillers, zones, firsts, lasts, 0);
    wait_held(fillers, "overflow zones");
    held.push_back(write_lba(NSID_PLAIN, (zone << 12) + 5, 1));
    drive.hold[held[0]] = 1;
    wait_held(held, "overflow zones");
    wait_until_idle_but_held("overflow zones");

    // zones that differ in bits 9:0, and a run of zones that wraps from 1,023 to 0, wait for nothing
    read_counter(COUNTER_READ_STALL_CYCLES, stalls_before);
    for (int k = 0; k < 10; k++) reads.push_back(read_lba(NSID_PLAIN, ((zone ^ (64'd1 << k)) << 12) + 7, 1));
    reads.push_back(read_lba(NSID_PLAIN, ((zone + 1) << 12), 10 * 4096));
    reads.push_back(read_lba(NSID_PLAIN, ((zone - 10) << 12), 10 * 4096));
    reads.push_back(read_lba(NSID_PLAIN, wrap_zone << 12, 8 * 4096));
    reads.push_back(read_lba(NSID_PLAIN, (wrap_zone << 12) + 3 * 4096 - 2, 4));
    wait_responded(reads, "overflow zones", 4000);
    read_counter(COUNTER_READ_STALL_CYCLES, stalls_after);
    if (stalls_after != stalls_before) begin
      bench_fail($sformatf("reads of zones other than those of the overflowed writes, in ten bits, waited %0d cycles", stalls_after - stalls_before));
    end

    // reads over each write wait for it, also where their zones wrap from 1,023 to 0
    held.push_back(write_lba(NSID_PLAIN, low_zone << 12, 2));
    held.push_back(write_lba(NSID_PLAIN, (high_zone << 12) + 4094, 2));
    drive.hold[held[1]] = 1;
    drive.hold[held[2]] = 1;
    wait_held(held, "overflow zones");
    // both wrapping reads meet zones 1,023 and 0, so each waits for both writes there
    must_wait.push_back(read_lba(NSID_PLAIN, (zone << 12) + 4, 3));
    must_wait.push_back(read_lba(NSID_PLAIN, (low_zone << 12) - 2, 3));
    reads.delete();
    reads.push_back(read_lba(NSID_PLAIN, (high_zone << 12) + 4095, 3));
    hold_then_release(must_wait, {0, 1}, {1, 2}, held, "overflow zones");
    wait_responded(reads, "overflow zones");
    expect_release(reads[0], held[1:2], "overflow zones, the second wrapping read");
    release_list(fillers);
    check_idle("overflow zones");
    overflow_spanning_writes();
    note_release("overflow_zones");
  endtask

  // one overflowed write held at the drive; a read that overlaps it waits until its completion
  task automatic overflowed_write_holds_read(logic [63:0] write_first, int write_count, logic [63:0] read_first, int read_count, string label);
    int write_serial = write_lba(NSID_PLAIN, write_first, write_count);
    drive.hold[write_serial] = 1;
    wait_held({write_serial}, label);
    hold_then_release({read_lba(NSID_PLAIN, read_first, read_count)}, {0}, {1}, {write_serial}, label);
    wait_until_idle_but_held(label);
  endtask

  // overflowed writes over several zones, and across a change of ZONE_SHIFT
  task automatic overflow_spanning_writes();
    int fillers[$];
    int spare[$];
    int window_size;
    int tags;
    int held[$];
    int reads[$];
    longint stalls_before;
    longint stalls_after;
    int single;
    int waited;
    logic [63:0] span_zone = 64'h0_0001_2345;
    logic [63:0] wrap_zone = 64'h0_0002_33FE;
    logic [63:0] single_zone = 64'h0_0003_1234;

    // the window holds writes far from the zones below, and nothing else is overflowed
    apb_write(REG_ZONE_CONFIG, 16);
    for (int k = 0; k < 48; k++) begin
      fillers.push_back(write_lba(NSID_PLAIN, (64'(k + 1) << 20) + 64, 8));
      drive.hold[fillers[k]] = 1;
    end
    wait_held(fillers, "spanning writes");
    wait_until_idle_but_held("spanning writes");
    read_status(tags, window_size);
    for (int k = window_size; k < 48; k++) spare.push_back(fillers[k]);
    release_list(spare);
    wait_responded(spare, "spanning writes");

    // a write over zones 7 and 8, and a read of zone 8
    overflowed_write_holds_read(64'h7_FFFC, 8, 64'h8_0001, 1, "overflowed write over zones 7 and 8");
    overflowed_write_holds_read(64'h7_0000 + 64'hFFFF, 65536, 64'h8_FFFD, 4, "overflowed write of a whole zone, across zones 7 and 8");
    overflowed_write_holds_read((64'h3FF << 16) + 64'hFFFC, 8, (64'h400 << 16) + 1, 1, "overflowed write over zones 1,023 and 1,024");

    // the write is marked before, during or after a change of ZONE_SHIFT from 16 to 12
    for (int delay = 0; delay < 64; delay += 3) begin
      string label = $sformatf("overflowed write %0d cycles into a ZONE_CONFIG write", delay);
      logic [31:0] data;
      bit error;
      bit cut;
      int id;
      int write_serial;
      apb_write(REG_ZONE_CONFIG, 16);
      id = apb_post(REG_ZONE_CONFIG, 1, 12, 4'hF);
      while (!(apb_state != 0 && apb_current.id == id)) @(negedge core_clk);
      wait_cycles(delay);
      write_serial = write_lba(NSID_PLAIN, 64'h5_0064, 8);
      drive.hold[write_serial] = 1;
      apb_wait(id, data, error, cut);
      if (error) bench_fail($sformatf("%s: ZONE_CONFIG write of 12 answered with pslverr", label));
      wait_held({write_serial}, label);
      hold_then_release({read_lba(NSID_PLAIN, 64'h5_0064, 1)}, {0}, {1}, {write_serial}, label);
      wait_until_idle_but_held(label);
    end

    // a write inside one zone holds no read of the zones beside it
    apb_write(REG_ZONE_CONFIG, 12);
    single = write_lba(NSID_PLAIN, (single_zone << 12) + 100, 8);
    drive.hold[single] = 1;
    wait_held({single}, "single-zone write");
    wait_until_idle_but_held("single-zone write");
    read_counter(COUNTER_READ_STALL_CYCLES, stalls_before);
    reads.push_back(read_lba(NSID_PLAIN, ((single_zone - 1) << 12) + 4000, 96));
    reads.push_back(read_lba(NSID_PLAIN, (single_zone + 1) << 12, 8));
    reads.push_back(read_lba(NSID_PLAIN, ((single_zone - 2) << 12) + 1000, 2 * 4096 - 1000));
    reads.push_back(read_lba(NSID_PLAIN, ((span_zone + 2) << 12) + 5, 2));
    wait_responded(reads, "single-zone write, zones beside it", 2000);
    read_counter(COUNTER_READ_STALL_CYCLES, stalls_after);
    if (stalls_after != stalls_before) bench_fail($sformatf("reads of the zones beside an overflowed write inside one zone waited %0d cycles", stalls_after - stalls_before));

    // writes over four zones, one of them across the wrap of bits 9:0 from 1,023 to 0
    held.push_back(write_lba(NSID_PLAIN, (span_zone << 12) + 4000, 3 * 4096));
    held.push_back(write_lba(NSID_PLAIN, (wrap_zone << 12) + 4000, 3 * 4096));
    foreach (held[i]) drive.hold[held[i]] = 1;
    wait_held(held, "spanning writes");
    wait_until_idle_but_held("spanning writes");

    // reads of the zoned namespaces wait for nothing, in zones whose bits 9:0 meet the writes
    reads.delete();
    read_counter(COUNTER_READ_STALL_CYCLES, stalls_before);
    reads.push_back(read_lba(NSID_ZONED, (((span_zone + 2) & 64'h3FF) << 12) + 5, 2));
    reads.push_back(read_lba(NSID_ZONED_SECOND, (((wrap_zone + 3) & 64'h3FF) << 12) + 100, 1));
    reads.push_back(read_lba(NSID_ZONED_SECOND, ((wrap_zone & 64'h3FF) << 12) + 4000, 2 * 4096));
    reads.push_back(read_lba(NSID_ZONED, ((single_zone & 64'h3FF) << 12) + 100, 8));
    wait_responded(reads, "spanning writes, other namespaces", 2000);
    read_counter(COUNTER_READ_STALL_CYCLES, stalls_after);
    if (stalls_after != stalls_before) bench_fail($sformatf("reads of other namespaces than that of overflowed writes over several zones waited %0d cycles", stalls_after - stalls_before));

    // every read of their namespace waits, also in zones beside them, until both writes complete
    reads.delete();
    reads.push_back(read_lba(NSID_PLAIN, ((span_zone - 1) << 12) + 100, 8));
    reads.push_back(read_lba(NSID_PLAIN, ((span_zone + 4) << 12) + 2, 8));
    reads.push_back(read_lba(NSID_PLAIN, ((wrap_zone + 4) << 12), 8));
    reads.push_back(read_lba(NSID_PLAIN, (single_zone + 1) << 12, 8));
    reads.push_back(read_lba(NSID_PLAIN, ((span_zone + 2) << 12) + 5, 2));
    reads.push_back(read_lba(NSID_PLAIN, ((wrap_zone + 3) << 12) + 100, 1));
    foreach (held[i]) begin
      waited = 0;
      while (!(arrived_serial(reads[0]) && (i == 0 || model.by_serial[held[i - 1]].completed)) && waited < 2000) begin
        @(negedge core_clk);
        waited++;
      end
      if (waited >= 2000) bench_fail("spanning writes: the reads did not arrive, or a released write was not completed");
      wait_cycles(40);
      foreach (reads[k]) begin
        if (forwarded(reads[k])) begin
          bench_fail($sformatf("spanning writes: read %0d was forwarded while %0d of the overflowed writes over several zones had no completion", k, held.size() - i));
        end
      end
      drive.release_held(held[i], 0);
    end
    waited = 0;
    while (!(model.by_serial[held[1]].completed && forwarded(reads[0])) && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (!forwarded(reads[0])) begin
      bench_fail("spanning writes: the first held read was not forwarded after both writes had completed");
    end else if (model.by_serial[reads[0]].valid_cycle - model.by_serial[held[1]].completion_cycle > 12) begin
      bench_fail($sformatf("spanning writes: the first held read left %0d cycles after the completion that finished the last write holding it",
                           model.by_serial[reads[0]].valid_cycle - model.by_serial[held[1]].completion_cycle));
    end
    wait_responded(reads, "spanning writes, once both have completed", 2000);

    // the write inside one zone still holds a read of its own zone
    hold_then_release({read_lba(NSID_PLAIN, (single_zone << 12) + 106, 4)}, {0}, {1}, {single}, "overflowed write inside one zone");
    for (int k = 0; k < window_size; k++) drive.release_held(fillers[k], 0);
    apb_write(REG_ZONE_CONFIG, 16);
    check_idle("spanning writes");
  endtask

  task automatic test_tags();
    int next_index = 0;
    int writes[$];
    logic [63:0] zones[$];
    logic [63:0] firsts[$];
    logic [63:0] lasts[$];
    longint overflows_before;
    longint overflows_after;
    int tags;
    int entries;
    int window_size;
    bring_up(12);
    write_zone(1, 64, 64, ZONE_FULL);
    drive.round_trip = 6;
    drive.jitter = 0;

    // 240 writes in distinct zones; the window's size is what STATUS shows once it is full
    read_counter(COUNTER_WINDOW_OVERFLOWS, overflows_before);
    overflow_writes(240, 12, next_index, writes, zones, firsts, lasts, 1);
    wait_held(writes, "overflowed writes");
    wait_until_idle_but_held("overflowed writes");
    read_status(tags, entries);
    window_size = entries;
    if (tags != 240) bench_fail($sformatf("STATUS shows %0d tags with 240 writes held", tags));
    if (window_size < 16 || window_size > 48) bench_fail($sformatf("STATUS shows %0d window entries with 240 distinct writes held", window_size));
    read_counter(COUNTER_WINDOW_OVERFLOWS, overflows_after);
    if (overflows_after - overflows_before != 240 - window_size) begin
      bench_fail($sformatf("%0d of 240 distinct writes overflowed a window of %0d entries", overflows_after - overflows_before, window_size));
    end
    $display("note: tags: 240 writes hold tags %s, window of %0d entries", tag_span(writes), window_size);
    overflow_reads(12, writes, zones, firsts, lasts, "overflowed writes");
    drain("overflowed writes", 8000);

    // the lowest and highest tags on overflowed writes: reads hold tags 0 to 15 while the window fills
    apb_write(REG_ZONE_CONFIG, 16);
    begin
      int low_reads[$];
      int entry_writes[$];
      int filler_reads[$];
      int late_writes[$];
      int first_fillers[$];
      logic [63:0] unused_zones[$];
      logic [63:0] unused_firsts[$];
      logic [63:0] unused_lasts[$];
      logic [63:0] late_zones[$];
      logic [63:0] late_firsts[$];
      logic [63:0] late_lasts[$];
      next_index = 0;
      for (int i = 0; i < 16; i++) low_reads.push_back(read_lba(NSID_PLAIN, 64'h0000_0100_0000_0000 + 64'(64 * i), 4));
      foreach (low_reads[i]) drive.hold[low_reads[i]] = 1;
      wait_held(low_reads, "lowest tags");
      overflow_writes(window_size, 16, next_index, entry_writes, unused_zones, unused_firsts, unused_lasts, 0);
      wait_held(entry_writes, "lowest tags");
      for (int i = 0; i < 240 - 16 - window_size; i++) filler_reads.push_back(read_lba(NSID_PLAIN, 64'h0000_0200_0000_0000 + 64'(64 * i), 4));
      foreach (filler_reads[i]) drive.hold[filler_reads[i]] = 1;
      wait_held(filler_reads, "lowest tags");
      for (int i = 0; i < 16; i++) void'(append(1, 1));
      release_list(low_reads);
      wait_responded(low_reads, "lowest tags");
      overflow_writes(32, 16, next_index, late_writes, late_zones, late_firsts, late_lasts, 0);
      wait_held(late_writes, "lowest tags");
      wait_until_idle_but_held("lowest tags");
      expect_status(256, window_size, "every tag in flight");
      $display("note: tags: the late overflowed writes hold tags %s", tag_span(late_writes));
      for (int i = 0; i < 16; i++) first_fillers.push_back(filler_reads[i]);
      release_list(first_fillers);
      wait_responded(first_fillers, "lowest tags");
      overflow_reads(16, late_writes, late_zones, late_firsts, late_lasts, "lowest and highest tags");
      for (int i = 16; i < filler_reads.size(); i++) drive.release_held(filler_reads[i], 0);
      release_list(entry_writes);
    end
    check_idle("tags");
  endtask

  // zones: APB zone access during streams, fill then append, two queues, zone send actions

  task automatic test_zones();
    int zone_accesses;
    real interval;
    int before_order;
    int after_order;
    longint pointer;
    bring_up(16);
    select_all_sets();

    // R3: APB zone reads during a single-zone append stream, bounded
    write_zone(5, 0, 65000, ZONE_EMPTY);
    write_zone(9, 100, 65000, ZONE_OPEN);
    drive.round_trip = 300;
    drive.jitter = 40;
    drive.check_zones = 1;
    measure_start();
    for (int i = 0; i < 1200; i++) void'(append(5, 1, random_queue(), 0, 1));
    while (measure_count < 20) @(negedge core_clk);
    apb_longest_zone_access = 0;
    zone_accesses = 0;
    for (int k = 0; k < 6; k++) begin
      read_zone((k % 2) ? 9 : 5);
      zone_accesses++;
    end
    if (source.normal.size() == 0) bench_fail("R3: the append stream ended before the zone reads did");
    wait_until_idle("R3", 20000);
    interval = measure_interval("single-zone appends with APB zone reads");
    if (interval > 2.0 + (2.0 * zone_accesses + 1.0) / real'(measure_count - 1)) begin
      bench_fail($sformatf("R3: %0d zone accesses slowed the stream to %0.3f cycles a command", zone_accesses, interval));
    end
    $display("note: R3: longest ZONE_COMMAND access %0d APB cycles", apb_longest_zone_access);
    if (apb_longest_zone_access > 24) bench_fail($sformatf("R3: a ZONE_COMMAND access took %0d APB cycles under a single-zone stream", apb_longest_zone_access));
    check_idle("R3");

    // R4: APB zone write between two appends to the zone, in either order
    drive.check_zones = 0;
    drive.round_trip = 60;
    drive.jitter = 0;
    write_zone(6, 0, 65000, ZONE_EMPTY);
    before_order = 0;
    after_order = 0;
    for (int trial = 0; trial < 12; trial++) begin
      int first;
      int second;
      int id;
      logic [31:0] data;
      bit error;
      bit cut;
      longint written = 1000 * (trial + 1);
      apb_write(REG_ZONE_POINTER, 32'(written));
      apb_write(REG_ZONE_STATE, 32'(ZONE_OPEN));
      first = append(6, 4);
      wait_for_arrivals(model.arrivals + 1, 200);
      id = apb_post(REG_ZONE_COMMAND, 1, 2, 4'hF);
      while (!(apb_state != 0 && apb_current.id == id)) @(negedge core_clk);
      wait_cycles(6 * trial);
      second = append(6, 4);
      void'(append(6, 4, 1, 2 * (trial % 2)));
      apb_wait(id, data, error, cut);
      drain("R4", 2000);
      read_zone(6);
      if (model.by_serial[second].range_first == zone_lba(6, written)) before_order++;
      else after_order++;
    end
    $display("note: R4: the zone write landed before the second append %0d times, after it %0d times", before_order, after_order);

    // R10: fill a zone exactly, then append 2 to 6 cycles later
    for (int spacing = 2; spacing <= 6; spacing++) begin
      write_zone(7, 56, 64, ZONE_OPEN);
      void'(append(7, 8));
      void'(append(7, 1, 0, spacing - 2));
      drain("R10 fill then append", 2000);
      write_zone(7, 56, 64, ZONE_OPEN);
      void'(write_lba(NSID_ZONED, zone_lba(7, 56), 8));
      void'(write_lba(NSID_ZONED, zone_lba(7, 64), 1, 0, spacing - 2));
      drain("R10 fill then write", 2000);
      write_zone(7, 56, 64, ZONE_OPEN);
      void'(append(7, 6));
      void'(append(7, 4, 0, spacing - 2));
      void'(append(7, 2, 0, spacing - 2));
      drain("R10 near the end", 2000);
      read_zone(7);
    end

    // appends to one zone from two fabric queues, drive arbitrating between its queues
    drive.check_zones = 1;
    drive.round_trip = 150;
    drive.jitter = 100;
    write_zone(8, 0, 65000, ZONE_EMPTY);
    pointer = 0;
    for (int i = 0; i < 300; i++) begin
      int queue = 1 + int'(bench_random.below(2));
      int count = 1 + int'(bench_random.below(8));
      case (bench_random.below(3))
        0: begin
          void'(write_lba(NSID_ZONED, zone_lba(8, pointer), count, queue));
          pointer += count;
        end
        1: void'(read_lba(NSID_PLAIN, 64'h9_0000 + 64'(random_below(4096)), count, queue));
        default: begin
          void'(append(8, count, queue));
          pointer += count;
        end
      endcase
    end
    drain("appends from two fabric queues", 20000);
    if (drive.zone_errors != 0) bench_fail("appends from two fabric queues reached the drive out of pointer order");
    read_zone(8);

    // zone send actions on single zones and with Select All
    write_zone(11, 100, 4000, ZONE_OPEN);
    write_zone(12, 50, 4000, ZONE_CLOSED);
    write_zone(13, 0, 4000, ZONE_EMPTY);
    write_zone(14, 0, 4000, ZONE_READ_ONLY);
    write_zone(15, 10, 4000, ZONE_OFFLINE);
    void'(zone_send(11, ACTION_RESET));
    void'(append(11, 8));
    void'(write_lba(NSID_ZONED, zone_lba(11, 8), 4));
    void'(zone_send(12, ACTION_FINISH));
    void'(append(12, 1));
    void'(write_lba(NSID_ZONED, zone_lba(12, 50), 1));
    void'(zone_send(12, ACTION_RESET));
    void'(append(12, 2));
    void'(zone_send(13, ACTION_OPEN));
    void'(zone_send(13, ACTION_CLOSE));
    void'(append(13, 2));
    void'(zone_send(14, ACTION_FINISH));
    void'(zone_send(15, ACTION_OFFLINE));
    drain("single-zone actions", 4000);
    for (int z = 11; z <= 15; z++) read_zone(z);

    void'(zone_send(0, ACTION_FINISH, 1));
    void'(append(11, 1));
    void'(append(14, 1));
    void'(append(15, 1));
    void'(write_lba(NSID_ZONED, zone_lba(13, 4000), 1));
    drain("Select All finish", 6000);
    read_zone(11);
    read_zone(14);
    read_zone(200);
    void'(zone_send(0, ACTION_RESET, 1));
    void'(append(11, 4));
    void'(write_lba(NSID_ZONED, zone_lba(12, 0), 3));
    void'(zone_send(0, ACTION_OFFLINE, 1));
    void'(append(14, 1));
    void'(zone_send(0, ACTION_CLOSE, 1));
    void'(append(12, 1));
    drain("Select All reset, offline and close", 8000);
    for (int z = 11; z <= 15; z++) read_zone(z);

    zone_action_then_append();
    select_all_then_command();
    check_idle("zone actions and Select All");
    for (int round = 0; round < 2; round++) reset_walk_then_command(round);
    configure_standard(16);
    check_idle("zones");
  endtask

  // errors: every row of the error table, bad lengths, other kinds

  task automatic test_errors();
    int serial;
    bring_up(12);
    write_zone(1, 0, 4096, ZONE_EMPTY);
    write_zone(2, 0, 4096, ZONE_OFFLINE);
    write_zone(3, 0, 4096, 6);
    write_zone(4, 0, 4096, 7);
    write_zone(5, 0, 4096, ZONE_READ_ONLY);
    write_zone(6, 0, 4096, ZONE_FULL);
    write_zone(7, 100, 100, ZONE_OPEN);
    write_zone(8, 10, 4096, ZONE_OPEN);
    write_zone(9, 4090, 4096, ZONE_OPEN);
    write_zone(10, 5000, 4096, ZONE_OPEN);

    // 1: lengths, ahead of everything else
    void'(raw_capsule(32'h0000_0100, 1, OPCODE_READ));
    void'(raw_capsule(32'h0000_0100, 3, OPCODE_READ));
    void'(raw_capsule(32'h0000_0146, 1, OPCODE_WRITE));
    void'(raw_capsule(32'h0000_0103, 4, OPCODE_ZONE_APPEND));

    // 2: queues
    void'(read_lba(NSID_PLAIN, 64'h100, 1, 64));
    void'(read_lba(NSID_PLAIN, 64'h100, 1, 200));
    void'(read_lba(NSID_PLAIN, 64'h100, 1, 8));
    void'(read_lba(32'h0000_0999, 64'h100, 1, 8));

    // 3: namespaces
    void'(read_lba(NSID_DISABLED, 64'h100, 1));
    void'(read_lba(32'h0000_0999, 64'h100, 1));
    void'(send(make_capsule(OPCODE_FLUSH, 0, 32'hFFFF_FFFF, 0, 1, 0, 0)));
    void'(read_lba(NSID_ZONED_SECOND, zone_lba(1, 0), 1));

    // 4: zoned classes in a plain namespace
    void'(send(make_capsule(OPCODE_ZONE_APPEND, 0, NSID_PLAIN, 0, 1, 0, 0)));
    void'(send(make_capsule(OPCODE_ZONE_SEND, 0, NSID_PLAIN, 0, 1, ACTION_OPEN, 0)));
    void'(send(make_capsule(OPCODE_ZONE_SEND, 0, NSID_PLAIN, 64'hFFFF_0000_0000_0000, 1, 9, 1)));

    // 5: LBA bits 63:48 and the 48-bit end
    void'(read_lba(NSID_PLAIN, 64'h0001_0000_0000_0000, 1));
    void'(write_lba(NSID_PLAIN, 64'h0000_FFFF_FFFF_FFFC, 8));
    void'(write_lba(NSID_PLAIN, 64'h0000_FFFF_FFFF_FFF8, 8));
    void'(read_lba(NSID_PLAIN, 64'h0000_FFFF_FFFF_FFFF, 1));
    void'(append(1, 1, 0));
    void'(send(make_capsule(OPCODE_ZONE_APPEND, 0, NSID_ZONED, 64'h8000_0000_0000_0000, 1, 0, 0)));
    void'(read_lba(NSID_ZONED, 64'h0100_0000_0000_0000, 1));

    // 6: the end of the zoned namespace
    void'(read_lba(NSID_ZONED, zone_lba(1024, 0) - 2, 4));
    void'(read_lba(NSID_ZONED, zone_lba(1024, 0) - 4, 4));
    void'(send(make_capsule(OPCODE_ZONE_APPEND, 0, NSID_ZONED, zone_lba(1024, 0), 1, 0, 0)));
    void'(send(make_capsule(OPCODE_ZONE_SEND, 0, NSID_ZONED, zone_lba(1500, 0), 1, ACTION_OPEN, 0)));
    void'(write_lba(NSID_ZONED, zone_lba(1023, 4090), 16));

    // 7: zone start and action code
    void'(send(make_capsule(OPCODE_ZONE_APPEND, 0, NSID_ZONED, zone_lba(1, 1), 1, 0, 0)));
    void'(send(make_capsule(OPCODE_ZONE_SEND, 0, NSID_ZONED, zone_lba(1, 5), 1, ACTION_OPEN, 0)));
    void'(zone_send(1, 0));
    void'(zone_send(1, 6));
    void'(zone_send(1, 255, 1));

    // 8 and 9: offline and read-only zones
    void'(append(2, 1));
    void'(append(3, 1));
    void'(append(4, 1));
    void'(write_lba(NSID_ZONED, zone_lba(2, 0), 1));
    void'(append(5, 1));
    void'(write_lba(NSID_ZONED, zone_lba(5, 3), 1));

    // 10: full by state or by pointer
    void'(append(6, 1));
    void'(append(7, 1));
    void'(write_lba(NSID_ZONED, zone_lba(7, 100), 1));
    void'(write_lba(NSID_ZONED, zone_lba(6, 0), 1));

    // 11 and 12: write pointer and zone capacity
    void'(write_lba(NSID_ZONED, zone_lba(8, 0), 1));
    void'(write_lba(NSID_ZONED, zone_lba(8, 11), 1));
    void'(write_lba(NSID_ZONED, zone_lba(8, 10), 2));
    void'(write_lba(NSID_ZONED, zone_lba(8, 12), 3));
    void'(append(9, 8));
    void'(write_lba(NSID_ZONED, zone_lba(9, 4090), 7));
    void'(write_lba(NSID_ZONED, zone_lba(9, 4095), 2));
    void'(append(9, 6));
    void'(append(10, 1));
    void'(write_lba(NSID_ZONED, zone_lba(10, 5000), 1));
    void'(send(make_capsule(OPCODE_ZONE_APPEND, 0, NSID_ZONED_SECOND, zone_lba(8, 0), 2, 0, 0)));

    // 13: transitions
    void'(zone_send(1, ACTION_CLOSE));
    void'(zone_send(6, ACTION_OPEN));
    void'(zone_send(8, ACTION_OFFLINE));
    void'(zone_send(5, ACTION_FINISH));
    void'(zone_send(2, ACTION_RESET));
    void'(zone_send(3, ACTION_OFFLINE));
    void'(zone_send(1, ACTION_OPEN));
    void'(zone_send(5, ACTION_CLOSE));

    // other capsule kinds are dropped with no response
    void'(raw_capsule(32'h0000_0000, 2, OPCODE_READ));
    void'(raw_capsule(32'h0000_0200, 2, OPCODE_READ));
    void'(raw_capsule(32'h0000_0F05, 2, OPCODE_WRITE));
    void'(raw_capsule(32'h0000_0300, 1, OPCODE_READ));
    void'(raw_capsule(32'h0000_0000, 3, OPCODE_READ));
    drain("error table", 6000);
    for (int z = 1; z <= 10; z++) read_zone(z);

    // drive status passes through, appends still report their LBA
    serial = read_lba(NSID_PLAIN, 64'h2000, 4);
    drive.status_override[serial] = 15'h0281;
    serial = append(1, 4);
    drive.status_override[serial] = 15'h41B8;
    serial = write_lba(NSID_PLAIN, 64'h3000, 4);
    drive.duplicate_after[serial] = 5;
    drain("drive status", 3000);
    drive.inject({8'h10, 8'h00}, STATUS_SUCCESS);
    wait_cycles(20);
    check_idle("error table");

    // widest zones
    apb_write(REG_ZONE_CONFIG, 27);
    write_zone(1023, 0, 100, ZONE_EMPTY);
    void'(read_lba(NSID_ZONED, zone_lba(1024, 0) - 1, 2));
    void'(read_lba(NSID_ZONED, zone_lba(1024, 0) - 2, 2));
    void'(append(1023, 4));
    void'(send(make_capsule(OPCODE_ZONE_APPEND, 0, NSID_ZONED, zone_lba(1024, 0), 1, 0, 0)));
    void'(send(make_capsule(OPCODE_ZONE_APPEND, 0, NSID_ZONED, zone_lba(3, 64'h400_0000), 1, 0, 0)));
    drain("ZONE_SHIFT 27", 3000);
    read_zone(1023);
    check_idle("ZONE_SHIFT 27");
    counters_while_stalled();
  endtask

  // capsules held at the input while issue is stalled are counted at their last beat on the port
  task automatic counters_while_stalled();
    for (int trial = 0; trial < 13; trial++) begin
      string label = $sformatf("counters with drv_sq stalled, trial %0d", trial);
      int lead = 8 + (trial - 1) / 4;
      longint beats_seen;
      int quiet = 0;
      logic [31:0] data;
      apb_write(REG_ZONE_CONFIG, 16);
      drive.ready_mode = 2;

      // reads alone, then reads between capsules of another kind or of bad length
      for (int i = 0; i < 40; i++) begin
        if (trial == 0 || i < lead || (i - lead) % 2 == 1) void'(read_lba(NSID_PLAIN, 64'h4000 + 64'(i), 1));
        else case ((trial - 1) % 4)
          0: void'(raw_capsule(32'h0000_0300, 1, OPCODE_READ));
          1: void'(raw_capsule(32'h0000_0300, 2, OPCODE_READ));
          2: void'(raw_capsule(32'h0000_0100, 1, OPCODE_READ));
          default: void'(raw_capsule(32'h0000_0100, 3, OPCODE_READ));
        endcase
      end
      beats_seen = source.beats_sent;
      while (quiet < 200) begin
        @(negedge core_clk);
        if (source.beats_sent == beats_seen) quiet++;
        else quiet = 0;
        beats_seen = source.beats_sent;
      end
      wait_cycles(100);
      apb_read(REG_COUNTER_BASE + 12'(8 * COUNTER_CAPSULES_RECEIVED), data);
      if (data != model.counter[COUNTER_CAPSULES_RECEIVED][31:0]) begin
        bench_fail($sformatf("%s: CAPSULES_RECEIVED %0d with %0d capsules past their last beat", label, data, model.counter[COUNTER_CAPSULES_RECEIVED]));
      end
      apb_read(REG_COUNTER_BASE + 12'(8 * COUNTER_CAPSULES_DISCARDED), data);
      if (data != model.counter[COUNTER_CAPSULES_DISCARDED][31:0]) begin
        bench_fail($sformatf("%s: CAPSULES_DISCARDED %0d where %0d were discarded", label, data, model.counter[COUNTER_CAPSULES_DISCARDED]));
      end
      drive.ready_mode = 0;
      drain(label, 4000);
    end
  endtask

  // registers: reset values, masks, strobes, refused accesses, counters, ENABLE, STATUS

  task automatic test_registers();
    logic [31:0] data;
    bit error;
    bit walk_seen;
    int held;
    int serial;
    logic [11:0] writable[$];
    int batch[$];
    int shift_values[$] = '{0, 11, 28, 31, 12, 27, 20, 16};
    logic [11:0] unmapped[$] = '{12'h024, 12'h030, 12'h0FC, 12'h10C, 12'h11C, 12'h17C, 12'h180, 12'h1FC, 12'h340, 12'h3FC, 12'h400, 12'hFFC};
    while (!core_rst_n) @(negedge core_clk);
    wait_walk();

    // reset values, read back to back
    apb_quiet = 1;
    apb_back_to_back = 1;
    for (logic [11:0] address = 0; address <= REG_ZONE_STATE; address += 4) batch.push_back(apb_post(address, 0, 0, 4'h0));
    for (int n = 0; n < 8; n++) begin
      for (int k = 0; k < 3; k++) batch.push_back(apb_post(REG_NS_BASE + 12'(16 * n + 4 * k), 0, 0, 4'h0));
    end
    for (int q = 0; q < 64; q++) batch.push_back(apb_post(REG_QUEUE_BASE + 12'(4 * q), 0, 0, 4'h0));
    apb_wait_all(batch);
    batch.delete();
    apb_quiet = 0;
    read_counters(1);

    // every writable field, all ones and then random
    writable = '{REG_CONTROL, REG_ZONE_CONFIG, REG_ZONE_INDEX, REG_ZONE_POINTER, REG_ZONE_CAPACITY, REG_ZONE_STATE};
    for (int n = 0; n < 8; n++) begin
      for (int k = 0; k < 3; k++) writable.push_back(REG_NS_BASE + 12'(16 * n + 4 * k));
    end
    for (int q = 0; q < 64; q += 7) writable.push_back(REG_QUEUE_BASE + 12'(4 * q));
    foreach (writable[i]) begin
      apb_write(writable[i], 32'hFFFF_FFFF);
      apb_read(writable[i], data);
    end
    apb_back_to_back = 1;
    foreach (writable[i]) begin
      batch.push_back(apb_post(writable[i], 1, random_word(), 4'hF));
      batch.push_back(apb_post(writable[i], 0, 0, 4'h0));
      batch.push_back(apb_post(writable[i], 1, 32'h0, 4'hF));
      batch.push_back(apb_post(writable[i], 0, 0, 4'h0));
    end
    apb_wait_all(batch);
    batch.delete();
    $display("note: longest register access right behind another: %0d APB cycles", apb_longest_following);

    // byte strobes
    apb_write(REG_NS_BASE, 32'h1122_3344);
    apb_access(REG_NS_BASE, 1, 32'hAABB_CCDD, 4'b0101, data, error);
    apb_read(REG_NS_BASE, data);
    apb_access(REG_NS_BASE, 1, 32'h5566_7788, 4'b1000, data, error);
    apb_read(REG_NS_BASE, data);
    apb_access(REG_NS_BASE + 12'h008, 1, 32'hFFFF_FFFF, 4'b0010, data, error);
    apb_read(REG_NS_BASE + 12'h008, data);
    apb_access(REG_QUEUE_BASE + 12'h014, 1, 32'hFFFF_FFFF, 4'b1000, data, error);
    apb_read(REG_QUEUE_BASE + 12'h014, data);
    apb_access(REG_ZONE_POINTER, 1, 32'hFFFF_FFFF, 4'b0110, data, error);
    apb_read(REG_ZONE_POINTER, data);
    apb_access(REG_ZONE_CONFIG, 1, 32'h0000_0005, 4'b0000, data, error);
    apb_read(REG_ZONE_CONFIG, data);

    // refused writes change nothing
    foreach (shift_values[i]) begin
      apb_write(REG_ZONE_CONFIG, 32'(shift_values[i]));
      apb_read(REG_ZONE_CONFIG, data);
    end
    apb_write(REG_ZONE_COMMAND, 0);
    apb_write(REG_ZONE_COMMAND, 3);
    apb_write(REG_ZONE_COMMAND, 32'h0000_0102);
    apb_write(REG_ID, 32'h0);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_COUNTER_BASE, 32'h1234);
    apb_write(REG_COUNTER_BASE + 12'h01C, 32'h1234);
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data);
      apb_write(unmapped[i], 32'hDEAD_BEEF);
    end
    apb_read(REG_ID, data);
    apb_quiet = 1;
    apb_read(REG_STATUS, data);
    apb_quiet = 0;
    read_counters(1);

    // capsules wait while ENABLE is clear
    configure_standard(16);
    write_zone(1, 0, 60000, ZONE_EMPTY);
    apb_write(REG_CONTROL, 0);
    serial = read_lba(NSID_PLAIN, 64'h100, 1);
    wait_cycles(300);
    if (model.by_serial.exists(serial)) bench_fail("a capsule was accepted with CONTROL.ENABLE clear");
    apb_write(REG_CONTROL, 1);
    drain("ENABLE", 2000);
    enable_cleared_under_stream();

    // counter capture: the high word is the one captured with the low word
    for (int i = 0; i < 20; i++) void'(read_lba(NSID_PLAIN, 64'h100 + 64'(i), 1));
    drain("counters", 2000);
    apb_quiet = 1;
    apb_read(REG_COUNTER_BASE + 12'h008, data);
    apb_quiet = 0;
    for (int i = 0; i < 10; i++) void'(append(1, 1));
    drain("counters", 2000);
    apb_read(REG_COUNTER_BASE + 12'h00C, data);
    read_counters(1);

    // STATUS with one write in flight, and during a Select All walk
    drive.round_trip = 30;
    held = write_lba(NSID_PLAIN, 64'h5000, 4);
    drive.hold[held] = 1;
    while (!drive.holds(held)) @(negedge core_clk);
    wait_cycles(10);
    apb_read(REG_STATUS, data);
    if (data != 32'h0100_0100) bench_fail($sformatf("STATUS 0x%08h with one write in flight, expected one tag and one window entry", data));
    drive.release_held(held, 0);
    drain("STATUS", 2000);
    // during the walk a STATUS read is refused or shows bit 0
    walk_seen = 0;
    void'(zone_send(0, ACTION_FINISH, 1));
    wait_for_arrivals(model.arrivals + 1, 200);
    for (int i = 0; i < 6; i++) begin
      apb_access(REG_STATUS, 0, 0, 4'h0, data, error);
      if (!error && !data[0]) bench_fail($sformatf("STATUS 0x%08h during the walk of a Select All", data));
      if (!error) walk_seen = 1;
    end
    if (!walk_seen) $display("note: every access during the walk of a Select All was refused");
    error = 1;
    for (int i = 0; i < 40 && (error || data[0]); i++) apb_access(REG_STATUS, 0, 0, 4'h0, data, error);
    if (error || data[0]) bench_fail("the walk of a Select All never ended");

    // configuration writes that meet a walk are refused and change nothing
    begin
      logic [11:0] targets[$] = '{REG_ZONE_CONFIG, REG_NS_BASE + 12'h060, REG_NS_BASE + 12'h064, REG_NS_BASE + 12'h068,
                                  REG_NS_BASE + 12'h070, REG_NS_BASE + 12'h074, REG_NS_BASE + 12'h078,
                                  REG_QUEUE_BASE + 12'h0F8, REG_QUEUE_BASE + 12'h0FC};
      int refused = 0;
      void'(zone_send(0, ACTION_OPEN, 1));
      wait_for_arrivals(model.arrivals + 1, 200);
      for (int i = 0; i < 18; i++) begin
        logic [11:0] address = targets[i % targets.size()];
        logic [31:0] value = (address == REG_ZONE_CONFIG) ? 32'(12 + bench_random.below(16)) : random_word();
        apb_access(address, 1, value, 4'hF, data, error);
        if (error) refused++;
      end
      if (refused == 0) bench_fail("no configuration write met the walk of a Select All");
      while (cycle < select_all_until) @(negedge core_clk);
      foreach (targets[i]) apb_read(targets[i], data);
    end
    check_idle("registers");
  endtask

  // ENABLE cleared while capsules are offered in every cycle; once the write has completed no capsule may begin
  task automatic enable_cleared_under_stream();
    for (int trial = 0; trial < 3; trial++) begin
      string label = $sformatf("ENABLE cleared under a back-to-back stream, trial %0d", trial);
      int capsules_before;
      for (int i = 0; i < 400; i++) begin
        if (trial == 0 || i % 3 == 0) void'(read_lba(NSID_PLAIN, 64'h8_0000 + 64'(i), 1));
        else if (trial == 1) void'(raw_capsule(32'h0000_0000 | 32'(i % 2), 1 + i % 3, OPCODE_READ));
        else void'(raw_capsule(32'h0000_0100, 1 + 2 * (i % 2), OPCODE_WRITE));
      end
      wait_cycles(100 + 7 * trial);
      capsules_before = capsules_while_disabled;
      apb_write(REG_CONTROL, 0);
      wait_cycles(1000);
      if (capsules_while_disabled != capsules_before) begin
        bench_fail($sformatf("%s: %0d capsules began in the 1,000 cycles after the write had completed", label, capsules_while_disabled - capsules_before));
      end
      if (source.normal.size() == 0) bench_fail($sformatf("%s: the whole stream was accepted", label));
      apb_write(REG_CONTROL, 1);
      drain(label, 8000);
    end
  endtask

  // counter_carry: COUNTER_HI before and after a carry into bits 47:32, and after a core reset

  // The counter is deposited just below 2^32 by the bench that holds this one, a testbench
  // shortcut to the high word without 2^32 events. This bench never reaches inside the
  // design, so run alone the test stops at the deposit and fails.
  bit counter_deposit_wanted = 0;
  bit counter_deposit_done = 0;
  int counter_deposit_index = 0;
  logic [47:0] counter_deposit_value = '0;

  task automatic expect_counter_word(int index, bit high, logic [31:0] expected, string label);
    logic [31:0] data;
    apb_quiet = 1;
    apb_read(REG_COUNTER_BASE + 12'(8 * index + (high ? 4 : 0)), data);
    apb_quiet = 0;
    if (data != expected) begin
      bench_fail($sformatf("counter_carry: %s: COUNTER_%s %0d read 0x%08h, expected 0x%08h", label, high ? "HI" : "LO", index, data, expected));
    end
  endtask

  task automatic test_counter_carry();
    int index = COUNTER_CAPSULES_RECEIVED;
    logic [47:0] start = 48'h0000_FFFF_FFFD;
    int waited = 0;
    bring_up(16);

    // reset value, before any capture
    expect_counter_word(index, 1, 32'h0, "after reset");

    // deposit, then capture the high word below the carry
    drain("counter_carry, before the deposit", 2000);
    counter_deposit_index = index;
    counter_deposit_value = start;
    counter_deposit_done = 0;
    counter_deposit_wanted = 1;
    while (!counter_deposit_done && waited < 20) begin
      @(posedge core_clk);
      waited++;
    end
    if (!counter_deposit_done) begin
      bench_fail("counter_carry: no counter was deposited; the run needs the bench that reaches inside the design");
      return;
    end
    model.counter[index] = 64'(start);
    expect_counter_word(index, 0, start[31:0], "deposited");
    expect_counter_word(index, 1, 32'h0, "deposited");

    // five capsules carry the counter into bits 47:32
    for (int i = 0; i < 5; i++) void'(read_lba(NSID_PLAIN, 64'h100 + 64'(i), 1));
    drain("counter_carry, across the carry", 2000);
    if (model.counter[index] != 64'h1_0000_0002) bench_fail($sformatf("counter_carry: the model counted to 0x%0h", model.counter[index]));

    // the high word changes only with a read of the low word
    expect_counter_word(index, 1, 32'h0, "carried, before a low read");
    expect_counter_word(index, 0, 32'h2, "carried");
    expect_counter_word(index, 1, 32'h1, "carried");
    expect_counter_word(index, 1, 32'h1, "carried, read again");

    // a core reset clears the captured high word as well as the counter
    core_reset_now(10);
    bring_up(16);
    expect_counter_word(index, 1, 32'h0, "after a core reset, before a low read");
    expect_counter_word(index, 0, 32'h0, "after a core reset");
    expect_counter_word(index, 1, 32'h0, "after a core reset");
    check_idle("counter_carry");
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "ordering": test_ordering();
      "window": test_window();
      "zones": test_zones();
      "errors": test_errors();
      "registers": test_registers();
      "tags": test_tags();
      "overflow_zones": test_overflow_zones();
      "walk_access": test_walk_access();
      "counter_carry": test_counter_carry();
      default: bench_fail($sformatf("unknown test %s", name));
    endcase
  endtask
