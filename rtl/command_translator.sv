module command_translator
    import antbird_nvb_pkg::*;
(
    input  logic              clk,
    input  logic              reset_n,
    input  logic              scan_en,

    // configuration
    input  logic [4:0]        zone_shift,
    input  logic [7:0][31:0]  namespace_local_nsid,
    input  logic [7:0]        namespace_zoned,
    input  logic [7:0][7:0]   namespace_queue,
    input  logic [63:0]       queue_valid,
    input  logic [63:0][7:0]  queue_drive,

    // issue from the parser
    input  logic              issue,
    input  logic              issue_zone,
    input  logic              q_error_length,
    input  logic [7:0]        q_fabric_queue,
    input  logic [2:0]        q_class,
    input  logic [48:0]       q_last_lba,
    input  logic [9:0]        q_zone,
    input  logic [27:0]       q_offset,
    input  logic              q_lba_high,
    input  logic              q_zone_over_index,
    input  logic              q_not_zone_start,
    input  logic              q_action_invalid,
    input  logic [7:0]        q_namespace_match,
    input  logic [255:0]      q_beat0,
    input  logic [255:0]      q_beat1,

    // tag pool
    input  logic              tag_free_valid,
    input  logic [7:0]        tag_free,
    output logic              tag_available,
    output logic [8:0]        tags_in_flight,
    output logic              select_all_walk,

    // translated command
    output logic              command_valid,
    output logic              zone_slot,
    output logic [7:0]        command_tag,
    output logic [2:0]        command_class,
    output logic              command_zoned,
    output logic [2:0]        command_namespace,
    output logic [3:0]        command_error,
    output logic [47:0]       command_first_lba,
    output logic [47:0]       command_last_lba,
    output logic [15:0]       command_block_count,
    output logic [9:0]        command_zone,
    output logic [27:0]       command_offset,
    output logic [2:0]        command_action,
    output logic              command_select_all,
    output logic [63:0]       context_word0,

    // rewritten beats east to the staging ring
    output logic              bus_valid,
    output logic              bus_second,
    output logic [255:0]      bus_data
);

    // capsule fields
    logic [7:0]  opcode;
    logic [15:0] host_cid;
    logic        select_all;
    assign opcode = q_beat0[7:0];
    assign host_cid = q_beat0[31:16];
    assign select_all = q_beat1[168];

    // queue map
    logic       queue_error;
    logic [7:0] mapped_queue;
    assign queue_error = (q_fabric_queue[7:6] != 2'd0) | !queue_valid[q_fabric_queue[5:0]];
    assign mapped_queue = queue_drive[q_fabric_queue[5:0]];

    // namespace map, lowest matching entry
    logic [7:0] namespace_match;
    logic [2:0] namespace_index;
    logic       namespace_error;
    assign namespace_match = q_namespace_match;

    always_comb begin
        namespace_index = 3'd0;
        for (int entry = 7; entry >= 0; entry--)
            if (namespace_match[entry])
                namespace_index = 3'(entry);
    end

    assign namespace_error = (namespace_match == 8'd0);

    logic zoned;
    assign zoned = namespace_zoned[namespace_index];

    // checks in the order of the error table
    logic is_read;
    logic is_write;
    logic is_append;
    logic is_manage;
    logic zone_command;
    logic [48:0] zone_high_mask;
    logic last_over_zones;
    assign is_read = (q_class == CLASS_READ);
    assign is_write = (q_class == CLASS_WRITE);
    assign is_append = (q_class == CLASS_APPEND);
    assign is_manage = (q_class == CLASS_MANAGE);
    assign zone_command = is_append | (is_manage & !select_all);

    // registered, since ZONE_SHIFT is static and comes from across the strip
    always_ff @(posedge clk) begin
        for (int bit_index = 0; bit_index < 49; bit_index++)
            zone_high_mask[bit_index] <= (bit_index >= (32'(zone_shift) + 10));
    end

    assign last_over_zones = ((q_last_lba & zone_high_mask) != 49'd0);

    logic opcode_error;
    logic lba_error;
    logic zone_range_error;
    logic field_error;
    assign opcode_error = (is_append | is_manage) & !zoned;
    assign lba_error = ((is_read | is_write | is_append) & q_lba_high) | ((is_read | is_write) & q_last_lba[48]);
    assign zone_range_error = zoned & ((((is_read | is_write) & last_over_zones)) | (zone_command & q_zone_over_index));
    assign field_error = (zone_command & q_not_zone_start) | (is_manage & q_action_invalid);

    logic [3:0] error;
    always_comb begin
        if (q_error_length)
            error = ERROR_LENGTH;
        else if (queue_error)
            error = ERROR_QUEUE;
        else if (namespace_error)
            error = ERROR_NAMESPACE;
        else if (opcode_error)
            error = ERROR_OPCODE;
        else if (lba_error)
            error = ERROR_LBA;
        else if (zone_range_error)
            error = ERROR_ZONE_RANGE;
        else if (field_error)
            error = ERROR_FIELD;
        else
            error = ERROR_NONE;
    end

    // drive queue, the namespace's own for zone-ordered classes
    logic [7:0] drive_queue;
    assign drive_queue = (zoned & (is_write | is_append | is_manage)) ? namespace_queue[namespace_index] : mapped_queue;

    // tag pool
    logic [255:0] tag_free_map;
    logic [7:0]   tag_candidate;
    logic         candidate_found;

    // lowest free tag, found by a tree of pairwise selects
    logic       tree_found [9][256];
    logic [7:0] tree_index [9][256];
    always_comb begin
        for (int level = 0; level < 9; level++) begin
            for (int node = 0; node < 256; node++) begin
                tree_found[level][node] = 1'b0;
                tree_index[level][node] = 8'd0;
            end
        end
        for (int node = 0; node < 256; node++)
            tree_found[0][node] = tag_free_map[node];
        for (int level = 1; level < 9; level++) begin
            for (int node = 0; node < (256 >> level); node++) begin
                tree_found[level][node] = tree_found[level-1][2*node] | tree_found[level-1][2*node+1];
                tree_index[level][node] = tree_found[level-1][2*node] ? tree_index[level-1][2*node] : (tree_index[level-1][2*node+1] | 8'(1 << (level - 1)));
            end
        end
    end

    assign tag_candidate = tree_index[8][0];
    assign candidate_found = tree_found[8][0];

    logic [7:0] next_tag;
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            next_tag <= 8'd0;
            tag_available <= 1'b0;
        end else begin
            next_tag <= tag_candidate;
            tag_available <= candidate_found & !issue;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tag_free_map <= '1;
        end else begin
            for (int tag = 0; tag < 256; tag++) begin
                if (issue && next_tag == 8'(tag))
                    tag_free_map[tag] <= 1'b0;
                else if (tag_free_valid && tag_free == 8'(tag))
                    tag_free_map[tag] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            tags_in_flight <= 9'd0;
        else
            tags_in_flight <= tags_in_flight + {8'd0, issue} - {8'd0, tag_free_valid};
    end

    // translated command register
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            command_valid <= 1'b0;
            zone_slot <= 1'b0;
        end else begin
            command_valid <= issue;
            zone_slot <= issue_zone;
        end
    end

    logic command_clk;
    clock_gate u_gate_command (
        .clk(clk),
        .enable(issue),
        .scan_en(scan_en),
        .gated_clk(command_clk)
    );

    always_ff @(posedge command_clk) begin
        command_tag <= next_tag;
        command_class <= q_class;
        command_zoned <= zoned;
        command_namespace <= namespace_index;
        command_error <= error;
        command_first_lba <= q_beat1[111:64];
        command_last_lba <= q_last_lba[47:0];
        command_block_count <= q_beat1[143:128];
        command_zone <= q_zone;
        command_offset <= q_offset;
        command_action <= q_beat1[162:160];
        command_select_all <= select_all;
        context_word0 <= {37'd0, q_class, host_cid, q_fabric_queue};
    end

    logic is_manage_walk;
    assign select_all_walk = command_valid & is_manage_walk;

    always_ff @(posedge command_clk) begin
        is_manage_walk <= is_manage & select_all & (error == ERROR_NONE);
    end

    // The drive queue rides in CID bits 15:8 of the staged beat 0, which the entry sends as zero, and is taken out at read-out.
    logic [255:0] rewritten_beat0;
    always_comb begin
        rewritten_beat0 = q_beat0;
        rewritten_beat0[7:0] = is_append ? OPCODE_WRITE : opcode;
        rewritten_beat0[23:16] = next_tag;
        rewritten_beat0[31:24] = drive_queue;
        rewritten_beat0[63:32] = namespace_local_nsid[namespace_index];
    end

    // Beat 1 follows the issue by one cycle and never meets the next issue, so the data
    // select needs only the registered bus state.
    logic bus_clk;
    logic bus_load;
    logic bus_second_next;
    assign bus_second_next = bus_valid & !bus_second;
    assign bus_load = issue | bus_second_next;

    clock_gate u_gate_bus (
        .clk(clk),
        .enable(bus_load),
        .scan_en(scan_en),
        .gated_clk(bus_clk)
    );

    logic [255:0] beat1_hold;
    always_ff @(posedge command_clk) begin
        beat1_hold <= q_beat1;
    end

    always_ff @(posedge bus_clk) begin
        bus_data <= bus_second_next ? beat1_hold : rewritten_beat0;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            bus_valid <= 1'b0;
            bus_second <= 1'b0;
        end else begin
            bus_valid <= bus_load;
            bus_second <= bus_second_next;
        end
    end

endmodule
