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
    input  logic [9:0] mark_first_zone,
    input  logic [9:0] mark_last_zone,
    input  logic       mark_zone_wraps,
    input  logic       mark_zones_stale,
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
        logic [9:0] stored_first_zone;
        logic [9:0] stored_last_zone;
        logic       stored_zone_wraps;

        always_ff @(posedge overflow_clk) begin
            stored_namespace <= mark_namespace;
            stored_first_zone <= mark_first_zone;
            stored_last_zone <= mark_last_zone;
            stored_zone_wraps <= mark_zone_wraps;
        end

        // A tag whose zones were computed under an earlier ZONE_SHIFT holds every read of its
        // namespace until its completion, because its zones can no longer be compared.
        logic zones_stale;

        always_ff @(posedge clk) begin
            zones_stale <= shift_change | (set_here ? mark_zones_stale : zones_stale);
        end

        // Two ranges on the ring of 1,024 zones meet when both compares pass, when either one
        // passes and exactly one range wraps, and always when both wrap, since both then hold
        // zone 1,023. Zones past 1,023 of a namespace that is not zoned alias, and hold a read
        // as if they met.
        logic write_after_read;
        logic unused_first_equal;
        logic read_after_write;
        logic unused_last_equal;
        logic zones_meet;

        magnitude_compare #(.WIDTH(10)) u_compare_first (
            .left(stored_first_zone),
            .right(read_last_zone),
            .greater(write_after_read),
            .equal(unused_first_equal)
        );

        magnitude_compare #(.WIDTH(10)) u_compare_last (
            .left(read_first_zone),
            .right(stored_last_zone),
            .greater(read_after_write),
            .equal(unused_last_equal)
        );

        always_comb begin
            if (zones_stale | (read_zone_wraps & stored_zone_wraps))
                zones_meet = 1'b1;
            else if (read_zone_wraps | stored_zone_wraps)
                zones_meet = !write_after_read | !read_after_write;
            else
                zones_meet = !write_after_read & !read_after_write;
        end

        assign tag_hit[index] = overflow_flag[index] & (stored_namespace == read_namespace) & zones_meet;
    end

    assign hit = |tag_hit;

endmodule
