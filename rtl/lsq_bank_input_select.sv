module lsq_bank_input_select #(
  parameter int INDEX_WIDTH = 7
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [2:0]             bank_id,
  input  logic                   filter_disable,

  input  logic [2:0]             req_ld_valid,
  input  logic [134:0]           req_ld_addr,
  input  logic [29:0]            req_ld_tag,
  input  logic [23:0]            req_ld_mask,
  input  logic [1:0]             req_st_valid,
  input  logic [89:0]            req_st_addr,
  input  logic [19:0]            req_st_tag,
  input  logic [15:0]            req_st_mask,
  input  logic [127:0]           req_st_data,

  input  logic [9:0]             rob_head,
  input  logic                   rob_flush_valid,
  input  logic [9:0]             rob_flush_tag,
  input  logic [3:0]             rob_ret_valid,
  input  logic [63:0]            rob_ret_handle,

  output logic                   load_valid,
  output logic [2:0]             load_port,
  output logic [5:0]             load_set,
  output logic [13:0]            load_partial,
  output logic [21:0]            load_upper,
  output logic [9:0]             load_tag,
  output logic [7:0]             load_mask,
  output logic [INDEX_WIDTH-1:0] load_index0,
  output logic [INDEX_WIDTH-1:0] load_index1,

  output logic                   store_valid,
  output logic [1:0]             store_port,
  output logic [5:0]             store_set,
  output logic [13:0]            store_partial,
  output logic [21:0]            store_upper,
  output logic [9:0]             store_tag,
  output logic [7:0]             store_mask,
  output logic [63:0]            store_data,
  output logic [INDEX_WIDTH-1:0] store_index0,
  output logic [INDEX_WIDTH-1:0] store_index1,

  output logic [9:0]             head,
  output logic                   flush_valid,
  output logic [9:0]             flush_tag,
  output logic [3:0]             retire_valid,
  output logic [3:0]             retire_store,
  output logic [6:0]             retire_entry [4],
  output logic                   filter_off
);

  // filter hash: exclusive OR of INDEX_WIDTH-bit slices of address bits [25:6]
  function automatic logic [INDEX_WIDTH-1:0] fold(input logic [19:0] value);
    logic [INDEX_WIDTH-1:0] result;
    result = '0;
    for (int i = 0; i < 20; i++)
      result[i % INDEX_WIDTH] = result[i % INDEX_WIDTH] ^ value[i];
    return result;
  endfunction

  // load select
  logic [2:0]  load_hit;
  logic [44:0] load_field;
  logic [9:0]  load_tag_next;
  logic [7:0]  load_mask_next;

  always_comb begin
    load_field = '0;
    load_tag_next = '0;
    load_mask_next = '0;
    for (int p = 0; p < 3; p++) begin
      load_hit[p] = req_ld_valid[p] && req_ld_addr[45*p +: 3] == bank_id;
      load_field = load_field | (req_ld_addr[45*p +: 45] & {45{load_hit[p]}});
      load_tag_next = load_tag_next | (req_ld_tag[10*p +: 10] & {10{load_hit[p]}});
      load_mask_next = load_mask_next | (req_ld_mask[8*p +: 8] & {8{load_hit[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= 1'b0;
      load_tag <= '0;
      load_upper <= '0;
      load_index0 <= '0;
      load_index1 <= '0;
    end else begin
      load_valid <= |load_hit;
      load_tag <= load_tag_next;
      load_upper <= load_field[44:23];
      load_index0 <= fold(load_field[22:3]);
      load_index1 <= fold({load_field[12:3], load_field[22:13]});
    end
  end

  always_ff @(posedge clk) begin
    load_port <= load_hit;
    load_set <= load_field[8:3];
    load_partial <= load_field[22:9];
    load_mask <= load_mask_next;
  end

  // store select
  logic [1:0]  store_hit;
  logic [44:0] store_field;
  logic [9:0]  store_tag_next;
  logic [7:0]  store_mask_next;
  logic [63:0] store_data_next;

  always_comb begin
    store_field = '0;
    store_tag_next = '0;
    store_mask_next = '0;
    store_data_next = '0;
    for (int p = 0; p < 2; p++) begin
      store_hit[p] = req_st_valid[p] && req_st_addr[45*p +: 3] == bank_id;
      store_field = store_field | (req_st_addr[45*p +: 45] & {45{store_hit[p]}});
      store_tag_next = store_tag_next | (req_st_tag[10*p +: 10] & {10{store_hit[p]}});
      store_mask_next = store_mask_next | (req_st_mask[8*p +: 8] & {8{store_hit[p]}});
      store_data_next = store_data_next | (req_st_data[64*p +: 64] & {64{store_hit[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      store_valid <= 1'b0;
      store_tag <= '0;
      store_upper <= '0;
      store_index0 <= '0;
      store_index1 <= '0;
    end else begin
      store_valid <= |store_hit;
      store_tag <= store_tag_next;
      store_upper <= store_field[44:23];
      store_index0 <= fold(store_field[22:3]);
      store_index1 <= fold({store_field[12:3], store_field[22:13]});
    end
  end

  always_ff @(posedge clk) begin
    store_port <= store_hit;
    store_set <= store_field[8:3];
    store_partial <= store_field[22:9];
    store_mask <= store_mask_next;
    store_data <= store_data_next;
  end

  // rob broadcast
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_valid <= 1'b0;
      retire_valid <= '0;
      filter_off <= 1'b0;
    end else begin
      flush_valid <= rob_flush_valid;
      for (int k = 0; k < 4; k++)
        retire_valid[k] <= rob_ret_valid[k] && rob_ret_handle[16*k+11 +: 5] == 5'd0 && rob_ret_handle[16*k+8 +: 3] == bank_id;
      filter_off <= filter_disable;
    end
  end

  always_ff @(posedge clk) begin
    head <= rob_head;
    flush_tag <= rob_flush_tag;
    for (int k = 0; k < 4; k++) begin
      retire_store[k] <= rob_ret_handle[16*k+7];
      retire_entry[k] <= rob_ret_handle[16*k +: 7];
    end
  end

endmodule
