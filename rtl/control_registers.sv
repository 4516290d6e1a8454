module control_registers
    import antbird_nvb_pkg::*;
(
    input  logic              clk,
    input  logic              reset_n,
    input  logic              scan_en,

    // register access from the apb bridge
    input  logic              access_valid,
    input  logic              access_write,
    input  logic [9:0]        access_address,
    input  logic [31:0]       access_write_data,
    input  logic [3:0]        access_strobe,
    output logic              access_done,
    output logic [31:0]       access_read_data,
    output logic              access_error,
    output logic              core_available,

    // configuration
    output logic              enable,
    output logic [4:0]        zone_shift,
    output logic [7:0][31:0]  namespace_fabric_nsid,
    output logic [7:0][31:0]  namespace_local_nsid,
    output logic [7:0]        namespace_valid,
    output logic [7:0]        namespace_zoned,
    output logic [7:0][7:0]   namespace_queue,
    output logic [63:0]       queue_valid,
    output logic [63:0][7:0]  queue_drive,

    // zone table access through the serializer
    output logic              zone_request,
    input  logic              zone_grant,
    output logic              zone_access_write,
    output logic [9:0]        zone_access_index,
    output logic [27:0]       zone_access_pointer,
    output logic [27:0]       zone_access_capacity,
    output logic [2:0]        zone_access_state,
    input  logic              zone_access_done,
    input  logic [27:0]       zone_read_pointer,
    input  logic [27:0]       zone_read_capacity,
    input  logic [2:0]        zone_read_state,

    // status
    input  logic              walk_active,
    input  logic [8:0]        tags_in_flight,
    input  logic [5:0]        window_count,

    // counter events
    input  logic              capsule_received,
    input  logic              command_forwarded,
    input  logic              response_sent,
    input  logic              local_error,
    input  logic              capsule_discarded,
    input  logic              completion_dropped,
    input  logic              overflow_event,
    input  logic              stall_event
);

    localparam logic [31:0] BLOCK_ID = 32'h4E564231;

    // The hold registers of the bridge are stable from the request until the acknowledge, so an access is decoded and applied in the cycle of access_valid.
    logic        request_write;
    logic [9:0]  request_address;
    logic [31:0] request_data;
    logic [3:0]  request_strobe;
    assign request_write = access_write;
    assign request_address = access_address;
    assign request_data = access_write_data;
    assign request_strobe = access_strobe;

    logic [31:0] strobe_mask;
    assign strobe_mask = {{8{request_strobe[3]}}, {8{request_strobe[2]}}, {8{request_strobe[1]}}, {8{request_strobe[0]}}};

    // address decode
    logic       misc_register;
    logic       namespace_register;
    logic       queue_register;
    logic       counter_register;
    logic [2:0] namespace_entry;
    logic [1:0] namespace_field;
    logic [5:0] queue_entry;
    logic [2:0] counter_entry;
    logic       counter_high;

    assign misc_register = (request_address < 10'd9);
    assign namespace_register = (request_address[9:5] == 5'b00010) & (request_address[1:0] != 2'd3);
    assign queue_register = (request_address[9:6] == 4'b0010);
    assign counter_register = (request_address[9:4] == 6'b001100);
    assign namespace_entry = request_address[4:2];
    assign namespace_field = request_address[1:0];
    assign queue_entry = request_address[5:0];
    assign counter_entry = request_address[3:1];
    assign counter_high = request_address[0];

    logic address_valid;
    logic read_only;
    logic zone_command_write;
    logic zone_shift_bad;
    logic [31:0] written;
    logic [31:0] zone_command_value;
    logic write_cycle;

    assign address_valid = misc_register | namespace_register | queue_register | counter_register;
    assign read_only = counter_register | (misc_register & (request_address == 10'd0 || request_address == 10'd3));
    assign written = request_data & strobe_mask;
    assign zone_command_value = written;
    assign zone_command_write = request_write & (request_address == 10'd8) & (zone_command_value == 32'd1 || zone_command_value == 32'd2);
    assign zone_shift_bad = request_write & (request_address == 10'd2) & request_strobe[0] & ((request_data[4:0] < 5'd12) | (request_data[4:0] > 5'd27));
    assign write_cycle = access_valid & request_write & address_valid & !read_only & core_available;

    logic decode_error;
    assign decode_error = !address_valid | (request_write & read_only) | zone_shift_bad | (request_write & (request_address == 10'd8) & !zone_command_write);

    // configuration, written only by apb
    logic config_clk;
    clock_gate u_gate_config (
        .clk(clk),
        .enable(write_cycle | !reset_n),
        .scan_en(scan_en),
        .gated_clk(config_clk)
    );

    function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value, input logic [31:0] mask);
        return (old_value & ~mask) | (new_value & mask);
    endfunction

    logic [9:0]  zone_index;
    logic [27:0] zone_pointer;
    logic [27:0] zone_capacity;
    logic [2:0]  zone_state;

    always_ff @(posedge config_clk) begin
        if (!reset_n) begin
            enable <= 1'b0;
            zone_shift <= 5'd16;
            namespace_fabric_nsid <= '0;
            namespace_local_nsid <= '0;
            namespace_valid <= '0;
            namespace_zoned <= '0;
            namespace_queue <= '0;
            queue_valid <= '0;
            queue_drive <= '0;
        end else begin
            if (misc_register & request_address == 10'd1 & request_strobe[0])
                enable <= request_data[0];
            if (misc_register & request_address == 10'd2 & !zone_shift_bad & request_strobe[0])
                zone_shift <= request_data[4:0];
            if (namespace_register & namespace_field == 2'd0)
                namespace_fabric_nsid[namespace_entry] <= merge(namespace_fabric_nsid[namespace_entry], request_data, strobe_mask);
            if (namespace_register & namespace_field == 2'd1)
                namespace_local_nsid[namespace_entry] <= merge(namespace_local_nsid[namespace_entry], request_data, strobe_mask);
            if (namespace_register & namespace_field == 2'd2 & request_strobe[0]) begin
                namespace_valid[namespace_entry] <= request_data[0];
                namespace_zoned[namespace_entry] <= request_data[1];
            end
            if (namespace_register & namespace_field == 2'd2 & request_strobe[1])
                namespace_queue[namespace_entry] <= request_data[15:8];
            if (queue_register & request_strobe[0])
                queue_drive[queue_entry] <= request_data[7:0];
            if (queue_register & request_strobe[3])
                queue_valid[queue_entry] <= request_data[31];
        end
    end

    // Every access that reaches the core during a walk is refused and changes nothing. A
    // zone access still waiting for its slot when a walk starts is refused as well, since
    // its slot would come only after the walk, and the apb side waits for this answer.
    logic zone_start;
    logic zone_cancel;
    assign zone_start = access_valid & zone_command_write & core_available;
    assign zone_cancel = zone_request & !zone_grant & !core_available;

    // zone registers, also loaded by a zone read
    logic zone_read_load;
    assign zone_read_load = zone_access_done & !zone_access_write;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            zone_index <= 10'd0;
            zone_pointer <= 28'd0;
            zone_capacity <= 28'd0;
            zone_state <= 3'd0;
        end else if (zone_read_load) begin
            zone_pointer <= zone_read_pointer;
            zone_capacity <= zone_read_capacity;
            zone_state <= zone_read_state;
        end else if (write_cycle) begin
            if (request_address == 10'd4)
                zone_index <= 10'(merge({22'd0, zone_index}, request_data, strobe_mask));
            if (request_address == 10'd5)
                zone_pointer <= 28'(merge({4'd0, zone_pointer}, request_data, strobe_mask));
            if (request_address == 10'd6)
                zone_capacity <= 28'(merge({4'd0, zone_capacity}, request_data, strobe_mask));
            if (request_address == 10'd7 & request_strobe[0])
                zone_state <= request_data[2:0];
        end
    end

    assign zone_access_index = zone_index;
    assign zone_access_pointer = zone_pointer;
    assign zone_access_capacity = zone_capacity;
    assign zone_access_state = zone_state;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            zone_request <= 1'b0;
            zone_access_write <= 1'b0;
        end else if (zone_grant | zone_cancel) begin
            zone_request <= 1'b0;
        end else if (zone_start) begin
            zone_request <= 1'b1;
            zone_access_write <= (zone_command_value == 32'd2);
        end
    end

    // counters
    // Each counter counts in three 16-bit parts. A part takes its carry from registered
    // flags that the parts below it are all ones, so that no carry runs the whole 48 bits
    // in one cycle.
    logic [7:0]  counter_event;
    logic [47:0] counter [8];
    // Packed, because Yosys widens an unpacked array of this size as a memory and its
    // flops then carry names of other entries.
    logic [7:0][1:0] counter_ones;
    logic [15:0] counter_shadow [8];

    always_ff @(posedge clk) begin
        if (!reset_n)
            counter_event <= 8'd0;
        else
            counter_event <= {stall_event, overflow_event, completion_dropped, capsule_discarded, local_error, response_sent, command_forwarded, capsule_received};
    end

    logic counter_low_read;
    assign counter_low_read = access_valid & !request_write & counter_register & !counter_high & core_available;

    always_ff @(posedge clk) begin
        for (int index = 0; index < 8; index++) begin
            if (!reset_n) begin
                counter[index] <= 48'd0;
                counter_ones[index] <= 2'd0;
            end else if (counter_event[index]) begin
                counter[index][15:0] <= counter[index][15:0] + 16'd1;
                counter[index][31:16] <= counter[index][31:16] + {15'd0, counter_ones[index][0]};
                counter[index][47:32] <= counter[index][47:32] + {15'd0, &counter_ones[index]};
                counter_ones[index][0] <= (counter[index][15:0] == 16'hfffe);
                counter_ones[index][1] <= (counter_ones[index][0] & (counter[index][31:16] == 16'hfffe)) | (!counter_ones[index][0] & (counter[index][31:16] == 16'hffff));
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int index = 0; index < 8; index++) begin
            if (!reset_n)
                counter_shadow[index] <= 16'd0;
            else if (counter_low_read && counter_entry == 3'(index))
                counter_shadow[index] <= counter[index][47:32];
        end
    end

    // read data, by group and then by register
    logic [31:0] misc_read;
    logic [31:0] namespace_read;
    logic [31:0] queue_read;
    logic [31:0] counter_read;

    always_comb begin
        case (request_address[3:0])
            4'd0: misc_read = BLOCK_ID;
            4'd1: misc_read = {31'd0, enable};
            4'd2: misc_read = {27'd0, zone_shift};
            4'd3: misc_read = {2'd0, window_count, 7'd0, tags_in_flight, 7'd0, walk_active};
            4'd4: misc_read = {22'd0, zone_index};
            4'd5: misc_read = {4'd0, zone_pointer};
            4'd6: misc_read = {4'd0, zone_capacity};
            4'd7: misc_read = {29'd0, zone_state};
            default: misc_read = 32'd0;
        endcase
    end

    always_comb begin
        case (namespace_field)
            2'd0: namespace_read = namespace_fabric_nsid[namespace_entry];
            2'd1: namespace_read = namespace_local_nsid[namespace_entry];
            default: namespace_read = {16'd0, namespace_queue[namespace_entry], 6'd0, namespace_zoned[namespace_entry], namespace_valid[namespace_entry]};
        endcase
    end

    assign queue_read = {queue_valid[queue_entry], 23'd0, queue_drive[queue_entry]};
    assign counter_read = counter_high ? {16'd0, counter_shadow[counter_entry]} : counter[counter_entry][31:0];

    logic [31:0] group_read;
    logic        group_error;

    always_ff @(posedge clk) begin
        if (access_valid) begin
            group_error <= decode_error | !core_available;
            if (request_write | decode_error | !core_available)
                group_read <= 32'd0;
            else if (misc_register)
                group_read <= misc_read;
            else if (namespace_register)
                group_read <= namespace_read;
            else if (queue_register)
                group_read <= queue_read;
            else
                group_read <= counter_read;
        end else if (zone_cancel) begin
            group_error <= 1'b1;
        end
    end

    logic zone_waiting;
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            zone_waiting <= 1'b0;
            access_done <= 1'b0;
        end else begin
            zone_waiting <= (zone_waiting & !zone_access_done & !zone_cancel) | zone_start;
            access_done <= (access_valid & !zone_start) | (zone_waiting & (zone_access_done | zone_cancel));
        end
    end

    assign access_read_data = group_read;
    assign access_error = group_error;

    always_ff @(posedge clk) begin
        if (!reset_n)
            core_available <= 1'b0;
        else
            core_available <= !walk_active;
    end

endmodule
