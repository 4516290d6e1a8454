module antbird_nvb_tb;
  import nvb_reference_model_pkg::*;
  import nvb_drive_model_pkg::*;
  import nvb_fabric_model_pkg::*;

  // standard configuration
  localparam logic [31:0] NSID_ZONED = 32'h0000_0001;
  localparam logic [31:0] NSID_PLAIN = 32'h0000_0002;
  localparam logic [31:0] NSID_DISABLED = 32'h0000_0003;
  localparam logic [31:0] NSID_ZONED_SECOND = 32'h0000_0005;
  localparam logic [31:0] LOCAL_ZONED = 32'h0000_0011;
  localparam logic [31:0] LOCAL_PLAIN = 32'h0000_0022;
  localparam logic [7:0] QUEUE_ZONED = 8'h20;
  localparam logic [63:0] PLAIN_WRITE_BASE = 64'h0000_0001_0000_0000;

  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;
  real core_period_ns;
  real core_slow_ns;
  real apb_period_ns;
  real apb_phase_ns;

  logic [255:0] fab_cap_tdata;
  logic [31:0] fab_cap_tuser;
  logic fab_cap_tlast;
  logic fab_cap_tvalid;
  wire fab_cap_tready;
  wire [255:0] fab_rsp_tdata;
  wire [31:0] fab_rsp_tuser;
  wire fab_rsp_tlast;
  wire fab_rsp_tvalid;
  logic fab_rsp_tready;
  wire [255:0] drv_sq_data;
  wire [7:0] drv_sq_queue;
  wire drv_sq_last;
  wire drv_sq_valid;
  logic drv_sq_ready;
  logic [127:0] drv_cq_data;
  logic drv_cq_valid;
  wire drv_cq_ready;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  antbird_nvb dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .fab_cap_tdata(fab_cap_tdata),
    .fab_cap_tuser(fab_cap_tuser),
    .fab_cap_tlast(fab_cap_tlast),
    .fab_cap_tvalid(fab_cap_tvalid),
    .fab_cap_tready(fab_cap_tready),
    .fab_rsp_tdata(fab_rsp_tdata),
    .fab_rsp_tuser(fab_rsp_tuser),
    .fab_rsp_tlast(fab_rsp_tlast),
    .fab_rsp_tvalid(fab_rsp_tvalid),
    .fab_rsp_tready(fab_rsp_tready),
    .drv_sq_data(drv_sq_data),
    .drv_sq_queue(drv_sq_queue),
    .drv_sq_last(drv_sq_last),
    .drv_sq_valid(drv_sq_valid),
    .drv_sq_ready(drv_sq_ready),
    .drv_cq_data(drv_cq_data),
    .drv_cq_valid(drv_cq_valid),
    .drv_cq_ready(drv_cq_ready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  nvb_reference_model model;
  nvb_drive_model drive;
  nvb_capsule_source source;
  nvb_response_sink sink;
  nvb_random bench_random;
  string test_name;
  longint unsigned seed;
  bit verbose;

  // clocks
  initial begin
    core_period_ns = 1.25;
    core_slow_ns = 0.0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 0;
    forever #(((core_slow_ns > 0.0) ? core_slow_ns : core_period_ns) / 2.0) core_clk = ~core_clk;
  end

  initial begin
    apb_period_ns = 10.0;
    apb_phase_ns = 3.7;
    apb_clk = 0;
    #(apb_phase_ns);
    forever #(apb_period_ns / 2.0) apb_clk = ~apb_clk;
  end

  // core domain state
  longint cycle;
  bit in_reset;
  longint reset_rise_cycle;
  realtime core_fall_time;
  realtime core_rise_time;
  logic [255:0] capsule_beats[$];
  logic [31:0] capsule_header;
  longint capsule_first_cycle;
  bit sq_expect_beat1;
  bit sq_beat0_pending;
  command_record sq_record;
  logic [7:0] sq_queue0;
  bit sq_prev_valid;
  bit sq_prev_ready;
  logic [255:0] sq_prev_data;
  logic [7:0] sq_prev_queue;
  bit sq_prev_last;
  bit rsp_prev_valid;
  bit rsp_prev_ready;
  logic [255:0] rsp_prev_data;
  logic [31:0] rsp_prev_user;
  bit control_write_pending;
  int capsules_while_disabled;
  longint select_all_until;
  longint select_all_arrived;

  // rate over capsules marked as measured
  longint measure_first;
  longint measure_last;
  int measure_count;
  int measure_idle;
  int measure_ready_low;
  bit measure_started;
  real worst_interval;

  // reads of finished appends, queued a fixed time after their completion
  bit read_back_enable;
  int read_back_delay;
  longint read_back_due[$];
  logic [63:0] read_back_lba[$];
  int read_back_count[$];

  initial begin
    cycle = 0;
    in_reset = 0;
    reset_rise_cycle = 0;
    core_fall_time = 0;
    core_rise_time = 0;
    capsule_header = 0;
    capsule_first_cycle = 0;
    sq_expect_beat1 = 0;
    sq_beat0_pending = 0;
    sq_record = null;
    sq_queue0 = 0;
    sq_prev_valid = 0;
    sq_prev_ready = 0;
    sq_prev_data = 0;
    sq_prev_queue = 0;
    sq_prev_last = 0;
    rsp_prev_valid = 0;
    rsp_prev_ready = 0;
    rsp_prev_data = 0;
    rsp_prev_user = 0;
    control_write_pending = 0;
    capsules_while_disabled = 0;
    select_all_until = 0;
    select_all_arrived = -1;
    measure_first = 0;
    measure_last = 0;
    measure_count = 0;
    measure_idle = 0;
    measure_ready_low = 0;
    measure_started = 0;
    worst_interval = 0.0;
    read_back_enable = 0;
    read_back_delay = 100;
    fab_cap_tdata = 0;
    fab_cap_tuser = 0;
    fab_cap_tlast = 0;
    fab_cap_tvalid = 0;
    fab_rsp_tready = 0;
    drv_sq_ready = 0;
    drv_cq_data = 0;
    drv_cq_valid = 0;
    scan_en = 0;
    scan_in = 0;
  end

  function automatic void clear_core_monitors();
    capsule_beats.delete();
    select_all_until = 0;
    sq_expect_beat1 = 0;
    sq_beat0_pending = 0;
    sq_record = null;
    sq_prev_valid = 0;
    rsp_prev_valid = 0;
    read_back_due.delete();
    read_back_lba.delete();
    read_back_count.delete();
  endfunction

  function automatic void measure_start();
    measure_first = 0;
    measure_last = 0;
    measure_count = 0;
    measure_idle = 0;
    measure_ready_low = 0;
    measure_started = 0;
  endfunction

  function automatic real measure_interval(string label);
    real interval;
    if (measure_count < 2) begin
      bench_fail($sformatf("%s: only %0d measured commands", label, measure_count));
      return 0.0;
    end
    if (measure_idle != 0) bench_fail($sformatf("%s: the source stopped offering for %0d cycles inside the stretch", label, measure_idle));
    interval = real'(measure_last - measure_first) / real'(measure_count - 1);
    $display("note: %s: %0d commands, %0.3f cycles each", label, measure_count, interval);
    if (interval > worst_interval) worst_interval = interval;
    return interval;
  endfunction

  // every core edge: checks of the sampled ports, then the neighbours' next outputs
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    bench_cycle = cycle;
    if (!core_rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        if (model != null) model.reset_core();
        clear_core_monitors();
      end
      if (cycle > 4) begin
        if (fab_cap_tready) bench_fail("fab_cap_tready high during core reset");
        if (drv_cq_ready) bench_fail("drv_cq_ready high during core reset");
        if (fab_rsp_tvalid) bench_fail("fab_rsp_tvalid high during core reset");
        if (drv_sq_valid) bench_fail("drv_sq_valid high during core reset");
      end
      if (source != null) begin
        source.clock(1, 0);
        sink.clock(1);
        drive.clock(cycle, 1, 0, 0, 0, 0, 0);
      end
    end else if (model != null) begin
      if (in_reset) begin
        in_reset = 0;
        reset_rise_cycle = cycle;
      end

      // walk after reset
      if (cycle - reset_rise_cycle < 256) begin
        if (fab_cap_tready) bench_fail("fab_cap_tready high during the zone walk after reset");
        if (drv_cq_ready) bench_fail("drv_cq_ready high during the zone walk after reset");
        if (fab_rsp_tvalid) bench_fail("fab_rsp_tvalid high during the zone walk after reset");
        if (drv_sq_valid) bench_fail("drv_sq_valid high during the zone walk after reset");
      end

      // capsule in
      if (measure_started && !fab_cap_tvalid && source.queued() != 0) measure_idle++;
      if (measure_started && !fab_cap_tready) measure_ready_low++;
      if (fab_cap_tvalid && fab_cap_tready) begin
        if (!model.enable && !control_write_pending) begin
          bench_fail("capsule beat accepted while CONTROL.ENABLE is clear");
          if (capsule_beats.size() == 0) capsules_while_disabled++;
        end
        if (source.current != null && source.beat_index == 0 && source.current.measured) begin
          if (measure_count == 0) measure_first = cycle;
          measure_started = 1;
          measure_last = cycle;
          measure_count++;
        end
        if (capsule_beats.size() == 0) begin
          capsule_header = fab_cap_tuser;
          capsule_first_cycle = cycle;
        end
        model.beat_accepted(capsule_beats.size(), capsule_header, fab_cap_tlast);
        capsule_beats.push_back(fab_cap_tdata);
        if (fab_cap_tlast) begin
          command_record arrived;
          arrived = model.arrive(capsule_beats, capsule_header, capsule_first_cycle, cycle, $realtime);
          if (arrived != null && arrived.command_class == CLASS_ZONE && arrived.select_all && arrived.out[0].fate == FATE_FORWARD) begin
            select_all_until = ((select_all_until > cycle) ? select_all_until : cycle) + 700;
            select_all_arrived = cycle;
          end
          capsule_beats.delete();
        end
      end
      if (source.current == null || !source.current.measured) measure_started = 0;

      // submission entries
      if (sq_prev_valid && !sq_prev_ready) begin
        if (!drv_sq_valid || drv_sq_data != sq_prev_data || drv_sq_queue != sq_prev_queue || drv_sq_last != sq_prev_last) begin
          bench_fail("drv_sq changed or dropped a beat before it was accepted");
        end
      end
      if (drv_sq_valid) begin
        if (!sq_expect_beat1) begin
          if (drv_sq_last) bench_fail("drv_sq beat with last set where beat 0 of an entry was due");
          else if (!sq_beat0_pending) begin
            sq_record = model.entry_valid(drv_sq_data, drv_sq_queue, cycle - 1);
            sq_beat0_pending = 1;
          end
        end else if (!drv_sq_last) begin
          bench_fail("drv_sq beat with last clear where beat 1 of an entry was due");
        end
      end
      if (drv_sq_valid && drv_sq_ready) begin
        if (!sq_expect_beat1 && !drv_sq_last) begin
          sq_expect_beat1 = 1;
          sq_beat0_pending = 0;
          sq_queue0 = drv_sq_queue;
        end else if (sq_expect_beat1 && drv_sq_last) begin
          if (drv_sq_queue != sq_queue0) bench_fail("drv_sq_queue differs between the two beats of an entry");
          if (sq_record != null) model.entry_sent(sq_record, drv_sq_data, drv_sq_queue, cycle);
          sq_expect_beat1 = 0;
          sq_record = null;
        end
      end
      sq_prev_valid = drv_sq_valid;
      sq_prev_ready = drv_sq_ready;
      sq_prev_data = drv_sq_data;
      sq_prev_queue = drv_sq_queue;
      sq_prev_last = drv_sq_last;

      // drive completions, after the entries so that a read seen now was raised before this edge
      if (drv_cq_valid && drv_cq_ready) begin
        command_record done;
        done = model.completion_accepted(drv_cq_data, cycle);
        if (done != null && read_back_enable && done.command_class == CLASS_APPEND) begin
          read_back_due.push_back(cycle + read_back_delay);
          read_back_lba.push_back(done.range_first);
          read_back_count.push_back(int'(done.count));
        end
      end

      // responses
      if (rsp_prev_valid && !rsp_prev_ready) begin
        if (!fab_rsp_tvalid || fab_rsp_tdata != rsp_prev_data || fab_rsp_tuser != rsp_prev_user) begin
          bench_fail("fab_rsp changed or dropped a response before it was accepted");
        end
      end
      if (fab_rsp_tvalid && !fab_rsp_tlast) bench_fail("fab_rsp_tlast low with fab_rsp_tvalid high");
      if (fab_rsp_tvalid && fab_rsp_tready) model.response_accepted(fab_rsp_tdata, fab_rsp_tuser, cycle);
      rsp_prev_valid = fab_rsp_tvalid;
      rsp_prev_ready = fab_rsp_tready;
      rsp_prev_data = fab_rsp_tdata;
      rsp_prev_user = fab_rsp_tuser;

      // neighbours
      while (read_back_due.size() != 0 && read_back_due[0] <= cycle) begin
        source.urgent.push_back(make_capsule(OPCODE_READ, int'(bench_random.below(8)), NSID_ZONED, read_back_lba[0], read_back_count[0], 0, 0));
        source.urgent[source.urgent.size() - 1].measured = source.normal.size() != 0;
        void'(read_back_due.pop_front());
        void'(read_back_lba.pop_front());
        void'(read_back_count.pop_front());
      end
      source.clock(0, fab_cap_tready);
      sink.clock(0);
      drive.clock(cycle, 0, drv_sq_valid, drv_sq_data, drv_sq_queue, drv_sq_last, drv_cq_ready);
    end

    if (source != null) begin
      fab_cap_tvalid <= source.valid;
      fab_cap_tdata <= source.data;
      fab_cap_tuser <= source.user;
      fab_cap_tlast <= source.last;
      fab_rsp_tready <= sink.ready;
      drv_sq_ready <= drive.sq_ready;
      drv_cq_valid <= drive.cq_valid;
      drv_cq_data <= drive.cq_data;
    end
  end

  // APB master

  typedef struct {
    int id;
    logic [11:0] address;
    bit write;
    logic [31:0] data;
    logic [3:0] strobe;
    bit unchecked;
  } apb_request_t;

  apb_request_t apb_queue[$];
  apb_request_t apb_current;
  int apb_state;
  int apb_access_cycles;
  int apb_next_id;
  int apb_mode;
  bit apb_reset_during;
  bit apb_settling;
  bit apb_core_quiet;
  bit apb_untimed;
  bit apb_quiet;
  bit apb_float;
  bit apb_back_to_back;
  bit apb_follows;
  int apb_longest_following;
  longint apb_start_cycle;
  logic [31:0] apb_expected_before;
  longint apb_edges;
  int apb_longest_zone_access;
  int apb_longest_idle_zone_access;
  bit apb_done[int];
  logic [31:0] apb_result_data[int];
  bit apb_result_error[int];
  bit apb_result_cut[int];
  int apb_result_cycles[int];

  initial begin
    apb_state = 0;
    apb_access_cycles = 0;
    apb_next_id = 1;
    apb_mode = 0;
    apb_reset_during = 0;
    apb_settling = 1;
    apb_quiet = 0;
    apb_float = 0;
    apb_back_to_back = 0;
    apb_follows = 0;
    apb_longest_following = 0;
    apb_expected_before = 0;
    apb_edges = 0;
    apb_longest_zone_access = 0;
    apb_longest_idle_zone_access = 0;
    apb_core_quiet = 0;
    apb_untimed = 0;
    apb_paddr = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pwdata = 0;
    apb_pstrb = 0;
  end

  // 0 normal, 1 core in reset or walking, 2 either; the walk of a Select All may refuse accesses too
  function automatic int core_state_for_apb();
    realtime now = $realtime;
    if (!core_rst_n) return (now - core_fall_time >= 4 * apb_period_ns) ? 1 : 2;
    if (now - core_rise_time < 200 * core_period_ns) return 1;
    if (now - core_rise_time < 450 * core_period_ns) return 2;
    if (cycle < select_all_until) return 2;
    return 0;
  endfunction

  function automatic void apb_start();
    apb_mode = core_state_for_apb();
    apb_start_cycle = cycle;
    apb_reset_during = 0;
    apb_float = 0;
    apb_core_quiet = source.idle() && capsule_beats.size() == 0 && model.outstanding() == 0;
    apb_expected_before = model.stored_value(apb_current.address, model.first_alive());
    if (apb_current.write && apb_current.address == REG_CONTROL) control_write_pending = 1;
    if (apb_mode != 1 && apb_current.write && apb_current.address == REG_ZONE_COMMAND && apb_current.strobe == 4'hF &&
        (apb_current.data == 1 || apb_current.data == 2)) begin
      model.float_begin(int'(apb_current.data));
      apb_float = 1;
    end
  endfunction

  function automatic void apb_finish(logic [31:0] data, bit error, int total_cycles);
    string direction = apb_current.write ? "write" : "read";
    string access = $sformatf("APB %s of 0x%03h", direction, apb_current.address);
    // an access in flight when a Select All arrives may meet its walk
    if (apb_mode == 0 && select_all_arrived >= apb_start_cycle) apb_mode = 2;
    if (verbose) $display("note: cycle %0d %s data 0x%08h pslverr %0d in %0d cycles (mode %0d)", cycle, access, apb_current.write ? apb_current.data : data, error, total_cycles, apb_mode);
    if (apb_current.unchecked) begin
      apb_settling = 0;
    end else if (apb_reset_during || apb_mode == 2) begin
      if (error) begin
        if (data != 0 && !apb_current.write) bench_fail($sformatf("%s answered pslverr with data 0x%08h", access, data));
      end else if (apb_reset_during) begin
        if (!apb_current.write && data != apb_expected_before) begin
          bench_fail($sformatf("%s cut by a core reset returned 0x%08h, neither pslverr nor the register's 0x%08h", access, data, apb_expected_before));
        end
      end else if (apb_current.write) begin
        if (model.register_write(apb_current.address, apb_current.data, apb_current.strobe)) bench_fail($sformatf("%s: expected pslverr", access));
      end else begin
        model.register_read(apb_current.address, data, error, apb_quiet);
      end
    end else if (apb_mode == 1) begin
      if (!error || data != 0) bench_fail($sformatf("%s while the core is in reset or walking: expected pslverr and zero, got pslverr %0d data 0x%08h", access, error, data));
      if (total_cycles > 3) bench_fail($sformatf("%s while the core is in reset or walking took %0d cycles, not at once", access, total_cycles));
    end else begin
      if (apb_current.write) begin
        bit expected_error = model.register_write(apb_current.address, apb_current.data, apb_current.strobe);
        if (error != expected_error) bench_fail($sformatf("%s data 0x%08h strobe %b: expected pslverr %0d, got %0d", access, apb_current.data, apb_current.strobe, expected_error, error));
      end else begin
        model.register_read(apb_current.address, data, error, apb_quiet);
      end
      // an access that follows another at once finds the crossing still busy
      if (apb_untimed) begin
      end else if (apb_current.address == REG_ZONE_COMMAND) begin
        if (total_cycles > apb_longest_zone_access) apb_longest_zone_access = total_cycles;
        if (total_cycles > 24) bench_fail($sformatf("%s took %0d APB cycles, more than 24", access, total_cycles));
        if (!apb_follows && !apb_settling && apb_core_quiet) begin
          if (total_cycles > apb_longest_idle_zone_access) apb_longest_idle_zone_access = total_cycles;
          if (total_cycles > 8) bench_fail($sformatf("%s with the crossing and the command path idle took %0d APB cycles, more than 8", access, total_cycles));
        end
      end else if (apb_follows) begin
        if (total_cycles > apb_longest_following) apb_longest_following = total_cycles;
      end else if (!apb_settling && total_cycles != 6) begin
        bench_fail($sformatf("%s took %0d APB cycles, not 6", access, total_cycles));
      end
      apb_settling = 0;
    end
    if (apb_float && error) model.float_cancel();
    else if (apb_float) model.float_end();
    apb_float = 0;
    if (apb_current.write && apb_current.address == REG_CONTROL) control_write_pending = 0;
  endfunction

  function automatic void apb_setup_next(bit follows);
    apb_follows = follows;
    apb_current = apb_queue.pop_front();
    apb_start();
    apb_paddr <= apb_current.address;
    apb_pwrite <= apb_current.write;
    apb_pwdata <= apb_current.data;
    apb_pstrb <= apb_current.write ? apb_current.strobe : 4'h0;
    apb_psel <= 1;
    apb_penable <= 0;
    apb_state = 1;
  endfunction

  always @(posedge apb_clk) begin
    apb_edges++;
    if (!apb_rst_n) begin
      if (apb_edges > 2 && (apb_pready || apb_pslverr)) bench_fail("apb_pready or apb_pslverr high during APB reset");
      if (apb_state != 0) begin
        apb_result_cut[apb_current.id] = 1;
        apb_result_error[apb_current.id] = 0;
        apb_result_data[apb_current.id] = 0;
        apb_result_cycles[apb_current.id] = 0;
        apb_done[apb_current.id] = 1;
        if (apb_float) model.float_end();
        apb_float = 0;
        control_write_pending = 0;
      end
      apb_state = 0;
      apb_settling = 1;
      apb_psel <= 0;
      apb_penable <= 0;
    end else if (model != null) begin
      case (apb_state)
        0: begin
          if (apb_queue.size() != 0) apb_setup_next(0);
        end
        1: begin
          apb_penable <= 1;
          apb_access_cycles = 0;
          apb_state = 2;
        end
        default: begin
          apb_access_cycles++;
          if (apb_pready) begin
            apb_result_cut[apb_current.id] = 0;
            apb_result_error[apb_current.id] = apb_pslverr;
            apb_result_data[apb_current.id] = apb_prdata;
            apb_result_cycles[apb_current.id] = apb_access_cycles + 1;
            apb_finish(apb_prdata, apb_pslverr, apb_access_cycles + 1);
            apb_done[apb_current.id] = 1;
            apb_psel <= 0;
            apb_penable <= 0;
            apb_state = 0;
            // the next setup phase may follow the access phase at once, with psel held high
            if (apb_back_to_back && apb_queue.size() != 0) apb_setup_next(1);
          end else if (apb_access_cycles > 400) begin
            bench_fail($sformatf("APB access to 0x%03h never completed", apb_current.address));
            apb_result_cut[apb_current.id] = 1;
            apb_done[apb_current.id] = 1;
            if (apb_float) model.float_end();
            apb_float = 0;
            apb_psel <= 0;
            apb_penable <= 0;
            apb_state = 0;
          end
        end
      endcase
    end
  end

  // a core reset that starts or ends during an access leaves its outcome open
  always @(core_rst_n) begin
    if (apb_state != 0) apb_reset_during = 1;
  end

  function automatic int apb_post(logic [11:0] address, bit write, logic [31:0] data, logic [3:0] strobe, bit unchecked = 0);
    apb_request_t request;
    request.unchecked = unchecked;
    request.id = apb_next_id++;
    request.address = address;
    request.write = write;
    request.data = data;
    request.strobe = strobe;
    apb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic apb_wait(int id, output logic [31:0] data, output bit error, output bit cut);
    while (!apb_done.exists(id)) @(negedge apb_clk);
    data = apb_result_data[id];
    error = apb_result_error[id];
    cut = apb_result_cut[id];
    apb_done.delete(id);
    apb_result_data.delete(id);
    apb_result_error.delete(id);
    apb_result_cut.delete(id);
  endtask

  task automatic apb_access(logic [11:0] address, bit write, logic [31:0] data, logic [3:0] strobe, output logic [31:0] read_data, output bit error);
    bit cut;
    int id = apb_post(address, write, data, strobe);
    apb_wait(id, read_data, error, cut);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(address, 1, data, 4'hF, unused, error);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(address, 0, 0, 4'h0, data, error);
  endtask

  // accesses posted together, each setup phase right after the access before it
  task automatic apb_wait_all(int ids[$]);
    logic [31:0] data;
    bit error;
    bit cut;
    foreach (ids[i]) apb_wait(ids[i], data, error, cut);
    apb_back_to_back = 0;
  endtask

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until_idle(string context_text, int limit);
    int waited = 0;
    while (waited < limit && !(source.idle() && model.outstanding() == 0 && drive.idle() && capsule_beats.size() == 0 && read_back_due.size() == 0)) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      bench_fail($sformatf("%s: traffic did not drain within %0d cycles", context_text, limit));
      model.report_outstanding(context_text);
      $display("BENCH FAIL: %0d errors in test %s, stopped at the first hang", bench_errors, test_name);
      $finish;
    end
  endtask

  task automatic drain(string context_text, int limit = 40000);
    wait_until_idle(context_text, limit);
    wait_cycles(8);
    model.final_check(context_text);
  endtask

  task automatic core_reset_pulse(int hold_cycles);
    @(posedge core_clk);
    #(core_period_ns * 0.2);
    core_rst_n = 0;
    core_fall_time = $realtime;
    repeat (hold_cycles) @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1;
    core_rise_time = $realtime;
  endtask

  // commands

  int next_serial;
  int next_cid;

  function automatic nvb_capsule make_capsule(logic [7:0] opcode, int queue, logic [31:0] nsid, logic [63:0] slba, int count, int zsa, bit select_all);
    nvb_capsule capsule = new();
    logic [255:0] beat0 = bench_random.bits256();
    logic [255:0] beat1 = bench_random.bits256();
    logic [63:0] noise = bench_random.next64();
    logic [31:0] header = noise[31:0];
    beat0[7:0] = opcode;
    beat0[31:16] = next_cid[15:0];
    beat0[63:32] = nsid;
    beat0[95:64] = next_serial;
    beat1[127:64] = slba;
    beat1[143:128] = 16'(count - 1);
    // ZSA and Select All mean something only to Zone Management Send, so other opcodes carry noise there
    if (opcode == OPCODE_ZONE_SEND) begin
      beat1[167:160] = zsa[7:0];
      beat1[168] = select_all;
    end
    header[11:0] = {4'd1, queue[7:0]};
    capsule.beats = {beat0, beat1};
    capsule.header = header;
    capsule.serial = next_serial;
    next_serial++;
    next_cid++;
    return capsule;
  endfunction

  function automatic logic [63:0] zone_lba(int zone, longint offset);
    return (64'(zone) << model.zone_shift) + 64'(offset);
  endfunction

  function automatic int send(nvb_capsule capsule, int gap = 0, bit measured = 0);
    capsule.gap_before = gap;
    capsule.measured = measured;
    source.normal.push_back(capsule);
    return capsule.serial;
  endfunction

  function automatic int append(int zone, int count, int queue = 0, int gap = 0, bit measured = 0);
    return send(make_capsule(OPCODE_ZONE_APPEND, queue, NSID_ZONED, zone_lba(zone, 0), count, 0, 0), gap, measured);
  endfunction

  function automatic int write_lba(logic [31:0] nsid, logic [63:0] lba, int count, int queue = 0, int gap = 0, bit measured = 0);
    return send(make_capsule(OPCODE_WRITE, queue, nsid, lba, count, 0, 0), gap, measured);
  endfunction

  function automatic int read_lba(logic [31:0] nsid, logic [63:0] lba, int count, int queue = 0, int gap = 0, bit measured = 0);
    return send(make_capsule(OPCODE_READ, queue, nsid, lba, count, 0, 0), gap, measured);
  endfunction

  function automatic int zone_send(int zone, int action, bit all = 0, int queue = 0, int gap = 0);
    return send(make_capsule(OPCODE_ZONE_SEND, queue, NSID_ZONED, zone_lba(zone, 0), 1, action, all), gap, 0);
  endfunction

  function automatic int raw_capsule(logic [31:0] header, int beat_count, logic [7:0] opcode, int gap = 0);
    nvb_capsule capsule = make_capsule(opcode, 0, NSID_PLAIN, 64'h100, 1, 0, 0);
    capsule.header = header;
    while (capsule.beats.size() > beat_count) void'(capsule.beats.pop_back());
    while (capsule.beats.size() < beat_count) capsule.beats.push_back(bench_random.bits256());
    return send(capsule, gap, 0);
  endfunction

  // configuration

  task automatic wait_walk();
    logic [31:0] data;
    bit error;
    error = 1;
    for (int attempt = 0; attempt < 400 && error; attempt++) begin
      apb_access(REG_ID, 0, 0, 0, data, error);
    end
    if (error) bench_fail("the bridge never left its walk after reset");
  endtask

  task automatic configure_namespace(int index, logic [31:0] fabric, logic [31:0] local_nsid, bit valid, bit zoned, logic [7:0] queue);
    apb_write(REG_NS_BASE + 12'(16 * index), fabric);
    apb_write(REG_NS_BASE + 12'(16 * index + 4), local_nsid);
    apb_write(REG_NS_BASE + 12'(16 * index + 8), {16'h0, queue, 6'h0, zoned, valid});
  endtask

  task automatic configure_standard(int shift);
    apb_write(REG_ZONE_CONFIG, 32'(shift));
    configure_namespace(0, NSID_ZONED, LOCAL_ZONED, 1, 1, QUEUE_ZONED);
    configure_namespace(1, NSID_PLAIN, LOCAL_PLAIN, 1, 0, 8'h21);
    configure_namespace(2, NSID_DISABLED, 32'h33, 0, 0, 8'h22);
    configure_namespace(3, NSID_PLAIN, 32'h44, 1, 0, 8'h23);
    configure_namespace(4, NSID_ZONED_SECOND, 32'h55, 1, 1, 8'h25);
    for (int q = 0; q < 10; q++) apb_write(REG_QUEUE_BASE + 12'(4 * q), {(q != 8), 23'h0, 8'h10 + 8'(q)});
    drive.zone_shift = shift;
    drive.zoned_nsid = LOCAL_ZONED;
    drive.zones.delete();
    apb_write(REG_CONTROL, 1);
  endtask

  task automatic write_zone(int zone, longint pointer, longint capacity, int state);
    zone_entry_t entry;
    entry.pointer = pointer[27:0];
    entry.capacity = capacity[27:0];
    entry.state = state[2:0];
    if (model.zone_index != zone) apb_write(REG_ZONE_INDEX, 32'(zone));
    if (model.world_registers[0].pointer != entry.pointer) apb_write(REG_ZONE_POINTER, 32'(entry.pointer));
    if (model.world_registers[0].capacity != entry.capacity) apb_write(REG_ZONE_CAPACITY, 32'(entry.capacity));
    if (model.world_registers[0].state != entry.state) apb_write(REG_ZONE_STATE, 32'(entry.state));
    apb_write(REG_ZONE_COMMAND, 2);
    drive.set_zone(zone, entry);
  endtask

  task automatic read_zone(int zone);
    logic [31:0] data;
    if (model.zone_index != zone) apb_write(REG_ZONE_INDEX, 32'(zone));
    apb_write(REG_ZONE_COMMAND, 1);
    apb_read(REG_ZONE_POINTER, data);
    apb_read(REG_ZONE_CAPACITY, data);
    apb_read(REG_ZONE_STATE, data);
  endtask

  // counters 0 to 5 are exact when idle; 6 and 7 are returned
  longint counter_value[8];

  task automatic read_counters(bit quiet);
    logic [31:0] low;
    logic [31:0] high;
    apb_quiet = quiet;
    for (int c = 0; c < 8; c++) begin
      apb_read(REG_COUNTER_BASE + 12'(8 * c), low);
      apb_read(REG_COUNTER_BASE + 12'(8 * c + 4), high);
      counter_value[c] = {high[15:0], low};
    end
    apb_quiet = 0;
  endtask

  task automatic check_idle(string context_text);
    logic [31:0] data;
    drain(context_text);
    apb_quiet = 1;
    apb_read(REG_STATUS, data);
    apb_quiet = 0;
    read_counters(1);
  endtask

  task automatic bring_up(int shift);
    while (!core_rst_n) @(negedge core_clk);
    wait_walk();
    configure_standard(shift);
  endtask

  // runs

  `include "antbird_nvb_tests.svh"

  initial begin
    longint unsigned watchdog_ns;
    core_rst_n = 0;
    apb_rst_n = 0;
    seed = 1;
    verbose = $test$plusargs("verbose");
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model = new();
    drive = new(seed * 3 + 1);
    source = new(seed * 5 + 2);
    sink = new(seed * 7 + 3);
    bench_random = new(seed);
    next_serial = 1;
    next_cid = 16'h0100;
    watchdog_ns = 400_000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    fork
      begin
        #(real'(watchdog_ns));
        $display("BENCH FAIL watchdog: test %s still running at cycle %0d, after %0d ns", test_name, cycle, watchdog_ns);
        $finish;
      end
    join_none

    #(apb_phase_ns + 3 * apb_period_ns);
    apb_rst_n = 1;
    repeat (16) @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1;
    core_rise_time = $realtime;

    run_test(test_name);

    if (apb_longest_idle_zone_access != 0) $display("note: longest ZONE_COMMAND access with the crossing and the command path idle: %0d APB cycles", apb_longest_idle_zone_access);
    if (bench_errors == 0) begin
      $display("note: test %s done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", bench_errors, test_name);
    end
    $finish;
  end

endmodule
