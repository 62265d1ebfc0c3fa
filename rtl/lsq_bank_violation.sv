module lsq_bank_violation
  import lsq_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  // flush of the operations now in stage A
  input  logic       flush_valid,
  input  logic [9:0] flush_tag,

  // stage B sources: the store's two load ways, then the load's and the store's eviction
  input  logic [1:0] violation_hit,
  input  logic [9:0] violation_tag [2],
  input  logic       load_eviction_valid,
  input  logic [9:0] load_eviction_tag,
  input  logic       store_eviction_valid,
  input  logic [9:0] store_eviction_tag,

  output logic       viol_valid,
  output logic [9:0] viol_tag
);

  // an eviction was formed one cycle before the store report, so the flush of that cycle is held for it
  logic       held_flush_valid;
  logic [9:0] held_flush_tag;

  always_ff @(posedge clk) begin
    if (reset)
      held_flush_valid <= 1'b0;
    else
      held_flush_valid <= flush_valid;
  end

  always_ff @(posedge clk)
    held_flush_tag <= flush_tag;

  logic [9:0] tag [4];
  logic [3:0] dropped;
  logic [3:0] valid;
  logic [3:0] win;

  assign tag[0] = violation_tag[0];
  assign tag[1] = violation_tag[1];
  assign tag[2] = load_eviction_tag;
  assign tag[3] = store_eviction_tag;

  always_comb begin
    for (int i = 0; i < 4; i++)
      dropped[i] = (flush_valid && tag_flushed(tag[i], flush_tag)) || (i >= 2 && held_flush_valid && tag_flushed(tag[i], held_flush_tag));
  end

  assign valid[0] = violation_hit[0] && !dropped[0];
  assign valid[1] = violation_hit[1] && !dropped[1];
  assign valid[2] = load_eviction_valid && !dropped[2];
  assign valid[3] = store_eviction_valid && !dropped[3];

  // oldest report, the lower source on equal tags
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      win[i] = valid[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i && valid[j] && !tag_older(tag[i], tag[j]))
          win[i] = 1'b0;
        if (j > i && valid[j] && tag_older(tag[j], tag[i]))
          win[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      viol_valid <= 1'b0;
      viol_tag <= '0;
    end else begin
      viol_valid <= |win;
      viol_tag <= '0;
      for (int i = 0; i < 4; i++)
        if (win[i])
          viol_tag <= tag[i];
    end
  end

endmodule
