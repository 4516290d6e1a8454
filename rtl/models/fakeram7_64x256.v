module fakeram7_64x256 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);
    output reg [255:0] rd_out;
    input [5:0] addr_in;
    input we_in;
    input [255:0] wd_in;
    input clk;
    input ce_in;

    reg [255:0] mem [0:63];

    // An access loads rd_out with the word as it was before the edge, and a
    // write replaces the word whole. rd_out keeps its value while ce_in is low.
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in)
                mem[addr_in] <= wd_in;
        end
    end

endmodule
