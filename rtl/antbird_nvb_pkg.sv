package antbird_nvb_pkg;

    // command classes
    localparam logic [2:0] CLASS_OTHER = 3'd0;
    localparam logic [2:0] CLASS_READ = 3'd1;
    localparam logic [2:0] CLASS_WRITE = 3'd2;
    localparam logic [2:0] CLASS_APPEND = 3'd3;
    localparam logic [2:0] CLASS_MANAGE = 3'd4;

    // error codes, in the order of the error table
    localparam logic [3:0] ERROR_NONE = 4'd0;
    localparam logic [3:0] ERROR_LENGTH = 4'd1;
    localparam logic [3:0] ERROR_QUEUE = 4'd2;
    localparam logic [3:0] ERROR_NAMESPACE = 4'd3;
    localparam logic [3:0] ERROR_OPCODE = 4'd4;
    localparam logic [3:0] ERROR_LBA = 4'd5;
    localparam logic [3:0] ERROR_ZONE_RANGE = 4'd6;
    localparam logic [3:0] ERROR_FIELD = 4'd7;
    localparam logic [3:0] ERROR_ZONE_OFFLINE = 4'd8;
    localparam logic [3:0] ERROR_ZONE_READ_ONLY = 4'd9;
    localparam logic [3:0] ERROR_ZONE_FULL = 4'd10;
    localparam logic [3:0] ERROR_ZONE_INVALID_WRITE = 4'd11;
    localparam logic [3:0] ERROR_ZONE_BOUNDARY = 4'd12;
    localparam logic [3:0] ERROR_ZONE_TRANSITION = 4'd13;

    // zone states
    localparam logic [2:0] ZONE_EMPTY = 3'd0;
    localparam logic [2:0] ZONE_OPEN = 3'd1;
    localparam logic [2:0] ZONE_CLOSED = 3'd2;
    localparam logic [2:0] ZONE_FULL = 3'd3;
    localparam logic [2:0] ZONE_READ_ONLY = 3'd4;
    localparam logic [2:0] ZONE_OFFLINE = 3'd5;

    // opcodes
    localparam logic [7:0] OPCODE_WRITE = 8'h01;
    localparam logic [7:0] OPCODE_READ = 8'h02;
    localparam logic [7:0] OPCODE_WRITE_ZEROES = 8'h08;
    localparam logic [7:0] OPCODE_ZONE_MANAGE_SEND = 8'h79;
    localparam logic [7:0] OPCODE_ZONE_APPEND = 8'h7D;

    // issue credits
    localparam int TRACKER_CREDITS = 6;
    localparam int ERROR_CREDITS = 8;

    // Parallel-prefix adder for the 48-bit LBA sums. A plain add maps to a ripple chain
    // that does not fit one cycle.
    function automatic logic [48:0] add_lba(input logic [47:0] left, input logic [47:0] right);
        logic [47:0] generate_bits;
        logic [47:0] propagate_bits;
        logic [47:0] half_sum;
        logic [48:0] sum;
        generate_bits = left & right;
        propagate_bits = left ^ right;
        half_sum = left ^ right;
        for (int distance = 1; distance < 48; distance = distance * 2) begin
            for (int bit_index = 47; bit_index >= distance; bit_index--) begin
                generate_bits[bit_index] = generate_bits[bit_index] | (propagate_bits[bit_index] & generate_bits[bit_index - distance]);
                propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index - distance];
            end
        end
        sum[0] = half_sum[0];
        for (int bit_index = 1; bit_index < 48; bit_index++)
            sum[bit_index] = half_sum[bit_index] ^ generate_bits[bit_index - 1];
        sum[48] = generate_bits[47];
        return sum;
    endfunction

endpackage
