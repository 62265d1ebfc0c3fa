`timescale 1ns / 1ps

module lsq_bank_tb;

  import lsq_tb_pkg::*;
  import lsq_bank_model_pkg::*;

  // run options
  string test_name;
  int unsigned seed;
  int bank_number;
  real period;
  int errors;
  bit finished;

  // clock and reset
  logic clk;
  logic rst_n;
  logic [2:0] bank_id;
  int high_ps;
  int low_ps;

  // design under test
  bank_in_t drive;
  bank_out_t seen;
  wire [7:0] scan_out;
  wire [2:0] ldv_port;
  wire [2:0] ldv_status;
  wire [15:0] ldv_handle;
  wire [1:0] stv_port;
  wire [2:0] stv_status;
  wire [15:0] stv_handle;
  wire [2:0] fwd_port;
  wire [63:0] fwd_data;
  wire [7:0] fwd_bytes;
  wire viol_valid;
  wire [9:0] viol_tag;
  wire [1:0] ev_filter_skip;
  wire [2:0] ev_retire_ignored;

  lsq_bank dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .bank_id           (bank_id),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out),
    .filter_disable    (drive.filter_disable),
    .req_ld_valid      (drive.ld_valid),
    .req_ld_addr       ({drive.ld_addr[2][47:3], drive.ld_addr[1][47:3], drive.ld_addr[0][47:3]}),
    .req_ld_tag        (drive.ld_tag),
    .req_ld_mask       (drive.ld_mask),
    .req_st_valid      (drive.st_valid),
    .req_st_addr       ({drive.st_addr[1][47:3], drive.st_addr[0][47:3]}),
    .req_st_tag        (drive.st_tag),
    .req_st_mask       (drive.st_mask),
    .req_st_data       (drive.st_data),
    .rob_head          (drive.head),
    .rob_flush_valid   (drive.flush_valid),
    .rob_flush_tag     (drive.flush_tag),
    .rob_ret_valid     (drive.ret_valid),
    .rob_ret_handle    (drive.ret_handle),
    .ldv_port          (ldv_port),
    .ldv_status        (ldv_status),
    .ldv_handle        (ldv_handle),
    .stv_port          (stv_port),
    .stv_status        (stv_status),
    .stv_handle        (stv_handle),
    .fwd_port          (fwd_port),
    .fwd_data          (fwd_data),
    .fwd_bytes         (fwd_bytes),
    .viol_valid        (viol_valid),
    .viol_tag          (viol_tag),
    .ev_filter_skip    (ev_filter_skip),
    .ev_retire_ignored (ev_retire_ignored)
  );

  always_comb begin
    seen.ldv_port = ldv_port;
    seen.ldv_status = ldv_status;
    seen.ldv_handle = ldv_handle;
    seen.stv_port = stv_port;
    seen.stv_status = stv_status;
    seen.stv_handle = stv_handle;
    seen.fwd_port = fwd_port;
    seen.fwd_data = fwd_data;
    seen.fwd_bytes = fwd_bytes;
    seen.viol_valid = viol_valid;
    seen.viol_tag = viol_tag;
    seen.ev_filter_skip = ev_filter_skip;
    seen.ev_retire_ignored = ev_retire_ignored;
  end

  // error reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, message);
  endfunction

  function automatic void test_fail(string message);
    fail({"directed: ", message});
  endfunction

  // reference model and output monitor
  lsq_bank_model model;
  longint cycle;
  bit armed;
  int skip;
  bit low_last;
  int high_count;
  bit recent_viol;
  logic [9:0] recent_viol_tag;
  longint unsigned judged;

  function automatic logic [63:0] mix(logic [63:0] hash, bank_out_t value);
    logic [$bits(bank_out_t)-1:0] flat;
    value.ev_filter_skip = '0;
    flat = value;
    for (int i = 0; i < $bits(bank_out_t); i += 64) hash = (hash ^ 64'(flat >> i)) * 64'h0000_0100_0000_01B3;
    return hash;
  endfunction

  function automatic void check_field(string name, logic [63:0] expected_value, logic [63:0] seen_value);
    if (seen_value !== expected_value)
      fail($sformatf("cycle %0d %s expected 0x%0h seen 0x%0h", cycle, name, expected_value, seen_value));
  endfunction

  function automatic void compare_outputs(bank_out_t want, bank_out_t got);
    check_field("ldv_port", want.ldv_port, got.ldv_port);
    check_field("ldv_status", want.ldv_status, got.ldv_status);
    check_field("ldv_handle", want.ldv_handle, got.ldv_handle);
    check_field("stv_port", want.stv_port, got.stv_port);
    check_field("stv_status", want.stv_status, got.stv_status);
    check_field("stv_handle", want.stv_handle, got.stv_handle);
    check_field("fwd_port", want.fwd_port, got.fwd_port);
    check_field("fwd_data", want.fwd_data, got.fwd_data);
    check_field("fwd_bytes", want.fwd_bytes, got.fwd_bytes);
    check_field("viol_valid", want.viol_valid, got.viol_valid);
    check_field("viol_tag", want.viol_tag, got.viol_tag);
    check_field("ev_filter_skip", want.ev_filter_skip, got.ev_filter_skip);
    check_field("ev_retire_ignored", want.ev_retire_ignored, got.ev_retire_ignored);
  endfunction

  // partition boundary rules, independent of the model
  function automatic void check_idle(bank_out_t got);
    if ($countones(got.ldv_port) > 1 || $countones(got.stv_port) > 1 || $countones(got.fwd_port) > 1)
      fail($sformatf("cycle %0d more than one port bit: ldv 0x%0h stv 0x%0h fwd 0x%0h", cycle, got.ldv_port,
                     got.stv_port, got.fwd_port));
    if (got.ldv_port === '0 && (got.ldv_status !== '0 || got.ldv_handle !== '0))
      fail($sformatf("cycle %0d idle load verdict group not zero: status %0d handle 0x%04h", cycle, got.ldv_status,
                     got.ldv_handle));
    if (got.stv_port === '0 && (got.stv_status !== '0 || got.stv_handle !== '0))
      fail($sformatf("cycle %0d idle store verdict group not zero: status %0d handle 0x%04h", cycle,
                     got.stv_status, got.stv_handle));
    if (got.fwd_port === '0 && (got.fwd_data !== '0 || got.fwd_bytes !== '0))
      fail($sformatf("cycle %0d idle forward group not zero: data 0x%0h bytes 0x%02h", cycle, got.fwd_data,
                     got.fwd_bytes));
    if (got.viol_valid === 1'b0 && got.viol_tag !== '0)
      fail($sformatf("cycle %0d idle viol_tag not zero: 0x%0h", cycle, got.viol_tag));
    if (got.ev_filter_skip === 2'd3) fail($sformatf("cycle %0d ev_filter_skip is 3", cycle));
    if (got.ldv_port !== '0 && got.ldv_status > REPLAY_TWO)
      fail($sformatf("cycle %0d ldv_status carries the unused code %0d", cycle, got.ldv_status));
    if (got.stv_port !== '0 && got.stv_status != ACCEPT && got.stv_status != REPLAY_FULL)
      fail($sformatf("cycle %0d stv_status carries code %0d, which a bank never sends", cycle, got.stv_status));
  endfunction

  always @(posedge clk) begin
    bit low_now;
    bank_out_t want;
    low_now = rst_n !== 1'b1;
    want = model.expected_at(cycle);

    // outputs of the cycle that this edge ends; the cycle after the reset is first sampled is not judged
    if (armed && skip == 0 && !finished) begin
      compare_outputs(want, seen);
      check_idle(seen);
      judged++;
    end
    if (signing && !low_now) signature = mix(signature, seen);
    if (skip > 0) skip--;
    recent_viol = want.viol_valid;
    recent_viol_tag = want.viol_tag;
    model.output_done(cycle);

    if (low_now) begin
      if (!low_last) skip = 1;
      armed = 1;
      model.clear();
    end else begin
      model.step(cycle, drive);
      if (model.complaint != "") begin
        fail({"stimulus breaks the partition's contract, ", model.complaint});
        model.complaint = "";
      end
    end

    low_last = low_now;
    high_count = low_now ? 0 : high_count + 1;
    cycle++;
  end

  // stimulus, changed on the falling edge
  lsq_random rng;
  lsq_random junk_rng;
  logic [9:0] head_value;
  logic filter_off;
  bit noise;

  function automatic longint now();
    return cycle;
  endfunction

  // fields of an idle group carry old values at the top's broadcast registers, so they are filled with noise
  function automatic void idle_inputs();
    drive = '0;
    for (int p = 0; p < NUM_LOADS; p++) begin
      drive.ld_addr[p] = junk_rng.next();
      drive.ld_tag[p] = junk_rng.next();
      drive.ld_mask[p] = junk_rng.next();
    end
    for (int p = 0; p < NUM_STORES; p++) begin
      drive.st_addr[p] = junk_rng.next();
      drive.st_tag[p] = junk_rng.next();
      drive.st_mask[p] = junk_rng.next();
      drive.st_data[p] = junk_rng.next();
    end
    drive.flush_tag = junk_rng.next();
    for (int r = 0; r < NUM_RETIRES; r++) drive.ret_handle[r] = {5'd0, 11'(junk_rng.next())};
    drive.head = head_value;
    drive.filter_disable = filter_off;

    // operations and retire handles of the other banks, which this bank must ignore
    if (noise && rst_n === 1'b1) begin
      for (int p = 0; p < NUM_LOADS; p++) begin
        if (junk_rng.chance(30)) begin
          drive.ld_valid[p] = 1'b1;
          drive.ld_addr[p][5:3] = 3'(bank_number + 1 + p);
        end
      end
      if (junk_rng.chance(30)) begin
        drive.st_valid[0] = 1'b1;
        drive.st_addr[0][5:3] = 3'(bank_number + 4);
      end
      if (junk_rng.chance(20)) begin
        drive.ret_valid[3] = 1'b1;
        drive.ret_handle[3][10:8] = 3'(bank_number + 1 + junk_rng.below(7));
      end
    end
  endfunction

  task automatic tick(int cycles = 1);
    repeat (cycles) begin
      @(negedge clk);
      idle_inputs();
    end
  endtask

  function automatic void set_head(logic [9:0] value);
    head_value = value;
    drive.head = value;
  endfunction

  function automatic void set_filter_disable(logic value);
    filter_off = value;
    drive.filter_disable = value;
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

  // the bank under test, or another one
  function automatic logic [47:0] address(int set, int partial_value, int upper_value = 0, int bank = -1);
    return make_addr(upper_value[21:0], partial_value[13:0], set, bank < 0 ? bank_number : bank);
  endfunction

  function automatic int other_bank();
    return (bank_number + 1 + int'(rng.below(7))) % NUM_BANKS;
  endfunction

  function automatic logic [15:0] handle_of(int array, int entry);
    return make_handle(bank_number, array, entry);
  endfunction

  // checks of the model against the directed cases
  function automatic void want_load(longint at, logic [2:0] status, string what);
    if (!model.ld_seen[at % RECORDS] || model.ld_status[at % RECORDS] !== status)
      test_fail($sformatf("%s: load of cycle %0d got %0d, expected %0d", what, at, model.ld_status[at % RECORDS],
                          status));
  endfunction

  function automatic void want_bytes(longint at, logic [7:0] bytes, string what);
    if (model.ld_bytes[at % RECORDS] !== bytes)
      test_fail($sformatf("%s: load of cycle %0d forwarded bytes 0x%02h, expected 0x%02h", what, at,
                          model.ld_bytes[at % RECORDS], bytes));
  endfunction

  function automatic void want_store(longint at, logic [2:0] status, string what);
    if (!model.st_seen[at % RECORDS] || model.st_status[at % RECORDS] !== status)
      test_fail($sformatf("%s: store of cycle %0d got %0d, expected %0d", what, at, model.st_status[at % RECORDS],
                          status));
  endfunction

  function automatic void want_report(longint at, bit valid, logic [9:0] tag_value, string what);
    if (model.report_seen[at % RECORDS] !== valid || (valid && model.report_tag[at % RECORDS] !== tag_value))
      test_fail($sformatf("%s: report of cycle %0d is %0d/%0d, expected %0d/%0d", what, at,
                          model.report_seen[at % RECORDS], model.report_tag[at % RECORDS], valid, tag_value));
  endfunction

  function automatic void want_total(string name, longint unsigned got, longint unsigned value, string what);
    if (got != value) test_fail($sformatf("%s: %s is %0d, expected %0d", what, name, got, value));
  endfunction

  // pass every load and retire every live store, then wait until both arrays are free
  logic [9:0] base_tag;

  task automatic drain_all(logic [9:0] passing_head);
    int guard;
    int slot;
    set_head(passing_head);
    slot = 0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      if (model.state[STORE_ARRAY][e] == LIVE) begin
        if (slot == NUM_RETIRES) begin
          tick();
          slot = 0;
        end
        issue_retire(slot, handle_of(STORE_ARRAY, e));
        slot++;
      end
    end
    tick();
    guard = 0;
    while (guard < 300 && (model.busy(LOAD_ARRAY) || model.busy(STORE_ARRAY))) begin
      tick();
      guard++;
    end
    if (guard == 300) fail("entries still held after the drain");
    tick(6);
  endtask

  task automatic next_case();
    drain_all(base_tag + 10'd400);
    base_tag = base_tag + 10'd128;
    set_head(base_tag);
  endtask

  task automatic reset_bank(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    tick(cycles);
    rst_n = 1'b1;
    // the bank takes the inputs of the second cycle after the release
    tick(2);
  endtask

  // random traffic, acting as the top and the ROB
  longint generator_head;
  longint generator_next;
  int profile;
  int issue_percent;
  int flush_percent;
  int bank_percent;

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
    bank = rng.chance(bank_percent) ? bank_number : int'(rng.below(NUM_BANKS));
    case (profile)
      0: begin
        set = rng.below(2);
        partial_value = 1 + rng.below(3);
      end
      1: begin
        set = rng.below(8) * 9;
        partial_value = 1 + rng.below(4);
      end
      2: begin
        set = rng.below(64);
        partial_value = rng.below(2) * 16383;
      end
      default: begin
        set = rng.below(3) + 60;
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
    return make_addr(upper_value[21:0], partial_value[13:0], set, bank);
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

  // the top's arbitration: x beats y when its tag is older, or equal and x comes first in port order
  function automatic bit beats(logic [9:0] tag_x, int order_x, logic [9:0] tag_y, int order_y);
    return is_older(tag_x, tag_y) || (tag_x == tag_y && order_x < order_y);
  endfunction

  // issue three loads and two stores as the scheduler would, and send on those that the top lets through
  function automatic void issue_granted(bit [NUM_LOADS-1:0] ld_valid, logic [47:0] ld_addr [NUM_LOADS],
                                        logic [9:0] ld_tag [NUM_LOADS], logic [7:0] ld_mask [NUM_LOADS],
                                        bit [NUM_STORES-1:0] st_valid, logic [47:0] st_addr [NUM_STORES],
                                        logic [9:0] st_tag [NUM_STORES], logic [7:0] st_mask [NUM_STORES],
                                        logic [63:0] st_data [NUM_STORES]);
    logic [47:0] addr [5];
    logic [9:0] tags [5];
    bit valid [5];
    bit go [5];
    for (int i = 0; i < NUM_LOADS; i++) begin
      addr[i] = ld_addr[i];
      tags[i] = ld_tag[i];
      valid[i] = ld_valid[i];
    end
    for (int k = 0; k < NUM_STORES; k++) begin
      addr[NUM_LOADS + k] = st_addr[k];
      tags[NUM_LOADS + k] = st_tag[k];
      valid[NUM_LOADS + k] = st_valid[k];
    end
    for (int x = 0; x < 5; x++) begin
      go[x] = valid[x];
      for (int y = 0; y < 5; y++) begin
        if (y != x && valid[y] && bank_of(addr[y]) == bank_of(addr[x]) &&
            ((x < NUM_LOADS) == (y < NUM_LOADS) || set_of(addr[y]) == set_of(addr[x])) &&
            beats(tags[y], y, tags[x], x))
          go[x] = 0;
      end
    end
    for (int i = 0; i < NUM_LOADS; i++) begin
      if (go[i]) issue_load(i, ld_addr[i], ld_tag[i], ld_mask[i]);
    end
    for (int k = 0; k < NUM_STORES; k++) begin
      if (go[NUM_LOADS + k]) issue_store(k, st_addr[k], st_tag[k], st_mask[k], st_data[k]);
    end
  endfunction

  function automatic void random_cycle();
    bit [NUM_LOADS-1:0] ld_valid;
    logic [47:0] ld_addr [NUM_LOADS];
    logic [9:0] ld_tag [NUM_LOADS];
    logic [7:0] ld_mask [NUM_LOADS];
    bit [NUM_STORES-1:0] st_valid;
    logic [47:0] st_addr [NUM_STORES];
    logic [9:0] st_tag [NUM_STORES];
    logic [7:0] st_mask [NUM_STORES];
    logic [63:0] st_data [NUM_STORES];
    int retires;
    logic [9:0] head_tag;
    head_tag = tag_of(generator_head);

    // the ROB flushes from a reported tag, or from a tag of its own
    if (recent_viol && rng.chance(60) && covers(recent_viol_tag, head_tag)) begin
      issue_flush(recent_viol_tag);
      generator_next = sequence_of(recent_viol_tag);
    end else if (rng.chance(flush_percent)) begin
      longint flush_sequence;
      flush_sequence = generator_head + rng.below(int'(generator_next - generator_head) + 1);
      issue_flush(tag_of(flush_sequence));
      generator_next = flush_sequence;
    end

    for (int p = 0; p < NUM_LOADS; p++) begin
      ld_valid[p] = rng.chance(issue_percent);
      ld_addr[p] = random_address();
      ld_tag[p] = random_tag();
      ld_mask[p] = rng.mask();
    end
    for (int p = 0; p < NUM_STORES; p++) begin
      st_valid[p] = rng.chance(issue_percent);
      st_addr[p] = random_address();
      st_tag[p] = random_tag();
      st_mask[p] = rng.mask();
      st_data[p] = rng.next();
    end
    issue_granted(ld_valid, ld_addr, ld_tag, ld_mask, st_valid, st_addr, st_tag, st_mask, st_data);

    // retire committed stores, and now and then a handle that names nothing live here
    retires = 0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      if (model.state[STORE_ARRAY][e] == LIVE && retires < NUM_RETIRES) begin
        logic [9:0] age;
        age = tag_of(generator_next) - model.tag[STORE_ARRAY][e];
        if ((is_older(model.tag[STORE_ARRAY][e], head_tag) && rng.chance(30)) || age > 10'd300) begin
          issue_retire(retires, handle_of(STORE_ARRAY, e));
          retires++;
        end
      end
    end
    while (retires < NUM_RETIRES && rng.chance(12)) begin
      logic [15:0] handle;
      handle = {5'd0, 11'(rng.next())};
      if (rng.chance(50)) handle[10:8] = bank_number[2:0];
      issue_retire(retires, handle);
      retires++;
    end

    // the head moves on, and never lags the youngest tag by more than 250
    generator_head += rng.below(5);
    if (generator_head > generator_next) generator_head = generator_next;
    if (generator_next - generator_head > 250) generator_head = generator_next - 250;
    set_head(tag_of(generator_head));

    if (rng.chance(2)) set_filter_disable(!filter_off);
  endfunction

  task automatic random_traffic(int cycles);
    repeat (cycles) begin
      random_cycle();
      tick();
    end
  endtask

  function automatic void set_profile(int number);
    profile = number;
    case (number)
      0: begin
        issue_percent = 70;
        flush_percent = 2;
        bank_percent = 70;
      end
      1: begin
        issue_percent = 85;
        flush_percent = 1;
        bank_percent = 60;
      end
      2: begin
        issue_percent = 90;
        flush_percent = 1;
        bank_percent = 80;
      end
      default: begin
        issue_percent = 75;
        flush_percent = 6;
        bank_percent = 70;
      end
    endcase
  endfunction

  task automatic test_random();
    int cycles;
    cycles = 3000;
    if ($value$plusargs("cycles=%d", cycles)) begin
    end
    set_profile(seed % 4);
    generator_head = 1000;
    generator_next = 1000;
    random_traffic(cycles);
    set_filter_disable(1'b0);
    drain_all(tag_of(generator_next));
  endtask

  // workload: the bank takes a load and a store in every cycle, beside two loads and a store for other banks
  task automatic test_workload();
    logic [47:0] load_addr [16];
    logic [7:0] load_mask [16];
    logic [47:0] store_addr [16];
    logic [7:0] store_mask [16];
    bit store_late [16];
    int load_set;
    int store_set;
    int cycles;
    longint retire_cycle [$];
    longint first;
    logic [9:0] tag_start;

    cycles = 2000;
    if ($value$plusargs("cycles=%d", cycles)) begin
    end
    load_set = 0;
    store_set = 0;
    tag_start = 10'd990;
    first = now();

    for (int n = 0; n < cycles + 40; n++) begin
      int row;
      int load_port;
      int store_port;
      logic [9:0] base;
      row = n % 16;
      base = tag_start + 10'(6 * n);
      set_head(n < cycles ? tag_start + 10'(6 * (n > 12 ? n - 12 : 0)) : tag_start + 10'(6 * (cycles + 2)));
      load_port = n % NUM_LOADS;
      store_port = n % NUM_STORES;

      if (n < cycles) begin
        logic [47:0] addr;
        logic [7:0] mask_value;
        logic [9:0] tag_value;

        // other banks
        for (int i = 0; i < NUM_LOADS; i++) begin
          if (i != load_port)
            issue_load(i, make_addr(22'(rng.next()), 14'(rng.next()), rng.below(64), (bank_number + 1 + i) % 8),
                       base + 10'(1 + i), rng.mask());
        end
        issue_store(1 - store_port, make_addr(22'(rng.next()), 14'(rng.next()), rng.below(64),
                                              (bank_number + 4) % 8), base + 10'(5 - store_port), rng.mask(),
                    rng.next());

        // this bank's load, reading the store of two cycles ago or its 64 MB alias now and then
        addr = address(load_set, rng.below(16384), rng.below(4194304));
        mask_value = rng.mask();
        load_set = (load_set + 1) % 32;
        if (n >= 2 && !store_late[(n - 2) % 16] && rng.chance(35)) begin
          logic [7:0] stored;
          stored = store_mask[(n - 2) % 16];
          addr = store_addr[(n - 2) % 16];
          mask_value = (stored & rng.mask()) | (stored & -stored) | (rng.chance(30) ? ~stored & rng.mask() : 8'h00);
        end else if (n >= 4 && rng.chance(15)) begin
          addr = store_addr[(n - 4) % 16];
          addr[26] = ~addr[26];
          mask_value = store_mask[(n - 4) % 16];
        end
        load_addr[row] = addr;
        load_mask[row] = mask_value;
        issue_load(load_port, addr, base + 10'(1 + load_port), mask_value);

        // this bank's store, and every eighth cycle an older store after the younger load of three cycles ago
        addr = address(32 + store_set, rng.below(16384), rng.below(4194304));
        mask_value = rng.mask();
        tag_value = base + 10'(4 + store_port);
        store_set = (store_set + 1) % 32;
        store_late[row] = 0;
        if (n >= 3 && n % 8 == 5 && set_of(load_addr[(n - 3) % 16]) != set_of(load_addr[row])) begin
          addr = load_addr[(n - 3) % 16];
          mask_value = load_mask[(n - 3) % 16] | rng.mask();
          tag_value = tag_start + 10'(6 * (n - 3));
          store_late[row] = 1;
        end
        store_addr[row] = addr;
        store_mask[row] = mask_value;
        issue_store(store_port, addr, tag_value, mask_value, rng.next());
        retire_cycle.push_back(now());
      end

      // retire handles fourteen cycles after issue
      for (int slot = 0; slot < NUM_RETIRES; slot++) begin
        if (retire_cycle.size() > 0 && retire_cycle[0] + 14 <= now()) begin
          longint issued;
          issued = retire_cycle.pop_front();
          if (model.st_status[issued % RECORDS] == ACCEPT) issue_retire(slot, model.st_handle[issued % RECORDS]);
        end
      end
      tick();
    end
    while (retire_cycle.size() > 0) begin
      for (int slot = 0; slot < NUM_RETIRES; slot++) begin
        if (retire_cycle.size() > 0) begin
          longint issued;
          issued = retire_cycle.pop_front();
          if (model.st_status[issued % RECORDS] == ACCEPT) issue_retire(slot, model.st_handle[issued % RECORDS]);
        end
      end
      tick();
    end
    tick(12);
    $display("FIGURE cycles %0d", now() - first);
    if (model.forwards == 0 || model.violations == 0) fail("workload made no forward or no violation");
  endtask

  // R1: the operation at the head finds its set full of younger entries
  task automatic case_eviction();
    longint issued;
    longint flushed;
    logic [9:0] t;
    t = base_tag;
    set_head(t);

    issue_load(0, address(3, 1), t + 10'd1, 8'h01);
    tick();
    issue_load(1, address(3, 2), t + 10'd2, 8'h01);
    tick();
    issue_load(2, address(3, 3), t, 8'h01);
    issued = now();
    tick();
    issue_load(1, address(3, 4), t + 10'd5, 8'h01);
    tick(6);
    want_load(issued, REPLAY_FULL, "R1 load at the head");
    want_report(issued, 1, t + 10'd2, "R1 load eviction");
    want_load(issued + 1, REPLAY_FULL, "R1 younger load");
    want_report(issued + 1, 0, 0, "R1 no eviction for a younger load");
    issue_flush(t + 10'd2);
    flushed = now();
    tick();
    issue_load(0, address(3, 3), t, 8'h01);
    tick();
    issue_load(0, address(3, 3), t, 8'h01);
    tick(6);
    want_load(flushed + 1, REPLAY_FULL, "R1 load while the evicted entry drains");
    want_load(flushed + 2, ACCEPT, "R1 load after the eviction");

    // an entry older than the operation at the head keeps the set from an eviction
    set_head(t + 10'd20);
    issue_load(0, address(9, 1), t + 10'd19, 8'h01);
    tick();
    issue_load(0, address(9, 2), t + 10'd30, 8'h01);
    tick();
    set_head(t + 10'd19);
    issue_load(0, address(9, 3), t + 10'd19, 8'h01);
    issued = now();
    tick(6);
    want_report(issued, 0, 0, "R1 older entry in the set");

    issue_store(0, address(5, 1), t + 10'd41, 8'hFF, 64'h1111);
    tick();
    issue_store(1, address(5, 2), t + 10'd42, 8'hFF, 64'h2222);
    tick();
    set_head(t + 10'd40);
    issue_store(1, address(5, 3), t + 10'd40, 8'hFF, 64'h3333);
    issued = now();
    tick(6);
    want_store(issued, REPLAY_FULL, "R1 store at the head");
    want_report(issued, 1, t + 10'd42, "R1 store eviction");
    issue_flush(t + 10'd42);
    flushed = now();
    tick(2);
    issue_store(1, address(5, 3), t + 10'd40, 8'hFF, 64'h3333);
    tick(6);
    want_store(flushed + 2, ACCEPT, "R1 store after the eviction");
    next_case();
  endtask

  // retire handles: naming a load, a free or draining entry, another bank, and racing the loads
  task automatic case_retire_handles();
    longint issued;
    longint retired;
    longint unsigned ignored;
    logic [15:0] handle;
    logic [9:0] t;
    t = base_tag;
    set_head(t);
    ignored = model.ignored;

    // a late handle naming a load is ignored, and the load stays until the head passes it
    issue_load(0, address(4, 1), t + 10'd5, 8'h01);
    issued = now();
    tick(5);
    handle = model.ld_handle[issued % RECORDS];
    issue_retire(0, handle);
    tick();
    issue_store(0, address(4, 1), t + 10'd3, 8'h01, 64'h0);
    issued = now();
    tick();
    set_head(t + 10'd6);
    issue_store(0, address(4, 1), t + 10'd4, 8'h01, 64'h0);
    tick(6);
    want_report(issued, 1, t + 10'd5, "store before the head passes the load");
    want_report(issued + 1, 0, 0, "store after the head passed the load");
    want_total("ignored handles", model.ignored, ignored + 1, "handle naming a load");

    // a handle in cycle R, against loads of R - 1 and R, then the same handle on a draining entry
    issue_store(0, address(9, 3), t + 10'd6, 8'hFF, 64'hCAFE_F00D_1234_5678);
    issued = now();
    tick(5);
    handle = model.st_handle[issued % RECORDS];
    issue_load(0, address(9, 3), t + 10'd7, 8'h0F);
    issued = now();
    tick();
    issue_retire(1, handle);
    issue_load(1, address(9, 3), t + 10'd8, 8'hF0);
    retired = now();
    tick();
    issue_retire(2, handle);
    tick(6);
    want_load(issued, FORWARD, "load in the cycle before the retire handle");
    want_load(retired, ACCEPT, "load in the cycle of the retire handle");
    want_total("ignored handles", model.ignored, ignored + 2, "handle naming a draining store");

    // a handle naming the way that a store allocates in the same cycle
    issue_store(1, address(10, 3), t + 10'd9, 8'hFF, 64'h55);
    issue_retire(3, handle_of(STORE_ARRAY, 20));
    tick();
    issue_load(2, address(10, 3), t + 10'd10, 8'hFF);
    issued = now();
    tick(6);
    want_load(issued, FORWARD, "store allocated in the cycle of its handle stays live");
    want_total("ignored handles", model.ignored, ignored + 3, "handle in the allocation cycle");

    // two handles naming one live store, one naming a free entry and one for another bank
    issue_store(0, address(11, 3), t + 10'd11, 8'hFF, 64'h66);
    issued = now();
    tick(5);
    handle = model.st_handle[issued % RECORDS];
    issue_retire(0, handle);
    issue_retire(1, handle);
    issue_retire(2, handle_of(STORE_ARRAY, 100));
    issue_retire(3, make_handle(other_bank(), STORE_ARRAY, 22));
    tick(3);
    want_total("ignored handles", model.ignored, ignored + 4, "double handle, free entry and other bank");

    // four handles of one cycle that this bank ignores
    for (int r = 0; r < NUM_RETIRES; r++) issue_retire(r, handle_of(r % 2, 40 + r));
    tick();
    for (int r = 0; r < NUM_RETIRES; r++) issue_retire(r, make_handle(other_bank(), STORE_ARRAY, 40 + r));
    tick(3);
    want_total("ignored handles", model.ignored, ignored + 8, "four ignored handles in one cycle");

    // four stores retired in one cycle, then loads that must find nothing to forward
    for (int k = 0; k < 4; k++) begin
      issue_store(k % 2, address(20 + k, 7), t + 10'd12 + 10'(k), 8'hFF, 64'(k));
      tick();
    end
    tick(2);
    for (int k = 0; k < 4; k++) issue_retire(k, handle_of(STORE_ARRAY, 2 * (20 + k)));
    tick();
    for (int k = 0; k < 4; k++) begin
      issue_load(k % 3, address(20 + k, 7), t + 10'd20, 8'hFF);
      issued = now();
      tick();
      want_load(issued, ACCEPT, "load after four handles of one cycle");
    end
    next_case();
  endtask

  // a load whose bytes come from two stores is cancelled
  task automatic case_two_stores();
    longint issued;
    logic [9:0] t;
    t = base_tag;
    set_head(t);

    issue_store(0, address(12, 4), t, 8'h0F, 64'h1111_1111_1111_1111);
    tick();
    issue_store(0, address(12, 4), t + 10'd1, 8'hF0, 64'h2222_2222_2222_2222);
    tick();
    issue_load(0, address(12, 6), t + 10'd2, 8'h01);
    tick();
    issue_load(0, address(12, 4), t + 10'd3, 8'hFF);
    issued = now();
    tick();
    for (int k = 1; k <= 3; k++) begin
      issue_load(0, address(12, 7), t + 10'd4, 8'h01);
      tick();
    end
    tick(4);
    want_load(issued, REPLAY_TWO, "two-store load");
    want_load(issued + 1, REPLAY_FULL, "cancelled entry holds its way");
    want_load(issued + 2, REPLAY_FULL, "cancelled entry drains");
    want_load(issued + 3, ACCEPT, "cancelled entry freed");

    // the cancelled entry is seen by no store in the next cycle
    issue_store(1, address(13, 4), t + 10'd5, 8'h0F, 64'h3333_3333_3333_3333);
    tick();
    issue_store(1, address(13, 4), t + 10'd6, 8'hF0, 64'h4444_4444_4444_4444);
    tick(2);
    issue_load(0, address(14, 4), t + 10'd28, 8'hFF);
    tick();
    issue_load(0, address(13, 4), t + 10'd31, 8'hFF);
    issued = now();
    tick();
    set_head(t + 10'd1);
    issue_store(0, address(14, 4), t + 10'd2, 8'hFF, 64'h0);
    tick();
    issue_store(0, address(13, 4), t + 10'd3, 8'hFF, 64'h0);
    tick(6);
    want_load(issued, REPLAY_TWO, "two-store load");
    want_report(issued + 1, 1, t + 10'd28, "store reports a live load");
    want_report(issued + 2, 0, 0, "store does not see the cancelled entry");

    // a full set in the cycle after the cancel may evict the cancelled entry
    set_head(t);
    issue_store(1, address(23, 4), t + 10'd5, 8'h0F, 64'h3333_3333_3333_3333);
    tick();
    issue_store(1, address(23, 4), t + 10'd6, 8'hF0, 64'h4444_4444_4444_4444);
    tick();
    issue_load(0, address(23, 6), t + 10'd30, 8'h01);
    tick();
    issue_load(0, address(23, 4), t + 10'd31, 8'hFF);
    issued = now();
    tick();
    set_head(t + 10'd29);
    issue_load(1, address(23, 9), t + 10'd29, 8'h01);
    tick(6);
    want_load(issued, REPLAY_TWO, "two-store load before an eviction");
    want_report(issued + 1, 1, t + 10'd31, "cancelled entry evicted");

    // the sources may be one store when the other is younger than the load
    set_head(t);
    issue_store(1, address(15, 4), t + 10'd40, 8'h0F, 64'h5555_5555_5555_5555);
    tick();
    issue_store(1, address(15, 4), t + 10'd44, 8'hF0, 64'h6666_6666_6666_6666);
    tick();
    issue_load(1, address(15, 4), t + 10'd43, 8'hFF);
    issued = now();
    tick(6);
    want_load(issued, FORWARD, "younger store is no source");
    want_bytes(issued, 8'h0F, "younger store is no source");

    // the younger of two stores supplies a byte that both write
    issue_store(0, address(16, 4), t + 10'd50, 8'hFF, 64'h7777_7777_7777_7777);
    tick();
    issue_store(0, address(16, 4), t + 10'd51, 8'h3C, 64'h8888_8888_8888_8888);
    tick();
    issue_load(2, address(16, 4), t + 10'd52, 8'h18);
    issued = now();
    tick();
    issue_load(2, address(16, 4), t + 10'd53, 8'h81);
    tick(6);
    want_load(issued, FORWARD, "younger store supplies every byte");
    want_load(issued + 1, FORWARD, "older store supplies the bytes that the younger one lacks");
    next_case();
  endtask

  // R4: aliasing at 64 MB strides, and a store alias hiding the true older store
  task automatic case_aliasing();
    longint issued;
    logic [9:0] t;
    t = base_tag;
    set_head(t);

    issue_store(0, address(17, 5, 22'h100), t, 8'hFF, 64'hAAAA_BBBB_CCCC_DDDD);
    tick();
    issue_load(0, address(17, 5, 22'h101), t + 10'd1, 8'hFF);
    issued = now();
    tick();
    issue_load(0, address(17, 5, 22'h300), t + 10'd2, 8'hFF);
    tick(6);
    want_load(issued, ACCEPT, "alias at 64 MB");
    want_load(issued + 1, ACCEPT, "alias at 128 MB");

    // a younger store to the alias does not hide the true older store
    issue_store(0, address(27, 5, 22'h100), t, 8'hFF, 64'hAAAA_BBBB_CCCC_DDDD);
    tick();
    issue_store(1, address(27, 5, 22'h101), t + 10'd3, 8'hFF, 64'h1234);
    tick();
    issue_load(1, address(27, 5, 22'h100), t + 10'd4, 8'h0F);
    issued = now();
    tick(6);
    want_load(issued, FORWARD, "true store behind an alias");

    // a store reports a younger load at an alias address, since the load array has no upper bits
    issue_load(2, address(18, 5, 22'h3FF), t + 10'd10, 8'h10);
    tick();
    issue_store(0, address(18, 5, 22'h000), t + 10'd5, 8'h30, 64'h0);
    issued = now();
    tick(6);
    want_report(issued, 1, t + 10'd10, "violation across an alias");
    next_case();
  endtask

  // the head passing a load, against stores of H - 1 and H
  task automatic case_head_pass();
    longint issued;
    logic [9:0] t;
    t = base_tag;
    set_head(t);

    issue_load(0, address(19, 2), t + 10'd10, 8'h01);
    tick(3);
    issue_store(0, address(19, 2), t + 10'd5, 8'h01, 64'h0);
    issued = now();
    tick();
    set_head(t + 10'd11);
    issue_store(1, address(19, 2), t + 10'd6, 8'h01, 64'h0);
    tick(6);
    want_report(issued, 1, t + 10'd10, "store before the head passes the load");
    want_report(issued + 1, 0, 0, "store in the cycle of the head");

    // of two younger overlapping loads the older one is reported, and masks must share a byte
    set_head(t + 10'd11);
    issue_load(0, address(20, 2), t + 10'd31, 8'h03);
    tick();
    issue_load(1, address(20, 2), t + 10'd30, 8'h06);
    tick();
    issue_load(2, address(26, 2), t + 10'd32, 8'h03);
    tick();
    issue_store(0, address(20, 2), t + 10'd22, 8'h02, 64'h0);
    issued = now();
    tick();
    issue_store(0, address(20, 2), t + 10'd21, 8'h01, 64'h0);
    tick();
    issue_store(0, address(26, 2), t + 10'd20, 8'h0C, 64'h0);
    tick();
    issue_store(1, address(26, 3), t + 10'd23, 8'hFF, 64'h0);
    tick(6);
    want_report(issued, 1, t + 10'd30, "older of two loads");
    want_report(issued + 1, 1, t + 10'd31, "one load overlaps");
    want_report(issued + 2, 0, 0, "no common byte");
    want_report(issued + 3, 0, 0, "other partial address");

    // equal tags in both ways: way 0 supplies the data
    issue_store(0, address(21, 2), t + 10'd40, 8'h0F, 64'h0101_0101_0101_0101);
    tick();
    issue_store(0, address(21, 2), t + 10'd40, 8'hF0, 64'h0202_0202_0202_0202);
    tick();
    issue_load(0, address(21, 2), t + 10'd41, 8'h11);
    issued = now();
    tick();
    issue_store(1, address(22, 2), t + 10'd42, 8'hFF, 64'h0303_0303_0303_0303);
    tick();
    issue_store(1, address(22, 2), t + 10'd42, 8'hFF, 64'h0404_0404_0404_0404);
    tick();
    issue_load(0, address(22, 2), t + 10'd43, 8'hFF);
    tick(6);
    want_load(issued, REPLAY_TWO, "equal tags with disjoint masks");
    want_load(issued + 3, FORWARD, "equal tags, way 0 supplies");
    next_case();
  endtask

  // two reports of one cycle in one bank, both orders, and a report in every cycle
  task automatic case_two_reports();
    longint issued;
    logic [9:0] t;
    t = base_tag;
    for (int order = 0; order < 2; order++) begin
      logic [9:0] load_victim;
      logic [9:0] store_victim;
      set_head(t);
      load_victim = order == 0 ? t + 10'd20 : t + 10'd10;
      store_victim = order == 0 ? t + 10'd12 : t + 10'd22;
      issue_load(0, address(24, 1), load_victim - 10'd1, 8'h01);
      tick();
      issue_load(0, address(24, 2), load_victim, 8'h01);
      tick();
      issue_load(0, address(25, 3), store_victim, 8'h01);
      tick();
      issue_load(1, address(24, 3), t, 8'h01);
      issue_store(0, address(25, 3), t + 10'd1, 8'h01, 64'h0);
      issued = now();
      tick(6);
      want_report(issued, 1, order == 0 ? store_victim : load_victim, "oldest of two reports");
      next_case();
      t = base_tag;
    end

    // a report in each of eight cycles
    set_head(t);
    for (int k = 0; k < 8; k++) begin
      issue_load(k % 3, address(30 + k, 1), t + 10'd50 + 10'(k), 8'h01);
      tick();
    end
    for (int k = 0; k < 8; k++) begin
      issue_store(k % 2, address(30 + k, 1), t + 10'd10 + 10'(k), 8'h01, 64'h0);
      tick();
    end
    tick(6);
    next_case();
  endtask

  // every set: two operations take ways 0 and 1, and a third is replayed; loads and stores in the same cycles
  task automatic case_allocation_ways();
    logic [9:0] t;
    longint unsigned replays;
    t = base_tag;
    replays = model.replays_full;
    set_head(t);
    for (int s = 0; s < NUM_SETS; s++) begin
      for (int k = 0; k < 3; k++) begin
        issue_load(k, address(s, 1 + k), t + 10'd1, 8'h01);
        issue_store(k % 2, address((s + 32) % NUM_SETS, 1 + k), t + 10'd2, 8'h01, 64'(s));
        tick();
      end
    end
    tick(4);
    want_total("full replays", model.replays_full, replays + 2 * NUM_SETS, "third operation of each set");
    next_case();
  endtask

  // an operation that finds its set full must leave both ways as they were; the retire handles of every
  // store must then name live entries
  task automatic case_full_set_write();
    logic [9:0] t;
    longint unsigned ignored;
    t = base_tag;
    set_head(t);
    ignored = model.ignored;
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < NUM_SETS; s++) begin
        issue_load(s % 3, address(s, 1 + k), t + 10'(1 + 4 * k), 8'h01);
        issue_store(s % 2, address((s + 32) % NUM_SETS, 1 + k), t + 10'(2 + 4 * k), 8'h01, 64'(s));
        tick();
      end
    end
    issue_flush(t + 10'd9);
    tick(3);
    for (int s = 0; s < NUM_SETS; s++) begin
      issue_load(s % 3, address(s, 4), t + 10'd20, 8'h01);
      tick();
    end
    for (int e = 0; e < NUM_ENTRIES; e += NUM_RETIRES) begin
      for (int r = 0; r < NUM_RETIRES; r++) issue_retire(r, handle_of(STORE_ARRAY, e + r));
      tick();
    end
    tick(3);
    want_total("ignored handles", model.ignored, ignored, "handles of the stores of full sets");
    next_case();
  endtask

  // held sets after a full-set eviction, for either array
  function automatic void issue_to(int array, int slot, logic [47:0] addr, logic [9:0] tag_value);
    if (array == LOAD_ARRAY) issue_load(slot % NUM_LOADS, addr, tag_value, 8'hFF);
    else issue_store(slot % NUM_STORES, addr, tag_value, 8'hFF, {22'd0, addr[47:6]} ^ {54'd0, tag_value});
  endfunction

  function automatic void want_verdict(int array, longint at, logic [2:0] status, string what);
    if (array == LOAD_ARRAY) want_load(at, status, what);
    else want_store(at, status, what);
  endfunction

  function automatic void want_entry(int array, longint at, int entry, string what);
    logic [15:0] handle;
    handle = array == LOAD_ARRAY ? model.ld_handle[at % RECORDS] : model.st_handle[at % RECORDS];
    if (handle !== handle_of(array, entry))
      test_fail($sformatf("%s: handle of cycle %0d is 0x%04h, expected 0x%04h", what, at, handle,
                          handle_of(array, entry)));
  endfunction

  function automatic string array_name(int array);
    return array == LOAD_ARRAY ? "load" : "store";
  endfunction

  // two entries younger than the head h in one set, with partial addresses 1 and 2
  task automatic fill_set(int array, int set, logic [9:0] h);
    issue_to(array, 0, address(set, 1), h + 10'd1);
    tick();
    issue_to(array, 1, address(set, 2), h + 10'd2);
    tick();
  endtask

  // R1 as the core repeats it. The bench answers the partition's own outputs as the core answers the top's
  // ports: an operation at the pins in cycle p is issued in p - 2, so the head issued again in the cycle of its
  // verdict reaches the pins in p + 7 (load) or p + 8 (store), and the flush from the report reaches them in
  // p + 8. The operation named by the report is issued again three cycles after the flush.
  task automatic case_held_set(int array);
    logic [9:0] h;
    int set;
    int period;
    longint first;
    longint flushed;
    longint taken;
    bit late;
    bit stolen;
    longint issues [$];
    logic [9:0] at_pins [longint];
    bit head_due [longint];
    logic [9:0] flush_due [longint];
    logic [9:0] again_due [longint];
    string what;

    what = {"held ", array_name(array), " set"};
    // the younger tags carry into bit 9, so the age and flush compares of the hold see both halves of the tag order
    h = base_tag + 10'd40;
    h[8:0] = 9'h1FF;
    set = 37;
    period = array == LOAD_ARRAY ? LOAD_LATENCY : STORE_LATENCY;
    set_head(h);
    fill_set(array, set, h);

    // six issues of the head at most, three more than it needs
    first = now();
    head_due[first] = 1;
    flushed = -1;
    taken = -1;
    late = 0;
    stolen = 0;
    while (taken < 0 && now() <= first + 5 * period + VERDICT_DELAY) begin
      longint n;
      longint p;
      bit verdict;
      logic [2:0] status;
      n = now();
      p = n - VERDICT_DELAY;

      // verdict and report of the operation at the pins in cycle p
      verdict = array == LOAD_ARRAY ? seen.ldv_port != '0 : seen.stv_port != '0;
      status = array == LOAD_ARRAY ? seen.ldv_status : seen.stv_status;
      if (verdict && at_pins.exists(p)) begin
        if (at_pins[p] != h && status != REPLAY_FULL && !stolen) begin
          stolen = 1;
          test_fail($sformatf("%s: tag %0d took the held way at the pins in cycle %0d", what, at_pins[p], p));
        end
        if (at_pins[p] == h && status == ACCEPT) taken = p;
        if (at_pins[p] == h && status != ACCEPT) begin
          head_due[p + period] = 1;
          if (flushed >= 0 && p >= flushed + 2 && !late) begin
            late = 1;
            test_fail($sformatf("%s: head replayed at the pins in cycle %0d, with the flushed entry free from %0d",
                                what, p, flushed + 2));
          end
        end
      end
      if (seen.viol_valid) flush_due[p + STORE_LATENCY] = seen.viol_tag;

      if (flush_due.exists(n)) begin
        issue_flush(flush_due[n]);
        if (flushed < 0) flushed = n;
        again_due[n + 3] = flush_due[n];
      end
      if (head_due.exists(n)) begin
        issue_to(array, 2, address(set, 3), h);
        at_pins[n] = h;
        issues.push_back(n);
      end
      if (again_due.exists(n)) begin
        issue_to(array, 1, address(set, 2), again_due[n]);
        at_pins[n] = again_due[n];
      end
      tick();
    end
    if (flushed != first + STORE_LATENCY)
      test_fail($sformatf("%s: flush at the pins in cycle %0d, expected %0d", what, flushed, first + STORE_LATENCY));
    if (taken < 0)
      test_fail($sformatf("%s: head not taken in %0d issues, cycles %0d to %0d", what, issues.size(), first,
                          issues[$]));

    // the held operation must not have raised the filter counters of its partial address
    issue_to(1 - array, 0, address(set, 2), h + 10'd50);
    tick(6);

    want_verdict(array, first, REPLAY_FULL, {what, ", first issue of the head"});
    want_report(first, 1, h + 10'd2, {what, ", eviction"});
    want_verdict(array, first + period, REPLAY_FULL, {what, ", head before the flush"});
    want_report(first + period, 0, 0, {what, ", eviction dropped by the flush"});
    want_verdict(array, first + STORE_LATENCY + 3, REPLAY_FULL, {what, ", evicted operation issued again"});
    want_report(first + STORE_LATENCY + 3, 0, 0, {what, ", no report for the held operation"});
    want_verdict(array, first + 2 * period, ACCEPT, {what, ", head after the drain"});
    drain_all(h + 10'd100);
    base_tag = base_tag + 10'd128;
    set_head(base_tag);
  endtask

  // the hold's first and last cycles. It keeps the set from the cycle after the head was refused, even when
  // the flush of that cycle drops the report or no way was live enough to evict, but a flush of that cycle
  // that covers the head starts none. It ends in the first cycle whose head differs or whose flush covers the
  // held tag. A later eviction adds a set and a reset clears them.
  task automatic case_hold_edges(int array);
    logic [9:0] h;
    longint evicted;
    longint refused;
    string what;
    what = {"hold of the ", array_name(array), " array"};
    h = base_tag + 10'd40;
    set_head(h);

    // start, another set and the other array
    fill_set(array, 40, h);
    issue_to(array, 2, address(40, 3), h);
    issue_flush(h + 10'd2);
    evicted = now();
    tick();
    issue_to(1 - array, 0, address(40, 4), h + 10'd6);
    tick();
    issue_to(array, 1, address(40, 5), h + 10'd5);
    tick();
    issue_to(array, 0, address(41, 5), h + 10'd5);
    tick();
    issue_to(array, 2, address(40, 3), h);
    tick(6);
    want_verdict(array, evicted, REPLAY_FULL, {what, ", eviction in the cycle of its flush"});
    want_report(evicted, 0, 0, {what, ", report dropped by the flush"});
    want_verdict(1 - array, evicted + 1, ACCEPT, {what, ", other array"});
    want_verdict(array, evicted + 2, REPLAY_FULL, {what, ", first free cycle"});
    want_verdict(array, evicted + 3, ACCEPT, {what, ", other set"});
    want_verdict(array, evicted + 4, ACCEPT, {what, ", head"});
    next_case();

    // end by the head
    h = base_tag + 10'd40;
    set_head(h);
    fill_set(array, 44, h);
    issue_to(array, 2, address(44, 3), h);
    evicted = now();
    tick();
    issue_flush(h + 10'd2);
    tick(2);
    issue_to(array, 1, address(44, 5), h + 10'd5);
    tick();
    set_head(h + 10'd1);
    issue_to(array, 1, address(44, 5), h + 10'd5);
    tick(6);
    want_report(evicted, 0, 0, {what, ", report dropped by the flush of the next cycle"});
    want_verdict(array, evicted + 3, REPLAY_FULL, {what, ", last cycle of the head"});
    want_verdict(array, evicted + 4, ACCEPT, {what, ", cycle of the new head"});
    next_case();

    // end by a flush that covers the held tag; the flush from the evicted tag does not
    h = base_tag + 10'd40;
    set_head(h);
    fill_set(array, 46, h);
    issue_to(array, 2, address(46, 3), h);
    evicted = now();
    tick();
    issue_flush(h + 10'd2);
    tick(2);
    issue_to(array, 1, address(46, 5), h + 10'd5);
    tick();
    issue_flush(h);
    issue_to(array, 1, address(46, 5), h + 10'd5);
    tick(6);
    want_verdict(array, evicted + 3, REPLAY_FULL, {what, ", flush of a younger tag"});
    want_verdict(array, evicted + 4, ACCEPT, {what, ", cycle of the flush from the head"});
    next_case();

    // a later eviction in another set holds that set too
    h = base_tag + 10'd40;
    set_head(h);
    fill_set(array, 48, h);
    issue_to(array, 0, address(50, 1), h + 10'd3);
    tick();
    issue_to(array, 1, address(50, 2), h + 10'd4);
    tick();
    issue_to(array, 2, address(48, 3), h);
    evicted = now();
    tick();
    issue_to(array, 2, address(50, 3), h);
    tick(3);
    issue_flush(h + 10'd2);
    tick(4);
    issue_to(array, 1, address(48, 5), h + 10'd5);
    tick();
    issue_to(array, 1, address(50, 5), h + 10'd5);
    tick();
    issue_to(array, 2, address(48, 3), h);
    tick();
    issue_to(array, 2, address(50, 3), h);
    tick(6);
    want_report(evicted, 1, h + 10'd2, {what, ", first eviction"});
    want_report(evicted + 1, 1, h + 10'd4, {what, ", second eviction"});
    want_verdict(array, evicted + 8, REPLAY_FULL, {what, ", set of the first eviction"});
    want_verdict(array, evicted + 9, REPLAY_FULL, {what, ", set of the second eviction"});
    want_verdict(array, evicted + 10, ACCEPT, {what, ", head in the set of the first eviction"});
    want_verdict(array, evicted + 11, ACCEPT, {what, ", head in the set of the second eviction"});
    next_case();

    // start with no eviction: the head finds one way live and the other draining after a flush
    h = base_tag + 10'd40;
    set_head(h);
    fill_set(array, 54, h);
    issue_flush(h + 10'd2);
    tick();
    issue_to(array, 2, address(54, 3), h);
    refused = now();
    tick();
    issue_to(array, 1, address(54, 5), h + 10'd5);
    tick();
    issue_to(array, 2, address(54, 3), h);
    tick(6);
    want_verdict(array, refused, REPLAY_FULL, {what, ", head beside a draining way"});
    want_report(refused, 0, 0, {what, ", no eviction beside a draining way"});
    want_verdict(array, refused + 1, REPLAY_FULL, {what, ", way free but held without an eviction"});
    want_verdict(array, refused + 2, ACCEPT, {what, ", head after a start without an eviction"});
    next_case();

    // no start when the flush of the head's cycle covers the head
    h = base_tag + 10'd40;
    set_head(h);
    fill_set(array, 56, h);
    issue_flush(h + 10'd2);
    tick();
    issue_to(array, 2, address(56, 3), h);
    issue_flush(h);
    refused = now();
    tick();
    issue_to(array, 1, address(56, 5), h + 10'd5);
    tick();
    issue_to(array, 2, address(56, 3), h);
    tick(6);
    want_verdict(array, refused, REPLAY_FULL, {what, ", head flushed in its own cycle"});
    want_report(refused, 0, 0, {what, ", no eviction for a flushed head"});
    want_verdict(array, refused + 1, ACCEPT, {what, ", younger operation after a flushed head"});
    want_entry(array, refused + 1, 2 * 56 + 1, {what, ", younger operation after a flushed head"});
    want_verdict(array, refused + 2, ACCEPT, {what, ", head issued again after its flush"});
    want_entry(array, refused + 2, 2 * 56, {what, ", head issued again after its flush"});
    next_case();

    // a reset clears it
    h = base_tag + 10'd40;
    set_head(h);
    fill_set(array, 52, h);
    issue_to(array, 2, address(52, 3), h);
    tick();
    issue_flush(h + 10'd2);
    tick();
    reset_bank(3);
    issue_to(array, 1, address(52, 5), h + 10'd5);
    evicted = now();
    tick(6);
    want_verdict(array, evicted, ACCEPT, {what, ", after a reset"});
    next_case();
  endtask

  // a small core for the cases of the head's operations, answering the partition's outputs as the core
  // answers the top's ports. A verdict at the pins in p+3 is at the top's port in p+5 (load) or p+6 (store),
  // so an operation issued again in the cycle of its verdict is at the pins in p+7 or p+8 and one issued a
  // cycle later in p+8 or p+9. The flush from a report at the pins in r is at the pins in r+5. A report that
  // leaves the bank within a cycle of a flush at the pins that covers its tag is dropped by the top's resolver
  // and starts no flush.
  typedef struct {
    int array;
    int port;
    int set;
    int partial_value;
    logic [9:0] tag;
    logic [7:0] mask;
    int again;
    int after_flush;
    longint due;
    longint at_pins;
    longint taken;
    longint last_issue;
    int issues;
  } core_op_t;

  core_op_t core_ops [$];
  longint core_flushes [$];
  longint core_start;

  // a cycle at the pins, and where it falls in the case
  function automatic string pins_text(longint at);
    return $sformatf("%0d (T+%0d)", at, at - core_start);
  endfunction

  function automatic void core_add(int array, int port, int set, int partial_value, logic [9:0] tag_value,
                                   logic [7:0] mask_value, longint due, int again, int after_flush);
    core_op_t op;
    op.array = array;
    op.port = port;
    op.set = set;
    op.partial_value = partial_value;
    op.tag = tag_value;
    op.mask = mask_value;
    op.again = again;
    op.after_flush = after_flush;
    op.due = due;
    op.at_pins = -1;
    op.taken = -1;
    op.last_issue = -1;
    op.issues = 0;
    core_ops.push_back(op);
  endfunction

  function automatic bit head_waits(int array, int set);
    foreach (core_ops[k]) begin
      if (core_ops[k].array == array && core_ops[k].set == set && core_ops[k].tag == head_value &&
          core_ops[k].issues > 0 && core_ops[k].taken < 0)
        return 1;
    end
    return 0;
  endfunction

  // runs from T until every operation with the head's tag is taken, or for the cycles given
  task automatic run_core(string what, int cycles);
    logic [9:0] flush_due [longint];
    bit waiting;
    bit stolen;
    waiting = 1;
    stolen = 0;
    core_start = now();
    core_flushes.delete();
    while (waiting && now() <= core_start + cycles) begin
      longint n;
      n = now();

      // verdicts and reports of the operations at the pins in n-3
      foreach (core_ops[k]) begin
        if (core_ops[k].at_pins == n - VERDICT_DELAY) begin
          bit valid;
          logic [2:0] status;
          longint p;
          p = n - VERDICT_DELAY;
          valid = core_ops[k].array == LOAD_ARRAY ? seen.ldv_port != '0 : seen.stv_port != '0;
          status = core_ops[k].array == LOAD_ARRAY ? seen.ldv_status : seen.stv_status;
          core_ops[k].at_pins = -1;
          if (!valid) begin
            test_fail($sformatf("%s: no verdict for %0d at the pins in cycle %s", what, core_ops[k].tag,
                                pins_text(p)));
            core_ops[k].due = p + core_ops[k].again;
          end else if (status == ACCEPT || status == FORWARD) begin
            if (core_ops[k].tag != head_value && head_waits(core_ops[k].array, core_ops[k].set) && !stolen) begin
              stolen = 1;
              test_fail($sformatf("%s: %0d took a way of set %0d at the pins in cycle %s, before the head", what,
                                  core_ops[k].tag, core_ops[k].set, pins_text(p)));
            end
            core_ops[k].taken = p;
          end else begin
            core_ops[k].due = p + core_ops[k].again;
          end
        end
      end
      if (seen.viol_valid) begin
        bit dropped;
        dropped = 0;
        for (longint f = n - 1; f <= n + 1; f++) begin
          if (flush_due.exists(f) && covers(seen.viol_tag, flush_due[f])) dropped = 1;
        end
        if (!dropped) flush_due[n + 5] = seen.viol_tag;
      end

      // the flush, and every operation that it covers issued again
      if (flush_due.exists(n)) begin
        issue_flush(flush_due[n]);
        core_flushes.push_back(n);
        foreach (core_ops[k]) begin
          if (core_ops[k].issues > 0 && covers(core_ops[k].tag, flush_due[n])) begin
            core_ops[k].due = n + core_ops[k].after_flush;
            core_ops[k].at_pins = -1;
            core_ops[k].taken = -1;
          end
        end
      end

      // the oldest due operation of each array reaches the bank, and the top replays the others with REPLAY_BANK
      for (int a = 0; a < 2; a++) begin
        int winner;
        winner = -1;
        foreach (core_ops[k]) begin
          if (core_ops[k].array == a && core_ops[k].due == n &&
              (winner < 0 || beats(core_ops[k].tag, core_ops[k].port, core_ops[winner].tag, core_ops[winner].port)))
            winner = k;
        end
        foreach (core_ops[k]) begin
          if (core_ops[k].array == a && core_ops[k].due == n) begin
            if (k == winner) begin
              logic [47:0] addr;
              addr = address(core_ops[k].set, core_ops[k].partial_value);
              if (a == LOAD_ARRAY) issue_load(core_ops[k].port, addr, core_ops[k].tag, core_ops[k].mask);
              else issue_store(core_ops[k].port, addr, core_ops[k].tag, core_ops[k].mask,
                               {54'(core_ops[k].partial_value), core_ops[k].tag});
              core_ops[k].at_pins = n;
              core_ops[k].last_issue = n;
              core_ops[k].issues++;
              core_ops[k].due = -1;
            end else begin
              core_ops[k].due = n + core_ops[k].again;
            end
          end
        end
      end
      tick();

      waiting = 0;
      foreach (core_ops[k]) begin
        if (core_ops[k].tag == head_value && core_ops[k].taken < 0) waiting = 1;
      end
    end
    tick(VERDICT_DELAY + 2);
  endtask

  function automatic void want_taken(int k, longint at, string what);
    if (core_ops[k].taken < 0)
      test_fail($sformatf("%s: %0d to set %0d not taken in %0d issues, the last at the pins in cycle %s, expected %s",
                          what, core_ops[k].tag, core_ops[k].set, core_ops[k].issues,
                          pins_text(core_ops[k].last_issue), pins_text(at)));
    else if (core_ops[k].taken != at)
      test_fail($sformatf("%s: %0d to set %0d taken at the pins in cycle %s, expected %s", what, core_ops[k].tag,
                          core_ops[k].set, pins_text(core_ops[k].taken), pins_text(at)));
  endfunction

  function automatic string flushes_text(longint at [$]);
    string text;
    text = at.size() == 0 ? "none" : "";
    foreach (at[n]) begin
      if (n < 4) text = {text, n > 0 ? ", " : "", pins_text(at[n])};
    end
    if (at.size() > 4) text = {text, $sformatf(" and %0d more", at.size() - 4)};
    return text;
  endfunction

  function automatic void want_flushes(longint at [$], string what);
    if (core_flushes != at)
      test_fail($sformatf("%s: flushes at the pins in %s, expected %s", what, flushes_text(core_flushes),
                          flushes_text(at)));
  endfunction

  // the head's tag h in sets A and B of one array. Cycle k of the case is at the pins in T+k. Each issue of h
  // evicts while its set is full, and only the first report leads to a flush, because the flush of T+13 drops
  // the others, the report of T+9 in the top's resolver and that of T+12 or T+13 in the bank. The flushed operation of set A is issued again four cycles after the flush (three for stores, so
  // as not to meet h in set B at T+17), and that of set B two cycles after it.
  task automatic case_head_two_sets(int array);
    logic [9:0] h;
    int set_a;
    int set_b;
    int head_again;
    int after_flush_a;
    longint first;
    longint flushes [$];
    string what;
    what = {"head in two ", array_name(array), " sets"};
    h = 10'd344;
    set_a = 62;
    set_b = 28;
    head_again = array == LOAD_ARRAY ? LOAD_LATENCY : STORE_LATENCY;
    after_flush_a = array == LOAD_ARRAY ? 4 : 3;
    set_head(h);
    first = now();
    core_ops.delete();
    core_add(array, 1, set_a, 1, h + 10'd1, 8'hFF, first, head_again + 1, after_flush_a);
    core_add(array, 1, set_a, 2, h + 10'd3, 8'hFF, first + 1, head_again + 1, after_flush_a);
    core_add(array, 1, set_b, 3, h + 10'd2, 8'hFF, first + 2, head_again + 1, 2);
    core_add(array, 1, set_b, 4, h + 10'd4, 8'hFF, first + 3, head_again + 1, 2);
    core_add(array, 0, set_a, 5, h, 8'hFF, first + 5, head_again, after_flush_a);
    core_add(array, 0, set_b, 6, h, 8'hFF, first + 9, head_again, 2);
    run_core(what, 1000);

    flushes = '{first + 13};
    want_flushes(flushes, what);
    for (int k = 0; k < 4; k++) want_verdict(array, first + k, ACCEPT, {what, ", younger operations"});
    want_verdict(array, first + 5, REPLAY_FULL, {what, ", h in set A"});
    want_report(first + 5, 1, h + 10'd3, {what, ", eviction in set A"});
    want_verdict(array, first + 9, REPLAY_FULL, {what, ", h in set B"});
    want_report(first + 9, 1, h + 10'd4, {what, ", eviction in set B"});
    want_verdict(array, first + 15, REPLAY_FULL, {what, ", flushed operation of set B held"});
    if (array == LOAD_ARRAY) begin
      want_verdict(array, first + 12, REPLAY_FULL, {what, ", h in set A before the flush"});
      want_report(first + 12, 0, 0, {what, ", eviction in set A dropped by the flush"});
      want_verdict(array, first + 16, ACCEPT, {what, ", h takes set B"});
      want_verdict(array, first + 17, REPLAY_FULL, {what, ", flushed operation of set A held"});
      want_verdict(array, first + 19, ACCEPT, {what, ", h takes set A"});
      want_taken(4, first + 19, what);
      want_taken(5, first + 16, what);
    end else begin
      want_verdict(array, first + 13, REPLAY_FULL, {what, ", h in set A in the cycle of the flush"});
      want_report(first + 13, 0, 0, {what, ", eviction in set A dropped by the flush"});
      want_verdict(array, first + 16, REPLAY_FULL, {what, ", flushed operation of set A held"});
      want_verdict(array, first + 17, ACCEPT, {what, ", h takes set B"});
      want_verdict(array, first + 21, ACCEPT, {what, ", h takes set A"});
      want_taken(4, first + 21, what);
      want_taken(5, first + 17, what);
    end
    drain_all(h + 10'd100);
    set_head(base_tag);
  endtask

  // a younger load replayed with REPLAY_TWO again and again in the set of the head's load. Its cancelled entry
  // is live in S(c+1) and draining in S(c+2), which is where the head's load looks, so the head only finds a
  // way once its refusal in T+27 holds the set.
  task automatic case_head_replay_two();
    logic [9:0] h;
    int set;
    longint first;
    longint flushes [$];
    string what;
    what = "head beside a REPLAY_TWO load";
    h = 10'd40;
    set = 45;
    set_head(h);
    first = now();
    core_ops.delete();
    core_add(STORE_ARRAY, 0, set, 7, h + 10'd3, 8'h0F, first, STORE_LATENCY + 1, 3);
    core_add(STORE_ARRAY, 0, set, 7, h + 10'd8, 8'hF0, first + 1, STORE_LATENCY + 1, 3);
    core_add(LOAD_ARRAY, 1, set, 8, h + 10'd13, 8'hFF, first + 2, LOAD_LATENCY + 1, 3);
    core_add(LOAD_ARRAY, 1, set, 7, h + 10'd16, 8'hFF, first + 4, LOAD_LATENCY, 3);
    core_add(LOAD_ARRAY, 0, set, 9, h, 8'hFF, first + 27, LOAD_LATENCY, 3);
    run_core(what, 1000);

    flushes = {};
    want_flushes(flushes, what);
    want_store(first, ACCEPT, {what, ", first store"});
    want_store(first + 1, ACCEPT, {what, ", second store"});
    want_load(first + 2, ACCEPT, {what, ", load in way 0"});
    for (int k = 4; k <= 25; k += 7) want_load(first + k, REPLAY_TWO, {what, ", younger load"});
    want_load(first + 27, REPLAY_FULL, {what, ", h beside the cancelled entry"});
    want_report(first + 27, 0, 0, {what, ", no eviction beside a draining way"});
    want_load(first + 32, REPLAY_FULL, {what, ", younger load held"});
    want_load(first + 34, ACCEPT, {what, ", h takes way 1"});
    want_taken(4, first + 34, what);
    drain_all(h + 10'd100);
    set_head(base_tag);
  endtask

  task automatic test_directed();
    noise = 1;
    base_tag = 10'd100;
    set_head(base_tag);
    case_eviction();
    case_held_set(LOAD_ARRAY);
    case_held_set(STORE_ARRAY);
    case_hold_edges(LOAD_ARRAY);
    case_hold_edges(STORE_ARRAY);
    case_head_two_sets(LOAD_ARRAY);
    case_head_two_sets(STORE_ARRAY);
    case_head_replay_two();
    case_retire_handles();
    case_two_stores();
    case_aliasing();
    case_head_pass();
    case_two_reports();
    case_allocation_ways();
    case_full_set_write();
  endtask

  // R6: a flush against operations at the pins from three cycles before it to two cycles after it
  task automatic case_flush_stages();
    longint flushed;
    logic [9:0] t;
    logic [9:0] f;
    t = base_tag;
    f = t + 10'd50;
    set_head(t);
    for (int k = 0; k < 6; k++) begin
      issue_load(k % 3, address(40 + k, 1), k % 2 == 0 ? f + 10'(k) : f - 10'd10 + 10'(k), 8'h01);
      tick();
    end
    tick(2);
    for (int k = 0; k < 6; k++) begin
      issue_store(k % 2, address(40 + k, 1), t + 10'(k), 8'h01, 64'(k));
      if (k == 3) begin
        issue_flush(f);
        flushed = now();
        // an operation of the flush cycle gets its verdict, and its entry is seen by nobody
        issue_load(1, address(50, 1), f + 10'd3, 8'hFF);
      end
      tick();
    end
    issue_store(0, address(50, 1), t + 10'd8, 8'hFF, 64'h0);
    tick(6);
    want_report(flushed - 3, 1, f, "report three cycles before the flush is sent");
    want_report(flushed - 2, 1, f - 10'd9, "kept report");
    want_report(flushed - 1, 0, 0, "report in stage B is dropped");
    want_report(flushed, 1, f - 10'd7, "kept report in the flush cycle");
    want_report(flushed + 1, 0, 0, "flushed load is seen by no later store");
    want_report(flushed + 2, 1, f - 10'd5, "kept load after the flush");
    want_load(flushed, ACCEPT, "load in the flush cycle");
    want_report(flushed + 3, 0, 0, "load of the flush cycle is seen by nobody");

    // an eviction at the head in the cycle of a flush that covers the victim, and one just before it
    set_head(t + 10'd100);
    issue_load(0, address(52, 1), t + 10'd110, 8'h01);
    issue_store(0, address(53, 1), t + 10'd111, 8'h01, 64'h0);
    tick();
    issue_load(0, address(52, 2), t + 10'd112, 8'h01);
    issue_store(0, address(53, 2), t + 10'd113, 8'h01, 64'h0);
    tick();
    issue_load(0, address(52, 3), t + 10'd100, 8'h01);
    tick();
    issue_store(0, address(53, 3), t + 10'd100, 8'h01, 64'h0);
    issue_flush(t + 10'd105);
    flushed = now();
    tick(6);
    want_report(flushed - 1, 0, 0, "eviction in stage B dropped");
    want_report(flushed, 0, 0, "eviction in the flush cycle dropped");

    // a committed store older than the flush tag stays and keeps forwarding
    set_head(t + 10'd130);
    issue_store(1, address(54, 2), t + 10'd120, 8'hFF, 64'h9999_8888_7777_6666);
    tick(3);
    issue_flush(t + 10'd121);
    tick(3);
    issue_load(2, address(54, 2), t + 10'd131, 8'hFF);
    flushed = now();
    tick(6);
    want_load(flushed, FORWARD, "committed store survives the flush");
    next_case();
  endtask

  // after a flush the entries drain one a cycle, lowest index first, while probes find their sets full
  task automatic case_flush_drain();
    logic [9:0] t;
    logic [9:0] f;
    t = base_tag;
    f = t + 10'd100;
    set_head(t);
    for (int r = 0; r < NUM_ENTRIES; r++) begin
      issue_load(r % 3, address(r / 2, 1 + r % 2), f + 10'(r % 7), 8'h01);
      issue_store(r % 2, address((r / 2 + 32) % NUM_SETS, 1 + r % 2), f + 10'(r % 5), 8'h01, 64'(r));
      tick();
    end
    issue_flush(f);
    tick();
    for (int k = 0; k < 140; k++) begin
      issue_load(k % 3, address(63 - (k % 64), 9), t + 10'd1, 8'h01);
      issue_store(k % 2, address((95 - (k % 64)) % NUM_SETS, 9), t + 10'd2, 8'h01, 64'h0);
      tick();
    end
    next_case();
  endtask

  // tag lists around a flush tag f; a wide list puts the head 512 below f, a narrow one 64 below
  function automatic int flush_list(logic [9:0] f, bit wide, output logic [9:0] head_tag, output logic [9:0] tags [12]);
    int n;
    n = 0;
    for (int k = 0; k < 12; k++) tags[k] = '0;
    if (wide) begin
      head_tag = f - 10'd512;
      tags[n++] = head_tag;
      tags[n++] = f - 10'd1;
      for (int k = 0; k < 9; k++) begin
        if (f[k] && k > 0) tags[n++] = f - 10'(1 << k);
        else if (!f[k]) tags[n++] = f + 10'(1 << k) - 10'd512;
      end
    end else begin
      head_tag = f - 10'd64;
      tags[n++] = f - 10'd64;
      tags[n++] = f - 10'd33;
      tags[n++] = f - 10'd2;
      tags[n++] = f - 10'd1;
      tags[n++] = f;
      tags[n++] = f + 10'd1;
      tags[n++] = f + 10'd7;
      tags[n++] = f + 10'd200;
    end
    return n;
  endfunction

  // every row of both arrays takes each tag of the list in turn; a third and a fourth operation to every
  // set show which ways the flush left
  task automatic case_flush_rows(logic [9:0] f, bit wide);
    logic [9:0] head_tag;
    logic [9:0] tags [12];
    int n;
    n = flush_list(f, wide, head_tag, tags);
    for (int phase = 0; phase < n; phase++) begin
      set_head(head_tag);
      for (int r = 0; r < NUM_ENTRIES; r++) begin
        issue_load(r % 3, address(r / 2, 1 + r % 2), tags[(r + phase) % n], 8'h01);
        issue_store(r % 2, address((r / 2 + 32) % NUM_SETS, 1 + r % 2), tags[(r + 3 * phase) % n], 8'h01,
                    64'(r));
        tick();
      end
      issue_flush(f);
      tick(NUM_ENTRIES + 2);
      for (int r = 0; r < NUM_ENTRIES; r++) begin
        issue_load(r % 3, address(r / 2, 3 + r % 2), f - 10'd3, 8'h01);
        issue_store(r % 2, address((r / 2 + 32) % NUM_SETS, 3 + r % 2), f - 10'd3, 8'h01, 64'(r));
        tick();
      end
      issue_flush(head_tag);
      tick();
      while (model.busy(LOAD_ARRAY) || model.busy(STORE_ARRAY)) tick();
      tick(2);
    end
  endtask

  task automatic test_flush();
    noise = 1;
    base_tag = 10'd900;
    set_head(base_tag);
    case_flush_stages();
    case_flush_drain();
    case_flush_rows(10'h2AA, 1);
    case_flush_rows(10'h155, 1);
    case_flush_rows(10'h004, 0);
    case_flush_rows(10'h3FB, 0);
    set_head(base_tag);
    generator_head = base_tag;
    generator_next = base_tag;
    set_profile(3);
    random_traffic(1000);
    drain_all(tag_of(generator_next));
  endtask

  // filters
  function automatic int pair_of(logic [19:0] key);
    return hash0(key) * BLOOM_COUNTERS + hash1(key);
  endfunction

  // a partial address that gives the same two counters in the set as the key, from the n-th match on
  function automatic int partial_like(logic [19:0] key, int set, int n);
    int found;
    found = 0;
    for (int p = 1; p < 16384; p++) begin
      logic [19:0] candidate;
      candidate = {14'(p), 6'(set)};
      if (candidate != key && pair_of(candidate) == pair_of(key)) begin
        if (found == n) return p;
        found++;
      end
    end
    return -1;
  endfunction

  // the clear against an allocation in the same cycle, and the first allocation after a free
  task automatic case_filter_clear();
    logic [9:0] t;
    t = base_tag;
    set_head(t);
    issue_store(0, address(7, 21), t + 10'd1, 8'hFF, 64'h0);
    tick();
    issue_load(0, address(7, 21), t + 10'd2, 8'hFF);
    tick(4);
    issue_retire(0, handle_of(STORE_ARRAY, 14));
    tick();
    // the entry drains in this cycle and the array is empty in the next, when a new store allocates
    tick();
    issue_store(1, address(8, 22), t + 10'd3, 8'hFF, 64'h0);
    tick();
    issue_load(1, address(8, 22), t + 10'd4, 8'hFF);
    issue_store(0, address(9, 22), t + 10'd5, 8'hFF, 64'h0);
    tick();
    issue_load(2, address(9, 22), t + 10'd6, 8'hFF);
    tick(4);
    for (int gap = 0; gap < 4; gap++) begin
      issue_retire(0, handle_of(STORE_ARRAY, 16));
      issue_retire(1, handle_of(STORE_ARRAY, 18));
      tick(1 + gap);
      issue_store(gap % 2, address(8 + gap % 2, 22), t + 10'd7, 8'hFF, 64'h0);
      tick();
      issue_load(gap % 3, address(8 + gap % 2, 22), t + 10'd8, 8'hFF);
      issue_store(1 - gap % 2, address(9 - gap % 2, 22), t + 10'd7, 8'hFF, 64'h0);
      tick();
      issue_load(gap % 3, address(9 - gap % 2, 22), t + 10'd8, 8'hFF);
      tick(4);
    end
    next_case();
  endtask

  // sixteen entries of each array on one pair of counters saturate it; it stays at 15 while one is live and
  // clears once the array is empty
  task automatic case_filter_saturation(int set_base);
    logic [19:0] key;
    logic [9:0] t;
    int partial_value [20];
    int set_value [20];
    t = base_tag;
    set_head(t);
    key = {14'd777, 6'(set_base)};
    for (int k = 0; k < 20; k++) begin
      set_value[k] = (set_base + 3 * (k / 2)) % NUM_SETS;
      partial_value[k] = partial_like(key, set_value[k], k % 2);
    end
    for (int k = 0; k < 20; k++) begin
      issue_load(k % 3, address(set_value[k], partial_value[k]), t + 10'd10 + 10'(k), 8'h01);
      issue_store(k % 2, address((set_value[k] + 1) % NUM_SETS, partial_like(key, (set_value[k] + 1) % NUM_SETS, k % 2)),
                  t + 10'd50 + 10'(k), 8'h01, 64'(k));
      tick();
    end

    // free all but the last of each, then probe the saturated pair
    set_head(t + 10'd29);
    for (int k = 0; k < 19; k += NUM_RETIRES) begin
      for (int r = 0; r < NUM_RETIRES && k + r < 19; r++)
        issue_retire(r, model.st_handle[(now() - 20 - k / NUM_RETIRES + k + r) % RECORDS]);
      tick();
    end
    tick(30);
    for (int k = 0; k < 4; k++) begin
      issue_load(k % 3, address(60, partial_like(key, 60, k)), t + 10'd90, 8'h01);
      issue_store(k % 2, address(61, partial_like(key, 61, k)), t + 10'd5, 8'h01, 64'h0);
      tick();
    end
    drain_all(t + 10'd200);

    // the empty arrays read as clear until an entry of another pair arrives; the saturated pair must then
    // read zero
    set_head(t + 10'd100);
    issue_load(0, address(20, partial_apart(key, 20)), t + 10'd180, 8'h01);
    issue_store(0, address(21, partial_apart(key, 21)), t + 10'd181, 8'h01, 64'h0);
    tick(2);
    for (int k = 0; k < 4; k++) begin
      issue_load(k % 3, address(60, partial_like(key, 60, k)), t + 10'd190, 8'h01);
      tick();
      issue_store(k % 2, address(59, partial_like(key, 59, k)), t + 10'd105, 8'h01, 64'h0);
      tick();
    end
    next_case();
  endtask

  // a partial address whose two counters in the set both differ from those of the key
  function automatic int partial_apart(logic [19:0] key, int set);
    for (int p = 1; p < 16384; p++) begin
      logic [19:0] candidate;
      candidate = {14'(p), 6'(set)};
      if (hash0(candidate) != hash0(key) && hash1(candidate) != hash1(key)) return p;
    end
    return 0;
  endfunction

  // random traffic from a reset, once with the filters on and once off; the outputs other than the skips must
  // be the same
  logic [63:0] signature;
  bit signing;

  task automatic filter_phase(int cycles, logic disabled, output logic [63:0] phase_signature);
    reset_bank(3);
    rng = new(seed + 77);
    set_filter_disable(disabled);
    generator_head = 500;
    generator_next = 500;
    set_profile(1);
    signature = '0;
    signing = 1;
    repeat (cycles) begin
      random_cycle();
      drive.filter_disable = disabled;
      filter_off = disabled;
      tick();
    end
    tick(8);
    signing = 0;
    phase_signature = signature;
    set_filter_disable(1'b0);
  endtask

  task automatic test_filter();
    logic [63:0] first;
    logic [63:0] second;
    noise = 1;
    base_tag = 10'd300;
    set_head(base_tag);
    case_filter_clear();
    case_filter_saturation(0);
    case_filter_saturation(33);
    noise = 0;
    filter_phase(900, 1'b0, first);
    filter_phase(900, 1'b1, second);
    if (first != second) fail("outputs differ with the filters disabled");
    drain_all(tag_of(generator_next));
  endtask

  // R8: resets in mid-traffic with live entries, operations during a reset, and the old tags again. A reset
  // lasts two cycles or more, as every reset from the top does, because a single cycle leaves the filter
  // counters as they were.
  task automatic test_reset();
    int lengths [4] = '{3, 40, 2, 5};
    set_profile(seed % 4);
    generator_head = 100;
    generator_next = 100;
    foreach (lengths[n]) begin
      random_traffic(300);
      @(negedge clk);
      rst_n = 1'b0;
      for (int k = 0; k < lengths[n]; k++) begin
        // the bank must ignore its inputs while in reset
        random_cycle();
        tick();
      end
      rst_n = 1'b1;
      tick(2);
      generator_head = 100;
      generator_next = 100;
    end
    random_traffic(300);
    drain_all(tag_of(generator_next));
  endtask

  // every way of every set in both arrays: stores, loads forwarding from each, a load that finds the set full,
  // a retire handle for every store, and older stores once the head has passed one way of each set, which
  // must report the load in the other
  task automatic case_every_way(int round);
    logic [9:0] t;
    longint first;
    t = base_tag;
    set_head(t);
    // the upper address of each row takes a value and its complement over the two rounds
    for (int r = 0; r < NUM_ENTRIES; r++) begin
      issue_store(r % 2, address(r / 2, 5, upper_pattern(r, round)), t + 10'd2 + 10'(r % 2),
                  r % 2 ? 8'hF0 : 8'h0F, {32'(r), 32'(~r)} ^ (round ? 64'hA5A5_FFFF_5A5A_0000 : 64'h5A5A_0000_A5A5_FFFF));
      tick();
    end
    for (int r = 0; r < NUM_ENTRIES; r++) begin
      issue_load(r % 3, address(r / 2, 5, upper_pattern(r, round)), t + 10'd10 + 10'(r % 2 ^ round),
                 r % 2 ? 8'hF0 : 8'h0F);
      tick();
    end
    for (int s = 0; s < NUM_SETS; s++) begin
      issue_load(s % 3, address(s, 6), t + 10'd12, 8'h01);
      tick();
    end
    for (int e = 0; e < NUM_ENTRIES; e += NUM_RETIRES) begin
      for (int r = 0; r < NUM_RETIRES; r++) issue_retire(r, handle_of(STORE_ARRAY, e + r));
      tick();
    end
    set_head(t + 10'd11);
    while (model.busy(STORE_ARRAY) || model.count_state(LOAD_ARRAY, DRAINING) > 0) tick();
    first = now();
    for (int s = 0; s < NUM_SETS; s++) begin
      issue_store(s % 2, address(s, 5), t + 10'd4, 8'hFF, 64'h0);
      tick();
    end
    tick(2);
    for (int s = 0; s < NUM_SETS; s++)
      want_report(first + s, 1, t + 10'd11, "older store reports the load that the head left");
    issue_flush(t + 10'd4);
    next_case();
  endtask

  function automatic int upper_pattern(int row, int round);
    logic [21:0] value;
    value = 22'h2A_AAAA ^ 22'(row * 22'h1_3579);
    return int'(round ? ~value : value);
  endfunction

  // the tag of each row as the eviction reports it: the younger way of a full set is reported, in four rounds
  // that make each way the younger one with a tag and its complement
  task automatic case_entry_tags();
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < NUM_SETS; s++) begin
        logic [9:0] young;
        logic [9:0] probe;
        int younger_way;
        younger_way = round % 2;
        young = 10'h155 ^ 10'(s * 47);
        if (round >= 2) young = ~young;
        probe = young - 10'd200;
        set_head(probe);
        for (int way = 0; way < 2; way++) begin
          issue_load(way, address(s, 1 + way), way == younger_way ? young : young - 10'd1 - 10'(s % 7), 8'h01);
          issue_store(way, address((s + 32) % NUM_SETS, 1 + way), way == younger_way ? young : young - 10'd3, 8'h01,
                      64'h0);
          tick();
        end
        issue_load(2, address(s, 3), probe, 8'h01);
        tick();
        issue_store(1, address((s + 32) % NUM_SETS, 3), probe, 8'h01, 64'h0);
        tick(2);
        // free both arrays of the set again, once the store's report has left stage B
        issue_flush(probe + 10'd1);
        tick();
      end
      tick(4);
      while (model.busy(LOAD_ARRAY) || model.busy(STORE_ARRAY)) tick();
    end
    set_head(base_tag);
  endtask

  task automatic test_sweep();
    noise = 1;
    base_tag = 10'd600;
    set_head(base_tag);
    case_every_way(0);
    case_every_way(1);
    case_entry_tags();
  endtask

  // run control
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    period = 1.111;
    if ($value$plusargs("period_ns=%f", period)) begin
    end
    high_ps = $rtoi(period * 1000.0 + 0.5) / 2;
    low_ps = $rtoi(period * 1000.0 + 0.5) - high_ps;
    fork
      forever begin
        #(low_ps * 1ps);
        clk = 1'b1;
        #(high_ps * 1ps);
        clk = 1'b0;
      end
    join_none

    test_name = "workload";
    seed = 1;
    bank_number = 5;
    errors = 0;
    finished = 0;
    cycle = 0;
    armed = 0;
    skip = 0;
    low_last = 0;
    high_count = 0;
    recent_viol = 0;
    recent_viol_tag = '0;
    judged = 0;
    head_value = '0;
    filter_off = 1'b0;
    noise = 0;
    signature = '0;
    signing = 0;
    base_tag = '0;
    core_start = 0;
    generator_head = 0;
    generator_next = 0;
    profile = 0;
    issue_percent = 0;
    flush_percent = 0;
    bank_percent = 0;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("bank=%d", bank_number)) begin
    end
    bank_id = 3'(bank_number);
    rng = new(seed);
    junk_rng = new(seed + 5000);
    model = new(bank_number);
    drive = '0;
    idle_inputs();

    // reset from time zero
    tick(8);
    rst_n = 1'b1;
    tick(2);

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "directed": test_directed();
      "flush": test_flush();
      "filter": test_filter();
      "reset": test_reset();
      "sweep": test_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    tick(8);
    finished = 1;
    $display("test %s seed %0d bank %0d: %0d cycles, %0d judged, %0d loads and %0d stores taken, %0d forwards, %0d full and %0d two-store replays, %0d reports, %0d skips, %0d ignored handles",
             test_name, seed, bank_number, cycle, judged, model.loads_taken, model.stores_taken, model.forwards,
             model.replays_full, model.replays_two, model.violations, model.skips, model.ignored);
    if (judged == 0) fail("no cycle was judged");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $display("ERROR: watchdog expired in test %s", test_name);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // stop early once the errors pile up
  always @(posedge clk) begin
    if (errors > 20 && !finished) begin
      finished = 1;
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  end

endmodule
