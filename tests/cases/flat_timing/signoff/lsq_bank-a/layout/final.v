module lsq_bank (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire stage1;
 wire stage2;
 wire stage3;

 INVx1_ASAP7_75t_R inverter1 (.A(data_in),
    .Y(stage1));
 INVx1_ASAP7_75t_R inverter2 (.A(stage1),
    .Y(stage2));
 INVx1_ASAP7_75t_R inverter3 (.A(stage2),
    .Y(stage3));
 SDFHx1_ASAP7_75t_R capture (.CLK(clk),
    .D(stage3),
    .QN(data_out),
    .SE(1'b0),
    .SI(1'b0));
endmodule
