`timescale 1ns/1ps

// Scan shift through every chain of the final netlist, both clocks at 10 ns. Each chain
// takes all ones, then all zeros, then a pseudo-random sequence, so that every flop passes
// a rising and a falling value. The chain lengths come from the stitching report
// (+chains=FILE), and each scan flop inverts, so a chain of odd length inverts its data.
module scan_sim_tb;
    localparam int CHAINS = 9;
    localparam int RANDOM_CYCLES = 64;

    logic clock = 0;
    always #5 clock = ~clock;

    logic [8:0] scan_in = 0;
    logic [8:0] scan_out;
    logic core_rst_n = 0;
    logic apb_rst_n = 0;

    antbird_nvb dut (
        .core_clk(clock), .core_rst_n(core_rst_n), .apb_clk(clock), .apb_rst_n(apb_rst_n),
        .fab_cap_tdata(256'b0), .fab_cap_tuser(32'b0), .fab_cap_tlast(1'b0), .fab_cap_tvalid(1'b0),
        .fab_cap_tready(),
        .fab_rsp_tdata(), .fab_rsp_tuser(), .fab_rsp_tlast(), .fab_rsp_tvalid(), .fab_rsp_tready(1'b0),
        .drv_sq_data(), .drv_sq_queue(), .drv_sq_last(), .drv_sq_valid(), .drv_sq_ready(1'b0),
        .drv_cq_data(128'b0), .drv_cq_valid(1'b0), .drv_cq_ready(),
        .apb_paddr(12'b0), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0),
        .apb_pwdata(32'b0), .apb_pstrb(4'b0), .apb_prdata(), .apb_pready(), .apb_pslverr(),
        .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
    );

    int length[CHAINS];
    int longest = 0;
    int cycles;
    int errors[CHAINS];
    int checked[CHAINS];

    // Input bit of each cycle, the same for every chain.
    function automatic logic pattern(int cycle, int flush);
        logic [15:0] state;
        if (cycle < flush)
            return 1'b1;
        if (cycle < 2 * flush)
            return 1'b0;
        state = 16'hACE1;
        for (int step = 0; step <= cycle - 2 * flush; step++)
            state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        return state[0];
    endfunction

    initial begin
        string path;
        string line;
        int file;
        int chain;
        int count;
        string clock_name;
        logic expected;
        if (!$value$plusargs("chains=%s", path)) begin
            $display("scan sim: FAIL no +chains=FILE");
            $finish;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("scan sim: FAIL cannot read %s", path);
            $finish;
        end
        for (int index = 0; index < CHAINS; index++)
            length[index] = 0;
        while ($fgets(line, file)) begin
            if (line.len() == 0 || line[0] == "#")
                continue;
            if ($sscanf(line, "%d %s %d", chain, clock_name, count) != 3 || chain < 0 || chain >= CHAINS) begin
                $display("scan sim: FAIL unread line in %s: %s", path, line);
                $finish;
            end
            length[chain] = count;
            if (count > longest)
                longest = count;
        end
        $fclose(file);
        for (int index = 0; index < CHAINS; index++) begin
            if (length[index] == 0) begin
                $display("scan sim: FAIL chain %0d is missing from %s", index, path);
                $finish;
            end
        end

        cycles = 2 * longest + RANDOM_CYCLES;
        repeat (2) @(posedge clock);
        core_rst_n = 1;
        apb_rst_n = 1;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clock);
            // After the edge of cycle k a chain of length L shows the input of cycle k - L + 1.
            for (int index = 0; index < CHAINS; index++) begin
                if (cycle >= length[index]) begin
                    expected = pattern(cycle - length[index], longest) ^ (length[index] % 2);
                    checked[index]++;
                    if (scan_out[index] !== expected) begin
                        if (errors[index] < 3)
                            $display("scan sim: FAIL chain %0d gave %b for %b at cycle %0d", index,
                                     scan_out[index], expected, cycle);
                        errors[index]++;
                    end
                end
            end
            scan_in = {CHAINS{pattern(cycle, longest)}};
        end

        count = 0;
        for (int index = 0; index < CHAINS; index++) begin
            $display("scan sim: chain %0d, %0d flops, %0d bits checked, %0d wrong", index, length[index],
                     checked[index], errors[index]);
            count += errors[index];
        end
        if (count == 0)
            $display("scan sim: PASS, %0d chains shifted ones, zeros and a random sequence", CHAINS);
        else
            $display("scan sim: FAIL, %0d wrong bits", count);
        $finish;
    end
endmodule
