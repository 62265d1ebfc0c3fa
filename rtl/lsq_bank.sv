module lsq_bank #(
  parameter int BLOOM_COUNTERS = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   bank_id,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         filter_disable,

  input  logic [2:0]   req_ld_valid,
  input  logic [134:0] req_ld_addr,
  input  logic [29:0]  req_ld_tag,
  input  logic [23:0]  req_ld_mask,
  input  logic [1:0]   req_st_valid,
  input  logic [89:0]  req_st_addr,
  input  logic [19:0]  req_st_tag,
  input  logic [15:0]  req_st_mask,
  input  logic [127:0] req_st_data,

  input  logic [9:0]   rob_head,
  input  logic         rob_flush_valid,
  input  logic [9:0]   rob_flush_tag,
  input  logic [3:0]   rob_ret_valid,
  input  logic [63:0]  rob_ret_handle,

  output logic [2:0]   ldv_port,
  output logic [2:0]   ldv_status,
  output logic [15:0]  ldv_handle,
  output logic [1:0]   stv_port,
  output logic [2:0]   stv_status,
  output logic [15:0]  stv_handle,
  output logic [2:0]   fwd_port,
  output logic [63:0]  fwd_data,
  output logic [7:0]   fwd_bytes,
  output logic         viol_valid,
  output logic [9:0]   viol_tag,
  output logic [1:0]   ev_filter_skip,
  output logic [2:0]   ev_retire_ignored
);

  localparam int INDEX_WIDTH = $clog2(BLOOM_COUNTERS / 2);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  logic reset;

  always_ff @(posedge clk)
    reset <= !rst_n;

  // input select, end of cycle c+2
  logic                   load_valid;
  logic [2:0]             load_port;
  logic [5:0]             load_set;
  logic [13:0]            load_partial;
  logic [21:0]            load_upper;
  logic [9:0]             load_tag;
  logic [7:0]             load_mask;
  logic [INDEX_WIDTH-1:0] load_index0;
  logic [INDEX_WIDTH-1:0] load_index1;
  logic                   store_valid;
  logic [1:0]             store_port;
  logic [5:0]             store_set;
  logic [13:0]            store_partial;
  logic [21:0]            store_upper;
  logic [9:0]             store_tag;
  logic [7:0]             store_mask;
  logic [63:0]            store_data;
  logic [INDEX_WIDTH-1:0] store_index0;
  logic [INDEX_WIDTH-1:0] store_index1;
  logic [9:0]             head;
  logic                   flush_valid;
  logic [9:0]             flush_tag;
  logic [3:0]             retire_valid;
  logic [3:0]             retire_store;
  logic [6:0]             retire_entry [4];
  logic                   filter_off;

  lsq_bank_input_select #(
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_input_select (
    .clk             (clk),
    .reset           (reset),
    .bank_id         (bank_id),
    .filter_disable  (filter_disable),
    .req_ld_valid    (req_ld_valid),
    .req_ld_addr     (req_ld_addr),
    .req_ld_tag      (req_ld_tag),
    .req_ld_mask     (req_ld_mask),
    .req_st_valid    (req_st_valid),
    .req_st_addr     (req_st_addr),
    .req_st_tag      (req_st_tag),
    .req_st_mask     (req_st_mask),
    .req_st_data     (req_st_data),
    .rob_head        (rob_head),
    .rob_flush_valid (rob_flush_valid),
    .rob_flush_tag   (rob_flush_tag),
    .rob_ret_valid   (rob_ret_valid),
    .rob_ret_handle  (rob_ret_handle),
    .load_valid      (load_valid),
    .load_port       (load_port),
    .load_set        (load_set),
    .load_partial    (load_partial),
    .load_upper      (load_upper),
    .load_tag        (load_tag),
    .load_mask       (load_mask),
    .load_index0     (load_index0),
    .load_index1     (load_index1),
    .store_valid     (store_valid),
    .store_port      (store_port),
    .store_set       (store_set),
    .store_partial   (store_partial),
    .store_upper     (store_upper),
    .store_tag       (store_tag),
    .store_mask      (store_mask),
    .store_data      (store_data),
    .store_index0    (store_index0),
    .store_index1    (store_index1),
    .head            (head),
    .flush_valid     (flush_valid),
    .flush_tag       (flush_tag),
    .retire_valid    (retire_valid),
    .retire_store    (retire_store),
    .retire_entry    (retire_entry),
    .filter_off      (filter_off)
  );

  // entry states
  logic                   load_alloc_ok;
  logic                   load_alloc_way;
  logic [1:0]             load_set_live;
  logic [9:0]             load_set_tag [2];
  logic [5:0]             load_check_set;
  logic [1:0]             load_check_live;
  logic                   load_empty;
  logic                   load_free_valid;
  logic [INDEX_WIDTH-1:0] load_free_index0;
  logic [INDEX_WIDTH-1:0] load_free_index1;
  logic                   cancel_valid;
  logic [6:0]             cancel_entry;

  logic                   store_alloc_ok;
  logic                   store_alloc_way;
  logic [1:0]             store_set_live;
  logic [9:0]             store_set_tag [2];
  logic [21:0]            store_probe_upper [2];
  logic [5:0]             store_check_set;
  logic [1:0]             store_check_live;
  logic [127:0]           store_live;
  logic                   store_empty;
  logic                   store_free_valid;
  logic [INDEX_WIDTH-1:0] store_free_index0;
  logic [INDEX_WIDTH-1:0] store_free_index1;
  logic [127:0]           retire;

  // the load array has no upper address bits, and its live vector is only needed for retire handles
  /* verilator lint_off PINCONNECTEMPTY */
  lsq_bank_entries #(
    .STORE       (1'b0),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_load_entries (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .alloc_valid  (load_valid),
    .alloc_set    (load_set),
    .alloc_tag    (load_tag),
    .alloc_index0 (load_index0),
    .alloc_index1 (load_index1),
    .alloc_upper  (22'd0),
    .alloc_ok     (load_alloc_ok),
    .alloc_way    (load_alloc_way),
    .set_live     (load_set_live),
    .set_tag      (load_set_tag),
    .head         (head),
    .flush_valid  (flush_valid),
    .flush_tag    (flush_tag),
    .retire       (128'd0),
    .cancel_valid (cancel_valid),
    .cancel_entry (cancel_entry),
    .probe_set    (6'd0),
    .probe_upper  (),
    .check_set    (store_check_set),
    .check_live   (load_check_live),
    .live         (),
    .empty        (load_empty),
    .free_valid   (load_free_valid),
    .free_index0  (load_free_index0),
    .free_index1  (load_free_index1)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  lsq_bank_entries #(
    .STORE       (1'b1),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_store_entries (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .alloc_valid  (store_valid),
    .alloc_set    (store_set),
    .alloc_tag    (store_tag),
    .alloc_index0 (store_index0),
    .alloc_index1 (store_index1),
    .alloc_upper  (store_upper),
    .alloc_ok     (store_alloc_ok),
    .alloc_way    (store_alloc_way),
    .set_live     (store_set_live),
    .set_tag      (store_set_tag),
    .head         (head),
    .flush_valid  (flush_valid),
    .flush_tag    (flush_tag),
    .retire       (retire),
    .cancel_valid (1'b0),
    .cancel_entry (7'd0),
    .probe_set    (load_set),
    .probe_upper  (store_probe_upper),
    .check_set    (load_check_set),
    .check_live   (store_check_live),
    .live         (store_live),
    .empty        (store_empty),
    .free_valid   (store_free_valid),
    .free_index0  (store_free_index0),
    .free_index1  (store_free_index1)
  );

  lsq_bank_retire u_retire (
    .clk          (clk),
    .reset        (reset),
    .retire_valid (retire_valid),
    .retire_store (retire_store),
    .retire_entry (retire_entry),
    .store_live   (store_live),
    .retire       (retire),
    .ignored      (ev_retire_ignored)
  );

  // filters
  logic load_filter_zero;
  logic store_filter_zero;

  lsq_bank_filter #(
    .BLOOM_COUNTERS (BLOOM_COUNTERS)
  ) u_load_filter (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .clear         (load_empty),
    .inc_valid     (load_alloc_ok),
    .inc_index0    (load_index0),
    .inc_index1    (load_index1),
    .dec_valid     (load_free_valid),
    .dec_index0    (load_free_index0),
    .dec_index1    (load_free_index1),
    .lookup_index0 (store_index0),
    .lookup_index1 (store_index1),
    .lookup_zero   (load_filter_zero)
  );

  lsq_bank_filter #(
    .BLOOM_COUNTERS (BLOOM_COUNTERS)
  ) u_store_filter (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .clear         (store_empty),
    .inc_valid     (store_alloc_ok),
    .inc_index0    (store_index0),
    .inc_index1    (store_index1),
    .dec_valid     (store_free_valid),
    .dec_index0    (store_free_index0),
    .dec_index1    (store_free_index1),
    .lookup_index0 (load_index0),
    .lookup_index1 (load_index1),
    .lookup_zero   (store_filter_zero)
  );

  // arrays
  logic        load_tag_write_enable;
  logic [5:0]  load_tag_write_addr;
  logic [63:0] load_tag_write_data;
  logic [63:0] load_tag_write_mask;
  logic        load_tag_read_enable;
  logic [5:0]  load_tag_read_addr;
  logic [63:0] load_tag_read_data;
  logic        store_tag_write_enable;
  logic [5:0]  store_tag_write_addr;
  logic [63:0] store_tag_write_data;
  logic [63:0] store_tag_write_mask;
  logic        store_tag_read_enable;
  logic [5:0]  store_tag_read_addr;
  logic [63:0] store_tag_read_data;
  logic        store_data_write_enable;
  logic [6:0]  store_data_write_addr;
  logic [63:0] store_data_write_data;
  logic        store_data_read_enable;
  logic [6:0]  store_data_read_addr;
  logic [63:0] store_data_read_data;

  lsq_sram_64x64 u_load_tags (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (load_tag_read_enable),
    .read_addr    (load_tag_read_addr),
    .read_data    (load_tag_read_data),
    .write_enable (load_tag_write_enable),
    .write_addr   (load_tag_write_addr),
    .write_data   (load_tag_write_data),
    .write_mask   (load_tag_write_mask)
  );

  lsq_sram_64x64 u_store_tags (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (store_tag_read_enable),
    .read_addr    (store_tag_read_addr),
    .read_data    (store_tag_read_data),
    .write_enable (store_tag_write_enable),
    .write_addr   (store_tag_write_addr),
    .write_data   (store_tag_write_data),
    .write_mask   (store_tag_write_mask)
  );

  lsq_sram_128x64 u_store_data (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (store_data_read_enable),
    .read_addr    (store_data_read_addr),
    .read_data    (store_data_read_data),
    .write_enable (store_data_write_enable),
    .write_addr   (store_data_write_addr),
    .write_data   (store_data_write_data),
    .write_mask   ({64{1'b1}})
  );

  // pipelines
  logic       load_skip;
  logic       load_eviction_valid;
  logic [9:0] load_eviction_tag;

  lsq_bank_load_pipe u_load_pipe (
    .clk                    (clk),
    .reset                  (reset),
    .bank_id                (bank_id),
    .filter_off             (filter_off),
    .head                   (head),
    .a_valid                (load_valid),
    .a_port                 (load_port),
    .a_set                  (load_set),
    .a_partial              (load_partial),
    .a_upper                (load_upper),
    .a_tag                  (load_tag),
    .a_mask                 (load_mask),
    .alloc_ok               (load_alloc_ok),
    .alloc_way              (load_alloc_way),
    .set_live               (load_set_live),
    .set_tag                (load_set_tag),
    .probe_upper            (store_probe_upper),
    .filter_zero            (store_filter_zero),
    .check_set              (load_check_set),
    .check_live             (store_check_live),
    .load_tag_write_enable  (load_tag_write_enable),
    .load_tag_write_addr    (load_tag_write_addr),
    .load_tag_write_data    (load_tag_write_data),
    .load_tag_write_mask    (load_tag_write_mask),
    .store_tag_read_enable  (store_tag_read_enable),
    .store_tag_read_addr    (store_tag_read_addr),
    .store_tag_read_data    (store_tag_read_data),
    .store_data_read_enable (store_data_read_enable),
    .store_data_read_addr   (store_data_read_addr),
    .store_data_read_data   (store_data_read_data),
    .skip                   (load_skip),
    .cancel_valid           (cancel_valid),
    .cancel_entry           (cancel_entry),
    .eviction_valid         (load_eviction_valid),
    .eviction_tag           (load_eviction_tag),
    .ldv_port               (ldv_port),
    .ldv_status             (ldv_status),
    .ldv_handle             (ldv_handle),
    .fwd_port               (fwd_port),
    .fwd_data               (fwd_data),
    .fwd_bytes              (fwd_bytes)
  );

  logic       store_skip;
  logic       store_eviction_valid;
  logic [9:0] store_eviction_tag;
  logic [1:0] violation_hit;
  logic [9:0] violation_tag [2];

  lsq_bank_store_pipe u_store_pipe (
    .clk                     (clk),
    .reset                   (reset),
    .bank_id                 (bank_id),
    .filter_off              (filter_off),
    .head                    (head),
    .a_valid                 (store_valid),
    .a_port                  (store_port),
    .a_set                   (store_set),
    .a_partial               (store_partial),
    .a_tag                   (store_tag),
    .a_mask                  (store_mask),
    .a_data                  (store_data),
    .alloc_ok                (store_alloc_ok),
    .alloc_way               (store_alloc_way),
    .set_live                (store_set_live),
    .set_tag                 (store_set_tag),
    .filter_zero             (load_filter_zero),
    .check_set               (store_check_set),
    .check_live              (load_check_live),
    .store_tag_write_enable  (store_tag_write_enable),
    .store_tag_write_addr    (store_tag_write_addr),
    .store_tag_write_data    (store_tag_write_data),
    .store_tag_write_mask    (store_tag_write_mask),
    .store_data_write_enable (store_data_write_enable),
    .store_data_write_addr   (store_data_write_addr),
    .store_data_write_data   (store_data_write_data),
    .load_tag_read_enable    (load_tag_read_enable),
    .load_tag_read_addr      (load_tag_read_addr),
    .load_tag_read_data      (load_tag_read_data),
    .skip                    (store_skip),
    .eviction_valid          (store_eviction_valid),
    .eviction_tag            (store_eviction_tag),
    .violation_hit           (violation_hit),
    .violation_tag           (violation_tag),
    .stv_port                (stv_port),
    .stv_status              (stv_status),
    .stv_handle              (stv_handle)
  );

  lsq_bank_violation u_violation (
    .clk                  (clk),
    .reset                (reset),
    .flush_valid          (flush_valid),
    .flush_tag            (flush_tag),
    .violation_hit        (violation_hit),
    .violation_tag        (violation_tag),
    .load_eviction_valid  (load_eviction_valid),
    .load_eviction_tag    (load_eviction_tag),
    .store_eviction_valid (store_eviction_valid),
    .store_eviction_tag   (store_eviction_tag),
    .viol_valid           (viol_valid),
    .viol_tag             (viol_tag)
  );

  // performance events
  always_ff @(posedge clk) begin
    if (reset)
      ev_filter_skip <= '0;
    else
      ev_filter_skip <= 2'(load_skip) + 2'(store_skip);
  end

endmodule
