module context_store
    import antbird_nvb_pkg::*;
(
    input  logic        clk,

    // word 0 from the translator register
    input  logic        command_valid,
    input  logic [7:0]  command_tag,
    input  logic [63:0] context_word0,

    // word 1 from the serializer result
    input  logic        result_valid,
    input  logic [7:0]  result_tag,
    input  logic [2:0]  result_class,
    input  logic [3:0]  result_error,
    input  logic [47:0] result_first_lba,

    // completion path read, in the other parity
    input  logic        read_valid,
    input  logic [7:0]  read_tag,
    output logic [63:0] read_word0,
    output logic [63:0] read_word1
);

    logic word1_write;
    assign word1_write = result_valid & (result_class == CLASS_APPEND) & (result_error == ERROR_NONE);

    sram_256x64 u_word0_ram (
        .clk(clk),
        .enable(command_valid | read_valid),
        .write(command_valid),
        .address(command_valid ? command_tag : read_tag),
        .write_data(context_word0),
        .read_data(read_word0)
    );

    sram_256x64 u_word1_ram (
        .clk(clk),
        .enable(word1_write | read_valid),
        .write(word1_write),
        .address(word1_write ? result_tag : read_tag),
        .write_data({16'd0, result_first_lba}),
        .read_data(read_word1)
    );

endmodule
