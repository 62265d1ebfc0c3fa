module lsq_top_verdict
  import lsq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [23:0]  bank_ldv_port,
  input  logic [23:0]  bank_ldv_status,
  input  logic [127:0] bank_ldv_handle,
  input  logic [15:0]  bank_stv_port,
  input  logic [23:0]  bank_stv_status,
  input  logic [127:0] bank_stv_handle,
  input  logic [2:0]   load_replay,
  input  logic [1:0]   store_replay,
  output logic [2:0]   ldv_valid,
  output logic [8:0]   ldv_status,
  output logic [47:0]  ldv_handle,
  output logic [1:0]   stv_valid,
  output logic [5:0]   stv_status,
  output logic [31:0]  stv_handle
);

  // merge of the bank answers, at most one bank a port
  logic [2:0]  load_valid;
  logic [8:0]  load_status;
  logic [47:0] load_handle;
  logic [1:0]  store_valid;
  logic [5:0]  store_status;
  logic [31:0] store_handle;

  always_comb begin
    load_valid = '0;
    load_status = '0;
    load_handle = '0;
    store_valid = '0;
    store_status = '0;
    store_handle = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int port = 0; port < 3; port++) begin
        load_valid[port] = load_valid[port] | bank_ldv_port[3*bank + port];
        load_status[3*port +: 3] = load_status[3*port +: 3] | (bank_ldv_status[3*bank +: 3] & {3{bank_ldv_port[3*bank + port]}});
        load_handle[16*port +: 16] = load_handle[16*port +: 16] | (bank_ldv_handle[16*bank +: 16] & {16{bank_ldv_port[3*bank + port]}});
      end
      for (int port = 0; port < 2; port++) begin
        store_valid[port] = store_valid[port] | bank_stv_port[2*bank + port];
        store_status[3*port +: 3] = store_status[3*port +: 3] | (bank_stv_status[3*bank +: 3] & {3{bank_stv_port[2*bank + port]}});
        store_handle[16*port +: 16] = store_handle[16*port +: 16] | (bank_stv_handle[16*bank +: 16] & {16{bank_stv_port[2*bank + port]}});
      end
    end
  end

  // spine registers
  logic [2:0]  load_valid_q;
  logic [8:0]  load_status_q;
  logic [47:0] load_handle_q;
  logic [1:0]  store_valid_q;
  logic [5:0]  store_status_q;
  logic [31:0] store_handle_q;

  always_ff @(posedge clk) begin
    load_valid_q <= load_valid;
    store_valid_q <= store_valid;
    load_status_q <= load_status;
    load_handle_q <= load_handle;
    store_status_q <= store_status;
    store_handle_q <= store_handle;
  end

  // store verdicts wait one more cycle to leave with their violation reports
  logic [1:0]  store_delay_valid_q;
  logic [5:0]  store_delay_status_q;
  logic [31:0] store_delay_handle_q;

  always_ff @(posedge clk) begin
    store_delay_valid_q <= store_valid_q;
    store_delay_status_q <= store_status_q;
    store_delay_handle_q <= store_handle_q;
  end

  // west output registers
  logic [2:0] load_answer;
  logic [2:0] load_collision;
  logic [1:0] store_answer;
  logic [1:0] store_collision;

  assign load_answer = load_valid_q & {3{rst_n}};
  assign load_collision = load_replay & {3{rst_n}};
  assign store_answer = store_delay_valid_q & {2{rst_n}};
  assign store_collision = store_replay & {2{rst_n}};

  always_ff @(posedge clk) begin
    for (int port = 0; port < 3; port++) begin
      ldv_valid[port] <= load_answer[port] || load_collision[port];
      ldv_status[3*port +: 3] <= (load_status_q[3*port +: 3] & {3{load_answer[port]}}) | (STATUS_REPLAY_BANK & {3{load_collision[port]}});
      ldv_handle[16*port +: 16] <= load_handle_q[16*port +: 16] & {16{load_answer[port]}};
    end
    for (int port = 0; port < 2; port++) begin
      stv_valid[port] <= store_answer[port] || store_collision[port];
      stv_status[3*port +: 3] <= (store_delay_status_q[3*port +: 3] & {3{store_answer[port]}}) | (STATUS_REPLAY_BANK & {3{store_collision[port]}});
      stv_handle[16*port +: 16] <= store_delay_handle_q[16*port +: 16] & {16{store_answer[port]}};
    end
  end

endmodule
