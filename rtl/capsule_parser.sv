module capsule_parser
    import antbird_nvb_pkg::*;
(
    input  logic         clk,
    input  logic         reset_n,
    input  logic         port_reset_n,
    input  logic         scan_en,

    // capsule stream
    input  logic [255:0] fab_cap_tdata,
    input  logic [31:0]  fab_cap_tuser,
    input  logic         fab_cap_tlast,
    input  logic         fab_cap_tvalid,
    output logic         fab_cap_tready,

    // configuration and state
    input  logic         enable,
    input  logic [4:0]   zone_shift,
    input  logic [7:0][31:0] namespace_fabric_nsid,
    input  logic [7:0]   namespace_valid,
    input  logic         walk_active,
    input  logic         select_all_walk,
    input  logic         tag_available,

    // issue credits
    input  logic         release_valid,
    input  logic         error_credit_result,
    input  logic         error_credit_pop,

    // apb zone access slot
    input  logic         zone_request,
    output logic         zone_grant,

    // issue to the translator
    output logic         odd_cycle,
    output logic         issue,
    output logic         issue_zone,
    output logic         q_error_length,
    output logic [7:0]   q_fabric_queue,
    output logic [2:0]   q_class,
    output logic [48:0]  q_last_lba,
    output logic [9:0]   q_zone,
    output logic [27:0]  q_offset,
    output logic         q_lba_high,
    output logic         q_zone_over_index,
    output logic         q_not_zone_start,
    output logic         q_action_invalid,
    output logic [7:0]   q_namespace_match,
    output logic [255:0] q_beat0,
    output logic [255:0] q_beat1,

    // counter events
    output logic         capsule_received,
    output logic         capsule_discarded
);

    localparam int BEAT_BITS = 256 + 12 + 1;

    typedef enum logic [1:0] {
        EXPECT_FIRST,
        EXPECT_SECOND,
        DISCARD
    } capsule_state_t;

    typedef enum logic [1:0] {
        HOLD_NONE,
        HOLD_CHECK,
        HOLD_RISE,
        HOLD_FALL
    } hold_state_t;

    // pin register, loaded on every edge
    logic [255:0] pin_data;
    logic [11:0]  pin_user;
    logic         pin_last;
    logic         pin_tvalid;
    logic         pin_ready;
    logic         ready;

    always_ff @(posedge clk) begin
        pin_data <= fab_cap_tdata;
        pin_user <= fab_cap_tuser[11:0];
        pin_last <= fab_cap_tlast;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pin_tvalid <= 1'b0;
            pin_ready <= 1'b0;
        end else begin
            pin_tvalid <= fab_cap_tvalid;
            pin_ready <= ready;
        end
    end

    logic pin_valid;
    assign pin_valid = pin_tvalid & pin_ready;

    // two-entry skid
    logic [BEAT_BITS-1:0] skid_first;
    logic [BEAT_BITS-1:0] skid_second;
    logic [1:0]           skid_count;
    logic [BEAT_BITS-1:0] pin_beat;
    logic [BEAT_BITS-1:0] beat;
    logic                 beat_valid;
    logic                 beat_taken;

    assign pin_beat = {pin_last, pin_user, pin_data};
    assign beat = (skid_count != 2'd0) ? skid_first : pin_beat;
    assign beat_valid = (skid_count != 2'd0) | pin_valid;

    logic [255:0] beat_data;
    logic [11:0]  beat_user;
    logic         beat_last;
    assign beat_data = beat[255:0];
    assign beat_user = beat[267:256];
    assign beat_last = beat[268];

    logic pin_to_skid;
    logic [1:0] skid_count_next;
    assign pin_to_skid = pin_valid & ((skid_count != 2'd0) | !beat_taken);
    assign skid_count_next = skid_count - {1'b0, beat_taken & (skid_count != 2'd0)} + {1'b0, pin_to_skid};

    logic skid0_load;
    logic skid1_load;
    logic skid0_clk;
    logic skid1_clk;
    logic skid_pop;
    assign skid_pop = beat_taken & (skid_count != 2'd0);
    assign skid0_load = (pin_to_skid & (skid_count == 2'd0 || (skid_count == 2'd1 && skid_pop))) | (skid_pop & skid_count == 2'd2);
    assign skid1_load = pin_to_skid & ((skid_count == 2'd1 && !skid_pop) || (skid_count == 2'd2 && skid_pop));

    clock_gate u_gate_skid0 (
        .clk(clk),
        .enable(skid0_load),
        .scan_en(scan_en),
        .gated_clk(skid0_clk)
    );

    clock_gate u_gate_skid1 (
        .clk(clk),
        .enable(skid1_load),
        .scan_en(scan_en),
        .gated_clk(skid1_clk)
    );

    // with two beats held, the first skid entry can only be loaded by a pop
    always_ff @(posedge skid0_clk) begin
        skid_first <= (skid_count == 2'd2) ? skid_second : pin_beat;
    end

    always_ff @(posedge skid1_clk) begin
        skid_second <= pin_beat;
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            skid_count <= 2'd0;
        else
            skid_count <= skid_count_next;
    end

    // capsule framing
    capsule_state_t capsule_state;
    logic           command_kind;
    logic           queue_free;
    logic           first_beat;
    logic           second_beat;
    logic           load_queue;
    logic           load_first;

    assign command_kind = (beat_user[11:8] == 4'd1);
    assign first_beat = beat_valid & (capsule_state == EXPECT_FIRST);
    assign second_beat = beat_valid & (capsule_state == EXPECT_SECOND);

    // a one-beat capsule, a second beat and a second beat without tlast all need the queue register
    assign load_queue = queue_free & ((first_beat & command_kind & beat_last) | second_beat);
    assign load_first = first_beat & command_kind & !beat_last;
    assign beat_taken = beat_valid & (capsule_state == DISCARD | (first_beat & !command_kind) | load_first | load_queue);

    capsule_state_t capsule_state_next;
    always_comb begin
        capsule_state_next = capsule_state;
        if (beat_taken) begin
            if (beat_last)
                capsule_state_next = EXPECT_FIRST;
            else if (first_beat & command_kind)
                capsule_state_next = EXPECT_SECOND;
            else
                capsule_state_next = DISCARD;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            capsule_state <= EXPECT_FIRST;
        else
            capsule_state <= capsule_state_next;
    end

    // framing of the beats accepted at the port
    // The parser's own framing follows the skid and can lag the port by several beats, so the
    // ready under a clear ENABLE and the capsule counters follow this copy, which sees each
    // beat in the cycle after the port accepts it.
    capsule_state_t port_state;
    capsule_state_t port_state_next;
    logic           pin_command_kind;
    logic           pin_first;
    logic           pin_second;

    assign pin_command_kind = (pin_user[11:8] == 4'd1);
    assign pin_first = pin_valid & (port_state == EXPECT_FIRST);
    assign pin_second = pin_valid & (port_state == EXPECT_SECOND);

    always_comb begin
        port_state_next = port_state;
        if (pin_valid) begin
            if (pin_last)
                port_state_next = EXPECT_FIRST;
            else if (pin_first & pin_command_kind)
                port_state_next = EXPECT_SECOND;
            else
                port_state_next = DISCARD;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            port_state <= EXPECT_FIRST;
        else
            port_state <= port_state_next;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            capsule_received <= 1'b0;
            capsule_discarded <= 1'b0;
        end else begin
            capsule_received <= pin_valid & pin_last;
            capsule_discarded <= (pin_first & (!pin_command_kind | pin_last)) | (pin_second & !pin_last);
        end
    end

    // first beat held for assembly
    logic [255:0] first_data;
    logic [7:0]   first_user;
    logic         first_clk;

    clock_gate u_gate_first (
        .clk(clk),
        .enable(load_first),
        .scan_en(scan_en),
        .gated_clk(first_clk)
    );

    always_ff @(posedge first_clk) begin
        first_data <= beat_data;
        first_user <= beat_user[7:0];
    end

    // capsule fields
    logic [255:0] next_beat0;
    logic [255:0] next_beat1;
    logic [7:0]   next_queue;
    logic         next_error_length;
    logic [7:0]   next_opcode;
    logic [63:0]  next_slba;
    logic [7:0]   next_action;

    assign next_beat0 = second_beat ? first_data : beat_data;
    assign next_beat1 = beat_data;
    assign next_queue = second_beat ? first_user[7:0] : beat_user[7:0];
    assign next_error_length = !second_beat | !beat_last;
    assign next_opcode = next_beat0[7:0];
    assign next_slba = next_beat1[127:64];
    assign next_action = next_beat1[167:160];

    // Sum both candidates of the second beat, so that the skid select follows the adder.
    logic [48:0] pin_last_lba;
    logic [48:0] skid_last_lba;
    logic [48:0] next_last_lba;
    assign pin_last_lba = add_lba(pin_data[111:64], {32'd0, pin_data[143:128]});
    assign skid_last_lba = add_lba(skid_first[111:64], {32'd0, skid_first[143:128]});
    assign next_last_lba = (skid_count != 2'd0) ? skid_last_lba : pin_last_lba;

    logic [2:0] next_class;
    always_comb begin
        case (next_opcode)
            OPCODE_WRITE, OPCODE_WRITE_ZEROES: next_class = CLASS_WRITE;
            OPCODE_READ: next_class = CLASS_READ;
            OPCODE_ZONE_APPEND: next_class = CLASS_APPEND;
            OPCODE_ZONE_MANAGE_SEND: next_class = CLASS_MANAGE;
            default: next_class = CLASS_OTHER;
        endcase
    end

    // zone masks from ZONE_SHIFT
    // ZONE_SHIFT is copied into a local register, and the masks are registered too, so that
    // the shifter and the masks start from flops beside them.
    logic [4:0]  local_shift;
    logic [63:0] zone_high_mask;
    logic [27:0] zone_low_mask;
    logic [9:0]  next_zone;

    always_ff @(posedge clk) begin
        local_shift <= zone_shift;
        for (int bit_index = 0; bit_index < 64; bit_index++)
            zone_high_mask[bit_index] <= (bit_index >= (32'(zone_shift) + 10));
        for (int bit_index = 0; bit_index < 28; bit_index++)
            zone_low_mask[bit_index] <= (bit_index < 32'(zone_shift));
    end

    assign next_zone = 10'(next_slba[47:0] >> local_shift);

    // queue register, one capsule waiting for its issue slot
    logic queue_valid;
    logic queue_clk;

    // the translator copies beat 1 at the issue, so the queue register is free at that edge
    assign queue_free = !queue_valid | issue;

    clock_gate u_gate_queue (
        .clk(clk),
        .enable(load_queue),
        .scan_en(scan_en),
        .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
        q_beat0 <= next_beat0;
        q_beat1 <= next_beat1;
        q_error_length <= next_error_length;
        q_fabric_queue <= next_queue;
        q_class <= next_class;
        q_last_lba <= next_last_lba;
        q_zone <= next_zone;
        q_offset <= next_slba[27:0] & zone_low_mask;
        q_lba_high <= (next_slba[63:48] != 16'd0);
        q_zone_over_index <= ((next_slba & zone_high_mask) != 64'd0);
        q_not_zone_start <= ((next_slba[27:0] & zone_low_mask) != 28'd0);
        q_action_invalid <= (next_action == 8'd0) | (next_action > 8'd5);
    end

    // namespace map match, one flag an entry
    // The fabric NSID is compared here rather than at translation. The capsule held in the
    // queue register is compared again every cycle, so that a change of the map reaches it
    // one cycle later, as the other configuration does.
    logic [7:0] next_match;
    logic [7:0] held_match;
    always_comb begin
        for (int entry = 0; entry < 8; entry++) begin
            next_match[entry] = namespace_valid[entry] & (namespace_fabric_nsid[entry] == next_beat0[63:32]);
            held_match[entry] = namespace_valid[entry] & (namespace_fabric_nsid[entry] == q_beat0[63:32]);
        end
    end

    always_ff @(posedge clk) begin
        q_namespace_match <= load_queue ? next_match : held_match;
    end

    // issue slot
    logic [2:0]  tracker_credits;
    logic [3:0]  error_credits;
    logic [2:0]  quiet_cycles;
    logic        zone_granted;
    hold_state_t hold_state;
    logic        issue_open;
    logic        slip;
    logic        issue_phase;
    logic        walk_seen;

    // The issue takes its parity and the walk from copies of its own, away from the wide
    // fanout of odd_cycle and the long wire from the serializer. The walk is seen one cycle
    // late, which only delays the first issue after it.
    always_ff @(posedge clk) begin
        if (!reset_n)
            walk_seen <= 1'b1;
        else
            walk_seen <= walk_active;
    end

    assign issue_open = !walk_seen & (hold_state == HOLD_NONE) & tag_available & (tracker_credits != 3'd0) & (error_credits != 4'd0);

    // a zone access takes the next odd slot ahead of any waiting capsule
    assign issue_zone = issue_phase & zone_request & !zone_granted & !walk_seen & (hold_state == HOLD_NONE);

    // Move the issue parity when nothing is between the translator and the staging ring read, so that a capsule arriving alone never waits a cycle for its slot.
    assign slip = !issue_phase & queue_valid & issue_open & (tracker_credits == 3'(TRACKER_CREDITS)) & (quiet_cycles == 3'd7) & !zone_request;

    assign issue = queue_valid & issue_open & ((issue_phase & !issue_zone) | slip);

    (* keep *) always_ff @(posedge clk) begin
        if (!reset_n) begin
            odd_cycle <= 1'b0;
            issue_phase <= 1'b0;
        end else if (!slip) begin
            odd_cycle <= !odd_cycle;
            issue_phase <= !issue_phase;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            queue_valid <= 1'b0;
        else
            queue_valid <= load_queue | (queue_valid & !issue);
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            quiet_cycles <= 3'd0;
        else if (issue | issue_zone)
            quiet_cycles <= 3'd0;
        else if (quiet_cycles != 3'd7)
            quiet_cycles <= quiet_cycles + 3'd1;
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            tracker_credits <= 3'(TRACKER_CREDITS);
        else
            tracker_credits <= tracker_credits - {2'd0, issue} + {2'd0, release_valid};
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            error_credits <= 4'(ERROR_CREDITS);
        else
            error_credits <= error_credits - {3'd0, issue} + {3'd0, error_credit_result} + {3'd0, error_credit_pop};
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            zone_granted <= 1'b0;
            zone_grant <= 1'b0;
        end else begin
            zone_granted <= (zone_granted | issue_zone) & zone_request;
            zone_grant <= issue_zone;
        end
    end

    // A Select All walk starts a few cycles after its issue, so nothing issues behind it until the walk has been seen to start and end.
    logic select_all_issue;
    assign select_all_issue = issue & (q_class == CLASS_MANAGE) & q_beat1[168];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            hold_state <= HOLD_NONE;
        end else begin
            case (hold_state)
                HOLD_NONE: begin
                    if (select_all_issue)
                        hold_state <= HOLD_CHECK;
                end
                HOLD_CHECK: begin
                    if (select_all_walk)
                        hold_state <= HOLD_RISE;
                    else
                        hold_state <= HOLD_NONE;
                end
                HOLD_RISE: begin
                    if (walk_seen)
                        hold_state <= HOLD_FALL;
                end
                default: begin
                    if (!walk_seen)
                        hold_state <= HOLD_NONE;
                end
            endcase
        end
    end

    // ready for the next beat
    // With ENABLE clear, ready is raised only after a cycle with ready low, because a beat
    // taken at the pins in the cycle before is not yet in the port framing. A capsule already
    // begun then finishes at one beat every two cycles, and none can begin.
    logic capsule_open;
    assign capsule_open = !ready & (port_state_next != EXPECT_FIRST);

    always_ff @(posedge clk) begin
        if (!reset_n)
            ready <= 1'b0;
        else
            ready <= (skid_count_next == 2'd0) & !walk_active & (enable | capsule_open);
    end

    assign fab_cap_tready = ready & port_reset_n;

endmodule
