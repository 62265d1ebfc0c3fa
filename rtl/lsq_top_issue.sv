module lsq_top_issue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   load_valid,
  input  logic [134:0] load_addr,
  input  logic [29:0]  load_tag,
  input  logic [23:0]  load_mask,
  input  logic [1:0]   store_valid,
  input  logic [89:0]  store_addr,
  input  logic [19:0]  store_tag,
  input  logic [15:0]  store_mask,
  input  logic [127:0] store_data,
  output logic [2:0]   req_ld_valid,
  output logic [134:0] req_ld_addr,
  output logic [29:0]  req_ld_tag,
  output logic [23:0]  req_ld_mask,
  output logic [1:0]   req_st_valid,
  output logic [89:0]  req_st_addr,
  output logic [19:0]  req_st_tag,
  output logic [15:0]  req_st_mask,
  output logic [127:0] req_st_data,
  output logic [2:0]   load_replay,
  output logic [1:0]   store_replay
);

  // port registers
  logic [2:0]   load_valid_q;
  logic [134:0] load_addr_q;
  logic [29:0]  load_tag_q;
  logic [23:0]  load_mask_q;
  logic [1:0]   store_valid_q;
  logic [89:0]  store_addr_q;
  logic [19:0]  store_tag_q;
  logic [15:0]  store_mask_q;
  logic [127:0] store_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_q <= '0;
      store_valid_q <= '0;
    end else begin
      load_valid_q <= load_valid;
      store_valid_q <= store_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_addr_q <= load_addr;
    load_tag_q <= load_tag;
    load_mask_q <= load_mask;
    store_addr_q <= store_addr;
    store_tag_q <= store_tag;
    store_mask_q <= store_mask;
    store_data_q <= store_data;
  end

  // arbitration
  logic [4:0]  valid;
  logic [14:0] bank;
  logic [29:0] set;
  logic [49:0] tag;
  logic [4:0]  replay;

  assign valid = {store_valid_q, load_valid_q};
  assign tag = {store_tag_q, load_tag_q};

  for (genvar port = 0; port < 3; port++) begin : g_load
    assign bank[3*port +: 3] = load_addr_q[45*port +: 3];
    assign set[6*port +: 6] = load_addr_q[45*port + 3 +: 6];
  end

  for (genvar port = 0; port < 2; port++) begin : g_store
    assign bank[9 + 3*port +: 3] = store_addr_q[45*port +: 3];
    assign set[18 + 6*port +: 6] = store_addr_q[45*port + 3 +: 6];
  end

  lsq_top_arbiter u_arbiter (
    .valid  (valid),
    .bank   (bank),
    .set    (set),
    .tag    (tag),
    .replay (replay)
  );

  // broadcast registers
  always_ff @(posedge clk) begin
    req_ld_valid <= load_valid_q & ~replay[2:0];
    req_st_valid <= store_valid_q & ~replay[4:3];
    req_ld_addr <= load_addr_q;
    req_ld_tag <= load_tag_q;
    req_ld_mask <= load_mask_q;
    req_st_addr <= store_addr_q;
    req_st_tag <= store_tag_q;
    req_st_mask <= store_mask_q;
    req_st_data <= store_data_q;
  end

  // collision replays wait for the bank verdicts of the same operations
  logic [14:0] load_replay_q;
  logic [11:0] store_replay_q;

  always_ff @(posedge clk) begin
    load_replay_q <= {load_replay_q[11:0], replay[2:0]};
    store_replay_q <= {store_replay_q[9:0], replay[4:3]};
  end

  assign load_replay = load_replay_q[14:12];
  assign store_replay = store_replay_q[11:10];

endmodule
