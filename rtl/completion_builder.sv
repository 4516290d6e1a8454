module completion_builder
    import antbird_nvb_pkg::*;
(
    input  logic         clk,
    input  logic         reset_n,
    input  logic         west_reset_n,
    input  logic         east_reset_n,
    input  logic         scan_en,
    input  logic         odd_cycle,
    input  logic         walk_active,

    // drive completions
    input  logic [127:0] drv_cq_data,
    input  logic         drv_cq_valid,
    output logic         drv_cq_ready,

    // entries sent on drv_sq
    input  logic         sent_valid,
    input  logic [7:0]   sent_tag,

    // results, for the local error fifo
    input  logic         result_valid,
    input  logic [7:0]   result_tag,
    input  logic [3:0]   result_error,
    output logic         error_credit_result,
    output logic         error_credit_pop,

    // window release
    output logic         completion_valid,
    output logic [7:0]   completion_tag,
    input  logic         completion_ready,

    // context read
    output logic         read_valid,
    output logic [7:0]   read_tag,
    input  logic [63:0]  read_word0,
    input  logic [63:0]  read_word1,

    // response capsules
    output logic [255:0] fab_rsp_tdata,
    output logic [31:0]  fab_rsp_tuser,
    output logic         fab_rsp_tlast,
    output logic         fab_rsp_tvalid,
    input  logic         fab_rsp_tready,

    // tag release
    output logic         tag_free_valid,
    output logic [7:0]   tag_free,

    // counter events
    output logic         response_sent,
    output logic         local_error,
    output logic         completion_dropped
);

    localparam int COMPLETION_DEPTH = 4;
    localparam int ERROR_DEPTH = ERROR_CREDITS;

    // walk after reset ends before the first completion is taken
    logic started;
    always_ff @(posedge clk) begin
        if (!reset_n)
            started <= 1'b0;
        else if (!walk_active)
            started <= 1'b1;
    end

    // pin register
    logic [63:0] pin_dwords;
    logic [15:0] pin_cid;
    logic [14:0] pin_status;
    logic        pin_tvalid;
    logic        pin_ready;
    logic        ready;

    always_ff @(posedge clk) begin
        pin_dwords <= drv_cq_data[63:0];
        pin_cid <= drv_cq_data[111:96];
        pin_status <= drv_cq_data[127:113];
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pin_tvalid <= 1'b0;
            pin_ready <= 1'b0;
        end else begin
            pin_tvalid <= drv_cq_valid;
            pin_ready <= ready;
        end
    end

    logic pin_valid;
    assign pin_valid = pin_tvalid & pin_ready;

    // The pin register sits at the east edge, so the tag is looked up there and the check
    // is registered before it reaches the queue and the 256 in-flight bits. A lookup that
    // meets the completion ahead for the same tag sees it already taken.
    logic [255:0] in_flight;
    logic         check_valid;
    logic         check_in_flight;
    logic [7:0]   check_tag;
    logic [63:0]  check_dwords;
    logic [14:0]  check_status;
    logic         check_pass;
    logic         lookup_in_flight;

    assign check_pass = check_valid & check_in_flight;
    assign lookup_in_flight = (pin_cid[15:8] == 8'd0) & in_flight[pin_cid[7:0]] & !(check_pass & (check_tag == pin_cid[7:0]));

    always_ff @(posedge clk) begin
        if (!reset_n)
            check_valid <= 1'b0;
        else
            check_valid <= pin_valid;
    end

    always_ff @(posedge clk) begin
        check_in_flight <= lookup_in_flight;
        check_tag <= pin_cid[7:0];
        check_dwords <= pin_dwords;
        check_status <= pin_status;
    end

    // tags whose entry was sent and not yet completed
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            in_flight <= '0;
        end else begin
            for (int tag = 0; tag < 256; tag++) begin
                if (check_pass && check_tag == 8'(tag))
                    in_flight[tag] <= 1'b0;
                else if (sent_valid && sent_tag == 8'(tag))
                    in_flight[tag] <= 1'b1;
            end
        end
    end

    // completions waiting for their release and context read
    localparam int COMPLETION_BITS = 8 + 64 + 15;

    logic [COMPLETION_BITS-1:0] completion_entry [COMPLETION_DEPTH];
    logic [2:0]                 completion_count;
    logic [2:0]                 unreleased_count;
    logic                       completion_pop;
    logic                       release_taken;
    logic [1:0]                 completion_write;
    logic [1:0]                 completion_release;
    logic [1:0]                 completion_read;

    always_ff @(posedge clk) begin
        if (check_pass)
            completion_entry[completion_write] <= {check_tag, check_dwords, check_status};
    end

    // releases run ahead of the context reads, in the same order
    assign completion_valid = (unreleased_count != 3'd0);
    assign completion_tag = completion_entry[completion_release][COMPLETION_BITS-1 -: 8];
    assign release_taken = completion_valid & completion_ready;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            completion_count <= 3'd0;
            unreleased_count <= 3'd0;
            completion_write <= 2'd0;
            completion_release <= 2'd0;
            completion_read <= 2'd0;
        end else begin
            completion_count <= completion_count + {2'd0, check_pass} - {2'd0, completion_pop};
            unreleased_count <= unreleased_count + {2'd0, check_pass} - {2'd0, release_taken};
            completion_write <= completion_write + {1'b0, check_pass};
            completion_release <= completion_release + {1'b0, release_taken};
            completion_read <= completion_read + {1'b0, completion_pop};
        end
    end

    logic [COMPLETION_BITS-1:0] completion_head;
    assign completion_head = completion_entry[completion_read];

    always_ff @(posedge clk) begin
        if (!reset_n)
            ready <= 1'b0;
        else
            ready <= started & ((completion_count + {2'd0, check_pass} - {2'd0, completion_pop} + {2'd0, pin_valid}) <= 3'd2);
    end

    assign drv_cq_ready = ready & east_reset_n;

    always_ff @(posedge clk) begin
        if (!reset_n)
            completion_dropped <= 1'b0;
        else
            completion_dropped <= check_valid & !check_in_flight;
    end

    // local errors
    logic [11:0] error_entry [ERROR_DEPTH];
    logic [3:0]  error_count;
    logic [2:0]  error_write;
    logic [2:0]  error_read;
    logic        error_push;
    logic        error_pop;

    assign error_push = result_valid & (result_error != ERROR_NONE);

    always_ff @(posedge clk) begin
        if (error_push)
            error_entry[error_write] <= {result_tag, result_error};
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            error_count <= 4'd0;
            error_write <= 3'd0;
            error_read <= 3'd0;
        end else begin
            error_count <= error_count + {3'd0, error_push} - {3'd0, error_pop};
            error_write <= error_write + {2'd0, error_push};
            error_read <= error_read + {2'd0, error_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            error_credit_result <= 1'b0;
            error_credit_pop <= 1'b0;
            local_error <= 1'b0;
        end else begin
            error_credit_result <= result_valid & (result_error == ERROR_NONE);
            error_credit_pop <= error_pop;
            local_error <= error_push;
        end
    end

    // merge, one context read in each odd cycle with room for its response
    // A waiting local error always takes the read, because reads come at the issue rate and
    // any other share lets the local error queue fill and stop issue. Drive completions wait
    // at the drive instead.
    logic       response_room;
    logic       read_pending;
    logic [1:0] response_count;
    logic       completion_ready_to_read;
    logic       error_ready_to_read;
    logic       take_error;

    assign response_room = ({1'b0, response_count} + {2'd0, read_pending}) <= 3'd1;
    assign completion_ready_to_read = (completion_count != unreleased_count);
    assign error_ready_to_read = (error_count != 4'd0);
    assign take_error = error_ready_to_read;
    assign read_valid = odd_cycle & response_room & (completion_ready_to_read | error_ready_to_read);
    assign read_tag = take_error ? error_entry[error_read][11:4] : completion_head[COMPLETION_BITS-1 -: 8];
    assign error_pop = read_valid & take_error;
    assign completion_pop = read_valid & !take_error;

    // source of the read in flight
    logic        source_error;
    logic [3:0]  source_code;
    logic [7:0]  source_tag;
    logic [63:0] source_dwords;
    logic [14:0] source_status;

    always_ff @(posedge clk) begin
        if (!reset_n)
            read_pending <= 1'b0;
        else
            read_pending <= read_valid;
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            source_error <= take_error;
            source_code <= error_entry[error_read][3:0];
            source_tag <= read_tag;
            source_dwords <= completion_head[COMPLETION_BITS-9 -: 64];
            source_status <= completion_head[14:0];
        end
    end

    // status of a local error
    logic [2:0] error_type;
    logic [7:0] error_status_code;
    always_comb begin
        case (source_code)
            ERROR_LENGTH: {error_type, error_status_code} = {3'd0, 8'h02};
            ERROR_QUEUE: {error_type, error_status_code} = {3'd1, 8'h01};
            ERROR_NAMESPACE: {error_type, error_status_code} = {3'd0, 8'h0B};
            ERROR_OPCODE: {error_type, error_status_code} = {3'd0, 8'h01};
            ERROR_LBA: {error_type, error_status_code} = {3'd0, 8'h80};
            ERROR_ZONE_RANGE: {error_type, error_status_code} = {3'd0, 8'h80};
            ERROR_FIELD: {error_type, error_status_code} = {3'd0, 8'h02};
            ERROR_ZONE_OFFLINE: {error_type, error_status_code} = {3'd1, 8'hBB};
            ERROR_ZONE_READ_ONLY: {error_type, error_status_code} = {3'd1, 8'hBA};
            ERROR_ZONE_FULL: {error_type, error_status_code} = {3'd1, 8'hB9};
            ERROR_ZONE_INVALID_WRITE: {error_type, error_status_code} = {3'd1, 8'hBC};
            ERROR_ZONE_BOUNDARY: {error_type, error_status_code} = {3'd1, 8'hB8};
            default: {error_type, error_status_code} = {3'd1, 8'hBF};
        endcase
    end

    // response assembly from the context words
    localparam int RESPONSE_BITS = 8 + 64 + 8 + 16 + 15;

    logic [63:0]              response_dwords;
    logic [14:0]              response_status;
    logic [RESPONSE_BITS-1:0] arrival_response;
    logic                     append;

    assign append = (read_word0[26:24] == CLASS_APPEND);
    assign response_dwords = source_error ? 64'd0 : (append ? {16'd0, read_word1[47:0]} : source_dwords);
    assign response_status = source_error ? {1'b1, 3'd0, error_type, error_status_code} : source_status;
    assign arrival_response = {source_tag, response_dwords, read_word0[7:0], read_word0[23:8], response_status};

    // response slots: the port register and one more
    logic [RESPONSE_BITS-1:0] port_response;
    logic [RESPONSE_BITS-1:0] hold_response;
    logic                     port_valid;
    logic                     depart;

    // fab_rsp_tready reaches the port register's select through this one gate, because the next response must be in place at the edge that takes this one
    assign depart = port_valid & fab_rsp_tready;

    logic [RESPONSE_BITS-1:0] port_next;
    logic                     port_load;
    assign port_next = (response_count == 2'd2) ? hold_response : arrival_response;
    assign port_load = depart | ((response_count == 2'd0) & read_pending);

    always_ff @(posedge clk) begin
        if (port_load) begin
            port_response[RESPONSE_BITS-1:39] <= port_next[RESPONSE_BITS-1:39];
            port_response[30:0] <= port_next[30:0];
        end
    end

    // the header is known from reset
    always_ff @(posedge clk) begin
        if (!reset_n)
            port_response[38:31] <= 8'd0;
        else if (port_load)
            port_response[38:31] <= port_next[38:31];
    end

    logic hold_clk;
    logic hold_load;
    assign hold_load = read_pending & (((response_count == 2'd1) & !depart) | ((response_count == 2'd2) & depart));

    clock_gate u_gate_hold (
        .clk(clk),
        .enable(hold_load),
        .scan_en(scan_en),
        .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_response <= arrival_response;
    end

    logic [1:0] response_count_next;
    assign response_count_next = response_count - {1'b0, depart} + {1'b0, read_pending};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            response_count <= 2'd0;
            port_valid <= 1'b0;
            tag_free_valid <= 1'b0;
            response_sent <= 1'b0;
        end else begin
            response_count <= response_count_next;
            port_valid <= (response_count_next != 2'd0);
            tag_free_valid <= depart;
            response_sent <= depart;
        end
    end

    always_ff @(posedge clk) begin
        tag_free <= port_response[RESPONSE_BITS-1 -: 8];
    end

    // response capsule, completion in the low 128 bits
    logic [7:0]  port_queue;
    logic [15:0] port_cid;
    assign port_queue = port_response[38:31];
    assign port_cid = port_response[30:15];

    assign fab_rsp_tdata = {128'd0, port_response[14:0], 1'b0, port_cid, 8'd0, port_queue, 16'd0, port_response[102:39]};
    assign fab_rsp_tuser = {20'd0, 4'd2, port_queue};
    assign fab_rsp_tlast = 1'b1;
    assign fab_rsp_tvalid = port_valid & west_reset_n;

endmodule
