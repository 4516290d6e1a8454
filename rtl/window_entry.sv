module window_entry (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,

    // compare
    input  logic [2:0]  compare_namespace,
    input  logic [47:0] compare_first,
    input  logic [47:0] compare_last,
    input  logic        compare_write,
    output logic        match,
    output logic        grows_first,
    output logic        grows_end,

    // insert and release
    input  logic        insert,
    input  logic        insert_join,
    input  logic        insert_grows_first,
    input  logic        insert_grows_end,
    input  logic [2:0]  insert_namespace,
    input  logic [47:0] insert_first,
    input  logic [48:0] insert_end,
    input  logic        release_write,

    output logic        valid,
    output logic        closed
);

    logic [2:0]  namespace_index;
    logic [47:0] first;
    logic [48:0] end_lba;
    logic [4:0]  count;
    logic [4:0]  joins;

    // overlap, or for a write also a start just after the last lba
    logic first_above_last;
    logic unused_last_equal;
    logic start_above_end;
    logic start_at_end;

    magnitude_compare #(.WIDTH(48)) u_compare_last (
        .left(first),
        .right(compare_last),
        .greater(first_above_last),
        .equal(unused_last_equal)
    );

    magnitude_compare #(.WIDTH(49)) u_compare_end (
        .left({1'b0, compare_first}),
        .right(end_lba),
        .greater(start_above_end),
        .equal(start_at_end)
    );

    assign match = valid & (namespace_index == compare_namespace) & !first_above_last & !start_above_end & (!start_at_end | compare_write);

    // The widening of a join is decided against the same command in the compare cycle and
    // registered by the tracker, so that no compare lies ahead of the insert's clock gates.
    // The range cannot change in between, since only this command inserts.
    logic unused_first_equal;
    logic end_above_last;
    logic unused_end_equal;

    magnitude_compare #(.WIDTH(48)) u_widen_first (
        .left(first),
        .right(compare_first),
        .greater(grows_first),
        .equal(unused_first_equal)
    );

    magnitude_compare #(.WIDTH(49)) u_widen_end (
        .left(end_lba),
        .right({1'b0, compare_last}),
        .greater(end_above_last),
        .equal(unused_end_equal)
    );

    assign grows_end = !end_above_last;

    // count and joins
    logic [4:0] count_next;

    assign count_next = count + {4'd0, insert} - {4'd0, release_write};

    logic count_clk;
    clock_gate u_gate_count (
        .clk(clk),
        .enable(insert | release_write | !reset_n),
        .scan_en(scan_en),
        .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (!reset_n) begin
            valid <= 1'b0;
            count <= 5'd0;
            joins <= 5'd0;
        end else begin
            valid <= (count_next != 5'd0);
            count <= count_next;
            if (insert)
                joins <= insert_join ? joins + 5'd1 : 5'd1;
        end
    end

    // range, loaded only where it grows
    logic first_clk;
    clock_gate u_gate_first (
        .clk(clk),
        .enable(insert & (!insert_join | insert_grows_first)),
        .scan_en(scan_en),
        .gated_clk(first_clk)
    );

    always_ff @(posedge first_clk) begin
        namespace_index <= insert_namespace;
        first <= insert_first;
    end

    logic end_clk;
    clock_gate u_gate_end (
        .clk(clk),
        .enable(insert & (!insert_join | insert_grows_end)),
        .scan_en(scan_en),
        .gated_clk(end_clk)
    );

    always_ff @(posedge end_clk) begin
        end_lba <= insert_end;
    end

    // closed to joins after 16 writes
    assign closed = (joins == 5'd16);

endmodule
