module lsq_top_arbiter
  import lsq_pkg::*;
(
  input  logic [4:0]  valid,
  input  logic [14:0] bank,
  input  logic [29:0] set,
  input  logic [49:0] tag,
  output logic [4:0]  replay
);

  // operations 0 to 2 are the loads and 3 and 4 the stores, in port order
  always_comb begin : arbitrate
    logic same_bank;
    logic same_set;
    logic same_array;
    logic beats;
    replay = '0;
    for (int x = 0; x < 5; x++) begin
      for (int y = 0; y < 5; y++) begin
        same_bank = bank[3*y +: 3] == bank[3*x +: 3];
        same_set = set[6*y +: 6] == set[6*x +: 6];
        same_array = (x < 3) == (y < 3);
        beats = tag_older(tag[10*y +: 10], tag[10*x +: 10]) || (tag[10*y +: 10] == tag[10*x +: 10] && y < x);
        if (y != x && valid[x] && valid[y] && same_bank && (same_array || same_set) && beats)
          replay[x] = 1'b1;
      end
    end
  end

endmodule
