module lsq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // test_mode bypass
  // The bypass is a kept net of its own, so that test_mode at 0 cuts rst_n
  // off in the netlist too. As a select, it was folded into a consensus
  // term that still read rst_n. A low rst_n clears stage2_q at once, so the
  // OR passes rst_n in test mode as the select did.
  (* keep *) logic bypass;
  assign bypass = test_mode & rst_n;
  assign rst_n_sync = stage2_q | bypass;

endmodule
