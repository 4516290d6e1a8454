module overflow_group #(
    parameter int FIRST_TAG = 0,
    parameter int TAGS = 32
) (
    input  logic       clk,
    input  logic       reset_n,
    input  logic       scan_en,

    // command entering the compare, held through its insert
    input  logic       compare_clk,
    input  logic [2:0] compare_namespace,
    input  logic [9:0] compare_first_zone,
    input  logic [9:0] compare_last_zone,
    input  logic       compare_zone_wraps,

    // write marked after its insert, cleared by its completion
    input  logic       mark,
    input  logic [7:0] mark_tag,
    input  logic       mark_overflow,
    input  logic [2:0] mark_namespace,
    input  logic [9:0] mark_zone,
    input  logic       mark_any_zone,
    input  logic       clear,
    input  logic [7:0] clear_tag,

    // first cycle under a new ZONE_SHIFT
    input  logic       shift_change,

    output logic       hit
);

    // Every group keeps its own copy of the command's zones, so that the copy sits beside
    // its tags and the insert cycle is not spent on a fanout to all 256.
    logic [2:0] read_namespace;
    logic [9:0] read_first_zone;
    logic [9:0] read_last_zone;
    logic       read_zone_wraps;

    always_ff @(posedge compare_clk) begin
        read_namespace <= compare_namespace;
        read_first_zone <= compare_first_zone;
        read_last_zone <= compare_last_zone;
        read_zone_wraps <= compare_zone_wraps;
    end

    logic [TAGS-1:0] overflow_flag;
    logic [TAGS-1:0] tag_hit;

    for (genvar index = 0; index < TAGS; index++) begin : g_tag
        logic set_here;
        logic clear_here;
        assign set_here = mark & (mark_tag == 8'(FIRST_TAG + index));
        assign clear_here = clear & (clear_tag == 8'(FIRST_TAG + index));

        always_ff @(posedge clk) begin
            if (!reset_n)
                overflow_flag[index] <= 1'b0;
            else if (clear_here)
                overflow_flag[index] <= 1'b0;
            else if (set_here)
                overflow_flag[index] <= mark_overflow;
        end

        logic overflow_clk;
        clock_gate u_gate_overflow (
            .clk(clk),
            .enable(set_here & mark_overflow),
            .scan_en(scan_en),
            .gated_clk(overflow_clk)
        );

        logic [2:0] stored_namespace;
        logic [9:0] stored_zone;

        always_ff @(posedge overflow_clk) begin
            stored_namespace <= mark_namespace;
            stored_zone <= mark_zone;
        end

        // A tag holds every read of its namespace until its completion when its write covers
        // more than one zone, or when its zone was computed under an earlier ZONE_SHIFT. One
        // bit a tag does this, where a last zone would take eleven across all 256 tags.
        logic any_zone;

        always_ff @(posedge clk) begin
            any_zone <= shift_change | (set_here ? mark_any_zone : any_zone);
        end

        // Zones are kept to ten bits, so a zone past 1,023 of a namespace that is not zoned
        // aliases and holds a read as if its zone matched.
        logic below_first;
        logic unused_first_equal;
        logic above_last;
        logic unused_last_equal;
        logic in_range;

        magnitude_compare #(.WIDTH(10)) u_compare_first (
            .left(read_first_zone),
            .right(stored_zone),
            .greater(below_first),
            .equal(unused_first_equal)
        );

        magnitude_compare #(.WIDTH(10)) u_compare_last (
            .left(stored_zone),
            .right(read_last_zone),
            .greater(above_last),
            .equal(unused_last_equal)
        );

        assign in_range = read_zone_wraps ? (!below_first | !above_last) : (!below_first & !above_last);
        assign tag_hit[index] = overflow_flag[index] & (stored_namespace == read_namespace) & (any_zone | in_range);
    end

    assign hit = |tag_hit;

endmodule
