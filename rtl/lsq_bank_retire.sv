module lsq_bank_retire (
  input  logic         clk,
  input  logic         reset,
  input  logic [3:0]   retire_valid,
  input  logic [3:0]   retire_store,
  input  logic [6:0]   retire_entry [4],
  input  logic [127:0] store_live,
  output logic [127:0] retire,
  output logic [2:0]   ignored
);

  // handles are judged on S(c), so a store allocated in the same cycle is not retired
  logic [3:0] named_live;
  logic [2:0] ignored_count;

  always_comb begin
    retire = '0;
    ignored_count = '0;
    for (int k = 0; k < 4; k++) begin
      named_live[k] = retire_valid[k] && retire_store[k] && store_live[retire_entry[k]];
      ignored_count = ignored_count + 3'(retire_valid[k] && !named_live[k]);
      for (int e = 0; e < 128; e++)
        if (retire_valid[k] && retire_store[k] && retire_entry[k] == 7'(e))
          retire[e] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      ignored <= '0;
    else
      ignored <= ignored_count;
  end

endmodule
