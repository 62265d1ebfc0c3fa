package lsq_ref_model_pkg;

  import lsq_tb_pkg::*;

  localparam int HISTORY = 1024;
  localparam int OUTPUT_SLOTS = 16;

  // filter modes seen by an operation
  localparam int FILTER_ENABLED = 0;
  localparam int FILTER_DISABLED = 1;
  localparam int FILTER_UNKNOWN = 2;

  // CTRL.count_freeze in a count cycle
  localparam int COUNT_RUNNING = 0;
  localparam int COUNT_FROZEN = 1;
  localparam int COUNT_UNKNOWN = 2;

  // register values of metal revision 0x01
  localparam logic [31:0] ID_VALUE = 32'h4C53_0101;
  localparam logic [31:0] CTRL_MASK = 32'h0000_0003;

  // count cycle of each event, after the issue cycle of its operation or handle
  localparam int LOAD_COUNT_DELAY = LOAD_LATENCY + 1;
  localparam int STORE_COUNT_DELAY = STORE_LATENCY + 1;
  localparam int BANK_EVENT_COUNT_DELAY = 5;
  localparam int MALFORMED_COUNT_DELAY = 3;

  typedef struct {
    longint due;
    longint source_cycle;
    logic [9:0] tag;
    bit from_store;
    int source_port;
  } report_t;

  class lsq_ref_model;

    // entries by bank, array and index 2 * set + way
    logic [1:0] state [NUM_BANKS][2][NUM_ENTRIES];
    logic [9:0] tag [NUM_BANKS][2][NUM_ENTRIES];
    logic [13:0] partial [NUM_BANKS][2][NUM_ENTRIES];
    logic [7:0] mask [NUM_BANKS][2][NUM_ENTRIES];
    logic [21:0] upper [NUM_BANKS][NUM_ENTRIES];
    logic [63:0] data [NUM_BANKS][NUM_ENTRIES];
    logic [3:0] counter [NUM_BANKS][2][BLOOM_COUNTERS];

    // loads of the last cycle that got REPLAY_TWO
    int cancel_bank [$];
    int cancel_entry [$];

    report_t reports [$];

    // sets held for the head's tag, by bank and array; every held set of an array shares one tag
    bit hold_set [NUM_BANKS][2][NUM_SETS];
    logic [9:0] hold_tag [NUM_BANKS][2];

    // hold statistics for the run summaries
    longint held_beside_free;
    longint hold_starts;
    longint hold_starts_without_eviction;
    int most_held_sets;

    core_out_t expected [OUTPUT_SLOTS];
    longint viol_source [OUTPUT_SLOTS];
    bit viol_from_store [OUTPUT_SLOTS];
    int viol_port [OUTPUT_SLOTS];

    // results by issue cycle, for directed checks
    logic [NUM_LOADS-1:0] ld_taken [HISTORY];
    logic [2:0] ld_status [HISTORY][NUM_LOADS];
    logic [15:0] ld_handle [HISTORY][NUM_LOADS];
    logic [7:0] ld_bytes [HISTORY][NUM_LOADS];
    logic [2:0] st_status [HISTORY][NUM_STORES];
    logic [15:0] st_handle [HISTORY][NUM_STORES];
    logic [9:0] viol_history [HISTORY];
    bit viol_history_valid [HISTORY];

    // Performance counters, with a low and a high bound while CTRL is not known. count_* takes an
    // event in its issue cycle and gives it back if a freeze drops it, for the directed checks.
    // value_* follows the register itself, cycle by cycle.
    longint unsigned count_low [NUM_COUNTERS];
    longint unsigned count_high [NUM_COUNTERS];
    longint unsigned value_low [NUM_COUNTERS];
    longint unsigned value_high [NUM_COUNTERS];
    longint unsigned pending_low [OUTPUT_SLOTS][NUM_COUNTERS];
    longint unsigned pending_high [OUTPUT_SLOTS][NUM_COUNTERS];
    longint unsigned frozen_out [NUM_COUNTERS];
    longint last_change [NUM_COUNTERS];
    longint unsigned history_low [HISTORY][NUM_COUNTERS];
    longint unsigned history_high [HISTORY][NUM_COUNTERS];
    longint last_reset_cycle;

    function new();
      last_reset_cycle = 0;
      held_beside_free = 0;
      hold_starts = 0;
      hold_starts_without_eviction = 0;
      most_held_sets = 0;
      clear();
      for (int n = 0; n < NUM_COUNTERS; n++) begin
        frozen_out[n] = 0;
        last_change[n] = 0;
      end
      for (int c = 0; c < HISTORY; c++) begin
        ld_taken[c] = '0;
        viol_history[c] = '0;
        viol_history_valid[c] = 0;
        for (int p = 0; p < NUM_LOADS; p++) begin
          ld_status[c][p] = '0;
          ld_handle[c][p] = '0;
          ld_bytes[c][p] = '0;
        end
        for (int p = 0; p < NUM_STORES; p++) begin
          st_status[c][p] = '0;
          st_handle[c][p] = '0;
        end
        for (int n = 0; n < NUM_COUNTERS; n++) begin
          history_low[c][n] = 0;
          history_high[c][n] = 0;
        end
      end
    endfunction

    // core reset
    function void clear();
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int a = 0; a < 2; a++) begin
          for (int e = 0; e < NUM_ENTRIES; e++) begin
            state[b][a][e] = FREE;
            tag[b][a][e] = '0;
            partial[b][a][e] = '0;
            mask[b][a][e] = '0;
          end
          for (int k = 0; k < BLOOM_COUNTERS; k++) counter[b][a][k] = '0;
        end
        for (int e = 0; e < NUM_ENTRIES; e++) begin
          upper[b][e] = '0;
          data[b][e] = '0;
        end
      end
      cancel_bank.delete();
      cancel_entry.delete();
      reports.delete();
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int a = 0; a < 2; a++) begin
          for (int s = 0; s < NUM_SETS; s++) hold_set[b][a][s] = 0;
          hold_tag[b][a] = '0;
        end
      end
      for (int s = 0; s < OUTPUT_SLOTS; s++) begin
        expected[s] = '0;
        viol_source[s] = -1;
        viol_from_store[s] = 0;
        viol_port[s] = 0;
      end
      for (int n = 0; n < NUM_COUNTERS; n++) begin
        count_low[n] = 0;
        count_high[n] = 0;
        value_low[n] = 0;
        value_high[n] = 0;
        for (int s = 0; s < OUTPUT_SLOTS; s++) begin
          pending_low[s][n] = 0;
          pending_high[s][n] = 0;
        end
      end
    endfunction

    function void reset_at(longint cycle);
      clear();
      last_reset_cycle = cycle;
      for (int n = 0; n < NUM_COUNTERS; n++) last_change[n] = cycle;
      record_counters(cycle);
    endfunction

    // a cycle whose inputs the block does not take, just after a core reset
    function void not_taken(longint cycle);
      ld_taken[cycle % HISTORY] = '0;
    endfunction

    function core_out_t expected_at(longint cycle);
      return expected[cycle % OUTPUT_SLOTS];
    endfunction

    // called once the outputs of a cycle have been compared
    function void output_done(longint cycle);
      int slot;
      slot = int'(cycle % OUTPUT_SLOTS);
      if (expected[slot].viol_valid) add_count(CNT_VIOLATIONS, FILTER_ENABLED, 1, cycle + 1);
      viol_history[cycle % HISTORY] = expected[slot].viol_tag;
      viol_history_valid[cycle % HISTORY] = expected[slot].viol_valid;
      expected[slot] = '0;
      viol_source[slot] = -1;
      viol_from_store[slot] = 0;
    endfunction

    // the counters at the edge that ends a cycle, which drops the events of a frozen cycle
    function void count_cycle(longint cycle, int freeze_mode);
      int slot;
      slot = int'(cycle % OUTPUT_SLOTS);
      for (int n = 0; n < NUM_COUNTERS; n++) begin
        case (freeze_mode)
          COUNT_RUNNING: begin
            value_low[n] += pending_low[slot][n];
            value_high[n] += pending_high[slot][n];
          end
          COUNT_FROZEN: begin
            count_low[n] -= pending_low[slot][n];
            count_high[n] -= pending_high[slot][n];
            frozen_out[n] += pending_high[slot][n];
          end
          default: begin
            count_low[n] -= pending_low[slot][n];
            value_high[n] += pending_high[slot][n];
          end
        endcase
        if (freeze_mode != COUNT_FROZEN && pending_high[slot][n] != 0) last_change[n] = cycle;
        pending_low[slot][n] = 0;
        pending_high[slot][n] = 0;
      end
    endfunction

    function void record_counters(longint cycle);
      for (int n = 0; n < NUM_COUNTERS; n++) begin
        history_low[cycle % HISTORY][n] = value_low[n];
        history_high[cycle % HISTORY][n] = value_high[n];
      end
    endfunction

    // After a CTRL write in flight the model may only know a range. A read of a counter that held
    // still through the read's window gives its value, and both views take it.
    function void settle(int n, longint unsigned value, longint first);
      if (last_change[n] >= first || value < value_low[n] || value > value_high[n]) return;
      count_low[n] += value - value_low[n];
      count_high[n] -= value_high[n] - value;
      value_low[n] = value;
      value_high[n] = value;
    endfunction

    // range of values that a read of counter n may return when its window spans the given cycles
    function void counter_range(int n, longint first, longint last, output longint unsigned low,
                                output longint unsigned high);
      low = history_low[last % HISTORY][n];
      high = history_high[last % HISTORY][n];
      for (longint c = first; c <= last; c++) begin
        if (c >= 0) begin
          if (history_low[c % HISTORY][n] < low) low = history_low[c % HISTORY][n];
          if (history_high[c % HISTORY][n] > high) high = history_high[c % HISTORY][n];
        end
      end
      if (first <= last_reset_cycle) low = 0;
    endfunction

    function bit beats(logic [9:0] tag_x, int order_x, logic [9:0] tag_y, int order_y);
      return is_older(tag_x, tag_y) || (tag_x == tag_y && order_x < order_y);
    endfunction

    function int free_way(int bank, int array, int set);
      for (int way = 0; way < 2; way++) begin
        if (state[bank][array][2 * set + way] == FREE) return way;
      end
      return -1;
    endfunction

    function bit array_busy(int bank, int array);
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if (state[bank][array][e] != FREE) return 1;
      end
      return 0;
    endfunction

    function int count_state(int bank, int array, logic [1:0] wanted);
      int total;
      total = 0;
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if (state[bank][array][e] == wanted) total++;
      end
      return total;
    endfunction

    function bit filter_miss(int bank, int array, logic [19:0] key);
      return counter[bank][array][hash0(key)] == 0 || counter[bank][array][hash1(key)] == 0;
    endfunction

    function void filter_add(int bank, int array, logic [19:0] key);
      int index [2];
      index[0] = hash0(key);
      index[1] = hash1(key);
      foreach (index[h]) begin
        if (counter[bank][array][index[h]] != 4'd15) counter[bank][array][index[h]]++;
      end
    endfunction

    function void filter_remove(int bank, int array, logic [19:0] key);
      int index [2];
      index[0] = hash0(key);
      index[1] = hash1(key);
      foreach (index[h]) begin
        if (counter[bank][array][index[h]] != 4'd15 && counter[bank][array][index[h]] != 4'd0)
          counter[bank][array][index[h]]--;
      end
    endfunction

    function void add_count(int n, int filter_mode, int amount, longint due);
      int slot;
      slot = int'(due % OUTPUT_SLOTS);
      if (filter_mode == FILTER_ENABLED) begin
        count_low[n] += amount;
        pending_low[slot][n] += amount;
      end
      if (filter_mode != FILTER_DISABLED) begin
        count_high[n] += amount;
        pending_high[slot][n] += amount;
      end
    endfunction

    function void add_report(longint due, longint source, logic [9:0] report, bit from_store, int port);
      report_t item;
      item.due = due;
      item.source_cycle = source;
      item.tag = report;
      item.from_store = from_store;
      item.source_port = port;
      reports.push_back(item);
    endfunction

    // one issue cycle: the inputs sampled at the edge that ends cycle c
    function void step(longint c, core_in_t in, int filter_mode);
      int ld_bank [NUM_LOADS];
      int ld_set [NUM_LOADS];
      int st_bank [NUM_STORES];
      int st_set [NUM_STORES];
      bit ld_go [NUM_LOADS];
      bit st_go [NUM_STORES];
      int ld_way [NUM_LOADS];
      int st_way [NUM_STORES];
      bit retired [NUM_BANKS][NUM_ENTRIES];
      logic [1:0] next_state [NUM_BANKS][2][NUM_ENTRIES];
      bit fresh_cancel [NUM_BANKS][NUM_ENTRIES];
      bit held [NUM_BANKS][2][NUM_SETS];
      logic [9:0] held_tag [NUM_BANKS][2];
      int slot_load;
      int slot_store;
      int history_slot;
      core_out_t out_load;
      core_out_t out_store;

      slot_load = int'((c + LOAD_LATENCY) % OUTPUT_SLOTS);
      slot_store = int'((c + STORE_LATENCY) % OUTPUT_SLOTS);
      history_slot = int'(c % HISTORY);
      out_load = expected[slot_load];
      out_store = expected[slot_store];
      ld_taken[history_slot] = in.ld_valid;
      for (int p = 0; p < NUM_LOADS; p++) begin
        ld_status[history_slot][p] = '0;
        ld_handle[history_slot][p] = '0;
        ld_bytes[history_slot][p] = '0;
      end
      for (int p = 0; p < NUM_STORES; p++) begin
        st_status[history_slot][p] = '0;
        st_handle[history_slot][p] = '0;
      end

      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int e = 0; e < NUM_ENTRIES; e++) begin
          retired[b][e] = 0;
          fresh_cancel[b][e] = 0;
          next_state[b][LOAD_ARRAY][e] = state[b][LOAD_ARRAY][e];
          next_state[b][STORE_ARRAY][e] = state[b][STORE_ARRAY][e];
        end
      end

      // holds that stand for this cycle: the head is still the holding tag and no flush covers it
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int a = 0; a < 2; a++) begin
          bit standing;
          standing = hold_tag[b][a] == in.head && !(in.flush_valid && covers(hold_tag[b][a], in.flush_tag));
          for (int s = 0; s < NUM_SETS; s++) begin
            held[b][a][s] = hold_set[b][a][s] && standing;
            hold_set[b][a][s] = held[b][a][s];
          end
          held_tag[b][a] = hold_tag[b][a];
        end
      end

      for (int i = 0; i < NUM_LOADS; i++) begin
        ld_bank[i] = bank_of(in.ld_addr[i]);
        ld_set[i] = set_of(in.ld_addr[i]);
      end
      for (int k = 0; k < NUM_STORES; k++) begin
        st_bank[k] = bank_of(in.st_addr[k]);
        st_set[k] = set_of(in.st_addr[k]);
      end

      // arbitration
      for (int i = 0; i < NUM_LOADS; i++) begin
        ld_go[i] = in.ld_valid[i];
        for (int j = 0; j < NUM_LOADS; j++) begin
          if (j != i && in.ld_valid[j] && ld_bank[j] == ld_bank[i] && beats(in.ld_tag[j], j, in.ld_tag[i], i))
            ld_go[i] = 0;
        end
        for (int k = 0; k < NUM_STORES; k++) begin
          if (in.st_valid[k] && st_bank[k] == ld_bank[i] && st_set[k] == ld_set[i] &&
              beats(in.st_tag[k], NUM_LOADS + k, in.ld_tag[i], i))
            ld_go[i] = 0;
        end
      end
      for (int k = 0; k < NUM_STORES; k++) begin
        st_go[k] = in.st_valid[k];
        for (int j = 0; j < NUM_STORES; j++) begin
          if (j != k && in.st_valid[j] && st_bank[j] == st_bank[k] &&
              beats(in.st_tag[j], NUM_LOADS + j, in.st_tag[k], NUM_LOADS + k))
            st_go[k] = 0;
        end
        for (int i = 0; i < NUM_LOADS; i++) begin
          if (in.ld_valid[i] && ld_bank[i] == st_bank[k] && ld_set[i] == st_set[k] &&
              beats(in.ld_tag[i], i, in.st_tag[k], NUM_LOADS + k))
            st_go[k] = 0;
        end
      end

      // retire handles, judged on S(c)
      for (int r = 0; r < NUM_RETIRES; r++) begin
        if (in.ret_valid[r]) begin
          logic [15:0] handle;
          handle = in.ret_handle[r];
          if (handle[15:11] == 0 && handle[7] && state[handle[10:8]][STORE_ARRAY][handle[6:0]] == LIVE)
            retired[handle[10:8]][handle[6:0]] = 1;
          else if (handle[15:11] != 0)
            add_count(CNT_RETIRE_IGNORED, FILTER_ENABLED, 1, c + MALFORMED_COUNT_DELAY);
          else
            add_count(CNT_RETIRE_IGNORED, FILTER_ENABLED, 1, c + BANK_EVENT_COUNT_DELAY);
        end
      end

      // loads
      for (int i = 0; i < NUM_LOADS; i++) begin
        logic [2:0] status;
        logic [15:0] handle;
        logic [7:0] bytes;
        logic [63:0] forwarded;
        ld_way[i] = -1;
        status = ACCEPT;
        handle = '0;
        bytes = '0;
        forwarded = '0;
        if (in.ld_valid[i] && !ld_go[i]) status = REPLAY_BANK;
        if (ld_go[i]) begin
          int b;
          int s;
          logic [19:0] key;
          b = ld_bank[i];
          s = ld_set[i];
          key = {partial_of(in.ld_addr[i]), s[5:0]};
          if (filter_miss(b, STORE_ARRAY, key))
            add_count(CNT_FILTER_SKIPS, filter_mode, 1, c + BANK_EVENT_COUNT_DELAY);
          ld_way[i] = free_way(b, LOAD_ARRAY, s);
          if (ld_way[i] < 0 && in.ld_tag[i] == in.head && !(in.flush_valid && covers(in.ld_tag[i], in.flush_tag)))
            start_hold(b, LOAD_ARRAY, s, in.ld_tag[i]);
          if (held[b][LOAD_ARRAY][s] && held_tag[b][LOAD_ARRAY] != in.ld_tag[i]) begin
            if (ld_way[i] >= 0) held_beside_free++;
            ld_way[i] = -1;
          end
          if (ld_way[i] < 0) begin
            status = REPLAY_FULL;
            if (in.ld_tag[i] == in.head) check_eviction(c, b, LOAD_ARRAY, s, in.ld_tag[i], 0, i);
          end else begin
            int supplier [8];
            int first_supplier;
            bit two;
            first_supplier = -1;
            two = 0;
            for (int byte_index = 0; byte_index < 8; byte_index++) begin
              supplier[byte_index] = -1;
              if (in.ld_mask[i][byte_index]) begin
                for (int way = 0; way < 2; way++) begin
                  int e;
                  e = 2 * s + way;
                  if (state[b][STORE_ARRAY][e] == LIVE && !retired[b][e] &&
                      !(in.flush_valid && covers(tag[b][STORE_ARRAY][e], in.flush_tag)) &&
                      partial[b][STORE_ARRAY][e] == partial_of(in.ld_addr[i]) &&
                      upper[b][e] == upper_of(in.ld_addr[i]) &&
                      is_older(tag[b][STORE_ARRAY][e], in.ld_tag[i]) &&
                      mask[b][STORE_ARRAY][e][byte_index]) begin
                    if (supplier[byte_index] < 0 ||
                        is_younger(tag[b][STORE_ARRAY][e], tag[b][STORE_ARRAY][2 * s + supplier[byte_index]]))
                      supplier[byte_index] = way;
                  end
                end
                if (supplier[byte_index] >= 0) begin
                  if (first_supplier < 0) first_supplier = supplier[byte_index];
                  else if (first_supplier != supplier[byte_index]) two = 1;
                end
              end
            end
            if (two) begin
              status = REPLAY_TWO;
              fresh_cancel[b][2 * s + ld_way[i]] = 1;
            end else if (first_supplier >= 0) begin
              status = FORWARD;
              for (int byte_index = 0; byte_index < 8; byte_index++) begin
                if (supplier[byte_index] >= 0) begin
                  bytes[byte_index] = 1;
                  forwarded[8 * byte_index +: 8] = data[b][2 * s + first_supplier][8 * byte_index +: 8];
                end
              end
            end
            if (status != REPLAY_TWO) handle = make_handle(b, LOAD_ARRAY, 2 * s + ld_way[i]);
          end
        end
        if (in.ld_valid[i]) begin
          out_load.ldv_valid[i] = 1;
          out_load.ldv_status[i] = status;
          out_load.ldv_handle[i] = handle;
          out_store.fwd_valid[i] = status == FORWARD;
          out_store.fwd_data[i] = forwarded;
          out_store.fwd_bytes[i] = bytes;
          ld_status[history_slot][i] = status;
          ld_handle[history_slot][i] = handle;
          ld_bytes[history_slot][i] = bytes;
          case (status)
            ACCEPT: add_count(CNT_LOADS_ACCEPTED, FILTER_ENABLED, 1, c + LOAD_COUNT_DELAY);
            FORWARD: begin
              add_count(CNT_LOADS_ACCEPTED, FILTER_ENABLED, 1, c + LOAD_COUNT_DELAY);
              add_count(CNT_FORWARDS, FILTER_ENABLED, 1, c + LOAD_COUNT_DELAY);
            end
            REPLAY_BANK: add_count(CNT_REPLAY_BANK, FILTER_ENABLED, 1, c + LOAD_COUNT_DELAY);
            REPLAY_FULL: add_count(CNT_REPLAY_FULL, FILTER_ENABLED, 1, c + LOAD_COUNT_DELAY);
            default: add_count(CNT_REPLAY_TWO, FILTER_ENABLED, 1, c + LOAD_COUNT_DELAY);
          endcase
        end
      end

      // stores
      for (int k = 0; k < NUM_STORES; k++) begin
        logic [2:0] status;
        logic [15:0] handle;
        st_way[k] = -1;
        status = ACCEPT;
        handle = '0;
        if (in.st_valid[k] && !st_go[k]) status = REPLAY_BANK;
        if (st_go[k]) begin
          int b;
          int s;
          logic [19:0] key;
          b = st_bank[k];
          s = st_set[k];
          key = {partial_of(in.st_addr[k]), s[5:0]};
          if (filter_miss(b, LOAD_ARRAY, key))
            add_count(CNT_FILTER_SKIPS, filter_mode, 1, c + BANK_EVENT_COUNT_DELAY);
          st_way[k] = free_way(b, STORE_ARRAY, s);
          if (st_way[k] < 0 && in.st_tag[k] == in.head && !(in.flush_valid && covers(in.st_tag[k], in.flush_tag)))
            start_hold(b, STORE_ARRAY, s, in.st_tag[k]);
          if (held[b][STORE_ARRAY][s] && held_tag[b][STORE_ARRAY] != in.st_tag[k]) begin
            if (st_way[k] >= 0) held_beside_free++;
            st_way[k] = -1;
          end
          if (st_way[k] < 0) begin
            status = REPLAY_FULL;
            if (in.st_tag[k] == in.head) check_eviction(c, b, STORE_ARRAY, s, in.st_tag[k], 1, k);
          end else begin
            int victim;
            victim = -1;
            for (int way = 0; way < 2; way++) begin
              int e;
              e = 2 * s + way;
              if (state[b][LOAD_ARRAY][e] == LIVE && !is_older(tag[b][LOAD_ARRAY][e], in.head) &&
                  !(in.flush_valid && covers(tag[b][LOAD_ARRAY][e], in.flush_tag)) &&
                  !is_cancelled(b, e) &&
                  partial[b][LOAD_ARRAY][e] == partial_of(in.st_addr[k]) &&
                  (mask[b][LOAD_ARRAY][e] & in.st_mask[k]) != 0 &&
                  is_older(in.st_tag[k], tag[b][LOAD_ARRAY][e])) begin
                if (victim < 0 || is_older(tag[b][LOAD_ARRAY][e], tag[b][LOAD_ARRAY][2 * s + victim]))
                  victim = way;
              end
            end
            if (victim >= 0) add_report(c + STORE_LATENCY, c, tag[b][LOAD_ARRAY][2 * s + victim], 1, k);
            handle = make_handle(b, STORE_ARRAY, 2 * s + st_way[k]);
          end
        end
        if (in.st_valid[k]) begin
          out_store.stv_valid[k] = 1;
          out_store.stv_status[k] = status;
          out_store.stv_handle[k] = handle;
          st_status[history_slot][k] = status;
          st_handle[history_slot][k] = handle;
          case (status)
            ACCEPT: add_count(CNT_STORES_ACCEPTED, FILTER_ENABLED, 1, c + STORE_COUNT_DELAY);
            REPLAY_BANK: add_count(CNT_REPLAY_BANK, FILTER_ENABLED, 1, c + STORE_COUNT_DELAY);
            default: add_count(CNT_REPLAY_FULL, FILTER_ENABLED, 1, c + STORE_COUNT_DELAY);
          endcase
        end
      end

      expected[slot_load] = out_load;
      expected[slot_store] = out_store;

      // S(c+1): steps 2 to 5 act on entries live in S(c)
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int e = 0; e < NUM_ENTRIES; e++) begin
          if (state[b][LOAD_ARRAY][e] == LIVE) begin
            if (is_older(tag[b][LOAD_ARRAY][e], in.head)) next_state[b][LOAD_ARRAY][e] = DRAINING;
            if (in.flush_valid && covers(tag[b][LOAD_ARRAY][e], in.flush_tag))
              next_state[b][LOAD_ARRAY][e] = DRAINING;
            if (is_cancelled(b, e)) next_state[b][LOAD_ARRAY][e] = DRAINING;
          end
          if (state[b][STORE_ARRAY][e] == LIVE) begin
            if (retired[b][e]) next_state[b][STORE_ARRAY][e] = DRAINING;
            if (in.flush_valid && covers(tag[b][STORE_ARRAY][e], in.flush_tag))
              next_state[b][STORE_ARRAY][e] = DRAINING;
          end
        end
      end

      // step 6 and the filter clear
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int a = 0; a < 2; a++) begin
          bit busy;
          bit freed;
          busy = 0;
          freed = 0;
          for (int e = 0; e < NUM_ENTRIES; e++) begin
            if (state[b][a][e] != FREE) busy = 1;
            if (!freed && state[b][a][e] == DRAINING) begin
              freed = 1;
              next_state[b][a][e] = FREE;
              filter_remove(b, a, {partial[b][a][e], e[6:1]});
            end
          end
          if (!busy) begin
            for (int k = 0; k < BLOOM_COUNTERS; k++) counter[b][a][k] = '0;
          end
        end
      end

      // step 1
      for (int i = 0; i < NUM_LOADS; i++) begin
        if (ld_go[i] && ld_way[i] >= 0) begin
          int b;
          int e;
          b = ld_bank[i];
          e = 2 * ld_set[i] + ld_way[i];
          next_state[b][LOAD_ARRAY][e] = (in.flush_valid && covers(in.ld_tag[i], in.flush_tag)) ? DRAINING : LIVE;
          tag[b][LOAD_ARRAY][e] = in.ld_tag[i];
          partial[b][LOAD_ARRAY][e] = partial_of(in.ld_addr[i]);
          mask[b][LOAD_ARRAY][e] = in.ld_mask[i];
          filter_add(b, LOAD_ARRAY, {partial_of(in.ld_addr[i]), ld_set[i][5:0]});
        end
      end
      for (int k = 0; k < NUM_STORES; k++) begin
        if (st_go[k] && st_way[k] >= 0) begin
          int b;
          int e;
          b = st_bank[k];
          e = 2 * st_set[k] + st_way[k];
          next_state[b][STORE_ARRAY][e] = (in.flush_valid && covers(in.st_tag[k], in.flush_tag)) ? DRAINING : LIVE;
          tag[b][STORE_ARRAY][e] = in.st_tag[k];
          partial[b][STORE_ARRAY][e] = partial_of(in.st_addr[k]);
          mask[b][STORE_ARRAY][e] = in.st_mask[k];
          upper[b][e] = upper_of(in.st_addr[k]);
          data[b][e] = in.st_data[k];
          filter_add(b, STORE_ARRAY, {partial_of(in.st_addr[k]), st_set[k][5:0]});
        end
      end

      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int a = 0; a < 2; a++) begin
          for (int e = 0; e < NUM_ENTRIES; e++) state[b][a][e] = next_state[b][a][e];
        end
      end

      cancel_bank.delete();
      cancel_entry.delete();
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int e = 0; e < NUM_ENTRIES; e++) begin
          if (fresh_cancel[b][e]) begin
            cancel_bank.push_back(b);
            cancel_entry.push_back(e);
          end
        end
      end

      // flush cut of the reports, then the resolver for cycle c + 4
      if (in.flush_valid) begin
        for (int n = reports.size() - 1; n >= 0; n--) begin
          if (reports[n].due >= c + 4 && covers(reports[n].tag, in.flush_tag)) reports.delete(n);
        end
      end
      begin
        int chosen;
        chosen = -1;
        for (int n = 0; n < reports.size(); n++) begin
          if (reports[n].due == c + 4) begin
            if (chosen < 0 || is_older(reports[n].tag, reports[chosen].tag)) chosen = n;
          end
        end
        if (chosen >= 0) begin
          int slot;
          slot = int'((c + 4) % OUTPUT_SLOTS);
          expected[slot].viol_valid = 1;
          expected[slot].viol_tag = reports[chosen].tag;
          viol_source[slot] = reports[chosen].source_cycle;
          viol_from_store[slot] = reports[chosen].from_store;
          viol_port[slot] = reports[chosen].source_port;
        end
        for (int n = reports.size() - 1; n >= 0; n--) begin
          if (reports[n].due <= c + 4) reports.delete(n);
        end
      end
    endfunction

    function bit is_cancelled(int bank, int entry);
      foreach (cancel_bank[n]) begin
        if (cancel_bank[n] == bank && cancel_entry[n] == entry) return 1;
      end
      return 0;
    endfunction

    function void check_eviction(longint c, int bank, int array, int set, logic [9:0] own_tag, bit from_store,
                                 int port);
      int e0;
      int e1;
      e0 = 2 * set;
      e1 = 2 * set + 1;
      if (state[bank][array][e0] == LIVE && state[bank][array][e1] == LIVE &&
          is_younger(tag[bank][array][e0], own_tag) && is_younger(tag[bank][array][e1], own_tag)) begin
        logic [9:0] youngest;
        youngest = is_younger(tag[bank][array][e1], tag[bank][array][e0]) ? tag[bank][array][e1] :
                   tag[bank][array][e0];
        add_report(c + STORE_LATENCY, c, youngest, 0, port);
      end
    endfunction

    // The head's operation found no free way and the flush of this cycle does not cover it, so its set is
    // held for its tag from the next cycle on. A hold of another tag can only be left in the array once the
    // head has moved, which has ended it already.
    function void start_hold(int bank, int array, int set, logic [9:0] own_tag);
      int count;
      int e0;
      int e1;
      if (hold_tag[bank][array] != own_tag) begin
        for (int s = 0; s < NUM_SETS; s++) hold_set[bank][array][s] = 0;
      end
      if (!hold_set[bank][array][set]) begin
        e0 = 2 * set;
        e1 = 2 * set + 1;
        hold_starts++;
        if (!(state[bank][array][e0] == LIVE && state[bank][array][e1] == LIVE &&
              is_younger(tag[bank][array][e0], own_tag) && is_younger(tag[bank][array][e1], own_tag)))
          hold_starts_without_eviction++;
      end
      hold_tag[bank][array] = own_tag;
      hold_set[bank][array][set] = 1;
      count = 0;
      for (int s = 0; s < NUM_SETS; s++) count += hold_set[bank][array][s];
      if (count > most_held_sets) most_held_sets = count;
    endfunction

  endclass

endpackage
