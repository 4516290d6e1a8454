module range_tracker
    import antbird_nvb_pkg::*;
#(
    parameter int WINDOW_ENTRIES = 32
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        odd_cycle,
    input  logic [4:0]  zone_shift,

    // result from the serializer
    input  logic        result_valid,
    input  logic [7:0]  result_tag,
    input  logic [2:0]  result_class,
    input  logic [2:0]  result_namespace,
    input  logic [3:0]  result_error,
    input  logic [47:0] result_first_lba,
    input  logic [47:0] result_last_lba,

    // release to the staging ring
    input  logic        release_ready,
    output logic        release_valid,
    output logic        release_drop,
    output logic        release_append,
    output logic [47:0] release_lba,

    // drive completions
    input  logic        completion_valid,
    input  logic [7:0]  completion_tag,
    output logic        completion_ready,

    // status and counters
    output logic [5:0]  window_count,
    output logic        overflow_event,
    output logic        stall_event
);

    localparam int TAGS = 256;
    localparam int GROUPS = 8;
    localparam int GROUP_TAGS = TAGS / GROUPS;
    localparam int QUEUE_DEPTH = TRACKER_CREDITS - 1;
    localparam int INDEX_BITS = 6;

    typedef struct packed {
        logic [7:0]  tag;
        logic        read;
        logic        write;
        logic        append;
        logic        drop;
        logic [2:0]  namespace_index;
        logic [47:0] first;
        logic [47:0] last;
        logic [9:0]  first_zone;
        logic [9:0]  last_zone;
        logic        zone_wraps;
    } tracked_t;

    function automatic logic [WINDOW_ENTRIES-1:0] lowest(input logic [WINDOW_ENTRIES-1:0] candidates);
        logic [WINDOW_ENTRIES-1:0] chosen;
        logic                      seen;
        seen = 1'b0;
        for (int entry = 0; entry < WINDOW_ENTRIES; entry++) begin
            chosen[entry] = candidates[entry] & !seen;
            seen = seen | candidates[entry];
        end
        return chosen;
    endfunction

    // Written as a prefix tree because the add of a constant is mapped to a carry chain.
    function automatic logic [48:0] increment(input logic [47:0] value);
        logic [47:0] ones_below;
        logic [48:0] sum;
        ones_below = value;
        for (int distance = 1; distance < 48; distance = distance * 2) begin
            for (int bit_index = 47; bit_index >= distance; bit_index--)
                ones_below[bit_index] = ones_below[bit_index] & ones_below[bit_index - distance];
        end
        sum[0] = !value[0];
        for (int bit_index = 1; bit_index < 48; bit_index++)
            sum[bit_index] = value[bit_index] ^ ones_below[bit_index - 1];
        sum[48] = ones_below[47];
        return sum;
    endfunction

    function automatic logic [INDEX_BITS-1:0] encode(input logic [WINDOW_ENTRIES-1:0] one_hot);
        logic [INDEX_BITS-1:0] index;
        index = '0;
        for (int entry = 0; entry < WINDOW_ENTRIES; entry++) begin
            if (one_hot[entry])
                index = index | INDEX_BITS'(entry);
        end
        return index;
    endfunction

    function automatic logic [9:0] zone_of(input logic [47:0] lba, input logic [15:0] select);
        logic [9:0] zone;
        zone = '0;
        for (int size = 0; size < 16; size++) begin
            if (select[size])
                zone = zone | lba[12 + size +: 10];
        end
        return zone;
    endfunction

    // zone shift, one select line per zone size
    // The decode is registered, since zone_shift comes from across the strip. ZONE_CONFIG
    // can be written at any time, so shift_change marks the first cycle of the new decode,
    // and zones computed before it are treated as stale wherever they are held.
    logic [15:0] shift_select;
    logic [4:0]  shift_value;
    logic        shift_change;

    always_ff @(posedge clk) begin
        for (int size = 0; size < 16; size++)
            shift_select[size] <= (zone_shift == 5'(12 + size));
        shift_value <= zone_shift;
        shift_change <= (zone_shift != shift_value);
    end

    // incoming result
    tracked_t incoming;

    always_comb begin
        incoming.tag = result_tag;
        incoming.read = (result_class == CLASS_READ) & (result_error == ERROR_NONE);
        incoming.write = ((result_class == CLASS_WRITE) | (result_class == CLASS_APPEND)) & (result_error == ERROR_NONE);
        incoming.append = (result_class == CLASS_APPEND) & (result_error == ERROR_NONE);
        incoming.drop = (result_error != ERROR_NONE);
        incoming.namespace_index = result_namespace;
        incoming.first = result_first_lba;
        incoming.last = result_last_lba;
        incoming.first_zone = zone_of(result_first_lba, shift_select);
        incoming.last_zone = zone_of(result_last_lba, shift_select);
        incoming.zone_wraps = (incoming.last_zone < incoming.first_zone);
    end

    // queue ahead of the compare
    tracked_t [QUEUE_DEPTH-1:0] queue;
    logic [2:0]                 queue_count;
    logic [2:0]                 queue_count_next;
    logic                       queue_occupied;
    logic                       insert_busy;
    logic                       leave;
    logic                       compare;
    logic                       push;
    logic                       pop;
    tracked_t                   head;

    // The head select is kept in a flop of its own, because it steers every compare operand.
    assign compare = !odd_cycle & !insert_busy & (queue_occupied | result_valid);
    assign pop = compare & queue_occupied;
    assign push = result_valid & !(compare & !queue_occupied);
    assign head = queue_occupied ? queue[0] : incoming;
    assign queue_count_next = queue_count + {2'd0, push} - {2'd0, pop};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            queue_count <= 3'd0;
            queue_occupied <= 1'b0;
        end else begin
            queue_count <= queue_count_next;
            queue_occupied <= (queue_count_next != 3'd0);
        end
    end

    logic queue_clk;
    clock_gate u_gate_queue (
        .clk(clk),
        .enable(push | pop),
        .scan_en(scan_en),
        .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
        for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
            if (push & (3'(slot) == queue_count - {2'd0, pop}))
                queue[slot] <= incoming;
            else if (pop & (slot < QUEUE_DEPTH - 1))
                queue[slot] <= queue[(slot < QUEUE_DEPTH - 1) ? slot + 1 : slot];
        end
    end

    // stale zones in the queue
    logic [QUEUE_DEPTH-1:0] queue_zones_stale;
    logic                   head_zones_stale;

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
            if (push & (3'(slot) == queue_count - {2'd0, pop}))
                queue_zones_stale[slot] <= 1'b0;
            else if (pop & (slot < QUEUE_DEPTH - 1))
                queue_zones_stale[slot] <= queue_zones_stale[(slot < QUEUE_DEPTH - 1) ? slot + 1 : slot] | shift_change;
            else
                queue_zones_stale[slot] <= queue_zones_stale[slot] | shift_change;
        end
    end

    assign head_zones_stale = queue_occupied & (queue_zones_stale[0] | shift_change);

    // window compare, one registered hit bit per entry
    logic [WINDOW_ENTRIES-1:0] entry_match;
    logic [WINDOW_ENTRIES-1:0] entry_grows_first;
    logic [WINDOW_ENTRIES-1:0] entry_grows_end;
    logic [WINDOW_ENTRIES-1:0] entry_valid;
    logic [WINDOW_ENTRIES-1:0] entry_closed;
    logic [WINDOW_ENTRIES-1:0] entry_insert;
    logic [WINDOW_ENTRIES-1:0] entry_release;

    // insert stage
    tracked_t                  waiting;
    logic [WINDOW_ENTRIES-1:0] waiting_hit;
    logic [WINDOW_ENTRIES-1:0] waiting_grows_first;
    logic [WINDOW_ENTRIES-1:0] waiting_grows_end;
    logic [GROUPS-1:0]         group_hit;

    always_ff @(posedge clk) begin
        if (!reset_n)
            insert_busy <= 1'b0;
        else
            insert_busy <= compare | (insert_busy & !leave);
    end

    logic compare_clk;
    clock_gate u_gate_compare (
        .clk(clk),
        .enable(compare),
        .scan_en(scan_en),
        .gated_clk(compare_clk)
    );

    always_ff @(posedge compare_clk) begin
        waiting <= head;
        waiting_hit <= entry_match;
        waiting_grows_first <= entry_grows_first;
        waiting_grows_end <= entry_grows_end;
    end

    logic waiting_zones_stale;

    always_ff @(posedge clk) begin
        waiting_zones_stale <= compare ? head_zones_stale : (waiting_zones_stale | shift_change);
    end

    // Hits are masked with the current valid bits and flags in every cycle, because
    // entries and overflowed writes are only freed while a command waits here.
    logic entry_blocked;
    logic overflow_blocked;
    logic read_blocked;

    assign entry_blocked = |(waiting_hit & entry_valid);
    assign overflow_blocked = |group_hit;
    assign read_blocked = waiting.read & (entry_blocked | overflow_blocked);
    assign leave = insert_busy & odd_cycle & release_ready & !read_blocked;

    // join, free entry or overflow
    logic [WINDOW_ENTRIES-1:0] joinable;
    logic [WINDOW_ENTRIES-1:0] join_choice;
    logic [WINDOW_ENTRIES-1:0] free_choice;
    logic [WINDOW_ENTRIES-1:0] choice;
    logic                      join_found;
    logic                      free_found;
    logic                      insert_write;
    logic                      overflow;

    assign joinable = waiting_hit & entry_valid & ~entry_closed;
    assign join_found = |joinable;
    assign free_found = !(&entry_valid);
    assign join_choice = lowest(joinable);
    assign free_choice = lowest(~entry_valid);
    assign choice = join_found ? join_choice : free_choice;

    // A write never waits, so its insert is not made to depend on the reads' hit reduction.
    assign insert_write = insert_busy & odd_cycle & release_ready & waiting.write;
    assign overflow = insert_write & !join_found & !free_found;
    assign entry_insert = insert_write ? choice : '0;

    logic [48:0] insert_end;
    assign insert_end = increment(waiting.last);

    for (genvar entry = 0; entry < WINDOW_ENTRIES; entry++) begin : g_entry
        window_entry u_entry (
            .clk(clk),
            .reset_n(reset_n),
            .scan_en(scan_en),
            .compare_namespace(head.namespace_index),
            .compare_first(head.first),
            .compare_last(head.last),
            .compare_write(head.write),
            .match(entry_match[entry]),
            .grows_first(entry_grows_first[entry]),
            .grows_end(entry_grows_end[entry]),
            .insert(entry_insert[entry]),
            .insert_join(join_found),
            .insert_grows_first(waiting_grows_first[entry]),
            .insert_grows_end(waiting_grows_end[entry]),
            .insert_namespace(waiting.namespace_index),
            .insert_first(waiting.first),
            .insert_end(insert_end),
            .release_write(entry_release[entry]),
            .valid(entry_valid[entry]),
            .closed(entry_closed[entry])
        );
    end

    // release to the staging ring
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            release_valid <= 1'b0;
            overflow_event <= 1'b0;
            stall_event <= 1'b0;
        end else begin
            release_valid <= leave;
            overflow_event <= overflow;
            stall_event <= insert_busy & read_blocked;
        end
    end

    logic release_clk;
    clock_gate u_gate_release (
        .clk(clk),
        .enable(leave),
        .scan_en(scan_en),
        .gated_clk(release_clk)
    );

    always_ff @(posedge release_clk) begin
        release_drop <= waiting.drop;
        release_append <= waiting.append;
        release_lba <= waiting.first;
    end

    // valid entries, counted a cycle after the change
    logic [5:0] valid_total;

    always_comb begin
        valid_total = 6'd0;
        for (int entry = 0; entry < WINDOW_ENTRIES; entry++)
            valid_total = valid_total + 6'(entry_valid[entry]);
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            window_count <= 6'd0;
        else
            window_count <= valid_total;
    end

    // range table, written a slot after the insert and read by completions
    logic                  table_pending;
    logic                  table_marking;
    logic [7:0]            table_tag;
    logic                  table_overflow;
    logic [2:0]            table_namespace;
    logic [9:0]            table_zone;
    logic                  table_many_zones;
    logic                  table_zones_stale;
    logic [INDEX_BITS-1:0] table_entry;
    logic                  table_write;

    assign table_write = table_pending & odd_cycle;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            table_pending <= 1'b0;
            table_marking <= 1'b0;
        end else begin
            table_pending <= insert_write | (table_pending & !table_write);
            table_marking <= insert_write;
        end
    end

    logic table_clk;
    clock_gate u_gate_table (
        .clk(clk),
        .enable(insert_write),
        .scan_en(scan_en),
        .gated_clk(table_clk)
    );

    always_ff @(posedge table_clk) begin
        table_tag <= waiting.tag;
        table_overflow <= overflow;
        table_namespace <= waiting.namespace_index;
        table_zone <= waiting.first_zone;
        table_many_zones <= (waiting.last_zone != waiting.first_zone);
        table_entry <= encode(choice);
    end

    always_ff @(posedge clk) begin
        table_zones_stale <= shift_change | (insert_write ? waiting_zones_stale : table_zones_stale);
    end

    logic        completion_take;
    logic [63:0] even_read_data;
    logic [63:0] odd_read_data;
    logic [63:0] table_record;

    assign completion_ready = !odd_cycle;
    assign completion_take = completion_valid & !odd_cycle;
    assign table_record = {57'd0, table_overflow, table_entry};

    sram_128x64 u_even_ram (
        .clk(clk),
        .enable((table_write & !table_tag[0]) | (completion_take & !completion_tag[0])),
        .write(table_write),
        .address(table_write ? table_tag[7:1] : completion_tag[7:1]),
        .write_data(table_record),
        .read_data(even_read_data)
    );

    sram_128x64 u_odd_ram (
        .clk(clk),
        .enable((table_write & table_tag[0]) | (completion_take & completion_tag[0])),
        .write(table_write),
        .address(table_write ? table_tag[7:1] : completion_tag[7:1]),
        .write_data(table_record),
        .read_data(odd_read_data)
    );

    // overflowed writes and per-tag guard
    // The guard, flag and zones of a tag are marked in the cycle after the insert, from the
    // table registers, to keep the insert's decisions off the 256 tags. The next command
    // compares against them no earlier than its insert cycle, and a completion comes later.
    // The overflowed writes are compared in the insert cycle, against the zones registered
    // with the command, because the shift and a compare at every tag do not fit the compare
    // cycle together.
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        overflow_group #(
            .FIRST_TAG(group * GROUP_TAGS),
            .TAGS(GROUP_TAGS)
        ) u_group (
            .clk(clk),
            .reset_n(reset_n),
            .scan_en(scan_en),
            .compare_clk(compare_clk),
            .compare_namespace(head.namespace_index),
            .compare_first_zone(head.first_zone),
            .compare_last_zone(head.last_zone),
            .compare_zone_wraps(head.zone_wraps),
            .mark(table_marking),
            .mark_tag(table_tag),
            .mark_overflow(table_overflow),
            .mark_namespace(table_namespace),
            .mark_zone(table_zone),
            .mark_any_zone(table_many_zones | table_zones_stale),
            .clear(completion_take),
            .clear_tag(completion_tag),
            .shift_change(shift_change),
            .hit(group_hit[group])
        );
    end

    logic [TAGS-1:0] write_guard;
    logic            release_read;
    logic            release_odd;
    logic            release_apply;
    logic [INDEX_BITS-1:0] release_entry;
    logic [63:0]     release_record;

    for (genvar tag = 0; tag < TAGS; tag++) begin : g_tag
        logic set_here;
        logic clear_here;
        assign set_here = table_marking & (table_tag == 8'(tag));
        assign clear_here = completion_take & (completion_tag == 8'(tag));

        always_ff @(posedge clk) begin
            if (!reset_n)
                write_guard[tag] <= 1'b0;
            else if (clear_here)
                write_guard[tag] <= 1'b0;
            else if (set_here)
                write_guard[tag] <= 1'b1;
        end
    end

    // The guard is read at the take and the record in the next, odd cycle, where the
    // release meets the inserts.
    always_ff @(posedge clk) begin
        if (!reset_n)
            release_read <= 1'b0;
        else
            release_read <= completion_take & write_guard[completion_tag];
    end

    always_ff @(posedge clk) begin
        release_odd <= completion_tag[0];
    end

    assign release_record = release_odd ? odd_read_data : even_read_data;
    assign release_apply = release_read & !release_record[INDEX_BITS];
    assign release_entry = release_record[INDEX_BITS-1:0];

    always_comb begin
        for (int entry = 0; entry < WINDOW_ENTRIES; entry++)
            entry_release[entry] = release_apply & (release_entry == INDEX_BITS'(entry));
    end

endmodule
