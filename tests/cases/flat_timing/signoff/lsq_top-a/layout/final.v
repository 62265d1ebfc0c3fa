module lsq_top (core_clk,
    data_out);
 input core_clk;
 output data_out;

 wire launch_qn;

 SDFHx1_ASAP7_75t_R launch (.CLK(core_clk),
    .D(launch_qn),
    .QN(launch_qn),
    .SE(1'b0),
    .SI(1'b0));
 lsq_bank u_bank0 (.clk(core_clk),
    .data_in(launch_qn),
    .data_out(data_out));
endmodule
