`timescale 1ns/1ps

// The kit's sequential models switch in zero time, and behind a clock tree a flop clocked
// a few buffers later would take the data that its neighbour launched at the same edge.
// scripts/sim_netlist.sh renames each flop in the simulated copy of the netlist to one of
// these, which keep the kit's model and give it 10 ps from clock to output.

module SDFHx1_ASAP7_75t_R_sim (output QN, input D, SE, SI, CLK);
    wire cell_output;
    SDFHx1_ASAP7_75t_R model (.QN(cell_output), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.010 QN = cell_output;
endmodule

module DFFHQNx1_ASAP7_75t_R_sim (output QN, input D, CLK);
    wire cell_output;
    DFFHQNx1_ASAP7_75t_R model (.QN(cell_output), .D(D), .CLK(CLK));
    assign #0.010 QN = cell_output;
endmodule

module DFFASRHQNx1_ASAP7_75t_R_sim (output QN, input D, RESETN, SETN, CLK);
    wire cell_output;
    DFFASRHQNx1_ASAP7_75t_R model (.QN(cell_output), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));
    assign #0.010 QN = cell_output;
endmodule
