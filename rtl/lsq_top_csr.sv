module lsq_top_csr
  import lsq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        request_write,
  input  logic [3:0]  request_index,
  input  logic [1:0]  request_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        filter_disable,
  input  logic [2:0]  ldv_valid,
  input  logic [8:0]  ldv_status,
  input  logic [1:0]  stv_valid,
  input  logic [5:0]  stv_status,
  input  logic        viol_valid,
  input  logic [15:0] ev_filter_skip,
  input  logic [23:0] ev_retire_ignored,
  input  logic [2:0]  retire_malformed
);

  // request and acknowledge
  logic request_sync;
  logic serve;

  lsq_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // acknowledge follows the request in reset too, so that a transfer never hangs on a core in reset
  always_ff @(posedge clk)
    acknowledge <= request_sync;

  assign serve = request_sync && !acknowledge && rst_n;

  // control register
  logic ctrl_filter_disable_q;
  logic ctrl_count_freeze_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_filter_disable_q <= 1'b0;
      ctrl_count_freeze_q <= 1'b0;
    end else if (serve && request_write && request_index == 4'd1) begin
      ctrl_filter_disable_q <= request_data[0];
      ctrl_count_freeze_q <= request_data[1];
    end
  end

  always_ff @(posedge clk)
    filter_disable <= ctrl_filter_disable_q;

  // verdict counts, from the output registers
  logic [1:0] loads_accepted;
  logic [1:0] stores_accepted;
  logic [1:0] forwards;
  logic [2:0] replays_bank;
  logic [2:0] replays_full;
  logic [1:0] replays_two;
  logic [2:0] load_code;
  logic [2:0] store_code;

  always_comb begin
    loads_accepted = '0;
    stores_accepted = '0;
    forwards = '0;
    replays_bank = '0;
    replays_full = '0;
    replays_two = '0;
    for (int port = 0; port < 3; port++) begin
      load_code = ldv_status[3*port +: 3];
      loads_accepted = loads_accepted + 2'(ldv_valid[port] && (load_code == STATUS_ACCEPT || load_code == STATUS_FORWARD));
      forwards = forwards + 2'(ldv_valid[port] && load_code == STATUS_FORWARD);
      replays_bank = replays_bank + 3'(ldv_valid[port] && load_code == STATUS_REPLAY_BANK);
      replays_full = replays_full + 3'(ldv_valid[port] && load_code == STATUS_REPLAY_FULL);
      replays_two = replays_two + 2'(ldv_valid[port] && load_code == STATUS_REPLAY_TWO);
    end
    for (int port = 0; port < 2; port++) begin
      store_code = stv_status[3*port +: 3];
      stores_accepted = stores_accepted + 2'(stv_valid[port] && store_code == STATUS_ACCEPT);
      replays_bank = replays_bank + 3'(stv_valid[port] && store_code == STATUS_REPLAY_BANK);
      replays_full = replays_full + 3'(stv_valid[port] && store_code == STATUS_REPLAY_FULL);
    end
  end

  // bank event sums
  logic [4:0] filter_skips;
  logic [5:0] retires_ignored;

  always_comb begin
    filter_skips = '0;
    retires_ignored = 6'(retire_malformed);
    for (int bank = 0; bank < 8; bank++) begin
      filter_skips = filter_skips + 5'(ev_filter_skip[2*bank +: 2]);
      retires_ignored = retires_ignored + 6'(ev_retire_ignored[3*bank +: 3]);
    end
  end

  logic [1:0] loads_accepted_q;
  logic [1:0] stores_accepted_q;
  logic [1:0] forwards_q;
  logic [2:0] replays_bank_q;
  logic [2:0] replays_full_q;
  logic [1:0] replays_two_q;
  logic [4:0] filter_skips_q;
  logic       violations_q;
  logic [5:0] retires_ignored_q;

  always_ff @(posedge clk) begin
    loads_accepted_q <= loads_accepted;
    stores_accepted_q <= stores_accepted;
    forwards_q <= forwards;
    replays_bank_q <= replays_bank;
    replays_full_q <= replays_full;
    replays_two_q <= replays_two;
    filter_skips_q <= filter_skips;
    violations_q <= viol_valid;
    retires_ignored_q <= retires_ignored;
  end

  // performance counters
  logic [31:0] count [4:12];

  lsq_top_counter #(.WIDTH(2)) u_loads_accepted (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .freeze    (ctrl_count_freeze_q),
    .increment (loads_accepted_q),
    .count     (count[4])
  );

  lsq_top_counter #(.WIDTH(2)) u_stores_accepted (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .freeze    (ctrl_count_freeze_q),
    .increment (stores_accepted_q),
    .count     (count[5])
  );

  lsq_top_counter #(.WIDTH(2)) u_forwards (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .freeze    (ctrl_count_freeze_q),
    .increment (forwards_q),
    .count     (count[6])
  );

  lsq_top_counter #(.WIDTH(3)) u_replay_bank (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .freeze    (ctrl_count_freeze_q),
    .increment (replays_bank_q),
    .count     (count[7])
  );

  lsq_top_counter #(.WIDTH(3)) u_replay_full (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .freeze    (ctrl_count_freeze_q),
    .increment (replays_full_q),
    .count     (count[8])
  );

  lsq_top_counter #(.WIDTH(2)) u_replay_two (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .freeze    (ctrl_count_freeze_q),
    .increment (replays_two_q),
    .count     (count[9])
  );

  lsq_top_counter #(.WIDTH(5)) u_filter_skips (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .freeze    (ctrl_count_freeze_q),
    .increment (filter_skips_q),
    .count     (count[10])
  );

  lsq_top_counter #(.WIDTH(1)) u_violations (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .freeze    (ctrl_count_freeze_q),
    .increment (violations_q),
    .count     (count[11])
  );

  lsq_top_counter #(.WIDTH(6)) u_retire_ignored (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .freeze    (ctrl_count_freeze_q),
    .increment (retires_ignored_q),
    .count     (count[12])
  );

  // read holding register
  logic [31:0] read_value;
  logic        hold_clk;

  always_comb begin
    read_value = '0;
    if (request_index == 4'd1)
      read_value = {30'd0, ctrl_count_freeze_q, ctrl_filter_disable_q};
    for (int index = 4; index <= 12; index++)
      if (request_index == 4'(index))
        read_value = count[index];
  end

  // no reset term in this enable: the holding register has no reset, and a
  // value taken in reset only goes out with pslverr, as zero
  lsq_clock_gate u_hold_clock_gate (
    .clk         (clk),
    .enable      (request_sync && !acknowledge),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk)
    read_data <= read_value;

endmodule
