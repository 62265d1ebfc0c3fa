module lsq_top_rob (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  rob_head,
  input  logic        rob_flush_valid,
  input  logic [9:0]  rob_flush_tag,
  input  logic [3:0]  rob_ret_valid,
  input  logic [63:0] rob_ret_handle,
  output logic [9:0]  bank_head,
  output logic        bank_flush_valid,
  output logic [9:0]  bank_flush_tag,
  output logic [3:0]  bank_ret_valid,
  output logic [63:0] bank_ret_handle,
  output logic        resolver_flush_valid,
  output logic [9:0]  resolver_flush_tag,
  output logic [2:0]  retire_malformed
);

  // port registers
  logic [9:0]  head_q;
  logic        flush_valid_q;
  logic [9:0]  flush_tag_q;
  logic [3:0]  ret_valid_q;
  logic [63:0] ret_handle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_valid_q <= 1'b0;
      ret_valid_q <= '0;
    end else begin
      flush_valid_q <= rob_flush_valid;
      ret_valid_q <= rob_ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    head_q <= rob_head;
    flush_tag_q <= rob_flush_tag;
    ret_handle_q <= rob_ret_handle;
  end

  // handles with bits [15:11] set are judged here and never reach the banks
  logic [3:0]  ret_malformed;
  logic [2:0]  malformed_count;
  logic [43:0] ret_location_q;

  always_comb begin
    malformed_count = '0;
    for (int k = 0; k < 4; k++) begin
      ret_malformed[k] = ret_handle_q[16*k + 11 +: 5] != 5'd0;
      malformed_count = malformed_count + 3'(ret_valid_q[k] && ret_malformed[k]);
    end
  end

  // broadcast registers
  always_ff @(posedge clk) begin
    bank_flush_valid <= flush_valid_q;
    bank_ret_valid <= ret_valid_q & ~ret_malformed;
    retire_malformed <= malformed_count;
    bank_head <= head_q;
    bank_flush_tag <= flush_tag_q;
    for (int k = 0; k < 4; k++)
      ret_location_q[11*k +: 11] <= ret_handle_q[16*k +: 11];
  end

  for (genvar k = 0; k < 4; k++) begin : g_handle
    assign bank_ret_handle[16*k +: 16] = {5'd0, ret_location_q[11*k +: 11]};
  end

  // flush copy for the resolver, three cycles after the flush cycle
  always_ff @(posedge clk) begin
    resolver_flush_valid <= bank_flush_valid;
    resolver_flush_tag <= bank_flush_tag;
  end

endmodule
