module lsq_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage1_q;
  logic stage2_q;

  // no reset, so that a reset of the receiving domain never hides a level still held on the far side
  always_ff @(posedge clk) begin
    stage1_q <= data_in;
    stage2_q <= stage1_q;
  end

  assign data_out = stage2_q;

endmodule
