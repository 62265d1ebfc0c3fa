module lsq_bank_load_pipe
  import lsq_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [2:0]  bank_id,
  input  logic        filter_off,
  input  logic [9:0]  head,

  // stage A operation
  input  logic        a_valid,
  input  logic [2:0]  a_port,
  input  logic [5:0]  a_set,
  input  logic [13:0] a_partial,
  input  logic [21:0] a_upper,
  input  logic [9:0]  a_tag,
  input  logic [7:0]  a_mask,

  // load entries of its own set, S(c)
  input  logic        alloc_ok,
  input  logic        alloc_way,
  input  logic [1:0]  set_live,
  input  logic [9:0]  set_tag [2],

  // store entries of its set and the store filter
  input  logic [21:0] probe_upper [2],
  input  logic        filter_zero,
  output logic [5:0]  check_set,
  input  logic [1:0]  check_live,

  // arrays
  output logic        load_tag_write_enable,
  output logic [5:0]  load_tag_write_addr,
  output logic [63:0] load_tag_write_data,
  output logic [63:0] load_tag_write_mask,
  output logic        store_tag_read_enable,
  output logic [5:0]  store_tag_read_addr,
  input  logic [63:0] store_tag_read_data,
  output logic        store_data_read_enable,
  output logic [6:0]  store_data_read_addr,
  input  logic [63:0] store_data_read_data,

  output logic        skip,
  output logic        cancel_valid,
  output logic [6:0]  cancel_entry,
  output logic        eviction_valid,
  output logic [9:0]  eviction_tag,

  output logic [2:0]  ldv_port,
  output logic [2:0]  ldv_status,
  output logic [15:0] ldv_handle,
  output logic [2:0]  fwd_port,
  output logic [63:0] fwd_data,
  output logic [7:0]  fwd_bytes
);

  // stage A: tag write, store tag read
  assign skip = a_valid && filter_zero && !filter_off;

  assign load_tag_write_enable = alloc_ok;
  assign load_tag_write_addr = a_set;
  assign load_tag_write_data = {2{a_tag, a_partial, a_mask}};
  assign load_tag_write_mask = alloc_way ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign store_tag_read_enable = alloc_ok && !skip;
  assign store_tag_read_addr = a_set;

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

  // stage A to B: upper address compares against the store entries, from flops
  logic        b_valid;
  logic [2:0]  b_port;
  logic [5:0]  b_set;
  logic        b_way;
  logic        b_ok;
  logic        b_read;
  logic [9:0]  b_tag;
  logic [13:0] b_partial;
  logic [7:0]  b_mask;
  logic [1:0]  b_upper_equal;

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
    b_read <= store_tag_read_enable;
    b_tag <= a_tag;
    b_partial <= a_partial;
    b_mask <= a_mask;
    for (int w = 0; w < 2; w++)
      b_upper_equal[w] <= probe_upper[w] == a_upper;
  end

  // stage B: candidates per byte, youngest supplier, verdict
  logic [9:0] store_tag [2];
  logic       way1_younger;
  logic [7:0] candidate [2];
  logic [7:0] supply [2];
  logic       two;
  logic       forward;
  logic [2:0] status;

  assign check_set = b_set;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [13:0] partial;
      logic [7:0]  mask;
      logic        exact;
      store_tag[w] = store_tag_read_data[32*w + 22 +: 10];
      partial = store_tag_read_data[32*w + 8 +: 14];
      mask = store_tag_read_data[32*w +: 8];
      exact = b_read && check_live[w] && b_upper_equal[w] && partial == b_partial && tag_older(store_tag[w], b_tag);
      candidate[w] = mask & b_mask & {8{exact}};
    end
  end

  assign way1_younger = tag_older(store_tag[0], store_tag[1]);

  // where both ways write a byte the younger supplies it, way 0 on equal tags
  assign supply[0] = candidate[0] & ~(candidate[1] & {8{way1_younger}});
  assign supply[1] = candidate[1] & ~(candidate[0] & {8{!way1_younger}});
  assign two = |supply[0] && |supply[1];
  assign forward = |supply[0] != |supply[1];

  always_comb begin
    if (!b_ok)
      status = STATUS_REPLAY_FULL;
    else if (two)
      status = STATUS_REPLAY_TWO;
    else if (forward)
      status = STATUS_FORWARD;
    else
      status = STATUS_ACCEPT;
  end

  assign cancel_valid = b_valid && b_ok && two;
  assign cancel_entry = {b_set, b_way};
  assign store_data_read_enable = b_valid && b_ok && forward;
  assign store_data_read_addr = {b_set, |supply[1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      ldv_port <= '0;
      ldv_status <= '0;
      ldv_handle <= '0;
    end else begin
      ldv_port <= b_valid ? b_port : 3'd0;
      ldv_status <= b_valid ? status : 3'd0;
      ldv_handle <= b_valid && b_ok && !two ? {5'd0, bank_id, 1'b0, b_set, b_way} : 16'd0;
    end
  end

  // stage C: byte merge
  logic       c_forward;
  logic [2:0] c_port;
  logic [7:0] c_bytes;

  always_ff @(posedge clk) begin
    if (reset)
      c_forward <= 1'b0;
    else
      c_forward <= store_data_read_enable;
  end

  always_ff @(posedge clk) begin
    c_port <= b_port;
    c_bytes <= candidate[0] | candidate[1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fwd_port <= '0;
      fwd_data <= '0;
      fwd_bytes <= '0;
    end else begin
      fwd_port <= c_forward ? c_port : 3'd0;
      fwd_bytes <= c_forward ? c_bytes : 8'd0;
      for (int i = 0; i < 8; i++)
        fwd_data[8*i +: 8] <= c_forward && c_bytes[i] ? store_data_read_data[8*i +: 8] : 8'd0;
    end
  end

endmodule
