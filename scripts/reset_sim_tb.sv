`timescale 1ns/1ps

// Four-state run of the final netlist from power-up. Both resets are held for four APB
// cycles, and every control output must be known from the third APB edge on, through the
// zone table walk and an APB read of the ID register after it.
module reset_sim_tb;
    localparam int CORE_RESET_CYCLES = 32;
    localparam int FIRST_CHECKED_CYCLE = 24;
    localparam int WALK_CYCLES = 400;
    localparam logic [31:0] BLOCK_ID = 32'h4E564231;

    logic core_clk = 0;
    logic apb_clk = 0;
    logic core_rst_n = 0;
    logic apb_rst_n = 0;
    always #0.625 core_clk = ~core_clk;
    always #5 apb_clk = ~apb_clk;

    logic fab_cap_tready;
    logic [255:0] fab_rsp_tdata;
    logic [31:0] fab_rsp_tuser;
    logic fab_rsp_tlast;
    logic fab_rsp_tvalid;
    logic [255:0] drv_sq_data;
    logic [7:0] drv_sq_queue;
    logic drv_sq_last;
    logic drv_sq_valid;
    logic drv_cq_ready;
    logic [11:0] apb_paddr = 0;
    logic apb_psel = 0;
    logic apb_penable = 0;
    logic apb_pwrite = 0;
    logic [31:0] apb_prdata;
    logic apb_pready;
    logic apb_pslverr;
    logic [8:0] scan_out;

    antbird_nvb dut (
        .core_clk(core_clk), .core_rst_n(core_rst_n), .apb_clk(apb_clk), .apb_rst_n(apb_rst_n),
        .fab_cap_tdata(256'b0), .fab_cap_tuser(32'b0), .fab_cap_tlast(1'b0), .fab_cap_tvalid(1'b0),
        .fab_cap_tready(fab_cap_tready),
        .fab_rsp_tdata(fab_rsp_tdata), .fab_rsp_tuser(fab_rsp_tuser), .fab_rsp_tlast(fab_rsp_tlast),
        .fab_rsp_tvalid(fab_rsp_tvalid), .fab_rsp_tready(1'b1),
        .drv_sq_data(drv_sq_data), .drv_sq_queue(drv_sq_queue), .drv_sq_last(drv_sq_last),
        .drv_sq_valid(drv_sq_valid), .drv_sq_ready(1'b1),
        .drv_cq_data(128'b0), .drv_cq_valid(1'b0), .drv_cq_ready(drv_cq_ready),
        .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
        .apb_pwdata(32'b0), .apb_pstrb(4'b0), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .scan_en(1'b0), .scan_in(9'b0), .scan_out(scan_out)
    );

    wire [7:0] control = {fab_cap_tready, fab_rsp_tvalid, fab_rsp_tlast, drv_sq_valid, drv_sq_last,
                          drv_cq_ready, apb_pready, apb_pslverr};
    string control_names[8] = '{"fab_cap_tready", "fab_rsp_tvalid", "fab_rsp_tlast", "drv_sq_valid",
                                "drv_sq_last", "drv_cq_ready", "apb_pready", "apb_pslverr"};

    int errors = 0;
    int core_cycle = 0;
    bit checking = 0;
    logic value;

    always @(negedge core_clk) begin
        core_cycle++;
        if (core_cycle == FIRST_CHECKED_CYCLE)
            checking = 1;
        if (checking) begin
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                value = control[7 - bit_index];
                if (value !== 1'b0 && value !== 1'b1) begin
                    if (errors < 20)
                        $display("reset sim: FAIL %s is %b at core cycle %0d", control_names[bit_index],
                                 value, core_cycle);
                    errors++;
                end
            end
        end
    end

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
        int wait_cycles = 0;
        @(posedge apb_clk);
        apb_paddr <= address;
        apb_psel <= 1;
        apb_pwrite <= 0;
        @(posedge apb_clk);
        apb_penable <= 1;
        do begin
            @(posedge apb_clk);
            wait_cycles++;
        end while (apb_pready !== 1'b1 && wait_cycles < 64);
        data = apb_prdata;
        error = apb_pslverr;
        apb_psel <= 0;
        apb_penable <= 0;
        if (wait_cycles >= 64) begin
            $display("reset sim: FAIL no apb_pready within 64 APB cycles");
            errors++;
        end
    endtask

    initial begin
        logic [31:0] data;
        logic error;
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        apb_rst_n = 1;
        core_rst_n = 1;
        repeat (WALK_CYCLES) @(posedge core_clk);
        apb_read(12'h000, data, error);
        if (data !== BLOCK_ID || error !== 1'b0) begin
            $display("reset sim: FAIL ID read gave %h with error %b", data, error);
            errors++;
        end
        repeat (20) @(posedge core_clk);
        if (errors == 0)
            $display("reset sim: PASS, %0d core cycles, 8 control outputs known from cycle %0d", core_cycle,
                     FIRST_CHECKED_CYCLE);
        else
            $display("reset sim: FAIL, %0d unknown or wrong values", errors);
        $finish;
    end
endmodule
