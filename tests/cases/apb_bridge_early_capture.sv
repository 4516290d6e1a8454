module apb_bridge (
    input  logic        apb_clk,
    input  logic        apb_reset_n,
    input  logic        core_reset_apb_n,
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        scan_en,

    // apb slave
    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    input  logic [3:0]  apb_pstrb,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // core side
    input  logic        core_available,
    output logic        access_valid,
    output logic        access_write,
    output logic [9:0]  access_address,
    output logic [31:0] access_write_data,
    output logic [3:0]  access_strobe,
    input  logic        access_done,
    input  logic [31:0] access_read_data,
    input  logic        access_error
);

    // apb pin registers
    logic        pin_psel;
    logic        pin_penable;
    logic        pin_pwrite;
    logic [9:0]  pin_address;
    logic [31:0] pin_write_data;
    logic [3:0]  pin_strobe;

    always_ff @(posedge apb_clk) begin
        if (!apb_reset_n) begin
            pin_psel <= 1'b0;
            pin_penable <= 1'b0;
        end else begin
            pin_psel <= apb_psel;
            pin_penable <= apb_penable;
        end
    end

    always_ff @(posedge apb_clk) begin
        pin_pwrite <= apb_pwrite;
        pin_address <= apb_paddr[11:2];
        pin_write_data <= apb_pwdata;
        pin_strobe <= apb_pstrb;
    end

    // handshake levels across the domains
    logic request_level;
    logic request_sync;
    logic acknowledge_level;
    logic acknowledge_sync;
    logic core_ready_level;
    logic core_ready_sync;

    sync_cell u_sync_request (
        .clk(core_clk),
        .reset_n(core_reset_n),
        .data_in(request_level),
        .data_out(request_sync)
    );

    // The acknowledge resets high on the apb side, so after an apb reset the first request waits until the core's real level has been seen low.
    sync_cell #(
        .RESET_VALUE(1'b1)
    ) u_sync_acknowledge (
        .clk(apb_clk),
        .reset_n(apb_reset_n),
        .data_in(acknowledge_level),
        .data_out(acknowledge_sync)
    );

    sync_cell u_sync_core_ready (
        .clk(apb_clk),
        .reset_n(apb_reset_n),
        .data_in(core_ready_level),
        .data_out(core_ready_sync)
    );

    // apb side
    typedef enum logic [1:0] {
        APB_IDLE,
        APB_PENDING,
        APB_REQUEST
    } apb_state_t;

    apb_state_t apb_state;
    logic       start;
    logic       answered;
    logic       core_usable;
    logic       hold_load;
    logic       hold_clk;

    logic        hold_write;
    logic [9:0]  hold_address;
    logic [31:0] hold_write_data;
    logic [3:0]  hold_strobe;

    // wait for the core's level to cross after an apb reset
    logic [1:0] settle_count;
    logic       settled;
    assign settled = settle_count[1];

    always_ff @(posedge apb_clk) begin
        if (!apb_reset_n)
            settle_count <= 2'd0;
        else if (!settled)
            settle_count <= settle_count + 2'd1;
    end

    // An access starts at its setup phase, or at its access phase when the setup fell in an apb reset. The access phase that follows pready is not a new access.
    assign start = (apb_state == APB_IDLE) & settled & pin_psel & (!pin_penable | !answered);
    assign core_usable = core_reset_apb_n & core_ready_sync;
    assign hold_load = start & core_usable;

    clock_gate u_gate_hold (
        .clk(apb_clk),
        .enable(hold_load),
        .scan_en(scan_en),
        .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_write <= pin_pwrite;
        hold_address <= pin_address;
        hold_write_data <= pin_write_data;
        hold_strobe <= pin_strobe;
    end

    logic [31:0] hold_read_data;
    logic        hold_read_error;

    always_ff @(posedge apb_clk) begin
        if (!apb_reset_n) begin
            apb_state <= APB_IDLE;
            request_level <= 1'b0;
            answered <= 1'b0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
        end else begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
            if (!pin_penable)
                answered <= 1'b0;
            case (apb_state)
                APB_IDLE: begin
                    if (start & !core_usable) begin
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        answered <= 1'b1;
                    end else if (start & !acknowledge_sync) begin
                        request_level <= 1'b1;
                        apb_state <= APB_REQUEST;
                    end else if (start) begin
                        apb_state <= APB_PENDING;
                    end
                end
                APB_PENDING: begin
                    if (!core_usable) begin
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        answered <= 1'b1;
                        apb_state <= APB_IDLE;
                    end else if (!acknowledge_sync) begin
                        request_level <= 1'b1;
                        apb_state <= APB_REQUEST;
                    end
                end
                // A request that has reached the core is answered by the core, which refuses
                // it during a walk, so only a core reset gives it up here.
                default: begin
                    if (!core_reset_apb_n) begin
                        request_level <= 1'b0;
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        answered <= 1'b1;
                        apb_state <= APB_IDLE;
                    end else if (acknowledge_sync) begin
                        request_level <= 1'b0;
                        apb_pready <= 1'b1;
                        apb_pslverr <= hold_read_error;
                        apb_prdata <= hold_read_error ? 32'd0 : hold_read_data;
                        answered <= 1'b1;
                        apb_state <= APB_IDLE;
                    end
                end
            endcase
        end
    end

    // core side
    typedef enum logic [1:0] {
        CORE_IDLE,
        CORE_BUSY,
        CORE_ACKNOWLEDGE
    } core_state_t;

    core_state_t core_state;
    logic        request_dropped;

    assign access_valid = (core_state == CORE_IDLE) & u_sync_request.first_stage & !acknowledge_level;
    assign access_write = hold_write;
    assign access_address = hold_address;
    assign access_write_data = hold_write_data;
    assign access_strobe = hold_strobe;

    // An access whose request falls while the core works on it (an apb reset) still completes once, and its answer is dropped.
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            core_state <= CORE_IDLE;
            acknowledge_level <= 1'b0;
            request_dropped <= 1'b0;
            core_ready_level <= 1'b0;
        end else begin
            core_ready_level <= core_available;
            case (core_state)
                CORE_IDLE: begin
                    request_dropped <= 1'b0;
                    if (access_valid)
                        core_state <= CORE_BUSY;
                end
                CORE_BUSY: begin
                    if (!request_sync)
                        request_dropped <= 1'b1;
                    if (access_done & !request_dropped & request_sync) begin
                        acknowledge_level <= 1'b1;
                        core_state <= CORE_ACKNOWLEDGE;
                    end else if (access_done) begin
                        core_state <= CORE_IDLE;
                    end
                end
                default: begin
                    if (!request_sync) begin
                        acknowledge_level <= 1'b0;
                        core_state <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    logic read_clk;
    clock_gate u_gate_read (
        .clk(core_clk),
        .enable(access_done & (core_state == CORE_BUSY)),
        .scan_en(scan_en),
        .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
        hold_read_data <= access_read_data;
        hold_read_error <= access_error;
    end

endmodule
