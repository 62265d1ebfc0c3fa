package lsq_bank_model_pkg;

  import lsq_tb_pkg::*;

  localparam int SLOTS = 16;
  localparam int RECORDS = 1024;

  // output cycles counted from the cycle in which an operation is at the pins
  localparam int EVENT_DELAY = 2;
  localparam int VERDICT_DELAY = 3;
  localparam int FORWARD_DELAY = 4;

  typedef struct packed {
    logic [NUM_LOADS-1:0] ld_valid;
    logic [NUM_LOADS-1:0][47:0] ld_addr;
    logic [NUM_LOADS-1:0][9:0] ld_tag;
    logic [NUM_LOADS-1:0][7:0] ld_mask;
    logic [NUM_STORES-1:0] st_valid;
    logic [NUM_STORES-1:0][47:0] st_addr;
    logic [NUM_STORES-1:0][9:0] st_tag;
    logic [NUM_STORES-1:0][7:0] st_mask;
    logic [NUM_STORES-1:0][63:0] st_data;
    logic [9:0] head;
    logic flush_valid;
    logic [9:0] flush_tag;
    logic [NUM_RETIRES-1:0] ret_valid;
    logic [NUM_RETIRES-1:0][15:0] ret_handle;
    logic filter_disable;
  } bank_in_t;

  typedef struct packed {
    logic [NUM_LOADS-1:0] ldv_port;
    logic [2:0] ldv_status;
    logic [15:0] ldv_handle;
    logic [NUM_STORES-1:0] stv_port;
    logic [2:0] stv_status;
    logic [15:0] stv_handle;
    logic [NUM_LOADS-1:0] fwd_port;
    logic [63:0] fwd_data;
    logic [7:0] fwd_bytes;
    logic viol_valid;
    logic [9:0] viol_tag;
    logic [1:0] ev_filter_skip;
    logic [2:0] ev_retire_ignored;
  } bank_out_t;

  typedef struct {
    longint due;
    logic [9:0] tag;
  } bank_report_t;

  // one bank, stepped once for every cycle whose inputs it takes
  class lsq_bank_model;

    int bank;

    logic [1:0] state [2][NUM_ENTRIES];
    logic [9:0] tag [2][NUM_ENTRIES];
    logic [13:0] partial [2][NUM_ENTRIES];
    logic [7:0] mask [2][NUM_ENTRIES];
    logic [21:0] upper [NUM_ENTRIES];
    logic [63:0] data [NUM_ENTRIES];
    logic [3:0] counter [2][BLOOM_COUNTERS];
    int cancelled;

    // sets held for the operation at the head, all of one array for one tag
    bit held [2][NUM_SETS];
    logic [9:0] held_tag [2];

    bank_report_t reports [$];
    bank_out_t expected [SLOTS];

    // contract breaches of the stimulus, reported by the bench
    string complaint;

    // outcomes by input cycle, for the directed cases
    bit ld_seen [RECORDS];
    logic [2:0] ld_status [RECORDS];
    logic [15:0] ld_handle [RECORDS];
    logic [7:0] ld_bytes [RECORDS];
    bit st_seen [RECORDS];
    logic [2:0] st_status [RECORDS];
    logic [15:0] st_handle [RECORDS];
    bit report_seen [RECORDS];
    logic [9:0] report_tag [RECORDS];

    // totals
    longint unsigned loads_taken;
    longint unsigned stores_taken;
    longint unsigned forwards;
    longint unsigned replays_full;
    longint unsigned replays_two;
    longint unsigned violations;
    longint unsigned skips;
    longint unsigned ignored;

    function new(int bank_number);
      bank = bank_number;
      loads_taken = 0;
      stores_taken = 0;
      forwards = 0;
      replays_full = 0;
      replays_two = 0;
      violations = 0;
      skips = 0;
      ignored = 0;
      complaint = "";
      clear();
      for (int n = 0; n < RECORDS; n++) forget(n);
    endfunction

    function void forget(longint cycle);
      int n;
      n = int'(cycle % RECORDS);
      ld_seen[n] = 0;
      ld_status[n] = '0;
      ld_handle[n] = '0;
      ld_bytes[n] = '0;
      st_seen[n] = 0;
      st_status[n] = '0;
      st_handle[n] = '0;
      report_seen[n] = 0;
      report_tag[n] = '0;
    endfunction

    // reset
    function void clear();
      for (int a = 0; a < 2; a++) begin
        for (int e = 0; e < NUM_ENTRIES; e++) begin
          state[a][e] = FREE;
          tag[a][e] = '0;
          partial[a][e] = '0;
          mask[a][e] = '0;
        end
        for (int k = 0; k < BLOOM_COUNTERS; k++) counter[a][k] = '0;
      end
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        upper[e] = '0;
        data[e] = '0;
      end
      cancelled = -1;
      for (int a = 0; a < 2; a++) begin
        for (int s = 0; s < NUM_SETS; s++) held[a][s] = 0;
        held_tag[a] = '0;
      end
      reports.delete();
      for (int s = 0; s < SLOTS; s++) expected[s] = '0;
    endfunction

    function bank_out_t expected_at(longint cycle);
      return expected[cycle % SLOTS];
    endfunction

    function void output_done(longint cycle);
      if (expected[cycle % SLOTS].viol_valid) violations++;
      expected[cycle % SLOTS] = '0;
    endfunction

    function int free_way(int array, int set);
      for (int way = 0; way < 2; way++) begin
        if (state[array][2 * set + way] == FREE) return way;
      end
      return -1;
    endfunction

    function bit busy(int array);
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if (state[array][e] != FREE) return 1;
      end
      return 0;
    endfunction

    function int count_state(int array, logic [1:0] wanted);
      int total;
      total = 0;
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if (state[array][e] == wanted) total++;
      end
      return total;
    endfunction

    function bit filter_miss(int array, logic [19:0] key);
      return counter[array][hash0(key)] == 0 || counter[array][hash1(key)] == 0;
    endfunction

    function void filter_add(int array, logic [19:0] key);
      int index [2];
      index[0] = hash0(key);
      index[1] = hash1(key);
      foreach (index[h]) begin
        if (counter[array][index[h]] != 4'd15) counter[array][index[h]]++;
      end
    endfunction

    function void filter_remove(int array, logic [19:0] key);
      int index [2];
      index[0] = hash0(key);
      index[1] = hash1(key);
      foreach (index[h]) begin
        if (counter[array][index[h]] != 4'd15 && counter[array][index[h]] != 4'd0) counter[array][index[h]]--;
      end
    endfunction

    // the younger of two live entries that are both younger than the operation at the head
    function bit eviction(int array, int set, logic [9:0] own_tag, output logic [9:0] victim);
      int e0;
      int e1;
      e0 = 2 * set;
      e1 = 2 * set + 1;
      victim = '0;
      if (state[array][e0] == LIVE && state[array][e1] == LIVE && is_younger(tag[array][e0], own_tag) &&
          is_younger(tag[array][e1], own_tag)) begin
        victim = is_younger(tag[array][e1], tag[array][e0]) ? tag[array][e1] : tag[array][e0];
        return 1;
      end
      return 0;
    endfunction

    // a free way that a hold keeps from an operation of another tag
    function int way_for(int array, int set, logic [9:0] own_tag);
      if (held[array][set] && held_tag[array] != own_tag) return -1;
      return free_way(array, set);
    endfunction

    function bit holding(int array);
      for (int s = 0; s < NUM_SETS; s++) begin
        if (held[array][s]) return 1;
      end
      return 0;
    endfunction

    // the head finds no free way and the flush of its cycle does not cover it, so the set is held for it from
    // the next cycle
    function bit starts_hold(int array, int set, logic [9:0] own_tag, bank_in_t in);
      return own_tag == in.head && free_way(array, set) < 0 && !(in.flush_valid && covers(own_tag, in.flush_tag));
    endfunction

    function void hold(int array, int set, logic [9:0] own_tag);
      held[array][set] = 1;
      held_tag[array] = own_tag;
    endfunction

    function void release_holds(int array);
      for (int s = 0; s < NUM_SETS; s++) held[array][s] = 0;
    endfunction

    function void add_report(longint due, logic [9:0] report);
      bank_report_t item;
      item.due = due;
      item.tag = report;
      reports.push_back(item);
    endfunction

    // the inputs at the pins in cycle t
    function void step(longint t, bank_in_t in);
      int ld_port;
      int st_port;
      int ld_set;
      int st_set;
      int ld_way;
      int st_way;
      bit retired [NUM_ENTRIES];
      logic [1:0] next_state [2][NUM_ENTRIES];
      int fresh_cancel;
      int record;
      bank_out_t out_event;
      bank_out_t out_verdict;
      bank_out_t out_forward;

      record = int'(t % RECORDS);
      forget(t);
      out_event = expected[(t + EVENT_DELAY) % SLOTS];
      out_verdict = expected[(t + VERDICT_DELAY) % SLOTS];
      out_forward = expected[(t + FORWARD_DELAY) % SLOTS];
      fresh_cancel = -1;
      ld_way = -1;
      st_way = -1;
      ld_set = 0;
      st_set = 0;

      // the operations of this bank
      ld_port = -1;
      st_port = -1;
      for (int p = 0; p < NUM_LOADS; p++) begin
        if (in.ld_valid[p] && bank_of(in.ld_addr[p]) == bank) begin
          if (ld_port >= 0) complaint = $sformatf("cycle %0d: two loads for bank %0d", t, bank);
          ld_port = p;
        end
      end
      for (int p = 0; p < NUM_STORES; p++) begin
        if (in.st_valid[p] && bank_of(in.st_addr[p]) == bank) begin
          if (st_port >= 0) complaint = $sformatf("cycle %0d: two stores for bank %0d", t, bank);
          st_port = p;
        end
      end
      if (ld_port >= 0) ld_set = set_of(in.ld_addr[ld_port]);
      if (st_port >= 0) st_set = set_of(in.st_addr[st_port]);
      if (ld_port >= 0 && st_port >= 0 && ld_set == st_set)
        complaint = $sformatf("cycle %0d: a load and a store for set %0d of bank %0d", t, ld_set, bank);

      // every hold of an array ends in the first cycle whose head is not its tag or whose flush covers it
      for (int a = 0; a < 2; a++) begin
        if (holding(a) && (in.head != held_tag[a] || (in.flush_valid && covers(held_tag[a], in.flush_tag))))
          release_holds(a);
      end

      for (int e = 0; e < NUM_ENTRIES; e++) begin
        retired[e] = 0;
        next_state[LOAD_ARRAY][e] = state[LOAD_ARRAY][e];
        next_state[STORE_ARRAY][e] = state[STORE_ARRAY][e];
      end

      // retire handles of this bank, judged on S(c)
      for (int r = 0; r < NUM_RETIRES; r++) begin
        if (in.ret_valid[r]) begin
          logic [15:0] handle;
          handle = in.ret_handle[r];
          if (handle[15:11] != 0) complaint = $sformatf("cycle %0d: retire handle 0x%04h reaches a bank", t, handle);
          if (handle[10:8] == bank) begin
            if (handle[7] && state[STORE_ARRAY][handle[6:0]] == LIVE) retired[handle[6:0]] = 1;
            else out_event.ev_retire_ignored++;
          end
        end
      end
      ignored += out_event.ev_retire_ignored;

      // load
      if (ld_port >= 0) begin
        logic [2:0] status;
        logic [15:0] handle;
        logic [7:0] bytes;
        logic [63:0] forwarded;
        logic [19:0] key;
        logic [47:0] addr;
        addr = in.ld_addr[ld_port];
        status = ACCEPT;
        handle = '0;
        bytes = '0;
        forwarded = '0;
        key = {partial_of(addr), ld_set[5:0]};
        if (!in.filter_disable && filter_miss(STORE_ARRAY, key)) out_event.ev_filter_skip++;
        ld_way = way_for(LOAD_ARRAY, ld_set, in.ld_tag[ld_port]);
        if (ld_way < 0) begin
          logic [9:0] victim;
          status = REPLAY_FULL;
          replays_full++;
          if (starts_hold(LOAD_ARRAY, ld_set, in.ld_tag[ld_port], in)) hold(LOAD_ARRAY, ld_set, in.ld_tag[ld_port]);
          if (in.ld_tag[ld_port] == in.head && eviction(LOAD_ARRAY, ld_set, in.ld_tag[ld_port], victim))
            add_report(t + VERDICT_DELAY, victim);
        end else begin
          int supplier [8];
          int first_supplier;
          bit two;
          first_supplier = -1;
          two = 0;
          for (int b = 0; b < 8; b++) begin
            supplier[b] = -1;
            if (in.ld_mask[ld_port][b]) begin
              for (int way = 0; way < 2; way++) begin
                int e;
                e = 2 * ld_set + way;
                if (state[STORE_ARRAY][e] == LIVE && !retired[e] &&
                    !(in.flush_valid && covers(tag[STORE_ARRAY][e], in.flush_tag)) &&
                    partial[STORE_ARRAY][e] == partial_of(addr) && upper[e] == upper_of(addr) &&
                    is_older(tag[STORE_ARRAY][e], in.ld_tag[ld_port]) && mask[STORE_ARRAY][e][b]) begin
                  if (supplier[b] < 0 || is_younger(tag[STORE_ARRAY][e], tag[STORE_ARRAY][2 * ld_set + supplier[b]]))
                    supplier[b] = way;
                end
              end
              if (supplier[b] >= 0) begin
                if (first_supplier < 0) first_supplier = supplier[b];
                else if (first_supplier != supplier[b]) two = 1;
              end
            end
          end
          if (two) begin
            status = REPLAY_TWO;
            replays_two++;
            fresh_cancel = 2 * ld_set + ld_way;
          end else begin
            if (first_supplier >= 0) begin
              status = FORWARD;
              forwards++;
              for (int b = 0; b < 8; b++) begin
                if (supplier[b] >= 0) begin
                  bytes[b] = 1'b1;
                  forwarded[8 * b +: 8] = data[2 * ld_set + first_supplier][8 * b +: 8];
                end
              end
            end
            handle = make_handle(bank, LOAD_ARRAY, 2 * ld_set + ld_way);
            loads_taken++;
          end
        end
        out_verdict.ldv_port[ld_port] = 1'b1;
        out_verdict.ldv_status = status;
        out_verdict.ldv_handle = handle;
        if (status == FORWARD) begin
          out_forward.fwd_port[ld_port] = 1'b1;
          out_forward.fwd_data = forwarded;
          out_forward.fwd_bytes = bytes;
        end
        ld_seen[record] = 1;
        ld_status[record] = status;
        ld_handle[record] = handle;
        ld_bytes[record] = bytes;
      end

      // store
      if (st_port >= 0) begin
        logic [2:0] status;
        logic [15:0] handle;
        logic [19:0] key;
        logic [47:0] addr;
        addr = in.st_addr[st_port];
        status = ACCEPT;
        handle = '0;
        key = {partial_of(addr), st_set[5:0]};
        if (!in.filter_disable && filter_miss(LOAD_ARRAY, key)) out_event.ev_filter_skip++;
        st_way = way_for(STORE_ARRAY, st_set, in.st_tag[st_port]);
        if (st_way < 0) begin
          logic [9:0] victim;
          status = REPLAY_FULL;
          replays_full++;
          if (starts_hold(STORE_ARRAY, st_set, in.st_tag[st_port], in)) hold(STORE_ARRAY, st_set, in.st_tag[st_port]);
          if (in.st_tag[st_port] == in.head && eviction(STORE_ARRAY, st_set, in.st_tag[st_port], victim))
            add_report(t + VERDICT_DELAY, victim);
        end else begin
          int victim;
          victim = -1;
          for (int way = 0; way < 2; way++) begin
            int e;
            e = 2 * st_set + way;
            if (state[LOAD_ARRAY][e] == LIVE && !is_older(tag[LOAD_ARRAY][e], in.head) &&
                !(in.flush_valid && covers(tag[LOAD_ARRAY][e], in.flush_tag)) && e != cancelled &&
                partial[LOAD_ARRAY][e] == partial_of(addr) && (mask[LOAD_ARRAY][e] & in.st_mask[st_port]) != 0 &&
                is_older(in.st_tag[st_port], tag[LOAD_ARRAY][e])) begin
              if (victim < 0 || is_older(tag[LOAD_ARRAY][e], tag[LOAD_ARRAY][2 * st_set + victim])) victim = way;
            end
          end
          if (victim >= 0) add_report(t + VERDICT_DELAY, tag[LOAD_ARRAY][2 * st_set + victim]);
          handle = make_handle(bank, STORE_ARRAY, 2 * st_set + st_way);
          stores_taken++;
        end
        out_verdict.stv_port[st_port] = 1'b1;
        out_verdict.stv_status = status;
        out_verdict.stv_handle = handle;
        st_seen[record] = 1;
        st_status[record] = status;
        st_handle[record] = handle;
      end

      skips += out_event.ev_filter_skip;
      expected[(t + EVENT_DELAY) % SLOTS] = out_event;
      expected[(t + VERDICT_DELAY) % SLOTS] = out_verdict;
      expected[(t + FORWARD_DELAY) % SLOTS] = out_forward;

      // S(c+1), steps 2 to 5 on the entries live in S(c)
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if (state[LOAD_ARRAY][e] == LIVE) begin
          if (is_older(tag[LOAD_ARRAY][e], in.head)) next_state[LOAD_ARRAY][e] = DRAINING;
          if (in.flush_valid && covers(tag[LOAD_ARRAY][e], in.flush_tag)) next_state[LOAD_ARRAY][e] = DRAINING;
          if (e == cancelled) next_state[LOAD_ARRAY][e] = DRAINING;
        end
        if (state[STORE_ARRAY][e] == LIVE) begin
          if (retired[e]) next_state[STORE_ARRAY][e] = DRAINING;
          if (in.flush_valid && covers(tag[STORE_ARRAY][e], in.flush_tag)) next_state[STORE_ARRAY][e] = DRAINING;
        end
      end

      // step 6 and the filter clear
      for (int a = 0; a < 2; a++) begin
        bit freed;
        freed = 0;
        for (int e = 0; e < NUM_ENTRIES && !freed; e++) begin
          if (state[a][e] == DRAINING) begin
            freed = 1;
            next_state[a][e] = FREE;
            filter_remove(a, {partial[a][e], e[6:1]});
          end
        end
        if (!busy(a)) begin
          for (int k = 0; k < BLOOM_COUNTERS; k++) counter[a][k] = '0;
        end
      end

      // step 1
      if (ld_way >= 0) begin
        int e;
        e = 2 * ld_set + ld_way;
        next_state[LOAD_ARRAY][e] = (in.flush_valid && covers(in.ld_tag[ld_port], in.flush_tag)) ? DRAINING : LIVE;
        tag[LOAD_ARRAY][e] = in.ld_tag[ld_port];
        partial[LOAD_ARRAY][e] = partial_of(in.ld_addr[ld_port]);
        mask[LOAD_ARRAY][e] = in.ld_mask[ld_port];
        filter_add(LOAD_ARRAY, {partial_of(in.ld_addr[ld_port]), ld_set[5:0]});
      end
      if (st_way >= 0) begin
        int e;
        e = 2 * st_set + st_way;
        next_state[STORE_ARRAY][e] = (in.flush_valid && covers(in.st_tag[st_port], in.flush_tag)) ? DRAINING : LIVE;
        tag[STORE_ARRAY][e] = in.st_tag[st_port];
        partial[STORE_ARRAY][e] = partial_of(in.st_addr[st_port]);
        mask[STORE_ARRAY][e] = in.st_mask[st_port];
        upper[e] = upper_of(in.st_addr[st_port]);
        data[e] = in.st_data[st_port];
        filter_add(STORE_ARRAY, {partial_of(in.st_addr[st_port]), st_set[5:0]});
      end

      for (int a = 0; a < 2; a++) begin
        for (int e = 0; e < NUM_ENTRIES; e++) state[a][e] = next_state[a][e];
      end
      cancelled = fresh_cancel;

      // the flush drops the reports of this cycle and the last, which are still inside the bank
      if (in.flush_valid) begin
        for (int n = reports.size() - 1; n >= 0; n--) begin
          if (reports[n].due >= t + VERDICT_DELAY - 1 && covers(reports[n].tag, in.flush_tag)) reports.delete(n);
        end
      end

      // the oldest report of the last cycle leaves the bank
      begin
        int chosen;
        longint due;
        due = t + VERDICT_DELAY - 1;
        chosen = -1;
        for (int n = 0; n < reports.size(); n++) begin
          if (reports[n].due == due && (chosen < 0 || is_older(reports[n].tag, reports[chosen].tag))) chosen = n;
        end
        if (chosen >= 0) begin
          expected[due % SLOTS].viol_valid = 1'b1;
          expected[due % SLOTS].viol_tag = reports[chosen].tag;
          report_seen[(t - 1) % RECORDS] = 1;
          report_tag[(t - 1) % RECORDS] = reports[chosen].tag;
        end
        for (int n = reports.size() - 1; n >= 0; n--) begin
          if (reports[n].due <= due) reports.delete(n);
        end
      end
    endfunction

  endclass

endpackage
