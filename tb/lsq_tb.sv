`timescale 1ns / 1ps

module lsq_tb;

  import lsq_tb_pkg::*;
  import lsq_ref_model_pkg::*;

  // run options
  string test_name;
  string remaining;
  int unsigned seed;
  real core_period;
  real apb_period;
  int errors;
  int error_limit;
  bit finished;

  // clocks and resets
  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;
  logic test_mode;
  int core_high_ps;
  int core_low_ps;

  // design under test
  core_in_t drive;
  core_out_t seen;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [NUM_SCAN_CHAINS-1:0] scan_out;

  wire ldv0_valid;
  wire [2:0] ldv0_status;
  wire [15:0] ldv0_handle;
  wire ldv1_valid;
  wire [2:0] ldv1_status;
  wire [15:0] ldv1_handle;
  wire ldv2_valid;
  wire [2:0] ldv2_status;
  wire [15:0] ldv2_handle;
  wire stv0_valid;
  wire [2:0] stv0_status;
  wire [15:0] stv0_handle;
  wire stv1_valid;
  wire [2:0] stv1_status;
  wire [15:0] stv1_handle;
  wire fwd0_valid;
  wire [63:0] fwd0_data;
  wire [7:0] fwd0_bytes;
  wire fwd1_valid;
  wire [63:0] fwd1_data;
  wire [7:0] fwd1_bytes;
  wire fwd2_valid;
  wire [63:0] fwd2_data;
  wire [7:0] fwd2_bytes;
  wire viol_valid;
  wire [9:0] viol_tag;

  lsq_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         ({NUM_SCAN_CHAINS{1'b0}}),
    .scan_out        (scan_out),
    .ldi0_valid      (drive.ld_valid[0]),
    .ldi0_addr       (drive.ld_addr[0]),
    .ldi0_tag        (drive.ld_tag[0]),
    .ldi0_mask       (drive.ld_mask[0]),
    .ldi1_valid      (drive.ld_valid[1]),
    .ldi1_addr       (drive.ld_addr[1]),
    .ldi1_tag        (drive.ld_tag[1]),
    .ldi1_mask       (drive.ld_mask[1]),
    .ldi2_valid      (drive.ld_valid[2]),
    .ldi2_addr       (drive.ld_addr[2]),
    .ldi2_tag        (drive.ld_tag[2]),
    .ldi2_mask       (drive.ld_mask[2]),
    .ldv0_valid      (ldv0_valid),
    .ldv0_status     (ldv0_status),
    .ldv0_handle     (ldv0_handle),
    .ldv1_valid      (ldv1_valid),
    .ldv1_status     (ldv1_status),
    .ldv1_handle     (ldv1_handle),
    .ldv2_valid      (ldv2_valid),
    .ldv2_status     (ldv2_status),
    .ldv2_handle     (ldv2_handle),
    .sti0_valid      (drive.st_valid[0]),
    .sti0_addr       (drive.st_addr[0]),
    .sti0_tag        (drive.st_tag[0]),
    .sti0_mask       (drive.st_mask[0]),
    .sti0_data       (drive.st_data[0]),
    .sti1_valid      (drive.st_valid[1]),
    .sti1_addr       (drive.st_addr[1]),
    .sti1_tag        (drive.st_tag[1]),
    .sti1_mask       (drive.st_mask[1]),
    .sti1_data       (drive.st_data[1]),
    .stv0_valid      (stv0_valid),
    .stv0_status     (stv0_status),
    .stv0_handle     (stv0_handle),
    .stv1_valid      (stv1_valid),
    .stv1_status     (stv1_status),
    .stv1_handle     (stv1_handle),
    .fwd0_valid      (fwd0_valid),
    .fwd0_data       (fwd0_data),
    .fwd0_bytes      (fwd0_bytes),
    .fwd1_valid      (fwd1_valid),
    .fwd1_data       (fwd1_data),
    .fwd1_bytes      (fwd1_bytes),
    .fwd2_valid      (fwd2_valid),
    .fwd2_data       (fwd2_data),
    .fwd2_bytes      (fwd2_bytes),
    .rob_head        (drive.head),
    .rob_flush_valid (drive.flush_valid),
    .rob_flush_tag   (drive.flush_tag),
    .rob_ret0_valid  (drive.ret_valid[0]),
    .rob_ret1_valid  (drive.ret_valid[1]),
    .rob_ret2_valid  (drive.ret_valid[2]),
    .rob_ret3_valid  (drive.ret_valid[3]),
    .rob_ret0_handle (drive.ret_handle[0]),
    .rob_ret1_handle (drive.ret_handle[1]),
    .rob_ret2_handle (drive.ret_handle[2]),
    .rob_ret3_handle (drive.ret_handle[3]),
    .viol_valid      (viol_valid),
    .viol_tag        (viol_tag),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  always_comb begin
    seen = '0;
    seen.ldv_valid = {ldv2_valid, ldv1_valid, ldv0_valid};
    seen.ldv_status = {ldv2_status, ldv1_status, ldv0_status};
    seen.ldv_handle = {ldv2_handle, ldv1_handle, ldv0_handle};
    seen.stv_valid = {stv1_valid, stv0_valid};
    seen.stv_status = {stv1_status, stv0_status};
    seen.stv_handle = {stv1_handle, stv0_handle};
    seen.fwd_valid = {fwd2_valid, fwd1_valid, fwd0_valid};
    seen.fwd_data = {fwd2_data, fwd1_data, fwd0_data};
    seen.fwd_bytes = {fwd2_bytes, fwd1_bytes, fwd0_bytes};
    seen.viol_valid = viol_valid;
    seen.viol_tag = viol_tag;
  end

  // error reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void test_fail(string message);
    fail({"test expectation: ", message});
  endfunction

  // reset pin history, for the APB checks
  realtime core_low_start [$];
  realtime core_low_end [$];
  localparam realtime NEVER = 1.0e12;

  function automatic void set_core_reset(bit asserted);
    if (asserted && core_rst_n === 1'b1) begin
      core_low_start.push_back($realtime);
      core_low_end.push_back(NEVER);
    end
    if (!asserted && core_rst_n !== 1'b1 && core_low_end.size() > 0)
      core_low_end[core_low_end.size() - 1] = $realtime;
    core_rst_n = !asserted;
  endfunction

  function automatic void set_apb_reset(bit asserted);
    apb_rst_n = !asserted;
  endfunction

  function automatic bit core_low_anywhere(realtime first, realtime last);
    foreach (core_low_start[n]) begin
      if (core_low_start[n] <= last && core_low_end[n] >= first) return 1;
    end
    return 0;
  endfunction

  function automatic bit core_low_throughout(realtime first, realtime last);
    foreach (core_low_start[n]) begin
      if (core_low_start[n] <= first && core_low_end[n] >= last) return 1;
    end
    return 0;
  endfunction

  // core_rst_n as an apb_clk edge samples it: 0 low, 1 high, 2 either, for a change within the setup window
  localparam realtime SAMPLE_WINDOW = 0.1;

  function automatic int core_pin_at(realtime edge_time);
    if (core_low_throughout(edge_time - SAMPLE_WINDOW, edge_time + SAMPLE_WINDOW)) return 0;
    if (!core_low_anywhere(edge_time - SAMPLE_WINDOW, edge_time + SAMPLE_WINDOW)) return 1;
    return 2;
  endfunction

  function automatic realtime core_reset_length();
    realtime by_core;
    realtime by_apb;
    by_core = CORE_RESET_CORE_CYCLES * core_period;
    by_apb = CORE_RESET_APB_CYCLES * apb_period;
    return by_core > by_apb ? by_core : by_apb;
  endfunction

  function automatic realtime apb_reset_length();
    realtime by_core;
    realtime by_apb;
    by_core = APB_RESET_CORE_CYCLES * core_period;
    by_apb = APB_RESET_APB_CYCLES * apb_period;
    return by_core > by_apb ? by_core : by_apb;
  endfunction

  // CTRL as the bench knows it
  logic [31:0] ctrl_value;
  logic [31:0] ctrl_alternative;
  bit ctrl_unknown;
  bit ctrl_write_pending;

  function automatic int filter_mode();
    if (ctrl_unknown && ctrl_alternative[0] !== ctrl_value[0]) return FILTER_UNKNOWN;
    return ctrl_value[0] ? FILTER_DISABLED : FILTER_ENABLED;
  endfunction

  function automatic int freeze_mode();
    if (ctrl_unknown && ctrl_alternative[1] !== ctrl_value[1]) return COUNT_UNKNOWN;
    return ctrl_value[1] ? COUNT_FROZEN : COUNT_RUNNING;
  endfunction

  // with test_mode high the synchronizers are bypassed, and the core takes inputs from the first edge
  // that samples core_rst_n high
  function automatic int release_cycles();
    return test_mode === 1'b1 ? 0 : 2;
  endfunction

  // reference model and core-side monitor
  lsq_ref_model model;
  longint core_cycle;
  bit core_low_last;
  bit core_low_before;
  int core_high_count;

  // latency and throughput measurement
  bit load_waiting [HISTORY][NUM_LOADS];
  bit store_waiting [HISTORY][NUM_STORES];
  bit forward_waiting [HISTORY][NUM_LOADS];
  longint store_seen_at [HISTORY][NUM_STORES];
  bit measuring;
  longint window_first;
  longint window_last;
  longint window_loads;
  longint window_stores;
  longint window_forwards;
  longint window_violations;
  int worst_verdict_latency;
  int worst_forward_latency;
  int worst_violation_latency;
  int worst_store_latency;

  // output signature, for the filter-disable comparison
  logic [63:0] signature;
  bit signing;

  function automatic logic [63:0] mix(logic [63:0] hash, core_out_t value);
    logic [$bits(core_out_t)-1:0] flat;
    flat = value;
    for (int i = 0; i < $bits(core_out_t); i += 64) hash = (hash ^ 64'(flat >> i)) * 64'h0000_0100_0000_01B3;
    return hash;
  endfunction

  function automatic void check_field(longint cycle, string name, logic [63:0] expected_value,
                                      logic [63:0] seen_value);
    if (seen_value !== expected_value)
      fail($sformatf("cycle %0d port %s expected 0x%0h seen 0x%0h", cycle, name, expected_value, seen_value));
  endfunction

  function automatic void compare_outputs(longint cycle, core_out_t expected_out, core_out_t got);
    for (int p = 0; p < NUM_LOADS; p++) begin
      check_field(cycle, $sformatf("ldv%0d_valid", p), expected_out.ldv_valid[p], got.ldv_valid[p]);
      check_field(cycle, $sformatf("ldv%0d_status", p), expected_out.ldv_status[p], got.ldv_status[p]);
      check_field(cycle, $sformatf("ldv%0d_handle", p), expected_out.ldv_handle[p], got.ldv_handle[p]);
      check_field(cycle, $sformatf("fwd%0d_valid", p), expected_out.fwd_valid[p], got.fwd_valid[p]);
      check_field(cycle, $sformatf("fwd%0d_data", p), expected_out.fwd_data[p], got.fwd_data[p]);
      check_field(cycle, $sformatf("fwd%0d_bytes", p), expected_out.fwd_bytes[p], got.fwd_bytes[p]);
    end
    for (int p = 0; p < NUM_STORES; p++) begin
      check_field(cycle, $sformatf("stv%0d_valid", p), expected_out.stv_valid[p], got.stv_valid[p]);
      check_field(cycle, $sformatf("stv%0d_status", p), expected_out.stv_status[p], got.stv_status[p]);
      check_field(cycle, $sformatf("stv%0d_handle", p), expected_out.stv_handle[p], got.stv_handle[p]);
    end
    check_field(cycle, "viol_valid", expected_out.viol_valid, got.viol_valid);
    check_field(cycle, "viol_tag", expected_out.viol_tag, got.viol_tag);
  endfunction

  function automatic void measure(longint cycle, core_out_t got, int slot);
    longint issued;
    longint source;
    longint verdict_cycle;
    for (int p = 0; p < NUM_LOADS; p++) begin
      issued = -1;
      if (got.ldv_valid[p] === 1'b1) begin
        for (longint c = cycle - 16; c <= cycle && issued < 0; c++) begin
          if (c >= 0 && load_waiting[c % HISTORY][p]) issued = c;
        end
      end
      if (issued >= 0) begin
        load_waiting[issued % HISTORY][p] = 0;
        if (measuring && issued >= window_first && issued <= window_last) begin
          if (cycle - issued > worst_verdict_latency) worst_verdict_latency = int'(cycle - issued);
          if (got.ldv_status[p] == ACCEPT || got.ldv_status[p] == FORWARD) window_loads++;
        end
        if (got.ldv_status[p] == FORWARD) forward_waiting[issued % HISTORY][p] = 1;
      end
      issued = -1;
      if (got.fwd_valid[p] === 1'b1) begin
        for (longint c = cycle - 16; c <= cycle && issued < 0; c++) begin
          if (c >= 0 && forward_waiting[c % HISTORY][p]) issued = c;
        end
      end
      if (issued >= 0) begin
        forward_waiting[issued % HISTORY][p] = 0;
        if (measuring && issued >= window_first && issued <= window_last) begin
          if (cycle - issued > worst_forward_latency) worst_forward_latency = int'(cycle - issued);
          window_forwards++;
        end
      end
    end
    for (int p = 0; p < NUM_STORES; p++) begin
      issued = -1;
      if (got.stv_valid[p] === 1'b1) begin
        for (longint c = cycle - 16; c <= cycle && issued < 0; c++) begin
          if (c >= 0 && store_waiting[c % HISTORY][p]) issued = c;
        end
      end
      if (issued >= 0) begin
        store_waiting[issued % HISTORY][p] = 0;
        store_seen_at[issued % HISTORY][p] = cycle;
        if (measuring && issued >= window_first && issued <= window_last) begin
          if (cycle - issued > worst_store_latency) worst_store_latency = int'(cycle - issued);
          if (got.stv_status[p] == ACCEPT) window_stores++;
        end
      end
    end
    if (got.viol_valid === 1'b1 && model.viol_source[slot] >= 0) begin
      source = model.viol_source[slot];
      if (measuring && source >= window_first && source <= window_last) begin
        if (cycle - source > worst_violation_latency) worst_violation_latency = int'(cycle - source);
        window_violations++;
      end
      // a violation must never come after the verdict of its store
      if (model.viol_from_store[slot]) begin
        verdict_cycle = store_seen_at[source % HISTORY][model.viol_port[slot]];
        if (verdict_cycle >= 0 && verdict_cycle < cycle)
          fail($sformatf("cycle %0d violation of the store issued in cycle %0d came after its verdict (cycle %0d)",
                         cycle, source, verdict_cycle));
      end
    end
  endfunction

  function automatic void clear_waiting();
    for (int c = 0; c < HISTORY; c++) begin
      for (int p = 0; p < NUM_LOADS; p++) begin
        load_waiting[c][p] = 0;
        forward_waiting[c][p] = 0;
      end
      for (int p = 0; p < NUM_STORES; p++) store_waiting[c][p] = 0;
    end
  endfunction

  always @(posedge core_clk) begin
    bit low_now;
    bit judge;
    int slot;
    core_out_t expected_out;
    low_now = core_rst_n !== 1'b1;
    slot = int'(core_cycle % OUTPUT_SLOTS);

    // outputs of the cycle that this edge ends; the cycle in which the pin fell and the next one are not judged
    judge = !(low_now && !core_low_last) && !(core_low_last && !core_low_before);
    expected_out = model.expected_at(core_cycle);
    if (judge && !finished) compare_outputs(core_cycle, expected_out, seen);
    if (!low_now) measure(core_cycle, seen, slot);
    if (signing) signature = mix(signature, seen);
    model.output_done(core_cycle);

    if (low_now) begin
      model.reset_at(core_cycle);
      model.not_taken(core_cycle);
      ctrl_value = '0;
      ctrl_unknown = ctrl_write_pending;
      clear_waiting();
    end else if (core_high_count < release_cycles()) begin
      model.not_taken(core_cycle);
      for (int p = 0; p < NUM_LOADS; p++) load_waiting[core_cycle % HISTORY][p] = 0;
      for (int p = 0; p < NUM_STORES; p++) store_waiting[core_cycle % HISTORY][p] = 0;
    end else begin
      model.step(core_cycle, drive, filter_mode());
      for (int p = 0; p < NUM_LOADS; p++) begin
        load_waiting[core_cycle % HISTORY][p] = drive.ld_valid[p];
        forward_waiting[core_cycle % HISTORY][p] = 0;
      end
      for (int p = 0; p < NUM_STORES; p++) begin
        store_waiting[core_cycle % HISTORY][p] = drive.st_valid[p];
        store_seen_at[core_cycle % HISTORY][p] = -1;
      end
    end
    if (!low_now) model.count_cycle(core_cycle, freeze_mode());
    model.record_counters(core_cycle);

    core_low_before = core_low_last;
    core_low_last = low_now;
    core_high_count = low_now ? 0 : core_high_count + 1;
    core_cycle++;
  end

  // status codes that the port never carries
  always @(posedge core_clk) begin
    if (core_high_count > 2 && !finished) begin
      for (int p = 0; p < NUM_LOADS; p++) begin
        if (seen.ldv_valid[p] === 1'b1 && seen.ldv_status[p] > REPLAY_TWO)
          fail($sformatf("cycle %0d ldv%0d_status carries the unused code %0d", core_cycle, p, seen.ldv_status[p]));
      end
      for (int p = 0; p < NUM_STORES; p++) begin
        if (seen.stv_valid[p] === 1'b1 && seen.stv_status[p] != ACCEPT && seen.stv_status[p] != REPLAY_BANK &&
            seen.stv_status[p] != REPLAY_FULL)
          fail($sformatf("cycle %0d stv%0d_status carries code %0d, which a store never gets", core_cycle, p,
                         seen.stv_status[p]));
      end
    end
  end

  // APB monitor
  bit apb_low_last;
  bit apb_low_before;
  int apb_high_count;
  bit transfer_open;
  realtime transfer_setup_time;
  longint transfer_setup_cycle;
  int transfer_access;
  logic [11:0] transfer_addr;
  bit transfer_write;
  logic [31:0] transfer_wdata;
  logic [31:0] transfer_ctrl_value;
  logic [31:0] transfer_ctrl_alternative;
  bit transfer_ctrl_unknown;
  bit apb_done;
  bit apb_aborted;
  logic [31:0] apb_done_rdata;
  bit apb_done_error;
  int apb_done_access;
  int worst_apb_wait;
  int apb_transfers;
  int apb_errors_seen;
  int apb_reset_cut;
  int apb_reset_either;

  function automatic bit core_side(logic [11:0] addr);
    logic [11:0] offset;
    offset = {addr[11:2], 2'b00};
    return offset == REG_CTRL || (offset >= REG_LOADS_ACCEPTED && offset <= REG_RETIRE_IGNORED);
  endfunction

  function automatic bit mapped(logic [11:0] addr);
    logic [11:0] offset;
    offset = {addr[11:2], 2'b00};
    return offset == REG_ID || offset == REG_STATUS || core_side(addr);
  endfunction

  function automatic void judge_transfer(logic [31:0] rdata, bit error);
    logic [11:0] offset;
    realtime done_time;
    bit must_fail;
    bit must_pass;
    offset = {transfer_addr[11:2], 2'b00};
    done_time = $realtime;
    apb_transfers++;
    if (error) apb_errors_seen++;

    if (error && rdata !== 32'h0) fail($sformatf("APB 0x%03h failed with apb_prdata 0x%08h", transfer_addr, rdata));
    if (transfer_write && rdata !== 32'h0)
      fail($sformatf("APB write of 0x%03h completed with apb_prdata 0x%08h", transfer_addr, rdata));

    // completes in the first access cycle
    if (!mapped(transfer_addr) || !core_side(transfer_addr) || (transfer_write && offset != REG_CTRL)) begin
      if (transfer_access != 1)
        fail($sformatf("APB 0x%03h took %0d access cycles instead of one", transfer_addr, transfer_access));
      if (error !== !mapped(transfer_addr))
        fail($sformatf("APB 0x%03h apb_pslverr %0d", transfer_addr, error));
      if (!transfer_write && !error) begin
        if (offset == REG_ID && rdata !== ID_VALUE)
          fail($sformatf("APB ID read 0x%08h", rdata));
        // STATUS gives core_rst_n as sampled at the edge before the setup cycle starts, S-1
        if (offset == REG_STATUS) begin
          if (rdata[31:1] !== 0) fail($sformatf("APB STATUS read 0x%08h", rdata));
          else if (test_mode === 1'b1) begin
            if (core_low_throughout(transfer_setup_time - 0.2, transfer_setup_time + 0.2) && rdata[0] !== 1'b1)
              fail("APB STATUS.core_in_reset low in test mode while core_rst_n is low");
            else if (!core_low_anywhere(transfer_setup_time - 0.2, transfer_setup_time + 0.2) && rdata[0] !== 1'b0)
              fail("APB STATUS.core_in_reset high in test mode while core_rst_n is high");
          end else begin
            case (core_pin_at(transfer_setup_time - 2 * apb_period))
              0: if (rdata[0] !== 1'b1) fail("APB STATUS.core_in_reset low although core_rst_n was low at edge S-1");
              1: if (rdata[0] !== 1'b0) fail("APB STATUS.core_in_reset high although core_rst_n was high at edge S-1");
              default: ;
            endcase
          end
        end
      end
      return;
    end

    // core-side register: it fails exactly when core_rst_n is sampled low at one of the edges S-1 to C-2. The
    // monitor sees the setup cycle at edge S+1 and the completing cycle at edge C+1.
    must_fail = 0;
    must_pass = 1;
    for (realtime edge_time = transfer_setup_time - 2 * apb_period; edge_time < done_time - 2.5 * apb_period;
         edge_time += apb_period) begin
      int sampled;
      sampled = core_pin_at(edge_time);
      if (sampled == 0) must_fail = 1;
      if (sampled != 1) must_pass = 0;
    end
    if (test_mode === 1'b1) begin
      must_fail = core_low_anywhere(transfer_setup_time + 0.2, done_time - apb_period - 0.2);
      must_pass = !core_low_anywhere(transfer_setup_time - 0.2, done_time - apb_period + 0.2);
    end
    if (transfer_access > APB_MAX_WAIT + 1)
      fail($sformatf("APB 0x%03h held apb_pready low for %0d cycles", transfer_addr, transfer_access - 1));
    if (transfer_access - 1 > worst_apb_wait) worst_apb_wait = transfer_access - 1;
    if (must_fail) apb_reset_cut++;
    if (!must_fail && !must_pass) apb_reset_either++;
    if (must_fail && !error)
      fail($sformatf("APB 0x%03h completed without apb_pslverr although core_rst_n was low at one of its edges",
                     transfer_addr));
    if (must_pass && error)
      fail($sformatf("APB 0x%03h failed although core_rst_n was high at every edge from S-1 to C-2", transfer_addr));
    if (error) return;

    if (offset == REG_CTRL) begin
      if (transfer_write) begin
        ctrl_value = transfer_wdata & CTRL_MASK;
        ctrl_unknown = 0;
      end else begin
        bit reset_since;
        // a reset that starts after edge C-2 can clear CTRL after the core has read it
        reset_since = core_low_anywhere(transfer_setup_time - apb_period, done_time);
        if ((rdata & ~CTRL_MASK) !== 0) fail($sformatf("APB CTRL read 0x%08h", rdata));
        else if (reset_since && (rdata === transfer_ctrl_value ||
                                 (transfer_ctrl_unknown && rdata === transfer_ctrl_alternative))) ;
        else if (rdata !== ctrl_value && !(ctrl_unknown && rdata === ctrl_alternative))
          fail($sformatf("APB CTRL read 0x%0h, expected 0x%0h", rdata, ctrl_value));
        else begin
          ctrl_value = rdata;
          ctrl_unknown = 0;
        end
      end
    end else begin
      int n;
      longint unsigned low;
      longint unsigned high;
      longint first_cycle;
      n = (offset - REG_LOADS_ACCEPTED) / 4;
      first_cycle = transfer_setup_cycle - 1;
      model.counter_range(n, first_cycle, core_cycle - 1, low, high);
      if (rdata < low[31:0] || rdata > high[31:0])
        fail($sformatf("APB counter 0x%03h read %0d, expected %0d to %0d", transfer_addr, rdata, low, high));
      else model.settle(n, rdata, first_cycle);
    end
  endfunction

  always @(posedge apb_clk) begin
    bit low_now;
    bit judge;
    low_now = apb_rst_n !== 1'b1;
    judge = !(low_now && !apb_low_last) && !(apb_low_last && !apb_low_before) && !finished;

    if (low_now) begin
      if (judge && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0))
        fail($sformatf("APB outputs not low during apb_rst_n: pready %b pslverr %b prdata 0x%08h", apb_pready,
                       apb_pslverr, apb_prdata));
      if (transfer_open || apb_psel) apb_aborted = 1;
      transfer_open = 0;
      ctrl_write_pending = 0;
    end else begin
      if (judge && !(apb_psel && apb_penable) &&
          (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0))
        fail($sformatf("APB outputs active outside an access phase: pready %b pslverr %b prdata 0x%08h", apb_pready,
                       apb_pslverr, apb_prdata));
      if (judge && apb_psel && apb_penable && apb_pready === 1'b0 &&
          (apb_pslverr !== 1'b0 || apb_prdata !== 32'h0))
        fail($sformatf("APB pslverr %b or prdata 0x%08h before completion", apb_pslverr, apb_prdata));
      if (judge && apb_psel && apb_penable && apb_pready !== 1'b0 && apb_pready !== 1'b1)
        fail("APB apb_pready unknown in an access phase");

      if (apb_psel && !apb_penable) begin
        transfer_open = 1;
        transfer_setup_time = $realtime;
        transfer_setup_cycle = core_cycle;
        transfer_access = 0;
        transfer_addr = apb_paddr;
        transfer_write = apb_pwrite;
        transfer_wdata = apb_pwdata;
        transfer_ctrl_value = ctrl_value;
        transfer_ctrl_alternative = ctrl_alternative;
        transfer_ctrl_unknown = ctrl_unknown;
        if (apb_pwrite && {apb_paddr[11:2], 2'b00} == REG_CTRL) begin
          ctrl_alternative = apb_pwdata & CTRL_MASK;
          ctrl_unknown = 1;
          ctrl_write_pending = 1;
        end
      end else if (apb_psel && apb_penable && transfer_open) begin
        transfer_access++;
        if (apb_pready === 1'b1) begin
          transfer_open = 0;
          ctrl_write_pending = 0;
          apb_done_rdata = apb_prdata;
          apb_done_error = apb_pslverr === 1'b1;
          apb_done_access = transfer_access;
          if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail("APB apb_pslverr unknown at completion");
          judge_transfer(apb_prdata, apb_pslverr === 1'b1);
          apb_done = 1;
        end else if (transfer_access > 48) begin
          fail($sformatf("APB 0x%03h never completed", transfer_addr));
          transfer_open = 0;
          ctrl_write_pending = 0;
          apb_aborted = 1;
        end
      end
    end

    apb_low_before = apb_low_last;
    apb_low_last = low_now;
    apb_high_count = low_now ? 0 : apb_high_count + 1;
  end

  // APB master, which changes its outputs on the falling edge
  task automatic apb_transfer(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit aborted);
    // a setup cycle must contain a rising edge before the access phase starts
    if (apb_clk !== 1'b0) @(negedge apb_clk);
    apb_done = 0;
    apb_aborted = 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : 32'h0;
    @(negedge apb_clk);
    if (!apb_aborted) begin
      apb_penable = 1'b1;
      while (!apb_done && !apb_aborted) @(negedge apb_clk);
    end
    rdata = apb_done_rdata;
    error = apb_done_error;
    aborted = apb_aborted;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    bit error;
    bit aborted;
    apb_transfer(addr, 1'b0, 32'h0, rdata, error, aborted);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    apb_transfer(addr, 1'b1, wdata, rdata, error, aborted);
  endtask

  task automatic apb_wait(int cycles);
    repeat (cycles) @(negedge apb_clk);
  endtask

  // the next transfer may start when its setup cycle is two cycles after the release
  task automatic apb_wait_ready();
    @(negedge apb_clk);
    while (!(apb_rst_n === 1'b1 && apb_high_count >= 2)) @(negedge apb_clk);
  endtask

  // core-side stimulus, changed on the falling edge
  logic [9:0] head_value;

  function automatic longint now();
    return core_cycle;
  endfunction

  task automatic tick(int cycles = 1);
    repeat (cycles) begin
      @(negedge core_clk);
      drive = '0;
      drive.head = head_value;
    end
  endtask

  function automatic void set_head(logic [9:0] value);
    head_value = value;
    drive.head = value;
  endfunction

  function automatic void issue_load(int port, logic [47:0] addr, logic [9:0] tag_value, logic [7:0] mask_value);
    drive.ld_valid[port] = 1'b1;
    drive.ld_addr[port] = addr;
    drive.ld_tag[port] = tag_value;
    drive.ld_mask[port] = mask_value;
  endfunction

  function automatic void issue_store(int port, logic [47:0] addr, logic [9:0] tag_value, logic [7:0] mask_value,
                                      logic [63:0] data_value);
    drive.st_valid[port] = 1'b1;
    drive.st_addr[port] = addr;
    drive.st_tag[port] = tag_value;
    drive.st_mask[port] = mask_value;
    drive.st_data[port] = data_value;
  endfunction

  function automatic void issue_flush(logic [9:0] tag_value);
    drive.flush_valid = 1'b1;
    drive.flush_tag = tag_value;
  endfunction

  function automatic void issue_retire(int slot, logic [15:0] handle);
    drive.ret_valid[slot] = 1'b1;
    drive.ret_handle[slot] = handle;
  endfunction

  function automatic logic [47:0] address(int bank, int set, int partial_value, int upper_value = 0);
    return make_addr(upper_value[21:0], partial_value[13:0], set, bank);
  endfunction

  task automatic wait_core_ready();
    while (!(core_rst_n === 1'b1 && core_high_count >= 2)) tick();
  endtask

  // checks of the model against the directed cases
  function automatic void want_load(longint cycle, int port, logic [2:0] status, string what);
    if (model.ld_status[cycle % HISTORY][port] !== status)
      test_fail($sformatf("%s: load of cycle %0d port %0d got %0d, expected %0d", what, cycle, port,
                          model.ld_status[cycle % HISTORY][port], status));
  endfunction

  function automatic void want_bytes(longint cycle, int port, logic [7:0] bytes, string what);
    if (model.ld_bytes[cycle % HISTORY][port] !== bytes)
      test_fail($sformatf("%s: load of cycle %0d forwarded bytes 0x%02h, expected 0x%02h", what, cycle,
                          model.ld_bytes[cycle % HISTORY][port], bytes));
  endfunction

  function automatic void want_store(longint cycle, int port, logic [2:0] status, string what);
    if (model.st_status[cycle % HISTORY][port] !== status)
      test_fail($sformatf("%s: store of cycle %0d port %0d got %0d, expected %0d", what, cycle, port,
                          model.st_status[cycle % HISTORY][port], status));
  endfunction

  function automatic void want_viol(longint cycle, bit valid, logic [9:0] tag_value, string what);
    if (model.viol_history_valid[cycle % HISTORY] !== valid ||
        (valid && model.viol_history[cycle % HISTORY] !== tag_value))
      test_fail($sformatf("%s: viol in cycle %0d is %0d/%0d, expected %0d/%0d", what, cycle,
                          model.viol_history_valid[cycle % HISTORY], model.viol_history[cycle % HISTORY], valid,
                          tag_value));
  endfunction

  function automatic void want_count(int n, longint unsigned value, string what);
    if (model.count_low[n] != value || model.count_high[n] != value)
      test_fail($sformatf("%s: counter %0d is %0d to %0d, expected %0d", what, n, model.count_low[n],
                          model.count_high[n], value));
  endfunction

  function automatic void want_load_handle(longint cycle, int port, logic [15:0] handle, string what);
    if (model.ld_handle[cycle % HISTORY][port] !== handle)
      test_fail($sformatf("%s: load of cycle %0d port %0d got handle 0x%04h, expected 0x%04h", what, cycle, port,
                          model.ld_handle[cycle % HISTORY][port], handle));
  endfunction

  function automatic logic [15:0] load_handle(longint cycle, int port);
    return model.ld_handle[cycle % HISTORY][port];
  endfunction

  function automatic logic [15:0] store_handle(longint cycle, int port);
    return model.st_handle[cycle % HISTORY][port];
  endfunction

  // pass every load and retire every live store, then wait until all entries are free
  logic [9:0] base_tag;

  task automatic drain_all(logic [9:0] passing_head);
    int guard;
    set_head(passing_head);
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if (model.state[b][STORE_ARRAY][e] == LIVE) begin
          int slot;
          slot = 0;
          while (slot < NUM_RETIRES && drive.ret_valid[slot]) slot++;
          if (slot == NUM_RETIRES) begin
            tick();
            slot = 0;
          end
          issue_retire(slot, make_handle(b, STORE_ARRAY, e));
        end
      end
    end
    tick();
    guard = 0;
    while (guard < 300) begin
      bit busy;
      busy = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (model.array_busy(b, LOAD_ARRAY) || model.array_busy(b, STORE_ARRAY)) busy = 1;
      end
      if (!busy) break;
      tick();
      guard++;
    end
    tick(10);
  endtask

  task automatic next_case();
    drain_all(base_tag + 10'd400);
    base_tag = base_tag + 10'd128;
    set_head(base_tag);
  endtask

  // registers read once the core is quiet, where every counter is exact
  task automatic check_all_counters();
    logic [31:0] value;
    tick(12);
    @(negedge apb_clk);
    for (int n = 0; n < NUM_COUNTERS; n++) apb_read(REG_LOADS_ACCEPTED + 12'(4 * n), value);
    apb_read(REG_CTRL, value);
  endtask

  // random traffic, acting as the scheduler and the ROB
  lsq_random rng;
  lsq_random apb_rng;
  longint generator_head;
  longint generator_next;
  int profile;
  int issue_percent;
  int flush_percent;
  int head_wait;
  bit traffic_running;

  function automatic logic [9:0] tag_of(longint position);
    return 10'(position);
  endfunction

  function automatic longint sequence_of(logic [9:0] tag_value);
    logic [9:0] distance;
    distance = tag_value - tag_of(generator_head);
    return generator_head + distance;
  endfunction

  function automatic logic [47:0] random_address();
    int bank;
    int set;
    int partial_value;
    int upper_value;
    case (profile)
      0: begin
        bank = rng.below(4);
        set = rng.below(2);
        partial_value = 1 + rng.below(3);
      end
      1: begin
        bank = rng.below(8);
        set = rng.below(8);
        partial_value = 1 + rng.below(4);
      end
      default: begin
        bank = rng.below(8);
        set = rng.below(3);
        partial_value = 1 + rng.below(2);
      end
    endcase
    // upper addresses 64 MB apart alias in the partial compare
    case (rng.below(4))
      0: upper_value = 22'h2A5;
      1: upper_value = 22'h2A4;
      2: upper_value = 22'h2A5;
      default: upper_value = 22'h13;
    endcase
    return address(bank, set, partial_value, upper_value);
  endfunction

  function automatic logic [9:0] random_tag();
    int choice;
    choice = rng.below(100);
    if (choice < 8) return tag_of(generator_head);
    if (choice < 30 && generator_next > generator_head)
      return tag_of(generator_head + rng.below(int'(generator_next - generator_head)));
    generator_next++;
    return tag_of(generator_next - 1);
  endfunction

  // one random value a statement, so that every simulator draws them in the same order
  function automatic void random_load(int port);
    logic [47:0] addr;
    logic [9:0] tag_value;
    addr = random_address();
    tag_value = random_tag();
    issue_load(port, addr, tag_value, rng.mask());
  endfunction

  function automatic void random_store(int port);
    logic [47:0] addr;
    logic [9:0] tag_value;
    logic [7:0] mask_value;
    addr = random_address();
    tag_value = random_tag();
    mask_value = rng.mask();
    issue_store(port, addr, tag_value, mask_value, rng.next());
  endfunction

  function automatic void random_cycle();
    int retires;
    logic [9:0] head_tag;
    head_tag = tag_of(generator_head);

    // the ROB flushes from a reported tag, or from a tag of its own
    if (model.viol_history_valid[(core_cycle - 1) % HISTORY] && rng.chance(60) &&
        covers(model.viol_history[(core_cycle - 1) % HISTORY], head_tag)) begin
      issue_flush(model.viol_history[(core_cycle - 1) % HISTORY]);
      generator_next = sequence_of(model.viol_history[(core_cycle - 1) % HISTORY]);
    end else if (rng.chance(flush_percent)) begin
      longint flush_sequence;
      flush_sequence = generator_head + rng.below(int'(generator_next - generator_head) + 1);
      issue_flush(tag_of(flush_sequence));
      generator_next = flush_sequence;
    end

    for (int p = 0; p < NUM_LOADS; p++) begin
      if (rng.chance(issue_percent)) random_load(p);
    end
    for (int p = 0; p < NUM_STORES; p++) begin
      if (rng.chance(issue_percent)) random_store(p);
    end

    // retire committed stores, and now and then a handle that names nothing live
    retires = 0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if (model.state[b][STORE_ARRAY][e] == LIVE && retires < NUM_RETIRES) begin
          logic [9:0] age;
          age = tag_of(generator_next) - model.tag[b][STORE_ARRAY][e];
          if ((is_older(model.tag[b][STORE_ARRAY][e], head_tag) && rng.chance(30)) || age > 10'd300) begin
            issue_retire(retires, make_handle(b, STORE_ARRAY, e));
            retires++;
          end
        end
      end
    end
    if (retires < NUM_RETIRES && rng.chance(5)) begin
      logic [15:0] handle;
      handle = rng.next();
      case (rng.below(3))
        0: handle[15:11] = 0;
        1: handle[7] = 1'b0;
        default: ;
      endcase
      issue_retire(retires, handle);
    end

    // the head moves on, and never lags the youngest tag by more than 250. Now and then it waits, as behind an
    // operation that keeps being replayed, so that a set held after an eviction stays held.
    if (head_wait > 0) head_wait--;
    else if (rng.chance(2)) head_wait = 8 + rng.below(32);
    if (head_wait == 0) generator_head += rng.below(5);
    if (generator_head > generator_next) generator_head = generator_next;
    if (generator_next - generator_head > 250) generator_head = generator_next - 250;
    set_head(tag_of(generator_head));
  endfunction

  function automatic void traffic_cycle();
    if (core_rst_n === 1'b1) random_cycle();
    else if (rng.chance(50)) begin
      int bank;
      // the block must ignore the ports while the core is in reset
      random_load(0);
      random_store(1);
      bank = rng.below(8);
      issue_retire(0, make_handle(bank, STORE_ARRAY, rng.below(128)));
    end
  endfunction

  task automatic random_traffic(int cycles);
    traffic_running = 1;
    repeat (cycles) begin
      traffic_cycle();
      tick();
    end
    traffic_running = 0;
  endtask

  task automatic traffic_until_stopped();
    while (traffic_running) begin
      traffic_cycle();
      tick();
    end
  endtask

  function automatic void set_profile(int number);
    profile = number;
    case (number)
      0: begin
        issue_percent = 70;
        flush_percent = 2;
      end
      1: begin
        issue_percent = 85;
        flush_percent = 1;
      end
      default: begin
        issue_percent = 75;
        flush_percent = 6;
      end
    endcase
  endfunction

  // APB traffic beside the core traffic
  task automatic apb_background(int percent_ctrl_write);
    logic [31:0] value;
    @(negedge apb_clk);
    while (traffic_running) begin
      int choice;
      choice = apb_rng.below(100);
      if (choice < 45) apb_read(REG_LOADS_ACCEPTED + 12'(4 * apb_rng.below(NUM_COUNTERS)), value);
      else if (choice < 55) apb_read(REG_CTRL, value);
      else if (choice < 55 + percent_ctrl_write) apb_write(REG_CTRL, apb_rng.next());
      else if (choice < 80) apb_read(REG_STATUS, value);
      else if (choice < 85) apb_read(REG_ID, value);
      else if (choice < 90) begin
        logic [11:0] addr;
        addr = REG_LOADS_ACCEPTED + 12'(4 * apb_rng.below(NUM_COUNTERS));
        apb_write(addr, apb_rng.next());
      end
      else if (choice < 93) apb_read(12'h034 + 12'(4 * apb_rng.below(100)), value);
      else apb_wait(1 + apb_rng.below(4));
    end
  endtask

  // workload: three loads and two stores every cycle to five distinct banks
  task automatic run_workload(int cycles);
    logic [47:0] load_addr [16][NUM_LOADS];
    logic [7:0] load_mask [16][NUM_LOADS];
    logic [47:0] store_addr [16][NUM_STORES];
    logic [7:0] store_mask [16][NUM_STORES];
    bit store_late [16][NUM_STORES];
    int load_set [NUM_BANKS];
    int store_set [NUM_BANKS];
    longint retire_cycle [$];
    int retire_port [$];
    longint first;
    logic [9:0] tag_start;
    int partial_value;

    for (int b = 0; b < NUM_BANKS; b++) begin
      load_set[b] = 0;
      store_set[b] = 0;
    end
    tag_start = 10'd990;
    first = now();
    window_first = first;
    window_last = first + cycles - 1;
    measuring = 1;

    for (int n = 0; n < cycles + 40; n++) begin
      int row;
      logic [9:0] base;
      logic [9:0] head_base;
      row = n % 16;
      base = tag_start + 10'(6 * n);
      head_base = tag_start + 10'(6 * (n > 12 ? n - 12 : 0));
      set_head(n < cycles ? head_base : tag_start + 10'(6 * (cycles + 2)));

      if (n < cycles) begin
        for (int i = 0; i < NUM_LOADS; i++) begin
          int bank;
          logic [47:0] addr;
          logic [7:0] mask_value;
          bank = (5 * n + i) % 8;
          partial_value = rng.below(16384);
          addr = address(bank, load_set[bank], partial_value, rng.below(4194304));
          mask_value = rng.mask();
          load_set[bank] = (load_set[bank] + 1) % 32;
          // store k of two cycles ago went to the bank of load k + 1
          if (i > 0 && n >= 2 && !store_late[(n - 2) % 16][i - 1] && rng.chance(35)) begin
            logic [7:0] stored;
            stored = store_mask[(n - 2) % 16][i - 1];
            addr = store_addr[(n - 2) % 16][i - 1];
            mask_value = stored & rng.mask();
            if (rng.chance(30)) mask_value |= ~stored & rng.mask();
            mask_value |= stored & -stored;
          end
          // store 1 of four cycles ago went to the bank of load 0: read its 64 MB alias
          if (i == 0 && n >= 4 && rng.chance(15)) begin
            addr = store_addr[(n - 4) % 16][1];
            addr[26] = ~addr[26];
            mask_value = store_mask[(n - 4) % 16][1];
          end
          load_addr[row][i] = addr;
          load_mask[row][i] = mask_value;
          issue_load(i, addr, base + 10'(1 + i), mask_value);
        end
        for (int k = 0; k < NUM_STORES; k++) begin
          int bank;
          logic [47:0] addr;
          logic [7:0] mask_value;
          logic [9:0] tag_value;
          bank = (5 * n + 3 + k) % 8;
          partial_value = rng.below(16384);
          addr = address(bank, 32 + store_set[bank], partial_value, rng.below(4194304));
          mask_value = rng.mask();
          tag_value = base + 10'(4 + k);
          store_set[bank] = (store_set[bank] + 1) % 32;
          store_late[row][k] = 0;
          // an older store issued after the younger load 2 of three cycles ago, in the same bank
          if (k == 0 && n >= 3 && n % 8 == 5) begin
            addr = load_addr[(n - 3) % 16][2];
            mask_value = load_mask[(n - 3) % 16][2] | rng.mask();
            tag_value = tag_start + 10'(6 * (n - 3));
            store_late[row][k] = 1;
          end
          store_addr[row][k] = addr;
          store_mask[row][k] = mask_value;
          issue_store(k, addr, tag_value, mask_value, rng.next());
          retire_cycle.push_back(now());
          retire_port.push_back(k);
        end
      end

      // retire handles fourteen cycles after issue, once the head has passed the store
      for (int slot = 0; slot < NUM_RETIRES; slot++) begin
        if (retire_cycle.size() > 0 && retire_cycle[0] + 14 <= now()) begin
          longint issued;
          int port;
          issued = retire_cycle.pop_front();
          port = retire_port.pop_front();
          if (model.st_status[issued % HISTORY][port] == ACCEPT)
            issue_retire(slot, store_handle(issued, port));
        end
      end
      tick();
    end
    while (retire_cycle.size() > 0) begin
      for (int slot = 0; slot < NUM_RETIRES; slot++) begin
        if (retire_cycle.size() > 0) begin
          longint issued;
          int port;
          issued = retire_cycle.pop_front();
          port = retire_port.pop_front();
          if (model.st_status[issued % HISTORY][port] == ACCEPT)
            issue_retire(slot, store_handle(issued, port));
        end
      end
      tick();
    end
    tick(12);
    measuring = 0;
  endtask

  task automatic test_workload();
    int cycles;
    cycles = 2000;
    if ($value$plusargs("cycles=%d", cycles)) begin
    end
    traffic_running = 1;
    fork
      begin
        run_workload(cycles);
        traffic_running = 0;
      end
      apb_background(0);
    join
    check_all_counters();
    if (window_loads == 0) fail("workload accepted no load");
    $display("FIGURE loads_per_cycle %0.3f", real'(window_loads) / real'(window_last - window_first + 1));
    $display("FIGURE stores_per_cycle %0.3f", real'(window_stores) / real'(window_last - window_first + 1));
    $display("FIGURE verdict_latency %0d", worst_verdict_latency);
    $display("FIGURE forward_latency %0d", worst_forward_latency);
    $display("FIGURE violation_latency %0d", worst_violation_latency);
    $display("workload: %0d cycles, %0d forwards, %0d violations, store verdict latency %0d",
             window_last - window_first + 1, window_forwards, window_violations, worst_store_latency);
    if (window_forwards == 0 || window_violations == 0) fail("workload made no forward or no violation");
  endtask

  task automatic test_random();
    int cycles;
    cycles = 2500;
    if ($value$plusargs("cycles=%d", cycles)) begin
    end
    set_profile((seed + 2) % 3);
    generator_head = 1000;
    generator_next = 1000;
    traffic_running = 1;
    fork
      random_traffic(cycles);
      apb_background(4);
    join
    drain_all(tag_of(generator_next));
    check_all_counters();
    $display("random: profile %0d, %0d loads accepted, %0d forwards, %0d bank, %0d full and %0d two-store replays, %0d violations, %0d skips, %0d ignored handles",
             profile, model.count_low[CNT_LOADS_ACCEPTED], model.count_low[CNT_FORWARDS],
             model.count_low[CNT_REPLAY_BANK], model.count_low[CNT_REPLAY_FULL], model.count_low[CNT_REPLAY_TWO],
             model.count_low[CNT_VIOLATIONS], model.count_low[CNT_FILTER_SKIPS], model.count_low[CNT_RETIRE_IGNORED]);
    $display("random: %0d holds started, %0d without an eviction, at most %0d sets of an array held at once, %0d operations held beside a free way",
             model.hold_starts, model.hold_starts_without_eviction, model.most_held_sets, model.held_beside_free);
  endtask

  // R1: the oldest operation finds its set full of younger entries
  task automatic case_full_set_eviction();
    longint issued;
    longint flushed;
    logic [9:0] t;
    t = base_tag;
    set_head(t);

    issue_load(0, address(0, 0, 1), t + 10'd1, 8'h01);
    tick();
    issue_load(0, address(0, 0, 2), t + 10'd2, 8'h01);
    tick();
    issue_load(0, address(0, 0, 3), t, 8'h01);
    issued = now();
    tick();
    issue_load(1, address(0, 0, 4), t + 10'd5, 8'h01);
    tick(10);
    want_load(issued - 2, 0, ACCEPT, "R1 load");
    want_load(issued, 0, REPLAY_FULL, "R1 load at the head");
    want_viol(issued + STORE_LATENCY, 1, t + 10'd2, "R1 load eviction");
    want_load(issued + 1, 1, REPLAY_FULL, "R1 younger load");
    want_viol(issued + 1 + STORE_LATENCY, 0, 0, "R1 no eviction for a younger load");
    issue_flush(t + 10'd2);
    flushed = now();
    tick();
    issue_load(0, address(0, 0, 3), t, 8'h01);
    tick();
    issue_load(0, address(0, 0, 3), t, 8'h01);
    tick(10);
    want_load(flushed + 1, 0, REPLAY_FULL, "R1 load while the evicted entry drains");
    want_load(flushed + 2, 0, ACCEPT, "R1 load after the eviction");

    issue_store(0, address(1, 5, 1), t + 10'd1, 8'hFF, 64'h1111);
    tick();
    issue_store(0, address(1, 5, 2), t + 10'd2, 8'hFF, 64'h2222);
    tick();
    issue_store(1, address(1, 5, 3), t, 8'hFF, 64'h3333);
    issued = now();
    tick(10);
    want_store(issued, 1, REPLAY_FULL, "R1 store at the head");
    want_viol(issued + STORE_LATENCY, 1, t + 10'd2, "R1 store eviction");
    issue_flush(t + 10'd2);
    flushed = now();
    tick(2);
    issue_store(1, address(1, 5, 3), t, 8'hFF, 64'h3333);
    tick(10);
    want_store(flushed + 2, 1, ACCEPT, "R1 store after the eviction");
    next_case();
  endtask

  // R3: a load and a store to one bank and set in one cycle
  task automatic case_same_set();
    longint issued;
    logic [9:0] t;
    t = base_tag;
    set_head(t);

    // older store beats the load
    issue_store(0, address(2, 0, 7), t, 8'h0F, 64'h0807_0605_0403_0201);
    tick(3);
    issue_store(0, address(2, 0, 8), t + 10'd1, 8'hF0, 64'hAAAA);
    issue_load(0, address(2, 0, 7), t + 10'd2, 8'h0F);
    issued = now();
    tick();
    issue_load(0, address(2, 0, 7), t + 10'd2, 8'h0F);
    tick(10);
    want_store(issued, 0, ACCEPT, "R3 older store");
    want_load(issued, 0, REPLAY_BANK, "R3 younger load");
    want_load(issued + 1, 0, FORWARD, "R3 load again");
    want_bytes(issued + 1, 0, 8'h0F, "R3 load again");

    // older load beats the store
    issue_store(0, address(3, 0, 7), t + 10'd3, 8'hFF, 64'h1122_3344_5566_7788);
    tick(3);
    issue_store(1, address(3, 0, 9), t + 10'd5, 8'hFF, 64'hBBBB);
    issue_load(1, address(3, 0, 7), t + 10'd4, 8'h3C);
    issued = now();
    tick(10);
    want_store(issued, 1, REPLAY_BANK, "R3 younger store");
    want_load(issued, 1, FORWARD, "R3 older load");
    want_bytes(issued, 1, 8'h3C, "R3 older load");

    // the violation side: the older store still reports the live load
    issue_load(2, address(4, 0, 7), t + 10'd7, 8'h01);
    tick(2);
    issue_store(0, address(4, 0, 7), t + 10'd6, 8'h01, 64'h5);
    issue_load(2, address(4, 0, 9), t + 10'd8, 8'h01);
    issued = now();
    tick(10);
    want_store(issued, 0, ACCEPT, "R3 store against a live load");
    want_load(issued, 2, REPLAY_BANK, "R3 load beaten by the store");
    want_viol(issued + STORE_LATENCY, 1, t + 10'd7, "R3 violation");

    issue_load(0, address(4, 0, 10), t + 10'd9, 8'h01);
    issue_store(0, address(4, 0, 7), t + 10'd10, 8'h01, 64'h6);
    issued = now();
    tick(10);
    want_store(issued, 0, REPLAY_BANK, "R3 store beaten by the load");
    want_viol(issued + STORE_LATENCY, 0, 0, "R3 replayed store reports nothing");

    // one bank, different sets
    issue_load(0, address(5, 1, 1), t + 10'd11, 8'hFF);
    issue_store(0, address(5, 2, 1), t + 10'd12, 8'hFF, 64'h7);
    issued = now();
    tick(10);
    want_load(issued, 0, ACCEPT, "R3 different sets");
    want_store(issued, 0, ACCEPT, "R3 different sets");

    // two loads and two stores to one bank, equal tags decided by port order
    issue_load(0, address(6, 1, 1), t + 10'd13, 8'hFF);
    issue_load(1, address(6, 2, 1), t + 10'd13, 8'hFF);
    issue_load(2, address(6, 3, 1), t + 10'd14, 8'hFF);
    issue_store(0, address(7, 1, 1), t + 10'd16, 8'hFF, 64'h8);
    issue_store(1, address(7, 2, 1), t + 10'd15, 8'hFF, 64'h9);
    issued = now();
    tick(10);
    want_load(issued, 0, ACCEPT, "equal tags, first port");
    want_load(issued, 1, REPLAY_BANK, "equal tags, second port");
    want_load(issued, 2, REPLAY_BANK, "younger load");
    want_store(issued, 0, REPLAY_BANK, "younger store");
    want_store(issued, 1, ACCEPT, "older store");
    next_case();
  endtask

  // R4: aliasing at 64 MB strides, and a store alias hiding the true older store
  task automatic case_aliasing();
    longint issued;
    logic [9:0] t;
    t = base_tag;
    set_head(t);

    issue_store(0, 48'h0_0000_1000, t, 8'hFF, 64'hDEAD_BEEF_0000_0001);
    tick(2);
    issue_load(0, 48'h0_0400_1000, t + 10'd1, 8'hFF);
    issued = now();
    tick();
    issue_load(0, 48'h0_0000_1000, t + 10'd2, 8'h0F);
    tick(10);
    want_load(issued, 0, ACCEPT, "R4 aliased load");
    want_load(issued + 1, 0, FORWARD, "R4 true load");
    want_bytes(issued + 1, 0, 8'h0F, "R4 true load");

    // the violation check compares the partial address only
    issue_load(1, address(1, 0, 2, 1), t + 10'd4, 8'h01);
    tick(2);
    issue_store(1, address(1, 0, 2, 0), t + 10'd3, 8'h01, 64'h0);
    issued = now();
    tick(10);
    want_viol(issued + STORE_LATENCY, 1, t + 10'd4, "R4 aliased violation");

    issue_store(0, address(6, 3, 5, 0), t + 10'd5, 8'hFF, 64'h0102_0304_0506_0708);
    tick();
    issue_store(0, address(6, 3, 5, 1), t + 10'd6, 8'hFF, 64'hFFFF_FFFF_FFFF_FFFF);
    tick();
    issue_load(2, address(6, 3, 5, 0), t + 10'd7, 8'hFF);
    issued = now();
    tick(10);
    want_load(issued, 2, FORWARD, "aliased store hiding the true store");
    want_bytes(issued, 2, 8'hFF, "aliased store hiding the true store");
    next_case();
  endtask

  // retire handles: naming a load, a free or draining entry, lagging and racing the loads
  task automatic case_retire_handles();
    longint issued;
    longint retired;
    longint unsigned ignored;
    logic [15:0] handle;
    logic [9:0] t;
    t = base_tag;
    set_head(t);
    ignored = model.count_low[CNT_RETIRE_IGNORED];

    // a late handle naming a load is ignored, and the load stays until the head passes it
    issue_load(0, address(7, 4, 1), t + 10'd5, 8'h01);
    issued = now();
    tick(9);
    handle = load_handle(issued, 0);
    issue_retire(0, handle);
    tick();
    issue_store(0, address(7, 4, 1), t + 10'd3, 8'h01, 64'h0);
    issued = now();
    tick();
    set_head(t + 10'd6);
    issue_store(0, address(7, 4, 1), t + 10'd4, 8'h01, 64'h0);
    tick(10);
    want_viol(issued + STORE_LATENCY, 1, t + 10'd5, "store before the head passes the load");
    want_viol(issued + 1 + STORE_LATENCY, 0, 0, "store after the head passed the load");
    want_count(CNT_RETIRE_IGNORED, ignored + 1, "handle naming a load");

    // a handle in cycle R, against loads of R - 1 and R
    issue_store(0, address(1, 9, 3), t + 10'd6, 8'hFF, 64'hCAFE_F00D_1234_5678);
    issued = now();
    tick(9);
    handle = store_handle(issued, 0);
    issue_load(0, address(1, 9, 3), t + 10'd7, 8'h0F);
    issued = now();
    tick();
    issue_retire(1, handle);
    issue_load(1, address(1, 9, 3), t + 10'd8, 8'hF0);
    retired = now();
    tick();
    issue_retire(2, handle);
    tick(10);
    want_load(issued, 0, FORWARD, "load in the cycle before the retire handle");
    want_load(retired, 1, ACCEPT, "load in the cycle of the retire handle");
    want_count(CNT_RETIRE_IGNORED, ignored + 2, "handle naming a draining store");

    // a handle naming the way that a store allocates in the same cycle
    issue_store(1, address(2, 10, 3), t + 10'd9, 8'hFF, 64'h55);
    issue_retire(3, make_handle(2, STORE_ARRAY, 20));
    tick();
    issue_load(2, address(2, 10, 3), t + 10'd10, 8'hFF);
    issued = now();
    tick(10);
    want_load(issued, 2, FORWARD, "store allocated in the cycle of its handle stays live");
    want_count(CNT_RETIRE_IGNORED, ignored + 3, "handle in the allocation cycle");

    // two handles naming one live store, a handle with high bits set and one naming a free entry
    issue_store(0, address(3, 11, 3), t + 10'd11, 8'hFF, 64'h66);
    issued = now();
    tick(9);
    handle = store_handle(issued, 0);
    issue_retire(0, handle);
    issue_retire(1, handle);
    issue_retire(2, handle | 16'h0800);
    issue_retire(3, make_handle(3, STORE_ARRAY, 100));
    tick(3);
    want_count(CNT_RETIRE_IGNORED, ignored + 5, "double handle, high bits and free entry");
    next_case();
  endtask

  // a load whose bytes come from two stores is cancelled
  task automatic case_two_stores();
    longint issued;
    logic [9:0] t;
    t = base_tag;
    set_head(t);

    issue_store(0, address(5, 12, 4), t, 8'h0F, 64'h1111_1111_1111_1111);
    tick();
    issue_store(0, address(5, 12, 4), t + 10'd1, 8'hF0, 64'h2222_2222_2222_2222);
    tick();
    issue_load(0, address(5, 12, 6), t + 10'd2, 8'h01);
    tick();
    issue_load(0, address(5, 12, 4), t + 10'd3, 8'hFF);
    issued = now();
    tick();
    for (int k = 1; k <= 3; k++) begin
      issue_load(0, address(5, 12, 7), t + 10'd4, 8'h01);
      tick();
    end
    tick(10);
    want_load(issued, 0, REPLAY_TWO, "two-store load");
    want_load(issued + 1, 0, REPLAY_FULL, "cancelled entry holds its way");
    want_load(issued + 2, 0, REPLAY_FULL, "cancelled entry drains");
    want_load(issued + 3, 0, ACCEPT, "cancelled entry freed");

    // the sources may be one store when the other is younger than the load
    issue_store(1, address(6, 13, 4), t + 10'd5, 8'h0F, 64'h3333_3333_3333_3333);
    tick();
    issue_store(1, address(6, 13, 4), t + 10'd9, 8'hF0, 64'h4444_4444_4444_4444);
    tick();
    issue_load(1, address(6, 13, 4), t + 10'd8, 8'hFF);
    issued = now();
    tick(10);
    want_load(issued, 1, FORWARD, "younger store is no source");
    want_bytes(issued, 1, 8'h0F, "younger store is no source");
    next_case();
  endtask

  // two reports due in one cycle, paired across every level of the resolver
  task automatic case_two_reports();
    longint issued;
    int order [NUM_BANKS];
    int first_bank [8];
    int second_bank [8];
    logic [9:0] t;
    t = base_tag;
    set_head(t);
    order = '{3, 6, 1, 7, 0, 5, 2, 4};
    first_bank = '{0, 1, 2, 0, 2, 5, 6, 4};
    second_bank = '{4, 5, 6, 1, 3, 7, 3, 7};
    for (int b = 0; b < NUM_BANKS; b++) begin
      issue_load(0, address(b, 50, 2), t + 10'(20 + order[b]), 8'h10);
      tick();
    end
    issued = now();
    for (int k = 0; k < 8; k++) begin
      issue_store(0, address(first_bank[k], 50, 2), t + 10'(1 + 2 * k), 8'h30, 64'h0);
      issue_store(1, address(second_bank[k], 50, 2), t + 10'(2 + 2 * k), 8'h10, 64'h0);
      tick();
    end
    tick(10);
    for (int k = 0; k < 8; k++) begin
      int oldest;
      oldest = order[first_bank[k]] < order[second_bank[k]] ? order[first_bank[k]] : order[second_bank[k]];
      want_viol(issued + k + STORE_LATENCY, 1, t + 10'(20 + oldest), "oldest of two reports");
    end
    next_case();
  endtask

  // counterexamples of the protocol models; A and B lie in bank 0, set 0, and differ in bit 26
  localparam logic [47:0] MODEL_A = 48'h0_0000_1000;
  localparam logic [47:0] MODEL_B = 48'h0_0400_1000;

  // no eviction: the oldest load finds both ways held by younger loads, then stores in their place
  task automatic case_model_no_eviction();
    longint first;
    longint flushed;
    logic [9:0] t;
    for (int array = LOAD_ARRAY; array <= STORE_ARRAY; array++) begin
      t = base_tag;
      set_head(t + 10'd1);
      first = now();
      for (int k = 0; k < 3; k++) begin
        logic [47:0] addr;
        logic [9:0] tag_value;
        logic [7:0] mask_value;
        addr = k == 1 ? MODEL_B : MODEL_A;
        tag_value = k == 2 ? t + 10'd1 : t + 10'(2 + k);
        mask_value = k == 1 && array == LOAD_ARRAY ? 8'h03 : 8'h01;
        if (array == LOAD_ARRAY) issue_load(0, addr, tag_value, mask_value);
        else issue_store(0, addr, tag_value, mask_value, 64'(k + 1));
        tick();
      end
      tick(10);
      flushed = now();
      issue_flush(t + 10'd3);
      tick(2);
      if (array == LOAD_ARRAY) issue_load(0, MODEL_A, t + 10'd1, 8'h01);
      else issue_store(0, MODEL_A, t + 10'd1, 8'h01, 64'h4);
      tick(10);
      if (array == LOAD_ARRAY) begin
        want_load(first, 0, ACCEPT, "no eviction: first younger load");
        want_load_handle(first, 0, make_handle(0, LOAD_ARRAY, 0), "no eviction: first younger load");
        want_load(first + 1, 0, ACCEPT, "no eviction: second younger load");
        want_load_handle(first + 1, 0, make_handle(0, LOAD_ARRAY, 1), "no eviction: second younger load");
        want_load(first + 2, 0, REPLAY_FULL, "no eviction: load at the head");
        want_load(flushed + 2, 0, ACCEPT, "no eviction: load at the head after the flush");
        want_load_handle(flushed + 2, 0, make_handle(0, LOAD_ARRAY, 1), "no eviction: load at the head after the flush");
      end else begin
        want_store(first, 0, ACCEPT, "no eviction: first younger store");
        want_store(first + 1, 0, ACCEPT, "no eviction: second younger store");
        want_store(first + 2, 0, REPLAY_FULL, "no eviction: store at the head");
        want_store(flushed + 2, 0, ACCEPT, "no eviction: store at the head after the flush");
        if (store_handle(flushed + 2, 0) !== make_handle(0, STORE_ARRAY, 1))
          test_fail("no eviction: store at the head did not take way 1");
      end
      want_viol(first + 2 + STORE_LATENCY, 1, t + 10'd3, "no eviction: eviction report");
      next_case();
    end
  endtask

  // same-set arbitration, then the replayed load forwards
  task automatic case_model_same_set();
    longint first;
    logic [9:0] t;
    t = base_tag;
    set_head(t + 10'd1);
    issue_store(0, MODEL_A, t + 10'd1, 8'h01, 64'hA5A5_A5A5_A5A5_A5C3);
    issue_load(0, MODEL_A, t + 10'd2, 8'h01);
    first = now();
    tick();
    issue_load(0, MODEL_A, t + 10'd2, 8'h01);
    tick(10);
    want_store(first, 0, ACCEPT, "same set: store");
    want_load(first, 0, REPLAY_BANK, "same set: load beside the store");
    want_load(first + 1, 0, FORWARD, "same set: load again");
    want_bytes(first + 1, 0, 8'h01, "same set: load again");
    next_case();
  endtask

  // filter clear against the allocation of the first store into an empty array
  task automatic case_model_filter_clear();
    longint first;
    logic [9:0] t;
    t = base_tag;
    set_head(t);
    issue_store(0, MODEL_A, t, 8'h01, 64'h0000_0000_0000_005A);
    first = now();
    tick();
    issue_load(0, MODEL_A, t + 10'd1, 8'h01);
    tick(10);
    want_store(first, 0, ACCEPT, "filter clear: store into an empty array");
    want_load(first + 1, 0, FORWARD, "filter clear: load after the store");
    want_bytes(first + 1, 0, 8'h01, "filter clear: load after the store");
    next_case();
  endtask

  // a flush covers the load issued in its own cycle, so a later older store reports nothing
  task automatic case_model_flush_own_cycle();
    longint first;
    logic [9:0] t;
    t = base_tag;
    set_head(t + 10'd3);
    issue_load(0, MODEL_A, t + 10'd5, 8'h01);
    issue_flush(t + 10'd5);
    first = now();
    tick(2);
    issue_store(0, MODEL_A, t + 10'd4, 8'h01, 64'h0);
    tick(10);
    want_load(first, 0, ACCEPT, "flush in its own cycle: load");
    want_store(first + 2, 0, ACCEPT, "flush in its own cycle: older store");
    want_viol(first + 2 + STORE_LATENCY, 0, 0, "flush in its own cycle: no report");
    next_case();
  endtask

  // the drained load is taken out of the filter before its entry is free, so the store skips its tag read
  task automatic case_model_decrement();
    longint unsigned skips;
    logic [9:0] t;
    logic [31:0] value;
    t = base_tag;
    set_head(t + 10'd1);
    skips = model.count_low[CNT_FILTER_SKIPS];
    issue_load(0, MODEL_A, t + 10'd1, 8'h01);
    issue_flush(t + 10'd1);
    tick(2);
    issue_store(0, MODEL_A, t + 10'd2, 8'h01, 64'h0);
    tick(12);
    want_count(CNT_FILTER_SKIPS, skips + 2, "decrement before free: filter skips");
    @(negedge apb_clk);
    apb_read(REG_FILTER_SKIPS, value);
    tick();
    next_case();
  endtask

  // in every set number, two loads and two stores in consecutive cycles take ways 0 and 1, and a third is
  // replayed; set s is tried in bank s % 8 for loads and in bank (s + 4) % 8 for stores
  task automatic case_allocation_ways();
    longint issued [3][NUM_SETS];
    longint stored [3][NUM_SETS];
    logic [9:0] t;
    t = base_tag;
    set_head(t);
    for (int g = 0; g < 33; g++) begin
      for (int step = 0; step < 3; step++) begin
        for (int p = 0; p < NUM_LOADS; p++) begin
          int s;
          s = NUM_LOADS * g + p;
          if (s < NUM_SETS) begin
            issue_load(p, address(s % NUM_BANKS, s, 10 + step), t + 10'(1 + step), 8'hFF);
            issued[step][s] = now();
          end
        end
        for (int p = 0; p < NUM_STORES; p++) begin
          int s;
          s = NUM_STORES * g + p;
          if (s < NUM_SETS) begin
            issue_store(p, address((s + 4) % NUM_BANKS, s, 20 + step), t + 10'(1 + step), 8'hFF, 64'(s));
            stored[step][s] = now();
          end
        end
        tick();
      end
    end
    tick(10);
    for (int n = 0; n < 3 * NUM_SETS; n++) begin
      int s;
      int step;
      s = n % NUM_SETS;
      step = n / NUM_SETS;
      if (step < 2) begin
        want_load(issued[step][s], s % NUM_LOADS, ACCEPT, "allocation: load");
        want_load_handle(issued[step][s], s % NUM_LOADS, make_handle(s % NUM_BANKS, LOAD_ARRAY, 2 * s + step),
                         "allocation: load");
        want_store(stored[step][s], s % NUM_STORES, ACCEPT, "allocation: store");
        if (store_handle(stored[step][s], s % NUM_STORES) !== make_handle((s + 4) % NUM_BANKS, STORE_ARRAY, 2 * s + step))
          test_fail($sformatf("allocation: store to set %0d did not take way %0d", s, step));
      end else begin
        want_load(issued[2][s], s % NUM_LOADS, REPLAY_FULL, "allocation: third load");
        want_store(stored[2][s], s % NUM_STORES, REPLAY_FULL, "allocation: third store");
      end
    end
    next_case();
  endtask

  // way 0 of every set of every bank is draining after a flush while a load or a store to that set,
  // issued before its turn in the drain order, must take way 1
  task automatic case_drain_allocation();
    longint issued [NUM_SETS];
    longint stored [NUM_SETS];
    logic [9:0] t;
    t = base_tag;
    set_head(t);

    // stores start half way round the sets to keep away from the loads
    for (int c = 0; c < NUM_BANKS * NUM_SETS / NUM_STORES; c++) begin
      for (int p = 0; p < NUM_LOADS; p++) begin
        int n;
        n = NUM_LOADS * c + p;
        if (n < NUM_BANKS * NUM_SETS) issue_load(p, address(n % NUM_BANKS, n / NUM_BANKS, 1), t + 10'd20, 8'h01);
      end
      for (int p = 0; p < NUM_STORES; p++) begin
        int n;
        n = NUM_STORES * c + p;
        issue_store(p, address(n % NUM_BANKS, (n / NUM_BANKS + NUM_SETS / 2) % NUM_SETS, 2), t + 10'd20, 8'h01,
                    64'(n));
      end
      tick();
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (model.count_state(b, LOAD_ARRAY, LIVE) != NUM_SETS || model.count_state(b, STORE_ARRAY, LIVE) != NUM_SETS)
        test_fail($sformatf("drain allocation: bank %0d not filled", b));
    end

    // set s drains s + 1 cycles after the flush, and is tried in cycle s / 3 or s / 2 after it
    issue_flush(t + 10'd20);
    tick();
    for (int c = 0; c < NUM_SETS / NUM_STORES; c++) begin
      for (int p = 0; p < NUM_LOADS; p++) begin
        int s;
        s = NUM_LOADS * c + p;
        if (s < NUM_SETS) begin
          issue_load(p, address(s % NUM_BANKS, s, 3), t + 10'd30, 8'h01);
          issued[s] = now();
        end
      end
      for (int p = 0; p < NUM_STORES; p++) begin
        int s;
        s = NUM_STORES * c + p;
        issue_store(p, address((s + 4) % NUM_BANKS, s, 4), t + 10'd30, 8'h01, 64'h0);
        stored[s] = now();
      end
      tick();
    end
    tick(10);
    for (int n = 0; n < 2 * NUM_SETS; n++) begin
      int s;
      s = n % NUM_SETS;
      if (n < NUM_SETS) begin
        want_load(issued[s], s % NUM_LOADS, ACCEPT, "drain allocation: load beside a draining way");
        want_load_handle(issued[s], s % NUM_LOADS, make_handle(s % NUM_BANKS, LOAD_ARRAY, 2 * s + 1),
                         "drain allocation: load beside a draining way");
      end else begin
        want_store(stored[s], s % NUM_STORES, ACCEPT, "drain allocation: store beside a draining way");
        if (store_handle(stored[s], s % NUM_STORES) !== make_handle((s + 4) % NUM_BANKS, STORE_ARRAY, 2 * s + 1))
          test_fail($sformatf("drain allocation: store to set %0d did not take way 1", s));
      end
    end
    next_case();
  endtask

  // the head and flush compares read each entry's tag flop, while a report takes the tag from the array;
  // the head lies just above each tag less 8, so a flop that loses bit 3 lets the head free a live load
  task automatic case_entry_tags();
    longint stored [NUM_BANKS][4];
    logic [9:0] h;
    int sets [2];
    h = {base_tag[9:4], 4'b1000} + 10'd16;
    sets = '{32, 45};
    set_head(h);
    for (int way = 0; way < 2; way++) begin
      for (int k = 0; k < 2; k++) begin
        for (int b = 0; b < NUM_BANKS; b += NUM_LOADS) begin
          for (int p = 0; p < NUM_LOADS; p++) begin
            if (b + p < NUM_BANKS)
              issue_load(p, address(b + p, sets[k], 40 + way), h + 10'(1 + way + 2 * k + 4 * ((b + p) % 2)), 8'h01);
          end
          tick();
        end
      end
    end
    tick(2);
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int n = 0; n < 4; n++) begin
        issue_store(0, address(b, sets[n / 2], 40 + n % 2), h, 8'h01, 64'h0);
        stored[b][n] = now();
        tick();
      end
    end
    tick(10);
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int n = 0; n < 4; n++)
        want_viol(stored[b][n] + STORE_LATENCY, 1, h + 10'(1 + n % 2 + 2 * (n / 2) + 4 * (b % 2)),
                  "entry tags: store against a load just above the head");
    end
    base_tag = h;
    next_case();
  endtask

  // a store freed from set 14 way 0 takes its half-1 counter out of the filter; a store whose counter
  // differs from it only in bit 5 stays live and must still forward
  task automatic case_free_counter();
    longint issued [NUM_BANKS];
    longint stored [NUM_BANKS];
    int freed_partial;
    int kept_partial;
    int freed_index;
    logic [9:0] t;
    t = base_tag;
    set_head(t);
    freed_partial = 0;
    kept_partial = 0;
    for (int p = 1; p < 16384 && freed_partial == 0; p++) begin
      freed_index = hash1({p[13:0], 6'd14}) - BLOOM_COUNTERS / 2;
      if (freed_index >= 32) freed_partial = p;
    end
    for (int p = 1; p < 16384 && kept_partial == 0; p++) begin
      if (hash1({p[13:0], 6'd20}) - BLOOM_COUNTERS / 2 == freed_index - 32) kept_partial = p;
    end
    if (freed_partial == 0 || kept_partial == 0) test_fail("free counter: no partial address found");

    for (int b = 0; b < NUM_BANKS; b++) begin
      issue_store(0, address(b, 20, kept_partial), t + 10'd1, 8'hFF, 64'h0102_0304_0506_0708 + 64'(b));
      issue_store(1, address((b + 4) % NUM_BANKS, 14, freed_partial), t + 10'd2, 8'hFF, 64'h0);
      stored[(b + 4) % NUM_BANKS] = now();
      tick();
    end
    tick(9);
    for (int b = 0; b < NUM_BANKS; b += NUM_RETIRES) begin
      for (int k = 0; k < NUM_RETIRES; k++) begin
        if (store_handle(stored[b + k], 1) !== make_handle(b + k, STORE_ARRAY, 28))
          test_fail("free counter: store not in set 14 way 0");
        issue_retire(k, store_handle(stored[b + k], 1));
      end
      tick();
    end
    wait_drained();
    for (int b = 0; b < NUM_BANKS; b += NUM_LOADS) begin
      for (int p = 0; p < NUM_LOADS; p++) begin
        if (b + p < NUM_BANKS) begin
          issue_load(p, address(b + p, 20, kept_partial), t + 10'd3, 8'h0F);
          issued[b + p] = now();
        end
      end
      tick();
    end
    tick(10);
    for (int b = 0; b < NUM_BANKS; b++) begin
      want_load(issued[b], b % NUM_LOADS, FORWARD, "free counter: load from the live store");
      want_bytes(issued[b], b % NUM_LOADS, 8'h0F, "free counter: load from the live store");
    end
    next_case();
  endtask

  // an operation that finds its set full must leave both ways as they were. Every set of every bank holds
  // two loads and two stores, a third of each is replayed, and a flush then takes the third's tag. A way
  // that had taken the replayed operation's tag would drain, so that a fourth load finds room and the
  // retire handle of the second store names a free entry.
  task automatic case_full_set_write();
    longint loaded [3][NUM_BANKS][NUM_SETS];
    longint stored [3][NUM_BANKS][NUM_SETS];
    longint probed [NUM_BANKS][NUM_SETS];
    longint unsigned ignored;
    logic [31:0] value;
    logic [9:0] t;
    t = base_tag;
    set_head(t);

    // two operations a cycle in each array, the stores half way round the sets from the loads
    for (int n = 0; n < 3 * NUM_BANKS * NUM_SETS; n += 2) begin
      for (int p = 0; p < 2; p++) begin
        int b;
        int s;
        int step;
        logic [9:0] tag_value;
        b = (n + p) % NUM_BANKS;
        s = ((n + p) / NUM_BANKS) % NUM_SETS;
        step = (n + p) / (NUM_BANKS * NUM_SETS);
        tag_value = t + 10'(step == 2 ? 4 : 1 + step);
        issue_load(p, address(b, s, 1 + step), tag_value, 8'h01);
        loaded[step][b][s] = now();
        s = (s + NUM_SETS / 2) % NUM_SETS;
        issue_store(p, address(b, s, 1 + step), tag_value, 8'hFF, 64'(n + p));
        stored[step][b][s] = now();
      end
      tick();
    end
    tick(10);
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int s = 0; s < NUM_SETS; s++) begin
        want_load(loaded[2][b][s], b % 2, REPLAY_FULL, "full set write: third load");
        want_store(stored[2][b][s], b % 2, REPLAY_FULL, "full set write: third store");
      end
      if (model.count_state(b, LOAD_ARRAY, LIVE) != NUM_ENTRIES || model.count_state(b, STORE_ARRAY, LIVE) != NUM_ENTRIES)
        test_fail($sformatf("full set write: bank %0d not filled", b));
    end

    issue_flush(t + 10'd3);
    tick();
    wait_drained();
    ignored = model.count_low[CNT_RETIRE_IGNORED];

    // a fourth load to every set, and a retire handle for every store
    for (int c = 0; c < NUM_BANKS * NUM_ENTRIES / NUM_RETIRES; c++) begin
      for (int p = 0; p < NUM_LOADS; p++) begin
        int m;
        m = NUM_LOADS * c + p;
        if (m < NUM_BANKS * NUM_SETS) begin
          issue_load(p, address(m % NUM_BANKS, m / NUM_BANKS, 4), t + 10'd5, 8'h01);
          probed[m % NUM_BANKS][m / NUM_BANKS] = now();
        end
      end
      for (int k = 0; k < NUM_RETIRES; k++) begin
        int m;
        m = NUM_RETIRES * c + k;
        issue_retire(k, make_handle(m % NUM_BANKS, STORE_ARRAY, m / NUM_BANKS));
      end
      tick();
    end
    tick(10);
    for (int m = 0; m < NUM_BANKS * NUM_SETS; m++)
      want_load(probed[m % NUM_BANKS][m / NUM_BANKS], m % NUM_LOADS, REPLAY_FULL, "full set write: fourth load");
    want_count(CNT_RETIRE_IGNORED, ignored, "full set write: retire handles of the kept stores");
    @(negedge apb_clk);
    apb_read(REG_RETIRE_IGNORED, value);
    tick();
    next_case();
  endtask

  task automatic test_directed();
    base_tag = 10'd1000;
    set_head(base_tag);
    case_model_no_eviction();
    case_model_same_set();
    case_model_filter_clear();
    case_model_flush_own_cycle();
    case_model_decrement();
    case_full_set_eviction();
    case_same_set();
    case_aliasing();
    case_retire_handles();
    case_two_stores();
    case_two_reports();
    case_allocation_ways();
    case_drain_allocation();
    case_entry_tags();
    case_free_counter();
    case_full_set_write();
    check_all_counters();
  endtask

  function automatic void issue_op(int array, int port, logic [47:0] addr, logic [9:0] tag_value);
    if (array == LOAD_ARRAY) issue_load(port, addr, tag_value, 8'hFF);
    else issue_store(port, addr, tag_value, 8'hFF, {54'd0, tag_value});
  endfunction

  function automatic void want_op(int array, longint cycle, int port, logic [2:0] status, string what);
    if (array == LOAD_ARRAY) want_load(cycle, port, status, what);
    else want_store(cycle, port, status, what);
  endfunction

  function automatic void want_op_handle(int array, longint cycle, int port, logic [15:0] handle, string what);
    logic [15:0] got;
    got = array == LOAD_ARRAY ? load_handle(cycle, port) : store_handle(cycle, port);
    if (got !== handle)
      test_fail($sformatf("%s: operation of cycle %0d port %0d got handle 0x%04h, expected 0x%04h", what, cycle, port,
                          got, handle));
  endfunction

  // The operation at the head finds its set full of younger ones. The case reacts to the ports as the scheduler
  // and the ROB would, so on the RTL without the hold it replays the oldest operation for ever. Only the flushed
  // entry drains, so the oldest operation must take the way on its first issue from F+2 on.
  task automatic case_eviction_hold(int array);
    string name;
    int latency;
    int bank;
    int set;
    logic [9:0] t;
    logic [9:0] op_tag [3];
    logic [47:0] op_addr [3];
    longint next_issue [3];
    int generation [3];
    int slot_op [32][2];
    int slot_generation [32][2];
    longint start;
    longint first_flush;
    longint bound_issue;
    longint accepted;
    longint flushed;
    longint issued;
    longint beside_free;
    logic [9:0] h;

    name = array == LOAD_ARRAY ? "eviction_hold_load" : "eviction_hold_store";
    latency = array == LOAD_ARRAY ? LOAD_LATENCY : STORE_LATENCY;
    bank = 3;
    set = 17;
    t = base_tag;
    set_head(t);
    for (int op = 0; op < 3; op++) begin
      op_tag[op] = t + 10'(op);
      op_addr[op] = address(bank, set, op == 0 ? 3 : op);
      generation[op] = 0;
    end
    for (int n = 0; n < 32; n++) begin
      slot_op[n] = '{-1, -1};
      slot_generation[n] = '{0, 0};
    end
    start = now();
    next_issue = '{start + 3, start, start + 1};
    first_flush = -1;
    bound_issue = -1;
    accepted = -1;

    for (int k = 0; k < 64; k++) begin
      longint c;
      bit port_busy [2];
      c = now();
      port_busy = '{0, 0};

      // verdicts at the ports in this cycle
      for (int p = 0; p < 2; p++) begin
        longint from;
        int op;
        from = c - latency;
        op = from >= start ? slot_op[from % 32][p] : -1;
        if (op >= 0 && slot_generation[from % 32][p] == generation[op]) begin
          logic valid;
          logic [2:0] status;
          valid = array == LOAD_ARRAY ? seen.ldv_valid[p] : seen.stv_valid[p];
          status = array == LOAD_ARRAY ? seen.ldv_status[p] : seen.stv_status[p];
          if (valid !== 1'b1) fail($sformatf("%s: no verdict in cycle %0d for tag %0d", name, c, op_tag[op]));
          else if (status === ACCEPT) begin
            if (op == 0 && accepted < 0) accepted = from;
          end else next_issue[op] = c;
          if (op == 0 && first_flush >= 0 && from >= first_flush + 2 && bound_issue < 0) begin
            bound_issue = from;
            if (status !== ACCEPT)
              fail($sformatf("%s: tag %0d issued in cycle %0d, after the flush of cycle %0d, got status %0d", name,
                             op_tag[0], from, first_flush, status));
          end
        end
      end

      // the ROB flushes from the report
      if (seen.viol_valid === 1'b1) begin
        issue_flush(seen.viol_tag);
        if (first_flush < 0) first_flush = c;
        for (int op = 0; op < 3; op++) begin
          if (covers(op_tag[op], seen.viol_tag)) begin
            generation[op]++;
            next_issue[op] = c + 3;
          end
        end
      end

      // the oldest on port 0, the others on port 1
      slot_op[c % 32] = '{-1, -1};
      for (int op = 0; op < 3; op++) begin
        if (next_issue[op] == c) begin
          int p;
          p = op == 0 ? 0 : 1;
          if (port_busy[p]) next_issue[op] = c + 1;
          else begin
            issue_op(array, p, op_addr[op], op_tag[op]);
            port_busy[p] = 1;
            slot_op[c % 32][p] = op;
            slot_generation[c % 32][p] = generation[op];
            next_issue[op] = -1;
          end
        end
      end
      tick();
    end
    tick(10);
    if (first_flush < 0) fail($sformatf("%s: no eviction reported", name));
    else if (bound_issue < 0) fail($sformatf("%s: tag %0d not issued after the flush", name, op_tag[0]));
    else want_op(array, bound_issue, 0, ACCEPT, {name, ": oldest operation on its first issue from F+2"});
    if (accepted < 0) fail($sformatf("%s: tag %0d never accepted", name, op_tag[0]));
    else $display("%s: first flush in cycle %0d, tag %0d accepted on its issue of cycle %0d", name,
                  first_flush - start, op_tag[0], accepted - start);
    want_op(array, start + 3, 0, REPLAY_FULL, {name, ": oldest operation"});
    want_viol(start + 3 + STORE_LATENCY, 1, op_tag[2], {name, ": eviction"});

    // a younger operation is held although a way is free, until the head moves (loads) or a flush covers the
    // head's tag (stores), which ends the hold for the operation of that cycle too
    issue_flush(t + 10'd1);
    flushed = now();
    tick(2);
    issue_op(array, 1, op_addr[2], op_tag[2]);
    tick();
    if (array == LOAD_ARRAY) set_head(t + 10'd1);
    else issue_flush(t);
    issue_op(array, 1, op_addr[2], op_tag[2]);
    tick(10);
    want_op(array, flushed + 2, 1, REPLAY_FULL, {name, ": younger operation beside a free way"});
    want_op(array, flushed + 3, 1, ACCEPT, {name, ": younger operation once the hold ends"});
    want_op_handle(array, flushed + 3, 1, make_handle(bank, array, 2 * set), {name, ": younger operation"});

    // the hold starts with the cycle after the eviction: a flush in the eviction's cycle frees way 0 for
    // operations of c+2, which a younger operation must not take
    h = t + 10'd10;
    set_head(h);
    bank = 4;
    issue_op(array, 1, address(bank, set, 1), h + 10'd1);
    tick();
    issue_op(array, 1, address(bank, set, 2), h + 10'd2);
    tick(2);
    issue_op(array, 0, address(bank, set, 3), h);
    issue_flush(h + 10'd1);
    issued = now();
    tick(2);
    issue_op(array, 1, address(bank, set, 4), h + 10'd3);
    tick();
    issue_op(array, 0, address(bank, set, 3), h);
    tick(10);
    want_op(array, issued, 0, REPLAY_FULL, {name, ": oldest operation with the flush in its cycle"});
    want_viol(issued + STORE_LATENCY, 0, 0, {name, ": report dropped by the flush"});
    want_op(array, issued + 2, 1, REPLAY_FULL, {name, ": younger operation two cycles after the eviction"});
    want_op(array, issued + 3, 0, ACCEPT, {name, ": oldest operation three cycles after the eviction"});
    want_op_handle(array, issued + 3, 0, make_handle(bank, array, 2 * set), {name, ": oldest operation"});

    // a hold that starts in another set of the same bank and array adds to the first one, which still
    // refuses a younger operation beside its free way 1
    issue_op(array, 1, address(bank, set + 1, 5), h + 10'd5);
    tick();
    issue_op(array, 1, address(bank, set + 1, 6), h + 10'd6);
    tick();
    issue_op(array, 0, address(bank, set + 1, 7), h);
    issued = now();
    tick();
    beside_free = model.held_beside_free;
    issue_op(array, 1, address(bank, set, 8), h + 10'd4);
    tick(10);
    want_op(array, issued, 0, REPLAY_FULL, {name, ": oldest operation in the second set"});
    want_viol(issued + STORE_LATENCY, 1, h + 10'd6, {name, ": eviction in the second set"});
    want_op(array, issued + 1, 1, REPLAY_FULL, {name, ": younger operation in the first set, still held"});
    if (model.held_beside_free != beside_free + 1)
      test_fail($sformatf("%s: younger operation in the first set not held beside a free way", name));
    next_case();
  endtask

  task automatic test_eviction_hold(int array);
    base_tag = 10'd40;
    set_head(base_tag);
    tick();
    case_eviction_hold(array);
  endtask

  // The bench's own scheduler and ROB for the held-set cases below. A verdict comes back on the port and
  // cycle of its issue, and a generation count drops the verdicts of issues that a later flush overtook.
  // +core_trace prints every verdict and flush of these cases.
  localparam int CORE_OPS = 6;
  localparam int HEAD_ISSUE_BOUND = 40;

  logic [9:0] core_tag [CORE_OPS];
  logic [47:0] core_addr [CORE_OPS];
  int core_refetch [CORE_OPS];
  bit core_prompt [CORE_OPS];
  longint core_expected [CORE_OPS];
  longint core_next [CORE_OPS];
  int core_generation [CORE_OPS];
  longint core_taken [CORE_OPS];
  int core_issues [CORE_OPS];
  bit core_gave_up [CORE_OPS];
  int core_slot_op [32][NUM_LOADS];
  int core_slot_generation [32][NUM_LOADS];
  int core_port_op [longint];
  longint core_start;

  function automatic void core_reset();
    for (int op = 0; op < CORE_OPS; op++) begin
      core_refetch[op] = 0;
      core_prompt[op] = 0;
      core_expected[op] = -1;
      core_next[op] = -1;
      core_generation[op] = 0;
      core_taken[op] = -1;
      core_issues[op] = 0;
      core_gave_up[op] = 0;
    end
    for (int n = 0; n < 32; n++) begin
      for (int p = 0; p < NUM_LOADS; p++) begin
        core_slot_op[n][p] = -1;
        core_slot_generation[n][p] = 0;
      end
    end
    core_port_op.delete();
  endfunction

  // verdicts due in this cycle: a taken load is noted, and a replayed one is issued again, in this cycle if
  // prompt or else one cycle later
  function automatic void core_verdicts(string name);
    longint c;
    longint from;
    c = now();
    from = c - LOAD_LATENCY;
    if (from < core_start) return;
    for (int p = 0; p < NUM_LOADS; p++) begin
      int op;
      op = core_slot_op[from % 32][p];
      if (op >= 0 && core_slot_generation[from % 32][p] == core_generation[op]) begin
        if ($test$plusargs("core_trace"))
          $display("%s: cycle %0d verdict %0d for load %0d of cycle %0d on port %0d", name, c - core_start,
                   seen.ldv_status[p], core_tag[op], from - core_start, p);
        if (seen.ldv_valid[p] !== 1'b1)
          fail($sformatf("%s: no verdict in cycle %0d for load %0d", name, c - core_start, core_tag[op]));
        else if (seen.ldv_status[p] === ACCEPT || seen.ldv_status[p] === FORWARD) begin
          if (core_taken[op] < 0) core_taken[op] = from;
        end else begin
          core_next[op] = core_prompt[op] ? c : c + 1;
          if (from == core_start + core_expected[op])
            fail($sformatf("%s: load %0d at the head issued in cycle %0d got status %0d, where the hold rule has it taken",
                           name, core_tag[op], core_expected[op], seen.ldv_status[p]));
        end
      end
    end
  endfunction

  // the ROB flushes from every report in its cycle, and each flushed load comes back after its own delay
  function automatic void core_flush(string name);
    longint c;
    c = now();
    if (seen.viol_valid !== 1'b1) return;
    if ($test$plusargs("core_trace")) $display("%s: cycle %0d flush from %0d", name, c - core_start, seen.viol_tag);
    issue_flush(seen.viol_tag);
    for (int op = 0; op < CORE_OPS; op++) begin
      if (core_issues[op] > 0 && covers(core_tag[op], seen.viol_tag)) begin
        core_generation[op]++;
        core_taken[op] = -1;
        core_next[op] = c + core_refetch[op];
      end
    end
  endfunction

  // lowest free port, in the order of the operations; a head operation is not issued past the bound
  function automatic void core_issue(string name, int ops);
    longint c;
    bit busy [NUM_LOADS];
    c = now();
    busy = '{0, 0, 0};
    for (int p = 0; p < NUM_LOADS; p++) core_slot_op[c % 32][p] = -1;
    for (int op = 0; op < ops; op++) begin
      if (core_next[op] == c && core_expected[op] >= 0 && core_issues[op] >= HEAD_ISSUE_BOUND) begin
        if (!core_gave_up[op]) begin
          $display("%s: load %0d to set %0d at the head never taken in %0d issues", name, core_tag[op],
                   set_of(core_addr[op]), core_issues[op]);
          fail($sformatf("%s: load %0d at the head not taken in %0d issues", name, core_tag[op], HEAD_ISSUE_BOUND));
        end
        core_gave_up[op] = 1;
      end else if (core_next[op] == c) begin
        int port;
        port = -1;
        for (int p = NUM_LOADS - 1; p >= 0; p--) if (!busy[p]) port = p;
        if (port < 0) core_next[op] = c + 1;
        else begin
          issue_load(port, core_addr[op], core_tag[op], 8'hFF);
          busy[port] = 1;
          core_slot_op[c % 32][port] = op;
          core_slot_generation[c % 32][port] = core_generation[op];
          core_port_op[(c - core_start) * NUM_LOADS + port] = op;
          core_issues[op]++;
          core_next[op] = -1;
        end
      end
    end
  endfunction

  function automatic bit core_settled(int op);
    return core_taken[op] >= 0 || core_gave_up[op];
  endfunction

  // port of operation op in cycle offset of the case, -1 if it was not issued then
  function automatic int core_port(longint offset, int op);
    for (int p = 0; p < NUM_LOADS; p++) begin
      if (core_port_op.exists(offset * NUM_LOADS + p) && core_port_op[offset * NUM_LOADS + p] == op) return p;
    end
    return -1;
  endfunction

  function automatic void want_core(string name, longint offset, int op, logic [2:0] status, int entry = -1);
    int p;
    p = core_port(offset, op);
    if (p < 0) begin
      test_fail($sformatf("%s: load %0d was not issued in cycle %0d", name, core_tag[op], offset));
      return;
    end
    want_load(core_start + offset, p, status, $sformatf("%s: load %0d of cycle %0d", name, core_tag[op], offset));
    if (entry >= 0)
      want_load_handle(core_start + offset, p, make_handle(bank_of(core_addr[op]), LOAD_ARRAY, entry),
                       $sformatf("%s: load %0d of cycle %0d", name, core_tag[op], offset));
  endfunction

  // the head's load must be taken in the cycle that the hold rule gives
  function automatic void want_taken(string name, int op);
    if (core_taken[op] >= 0) begin
      $display("%s: load %0d to set %0d taken on its issue of cycle %0d (%0d issues)", name, core_tag[op],
               set_of(core_addr[op]), core_taken[op] - core_start, core_issues[op]);
      if (core_taken[op] != core_start + core_expected[op])
        fail($sformatf("%s: load %0d at the head taken in cycle %0d, expected cycle %0d", name, core_tag[op],
                       core_taken[op] - core_start, core_expected[op]));
    end else if (!core_gave_up[op])
      fail($sformatf("%s: load %0d at the head neither taken nor at its bound", name, core_tag[op]));
  endfunction

  // Two loads of the head's tag meet full sets in one bank and array (set A is 62, set B is 28). The first
  // eviction's flush frees a way in each set. Both sets stay held for the head, so 348 (two cycles after the
  // flush) and 347 (four cycles after it) are refused beside the free ways, and the head takes B in 16 and
  // A in 19. With one hold per array each eviction moved the hold, and the head was never taken.
  task automatic case_head_two_sets();
    string name;
    int bank;
    int set_a;
    int set_b;
    logic [9:0] h;
    int first_issue [CORE_OPS];
    int set_of_op [CORE_OPS];
    longint beside_free;
    longint starts;
    longint quiet_starts;
    longint last;
    bit both_held;

    name = "head_two_sets";
    bank = 3;
    set_a = 62;
    set_b = 28;
    h = 10'd344;
    base_tag = h;
    set_head(h);
    tick(2);

    // 344 to A, 344 to B, then 345 and 347 to A, 346 and 348 to B
    core_reset();
    core_tag = '{h, h, h + 10'd1, h + 10'd3, h + 10'd2, h + 10'd4};
    core_expected[0] = 19;
    core_expected[1] = 16;
    set_of_op = '{set_a, set_b, set_a, set_a, set_b, set_b};
    first_issue = '{5, 9, 0, 1, 2, 3};
    for (int op = 0; op < CORE_OPS; op++) begin
      core_addr[op] = address(bank, set_of_op[op], 16 + op);
      core_refetch[op] = set_of_op[op] == set_a ? 4 : 2;
      core_prompt[op] = core_tag[op] == h;
    end
    beside_free = model.held_beside_free;
    starts = model.hold_starts;
    quiet_starts = model.hold_starts_without_eviction;
    core_start = now();
    for (int op = 0; op < CORE_OPS; op++) core_next[op] = core_start + first_issue[op];

    last = -1;
    both_held = 0;
    for (int k = 0; k < 900; k++) begin
      if (now() == core_start + 16)
        both_held = model.hold_set[bank][LOAD_ARRAY][set_a] && model.hold_set[bank][LOAD_ARRAY][set_b];
      core_verdicts(name);
      core_flush(name);
      core_issue(name, CORE_OPS);
      if (last < 0 && core_settled(0) && core_settled(1)) last = now() + 8;
      tick();
      if (last >= 0 && now() >= last) break;
    end
    tick(12);

    want_taken(name, 1);
    want_taken(name, 0);

    // the model's view of the same cycles
    want_core(name, 0, 2, ACCEPT, 2 * set_a);
    want_core(name, 1, 3, ACCEPT, 2 * set_a + 1);
    want_core(name, 2, 4, ACCEPT, 2 * set_b);
    want_core(name, 3, 5, ACCEPT, 2 * set_b + 1);
    want_core(name, 5, 0, REPLAY_FULL);
    want_viol(core_start + 13, 1, h + 10'd3, {name, ": eviction by 344 in set A"});
    want_core(name, 9, 1, REPLAY_FULL);
    want_viol(core_start + 17, 0, 0, {name, ": eviction by 344 in set B, dropped by the flush"});
    want_core(name, 12, 0, REPLAY_FULL);
    want_viol(core_start + 20, 0, 0, {name, ": second eviction in set A, dropped by the flush"});
    want_core(name, 15, 5, REPLAY_FULL);
    want_core(name, 16, 1, ACCEPT, 2 * set_b + 1);
    want_core(name, 17, 3, REPLAY_FULL);
    want_core(name, 19, 0, ACCEPT, 2 * set_a + 1);
    if (model.held_beside_free - beside_free != 2)
      test_fail($sformatf("%s: %0d loads held beside a free way, expected 2", name,
                          model.held_beside_free - beside_free));
    if (model.hold_starts - starts != 2 || model.hold_starts_without_eviction != quiet_starts)
      test_fail($sformatf("%s: %0d holds started, %0d without an eviction, expected 2 and 0", name,
                          model.hold_starts - starts, model.hold_starts_without_eviction - quiet_starts));
    if (!both_held) test_fail($sformatf("%s: sets %0d and %0d not both held in cycle 16", name, set_a, set_b));
    next_case();
  endtask

  task automatic test_head_two_sets();
    case_head_two_sets();
  endtask

  // A younger load keeps taking way 1 of the set for its REPLAY_TWO, so the head's load finds way 0 live and
  // way 1 draining on every issue. Nothing is evicted, but its first refusal (27) holds the set, 56 is refused
  // in 32 beside the free way, and the head takes way 1 in 34. Before the hold started on any refusal it
  // was never taken.
  task automatic case_head_replay_two();
    string name;
    int bank;
    int set;
    logic [9:0] h;
    logic [47:0] granule;
    longint beside_free;
    longint starts;
    longint quiet_starts;
    longint last;

    name = "head_replay_two";
    bank = 5;
    set = 9;
    h = 10'd40;
    base_tag = h;
    set_head(h);
    tick(2);

    core_reset();
    core_tag[0] = h;
    core_tag[1] = h + 10'd16;
    granule = address(bank, set, 33, 5);
    core_addr[0] = address(bank, set, 35, 5);
    core_addr[1] = granule;
    core_prompt = '{1, 1, 0, 0, 0, 0};
    core_expected[0] = 34;
    beside_free = model.held_beside_free;
    starts = model.hold_starts;
    quiet_starts = model.hold_starts_without_eviction;
    core_start = now();
    core_next[0] = core_start + 27;
    core_next[1] = core_start + 4;

    last = -1;
    for (int k = 0; k < 900; k++) begin
      longint offset;
      offset = now() - core_start;
      core_verdicts(name);
      if (seen.viol_valid === 1'b1)
        fail($sformatf("%s: report of tag %0d in cycle %0d", name, seen.viol_tag, offset));
      if (offset == 0) issue_store(0, granule, h + 10'd3, 8'h0F, 64'h4343_4343_4343_4343);
      if (offset == 1) issue_store(0, granule, h + 10'd8, 8'hF0, 64'h4848_4848_4848_4848);
      core_issue(name, 2);
      if (offset == 2) issue_load(2, address(bank, set, 34, 5), h + 10'd13, 8'hFF);
      if (last < 0 && core_settled(0)) last = now() + 8;
      tick();
      if (last >= 0 && now() >= last) break;
    end
    tick(12);

    want_taken(name, 0);

    want_store(core_start, 0, ACCEPT, {name, ": store 43"});
    want_store(core_start + 1, 0, ACCEPT, {name, ": store 48"});
    want_load(core_start + 2, 2, ACCEPT, {name, ": load 53"});
    want_load_handle(core_start + 2, 2, make_handle(bank, LOAD_ARRAY, 2 * set), {name, ": load 53"});
    for (int offset = 4; offset <= 25; offset += 7) want_core(name, offset, 1, REPLAY_TWO);
    want_core(name, 27, 0, REPLAY_FULL);
    want_viol(core_start + 35, 0, 0, {name, ": no eviction by 40"});
    want_core(name, 32, 1, REPLAY_FULL);
    want_core(name, 34, 0, ACCEPT, 2 * set + 1);
    want_core(name, 39, 1, REPLAY_FULL);
    if (model.held_beside_free - beside_free != 1)
      test_fail($sformatf("%s: %0d loads held beside a free way, expected 1", name,
                          model.held_beside_free - beside_free));
    if (model.hold_starts - starts != 1 || model.hold_starts_without_eviction - quiet_starts != 1)
      test_fail($sformatf("%s: %0d holds started, %0d without an eviction, expected 1 and 1", name,
                          model.hold_starts - starts, model.hold_starts_without_eviction - quiet_starts));
    next_case();
  endtask

  task automatic test_head_replay_two();
    case_head_replay_two();
  endtask

  // The operation at rob_head finds its set full, so the set is held for its tag, and a way of the set is then
  // freed while the hold stands. A flush that covers the held tag must end the hold in its own cycle, with
  // rob_head unchanged, so a younger operation to the set is taken in that cycle and whenever a way is free
  // after it. Without that flush the same younger operations are all refused beside the free way. A core
  // flushes from rob_head at the oldest, but the hold ends for any flush that covers its tag, so the flush
  // comes from the held tag in one pass and from an older tag in another.
  localparam int HOLD_KEPT = 0;
  localparam int HOLD_FLUSH_HEAD = 1;
  localparam int HOLD_FLUSH_OLDER = 2;
  localparam int HOLD_WINDOW = 8;

  task automatic case_hold_flush_end(int array, int bank, bit evict, int mode);
    string name;
    string array_name;
    string start_name;
    string flush_name;
    string outcomes;
    int latency;
    int set;
    int ready;
    int flush_at;
    logic [9:0] t;
    logic [9:0] f;
    logic [9:0] younger [HOLD_WINDOW];
    logic [2:0] expected [HOLD_WINDOW];
    int way [HOLD_WINDOW];
    logic [2:0] got [HOLD_WINDOW];
    logic [15:0] got_handle [HOLD_WINDOW];
    longint start;
    longint beside_free;
    longint starts;
    longint quiet_starts;

    latency = array == LOAD_ARRAY ? LOAD_LATENCY : STORE_LATENCY;
    set = 9 + 6 * bank;
    t = base_tag;
    f = mode == HOLD_FLUSH_OLDER ? t - 10'(1 + 37 * bank + 5 * array) : t;
    array_name = array == LOAD_ARRAY ? "load" : "store";
    start_name = evict ? "eviction" : "draining way";
    flush_name = mode == HOLD_KEPT ? "no flush" : $sformatf("flush from %0d with the hold on %0d", f, t);
    name = $sformatf("hold_flush_end: bank %0d %s array set %0d, %s start, %s", bank, array_name, set, start_name,
                     flush_name);
    set_head(t);
    tick();

    // younger operations of the window, and what each must get
    ready = evict ? 3 + STORE_LATENCY + 2 : 4;
    flush_at = ready + 2;
    for (int r = 0; r < HOLD_WINDOW; r++) begin
      younger[r] = t + 10'(8 + r);
      expected[r] = REPLAY_FULL;
      way[r] = -1;
      got[r] = 3'bxxx;
      got_handle[r] = 'x;
    end
    if (mode != HOLD_KEPT) begin
      expected[2] = ACCEPT;
      way[2] = 1;
      expected[4] = ACCEPT;
      way[4] = 0;
      expected[5] = ACCEPT;
      way[5] = 1;
    end

    beside_free = model.held_beside_free;
    starts = model.hold_starts;
    quiet_starts = model.hold_starts_without_eviction;
    start = now();
    for (int k = 0; k <= ready + HOLD_WINDOW - 1 + latency; k++) begin
      int r;

      // verdicts at port 1
      r = k - latency - ready;
      if (r >= 0 && r < HOLD_WINDOW) begin
        logic valid;
        valid = array == LOAD_ARRAY ? seen.ldv_valid[1] : seen.stv_valid[1];
        got[r] = array == LOAD_ARRAY ? seen.ldv_status[1] : seen.stv_status[1];
        got_handle[r] = array == LOAD_ARRAY ? seen.ldv_handle[1] : seen.stv_handle[1];
        if (valid !== 1'b1) fail($sformatf("%s: no verdict for tag %0d of cycle %0d", name, younger[r], ready + r));
      end
      if (k == 3 + latency) begin
        logic [2:0] status;
        status = array == LOAD_ARRAY ? seen.ldv_status[0] : seen.stv_status[0];
        if (status !== REPLAY_FULL)
          fail($sformatf("%s: head's operation of cycle 3 got status %0d in a full set", name, status));
      end

      // fill the set, then the head's operation
      if (k == 0) issue_op(array, 1, address(bank, set, 1), t + 10'd1);
      if (k == 1) issue_op(array, 1, address(bank, set, 2), t + 10'd2);
      if (k == 2 && !evict) issue_flush(t + 10'd2);
      if (k == 3) issue_op(array, 0, address(bank, set, 3), t);

      // the ROB flushes from the evicted tag, which frees way 1 and leaves the hold standing
      if (k == 3 + STORE_LATENCY) begin
        if (seen.viol_valid !== 1'b1 && evict)
          fail($sformatf("%s: no eviction reported in cycle %0d", name, k));
        else if (seen.viol_valid === 1'b1 && (!evict || seen.viol_tag !== t + 10'd2))
          fail($sformatf("%s: report of tag %0d in cycle %0d", name, seen.viol_tag, k));
        if (evict) issue_flush(t + 10'd2);
      end

      r = k - ready;
      if (r >= 0 && r < HOLD_WINDOW) issue_op(array, 1, address(bank, set, 10 + r), younger[r]);
      if (k == flush_at && mode != HOLD_KEPT) issue_flush(f);
      tick();
    end
    tick(2);

    // outcomes at the ports
    outcomes = "";
    for (int r = 0; r < HOLD_WINDOW; r++) outcomes = {outcomes, $sformatf(" %0d", got[r])};
    $display("%s: statuses from cycle %0d:%s", name, ready, outcomes);
    for (int r = 0; r < HOLD_WINDOW; r++) begin
      string why;
      if (mode == HOLD_KEPT || r < 2) why = "held beside the free way 1";
      else if (r == 2) why = "the flush's own cycle, way 1 free";
      else if (r == 3) why = "both ways draining";
      else if (r == 4) why = "way 0 free after the drain";
      else if (r == 5) why = "way 1 free after the drain";
      else why = "both ways live";
      if (got[r] !== expected[r])
        fail($sformatf("%s: tag %0d issued in cycle %0d got status %0d, expected %0d (%s)", name, younger[r],
                       ready + r, got[r], expected[r], why));
      else if (way[r] >= 0 && got_handle[r] !== make_handle(bank, array, 2 * set + way[r]))
        fail($sformatf("%s: tag %0d issued in cycle %0d got handle 0x%04h, expected way %0d", name, younger[r],
                       ready + r, got_handle[r], way[r]));
    end

    // the model's view of the same cycles
    want_op(array, start + 3, 0, REPLAY_FULL, {name, ": head's operation"});
    want_viol(start + 3 + STORE_LATENCY, evict, t + 10'd2, {name, ": report of the head's operation"});
    for (int r = 0; r < HOLD_WINDOW; r++) begin
      want_op(array, start + ready + r, 1, expected[r], $sformatf("%s: tag %0d", name, younger[r]));
      if (way[r] >= 0)
        want_op_handle(array, start + ready + r, 1, make_handle(bank, array, 2 * set + way[r]),
                       $sformatf("%s: tag %0d", name, younger[r]));
    end
    if (model.held_beside_free - beside_free != (mode == HOLD_KEPT ? HOLD_WINDOW : 2))
      test_fail($sformatf("%s: %0d operations held beside a free way, expected %0d", name,
                          model.held_beside_free - beside_free, mode == HOLD_KEPT ? HOLD_WINDOW : 2));
    if (model.hold_starts - starts != 1 || model.hold_starts_without_eviction - quiet_starts != !evict)
      test_fail($sformatf("%s: %0d holds started, %0d without an eviction, expected 1 and %0d", name,
                          model.hold_starts - starts, model.hold_starts_without_eviction - quiet_starts, !evict));
    next_case();
  endtask

  task automatic test_hold_flush_end();
    base_tag = 10'd600;
    set_head(base_tag);
    tick();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int array = LOAD_ARRAY; array <= STORE_ARRAY; array++) begin
        for (int mode = HOLD_KEPT; mode <= HOLD_FLUSH_OLDER; mode++)
          case_hold_flush_end(array, bank, (bank + array) % 2 == 0, mode);
      end
    end
  endtask

  // R2: committed stores stay older while their handles lag the head
  task automatic case_lagging_retire();
    longint issued;
    longint retired;
    logic [15:0] handle;
    logic [9:0] t;
    t = base_tag;
    set_head(t);

    issue_store(0, address(3, 20, 9), t, 8'hFF, 64'h0123_4567_89AB_CDEF);
    issued = now();
    tick();
    set_head(t + 10'd1);
    tick(8);
    handle = store_handle(issued, 0);
    issue_load(0, address(3, 20, 9), t + 10'd2, 8'h0F);
    issued = now();
    tick();
    issue_flush(t + 10'd1);
    tick();
    issue_load(0, address(3, 20, 9), t + 10'd1, 8'hF0);
    tick();
    set_head(t + 10'd300);
    issue_load(1, address(3, 20, 9), t + 10'd350, 8'hFF);
    tick();
    issue_flush(t + 10'd340);
    tick();
    issue_load(2, address(3, 20, 9), t + 10'd345, 8'h81);
    tick();
    set_head(t + 10'd346);
    tick(2);
    issue_load(0, address(3, 20, 9), t + 10'd360, 8'h01);
    tick();
    issue_retire(0, handle);
    issue_load(1, address(3, 20, 9), t + 10'd361, 8'h01);
    retired = now();
    tick(10);
    want_load(issued, 0, FORWARD, "R2 younger load");
    want_load(issued + 2, 0, FORWARD, "R2 load after the flush");
    want_load(issued + 3, 1, FORWARD, "R2 load across the tag wrap");
    want_load(issued + 5, 2, FORWARD, "R2 load after the second flush");
    want_load(retired - 1, 0, FORWARD, "R2 load before the retire handle");
    want_load(retired, 1, ACCEPT, "R2 load with the retire handle");
    next_case();
  endtask

  // even loads are flushed by tag, one of them with the flush tag itself, odd ones are kept
  function automatic logic [9:0] victim_tag(logic [9:0] t, logic [9:0] f, int k);
    if (k == 4) return f;
    return (k % 2 == 0) ? t + 10'(60 + k) : t + 10'(20 + k);
  endfunction

  // R6: a flush against operations in every stage and reports in flight
  task automatic case_flush_stages();
    longint flushed;
    logic [9:0] t;
    logic [9:0] f;
    t = base_tag;
    f = t + 10'd50;
    set_head(t);

    // loads that the stores will report
    for (int k = 0; k < 10; k++) begin
      issue_load(0, address(k % 6, 30 + k, 3), victim_tag(t, f, k), 8'h01);
      issue_store(0, address(7, 40 + k, 3), t + 10'd1, 8'hFF, 64'h7777_6666_5555_4400 + 64'(k));
      tick();
    end
    tick(4);

    // one store, one load and one other store in each cycle around the flush
    flushed = now() + 8;
    for (int k = 0; k < 10; k++) begin
      issue_store(0, address(k % 6, 30 + k, 3), t + 10'(10 + k), 8'h01, 64'(k));
      issue_store(1, address(6, 41 + k, 3), (k % 2 == 0) ? t + 10'(70 + k) : t + 10'(40 + k), 8'hFF, 64'(100 + k));
      issue_load(1, address(7, 40 + k, 3), (k % 2 == 0) ? t + 10'(55 + k) : t + 10'(30 + k), 8'h0F);
      if (now() == flushed) issue_flush(f);
      tick();
    end
    tick(12);
    for (int k = 0; k < 10; k++) begin
      logic [9:0] load_tag;
      load_tag = victim_tag(t, f, k);
      want_load(flushed - 8 + k, 1, FORWARD, "R6 load at every stage");
      case (k)
        0, 1, 2, 3, 5, 7, 9: want_viol(flushed + k, 1, load_tag, "R6 report in flight");
        default: want_viol(flushed + k, 0, 0, "R6 report dropped");
      endcase
    end

    // flushed stores no longer forward, kept ones do
    for (int k = 0; k < 10; k++) begin
      issue_load(0, address(6, 41 + k, 3), t + 10'(90 + k), 8'hFF);
      tick();
    end
    tick(10);
    for (int k = 0; k < 10; k++)
      want_load(now() - 20 + k, 0, (k % 2 == 1) ? FORWARD : ACCEPT, "R6 store after the flush");
    next_case();
  endtask

  // after a flush, entries drain one a cycle in index order
  task automatic case_flush_drain();
    longint flushed;
    logic [9:0] t;
    t = base_tag;
    set_head(t);
    for (int k = 0; k < 20; k++) begin
      issue_load(0, address(4, k / 2, 5 + k % 2), t + 10'(10 + k), 8'h01);
      tick();
    end
    tick(2);
    issue_flush(t + 10'd10);
    flushed = now();
    tick();
    for (int k = 1; k <= 21; k++) begin
      issue_load(0, address(4, 9, 9), t + 10'd40, 8'h01);
      tick();
    end
    tick(10);
    for (int k = 1; k <= 21; k++)
      want_load(flushed + k, 0, k < 20 ? REPLAY_FULL : ACCEPT, "drain after a flush");
    next_case();
  endtask

  // in every bank and array, entries of two groups drain one a cycle after a flush
  task automatic case_drain_groups();
    longint flushed;
    logic [9:0] t;
    for (int b = 0; b < NUM_BANKS; b++) begin
      t = base_tag;
      set_head(t);
      for (int k = 0; k < 4; k++) begin
        issue_load(0, address(b, 8 * (k / 2), 1 + k), t + 10'(1 + k), 8'h01);
        issue_store(0, address(b, 1 + 8 * (k / 2), 1 + k), t + 10'(1 + k), 8'h01, 64'h0);
        tick();
      end
      issue_flush(t + 10'd1);
      flushed = now();
      tick();
      for (int k = 1; k <= 5; k++) begin
        issue_load(1, address(b, 8, 9), t + 10'd20, 8'h01);
        issue_store(1, address(b, 9, 9), t + 10'd20, 8'h01, 64'h0);
        tick();
      end
      tick(10);
      for (int k = 1; k <= 5; k++) begin
        want_load(flushed + k, 1, k < 4 ? REPLAY_FULL : ACCEPT, "drain of two groups");
        want_store(flushed + k, 1, k < 4 ? REPLAY_FULL : ACCEPT, "drain of two groups");
      end
      next_case();
    end
  endtask

  // every bank and array fills both ways of two sets in every other group of eight entries (and group 0),
  // and one flush drains them all; a load to the first set and a store to the second set of each group
  // must find it full until its turn, which an extra grant past an empty group would break
  task automatic case_drain_order(int parity);
    longint flushed;
    longint probe_cycle [2][64];
    int group_list [$];
    int group_set [$];
    int sets;
    int probes;
    logic [9:0] t;
    t = base_tag;
    set_head(t);
    for (int g = 0; g < 16; g++) begin
      if (g == 0 || g % 2 == parity) group_list.push_back(g);
    end
    foreach (group_list[r]) begin
      group_set.push_back(4 * group_list[r]);
      group_set.push_back(4 * group_list[r] + 1);
    end
    sets = group_set.size();

    // load n goes to bank n % 8, and stores start half way round the sets to keep away from the loads
    for (int c = 0; c < 8 * sets; c++) begin
      for (int p = 0; p < NUM_LOADS; p++) begin
        if (NUM_LOADS * c + p < 16 * sets)
          issue_load(p, address((NUM_LOADS * c + p) % 8, group_set[(NUM_LOADS * c + p) / 16], 1), t + 10'd20, 8'h01);
      end
      for (int p = 0; p < NUM_STORES; p++)
        issue_store(p, address((NUM_STORES * c + p) % 8, group_set[((NUM_STORES * c + p) / 16 + sets / 2) % sets], 2),
                    t + 10'd20, 8'h01, 64'(c));
      tick();
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (model.count_state(b, LOAD_ARRAY, LIVE) != 2 * sets || model.count_state(b, STORE_ARRAY, LIVE) != 2 * sets)
        test_fail($sformatf("drain order: bank %0d not filled", b));
    end

    issue_flush(t + 10'd20);
    flushed = now();
    tick(2);
    probes = 8 * (group_list.size() - 1);
    for (int n = 0; n < 64; n++) begin
      probe_cycle[0][n] = -1;
      probe_cycle[1][n] = -1;
    end
    for (int c = 0; c < probes / 2 + 2; c++) begin
      for (int p = 0; p < NUM_LOADS; p++) begin
        int n;
        n = NUM_LOADS * c + p;
        if (n < probes) begin
          issue_load(p, address(n % 8, 4 * group_list[n / 8 + 1], 3), t + 10'd30, 8'h01);
          probe_cycle[0][n] = now();
        end
      end
      for (int p = 0; p < NUM_STORES; p++) begin
        int n;
        n = NUM_STORES * (c - 2) + p;
        if (n >= 0 && n < probes) begin
          issue_store(p, address((n + 4) % 8, 4 * group_list[n / 8 + 1] + 1, 3), t + 10'd30, 8'h01, 64'h0);
          probe_cycle[1][n] = now();
        end
      end
      tick();
    end
    tick(10);
    for (int n = 0; n < probes; n++) begin
      if (probe_cycle[0][n] < 0 || probe_cycle[1][n] < 0) test_fail("drain order: probe not sent");
      want_load(probe_cycle[0][n], n % NUM_LOADS, REPLAY_FULL, "drain order: load to a set still draining");
      want_store(probe_cycle[1][n], n % NUM_STORES, REPLAY_FULL, "drain order: store to a set still draining");
    end
    next_case();
  endtask

  // load tags around a flush tag f, and whether the flush keeps each. In a wide list the head lies 512
  // below f, so that a load at the head differs from f in bit 9 alone and is flushed, while a load at f
  // would already be older than the head. Each bit of f decides the fate of one of the loads.
  function automatic void flush_tags(logic [9:0] f, bit wide, output logic [9:0] head_tag,
                                     output logic [9:0] load_tag [$], output bit load_kept [$]);
    int offset [8];
    load_tag.delete();
    load_kept.delete();
    if (wide) begin
      head_tag = f ^ 10'h200;
      load_tag.push_back(10'(f - 10'd1));
      load_kept.push_back(1);
      load_tag.push_back(head_tag);
      load_kept.push_back(0);
      for (int k = 8; k >= 0; k--) begin
        if (f[k] && k > 0) begin
          load_tag.push_back(10'(f - (10'd1 << k)));
          load_kept.push_back(1);
        end else if (!f[k]) begin
          load_tag.push_back(10'(f + (10'd1 << k) - 10'h200));
          load_kept.push_back(1);
        end
      end
    end else begin
      head_tag = f - 10'd64;
      offset = '{-64, 1, 0, 7, -1, -2, -33, 200};
      foreach (offset[n]) begin
        load_tag.push_back(10'(f + 10'(offset[n])));
        load_kept.push_back(offset[n] < 0);
      end
    end
  endfunction

  // loads older than the flush tag keep their ways and are reported by older stores, the others drain
  task automatic case_flush_compare(logic [9:0] f, bit wide, int round);
    logic [9:0] head_tag;
    logic [9:0] load_tag [$];
    bit load_kept [$];
    int pairs;
    int set_of_pair [32];
    longint issued [NUM_BANKS][32];
    longint stored [NUM_BANKS][32];
    longint extra_load [2][NUM_BANKS][16];
    longint probe;
    logic [9:0] store_tag;
    logic [9:0] probe_tag;

    flush_tags(f, wide, head_tag, load_tag, load_kept);
    pairs = (load_tag.size() + 1) / 2;
    for (int j = 0; j < pairs; j++) set_of_pair[j] = (11 * j + 5 * round) % NUM_SETS;
    set_head(head_tag);

    // both ways of each set in every bank, three banks a cycle
    for (int n = 0; n < NUM_BANKS * load_tag.size(); n += NUM_LOADS) begin
      for (int p = 0; p < NUM_LOADS; p++) begin
        int b;
        int j;
        b = (n + p) % NUM_BANKS;
        j = (n + p) / NUM_BANKS;
        if (j < load_tag.size()) begin
          issue_load(p, address(b, set_of_pair[j / 2], 100 + j), load_tag[j], 8'h0F);
          issued[b][j] = now();
        end
      end
      tick();
    end
    tick(8);
    for (int n = 0; n < NUM_BANKS * load_tag.size(); n++) begin
      want_load(issued[n % NUM_BANKS][n / NUM_BANKS], n % NUM_LOADS, ACCEPT, "flush compare: load");
      want_load_handle(issued[n % NUM_BANKS][n / NUM_BANKS], n % NUM_LOADS,
                       make_handle(n % NUM_BANKS, LOAD_ARRAY, 2 * set_of_pair[n / NUM_BANKS / 2] + (n / NUM_BANKS) % 2),
                       "flush compare: load");
    end

    issue_flush(f);
    tick();

    // an older store against every load; a wide list flushes the load at the head, so its tag is free for reuse
    store_tag = wide ? head_tag : head_tag + 10'd1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int j = 0; j < load_tag.size(); j++) begin
        issue_store(b % NUM_STORES, address(b, set_of_pair[j / 2], 100 + j), store_tag, 8'h03, 64'(j));
        stored[b][j] = now();
        tick();
      end
    end
    wait_drained();

    // a third and a fourth load in every set, at the head tag in a wide list so that a set of two kept loads
    // reports an eviction, and at the reused flush tag otherwise
    probe_tag = wide ? head_tag : f;
    for (int extra = 0; extra < 2; extra++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int j = 0; j < pairs; j++) begin
          issue_load(b % NUM_LOADS, address(b, set_of_pair[j], 900 + extra), probe_tag, 8'h01);
          extra_load[extra][b][j] = now();
          tick();
        end
      end
    end
    tick(10);

    for (int n = 0; n < NUM_BANKS * load_tag.size(); n++) begin
      int b;
      int j;
      b = n / load_tag.size();
      j = n % load_tag.size();
      want_store(stored[b][j], b % NUM_STORES, ACCEPT, "flush compare: store");
      if (load_kept[j] && is_younger(load_tag[j], store_tag))
        want_viol(stored[b][j] + STORE_LATENCY, 1, load_tag[j], "flush compare: store against a kept load");
      else
        want_viol(stored[b][j] + STORE_LATENCY, 0, 0, "flush compare: store against a flushed load");
    end
    for (int n = 0; n < 2 * NUM_BANKS * pairs; n++) begin
      int b;
      int j;
      int extra;
      bit kept0;
      bit kept1;
      int way;
      b = (n / pairs) % NUM_BANKS;
      j = n % pairs;
      extra = n / (NUM_BANKS * pairs);
      kept0 = load_kept[2 * j];
      kept1 = 2 * j + 1 < load_tag.size() && load_kept[2 * j + 1];
      probe = extra_load[extra][b][j];
      way = -1;
      if (extra == 0 && !(kept0 && kept1)) way = kept0 ? 1 : 0;
      if (extra == 1 && !kept0 && !kept1) way = 1;
      if (way < 0) begin
        want_load(probe, b % NUM_LOADS, REPLAY_FULL, "flush compare: load to a set held by kept loads");
        if (wide && kept0 && kept1)
          want_viol(probe + STORE_LATENCY, 1,
                    is_younger(load_tag[2 * j + 1], load_tag[2 * j]) ? load_tag[2 * j + 1] : load_tag[2 * j],
                    "flush compare: eviction of the younger kept load");
        else
          want_viol(probe + STORE_LATENCY, 0, 0, "flush compare: no eviction");
      end else begin
        want_load(probe, b % NUM_LOADS, ACCEPT, "flush compare: load to a freed way");
        want_load_handle(probe, b % NUM_LOADS, make_handle(b, LOAD_ARRAY, 2 * set_of_pair[j] + way),
                         "flush compare: load to a freed way");
      end
    end

    // the head passes every load before the usual clean-up
    set_head(f);
    tick(4);
    base_tag = f;
    next_case();
  endtask

  // every load row of every bank takes each tag of the list in one of the banks, since all banks share
  // one design and each row has its own flush compare; a third and a fourth load then show which ways
  // the flush left
  task automatic case_flush_rows(logic [9:0] f, bit wide, int phase);
    logic [9:0] head_tag;
    logic [9:0] load_tag [$];
    bit load_kept [$];
    logic [9:0] probe_tag;
    bit kept [NUM_BANKS][NUM_ENTRIES];
    longint probed [2][NUM_BANKS][NUM_SETS];

    flush_tags(f, wide, head_tag, load_tag, load_kept);
    set_head(head_tag);

    // way 0 of every set before way 1, three banks a cycle
    for (int n = 0; n < NUM_BANKS * NUM_ENTRIES; n += NUM_LOADS) begin
      for (int p = 0; p < NUM_LOADS; p++) begin
        int b;
        int e;
        int choice;
        b = (n + p) % NUM_BANKS;
        e = 2 * (((n + p) / NUM_BANKS) % NUM_SETS) + (n + p) / (NUM_BANKS * NUM_SETS);
        choice = (e + b + NUM_BANKS * phase) % load_tag.size();
        kept[b][e] = load_kept[choice];
        issue_load(p, address(b, e / 2, 1), load_tag[choice], 8'h01);
      end
      tick();
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (model.count_state(b, LOAD_ARRAY, LIVE) != NUM_ENTRIES)
        test_fail($sformatf("flush rows: bank %0d not filled", b));
    end

    // the probes reuse a flushed tag
    issue_flush(f);
    tick();
    wait_drained();
    probe_tag = wide ? head_tag : f;
    for (int extra = 0; extra < 2; extra++) begin
      for (int n = 0; n < NUM_BANKS * NUM_SETS; n += NUM_LOADS) begin
        for (int p = 0; p < NUM_LOADS; p++) begin
          if (n + p < NUM_BANKS * NUM_SETS) begin
            issue_load(p, address((n + p) % NUM_BANKS, (n + p) / NUM_BANKS, 2 + extra), probe_tag, 8'h01);
            probed[extra][(n + p) % NUM_BANKS][(n + p) / NUM_BANKS] = now();
          end
        end
        tick();
      end
    end
    tick(10);
    for (int n = 0; n < 2 * NUM_BANKS * NUM_SETS; n++) begin
      int b;
      int s;
      int extra;
      int way;
      int port;
      b = n % NUM_BANKS;
      s = (n / NUM_BANKS) % NUM_SETS;
      extra = n / (NUM_BANKS * NUM_SETS);
      if (extra == 0) way = kept[b][2 * s] ? (kept[b][2 * s + 1] ? -1 : 1) : 0;
      else way = !kept[b][2 * s] && !kept[b][2 * s + 1] ? 1 : -1;
      port = (NUM_BANKS * s + b) % NUM_LOADS;
      if (way < 0) begin
        want_load(probed[extra][b][s], port, REPLAY_FULL, "flush rows: load to a set of kept loads");
      end else begin
        want_load(probed[extra][b][s], port, ACCEPT, "flush rows: load to a flushed way");
        want_load_handle(probed[extra][b][s], port, make_handle(b, LOAD_ARRAY, 2 * s + way),
                         "flush rows: load to a flushed way");
      end
    end

    set_head(f);
    tick(4);
    base_tag = f;
    next_case();
  endtask

  task automatic test_flush();
    logic [9:0] flush_tag_list [5];
    base_tag = 10'd980;
    set_head(base_tag);
    case_lagging_retire();
    case_flush_stages();
    case_flush_drain();
    case_drain_groups();
    case_drain_order(0);
    case_drain_order(1);
    flush_tag_list = '{10'h2AA, 10'h155, 10'h3C4, 10'h004, 10'h3FB};
    for (int r = 0; r < 5; r++) case_flush_compare(flush_tag_list[r], r < 3, r);
    for (int r = 0; r < 6; r++) case_flush_rows(flush_tag_list[r < 4 ? r / 2 : r - 1], r < 4, r % 2);
    check_all_counters();
  endtask

  // filters: equal outcomes with the filter disabled, the clear, and saturation
  task automatic case_filter_clear();
    longint issued;
    logic [9:0] t;
    int guard;
    t = base_tag;
    set_head(t);
    issue_load(0, address(2, 3, 1), t + 10'd5, 8'h01);
    tick(3);
    set_head(t + 10'd6);
    tick();
    guard = 0;
    while (model.array_busy(2, LOAD_ARRAY) && guard < 200) begin
      tick();
      guard++;
    end
    // the array is empty in this cycle, so the filter clears while this load allocates
    issue_load(0, address(2, 4, 2), t + 10'd7, 8'h01);
    tick();
    issue_store(0, address(2, 4, 2), t + 10'd6, 8'h01, 64'h0);
    issued = now();
    tick(10);
    want_viol(issued + STORE_LATENCY, 1, t + 10'd7, "allocation in the cycle of a filter clear");
    next_case();
  endtask

  // addresses of one bank whose set and partial address bits hash alike in both halves
  function automatic void colliding_keys(output logic [19:0] keys [16], output int found);
    logic [19:0] basis_value [2 * HASH_WIDTH];
    logic [19:0] basis_combo [2 * HASH_WIDTH];
    bit basis_used [2 * HASH_WIDTH];
    logic [19:0] kernel [$];
    int per_set [NUM_SETS];
    for (int k = 0; k < 2 * HASH_WIDTH; k++) basis_used[k] = 0;
    for (int i = 0; i < 20; i++) begin
      logic [19:0] unit;
      logic [2*HASH_WIDTH-1:0] image;
      logic [19:0] combo;
      unit = 20'h1 << i;
      image = {HASH_WIDTH'(hash1(unit) - BLOOM_COUNTERS / 2), HASH_WIDTH'(hash0(unit))};
      combo = unit;
      for (int k = 2 * HASH_WIDTH - 1; k >= 0; k--) begin
        if (image[k]) begin
          if (basis_used[k]) begin
            image ^= basis_value[k][2*HASH_WIDTH-1:0];
            combo ^= basis_combo[k];
          end else begin
            basis_used[k] = 1;
            basis_value[k] = 20'(image);
            basis_combo[k] = combo;
            break;
          end
        end
      end
      if (image == 0) kernel.push_back(combo);
    end
    for (int s = 0; s < NUM_SETS; s++) per_set[s] = 0;
    found = 0;
    for (int n = 1; n < (1 << kernel.size()) && found < 16; n++) begin
      logic [19:0] key;
      key = 20'h5A5C3;
      for (int k = 0; k < kernel.size(); k++) begin
        if (n[k]) key ^= kernel[k];
      end
      if (per_set[key[5:0]] < 2) begin
        per_set[key[5:0]]++;
        keys[found] = key;
        found++;
      end
    end
  endfunction

  // partial addresses by the index pair that they give with set 0. The hashes are XOR folds, so set s moves
  // every pair by the pair of set s with partial 0.
  int partial_table [1 << (2 * HASH_WIDTH)][16];
  int partial_count [1 << (2 * HASH_WIDTH)];

  function automatic int index_pair(logic [19:0] key);
    return (hash1(key) - BLOOM_COUNTERS / 2) * (BLOOM_COUNTERS / 2) + hash0(key);
  endfunction

  function automatic void fill_partial_table();
    foreach (partial_count[k]) partial_count[k] = 0;
    for (int p = 0; p < 16384; p++) begin
      int pair;
      pair = index_pair({p[13:0], 6'd0});
      if (partial_count[pair] < 16) begin
        partial_table[pair][partial_count[pair]] = p;
        partial_count[pair]++;
      end
    end
  endfunction

  // the n-th partial address that gives the two counter indices in the set, -1 if the pair is not reachable
  function automatic int partial_for(int set, int index0, int index1, int n = 0);
    int pair;
    pair = (index1 * (BLOOM_COUNTERS / 2) + index0) ^ index_pair({14'd0, set[5:0]});
    if (n >= partial_count[pair]) return -1;
    return partial_table[pair][n];
  endfunction

  // a partial address whose counters in the given set lie in other groups of sixteen than those of the key,
  // so that the clear of a filter does not coincide with a decrement of the saturated counters
  function automatic int unrelated_partial(logic [19:0] key, int set = 63);
    for (int p = 1; p < 16384; p++) begin
      logic [19:0] other;
      other = {p[13:0], set[5:0]};
      if (hash0(other) / 16 != hash0(key) / 16 && hash1(other) / 16 != hash1(key) / 16) return p;
    end
    return 1;
  endfunction

  task automatic case_filter_saturation();
    logic [19:0] keys [16];
    int found;
    int guard;
    longint issued;
    longint unsigned skips;
    logic [9:0] t;
    t = base_tag;
    set_head(t);
    colliding_keys(keys, found);
    if (found < 16) test_fail($sformatf("only %0d colliding filter keys", found));
    for (int k = 0; k < found; k++) begin
      if (hash0(keys[k]) != hash0(keys[0]) || hash1(keys[k]) != hash1(keys[0]))
        test_fail("colliding filter keys differ");
    end

    // sixteen loads on one pair of counters saturate them, and the youngest stays live
    for (int k = 0; k < found; k++) begin
      issue_load(0, address(3, keys[k][5:0], keys[k][19:6]), k == 15 ? t + 10'd20 : t + 10'(1 + k), 8'h01);
      tick();
    end
    issue_load(0, address(3, 63, unrelated_partial(keys[0])), t + 10'd21, 8'h01);
    tick();
    tick(2);
    set_head(t + 10'd16);
    tick(2);
    while (model.count_state(3, LOAD_ARRAY, DRAINING) > 0) tick();
    skips = model.count_low[CNT_FILTER_SKIPS];
    issue_store(0, address(3, keys[15][5:0], keys[15][19:6]), t + 10'd17, 8'h01, 64'h0);
    issued = now();
    tick();
    if (model.count_low[CNT_FILTER_SKIPS] != skips) test_fail("saturated counter skipped a lookup");
    tick(10);
    want_viol(issued + STORE_LATENCY, 1, t + 10'd20, "violation on a saturated filter");

    // once the array empties the filter clears, and an allocation in that cycle keeps its increment
    set_head(t + 10'd40);
    guard = 0;
    while (model.array_busy(3, LOAD_ARRAY) && guard < 200) begin
      tick();
      guard++;
    end
    issue_load(0, address(3, 63, 14'h3FFF), t + 10'd50, 8'h01);
    tick(3);
    skips = model.count_low[CNT_FILTER_SKIPS];
    issue_store(0, address(3, keys[6][5:0], keys[6][19:6]), t + 10'd42, 8'h01, 64'h0);
    tick();
    if (model.count_low[CNT_FILTER_SKIPS] != skips + 1) test_fail("filter not cleared once its array emptied");
    issue_store(0, address(3, 63, 14'h3FFF), t + 10'd43, 8'h01, 64'h0);
    issued = now();
    tick(10);
    want_viol(issued + STORE_LATENCY, 1, t + 10'd50, "violation after the filter clear");
    next_case();
  endtask

  // saturate and clear both filters of every bank
  task automatic case_filter_saturation_all();
    logic [19:0] keys [16];
    int found;
    int guard;
    longint unsigned skips;
    logic [9:0] t;
    t = base_tag;
    set_head(t);
    colliding_keys(keys, found);

    // the entry in set 63 of each bank is freed last
    for (int i = 0; i < 136; i += NUM_LOADS) begin
      for (int p = 0; p < NUM_LOADS; p++) begin
        if (i + p < 128)
          issue_load(p, address((i + p) % 8, keys[(i + p) / 8][5:0], keys[(i + p) / 8][19:6]),
                     t + 10'(1 + (i + p) / 8), 8'h01);
        else if (i + p < 136)
          issue_load(p, address((i + p) % 8, 63, unrelated_partial(keys[0])), t + 10'd17, 8'h01);
      end
      tick();
    end
    for (int i = 0; i < 136; i += NUM_STORES) begin
      for (int p = 0; p < NUM_STORES; p++) begin
        if (i + p < 128)
          issue_store(p, address((i + p) % 8, keys[(i + p) / 8][5:0], keys[(i + p) / 8][19:6] ^ 14'h2000),
                      t + 10'(20 + (i + p) / 8), 8'h01, 64'h0);
        else
          issue_store(p, address((i + p) % 8, 63, unrelated_partial({keys[0][19:6] ^ 14'h2000, keys[0][5:0]})),
                      t + 10'd37, 8'h01, 64'h0);
      end
      tick();
    end
    set_head(t + 10'd60);
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if (model.state[b][STORE_ARRAY][e] == LIVE) begin
          int slot;
          slot = 0;
          while (slot < NUM_RETIRES && drive.ret_valid[slot]) slot++;
          if (slot == NUM_RETIRES) begin
            tick();
            slot = 0;
          end
          issue_retire(slot, make_handle(b, STORE_ARRAY, e));
        end
      end
    end
    tick();
    guard = 0;
    while (guard < 200) begin
      bit busy;
      busy = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (model.array_busy(b, LOAD_ARRAY) || model.array_busy(b, STORE_ARRAY)) busy = 1;
      end
      if (!busy) break;
      tick();
      guard++;
    end
    tick();

    // lookups on the cleared counters skip once the arrays hold an entry again
    for (int b = 0; b < NUM_BANKS; b++) begin
      issue_load(b % NUM_LOADS, address(b, 62, unrelated_partial(keys[0], 62)), t + 10'd68, 8'h01);
      issue_store(b % NUM_STORES, address((b + 4) % 8, 61, unrelated_partial({keys[0][19:6] ^ 14'h2000, keys[0][5:0]}, 61)),
                  t + 10'd69, 8'h01, 64'h0);
      tick();
    end
    tick(3);
    skips = model.count_low[CNT_FILTER_SKIPS];
    for (int b = 0; b < NUM_BANKS; b += NUM_STORES) begin
      for (int p = 0; p < NUM_STORES; p++)
        issue_store(p, address(b + p, keys[7][5:0], keys[7][19:6]), t + 10'd70, 8'h01, 64'h0);
      tick();
    end
    for (int b = 0; b < NUM_BANKS; b += NUM_LOADS) begin
      for (int p = 0; p < NUM_LOADS; p++) begin
        if (b + p < NUM_BANKS) issue_load(p, address(b + p, keys[7][5:0], keys[7][19:6] ^ 14'h2000), t + 10'd71, 8'h01);
      end
      tick();
    end
    if (model.count_low[CNT_FILTER_SKIPS] != skips + 2 * NUM_BANKS) test_fail("saturated filters not cleared");
    next_case();
  endtask

  // the n-th index of a group of sixteen counters whose even and odd bits each have even parity. Any two
  // such indices form a pair that keys of every set reach.
  function automatic int group_index(int group, int n);
    for (int v = 16 * group; v < 16 * group + 16; v++) begin
      bit even;
      bit odd;
      even = 0;
      odd = 0;
      for (int k = 0; k < HASH_WIDTH; k++) begin
        if (k % 2 == 0) even ^= v[k];
        else odd ^= v[k];
      end
      if (!even && !odd) begin
        if (n == 0) return v;
        n--;
      end
    end
    return -1;
  endfunction

  // the clear must reach every group of counters. An allocation in the cycle of each clear keeps the array
  // from clearing again, so a saturated counter that the clear missed stays at 15, and probes that pair
  // each saturated counter with a counter of that allocation must all skip. Bank b holds 48 + b entries,
  // so that no two banks empty in one cycle. The second round flushes one cycle later, so that the clears
  // fall an odd and an even number of cycles after the last allocation.
  task automatic case_filter_groups(int round);
    int seed_group;
    int tested [$];
    int pair [2][4][2];
    int queue_bank [2][$];
    int queue_entry [2][$];
    bit seeded [2][NUM_BANKS];
    int guard;
    longint unsigned skips;
    logic [31:0] value;
    logic [9:0] t;

    fill_partial_table();
    t = base_tag;
    set_head(t);
    seed_group = round == 0 ? 0 : 3;
    for (int g = 0; g < 4; g++) begin
      if (g != seed_group) tested.push_back(g);
      for (int a = 0; a < 2; a++) begin
        for (int h = 0; h < 2; h++) pair[a][g][h] = group_index(g, 2 * a + h);
      end
    end

    // sixteen entries on the pair of each tested group, loads in sets 0 to 27 and stores in sets 32 to 59,
    // three loads and two stores a cycle to distinct banks
    for (int n = 0; n < 48 + NUM_BANKS; n++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (n < 48 + b) begin
          for (int a = 0; a < 2; a++) begin
            queue_bank[a].push_back(b);
            queue_entry[a].push_back(n);
          end
        end
      end
    end
    while (queue_bank[LOAD_ARRAY].size() > 0 || queue_bank[STORE_ARRAY].size() > 0) begin
      for (int a = 0; a < 2; a++) begin
        bit used [NUM_BANKS];
        int port;
        foreach (used[b]) used[b] = 0;
        port = 0;
        while (port < (a == LOAD_ARRAY ? NUM_LOADS : NUM_STORES) && queue_bank[a].size() > 0 &&
               !used[queue_bank[a][0]]) begin
          int b;
          int n;
          int g;
          int s;
          int key;
          b = queue_bank[a].pop_front();
          n = queue_entry[a].pop_front();
          used[b] = 1;
          g = tested[(n / 16) % tested.size()];
          s = n / 2 + (a == STORE_ARRAY ? NUM_SETS / 2 : 0);
          key = partial_for(s, pair[a][g][0], pair[a][g][1], n % 2);
          if (key < 0) test_fail("filter groups: index pair not reachable");
          if (a == LOAD_ARRAY) issue_load(port, address(b, s, key), t + 10'd1, 8'h01);
          else issue_store(port, address(b, s, key), t + 10'd1, 8'h01, 64'h0);
          port++;
        end
      end
      tick();
    end
    if (round == 1) tick();

    // the flush drains every entry, and each array takes one allocation in the cycle in which it is empty
    issue_flush(t + 10'd1);
    tick();
    foreach (seeded[a, b]) seeded[a][b] = 0;
    guard = 0;
    while (guard < 100) begin
      int port [2];
      bit done;
      port = '{0, 0};
      done = 1;
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int a = 0; a < 2; a++) begin
          if (!seeded[a][b] && !model.array_busy(b, a)) begin
            int key;
            key = partial_for(60 + 2 * a, pair[a][seed_group][0], pair[a][seed_group][1]);
            if (a == LOAD_ARRAY) issue_load(port[a], address(b, 60, key), t + 10'd2, 8'h01);
            else issue_store(port[a], address(b, 62, key), t + 10'd2, 8'h01, 64'h0);
            port[a]++;
            seeded[a][b] = 1;
          end
          done = done && seeded[a][b];
        end
      end
      if (port[LOAD_ARRAY] > 1 || port[STORE_ARRAY] > 1) test_fail("filter groups: two banks emptied in one cycle");
      tick();
      if (done) break;
      guard++;
    end
    tick(3);

    // two loads and two stores a cycle, each on the saturated counter of one tested group in one half and
    // on the seeding entry's counter in the other half of the other array's filter
    skips = model.count_low[CNT_FILTER_SKIPS];
    for (int n = 0; n < 2 * tested.size() * NUM_BANKS; n++) begin
      int k;
      k = n / NUM_BANKS;
      for (int a = 0; a < 2; a++) begin
        int index [2];
        int key;
        index = pair[1 - a][seed_group];
        index[k % 2] = pair[1 - a][tested[k / 2]][k % 2];
        key = partial_for(40 + 8 * a + k, index[0], index[1]);
        if (key < 0) test_fail("filter groups: probe pair not reachable");
        if (a == LOAD_ARRAY) issue_load(n % 2, address(n % NUM_BANKS, 40 + k, key), t + 10'd3, 8'h01);
        else issue_store(n % 2, address(n % NUM_BANKS, 48 + k, key), t + 10'd3, 8'h01, 64'h0);
      end
      if (n % 2 == 1) tick();
    end
    tick(10);
    want_count(CNT_FILTER_SKIPS, skips + 4 * tested.size() * NUM_BANKS, "filter groups: probes on cleared counters");
    @(negedge apb_clk);
    apb_read(REG_FILTER_SKIPS, value);
    tick();
    next_case();
  endtask

  task automatic filter_phase(int cycles, output logic [63:0] phase_signature);
    rng = new(seed * 7 + 11);
    generator_head = 500;
    generator_next = 500;
    set_profile(1);
    flush_percent = 2;
    signature = '0;
    signing = 1;
    random_traffic(cycles);
    drain_all(tag_of(generator_next));
    signing = 0;
    phase_signature = signature;
  endtask

  task automatic test_filter();
    logic [63:0] enabled_signature;
    logic [63:0] disabled_signature;
    logic [31:0] value;
    int cycles;
    cycles = 900;
    base_tag = 10'd200;
    set_head(base_tag);
    case_filter_clear();
    case_filter_saturation();
    case_filter_saturation_all();
    case_filter_groups(0);
    case_filter_groups(1);
    check_all_counters();

    set_core_reset(1);
    #(core_reset_length());
    set_core_reset(0);
    wait_core_ready();
    filter_phase(cycles, enabled_signature);
    apb_wait(1);
    apb_read(REG_FILTER_SKIPS, value);
    if (value == 0) test_fail("no filter skip with the filter enabled");

    set_core_reset(1);
    #(core_reset_length());
    set_core_reset(0);
    wait_core_ready();
    apb_wait(8);
    apb_write(REG_CTRL, 32'h1);
    apb_read(REG_CTRL, value);
    tick();
    filter_phase(cycles, disabled_signature);
    apb_wait(1);
    apb_read(REG_FILTER_SKIPS, value);
    if (value != 0) fail($sformatf("%0d filter skips counted with CTRL.filter_disable set", value));
    if (enabled_signature != disabled_signature)
      fail("outputs differ between CTRL.filter_disable clear and set");
    check_all_counters();
  endtask

  // every way of every set in every bank: forwarding from both ways, a full set, the head passing
  // the loads, a retire handle per store and a flush, with handles naming free entries alongside
  function automatic logic [47:0] sweep_address(int chunk, int combo, int kind);
    return address(combo % 8, 8 * chunk + combo / 8, 100 * kind + combo, 22'h15);
  endfunction

  task automatic wait_drained();
    int guard;
    guard = 0;
    while (guard < 200) begin
      int draining;
      draining = 0;
      for (int b = 0; b < NUM_BANKS; b++)
        draining += model.count_state(b, LOAD_ARRAY, DRAINING) + model.count_state(b, STORE_ARRAY, DRAINING);
      if (draining == 0) break;
      tick();
      guard++;
    end
  endtask

  task automatic case_set_sweep();
    longint first;
    longint stored;
    logic [9:0] t;
    int guard;
    for (int chunk = 0; chunk < 8; chunk++) begin
      t = base_tag;
      set_head(t);
      first = now();
      for (int n = 0; n < 70; n++) begin
        if (n < 64) issue_store(0, sweep_address(chunk, n, 1), t + 10'(5 * n), 8'hFF, {2{32'(n), 8'(chunk), 24'h5A5A5A}});
        if (n >= 1 && n <= 64)
          issue_store(1, sweep_address(chunk, n - 1, 2), t + 10'(5 * (n - 1) + 1), 8'hFF, 64'(n) << 32);
        if (n >= 3 && n <= 66) issue_load(0, sweep_address(chunk, n - 3, 1), t + 10'(5 * (n - 3) + 2), 8'hFF);
        if (n >= 4 && n <= 67) issue_load(1, sweep_address(chunk, n - 4, 2), t + 10'(5 * (n - 4) + 3), 8'h0F);
        if (n >= 5 && n <= 68) issue_load(2, sweep_address(chunk, n - 5, 3), t + 10'(5 * (n - 5) + 4), 8'h01);
        for (int k = 0; k < NUM_RETIRES; k++)
          issue_retire(k, make_handle((n + 2 * k) % 8, STORE_ARRAY, 2 * ((8 * chunk + 32 + k) % 64)));
        tick();
      end
      tick(10);
      for (int j = 0; j < 64; j++) begin
        want_load(first + j + 3, 0, FORWARD, "sweep load from way 0");
        want_load(first + j + 4, 1, FORWARD, "sweep load from way 1");
        want_bytes(first + j + 4, 1, 8'h0F, "sweep load from way 1");
        want_load(first + j + 5, 2, REPLAY_FULL, "sweep load to a full set");
      end

      // the head passes the loads of all but the last eight sets, and every store is retired
      set_head(t + 10'(5 * 56 + 2));
      for (int j = 0; j < 64; j += NUM_RETIRES / 2) begin
        for (int k = 0; k < NUM_RETIRES / 2; k++) begin
          issue_retire(2 * k, store_handle(first + j + k, 0));
          issue_retire(2 * k + 1, store_handle(first + j + k + 1, 1));
        end
        tick();
      end
      wait_drained();
      tick(4);

      // older stores to each load then find it gone, and its filter counters back to zero
      stored = now();
      for (int n = 0; n <= 64; n++) begin
        if (n < 64) issue_store(0, sweep_address(chunk, n, 1), t + 10'(5 * n + 1), 8'h01, 64'h0);
        if (n >= 1) issue_store(1, sweep_address(chunk, n - 1, 2), t + 10'(5 * (n - 1) + 1), 8'h01, 64'h0);
        tick();
      end
      tick(10);
      for (int n = 0; n <= 64; n++) begin
        if (n < 64) want_store(stored + n, 0, ACCEPT, "sweep store after the head passed");
        if (n >= 1) want_store(stored + n, 1, ACCEPT, "sweep store after the head passed");
        if (n < 56) want_viol(stored + n + STORE_LATENCY, 0, 0, "sweep store after the head passed");
      end

      issue_flush(t);
      tick();
      guard = 0;
      while (guard < 200) begin
        bit busy;
        busy = 0;
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (model.array_busy(b, LOAD_ARRAY) || model.array_busy(b, STORE_ARRAY)) busy = 1;
        end
        if (!busy) break;
        tick();
        guard++;
      end
      base_tag = base_tag + 10'd345;
    end
    set_head(base_tag);
  endtask

  // each row keeps the counter indices that its free takes out of the filter. All rows but those of six
  // witness sets in each array hold keys of one index pair, and each witness holds a key that differs from
  // the pair in one bit of one half and is alone on that counter. A row that frees the wrong counter
  // empties a witness's counter, and the witness's probe then skips its tag read. The store array takes the
  // complement of the load array's pair, so that the probes of one array never raise a witness counter of
  // the other. The second round swaps the pairs and moves the witnesses.
  task automatic case_free_index(int round);
    int pair [2][2];
    int first_set [2];
    int partial [2][NUM_ENTRIES];
    bit witness [2][NUM_ENTRIES];
    longint loaded [NUM_BANKS][2 * HASH_WIDTH];
    longint stored [NUM_BANKS][2 * HASH_WIDTH];
    logic [9:0] t;
    int slot;

    fill_partial_table();
    t = base_tag;
    set_head(t);
    pair[LOAD_ARRAY][0] = hash0(20'h48D00);
    pair[LOAD_ARRAY][1] = hash1(20'h48D00) - BLOOM_COUNTERS / 2;
    for (int h = 0; h < 2; h++) begin
      if (round == 1) pair[LOAD_ARRAY][h] ^= BLOOM_COUNTERS / 2 - 1;
      pair[STORE_ARRAY][h] = pair[LOAD_ARRAY][h] ^ (BLOOM_COUNTERS / 2 - 1);
    end
    first_set[LOAD_ARRAY] = 16 * round;
    first_set[STORE_ARRAY] = 16 * round + 8;

    // way 0 of witness set j differs in bit j of the half-0 index and way 1 in bit j of the half-1 index.
    // The other half flips every bit of j's parity class, which keeps the pair reachable.
    for (int a = 0; a < 2; a++) begin
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        int j;
        int way;
        int flip;
        int index [2];
        j = e / 2 - first_set[a];
        way = e % 2;
        witness[a][e] = j >= 0 && j < HASH_WIDTH;
        index = pair[a];
        if (witness[a][e]) begin
          flip = 0;
          for (int k = j % 2; k < HASH_WIDTH; k += 2) flip |= 1 << k;
          index[way] ^= 1 << j;
          index[1 - way] ^= flip;
        end
        partial[a][e] = partial_for(e / 2, index[0], index[1], witness[a][e] ? 0 : way);
        if (partial[a][e] < 0) test_fail("free index: index pair not reachable");
      end
    end

    // both arrays of every bank, way 0 of every set first, the stores half way round the sets
    for (int n = 0; n < NUM_BANKS * NUM_ENTRIES; n += 2) begin
      for (int p = 0; p < 2; p++) begin
        int b;
        int s;
        int e;
        b = (n + p) % NUM_BANKS;
        s = ((n + p) / NUM_BANKS) % NUM_SETS;
        e = 2 * s + (n + p) / (NUM_BANKS * NUM_SETS);
        issue_load(p, address(b, s, partial[LOAD_ARRAY][e]), t + 10'(witness[LOAD_ARRAY][e] ? 3 : 1), 8'h01);
        e = (e + NUM_SETS) % NUM_ENTRIES;
        issue_store(p, address(b, e / 2, partial[STORE_ARRAY][e]), t + 10'(witness[STORE_ARRAY][e] ? 3 : 1),
                    8'hFF, 64'(n + p));
      end
      tick();
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (model.count_state(b, LOAD_ARRAY, LIVE) != NUM_ENTRIES || model.count_state(b, STORE_ARRAY, LIVE) != NUM_ENTRIES)
        test_fail($sformatf("free index: bank %0d not filled", b));
    end

    // the head passes the filler loads, and every filler store is retired
    set_head(t + 10'd2);
    slot = 0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (!witness[STORE_ARRAY][e]) begin
          issue_retire(slot, make_handle(b, STORE_ARRAY, e));
          slot++;
          if (slot == NUM_RETIRES) begin
            tick();
            slot = 0;
          end
        end
      end
    end
    tick();
    wait_drained();

    // one store a cycle against each load witness, so that no two reports fall in one cycle, and three
    // loads a cycle from the store witnesses
    for (int n = 0; n < 2 * HASH_WIDTH * NUM_BANKS; n++) begin
      int e;
      e = 2 * (first_set[LOAD_ARRAY] + n / NUM_BANKS / 2) + (n / NUM_BANKS) % 2;
      issue_store(0, address(n % NUM_BANKS, e / 2, partial[LOAD_ARRAY][e]), t + 10'd2, 8'h01, 64'h0);
      stored[n % NUM_BANKS][n / NUM_BANKS] = now();
      for (int p = 0; p < NUM_LOADS; p++) begin
        int m;
        m = NUM_LOADS * n + p;
        if (m < 2 * HASH_WIDTH * NUM_BANKS) begin
          e = 2 * (first_set[STORE_ARRAY] + m / NUM_BANKS / 2) + (m / NUM_BANKS) % 2;
          issue_load(p, address(m % NUM_BANKS, e / 2, partial[STORE_ARRAY][e]), t + 10'd5, 8'h01);
          loaded[m % NUM_BANKS][m / NUM_BANKS] = now();
        end
      end
      tick();
    end
    tick(10);
    for (int n = 0; n < 2 * HASH_WIDTH * NUM_BANKS; n++) begin
      want_viol(stored[n % NUM_BANKS][n / NUM_BANKS] + STORE_LATENCY, 1, t + 10'd3,
                "free index: store against a load witness");
      want_load(loaded[n % NUM_BANKS][n / NUM_BANKS], n % NUM_LOADS, FORWARD, "free index: load from a store witness");
    end
    next_case();
  endtask

  task automatic test_sweep();
    base_tag = 10'd700;
    set_head(base_tag);
    case_set_sweep();
    case_free_index(0);
    case_free_index(1);
    check_all_counters();
  endtask

  // resets in mid-traffic, at their minimum length, alone and together
  task automatic core_reset_pulse(realtime length);
    set_core_reset(1);
    #(length);
    set_core_reset(0);
  endtask

  task automatic apb_reset_pulse(realtime length);
    set_apb_reset(1);
    #(length);
    set_apb_reset(0);
  endtask

  task automatic first_access_after_core_reset();
    longint issued;
    logic [9:0] head_tag;
    // the cycle after the release is not taken, the one after it is
    tick();
    while (core_high_count < 1) tick();
    if (core_high_count != 1) test_fail("first access after the core reset came too late");
    head_tag = tag_of(generator_head);
    set_head(head_tag);
    issue_load(0, address(1, 1, 1), head_tag, 8'h01);
    issue_retire(0, make_handle(1, STORE_ARRAY, 2));
    tick();
    issue_load(0, address(1, 1, 1), head_tag, 8'h01);
    issue_store(1, address(2, 1, 1), head_tag + 10'd1, 8'h01, 64'h0);
    issued = now();
    tick(10);
    if (model.ld_taken[(issued - 1) % HISTORY] != 0) test_fail("load taken one cycle after the reset ended");
    want_load(issued, 0, ACCEPT, "first load after the reset");
    want_store(issued, 1, ACCEPT, "first store after the reset");
    want_count(CNT_RETIRE_IGNORED, 0, "retire handle before the first cycle taken");
  endtask

  task automatic test_reset();
    logic [31:0] value;
    generator_head = 100;
    generator_next = 100;
    set_profile(1);

    // R8: core reset with live entries, then the same tags and addresses again
    random_traffic(150);
    traffic_running = 1;
    fork
      traffic_until_stopped();
      begin
        #(17.3 * core_period + 0.37);
        core_reset_in_traffic(core_reset_length());
        first_access_after_core_reset();
      end
    join
    random_traffic(150);
    check_all_counters();

    // a core-side transfer and STATUS while the core is held in reset
    traffic_running = 1;
    fork
      traffic_until_stopped();
      begin
        core_reset_in_traffic(300.0);
        first_access_after_core_reset();
      end
      begin
        apb_wait(7);
        apb_read(REG_STATUS, value);
        apb_read(REG_LOADS_ACCEPTED, value);
        apb_write(REG_CTRL, 32'h1);
        apb_read(REG_ID, value);
      end
    join
    apb_wait(10);
    apb_read(REG_STATUS, value);
    apb_read(REG_CTRL, value);

    // APB reset alone in mid-traffic, with a transfer in progress and one tried during the reset
    traffic_running = 1;
    fork
      traffic_until_stopped();
      begin
        logic [31:0] rdata;
        bit error;
        bit aborted;
        apb_wait(2);
        fork
          apb_transfer(REG_LOADS_ACCEPTED, 1'b0, 32'h0, rdata, error, aborted);
          begin
            #(12.0);
            apb_reset_pulse(apb_reset_length());
          end
        join
        if (!aborted) test_fail("transfer not cut by the APB reset");
        apb_wait_ready();
        apb_read(REG_ID, value);
        apb_read(REG_LOADS_ACCEPTED, value);
        apb_read(REG_STATUS, value);
        // a transfer driven while the APB domain is in reset is not taken
        set_apb_reset(1);
        apb_psel = 1'b1;
        apb_pwrite = 1'b1;
        apb_paddr = REG_CTRL;
        apb_pwdata = 32'h1;
        apb_wait(1);
        apb_penable = 1'b1;
        apb_wait(2);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = '0;
        apb_pwdata = '0;
        apb_wait(2);
        set_apb_reset(0);
        apb_wait_ready();
        apb_read(REG_CTRL, value);
        apb_read(REG_FORWARDS, value);
        traffic_running = 0;
      end
    join

    // both resets at their minimum lengths, core first and released first
    traffic_running = 1;
    fork
      traffic_until_stopped();
      begin
        #(20.1);
        fork
          begin
            core_reset_in_traffic(core_reset_length());
            first_access_after_core_reset();
          end
          begin
            #(3.3);
            apb_reset_pulse(apb_reset_length());
          end
        join
      end
    join
    apb_wait_ready();
    apb_read(REG_ID, value);
    apb_read(REG_LOADS_ACCEPTED, value);

    // APB first, core released last, and a transfer in the first APB cycle allowed
    random_traffic(50);
    traffic_running = 1;
    fork
      traffic_until_stopped();
      begin
        #(15.7);
        fork
          begin
            #(6.1);
            core_reset_in_traffic(core_reset_length());
            first_access_after_core_reset();
          end
          begin
            apb_reset_pulse(apb_reset_length());
            apb_wait_ready();
            apb_read(REG_CTRL, value);
            apb_read(REG_REPLAY_BANK, value);
          end
        join
      end
    join

    case_test_mode();

    // both at once
    random_traffic(50);
    traffic_running = 1;
    fork
      traffic_until_stopped();
      begin
        #(9.9);
        fork
          begin
            core_reset_in_traffic(core_reset_length());
            first_access_after_core_reset();
          end
          begin
            apb_reset_pulse(apb_reset_length());
            apb_wait_ready();
            apb_read(REG_STATUS, value);
          end
        join
      end
    join
    random_traffic(100);
    drain_all(tag_of(generator_next));
    check_all_counters();
  endtask

  // test_mode high: each domain follows its reset pin from the next edge of its clock
  task automatic case_test_mode();
    logic [31:0] value;
    longint issued;
    logic [9:0] head_tag;
    tick();
    test_mode = 1'b1;
    tick(4);

    // core reset on the falling edge, and inputs of the cycle in which it rises are taken
    head_tag = tag_of(generator_head);
    set_head(head_tag);
    set_core_reset(1);
    tick($rtoi(core_reset_length() / core_period) + 1);
    issue_load(0, address(1, 1, 1), head_tag, 8'h01);
    tick();
    set_core_reset(0);
    issue_load(0, address(1, 1, 1), head_tag, 8'h01);
    issue_store(1, address(2, 1, 1), head_tag + 10'd1, 8'h01, 64'h0);
    issue_retire(0, make_handle(1, STORE_ARRAY, 2));
    issued = now();
    tick(10);
    if (model.ld_taken[(issued - 1) % HISTORY] != 0) test_fail("test mode: load taken while core_rst_n was low");
    want_load(issued, 0, ACCEPT, "test mode: load in the cycle of the release");
    want_store(issued, 1, ACCEPT, "test mode: store in the cycle of the release");
    want_count(CNT_RETIRE_IGNORED, 1, "test mode: retire handle in the cycle of the release");

    // STATUS during the core reset and in the first APB cycle after it, then a counter read
    fork
      begin
        set_core_reset(1);
        tick(60);
        set_core_reset(0);
      end
      begin
        apb_wait(2);
        apb_read(REG_STATUS, value);
        if (value !== 32'h1) fail($sformatf("test mode: STATUS read 0x%08h while core_rst_n is low", value));
        while (core_rst_n !== 1'b1) @(negedge apb_clk);
        apb_read(REG_STATUS, value);
        if (value !== 32'h0) fail($sformatf("test mode: STATUS read 0x%08h after core_rst_n rose", value));
        apb_read(REG_LOADS_ACCEPTED, value);
      end
    join
    tick(4);

    // STATUS set up in the APB cycle in which core_rst_n falls, which the bypass passes at once
    apb_wait(2);
    fork
      apb_read(REG_STATUS, value);
      begin
        @(negedge core_clk);
        set_core_reset(1);
      end
    join
    if (value !== 32'h1)
      fail($sformatf("test mode: STATUS read 0x%08h with core_rst_n falling in its setup cycle", value));
    tick($rtoi(core_reset_length() / core_period) + 1);
    set_core_reset(0);
    tick(4);

    // APB reset on the falling edge, and a transfer set up in the next cycle is served
    @(negedge apb_clk);
    set_apb_reset(1);
    apb_wait($rtoi(apb_reset_length() / apb_period + 0.999));
    set_apb_reset(0);
    apb_wait(1);
    apb_read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("test mode: ID read 0x%08h in the cycle after the APB reset", value));
    apb_read(REG_FORWARDS, value);

    tick();
    test_mode = 1'b0;
    tick(4);
    apb_wait_ready();
  endtask

  // the core traffic stops a few cycles before the release, so that the first access can be driven alone
  task automatic core_reset_in_traffic(realtime length);
    set_core_reset(1);
    #(length - 4 * core_period);
    traffic_running = 0;
    #(4 * core_period);
    set_core_reset(0);
  endtask

  // a reset asserted in each cycle of a core-side transfer
  task automatic handshake_case(int kind, int offset, int operation);
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    bit aborted;
    logic [11:0] addr;
    bit write;
    addr = operation == 1 ? REG_LOADS_ACCEPTED : REG_CTRL;
    write = operation == 0;
    apb_wait(1);
    fork
      apb_transfer(addr, write, 32'h1, rdata, error, aborted);
      begin
        // the offset counts apb_clk edges from the start of the setup cycle
        repeat (offset) @(posedge apb_clk);
        #(2.3 + 0.37 * offset);
        fork
          if (kind != 1) core_reset_pulse(core_reset_length());
          if (kind != 0) apb_reset_pulse(apb_reset_length());
        join
      end
    join
    while (core_rst_n !== 1'b1 || apb_rst_n !== 1'b1) apb_wait(1);
    apb_wait(6);
    apb_wait_ready();
    apb_read(REG_CTRL, value);
    apb_read(REG_LOADS_ACCEPTED + 12'(4 * (offset % NUM_COUNTERS)), value);
  endtask

  task automatic test_handshake(int first_kind, int last_kind);
    generator_head = 300;
    generator_next = 300;
    set_profile(1);
    issue_percent = 20;
    flush_percent = 1;
    traffic_running = 1;
    fork
      traffic_until_stopped();
      begin
        for (int kind = first_kind; kind <= last_kind; kind++) begin
          for (int offset = 0; offset <= 14; offset++) handshake_case(kind, offset, (offset + kind) % 3);
        end
        traffic_running = 0;
      end
    join
  endtask

  // core_rst_n and one APB read: edges are counted from S, the edge that starts the setup cycle
  function automatic string edge_offset(int edge_index, realtime offset);
    return $sformatf("%0.2f ns from edge S%s%0d", offset, edge_index < 0 ? "-" : "+",
                     edge_index < 0 ? -edge_index : edge_index);
  endfunction

  // The pin falls, or rises after six apb_clk cycles low, at the offset from edge S + edge_index, with the setup
  // cycle nine cycles after the trial starts. A read of STATUS gives the pin at S-1. Any other read fails exactly
  // when the pin is low at one of the edges S-1 to C-2, and otherwise returns passing_value.
  task automatic reset_view_trial(logic [11:0] addr, bit rising, int edge_index, realtime offset,
                                  logic [31:0] passing_value);
    realtime edge_zero;
    realtime event_time;
    realtime low_from;
    realtime low_to;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit low_at_setup;
    bit expect_error;
    int access;

    @(negedge apb_clk);
    edge_zero = $realtime + 8.5 * apb_period;
    event_time = edge_zero + edge_index * apb_period + offset;
    low_from = rising ? event_time - 6 * apb_period : event_time;
    low_to = rising ? event_time : event_time + core_reset_length();
    fork
      begin
        #(low_from - $realtime);
        set_core_reset(1);
        #(low_to - low_from);
        set_core_reset(0);
      end
      begin
        apb_wait(9);
        apb_transfer(addr, 1'b0, 32'h0, rdata, error, aborted);
        access = apb_done_access;
      end
    join

    // the pin at edges S-1 to C-2, with C = S + access
    low_at_setup = low_from < edge_zero - apb_period && low_to > edge_zero - apb_period;
    expect_error = 0;
    for (int k = -1; k <= access - 2; k++) begin
      if (low_from < edge_zero + k * apb_period && low_to > edge_zero + k * apb_period) expect_error = 1;
    end
    if (aborted) test_fail("core_reset_view: transfer cut");
    else if ({addr[11:2], 2'b00} == REG_STATUS) begin
      if (error || rdata !== {31'd0, low_at_setup})
        fail($sformatf("core_reset_view: STATUS read 0x%08h, pslverr %0d, with core_rst_n %s %s, expected %0d", rdata,
                       error, rising ? "rising" : "falling", edge_offset(edge_index, offset), low_at_setup));
    end else if (error !== expect_error || rdata !== (expect_error ? 32'h0 : passing_value))
      fail($sformatf("core_reset_view: 0x%03h read 0x%08h, pslverr %0d, with core_rst_n %s %s and C = S+%0d, %s",
                     addr, rdata, error, rising ? "rising" : "falling", edge_offset(edge_index, offset), access,
                     expect_error ? "expected pslverr" : "expected no error"));

    // STATUS once more while the pin is low, then wait until the APB side sees the core out of reset
    apb_read(REG_STATUS, rdata);
    while (core_rst_n !== 1'b1) @(negedge apb_clk);
    apb_wait(3);
    wait_core_ready();
  endtask

  task automatic test_core_reset_view();
    logic [31:0] value;
    int access;
    realtime status_falls [7];
    realtime read_falls [8];
    status_falls = '{-0.6, -0.25, 0.25, 0.6, 5.0, 9.75, 19.6};
    read_falls = '{-5.0, -0.25, 0.25, 5.0, 9.75, 10.25, 19.75, 20.25};
    // the length of a read that starts after nine idle cycles, as in every trial
    @(negedge apb_clk);
    apb_write(REG_CTRL, 32'h1);
    apb_wait(9);
    apb_read(REG_CTRL, value);
    access = apb_done_access;
    if (access < 3) test_fail($sformatf("core_reset_view: CTRL read took %0d access cycles", access));

    // STATUS around edge S-1
    foreach (status_falls[n]) reset_view_trial(REG_STATUS, 0, -1, status_falls[n], 32'h0);
    reset_view_trial(REG_STATUS, 1, -1, -0.25, 32'h0);
    reset_view_trial(REG_STATUS, 1, -1, 0.25, 32'h0);

    // CTRL read around edge C-2, and around S-1
    foreach (read_falls[n]) begin
      apb_write(REG_CTRL, 32'h1);
      reset_view_trial(REG_CTRL, 0, access - 2, read_falls[n], 32'h1);
    end
    apb_write(REG_CTRL, 32'h1);
    reset_view_trial(REG_CTRL, 0, -1, -0.25, 32'h1);
    apb_write(REG_CTRL, 32'h1);
    reset_view_trial(REG_CTRL, 0, -1, 0.25, 32'h1);
    reset_view_trial(REG_CTRL, 1, -1, -0.25, 32'h0);
    reset_view_trial(REG_CTRL, 1, -1, 0.25, 32'h0);

    // a counter read around edge C-2, with counts from a little traffic
    generator_head = 500;
    generator_next = 500;
    for (int n = 0; n < 2; n++) begin
      random_traffic(40);
      drain_all(tag_of(generator_next));
      if (model.value_low[CNT_LOADS_ACCEPTED] != model.value_high[CNT_LOADS_ACCEPTED] ||
          model.value_low[CNT_LOADS_ACCEPTED] == 0)
        test_fail("core_reset_view: LOADS_ACCEPTED not exact or zero");
      reset_view_trial(REG_LOADS_ACCEPTED, 0, access - 2, n == 0 ? -0.25 : 0.25,
                       32'(model.value_low[CNT_LOADS_ACCEPTED]));
    end
  endtask

  // register map and transfers
  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] rdata;
    logic [11:0] unmapped [7];
    bit error;
    bit aborted;
    generator_head = 700;
    generator_next = 700;
    set_profile(1);
    unmapped = '{12'h00C, 12'h034, 12'h038, 12'h100, 12'h7FC, 12'hFFC, 12'hFFF};
    @(negedge apb_clk);
    apb_read(REG_ID, value);
    apb_read(12'h003, value);
    apb_write(REG_ID, 32'h0);
    apb_read(REG_ID, value);
    apb_read(REG_STATUS, value);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_read(REG_CTRL, value);
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    apb_read(REG_CTRL, value);
    if (value != CTRL_MASK) test_fail("CTRL not set");
    apb_write(12'h006, 32'h0);
    apb_read(REG_CTRL, value);
    if (value != 32'h0) test_fail("CTRL not cleared");
    foreach (unmapped[n]) begin
      apb_transfer(unmapped[n], 1'b0, 32'h0, rdata, error, aborted);
      if (!error) test_fail("unmapped read without error");
      apb_transfer(unmapped[n], 1'b1, 32'h1234, rdata, error, aborted);
      if (!error) test_fail("unmapped write without error");
    end
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      apb_write(REG_LOADS_ACCEPTED + 12'(4 * n), 32'hFFFF_FFFF);
      apb_read(REG_LOADS_ACCEPTED + 12'(4 * n) + 12'(n % 4), value);
      if (value != 0) test_fail("counter not zero before any traffic");
    end

    fork
      random_traffic(1200);
      apb_background(5);
    join
    drain_all(tag_of(generator_next));
    apb_write(REG_CTRL, 32'h0);
    check_all_counters();
    apb_write(REG_RETIRE_IGNORED, 32'h0);
    apb_read(REG_RETIRE_IGNORED, value);
    if (value != model.count_low[CNT_RETIRE_IGNORED]) fail("write to a counter changed it");
    $display("apb: %0d transfers, %0d with apb_pslverr, longest wait %0d cycles", apb_transfers, apb_errors_seen,
             worst_apb_wait);
  endtask

  // ID of metal revision 0x01, also while the core is held in reset
  task automatic test_revision();
    logic [31:0] value;
    if (ID_VALUE !== 32'h4C53_0101) test_fail($sformatf("model ID 0x%08h", ID_VALUE));
    @(negedge apb_clk);
    apb_read(REG_ID, value);
    if (value !== 32'h4C53_0101) fail($sformatf("revision: ID read 0x%08h, expected 0x4C530101", value));
    fork
      core_reset_pulse(core_reset_length());
      begin
        apb_wait(1);
        apb_read(REG_ID, value);
        if (value !== 32'h4C53_0101)
          fail($sformatf("revision: ID read 0x%08h while the core is in reset", value));
      end
    join
    wait_core_ready();
    apb_wait_ready();
    apb_wait(4);
  endtask

  // CTRL keeps bits 1:0 of a write and reads the rest as zero
  task automatic test_ctrl_bits();
    logic [31:0] written [7];
    logic [31:0] value;
    written = '{32'h2, 32'h3, 32'h1, 32'h0, 32'hFFFF_FFFE, 32'hA5A5_5A5D, 32'hFFFF_FFFC};
    @(negedge apb_clk);
    foreach (written[k]) begin
      apb_write(REG_CTRL, written[k]);
      apb_read(REG_CTRL, value);
      if (value !== (written[k] & 32'h3))
        fail($sformatf("ctrl_bits: CTRL read 0x%08h after a write of 0x%08h, expected 0x%08h", value, written[k],
                       written[k] & 32'h3));
    end
    if (CTRL_MASK !== 32'h3) test_fail($sformatf("model CTRL mask 0x%08h", CTRL_MASK));
  endtask

  task automatic read_counters(output logic [31:0] row [NUM_COUNTERS]);
    for (int n = 0; n < NUM_COUNTERS; n++) apb_read(REG_LOADS_ACCEPTED + 12'(4 * n), row[n]);
  endtask

  function automatic void same_counters(logic [31:0] first [NUM_COUNTERS], logic [31:0] second [NUM_COUNTERS],
                                        string what);
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      if (second[n] !== first[n])
        fail($sformatf("%s: counter %0d read %0d, then %0d while frozen", what, n, first[n], second[n]));
    end
  endfunction

  // a core reset with CTRL.count_freeze set clears the bit and the counters
  task automatic test_freeze_reset();
    logic [31:0] value;
    logic [31:0] first;
    generator_head = 600;
    generator_next = 600;
    set_profile(1);
    @(negedge apb_clk);
    apb_write(REG_CTRL, 32'h0);
    random_traffic(300);

    // in traffic, released with the core idle
    traffic_running = 1;
    fork
      traffic_until_stopped();
      begin
        apb_write(REG_CTRL, 32'h3);
        apb_wait(2);
        apb_read(REG_LOADS_ACCEPTED, first);
        apb_read(REG_CTRL, value);
        apb_read(REG_LOADS_ACCEPTED, value);
        if (value !== first) fail($sformatf("freeze_reset: LOADS_ACCEPTED read %0d, then %0d while frozen", first, value));
        if (model.value_low[CNT_LOADS_ACCEPTED] == 0) test_fail("freeze_reset: no load counted before the freeze");
        core_reset_in_traffic(core_reset_length());
      end
    join
    wait_core_ready();
    apb_wait_ready();
    apb_wait(4);
    apb_read(REG_CTRL, value);
    if (value !== 32'h0) fail($sformatf("freeze_reset: CTRL read 0x%08h after the core reset", value));
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      apb_read(REG_LOADS_ACCEPTED + 12'(4 * n), value);
      if (value !== 32'h0) fail($sformatf("freeze_reset: counter %0d read %0d after the core reset", n, value));
    end

    // counting again from zero, then frozen with the core idle and reset again
    random_traffic(200);
    tick(12);
    apb_read(REG_LOADS_ACCEPTED, value);
    if (value == 0) fail("freeze_reset: no load counted after the core reset");
    apb_write(REG_CTRL, 32'h2);
    apb_read(REG_CTRL, value);
    core_reset_pulse(core_reset_length());
    wait_core_ready();
    apb_wait_ready();
    apb_wait(4);
    apb_read(REG_CTRL, value);
    if (value !== 32'h0) fail($sformatf("freeze_reset: CTRL read 0x%08h after the second core reset", value));
    apb_read(REG_LOADS_ACCEPTED, value);
    if (value !== 32'h0) fail($sformatf("freeze_reset: LOADS_ACCEPTED read %0d after the second core reset", value));
  endtask

  // CTRL.count_freeze set and cleared, first around idle cycles, where every count is exact, then in traffic
  task automatic test_count_freeze();
    logic [31:0] held [NUM_COUNTERS];
    logic [31:0] again [NUM_COUNTERS];
    logic [31:0] loads;
    logic [31:0] forwards;
    logic [31:0] skips;
    longint unsigned lost [NUM_COUNTERS];
    generator_head = 900;
    generator_next = 900;
    set_profile(1);
    @(negedge apb_clk);
    apb_write(REG_CTRL, 32'h0);
    random_traffic(300);
    tick(12);

    apb_write(REG_CTRL, 32'h2);
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      if (model.value_low[n] != model.value_high[n]) test_fail($sformatf("count_freeze: counter %0d not exact", n));
      lost[n] = model.frozen_out[n];
    end
    traffic_running = 1;
    fork
      traffic_until_stopped();
      begin
        read_counters(held);
        apb_read(REG_FORWARDS, forwards);
        apb_read(REG_LOADS_ACCEPTED, loads);
        read_counters(again);
        traffic_running = 0;
      end
    join
    tick(12);
    same_counters(held, again, "count_freeze, idle writes");
    if (forwards !== held[CNT_FORWARDS] || loads !== held[CNT_LOADS_ACCEPTED])
      fail($sformatf("count_freeze: FORWARDS and LOADS_ACCEPTED read %0d and %0d, then %0d and %0d while frozen",
                     held[CNT_FORWARDS], held[CNT_LOADS_ACCEPTED], forwards, loads));
    foreach (lost[n]) begin
      if (n != CNT_VIOLATIONS && n != CNT_REPLAY_TWO && model.frozen_out[n] == lost[n])
        test_fail($sformatf("count_freeze: no event of counter %0d while frozen", n));
    end
    apb_write(REG_CTRL, 32'h0);
    random_traffic(300);
    tick(12);
    check_all_counters();

    // writes in traffic, with filter_disable changing beside the freeze
    traffic_running = 1;
    fork
      traffic_until_stopped();
      begin
        for (int round = 0; round < 2; round++) begin
          apb_write(REG_CTRL, 32'h2);
          apb_wait(2);
          read_counters(held);
          apb_read(REG_LOADS_ACCEPTED, loads);
          apb_read(REG_FORWARDS, forwards);
          apb_write(REG_CTRL, 32'h3);
          read_counters(again);
          same_counters(held, again, "count_freeze, writes in traffic");
          if (forwards !== held[CNT_FORWARDS] || loads !== held[CNT_LOADS_ACCEPTED])
            fail("count_freeze: FORWARDS or LOADS_ACCEPTED moved while frozen");
          apb_write(REG_CTRL, 32'h1);
          apb_wait(2);
          apb_read(REG_FILTER_SKIPS, skips);
          apb_read(REG_LOADS_ACCEPTED, loads);
          apb_wait(20);
          apb_read(REG_FILTER_SKIPS, again[CNT_FILTER_SKIPS]);
          apb_read(REG_LOADS_ACCEPTED, again[CNT_LOADS_ACCEPTED]);
          if (again[CNT_FILTER_SKIPS] !== skips) fail("count_freeze: filter skips counted with CTRL = 1");
          if (again[CNT_LOADS_ACCEPTED] === loads) fail("count_freeze: no load counted with CTRL = 1");
          apb_write(REG_CTRL, 32'h0);
          apb_wait(10);
        end
        traffic_running = 0;
      end
    join
    drain_all(tag_of(generator_next));
    check_all_counters();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "random": test_random();
      "directed": test_directed();
      "eviction_hold_load": test_eviction_hold(LOAD_ARRAY);
      "eviction_hold_store": test_eviction_hold(STORE_ARRAY);
      "head_two_sets": test_head_two_sets();
      "head_replay_two": test_head_replay_two();
      "hold_flush_end": test_hold_flush_end();
      "flush": test_flush();
      "filter": test_filter();
      "reset": test_reset();
      "handshake_core": test_handshake(0, 0);
      "handshake_apb": test_handshake(1, 2);
      "apb": test_apb();
      "core_reset_view": test_core_reset_view();
      "sweep": test_sweep();
      "revision": test_revision();
      "ctrl_bits": test_ctrl_bits();
      "freeze_reset": test_freeze_reset();
      "count_freeze": test_count_freeze();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // run control
  initial begin
    core_clk = 1'b0;
    apb_clk = 1'b0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    test_mode = 1'b0;
    core_period = 1.111;
    apb_period = 10.0;
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    core_high_ps = $rtoi(core_period * 1000.0 + 0.5) / 2;
    core_low_ps = $rtoi(core_period * 1000.0 + 0.5) - core_high_ps;
    fork
      forever begin
        #(core_low_ps * 1ps);
        core_clk = 1'b1;
        #(core_high_ps * 1ps);
        core_clk = 1'b0;
      end
      begin
        // start the APB clock off the core grid, since the clocks are asynchronous
        #3.7ns;
        forever begin
          apb_clk = 1'b1;
          #(apb_period / 2.0);
          apb_clk = 1'b0;
          #(apb_period / 2.0);
        end
      end
    join_none

    test_name = "workload";
    remaining = "";
    seed = 1;
    errors = 0;
    error_limit = 20;
    finished = 0;
    drive = '0;
    head_value = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_done = 0;
    apb_aborted = 0;
    apb_done_rdata = '0;
    apb_done_error = 0;
    apb_done_access = 0;
    transfer_open = 0;
    transfer_setup_time = 0;
    transfer_setup_cycle = 0;
    transfer_access = 0;
    transfer_addr = '0;
    transfer_write = 0;
    transfer_wdata = '0;
    transfer_ctrl_value = '0;
    transfer_ctrl_alternative = '0;
    transfer_ctrl_unknown = 0;
    worst_apb_wait = 0;
    apb_transfers = 0;
    apb_errors_seen = 0;
    apb_reset_cut = 0;
    apb_reset_either = 0;
    ctrl_value = '0;
    ctrl_alternative = '0;
    ctrl_unknown = 0;
    ctrl_write_pending = 0;
    core_cycle = 0;
    core_low_last = 0;
    core_low_before = 0;
    core_high_count = 0;
    apb_low_last = 0;
    apb_low_before = 0;
    apb_high_count = 0;
    measuring = 0;
    window_first = 0;
    window_last = 0;
    window_loads = 0;
    window_stores = 0;
    window_forwards = 0;
    window_violations = 0;
    worst_verdict_latency = 0;
    worst_forward_latency = 0;
    worst_violation_latency = 0;
    worst_store_latency = 0;
    signature = '0;
    signing = 0;
    traffic_running = 0;
    base_tag = '0;
    generator_head = 0;
    generator_next = 0;
    head_wait = 0;
    for (int c = 0; c < HISTORY; c++) begin
      for (int p = 0; p < NUM_STORES; p++) store_seen_at[c][p] = -1;
    end
    model = new();
    clear_waiting();
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("error_limit=%d", error_limit)) begin
    end
    rng = new(seed);
    apb_rng = new(seed + 1000);
    set_profile(1);

    // both resets from time zero, each at its minimum length
    core_low_start.push_back(0.0);
    core_low_end.push_back(NEVER);
    fork
      begin
        #(core_reset_length());
        set_core_reset(0);
      end
      begin
        #(apb_reset_length());
        set_apb_reset(0);
      end
    join
    tick();
    wait_core_ready();
    apb_wait_ready();
    tick();

    // tests named in one run, separated by commas, follow each other without a reset
    remaining = test_name;
    while (remaining.len() > 0) begin
      int comma;
      comma = 0;
      while (comma < remaining.len() && remaining[comma] != ",") comma++;
      run_test(remaining.substr(0, comma - 1));
      remaining = comma + 1 < remaining.len() ? remaining.substr(comma + 1, remaining.len() - 1) : "";
    end

    tick(12);
    finished = 1;
    $display("test %s seed %0d: %0d core cycles, %0d APB transfers, %0d cut by a core reset, %0d free to fail",
             test_name, seed, core_cycle, apb_transfers, apb_reset_cut, apb_reset_either);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $display("ERROR: watchdog expired in test %s", test_name);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // stop early once the errors pile up
  always @(posedge core_clk) begin
    if (errors > error_limit && !finished) begin
      finished = 1;
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  end

endmodule
