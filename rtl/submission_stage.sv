module submission_stage (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         port_reset_n,
    input  logic         scan_en,
    input  logic         odd_cycle,

    // rewritten beats from the translator
    input  logic         bus_valid,
    input  logic         bus_second,
    input  logic [255:0] bus_data,

    // release from the tracker
    input  logic         release_valid,
    input  logic         release_drop,
    input  logic         release_append,
    input  logic [47:0]  release_lba,
    output logic         release_ready,

    // submission stream
    output logic [255:0] drv_sq_data,
    output logic [7:0]   drv_sq_queue,
    output logic         drv_sq_last,
    output logic         drv_sq_valid,
    input  logic         drv_sq_ready,

    // entry sent, for the completion tag check
    output logic         sent_valid,
    output logic [7:0]   sent_tag
);

    // beats after crossing the strip
    logic         input_valid;
    logic         input_second;
    logic [255:0] input_data;
    logic         input_clk;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            input_valid <= 1'b0;
            input_second <= 1'b0;
        end else begin
            input_valid <= bus_valid;
            input_second <= bus_second;
        end
    end

    clock_gate u_gate_input (
        .clk(clk),
        .enable(bus_valid),
        .scan_en(scan_en),
        .gated_clk(input_clk)
    );

    always_ff @(posedge input_clk) begin
        input_data <= bus_data;
    end

    // staging ring, beat 0 written in odd cycles and beat 1 in even cycles
    logic [5:0] write_pointer;
    logic [5:0] read_pointer;

    always_ff @(posedge clk) begin
        if (!reset_n)
            write_pointer <= 6'd0;
        else if (input_valid & input_second)
            write_pointer <= write_pointer + 6'd1;
    end

    // released entries
    logic [1:0]  release_count;
    logic        queued_drop [2];
    logic        queued_append [2];
    logic [47:0] queued_lba [2];

    logic        head_valid;
    logic        head_drop;
    logic        head_append;
    logic [47:0] head_lba;

    assign head_valid = (release_count != 2'd0) | release_valid;
    assign head_drop = (release_count != 2'd0) ? queued_drop[0] : release_drop;
    assign head_append = (release_count != 2'd0) ? queued_append[0] : release_append;
    assign head_lba = (release_count != 2'd0) ? queued_lba[0] : release_lba;

    // output slots: the port register and two more
    logic [1:0] output_count;
    logic       arrival_valid;
    logic       arrival_second;
    logic       second_pending;
    logic       room;
    logic       read_first;
    logic       read_second;
    logic       pop;

    assign room = ({1'b0, output_count} + {2'd0, arrival_valid}) <= 3'd2;
    assign read_first = head_valid & !head_drop & !second_pending & !odd_cycle & room;
    assign read_second = head_valid & second_pending & odd_cycle & room;
    assign pop = (head_valid & head_drop) | read_second;

    always_ff @(posedge clk) begin
        if (!reset_n)
            second_pending <= 1'b0;
        else
            second_pending <= (second_pending & !read_second) | read_first;
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            read_pointer <= 6'd0;
        else if (pop)
            read_pointer <= read_pointer + 6'd1;
    end

    logic push;
    logic [1:0] release_count_next;
    assign push = release_valid & !((release_count == 2'd0) & pop);
    assign release_count_next = release_count + {1'b0, push} - {1'b0, pop & (release_count != 2'd0)};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            release_count <= 2'd0;
            release_ready <= 1'b0;
        end else begin
            release_count <= release_count_next;
            release_ready <= (release_count_next <= 2'd1);
        end
    end

    logic queue_shift;
    assign queue_shift = pop & (release_count != 2'd0);

    always_ff @(posedge clk) begin
        if (queue_shift | (push & release_count_next == 2'd1)) begin
            queued_drop[0] <= (queue_shift & release_count == 2'd2) ? queued_drop[1] : release_drop;
            queued_append[0] <= (queue_shift & release_count == 2'd2) ? queued_append[1] : release_append;
            queued_lba[0] <= (queue_shift & release_count == 2'd2) ? queued_lba[1] : release_lba;
        end
        if (push & release_count_next == 2'd2) begin
            queued_drop[1] <= release_drop;
            queued_append[1] <= release_append;
            queued_lba[1] <= release_lba;
        end
    end

    logic [255:0] beat0_read;
    logic [255:0] beat1_read;

    sram_64x256 u_beat0_ram (
        .clk(clk),
        .enable((input_valid & !input_second) | read_first),
        .write(input_valid & !input_second),
        .address((input_valid & !input_second) ? write_pointer : read_pointer),
        .write_data(input_data),
        .read_data(beat0_read)
    );

    sram_64x256 u_beat1_ram (
        .clk(clk),
        .enable((input_valid & input_second) | read_second),
        .write(input_valid & input_second),
        .address((input_valid & input_second) ? write_pointer : read_pointer),
        .write_data(input_data),
        .read_data(beat1_read)
    );

    // patch at read-out
    logic        arrival_append;
    logic [47:0] arrival_lba;
    logic [7:0]  entry_queue;
    logic [7:0]  entry_tag;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            arrival_valid <= 1'b0;
            arrival_second <= 1'b0;
        end else begin
            arrival_valid <= read_first | read_second;
            arrival_second <= read_second;
        end
    end

    always_ff @(posedge clk) begin
        if (read_second) begin
            arrival_append <= head_append;
            arrival_lba <= head_lba;
        end
    end

    logic [255:0] arrival_data;
    logic [7:0]   arrival_queue;
    logic [7:0]   arrival_tag;
    always_comb begin
        if (arrival_second) begin
            arrival_data = beat1_read;
            if (arrival_append)
                arrival_data[127:64] = {16'd0, arrival_lba};
            arrival_queue = entry_queue;
            arrival_tag = entry_tag;
        end else begin
            arrival_data = beat0_read;
            arrival_data[31:24] = 8'd0;
            arrival_queue = beat0_read[31:24];
            arrival_tag = beat0_read[23:16];
        end
    end

    always_ff @(posedge clk) begin
        if (arrival_valid & !arrival_second) begin
            entry_queue <= beat0_read[31:24];
            entry_tag <= beat0_read[23:16];
        end
    end

    // output slots in arrival order, the port register first
    localparam int SLOT_BITS = 256 + 8 + 8 + 1;

    logic [SLOT_BITS-1:0] arrival_slot;
    logic [SLOT_BITS-1:0] port_slot;
    logic [SLOT_BITS-1:0] hold_first;
    logic [SLOT_BITS-1:0] hold_second;
    logic                 port_valid;
    logic                 depart;

    assign arrival_slot = {arrival_second, arrival_tag, arrival_queue, arrival_data};
    assign depart = port_valid & drv_sq_ready;

    // drv_sq_ready reaches the port register's select through this one gate, because the next beat must be in place at the edge that takes this one
    logic port_load;
    logic hold0_load;
    logic hold1_load;
    assign port_load = depart | ((output_count == 2'd0) & arrival_valid);
    assign hold0_load = arrival_valid & (((output_count == 2'd1) & !depart) | ((output_count == 2'd2) & depart)) | (depart & output_count == 2'd3);
    assign hold1_load = arrival_valid & (((output_count == 2'd2) & !depart) | ((output_count == 2'd3) & depart));

    logic [SLOT_BITS-1:0] port_next;
    assign port_next = (output_count >= 2'd2) ? hold_first : arrival_slot;

    always_ff @(posedge clk) begin
        if (port_load)
            port_slot[255:0] <= port_next[255:0];
    end

    // queue, tag and last known from reset
    always_ff @(posedge clk) begin
        if (!reset_n)
            port_slot[SLOT_BITS-1:256] <= '0;
        else if (port_load)
            port_slot[SLOT_BITS-1:256] <= port_next[SLOT_BITS-1:256];
    end

    logic hold0_clk;
    logic hold1_clk;

    clock_gate u_gate_hold0 (
        .clk(clk),
        .enable(hold0_load),
        .scan_en(scan_en),
        .gated_clk(hold0_clk)
    );

    clock_gate u_gate_hold1 (
        .clk(clk),
        .enable(hold1_load),
        .scan_en(scan_en),
        .gated_clk(hold1_clk)
    );

    // with three slots full the first hold register is loaded only by a departure
    always_ff @(posedge hold0_clk) begin
        hold_first <= (output_count == 2'd3) ? hold_second : arrival_slot;
    end

    always_ff @(posedge hold1_clk) begin
        hold_second <= arrival_slot;
    end

    logic [1:0] output_count_next;
    assign output_count_next = output_count - {1'b0, depart} + {1'b0, arrival_valid};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            output_count <= 2'd0;
            port_valid <= 1'b0;
        end else begin
            output_count <= output_count_next;
            port_valid <= (output_count_next != 2'd0);
        end
    end

    assign drv_sq_data = port_slot[255:0];
    assign drv_sq_queue = port_slot[263:256];
    assign drv_sq_last = port_slot[272];
    assign drv_sq_valid = port_valid & port_reset_n;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            sent_valid <= 1'b0;
        end else begin
            sent_valid <= depart & port_slot[272];
        end
    end

    always_ff @(posedge clk) begin
        sent_tag <= port_slot[271:264];
    end

endmodule
