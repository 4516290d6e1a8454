module reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    output logic reset_out_n
);

    logic first_stage;
    logic second_stage;

    // the only asynchronous reset in the block; these flops stay off the scan chains
    always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    assign reset_out_n = second_stage;

endmodule
