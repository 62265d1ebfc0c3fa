module lsq_top_resolver
  import lsq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  report_valid,
  input  logic [79:0] report_tag,
  input  logic        flush_valid,
  input  logic [9:0]  flush_tag,
  output logic        viol_valid,
  output logic [9:0]  viol_tag
);

  // the flush copy is three cycles late, when the three register inputs below carry the reports of operations of cycles F-4 to F-2
  function automatic logic dropped(input logic [9:0] tag);
    return flush_valid && (tag == flush_tag || tag_older(flush_tag, tag));
  endfunction

  // first level, banks b and b+4 face each other across the spine
  logic [7:0]  report_keep;
  logic [3:0]  column_north;
  logic [3:0]  column_valid;
  logic [39:0] column_tag;
  logic [1:0]  half_second;
  logic [1:0]  half_valid;
  logic [19:0] half_tag;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign report_keep[bank] = report_valid[bank] && !dropped(report_tag[10*bank +: 10]);
  end

  for (genvar column = 0; column < 4; column++) begin : g_column
    assign column_north[column] = report_keep[column + 4] && (!report_keep[column] || tag_older(report_tag[10*(column + 4) +: 10], report_tag[10*column +: 10]));
    assign column_valid[column] = report_keep[column] || report_keep[column + 4];
    assign column_tag[10*column +: 10] = column_north[column] ? report_tag[10*(column + 4) +: 10] : report_tag[10*column +: 10];
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    assign half_second[half] = column_valid[2*half + 1] && (!column_valid[2*half] || tag_older(column_tag[10*(2*half + 1) +: 10], column_tag[10*(2*half) +: 10]));
    assign half_valid[half] = column_valid[2*half] || column_valid[2*half + 1];
    assign half_tag[10*half +: 10] = half_second[half] ? column_tag[10*(2*half + 1) +: 10] : column_tag[10*(2*half) +: 10];
  end

  logic [1:0]  half_valid_q;
  logic [19:0] half_tag_q;

  always_ff @(posedge clk) begin
    half_valid_q <= half_valid;
    half_tag_q <= half_tag;
  end

  // second level
  logic [1:0] half_keep;
  logic       east;
  logic       final_valid;
  logic [9:0] final_tag;

  assign half_keep[0] = half_valid_q[0] && !dropped(half_tag_q[9:0]);
  assign half_keep[1] = half_valid_q[1] && !dropped(half_tag_q[19:10]);
  assign east = half_keep[1] && (!half_keep[0] || tag_older(half_tag_q[19:10], half_tag_q[9:0]));
  assign final_valid = half_keep[0] || half_keep[1];
  assign final_tag = east ? half_tag_q[19:10] : half_tag_q[9:0];

  logic       final_valid_q;
  logic [9:0] final_tag_q;

  always_ff @(posedge clk) begin
    final_valid_q <= final_valid;
    final_tag_q <= final_tag;
  end

  // north output register
  logic final_keep;

  assign final_keep = rst_n && final_valid_q && !dropped(final_tag_q);

  always_ff @(posedge clk) begin
    viol_valid <= final_keep;
    viol_tag <= final_tag_q & {10{final_keep}};
  end

endmodule
