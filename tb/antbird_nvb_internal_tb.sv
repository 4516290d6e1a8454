module antbird_nvb_internal_tb;
  import nvb_reference_model_pkg::*;

  // The sign-off bench never reaches inside the design, because gate simulation and the
  // mutant runs use it on flat netlists. Checks that need the hierarchy are kept here,
  // around an instance of that bench.
  antbird_nvb_tb bench ();

  // apb hold registers against the request level

  // The paths from the hold registers into core_clk are bounded by two core periods. That
  // holds only while the core takes the hold registers two core edges or more after the
  // first edge at which the request synchronizer's first stage could sample the new level.
  // Its reset is synchronous, so the first edge after a core reset with the level high
  // counts as a new first edge.
  wire request_level = bench.dut.u_apb_bridge.request_level;
  wire sync_reset_n = bench.dut.u_apb_bridge.u_sync_request.reset_n;
  wire core_takes = bench.dut.u_control_registers.access_valid;
  wire [46:0] hold_now = {bench.dut.u_apb_bridge.hold_write, bench.dut.u_apb_bridge.hold_address,
                          bench.dut.u_apb_bridge.hold_write_data, bench.dut.u_apb_bridge.hold_strobe};

  longint core_edges = 0;
  bit armed = 0;
  bit level_seen = 0;
  bit first_known = 0;
  longint first_edge = 0;
  logic [46:0] hold_at_first = '0;
  bit request_open = 0;
  bit open_cut_apb = 0;
  bit open_cut_core = 0;
  int requests = 0;
  int cut_by_apb = 0;
  int cut_by_core = 0;
  int uses = 0;
  int reset_edges = 0;
  longint closest = -1;

  always @(posedge bench.core_clk) begin
    core_edges++;

    // first edge at which the first stage samples the level high
    if (!sync_reset_n) begin
      armed = 1;
      level_seen = 0;
      first_known = 0;
    end else if (request_level) begin
      if (!level_seen) begin
        level_seen = 1;
        first_known = 1;
        first_edge = core_edges;
        hold_at_first = hold_now;
        if (!request_open) begin
          request_open = 1;
          open_cut_apb = 0;
          open_cut_core = 0;
          requests++;
        end
      end
    end else begin
      level_seen = 0;
    end
    if (!request_level) request_open = 0;

    // every edge at which the core takes an access
    // At an edge where the bridge's reset is low, access_valid still shows the values from
    // before that edge, but the bridge and the registers reset there and take nothing.
    if (armed && core_takes && !sync_reset_n) reset_edges++;
    if (armed && core_takes && sync_reset_n) begin
      longint distance;
      distance = core_edges - first_edge;
      uses++;
      if (!first_known) begin
        bench_fail("capture order: the core took the APB hold registers with no request level seen since its reset");
      end else begin
        if (closest < 0 || distance < closest) closest = distance;
        if (distance < 2) begin
          bench_fail($sformatf("capture order: the core took the APB hold registers %0d core edge(s) after the first synchronizer stage could see the request level (edge %0d), 2 needed",
                               distance, first_edge));
        end
        if (hold_now != hold_at_first) begin
          bench_fail($sformatf("capture order: the APB hold registers changed from 0x%012h to 0x%012h after the request level reached the core",
                               hold_at_first, hold_now));
        end
      end
    end
  end

  // requests cut by either reset
  always @(negedge bench.apb_rst_n) begin
    if (armed && request_open && !open_cut_apb) begin
      open_cut_apb = 1;
      cut_by_apb++;
    end
  end

  always @(negedge bench.core_rst_n) begin
    if (armed && request_open && !open_cut_core) begin
      open_cut_core = 1;
      cut_by_core++;
    end
  end

  final begin
    $display("note: capture order: %0d requests reached the core, %0d cut by an APB reset, %0d cut by a core reset, %0d offered at a core reset edge",
             requests, cut_by_apb, cut_by_core, reset_edges);
    $display("CAPTURE requests %0d apb_cuts %0d core_cuts %0d uses %0d closest %0d", requests, cut_by_apb, cut_by_core, uses, closest);
  end

  // counter deposit for the counter_carry run

  // The deposit is a testbench shortcut to the high word, which would otherwise take 2^32
  // counted events. The carry flags are set to match the deposited value, as the counter
  // would have left them.
  always @(negedge bench.core_clk) begin
    if (bench.counter_deposit_wanted) begin
      bench.dut.u_control_registers.counter[bench.counter_deposit_index] = bench.counter_deposit_value;
      bench.dut.u_control_registers.counter_ones[bench.counter_deposit_index] =
          {bench.counter_deposit_value[31:16] == 16'hFFFF, bench.counter_deposit_value[15:0] == 16'hFFFF};
      bench.counter_deposit_wanted = 0;
      bench.counter_deposit_done = 1;
    end
  end

endmodule
