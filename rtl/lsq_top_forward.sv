module lsq_top_forward (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [23:0]  bank_fwd_port,
  input  logic [511:0] bank_fwd_data,
  input  logic [63:0]  bank_fwd_bytes,
  output logic [2:0]   fwd_valid,
  output logic [191:0] fwd_data,
  output logic [23:0]  fwd_bytes
);

  // merge of the bank answers, at most one bank a port
  logic [2:0]   valid;
  logic [191:0] data;
  logic [23:0]  bytes;

  always_comb begin
    valid = '0;
    data = '0;
    bytes = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int port = 0; port < 3; port++) begin
        valid[port] = valid[port] | bank_fwd_port[3*bank + port];
        data[64*port +: 64] = data[64*port +: 64] | (bank_fwd_data[64*bank +: 64] & {64{bank_fwd_port[3*bank + port]}});
        bytes[8*port +: 8] = bytes[8*port +: 8] | (bank_fwd_bytes[8*bank +: 8] & {8{bank_fwd_port[3*bank + port]}});
      end
    end
  end

  // east column registers
  logic [2:0]   valid_q;
  logic [191:0] data_q;
  logic [23:0]  bytes_q;

  always_ff @(posedge clk) begin
    valid_q <= valid;
    data_q <= data;
    bytes_q <= bytes;
  end

  // east output registers
  logic [2:0] answer;

  assign answer = valid_q & {3{rst_n}};

  always_ff @(posedge clk) begin
    fwd_valid <= answer;
    for (int port = 0; port < 3; port++) begin
      fwd_data[64*port +: 64] <= data_q[64*port +: 64] & {64{answer[port]}};
      fwd_bytes[8*port +: 8] <= bytes_q[8*port +: 8] & {8{answer[port]}};
    end
  end

endmodule
