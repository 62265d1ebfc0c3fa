module lsq_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [68:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [68:0]  scan_out,
  input  logic         ldi0_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  ldi0_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]   ldi0_tag,
  input  logic [7:0]   ldi0_mask,
  input  logic         ldi1_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  ldi1_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]   ldi1_tag,
  input  logic [7:0]   ldi1_mask,
  input  logic         ldi2_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  ldi2_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]   ldi2_tag,
  input  logic [7:0]   ldi2_mask,
  output logic         ldv0_valid,
  output logic [2:0]   ldv0_status,
  output logic [15:0]  ldv0_handle,
  output logic         ldv1_valid,
  output logic [2:0]   ldv1_status,
  output logic [15:0]  ldv1_handle,
  output logic         ldv2_valid,
  output logic [2:0]   ldv2_status,
  output logic [15:0]  ldv2_handle,
  input  logic         sti0_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  sti0_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]   sti0_tag,
  input  logic [7:0]   sti0_mask,
  input  logic [63:0]  sti0_data,
  input  logic         sti1_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  sti1_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]   sti1_tag,
  input  logic [7:0]   sti1_mask,
  input  logic [63:0]  sti1_data,
  output logic         stv0_valid,
  output logic [2:0]   stv0_status,
  output logic [15:0]  stv0_handle,
  output logic         stv1_valid,
  output logic [2:0]   stv1_status,
  output logic [15:0]  stv1_handle,
  output logic         fwd0_valid,
  output logic [63:0]  fwd0_data,
  output logic [7:0]   fwd0_bytes,
  output logic         fwd1_valid,
  output logic [63:0]  fwd1_data,
  output logic [7:0]   fwd1_bytes,
  output logic         fwd2_valid,
  output logic [63:0]  fwd2_data,
  output logic [7:0]   fwd2_bytes,
  input  logic [9:0]   rob_head,
  input  logic         rob_flush_valid,
  input  logic [9:0]   rob_flush_tag,
  input  logic         rob_ret0_valid,
  input  logic         rob_ret1_valid,
  input  logic         rob_ret2_valid,
  input  logic         rob_ret3_valid,
  input  logic [15:0]  rob_ret0_handle,
  input  logic [15:0]  rob_ret1_handle,
  input  logic [15:0]  rob_ret2_handle,
  input  logic [15:0]  rob_ret3_handle,
  output logic         viol_valid,
  output logic [9:0]   viol_tag,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // resets
  logic core_rst_n_sync;
  logic apb_rst_n_sync;
  logic core_out_of_reset_apb;
  logic core_in_reset;
  logic bank_rst_n;

  lsq_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  lsq_reset_sync u_apb_reset_sync (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n_sync)
  );

  // core reset as seen by the APB side, a level taken through a synchronizer
  // The APB side is not reset with the core, so an asynchronous assertion
  // must not reach its response registers. The pin is sampled like any other
  // level from the far side, and both edges come two apb_clk edges later.
  logic core_rst_n_apb;

  lsq_sync u_core_reset_apb_sync (
    .clk      (apb_clk),
    .data_in  (core_rst_n),
    .data_out (core_rst_n_apb)
  );

  // test_mode bypass, as in the reset synchronizers
  (* keep *) logic core_reset_bypass;
  assign core_reset_bypass = test_mode & core_rst_n;
  assign core_out_of_reset_apb = (core_rst_n_apb & !test_mode) | core_reset_bypass;
  assign core_in_reset = !core_out_of_reset_apb;

  // the banks register their reset once more, so they leave reset two cycles after the top
  always_ff @(posedge core_clk)
    bank_rst_n <= core_rst_n_sync;

  // top chains are stitched in the layout
  assign scan_out[68:64] = '0;

  // load and store ports
  logic [2:0]   req_ld_valid;
  logic [134:0] req_ld_addr;
  logic [29:0]  req_ld_tag;
  logic [23:0]  req_ld_mask;
  logic [1:0]   req_st_valid;
  logic [89:0]  req_st_addr;
  logic [19:0]  req_st_tag;
  logic [15:0]  req_st_mask;
  logic [127:0] req_st_data;
  logic [2:0]   load_replay;
  logic [1:0]   store_replay;

  lsq_top_issue u_issue (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .load_valid   ({ldi2_valid, ldi1_valid, ldi0_valid}),
    .load_addr    ({ldi2_addr[47:3], ldi1_addr[47:3], ldi0_addr[47:3]}),
    .load_tag     ({ldi2_tag, ldi1_tag, ldi0_tag}),
    .load_mask    ({ldi2_mask, ldi1_mask, ldi0_mask}),
    .store_valid  ({sti1_valid, sti0_valid}),
    .store_addr   ({sti1_addr[47:3], sti0_addr[47:3]}),
    .store_tag    ({sti1_tag, sti0_tag}),
    .store_mask   ({sti1_mask, sti0_mask}),
    .store_data   ({sti1_data, sti0_data}),
    .req_ld_valid (req_ld_valid),
    .req_ld_addr  (req_ld_addr),
    .req_ld_tag   (req_ld_tag),
    .req_ld_mask  (req_ld_mask),
    .req_st_valid (req_st_valid),
    .req_st_addr  (req_st_addr),
    .req_st_tag   (req_st_tag),
    .req_st_mask  (req_st_mask),
    .req_st_data  (req_st_data),
    .load_replay  (load_replay),
    .store_replay (store_replay)
  );

  // ROB broadcast
  logic [9:0]  bank_head;
  logic        bank_flush_valid;
  logic [9:0]  bank_flush_tag;
  logic [3:0]  bank_ret_valid;
  logic [63:0] bank_ret_handle;
  logic        resolver_flush_valid;
  logic [9:0]  resolver_flush_tag;
  logic [2:0]  retire_malformed;

  lsq_top_rob u_rob (
    .clk                  (core_clk),
    .rst_n                (core_rst_n_sync),
    .rob_head             (rob_head),
    .rob_flush_valid      (rob_flush_valid),
    .rob_flush_tag        (rob_flush_tag),
    .rob_ret_valid        ({rob_ret3_valid, rob_ret2_valid, rob_ret1_valid, rob_ret0_valid}),
    .rob_ret_handle       ({rob_ret3_handle, rob_ret2_handle, rob_ret1_handle, rob_ret0_handle}),
    .bank_head            (bank_head),
    .bank_flush_valid     (bank_flush_valid),
    .bank_flush_tag       (bank_flush_tag),
    .bank_ret_valid       (bank_ret_valid),
    .bank_ret_handle      (bank_ret_handle),
    .resolver_flush_valid (resolver_flush_valid),
    .resolver_flush_tag   (resolver_flush_tag),
    .retire_malformed     (retire_malformed)
  );

  // banks
  logic         filter_disable;
  logic [23:0]  bank_ldv_port;
  logic [23:0]  bank_ldv_status;
  logic [127:0] bank_ldv_handle;
  logic [15:0]  bank_stv_port;
  logic [23:0]  bank_stv_status;
  logic [127:0] bank_stv_handle;
  logic [23:0]  bank_fwd_port;
  logic [511:0] bank_fwd_data;
  logic [63:0]  bank_fwd_bytes;
  logic [7:0]   bank_viol_valid;
  logic [79:0]  bank_viol_tag;
  logic [15:0]  bank_ev_filter_skip;
  logic [23:0]  bank_ev_retire_ignored;

  lsq_bank u_bank0 (
    .clk               (core_clk),
    .rst_n             (bank_rst_n),
    .bank_id           (3'd0),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0]),
    .filter_disable    (filter_disable),
    .req_ld_valid      (req_ld_valid),
    .req_ld_addr       (req_ld_addr),
    .req_ld_tag        (req_ld_tag),
    .req_ld_mask       (req_ld_mask),
    .req_st_valid      (req_st_valid),
    .req_st_addr       (req_st_addr),
    .req_st_tag        (req_st_tag),
    .req_st_mask       (req_st_mask),
    .req_st_data       (req_st_data),
    .rob_head          (bank_head),
    .rob_flush_valid   (bank_flush_valid),
    .rob_flush_tag     (bank_flush_tag),
    .rob_ret_valid     (bank_ret_valid),
    .rob_ret_handle    (bank_ret_handle),
    .ldv_port          (bank_ldv_port[2:0]),
    .ldv_status        (bank_ldv_status[2:0]),
    .ldv_handle        (bank_ldv_handle[15:0]),
    .stv_port          (bank_stv_port[1:0]),
    .stv_status        (bank_stv_status[2:0]),
    .stv_handle        (bank_stv_handle[15:0]),
    .fwd_port          (bank_fwd_port[2:0]),
    .fwd_data          (bank_fwd_data[63:0]),
    .fwd_bytes         (bank_fwd_bytes[7:0]),
    .viol_valid        (bank_viol_valid[0]),
    .viol_tag          (bank_viol_tag[9:0]),
    .ev_filter_skip    (bank_ev_filter_skip[1:0]),
    .ev_retire_ignored (bank_ev_retire_ignored[2:0])
  );

  lsq_bank u_bank1 (
    .clk               (core_clk),
    .rst_n             (bank_rst_n),
    .bank_id           (3'd1),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8]),
    .filter_disable    (filter_disable),
    .req_ld_valid      (req_ld_valid),
    .req_ld_addr       (req_ld_addr),
    .req_ld_tag        (req_ld_tag),
    .req_ld_mask       (req_ld_mask),
    .req_st_valid      (req_st_valid),
    .req_st_addr       (req_st_addr),
    .req_st_tag        (req_st_tag),
    .req_st_mask       (req_st_mask),
    .req_st_data       (req_st_data),
    .rob_head          (bank_head),
    .rob_flush_valid   (bank_flush_valid),
    .rob_flush_tag     (bank_flush_tag),
    .rob_ret_valid     (bank_ret_valid),
    .rob_ret_handle    (bank_ret_handle),
    .ldv_port          (bank_ldv_port[5:3]),
    .ldv_status        (bank_ldv_status[5:3]),
    .ldv_handle        (bank_ldv_handle[31:16]),
    .stv_port          (bank_stv_port[3:2]),
    .stv_status        (bank_stv_status[5:3]),
    .stv_handle        (bank_stv_handle[31:16]),
    .fwd_port          (bank_fwd_port[5:3]),
    .fwd_data          (bank_fwd_data[127:64]),
    .fwd_bytes         (bank_fwd_bytes[15:8]),
    .viol_valid        (bank_viol_valid[1]),
    .viol_tag          (bank_viol_tag[19:10]),
    .ev_filter_skip    (bank_ev_filter_skip[3:2]),
    .ev_retire_ignored (bank_ev_retire_ignored[5:3])
  );

  lsq_bank u_bank2 (
    .clk               (core_clk),
    .rst_n             (bank_rst_n),
    .bank_id           (3'd2),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16]),
    .filter_disable    (filter_disable),
    .req_ld_valid      (req_ld_valid),
    .req_ld_addr       (req_ld_addr),
    .req_ld_tag        (req_ld_tag),
    .req_ld_mask       (req_ld_mask),
    .req_st_valid      (req_st_valid),
    .req_st_addr       (req_st_addr),
    .req_st_tag        (req_st_tag),
    .req_st_mask       (req_st_mask),
    .req_st_data       (req_st_data),
    .rob_head          (bank_head),
    .rob_flush_valid   (bank_flush_valid),
    .rob_flush_tag     (bank_flush_tag),
    .rob_ret_valid     (bank_ret_valid),
    .rob_ret_handle    (bank_ret_handle),
    .ldv_port          (bank_ldv_port[8:6]),
    .ldv_status        (bank_ldv_status[8:6]),
    .ldv_handle        (bank_ldv_handle[47:32]),
    .stv_port          (bank_stv_port[5:4]),
    .stv_status        (bank_stv_status[8:6]),
    .stv_handle        (bank_stv_handle[47:32]),
    .fwd_port          (bank_fwd_port[8:6]),
    .fwd_data          (bank_fwd_data[191:128]),
    .fwd_bytes         (bank_fwd_bytes[23:16]),
    .viol_valid        (bank_viol_valid[2]),
    .viol_tag          (bank_viol_tag[29:20]),
    .ev_filter_skip    (bank_ev_filter_skip[5:4]),
    .ev_retire_ignored (bank_ev_retire_ignored[8:6])
  );

  lsq_bank u_bank3 (
    .clk               (core_clk),
    .rst_n             (bank_rst_n),
    .bank_id           (3'd3),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24]),
    .filter_disable    (filter_disable),
    .req_ld_valid      (req_ld_valid),
    .req_ld_addr       (req_ld_addr),
    .req_ld_tag        (req_ld_tag),
    .req_ld_mask       (req_ld_mask),
    .req_st_valid      (req_st_valid),
    .req_st_addr       (req_st_addr),
    .req_st_tag        (req_st_tag),
    .req_st_mask       (req_st_mask),
    .req_st_data       (req_st_data),
    .rob_head          (bank_head),
    .rob_flush_valid   (bank_flush_valid),
    .rob_flush_tag     (bank_flush_tag),
    .rob_ret_valid     (bank_ret_valid),
    .rob_ret_handle    (bank_ret_handle),
    .ldv_port          (bank_ldv_port[11:9]),
    .ldv_status        (bank_ldv_status[11:9]),
    .ldv_handle        (bank_ldv_handle[63:48]),
    .stv_port          (bank_stv_port[7:6]),
    .stv_status        (bank_stv_status[11:9]),
    .stv_handle        (bank_stv_handle[63:48]),
    .fwd_port          (bank_fwd_port[11:9]),
    .fwd_data          (bank_fwd_data[255:192]),
    .fwd_bytes         (bank_fwd_bytes[31:24]),
    .viol_valid        (bank_viol_valid[3]),
    .viol_tag          (bank_viol_tag[39:30]),
    .ev_filter_skip    (bank_ev_filter_skip[7:6]),
    .ev_retire_ignored (bank_ev_retire_ignored[11:9])
  );

  lsq_bank u_bank4 (
    .clk               (core_clk),
    .rst_n             (bank_rst_n),
    .bank_id           (3'd4),
    .scan_en           (scan_en),
    .scan_in           (scan_in[39:32]),
    .scan_out          (scan_out[39:32]),
    .filter_disable    (filter_disable),
    .req_ld_valid      (req_ld_valid),
    .req_ld_addr       (req_ld_addr),
    .req_ld_tag        (req_ld_tag),
    .req_ld_mask       (req_ld_mask),
    .req_st_valid      (req_st_valid),
    .req_st_addr       (req_st_addr),
    .req_st_tag        (req_st_tag),
    .req_st_mask       (req_st_mask),
    .req_st_data       (req_st_data),
    .rob_head          (bank_head),
    .rob_flush_valid   (bank_flush_valid),
    .rob_flush_tag     (bank_flush_tag),
    .rob_ret_valid     (bank_ret_valid),
    .rob_ret_handle    (bank_ret_handle),
    .ldv_port          (bank_ldv_port[14:12]),
    .ldv_status        (bank_ldv_status[14:12]),
    .ldv_handle        (bank_ldv_handle[79:64]),
    .stv_port          (bank_stv_port[9:8]),
    .stv_status        (bank_stv_status[14:12]),
    .stv_handle        (bank_stv_handle[79:64]),
    .fwd_port          (bank_fwd_port[14:12]),
    .fwd_data          (bank_fwd_data[319:256]),
    .fwd_bytes         (bank_fwd_bytes[39:32]),
    .viol_valid        (bank_viol_valid[4]),
    .viol_tag          (bank_viol_tag[49:40]),
    .ev_filter_skip    (bank_ev_filter_skip[9:8]),
    .ev_retire_ignored (bank_ev_retire_ignored[14:12])
  );

  lsq_bank u_bank5 (
    .clk               (core_clk),
    .rst_n             (bank_rst_n),
    .bank_id           (3'd5),
    .scan_en           (scan_en),
    .scan_in           (scan_in[47:40]),
    .scan_out          (scan_out[47:40]),
    .filter_disable    (filter_disable),
    .req_ld_valid      (req_ld_valid),
    .req_ld_addr       (req_ld_addr),
    .req_ld_tag        (req_ld_tag),
    .req_ld_mask       (req_ld_mask),
    .req_st_valid      (req_st_valid),
    .req_st_addr       (req_st_addr),
    .req_st_tag        (req_st_tag),
    .req_st_mask       (req_st_mask),
    .req_st_data       (req_st_data),
    .rob_head          (bank_head),
    .rob_flush_valid   (bank_flush_valid),
    .rob_flush_tag     (bank_flush_tag),
    .rob_ret_valid     (bank_ret_valid),
    .rob_ret_handle    (bank_ret_handle),
    .ldv_port          (bank_ldv_port[17:15]),
    .ldv_status        (bank_ldv_status[17:15]),
    .ldv_handle        (bank_ldv_handle[95:80]),
    .stv_port          (bank_stv_port[11:10]),
    .stv_status        (bank_stv_status[17:15]),
    .stv_handle        (bank_stv_handle[95:80]),
    .fwd_port          (bank_fwd_port[17:15]),
    .fwd_data          (bank_fwd_data[383:320]),
    .fwd_bytes         (bank_fwd_bytes[47:40]),
    .viol_valid        (bank_viol_valid[5]),
    .viol_tag          (bank_viol_tag[59:50]),
    .ev_filter_skip    (bank_ev_filter_skip[11:10]),
    .ev_retire_ignored (bank_ev_retire_ignored[17:15])
  );

  lsq_bank u_bank6 (
    .clk               (core_clk),
    .rst_n             (bank_rst_n),
    .bank_id           (3'd6),
    .scan_en           (scan_en),
    .scan_in           (scan_in[55:48]),
    .scan_out          (scan_out[55:48]),
    .filter_disable    (filter_disable),
    .req_ld_valid      (req_ld_valid),
    .req_ld_addr       (req_ld_addr),
    .req_ld_tag        (req_ld_tag),
    .req_ld_mask       (req_ld_mask),
    .req_st_valid      (req_st_valid),
    .req_st_addr       (req_st_addr),
    .req_st_tag        (req_st_tag),
    .req_st_mask       (req_st_mask),
    .req_st_data       (req_st_data),
    .rob_head          (bank_head),
    .rob_flush_valid   (bank_flush_valid),
    .rob_flush_tag     (bank_flush_tag),
    .rob_ret_valid     (bank_ret_valid),
    .rob_ret_handle    (bank_ret_handle),
    .ldv_port          (bank_ldv_port[20:18]),
    .ldv_status        (bank_ldv_status[20:18]),
    .ldv_handle        (bank_ldv_handle[111:96]),
    .stv_port          (bank_stv_port[13:12]),
    .stv_status        (bank_stv_status[20:18]),
    .stv_handle        (bank_stv_handle[111:96]),
    .fwd_port          (bank_fwd_port[20:18]),
    .fwd_data          (bank_fwd_data[447:384]),
    .fwd_bytes         (bank_fwd_bytes[55:48]),
    .viol_valid        (bank_viol_valid[6]),
    .viol_tag          (bank_viol_tag[69:60]),
    .ev_filter_skip    (bank_ev_filter_skip[13:12]),
    .ev_retire_ignored (bank_ev_retire_ignored[20:18])
  );

  lsq_bank u_bank7 (
    .clk               (core_clk),
    .rst_n             (bank_rst_n),
    .bank_id           (3'd7),
    .scan_en           (scan_en),
    .scan_in           (scan_in[63:56]),
    .scan_out          (scan_out[63:56]),
    .filter_disable    (filter_disable),
    .req_ld_valid      (req_ld_valid),
    .req_ld_addr       (req_ld_addr),
    .req_ld_tag        (req_ld_tag),
    .req_ld_mask       (req_ld_mask),
    .req_st_valid      (req_st_valid),
    .req_st_addr       (req_st_addr),
    .req_st_tag        (req_st_tag),
    .req_st_mask       (req_st_mask),
    .req_st_data       (req_st_data),
    .rob_head          (bank_head),
    .rob_flush_valid   (bank_flush_valid),
    .rob_flush_tag     (bank_flush_tag),
    .rob_ret_valid     (bank_ret_valid),
    .rob_ret_handle    (bank_ret_handle),
    .ldv_port          (bank_ldv_port[23:21]),
    .ldv_status        (bank_ldv_status[23:21]),
    .ldv_handle        (bank_ldv_handle[127:112]),
    .stv_port          (bank_stv_port[15:14]),
    .stv_status        (bank_stv_status[23:21]),
    .stv_handle        (bank_stv_handle[127:112]),
    .fwd_port          (bank_fwd_port[23:21]),
    .fwd_data          (bank_fwd_data[511:448]),
    .fwd_bytes         (bank_fwd_bytes[63:56]),
    .viol_valid        (bank_viol_valid[7]),
    .viol_tag          (bank_viol_tag[79:70]),
    .ev_filter_skip    (bank_ev_filter_skip[15:14]),
    .ev_retire_ignored (bank_ev_retire_ignored[23:21])
  );

  // verdicts to the west edge
  logic [2:0]  ldv_valid;
  logic [8:0]  ldv_status;
  logic [47:0] ldv_handle;
  logic [1:0]  stv_valid;
  logic [5:0]  stv_status;
  logic [31:0] stv_handle;

  lsq_top_verdict u_verdict (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .bank_ldv_port   (bank_ldv_port),
    .bank_ldv_status (bank_ldv_status),
    .bank_ldv_handle (bank_ldv_handle),
    .bank_stv_port   (bank_stv_port),
    .bank_stv_status (bank_stv_status),
    .bank_stv_handle (bank_stv_handle),
    .load_replay     (load_replay),
    .store_replay    (store_replay),
    .ldv_valid       (ldv_valid),
    .ldv_status      (ldv_status),
    .ldv_handle      (ldv_handle),
    .stv_valid       (stv_valid),
    .stv_status      (stv_status),
    .stv_handle      (stv_handle)
  );

  assign {ldv2_valid, ldv1_valid, ldv0_valid} = ldv_valid;
  assign {ldv2_status, ldv1_status, ldv0_status} = ldv_status;
  assign {ldv2_handle, ldv1_handle, ldv0_handle} = ldv_handle;
  assign {stv1_valid, stv0_valid} = stv_valid;
  assign {stv1_status, stv0_status} = stv_status;
  assign {stv1_handle, stv0_handle} = stv_handle;

  // forwarded data to the east edge
  lsq_top_forward u_forward (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .bank_fwd_port  (bank_fwd_port),
    .bank_fwd_data  (bank_fwd_data),
    .bank_fwd_bytes (bank_fwd_bytes),
    .fwd_valid      ({fwd2_valid, fwd1_valid, fwd0_valid}),
    .fwd_data       ({fwd2_data, fwd1_data, fwd0_data}),
    .fwd_bytes      ({fwd2_bytes, fwd1_bytes, fwd0_bytes})
  );

  // violation resolver
  lsq_top_resolver u_resolver (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .report_valid (bank_viol_valid),
    .report_tag   (bank_viol_tag),
    .flush_valid  (resolver_flush_valid),
    .flush_tag    (resolver_flush_tag),
    .viol_valid   (viol_valid),
    .viol_tag     (viol_tag)
  );

  // registers
  logic        request;
  logic        request_write;
  logic [3:0]  request_index;
  logic [1:0]  request_data;
  logic        acknowledge;
  logic [31:0] read_data;

  lsq_top_apb u_apb (
    .clk           (apb_clk),
    .rst_n         (apb_rst_n_sync),
    .core_in_reset (core_in_reset),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr[11:2]),
    .apb_pwdata    (apb_pwdata[1:0]),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .request       (request),
    .request_write (request_write),
    .request_index (request_index),
    .request_data  (request_data),
    .acknowledge   (acknowledge),
    .read_data     (read_data)
  );

  lsq_top_csr u_csr (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .scan_en           (scan_en),
    .request           (request),
    .request_write     (request_write),
    .request_index     (request_index),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .read_data         (read_data),
    .filter_disable    (filter_disable),
    .ldv_valid         (ldv_valid),
    .ldv_status        (ldv_status),
    .stv_valid         (stv_valid),
    .stv_status        (stv_status),
    .viol_valid        (viol_valid),
    .ev_filter_skip    (bank_ev_filter_skip),
    .ev_retire_ignored (bank_ev_retire_ignored),
    .retire_malformed  (retire_malformed)
  );

endmodule
