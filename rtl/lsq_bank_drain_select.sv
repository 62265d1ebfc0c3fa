module lsq_bank_drain_select (
  input  logic [127:0] request,
  output logic [127:0] grant,
  output logic         found
);

  // lowest index first, as 16 groups of 8 so that the depth stays near log2(128)
  logic [15:0] group_any;
  logic [15:0] group_grant;
  logic [7:0]  member_grant [16];

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic lower;
      lower = 1'b0;
      for (int m = 0; m < 8; m++) begin
        member_grant[g][m] = request[8*g + m] && !lower;
        lower = lower || request[8*g + m];
      end
      group_any[g] = lower;
    end
  end

  always_comb begin
    logic lower;
    lower = 1'b0;
    for (int g = 0; g < 16; g++) begin
      group_grant[g] = group_any[g] && !lower;
      lower = lower || group_any[g];
    end
  end

  always_comb begin
    for (int g = 0; g < 16; g++)
      grant[8*g +: 8] = member_grant[g] & {8{group_grant[g]}};
  end

  assign found = |group_any;

endmodule
