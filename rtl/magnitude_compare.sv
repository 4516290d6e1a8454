module magnitude_compare #(
    parameter int WIDTH = 48
) (
    input  logic [WIDTH-1:0] left,
    input  logic [WIDTH-1:0] right,
    output logic             greater,
    output logic             equal
);

    // A tree of bit pairs is used in place of the adder-based compare, which the flow maps
    // to a parallel-prefix adder of about twice the cells.
    localparam int LEVELS = $clog2(WIDTH);
    localparam int LEAVES = 1 << LEVELS;

    logic [LEVELS:0][LEAVES-1:0] greater_tree;
    logic [LEVELS:0][LEAVES-1:0] equal_tree;

    always_comb begin
        greater_tree = '0;
        equal_tree = '0;
        for (int bit_index = 0; bit_index < LEAVES; bit_index++) begin
            if (bit_index < WIDTH) begin
                greater_tree[0][bit_index] = left[bit_index] & !right[bit_index];
                equal_tree[0][bit_index] = (left[bit_index] == right[bit_index]);
            end else begin
                equal_tree[0][bit_index] = 1'b1;
            end
        end
        for (int level = 1; level <= LEVELS; level++) begin
            for (int pair = 0; pair < (LEAVES >> level); pair++) begin
                greater_tree[level][pair] = greater_tree[level - 1][2 * pair + 1] | (equal_tree[level - 1][2 * pair + 1] & greater_tree[level - 1][2 * pair]);
                equal_tree[level][pair] = equal_tree[level - 1][2 * pair + 1] & equal_tree[level - 1][2 * pair];
            end
        end
    end

    assign greater = greater_tree[LEVELS][0];
    assign equal = equal_tree[LEVELS][0];

endmodule
