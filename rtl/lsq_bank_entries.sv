module lsq_bank_entries
  import lsq_pkg::*;
#(
  parameter bit STORE = 1'b0,
  parameter int INDEX_WIDTH = 7
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   alloc_valid,
  input  logic [5:0]             alloc_set,
  input  logic [9:0]             alloc_tag,
  input  logic [INDEX_WIDTH-1:0] alloc_index0,
  input  logic [INDEX_WIDTH-1:0] alloc_index1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [21:0]            alloc_upper,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   alloc_ok,
  output logic                   alloc_way,
  output logic [1:0]             set_live,
  output logic [9:0]             set_tag [2],

  input  logic [9:0]             head,
  input  logic                   flush_valid,
  input  logic [9:0]             flush_tag,
  input  logic [127:0]           retire,
  input  logic                   cancel_valid,
  input  logic [6:0]             cancel_entry,

  input  logic [5:0]             probe_set,
  output logic [21:0]            probe_upper [2],
  input  logic [5:0]             check_set,
  output logic [1:0]             check_live,

  output logic [127:0]           live,
  output logic                   empty,
  output logic                   free_valid,
  output logic [INDEX_WIDTH-1:0] free_index0,
  output logic [INDEX_WIDTH-1:0] free_index1
);

  logic [127:0]           draining;
  logic [127:0]           write;
  logic [127:0]           kill;
  logic [127:0]           grant;
  logic [9:0]             tag [128];
  logic [INDEX_WIDTH-1:0] index0 [128];
  logic [INDEX_WIDTH-1:0] index1 [128];
  logic [21:0]            upper [128];

  // set reads as one-hot AND-OR selects
  function automatic logic [1:0] select_state(input logic [63:0] set_onehot, input logic [127:0] state);
    logic [1:0] result;
    result = '0;
    for (int s = 0; s < 64; s++)
      result = result | (state[2*s +: 2] & {2{set_onehot[s]}});
    return result;
  endfunction

  logic [63:0] alloc_onehot;
  logic [63:0] probe_onehot;
  logic [63:0] check_onehot;

  assign alloc_onehot = 64'd1 << alloc_set;
  assign probe_onehot = 64'd1 << probe_set;
  assign check_onehot = 64'd1 << check_set;

  // allocation: lowest free way of the set in S(c)
  logic [1:0] set_free;
  logic       alloc_flushed;
  logic       held;

  assign set_live = select_state(alloc_onehot, live);
  assign set_free = ~set_live & ~select_state(alloc_onehot, draining);
  assign alloc_ok = alloc_valid && |set_free && !held;
  assign alloc_way = !set_free[0];
  assign alloc_flushed = flush_valid && tag_flushed(alloc_tag, flush_tag);

  // sets held for the operation at the head
  // Once the head's tag finds no free way in a set, a way that a drain frees
  // there must go to it and not to a younger operation of the set, or a core
  // that keeps issuing younger operations could keep the head out for ever.
  // The head's tag may have operations in several sets, so every set has its
  // own hold bit.
  logic        refused_head;
  logic        holding;
  logic [63:0] held_sets_q;
  logic [9:0]  hold_tag_q;

  assign refused_head = alloc_valid && alloc_tag == head && !(|set_free) && !alloc_flushed;
  assign holding = hold_tag_q == head && !(flush_valid && tag_flushed(hold_tag_q, flush_tag));
  assign held = holding && |(held_sets_q & alloc_onehot) && alloc_tag != hold_tag_q;

  always_ff @(posedge clk) begin
    if (reset)
      held_sets_q <= '0;
    else
      held_sets_q <= (held_sets_q & {64{holding}}) | (alloc_onehot & {64{refused_head}});
  end

  always_ff @(posedge clk) begin
    if (refused_head)
      hold_tag_q <= alloc_tag;
  end

  always_comb begin
    for (int e = 0; e < 128; e++)
      write[e] = alloc_ok && alloc_onehot[e / 2] && alloc_way == e[0];
  end

  // live entries leaving for the drain
  always_comb begin
    for (int e = 0; e < 128; e++) begin
      kill[e] = flush_valid && tag_flushed(tag[e], flush_tag);
      if (STORE)
        kill[e] = kill[e] || retire[e];
      else
        kill[e] = kill[e] || tag_older(tag[e], head) || (cancel_valid && cancel_entry == 7'(e));
    end
  end

  lsq_bank_drain_select u_drain_select (
    .request (draining),
    .grant   (grant),
    .found   (free_valid)
  );

  // entry states
  always_ff @(posedge clk) begin
    if (reset) begin
      live <= '0;
      draining <= '0;
    end else begin
      live <= (write & {128{!alloc_flushed}}) | (live & ~kill);
      draining <= (write & {128{alloc_flushed}}) | (live & kill) | (draining & ~grant);
    end
  end

  assign empty = !(|live || |draining);

  // entry rows, each behind its own clock gate
  for (genvar e = 0; e < 128; e++) begin : gen_row
    logic                   row_clk;
    logic [9:0]             row_tag;
    logic [INDEX_WIDTH-1:0] row_index0;
    logic [INDEX_WIDTH-1:0] row_index1;

    lsq_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (write[e] || reset),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_tag <= alloc_tag;
      row_index0 <= alloc_index0;
      row_index1 <= alloc_index1;
    end

    assign tag[e] = row_tag;
    assign index0[e] = row_index0;
    assign index1[e] = row_index1;

    if (STORE) begin : gen_upper
      logic [21:0] row_upper;

      always_ff @(posedge row_clk)
        row_upper <= alloc_upper;

      assign upper[e] = row_upper;
    end else begin : gen_no_upper
      assign upper[e] = '0;
    end
  end

  // filter indices of the entry freed this cycle
  always_comb begin
    free_index0 = '0;
    free_index1 = '0;
    for (int e = 0; e < 128; e++) begin
      free_index0 = free_index0 | (index0[e] & {INDEX_WIDTH{grant[e]}});
      free_index1 = free_index1 | (index1[e] & {INDEX_WIDTH{grant[e]}});
    end
  end

  // tags of the allocating set, upper address bits of the set that the other array's operation reads
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      set_tag[w] = '0;
      probe_upper[w] = '0;
      for (int s = 0; s < 64; s++) begin
        set_tag[w] = set_tag[w] | (tag[2*s + w] & {10{alloc_onehot[s]}});
        probe_upper[w] = probe_upper[w] | (upper[2*s + w] & {22{probe_onehot[s]}});
      end
    end
  end

  assign check_live = select_state(check_onehot, live);

endmodule
