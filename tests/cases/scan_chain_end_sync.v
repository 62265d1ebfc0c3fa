// deliberate test bug: the chain ends on the first stage of the core reset's synchronizer on apb_clk
module scan_case (apb_clk, core_rst_n, scan_en, data, scan_in, scan_out);
 input apb_clk;
 input core_rst_n;
 input scan_en;
 input data;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire link0;
 wire link1;
 wire reset_buffered;
 wire stage1;

 SDFHx1_ASAP7_75t_R flop0 (.CLK(apb_clk),
    .D(data),
    .QN(link0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_core_reset_apb_sync.stage2_q  (.CLK(apb_clk),
    .D(stage1),
    .QN(link1),
    .SE(scan_en),
    .SI(link0));
 BUFx2_ASAP7_75t_R reset_buffer (.A(core_rst_n),
    .Y(reset_buffered));
 SDFHx1_ASAP7_75t_R \u_core_reset_apb_sync.stage1_q  (.CLK(apb_clk),
    .D(reset_buffered),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(link1));
endmodule
