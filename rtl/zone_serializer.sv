module zone_serializer
    import antbird_nvb_pkg::*;
(
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,

    // command in the translator register
    input  logic        command_valid,
    input  logic [7:0]  command_tag,
    input  logic [2:0]  command_class,
    input  logic        command_zoned,
    input  logic [2:0]  command_namespace,
    input  logic [3:0]  command_error,
    input  logic [47:0] command_first_lba,
    input  logic [47:0] command_last_lba,
    input  logic [15:0] command_block_count,
    input  logic [9:0]  command_zone,
    input  logic [27:0] command_offset,
    input  logic [2:0]  command_action,
    input  logic        command_select_all,
    input  logic        zone_slot,

    // apb zone access
    input  logic        zone_access_write,
    input  logic [9:0]  zone_access_index,
    input  logic [27:0] zone_access_pointer,
    input  logic [27:0] zone_access_capacity,
    input  logic [2:0]  zone_access_state,
    output logic        zone_access_done,
    output logic [27:0] zone_read_pointer,
    output logic [27:0] zone_read_capacity,
    output logic [2:0]  zone_read_state,

    output logic        walk_active,

    // result in s3
    output logic        result_valid,
    output logic [7:0]  result_tag,
    output logic [2:0]  result_class,
    output logic [2:0]  result_namespace,
    output logic [3:0]  result_error,
    output logic [47:0] result_first_lba,
    output logic [47:0] result_last_lba
);

    // bank word: state [58:56], capacity [55:28], pointer [27:0]
    typedef struct packed {
        logic [2:0]  state;
        logic [27:0] capacity;
        logic [27:0] pointer;
    } zone_entry_t;

    function automatic logic action_allowed(input logic [2:0] action, input logic [2:0] state);
        logic allowed;
        case (action)
            3'd1: allowed = (state == ZONE_OPEN) | (state == ZONE_CLOSED);
            3'd2: allowed = (state <= ZONE_FULL);
            3'd3: allowed = (state <= ZONE_CLOSED);
            3'd4: allowed = (state <= ZONE_FULL);
            3'd5: allowed = (state >= ZONE_READ_ONLY);
            default: allowed = 1'b0;
        endcase
        return allowed;
    endfunction

    // states that a Select All changes, one bit a state code
    function automatic logic [7:0] select_all_states(input logic [2:0] action);
        logic [7:0] states;
        states = 8'd0;
        case (action)
            3'd1: states[ZONE_OPEN] = 1'b1;
            3'd2: begin
                states[ZONE_OPEN] = 1'b1;
                states[ZONE_CLOSED] = 1'b1;
            end
            3'd3: states[ZONE_CLOSED] = 1'b1;
            3'd4: begin
                states[ZONE_OPEN] = 1'b1;
                states[ZONE_CLOSED] = 1'b1;
                states[ZONE_FULL] = 1'b1;
            end
            3'd5: states[ZONE_READ_ONLY] = 1'b1;
            default: states = 8'd0;
        endcase
        return states;
    endfunction

    // Capacity less the count (NLB + 1), bit 28 set when negative. The low 16 bits are
    // subtracted and their borrow selects the upper bits or their decrement, so that the
    // read candidate's carry runs 16 bits after the bank output.
    function automatic logic [28:0] capacity_less_count(input logic [27:0] capacity, input logic [15:0] block_count);
        logic [16:0] low;
        logic [12:0] upper;
        low = {1'b0, capacity[15:0]} + {1'b0, ~block_count};
        upper = low[16] ? {1'b0, capacity[27:16]} : ({1'b0, capacity[27:16]} - 13'd1);
        return {upper, low[15:0]};
    endfunction

    function automatic zone_entry_t apply_action(input zone_entry_t entry, input logic [2:0] action);
        zone_entry_t changed;
        changed = entry;
        case (action)
            3'd1: changed.state = ZONE_CLOSED;
            3'd2: begin
                changed.state = ZONE_FULL;
                changed.pointer = entry.capacity;
            end
            3'd3: changed.state = ZONE_OPEN;
            3'd4: begin
                changed.state = ZONE_EMPTY;
                changed.pointer = 28'd0;
            end
            3'd5: changed.state = ZONE_OFFLINE;
            default: changed = entry;
        endcase
        return changed;
    endfunction

    // bank ports
    logic [3:0]        bank_enable;
    logic [3:0]        bank_write;
    logic [3:0][7:0]   bank_address;
    logic [3:0][63:0]  bank_write_data;
    logic [3:0][63:0]  bank_read_data;
    zone_entry_t [3:0] bank_entry;

    sram_256x64 u_bank0_ram (
        .clk(clk),
        .enable(bank_enable[0]),
        .write(bank_write[0]),
        .address(bank_address[0]),
        .write_data(bank_write_data[0]),
        .read_data(bank_read_data[0])
    );

    sram_256x64 u_bank1_ram (
        .clk(clk),
        .enable(bank_enable[1]),
        .write(bank_write[1]),
        .address(bank_address[1]),
        .write_data(bank_write_data[1]),
        .read_data(bank_read_data[1])
    );

    sram_256x64 u_bank2_ram (
        .clk(clk),
        .enable(bank_enable[2]),
        .write(bank_write[2]),
        .address(bank_address[2]),
        .write_data(bank_write_data[2]),
        .read_data(bank_read_data[2])
    );

    sram_256x64 u_bank3_ram (
        .clk(clk),
        .enable(bank_enable[3]),
        .write(bank_write[3]),
        .address(bank_address[3]),
        .write_data(bank_write_data[3]),
        .read_data(bank_read_data[3])
    );

    always_comb begin
        for (int bank = 0; bank < 4; bank++)
            bank_entry[bank] = bank_read_data[bank][58:0];
    end

    // s0: bank read, translator register valid for this and the next period
    logic zone_command;
    logic select_all_command;
    logic bank_read;

    assign zone_command = command_valid & command_zoned & (command_error == ERROR_NONE) & ((command_class == CLASS_WRITE) | (command_class == CLASS_APPEND) | ((command_class == CLASS_MANAGE) & !command_select_all));
    assign select_all_command = command_valid & command_zoned & (command_error == ERROR_NONE) & (command_class == CLASS_MANAGE) & command_select_all;
    assign bank_read = zone_command | (zone_slot & !zone_access_write);

    logic [9:0] read_zone;
    assign read_zone = zone_slot ? zone_access_index : command_zone;

    logic s0_command;
    logic s0_bank;
    logic s0_pseudo;
    logic s0_walk;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            s0_command <= 1'b0;
            s0_bank <= 1'b0;
            s0_pseudo <= 1'b0;
            s0_walk <= 1'b0;
        end else begin
            s0_command <= command_valid;
            s0_bank <= zone_command | zone_slot;
            s0_pseudo <= zone_slot;
            s0_walk <= select_all_command;
        end
    end

    // s1: bank output registered, forward compare against the command ahead
    logic        s1_command;
    logic        s1_bank;
    logic        s1_pseudo;
    logic        s1_walk;
    logic        s2_command;
    logic        s2_bank;
    logic        s2_pseudo;
    zone_entry_t s2_entry;

    // The zone read at edge 4 is registered with it, so that the bank select of the read
    // data comes from a local flop.
    logic [9:0]  s0_zone;
    zone_entry_t s0_entry;

    always_ff @(posedge clk) begin
        s0_zone <= read_zone;
    end

    assign s0_entry = bank_entry[s0_zone[1:0]];

    logic        s1_forward;
    zone_entry_t s1_entry;
    logic [28:0] s1_limit_forward;
    logic [28:0] s1_limit_read;
    logic [7:0]  s1_tag;
    logic [2:0]  s1_class;
    logic [2:0]  s1_namespace;
    logic [3:0]  s1_error;
    logic [47:0] s1_first_lba;
    logic [19:0] s1_first_upper;
    logic [47:0] s1_last_lba;
    logic [19:0] s1_last_upper;
    logic [15:0] s1_block_count;
    logic [16:0] s1_count;
    logic [9:0]  s1_zone;
    logic [27:0] s1_offset;
    logic [2:0]  s1_action;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            s1_command <= 1'b0;
            s1_bank <= 1'b0;
            s1_pseudo <= 1'b0;
            s1_walk <= 1'b0;
        end else begin
            s1_command <= s0_command;
            s1_bank <= s0_bank;
            s1_pseudo <= s0_pseudo;
            s1_walk <= s0_walk;
        end
    end

    logic stage1_clk;
    clock_gate u_gate_stage1 (
        .clk(clk),
        .enable(s0_command | s0_pseudo),
        .scan_en(scan_en),
        .gated_clk(stage1_clk)
    );

    // The forward select drives every bit of the entry, so it is registered four times,
    // for the checks, the entry, the moved pointer and the pointer before the move.
    logic s0_forward;
    logic s1_forward_entry;
    logic s1_forward_next;
    logic s1_forward_pointer;
    assign s0_forward = s0_bank & s2_bank & (s0_zone == s1_zone);

    (* keep *) always_ff @(posedge stage1_clk) begin
        s1_forward <= s0_forward;
        s1_forward_entry <= s0_forward;
        s1_forward_next <= s0_forward;
        s1_forward_pointer <= s0_forward;
    end

    // The capacity less the count is taken here for both candidates, so that S2 compares
    // the pointer against it beside the add instead of after it.
    always_ff @(posedge stage1_clk) begin
        s1_entry <= s0_entry;
        s1_limit_forward <= capacity_less_count(s2_entry.capacity, command_block_count);
        s1_limit_read <= capacity_less_count(s0_entry.capacity, command_block_count);
        s1_tag <= command_tag;
        s1_class <= command_class;
        s1_namespace <= command_namespace;
        s1_error <= s0_pseudo ? ERROR_NONE : command_error;
        s1_first_lba <= command_first_lba;
        s1_first_upper <= command_first_lba[47:28] + 20'd1;
        s1_last_lba <= command_last_lba;
        s1_last_upper <= command_last_lba[47:28] + 20'd1;
        s1_block_count <= command_block_count;
        s1_count <= {1'b0, command_block_count} + 17'd1;
        s1_zone <= s0_zone;
        s1_offset <= command_offset;
        s1_action <= command_action;
    end

    // s2: select, add and check
    // The add and the compares are made on both candidates and selected after, so that
    // the forward select does not stand ahead of them in the pointer loop.
    zone_entry_t [1:0] candidate;
    logic [1:0][28:0]  candidate_limit;
    logic [1:0][27:0]  candidate_next;
    logic [1:0]        candidate_full;
    logic [1:0]        candidate_misplaced;
    logic [1:0]        candidate_beyond;
    logic [1:0]        candidate_reaches;

    assign candidate[0] = s1_entry;
    assign candidate[1] = s2_entry;
    assign candidate_limit[0] = s1_limit_read;
    assign candidate_limit[1] = s1_limit_forward;

    always_comb begin
        for (int source = 0; source < 2; source++) begin
            candidate_next[source] = candidate[source].pointer + 28'(s1_count);
            candidate_full[source] = (candidate[source].pointer == candidate[source].capacity);
            candidate_misplaced[source] = (s1_offset != candidate[source].pointer);
            candidate_beyond[source] = candidate_limit[source][28] | (candidate[source].pointer > candidate_limit[source][27:0]);
            candidate_reaches[source] = !candidate_limit[source][28] & (candidate[source].pointer == candidate_limit[source][27:0]);
        end
    end

    zone_entry_t current;
    zone_entry_t current_entry;
    logic [27:0] current_next;
    logic [27:0] current_pointer;
    assign current = candidate[s1_forward];
    assign current_entry = candidate[s1_forward_entry];
    assign current_next = candidate_next[s1_forward_next];
    assign current_pointer = candidate[s1_forward_pointer].pointer;

    logic zone_offline;
    logic zone_read_only;
    logic zone_full;
    logic write_misplaced;
    logic beyond_capacity;
    logic reaches_capacity;
    logic transition_allowed;

    assign zone_offline = (current.state >= ZONE_OFFLINE);
    assign zone_read_only = (current.state == ZONE_READ_ONLY);
    assign zone_full = (current.state == ZONE_FULL) | candidate_full[s1_forward];
    assign write_misplaced = (s1_class == CLASS_WRITE) & candidate_misplaced[s1_forward];
    assign beyond_capacity = candidate_beyond[s1_forward];
    assign reaches_capacity = candidate_reaches[s1_forward];
    assign transition_allowed = action_allowed(s1_action, current.state);

    logic [3:0]  zone_error;
    zone_entry_t entry_next;

    always_comb begin
        zone_error = ERROR_NONE;
        entry_next = current_entry;
        if (s1_pseudo) begin
            if (zone_access_write) begin
                entry_next.state = zone_access_state;
                entry_next.capacity = zone_access_capacity;
                entry_next.pointer = zone_access_pointer;
            end
        end else if (s1_class == CLASS_MANAGE) begin
            if (transition_allowed)
                entry_next = apply_action(current_entry, s1_action);
            else
                zone_error = ERROR_ZONE_TRANSITION;
        end else if (zone_offline) begin
            zone_error = ERROR_ZONE_OFFLINE;
        end else if (zone_read_only) begin
            zone_error = ERROR_ZONE_READ_ONLY;
        end else if (zone_full) begin
            zone_error = ERROR_ZONE_FULL;
        end else if (write_misplaced) begin
            zone_error = ERROR_ZONE_INVALID_WRITE;
        end else if (beyond_capacity) begin
            zone_error = ERROR_ZONE_BOUNDARY;
        end else begin
            entry_next.pointer = current_next;
            entry_next.state = reaches_capacity ? ZONE_FULL : ZONE_OPEN;
        end
    end

    logic [3:0]  s2_error;
    logic [27:0] s2_pointer;
    logic        s2_walk;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            s2_command <= 1'b0;
            s2_bank <= 1'b0;
            s2_pseudo <= 1'b0;
            s2_walk <= 1'b0;
        end else begin
            s2_command <= s1_command;
            s2_bank <= s1_bank;
            s2_pseudo <= s1_pseudo;
            s2_walk <= s1_walk;
        end
    end

    // The entry register is the only forward source, and it holds the whole entry so
    // that a command two places behind sees the state as well as the pointer.
    logic entry_clk;
    clock_gate u_gate_entry (
        .clk(clk),
        .enable(s1_bank),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        s2_entry <= entry_next;
        s2_pointer <= current_pointer;
    end

    logic stage2_clk;
    clock_gate u_gate_stage2 (
        .clk(clk),
        .enable(s1_command),
        .scan_en(scan_en),
        .gated_clk(stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
        s2_error <= s1_bank ? zone_error : ERROR_NONE;
    end

    // s3: result to the tracker and the context store
    logic        assigned;
    logic [47:0] assigned_first;
    logic [47:0] assigned_last;

    // The pointer is added to the low 28 bits of the range, and the carry selects the upper
    // bits or their increment from S1. An append's last LBA from the translator is its first
    // LBA plus NLB, so both ends take the same add.
    logic [28:0] assigned_first_low;
    logic [28:0] assigned_last_low;

    assign assigned = s2_bank & (s1_class == CLASS_APPEND) & (s2_error == ERROR_NONE);
    assign assigned_first_low = {1'b0, s1_first_lba[27:0]} + {1'b0, s2_pointer};
    assign assigned_last_low = {1'b0, s1_last_lba[27:0]} + {1'b0, s2_pointer};
    assign assigned_first = {assigned_first_low[28] ? s1_first_upper : s1_first_lba[47:28], assigned_first_low[27:0]};
    assign assigned_last = {assigned_last_low[28] ? s1_last_upper : s1_last_lba[47:28], assigned_last_low[27:0]};

    // A Select All gives its result with the last row of its walk, from the stage
    // registers that nothing behind it can load while the walk runs.
    logic walk_finish;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            result_valid <= 1'b0;
            zone_access_done <= 1'b0;
        end else begin
            result_valid <= (s2_command & !s2_walk) | walk_finish;
            zone_access_done <= s2_pseudo;
        end
    end

    logic result_clk;
    clock_gate u_gate_result (
        .clk(clk),
        .enable(s2_command | walk_finish),
        .scan_en(scan_en),
        .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
        result_tag <= s1_tag;
        result_class <= s1_class;
        result_namespace <= s1_namespace;
        result_error <= (s1_error != ERROR_NONE) ? s1_error : s2_error;
        result_first_lba <= assigned ? assigned_first : s1_first_lba;
        result_last_lba <= assigned ? assigned_last : s1_last_lba;
    end

    assign zone_read_pointer = s2_entry.pointer;
    assign zone_read_capacity = s2_entry.capacity;
    assign zone_read_state = s2_entry.state;

    // walk after reset, one row of every bank a cycle
    logic       initializing;
    logic [7:0] initial_row;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            initializing <= 1'b1;
            initial_row <= 8'd0;
        end else if (initializing) begin
            initializing <= (initial_row != 8'd255);
            initial_row <= initial_row + 8'd1;
        end
    end

    // Select All walk
    // A row is read at an even edge, its changed entries are registered at the next edge,
    // and they are written back at the odd edge after that, while the next row is read.
    logic             walk_reading;
    logic             walk_phase;
    logic [7:0]       walk_row;
    logic [2:0]       walk_action;
    logic [7:0]       walk_states;
    logic             walk_loaded;
    logic             walk_pending;
    logic [7:0]       walk_write_row;
    zone_entry_t [3:0] walk_entry;
    logic             walk_read_now;
    logic             walk_write_now;

    assign walk_read_now = walk_reading & walk_phase;
    assign walk_write_now = walk_pending & !walk_phase;
    assign walk_finish = walk_write_now & !walk_loaded & !walk_reading;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            walk_reading <= 1'b0;
            walk_phase <= 1'b0;
            walk_row <= 8'd0;
            walk_loaded <= 1'b0;
            walk_pending <= 1'b0;
        end else begin
            walk_phase <= !select_all_command & !walk_phase;
            walk_loaded <= walk_read_now;
            walk_pending <= walk_loaded | (walk_pending & !walk_write_now);
            if (select_all_command) begin
                walk_reading <= 1'b1;
                walk_row <= 8'd0;
            end else if (walk_read_now) begin
                walk_reading <= (walk_row != 8'd255);
                walk_row <= walk_row + 8'd1;
            end
        end
    end

    logic walk_start_clk;
    clock_gate u_gate_walk_start (
        .clk(clk),
        .enable(select_all_command),
        .scan_en(scan_en),
        .gated_clk(walk_start_clk)
    );

    // decoded outside the gated register, so that every action code reaches the case
    logic [7:0] command_states;
    assign command_states = select_all_states(command_action);

    always_ff @(posedge walk_start_clk) begin
        walk_action <= command_action;
        walk_states <= command_states;
    end

    logic walk_entry_clk;
    clock_gate u_gate_walk_entry (
        .clk(clk),
        .enable(walk_loaded),
        .scan_en(scan_en),
        .gated_clk(walk_entry_clk)
    );

    always_ff @(posedge walk_entry_clk) begin
        walk_write_row <= walk_row - 8'd1;
        for (int bank = 0; bank < 4; bank++) begin
            if (walk_states[bank_entry[bank].state])
                walk_entry[bank] <= apply_action(bank_entry[bank], walk_action);
            else
                walk_entry[bank] <= bank_entry[bank];
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            walk_active <= 1'b1;
        else
            walk_active <= initializing | select_all_command | walk_reading | walk_loaded | (walk_pending & !walk_write_now);
    end

    // bank port select
    logic [1:0] writeback_bank;
    assign writeback_bank = s1_zone[1:0];

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_enable[bank] = 1'b0;
            bank_write[bank] = 1'b0;
            bank_address[bank] = read_zone[9:2];
            bank_write_data[bank] = {5'd0, s2_entry};
            if (initializing) begin
                bank_enable[bank] = 1'b1;
                bank_write[bank] = 1'b1;
                bank_address[bank] = initial_row;
                bank_write_data[bank] = 64'd0;
            end else if (walk_read_now) begin
                bank_enable[bank] = 1'b1;
                bank_address[bank] = walk_row;
            end else if (walk_write_now) begin
                bank_enable[bank] = 1'b1;
                bank_write[bank] = 1'b1;
                bank_address[bank] = walk_write_row;
                bank_write_data[bank] = {5'd0, walk_entry[bank]};
            end else if (s2_bank & (writeback_bank == 2'(bank))) begin
                bank_enable[bank] = 1'b1;
                bank_write[bank] = 1'b1;
                bank_address[bank] = s1_zone[9:2];
            end else if (bank_read & (read_zone[1:0] == 2'(bank))) begin
                bank_enable[bank] = 1'b1;
            end
        end
    end

endmodule
