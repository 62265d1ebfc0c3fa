package lsq_pkg;

  // verdict status codes
  localparam logic [2:0] STATUS_ACCEPT      = 3'd0;
  localparam logic [2:0] STATUS_FORWARD     = 3'd1;
  localparam logic [2:0] STATUS_REPLAY_BANK = 3'd2;
  localparam logic [2:0] STATUS_REPLAY_FULL = 3'd3;
  localparam logic [2:0] STATUS_REPLAY_TWO  = 3'd4;

  // tag a is older than tag b when (a - b) mod 1024 is 512 or more, which is bit 9 of the difference
  function automatic logic tag_older(input logic [9:0] a, input logic [9:0] b);
    return a[9] ^ b[9] ^ (a[8:0] < b[8:0]);
  endfunction

  // tag t is the flush tag f or younger, where the second term takes in a distance of exactly 512
  function automatic logic tag_flushed(input logic [9:0] t, input logic [9:0] f);
    return !tag_older(t, f) || t[8:0] == f[8:0];
  endfunction

endpackage
