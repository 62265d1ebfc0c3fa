module lsq_top_counter #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             freeze,
  input  logic [WIDTH-1:0] increment,
  output logic [31:0]      count
);

  logic reset_q;
  logic enable;
  logic gated_clk;

  // the gate's enable takes the reset from a register, because a reset that
  // is asserted asynchronously must never reach the gate's latch directly
  always_ff @(posedge clk)
    reset_q <= !rst_n;

  assign enable = ((|increment) || reset_q) && !freeze;

  lsq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count + 32'(increment);
  end

endmodule
