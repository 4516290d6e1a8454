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

    // insert and release
    input  logic        insert,
    input  logic        insert_join,
    input  logic [2:0]  insert_namespace,
    input  logic [47:0] insert_first,
    input  logic [47:0] insert_last,
    input  logic [48:0] insert_end,
    input  logic        release_write,

    output logic        valid,
    output logic        closed,
    output logic        freeing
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

    // widening on a join
    logic widen_first;
    logic unused_first_equal;
    logic end_above_last;
    logic unused_end_equal;
    logic widen_end;

    magnitude_compare #(.WIDTH(48)) u_widen_first (
        .left(first),
        .right(insert_first),
        .greater(widen_first),
        .equal(unused_first_equal)
    );

    magnitude_compare #(.WIDTH(49)) u_widen_end (
        .left(end_lba),
        .right({1'b0, insert_last}),
        .greater(end_above_last),
        .equal(unused_end_equal)
    );

    assign widen_end = !end_above_last;

    // count and joins
    logic [4:0] count_next;

    assign count_next = count + {4'd0, insert} - {4'd0, release_write};
    assign freeing = release_write & !insert & (count == 5'd1);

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
        .enable(insert & (!insert_join | widen_first)),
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
        .enable(insert & (!insert_join | widen_end)),
        .scan_en(scan_en),
        .gated_clk(end_clk)
    );

    always_ff @(posedge end_clk) begin
        end_lba <= insert_end;
    end

    // closed to joins after 16 writes
    assign closed = (joins == 5'd16);

endmodule
