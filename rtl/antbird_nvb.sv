module antbird_nvb #(
    parameter int WINDOW_ENTRIES = 16
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         apb_clk,
    input  logic         apb_rst_n,

    // command capsules
    input  logic [255:0] fab_cap_tdata,
    input  logic [31:0]  fab_cap_tuser,
    input  logic         fab_cap_tlast,
    input  logic         fab_cap_tvalid,
    output logic         fab_cap_tready,

    // response capsules
    output logic [255:0] fab_rsp_tdata,
    output logic [31:0]  fab_rsp_tuser,
    output logic         fab_rsp_tlast,
    output logic         fab_rsp_tvalid,
    input  logic         fab_rsp_tready,

    // submission entries
    output logic [255:0] drv_sq_data,
    output logic [7:0]   drv_sq_queue,
    output logic         drv_sq_last,
    output logic         drv_sq_valid,
    input  logic         drv_sq_ready,

    // drive completions
    input  logic [127:0] drv_cq_data,
    input  logic         drv_cq_valid,
    output logic         drv_cq_ready,

    // apb
    input  logic [11:0]  apb_paddr,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [31:0]  apb_pwdata,
    input  logic [3:0]   apb_pstrb,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    // scan
    input  logic         scan_en,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    // chains are stitched by the flow
    assign scan_out = 9'd0;

    // resets
    logic core_reset_n;
    logic apb_reset_n;
    logic core_reset_apb_n;

    reset_sync u_reset_sync_core (
        .clk(core_clk),
        .reset_in_n(core_rst_n),
        .reset_out_n(core_reset_n)
    );

    // The port handshakes are gated by synchronizers of their own at each end of the strip,
    // which drive nothing else, so that they fall at once without the unit reset fanout.
    logic west_reset_n;
    logic east_reset_n;

    reset_sync u_reset_sync_west (
        .clk(core_clk),
        .reset_in_n(core_rst_n),
        .reset_out_n(west_reset_n)
    );

    reset_sync u_reset_sync_east (
        .clk(core_clk),
        .reset_in_n(core_rst_n),
        .reset_out_n(east_reset_n)
    );

    reset_sync u_reset_sync_apb (
        .clk(apb_clk),
        .reset_in_n(apb_rst_n),
        .reset_out_n(apb_reset_n)
    );

    reset_sync u_reset_sync_core_apb (
        .clk(apb_clk),
        .reset_in_n(core_rst_n),
        .reset_out_n(core_reset_apb_n)
    );

    // unit resets
    // Each unit takes its synchronous reset from a registered copy placed near it, so that
    // the synchronizer drives only these flops. The copies assert one cycle after the
    // synchronizer and all release in the same cycle. They are kept apart in synthesis.
    logic parser_reset_n;
    logic translator_reset_n;
    logic serializer_reset_n;
    logic tracker_reset_n;
    logic stage_reset_n;
    logic builder_reset_n;
    logic bridge_reset_n;
    logic registers_reset_n;

    (* keep *) always_ff @(posedge core_clk) begin
        parser_reset_n <= core_reset_n;
        translator_reset_n <= core_reset_n;
        serializer_reset_n <= core_reset_n;
        tracker_reset_n <= core_reset_n;
        stage_reset_n <= core_reset_n;
        builder_reset_n <= core_reset_n;
        bridge_reset_n <= core_reset_n;
        registers_reset_n <= core_reset_n;
    end

    // configuration
    logic              enable;
    logic [4:0]        zone_shift;
    logic [7:0][31:0]  namespace_fabric_nsid;
    logic [7:0][31:0]  namespace_local_nsid;
    logic [7:0]        namespace_valid;
    logic [7:0]        namespace_zoned;
    logic [7:0][7:0]   namespace_queue;
    logic [63:0]       queue_valid;
    logic [63:0][7:0]  queue_drive;

    // parser to translator
    logic         odd_cycle;
    logic         issue;
    logic         issue_zone;
    logic         q_error_length;
    logic [7:0]   q_fabric_queue;
    logic [2:0]   q_class;
    logic [48:0]  q_last_lba;
    logic [9:0]   q_zone;
    logic [27:0]  q_offset;
    logic         q_lba_high;
    logic         q_zone_over_index;
    logic         q_not_zone_start;
    logic         q_action_invalid;
    logic [7:0]   q_namespace_match;
    logic [255:0] q_beat0;
    logic [255:0] q_beat1;

    // translator to serializer, context and ring
    logic         command_valid;
    logic         zone_slot;
    logic [7:0]   command_tag;
    logic [2:0]   command_class;
    logic         command_zoned;
    logic [2:0]   command_namespace;
    logic [3:0]   command_error;
    logic [47:0]  command_first_lba;
    logic [47:0]  command_last_lba;
    logic [15:0]  command_block_count;
    logic [9:0]   command_zone;
    logic [27:0]  command_offset;
    logic [2:0]   command_action;
    logic         command_select_all;
    logic [63:0]  context_word0;
    logic         bus_valid;
    logic         bus_second;
    logic [255:0] bus_data;
    logic         tag_available;
    logic [8:0]   tags_in_flight;
    logic         select_all_walk;

    // zone access
    logic         zone_request;
    logic         zone_grant;
    logic         zone_access_write;
    logic [9:0]   zone_access_index;
    logic [27:0]  zone_access_pointer;
    logic [27:0]  zone_access_capacity;
    logic [2:0]   zone_access_state;
    logic         zone_access_done;
    logic [27:0]  zone_read_pointer;
    logic [27:0]  zone_read_capacity;
    logic [2:0]   zone_read_state;
    logic         walk_active;

    // serializer result
    logic         result_valid;
    logic [7:0]   result_tag;
    logic [2:0]   result_class;
    logic [2:0]   result_namespace;
    logic [3:0]   result_error;
    logic [47:0]  result_first_lba;
    logic [47:0]  result_last_lba;

    // tracker release
    logic         release_ready;
    logic         release_valid;
    logic         release_drop;
    logic         release_append;
    logic [47:0]  release_lba;
    logic         completion_valid;
    logic [7:0]   completion_tag;
    logic         completion_ready;
    logic [5:0]   window_count;
    logic         overflow_event;
    logic         stall_event;

    // completion path
    logic         sent_valid;
    logic [7:0]   sent_tag;
    logic         read_valid;
    logic [7:0]   read_tag;
    logic [63:0]  read_word0;
    logic [63:0]  read_word1;
    logic         tag_free_valid;
    logic [7:0]   tag_free;
    logic         error_credit_result;
    logic         error_credit_pop;

    // apb access
    logic         core_available;
    logic         access_valid;
    logic         access_write;
    logic [9:0]   access_address;
    logic [31:0]  access_write_data;
    logic [3:0]   access_strobe;
    logic         access_done;
    logic [31:0]  access_read_data;
    logic         access_error;

    // counter events
    logic         capsule_received;
    logic         capsule_discarded;
    logic         response_sent;
    logic         local_error;
    logic         completion_dropped;

    capsule_parser u_capsule_parser (
        .clk(core_clk),
        .reset_n(parser_reset_n),
        .port_reset_n(west_reset_n),
        .scan_en(scan_en),
        .fab_cap_tdata(fab_cap_tdata),
        .fab_cap_tuser(fab_cap_tuser),
        .fab_cap_tlast(fab_cap_tlast),
        .fab_cap_tvalid(fab_cap_tvalid),
        .fab_cap_tready(fab_cap_tready),
        .enable(enable),
        .zone_shift(zone_shift),
        .namespace_fabric_nsid(namespace_fabric_nsid),
        .namespace_valid(namespace_valid),
        .walk_active(walk_active),
        .select_all_walk(select_all_walk),
        .tag_available(tag_available),
        .release_valid(release_valid),
        .error_credit_result(error_credit_result),
        .error_credit_pop(error_credit_pop),
        .zone_request(zone_request),
        .zone_grant(zone_grant),
        .odd_cycle(odd_cycle),
        .issue(issue),
        .issue_zone(issue_zone),
        .q_error_length(q_error_length),
        .q_fabric_queue(q_fabric_queue),
        .q_class(q_class),
        .q_last_lba(q_last_lba),
        .q_zone(q_zone),
        .q_offset(q_offset),
        .q_lba_high(q_lba_high),
        .q_zone_over_index(q_zone_over_index),
        .q_not_zone_start(q_not_zone_start),
        .q_action_invalid(q_action_invalid),
        .q_namespace_match(q_namespace_match),
        .q_beat0(q_beat0),
        .q_beat1(q_beat1),
        .capsule_received(capsule_received),
        .capsule_discarded(capsule_discarded)
    );

    command_translator u_command_translator (
        .clk(core_clk),
        .reset_n(translator_reset_n),
        .scan_en(scan_en),
        .zone_shift(zone_shift),
        .namespace_local_nsid(namespace_local_nsid),
        .namespace_zoned(namespace_zoned),
        .namespace_queue(namespace_queue),
        .queue_valid(queue_valid),
        .queue_drive(queue_drive),
        .issue(issue),
        .issue_zone(issue_zone),
        .q_error_length(q_error_length),
        .q_fabric_queue(q_fabric_queue),
        .q_class(q_class),
        .q_last_lba(q_last_lba),
        .q_zone(q_zone),
        .q_offset(q_offset),
        .q_lba_high(q_lba_high),
        .q_zone_over_index(q_zone_over_index),
        .q_not_zone_start(q_not_zone_start),
        .q_action_invalid(q_action_invalid),
        .q_namespace_match(q_namespace_match),
        .q_beat0(q_beat0),
        .q_beat1(q_beat1),
        .tag_free_valid(tag_free_valid),
        .tag_free(tag_free),
        .tag_available(tag_available),
        .tags_in_flight(tags_in_flight),
        .select_all_walk(select_all_walk),
        .command_valid(command_valid),
        .zone_slot(zone_slot),
        .command_tag(command_tag),
        .command_class(command_class),
        .command_zoned(command_zoned),
        .command_namespace(command_namespace),
        .command_error(command_error),
        .command_first_lba(command_first_lba),
        .command_last_lba(command_last_lba),
        .command_block_count(command_block_count),
        .command_zone(command_zone),
        .command_offset(command_offset),
        .command_action(command_action),
        .command_select_all(command_select_all),
        .context_word0(context_word0),
        .bus_valid(bus_valid),
        .bus_second(bus_second),
        .bus_data(bus_data)
    );

    context_store u_context_store (
        .clk(core_clk),
        .command_valid(command_valid),
        .command_tag(command_tag),
        .context_word0(context_word0),
        .result_valid(result_valid),
        .result_tag(result_tag),
        .result_class(result_class),
        .result_error(result_error),
        .result_first_lba(result_first_lba),
        .read_valid(read_valid),
        .read_tag(read_tag),
        .read_word0(read_word0),
        .read_word1(read_word1)
    );

    zone_serializer u_zone_serializer (
        .clk(core_clk),
        .reset_n(serializer_reset_n),
        .scan_en(scan_en),
        .command_valid(command_valid),
        .command_tag(command_tag),
        .command_class(command_class),
        .command_zoned(command_zoned),
        .command_namespace(command_namespace),
        .command_error(command_error),
        .command_first_lba(command_first_lba),
        .command_last_lba(command_last_lba),
        .command_block_count(command_block_count),
        .command_zone(command_zone),
        .command_offset(command_offset),
        .command_action(command_action),
        .command_select_all(command_select_all),
        .zone_slot(zone_slot),
        .zone_access_write(zone_access_write),
        .zone_access_index(zone_access_index),
        .zone_access_pointer(zone_access_pointer),
        .zone_access_capacity(zone_access_capacity),
        .zone_access_state(zone_access_state),
        .zone_access_done(zone_access_done),
        .zone_read_pointer(zone_read_pointer),
        .zone_read_capacity(zone_read_capacity),
        .zone_read_state(zone_read_state),
        .walk_active(walk_active),
        .result_valid(result_valid),
        .result_tag(result_tag),
        .result_class(result_class),
        .result_namespace(result_namespace),
        .result_error(result_error),
        .result_first_lba(result_first_lba),
        .result_last_lba(result_last_lba)
    );

    range_tracker #(
        .WINDOW_ENTRIES(WINDOW_ENTRIES)
    ) u_range_tracker (
        .clk(core_clk),
        .reset_n(tracker_reset_n),
        .scan_en(scan_en),
        .odd_cycle(odd_cycle),
        .zone_shift(zone_shift),
        .result_valid(result_valid),
        .result_tag(result_tag),
        .result_class(result_class),
        .result_namespace(result_namespace),
        .result_error(result_error),
        .result_first_lba(result_first_lba),
        .result_last_lba(result_last_lba),
        .release_ready(release_ready),
        .release_valid(release_valid),
        .release_drop(release_drop),
        .release_append(release_append),
        .release_lba(release_lba),
        .completion_valid(completion_valid),
        .completion_tag(completion_tag),
        .completion_ready(completion_ready),
        .window_count(window_count),
        .overflow_event(overflow_event),
        .stall_event(stall_event)
    );

    submission_stage u_submission_stage (
        .clk(core_clk),
        .reset_n(stage_reset_n),
        .port_reset_n(east_reset_n),
        .scan_en(scan_en),
        .odd_cycle(odd_cycle),
        .bus_valid(bus_valid),
        .bus_second(bus_second),
        .bus_data(bus_data),
        .release_valid(release_valid),
        .release_drop(release_drop),
        .release_append(release_append),
        .release_lba(release_lba),
        .release_ready(release_ready),
        .drv_sq_data(drv_sq_data),
        .drv_sq_queue(drv_sq_queue),
        .drv_sq_last(drv_sq_last),
        .drv_sq_valid(drv_sq_valid),
        .drv_sq_ready(drv_sq_ready),
        .sent_valid(sent_valid),
        .sent_tag(sent_tag)
    );

    completion_builder u_completion_builder (
        .clk(core_clk),
        .reset_n(builder_reset_n),
        .west_reset_n(west_reset_n),
        .east_reset_n(east_reset_n),
        .scan_en(scan_en),
        .odd_cycle(odd_cycle),
        .walk_active(walk_active),
        .drv_cq_data(drv_cq_data),
        .drv_cq_valid(drv_cq_valid),
        .drv_cq_ready(drv_cq_ready),
        .sent_valid(sent_valid),
        .sent_tag(sent_tag),
        .result_valid(result_valid),
        .result_tag(result_tag),
        .result_error(result_error),
        .error_credit_result(error_credit_result),
        .error_credit_pop(error_credit_pop),
        .completion_valid(completion_valid),
        .completion_tag(completion_tag),
        .completion_ready(completion_ready),
        .read_valid(read_valid),
        .read_tag(read_tag),
        .read_word0(read_word0),
        .read_word1(read_word1),
        .fab_rsp_tdata(fab_rsp_tdata),
        .fab_rsp_tuser(fab_rsp_tuser),
        .fab_rsp_tlast(fab_rsp_tlast),
        .fab_rsp_tvalid(fab_rsp_tvalid),
        .fab_rsp_tready(fab_rsp_tready),
        .tag_free_valid(tag_free_valid),
        .tag_free(tag_free),
        .response_sent(response_sent),
        .local_error(local_error),
        .completion_dropped(completion_dropped)
    );

    apb_bridge u_apb_bridge (
        .apb_clk(apb_clk),
        .apb_reset_n(apb_reset_n),
        .core_reset_apb_n(core_reset_apb_n),
        .core_clk(core_clk),
        .core_reset_n(bridge_reset_n),
        .scan_en(scan_en),
        .apb_paddr(apb_paddr),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_pwdata(apb_pwdata),
        .apb_pstrb(apb_pstrb),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .core_available(core_available),
        .access_valid(access_valid),
        .access_write(access_write),
        .access_address(access_address),
        .access_write_data(access_write_data),
        .access_strobe(access_strobe),
        .access_done(access_done),
        .access_read_data(access_read_data),
        .access_error(access_error)
    );

    control_registers u_control_registers (
        .clk(core_clk),
        .reset_n(registers_reset_n),
        .scan_en(scan_en),
        .access_valid(access_valid),
        .access_write(access_write),
        .access_address(access_address),
        .access_write_data(access_write_data),
        .access_strobe(access_strobe),
        .access_done(access_done),
        .access_read_data(access_read_data),
        .access_error(access_error),
        .core_available(core_available),
        .enable(enable),
        .zone_shift(zone_shift),
        .namespace_fabric_nsid(namespace_fabric_nsid),
        .namespace_local_nsid(namespace_local_nsid),
        .namespace_valid(namespace_valid),
        .namespace_zoned(namespace_zoned),
        .namespace_queue(namespace_queue),
        .queue_valid(queue_valid),
        .queue_drive(queue_drive),
        .zone_request(zone_request),
        .zone_grant(zone_grant),
        .zone_access_write(zone_access_write),
        .zone_access_index(zone_access_index),
        .zone_access_pointer(zone_access_pointer),
        .zone_access_capacity(zone_access_capacity),
        .zone_access_state(zone_access_state),
        .zone_access_done(zone_access_done),
        .zone_read_pointer(zone_read_pointer),
        .zone_read_capacity(zone_read_capacity),
        .zone_read_state(zone_read_state),
        .walk_active(walk_active),
        .tags_in_flight(tags_in_flight),
        .window_count(window_count),
        .capsule_received(capsule_received),
        .command_forwarded(sent_valid),
        .response_sent(response_sent),
        .local_error(local_error),
        .capsule_discarded(capsule_discarded),
        .completion_dropped(completion_dropped),
        .overflow_event(overflow_event),
        .stall_event(stall_event)
    );

endmodule
