// deliberate test bug: the core reset's plain synchronizer on apb_clk is kept off the chains like the reset synchronizers
module scan_case (apb_clk, apb_rst_n, core_rst_n, scan_en, data, scan_in, scan_out);
 input apb_clk;
 input apb_rst_n;
 input core_rst_n;
 input scan_en;
 input data;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire link0;
 wire high;
 wire reset_stage1;
 wire reset_stage2;
 wire core_stage1;
 wire core_stage2;

 TIEHIx1_ASAP7_75t_R tie_high (.H(high));
 DFFASRHQNx1_ASAP7_75t_R \u_apb_reset_sync.stage1_q  (.CLK(apb_clk),
    .D(high),
    .QN(reset_stage1),
    .RESETN(apb_rst_n),
    .SETN(high));
 DFFASRHQNx1_ASAP7_75t_R \u_apb_reset_sync.stage2_q  (.CLK(apb_clk),
    .D(reset_stage1),
    .QN(reset_stage2),
    .RESETN(apb_rst_n),
    .SETN(high));
 DFFHQNx1_ASAP7_75t_R \u_core_reset_apb_sync.stage1_q  (.CLK(apb_clk),
    .D(core_rst_n),
    .QN(core_stage1));
 DFFHQNx1_ASAP7_75t_R \u_core_reset_apb_sync.stage2_q  (.CLK(apb_clk),
    .D(core_stage1),
    .QN(core_stage2));
 SDFHx1_ASAP7_75t_R flop0 (.CLK(apb_clk),
    .D(data),
    .QN(link0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R flop1 (.CLK(apb_clk),
    .D(core_stage2),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(link0));
endmodule
