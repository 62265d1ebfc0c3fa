// deliberate test bug: the first flop of chain 1 has its scan enable tied low, so it never shifts
module scan_case (clk, scan_en, data, scan_in, scan_out);
 input clk;
 input scan_en;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire link0;
 wire link1;
 wire link2;
 wire link3;
 wire link4;
 wire link5;

 BUFx2_ASAP7_75t_R in_buffer (.A(scan_in[0]),
    .Y(link0));
 SDFHx1_ASAP7_75t_R flop0 (.CLK(clk),
    .D(data),
    .QN(link1),
    .SE(scan_en),
    .SI(link0));
 SDFHx1_ASAP7_75t_L flop1 (.CLK(clk),
    .D(data),
    .QN(link2),
    .SE(scan_en),
    .SI(link1));
 INVx1_ASAP7_75t_SL link_inverter (.A(link2),
    .Y(link3));
 SDFHx2_ASAP7_75t_R flop2 (.CLK(clk),
    .D(data),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(link3));
 SDFHx1_ASAP7_75t_R flop3 (.CLK(clk),
    .D(data),
    .QN(link4),
    .SE(1'b0),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R flop4 (.CLK(clk),
    .D(data),
    .QN(link5),
    .SE(scan_en),
    .SI(link4));
 assign scan_out[1] = link5;
endmodule
