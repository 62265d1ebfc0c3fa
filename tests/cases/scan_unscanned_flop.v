// deliberate test bug: the freeze register is a plain flop, so no chain can reach it
module scan_case (clk, scan_en, data, freeze, scan_in, scan_out);
 input clk;
 input scan_en;
 input data;
 input freeze;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire link0;
 wire freeze_q;

 SDFHx1_ASAP7_75t_R flop0 (.CLK(clk),
    .D(data),
    .QN(link0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R flop1 (.CLK(clk),
    .D(freeze_q),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(link0));
 SDFHx1_ASAP7_75t_R flop2 (.CLK(clk),
    .D(data),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(scan_in[1]));
 DFFHQNx1_ASAP7_75t_R count_freeze (.CLK(clk),
    .D(freeze),
    .QN(freeze_q));
endmodule
