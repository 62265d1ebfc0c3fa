module lsq_bank_filter #(
  parameter int BLOOM_COUNTERS = 256,
  parameter int INDEX_WIDTH = $clog2(BLOOM_COUNTERS / 2)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic                   inc_valid,
  input  logic [INDEX_WIDTH-1:0] inc_index0,
  input  logic [INDEX_WIDTH-1:0] inc_index1,
  input  logic                   dec_valid,
  input  logic [INDEX_WIDTH-1:0] dec_index0,
  input  logic [INDEX_WIDTH-1:0] dec_index1,
  input  logic [INDEX_WIDTH-1:0] lookup_index0,
  input  logic [INDEX_WIDTH-1:0] lookup_index1,
  output logic                   lookup_zero
);

  localparam int HALF = BLOOM_COUNTERS / 2;
  localparam int GROUPS = HALF / 16;

  // each step's changes are held for a cycle and applied from flops to keep the drain select
  // off the counter paths, and the lookup adds the held change back in
  logic                   pending_clear;
  logic                   pending_inc;
  logic                   pending_dec;
  logic [INDEX_WIDTH-1:0] pending_inc_index [2];
  logic [INDEX_WIDTH-1:0] pending_dec_index [2];

  // a reset is applied as a clear, since the entries are all free by then
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_clear <= 1'b1;
      pending_inc <= 1'b0;
      pending_dec <= 1'b0;
    end else begin
      pending_clear <= clear;
      pending_inc <= inc_valid;
      pending_dec <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_inc_index[0] <= inc_index0;
    pending_inc_index[1] <= inc_index1;
    pending_dec_index[0] <= dec_index0;
    pending_dec_index[1] <= dec_index1;
  end

  // a clear only opens the gates when some counter has moved since the last one
  logic dirty;

  always_ff @(posedge clk) begin
    if (reset)
      dirty <= 1'b0;
    else if (pending_clear)
      dirty <= pending_inc;
    else if (pending_inc)
      dirty <= 1'b1;
  end

  logic [INDEX_WIDTH-1:0] lookup_index [2];
  logic [1:0]             half_zero;

  assign lookup_index[0] = lookup_index0;
  assign lookup_index[1] = lookup_index1;

  for (genvar h = 0; h < 2; h++) begin : gen_half
    logic [3:0]      count [HALF];
    logic [HALF-1:0] inc_hit;
    logic [HALF-1:0] dec_hit;
    logic [3:0]      inc_value;
    logic [3:0]      dec_value;
    logic            same;

    // an increment and a decrement of one counter cancel, so neither is applied

    assign same = pending_inc_index[h] == pending_dec_index[h];
    assign inc_hit = HALF'(pending_inc && !(pending_dec && same)) << pending_inc_index[h];
    assign dec_hit = HALF'(pending_dec && !(pending_inc && same)) << pending_dec_index[h];

    // one incrementer and one decrementer for the half, and 15 is sticky
    always_comb begin
      logic [3:0] inc_count;
      logic [3:0] dec_count;
      inc_count = '0;
      dec_count = '0;
      for (int k = 0; k < HALF; k++) begin
        inc_count = inc_count | (count[k] & {4{inc_hit[k]}});
        dec_count = dec_count | (count[k] & {4{dec_hit[k]}});
      end
      if (pending_clear)
        inc_value = 4'd1;
      else if (inc_count == 4'd15)
        inc_value = 4'd15;
      else
        inc_value = inc_count + 4'd1;
      dec_value = dec_count == 4'd15 ? 4'd15 : dec_count - 4'd1;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      logic group_clk;

      lsq_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (reset || (pending_clear && dirty) || |inc_hit[16*g +: 16] || |dec_hit[16*g +: 16]),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      for (genvar m = 0; m < 16; m++) begin : gen_counter
        localparam int K = 16 * g + m;
        logic       hold;
        logic [3:0] value;

        assign hold = !pending_clear && !inc_hit[K] && !dec_hit[K];

        always_ff @(posedge group_clk)
          value <= (inc_value & {4{inc_hit[K]}}) | (dec_value & {4{dec_hit[K]}}) | (value & {4{hold}});

        assign count[K] = value;
      end
    end

    // the lookup sees the counter after the held change
    always_comb begin
      logic [3:0] value;
      logic       inc_here;
      logic       dec_here;
      value = count[lookup_index[h]];
      inc_here = pending_inc && pending_inc_index[h] == lookup_index[h];
      dec_here = pending_dec && pending_dec_index[h] == lookup_index[h];
      if (pending_clear)
        half_zero[h] = !inc_here;
      else
        half_zero[h] = !inc_here && (value == 4'd0 || (value == 4'd1 && dec_here));
    end
  end

  assign lookup_zero = |half_zero;

endmodule
