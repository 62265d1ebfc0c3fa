module lsq_bank_store_pipe
  import lsq_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [2:0]  bank_id,
  input  logic        filter_off,
  input  logic [9:0]  head,

  // stage A operation
  input  logic        a_valid,
  input  logic [1:0]  a_port,
  input  logic [5:0]  a_set,
  input  logic [13:0] a_partial,
  input  logic [9:0]  a_tag,
  input  logic [7:0]  a_mask,
  input  logic [63:0] a_data,

  // store entries of its own set, S(c)
  input  logic        alloc_ok,
  input  logic        alloc_way,
  input  logic [1:0]  set_live,
  input  logic [9:0]  set_tag [2],

  // load entries of its set and the load filter
  input  logic        filter_zero,
  output logic [5:0]  check_set,
  input  logic [1:0]  check_live,

  // arrays
  output logic        store_tag_write_enable,
  output logic [5:0]  store_tag_write_addr,
  output logic [63:0] store_tag_write_data,
  output logic [63:0] store_tag_write_mask,
  output logic        store_data_write_enable,
  output logic [6:0]  store_data_write_addr,
  output logic [63:0] store_data_write_data,
  output logic        load_tag_read_enable,
  output logic [5:0]  load_tag_read_addr,
  input  logic [63:0] load_tag_read_data,

  output logic        skip,
  output logic        eviction_valid,
  output logic [9:0]  eviction_tag,
  output logic [1:0]  violation_hit,
  output logic [9:0]  violation_tag [2],

  output logic [1:0]  stv_port,
  output logic [2:0]  stv_status,
  output logic [15:0] stv_handle
);

  // stage A: tag and data write, load tag read
  assign skip = a_valid && filter_zero && !filter_off;

  assign store_tag_write_enable = alloc_ok;
  assign store_tag_write_addr = a_set;
  assign store_tag_write_data = {2{a_tag, a_partial, a_mask}};
  assign store_tag_write_mask = alloc_way ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign store_data_write_enable = alloc_ok;
  assign store_data_write_addr = {a_set, alloc_way};
  assign store_data_write_data = a_data;
  assign load_tag_read_enable = alloc_ok && !skip;
  assign load_tag_read_addr = a_set;

  // full-set eviction, formed here and sent with the stage B report
  always_ff @(posedge clk) begin
    if (reset)
      eviction_valid <= 1'b0;
    else
      eviction_valid <= a_valid && !alloc_ok && a_tag == head && &set_live
                     && tag_older(a_tag, set_tag[0]) && tag_older(a_tag, set_tag[1]);
  end

  always_ff @(posedge clk)
    eviction_tag <= tag_older(set_tag[0], set_tag[1]) ? set_tag[1] : set_tag[0];

  // stage A to B
  logic        b_valid;
  logic [1:0]  b_port;
  logic [5:0]  b_set;
  logic        b_way;
  logic        b_ok;
  logic        b_read;
  logic [9:0]  b_tag;
  logic [13:0] b_partial;
  logic [7:0]  b_mask;

  always_ff @(posedge clk) begin
    if (reset)
      b_valid <= 1'b0;
    else
      b_valid <= a_valid;
  end

  always_ff @(posedge clk) begin
    b_port <= a_port;
    b_set <= a_set;
    b_way <= alloc_way;
    b_ok <= alloc_ok;
    b_read <= load_tag_read_enable;
    b_tag <= a_tag;
    b_partial <= a_partial;
    b_mask <= a_mask;
  end

  // stage B: younger overlapping live loads
  assign check_set = b_set;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [13:0] partial;
      logic [7:0]  mask;
      violation_tag[w] = load_tag_read_data[32*w + 22 +: 10];
      partial = load_tag_read_data[32*w + 8 +: 14];
      mask = load_tag_read_data[32*w +: 8];
      violation_hit[w] = b_read && check_live[w] && partial == b_partial && |(mask & b_mask) && tag_older(b_tag, violation_tag[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stv_port <= '0;
      stv_status <= '0;
      stv_handle <= '0;
    end else begin
      stv_port <= b_valid ? b_port : 2'd0;
      stv_status <= b_valid && !b_ok ? STATUS_REPLAY_FULL : STATUS_ACCEPT;
      stv_handle <= b_valid && b_ok ? {5'd0, bank_id, 1'b1, b_set, b_way} : 16'd0;
    end
  end

endmodule
