diff -ruN pbase/design.json pnew/design.json
--- a/design.json
+++ b/design.json
@@ -48,7 +48,7 @@
       "+test=random +seed=3",
       "+test=directed",
       "+test=flush",
-      "+test=filter",
+      "+test=filter,revision,ctrl_bits,freeze_reset,count_freeze",
       "+test=reset",
       "+test=handshake_core",
       "+test=handshake_apb",
diff -ruN pbase/rtl/lsq_top.sv pnew/rtl/lsq_top.sv
--- a/rtl/lsq_top.sv
+++ b/rtl/lsq_top.sv
@@ -570,7 +570,7 @@
   logic        request;
   logic        request_write;
   logic [3:0]  request_index;
-  logic        request_data;
+  logic [1:0]  request_data;
   logic        acknowledge;
   logic [31:0] read_data;
 
@@ -582,7 +582,7 @@
     .apb_penable   (apb_penable),
     .apb_pwrite    (apb_pwrite),
     .apb_paddr     (apb_paddr[11:2]),
-    .apb_pwdata    (apb_pwdata[0]),
+    .apb_pwdata    (apb_pwdata[1:0]),
     .apb_prdata    (apb_prdata),
     .apb_pready    (apb_pready),
     .apb_pslverr   (apb_pslverr),
diff -ruN pbase/rtl/lsq_top_apb.sv pnew/rtl/lsq_top_apb.sv
--- a/rtl/lsq_top_apb.sv
+++ b/rtl/lsq_top_apb.sv
@@ -6,14 +6,14 @@
   input  logic        apb_penable,
   input  logic        apb_pwrite,
   input  logic [11:2] apb_paddr,
-  input  logic [0:0]  apb_pwdata,
+  input  logic [1:0]  apb_pwdata,
   output logic [31:0] apb_prdata,
   output logic        apb_pready,
   output logic        apb_pslverr,
   output logic        request,
   output logic        request_write,
   output logic [3:0]  request_index,
-  output logic        request_data,
+  output logic [1:0]  request_data,
   input  logic        acknowledge,
   input  logic [31:0] read_data
 );
@@ -22,7 +22,7 @@
   logic [7:0]  revision;
   logic [31:0] id_value;
 
-  lsq_revision #(.VALUE(8'h00)) u_revision (
+  lsq_revision #(.VALUE(8'h01)) u_revision (
     .revision (revision)
   );
 
@@ -80,7 +80,7 @@
     if (start) begin
       request_write <= apb_pwrite;
       request_index <= apb_paddr[5:2];
-      request_data <= apb_pwdata[0];
+      request_data <= apb_pwdata[1:0];
     end
   end
 
diff -ruN pbase/rtl/lsq_top_counter.sv pnew/rtl/lsq_top_counter.sv
--- a/rtl/lsq_top_counter.sv
+++ b/rtl/lsq_top_counter.sv
@@ -4,6 +4,7 @@
   input  logic             clk,
   input  logic             rst_n,
   input  logic             scan_en,
+  input  logic             freeze,
   input  logic [WIDTH-1:0] increment,
   output logic [31:0]      count
 );
@@ -17,7 +18,7 @@
   always_ff @(posedge clk)
     reset_q <= !rst_n;
 
-  assign enable = (|increment) || reset_q;
+  assign enable = ((|increment) || reset_q) && !freeze;
 
   lsq_clock_gate u_clock_gate (
     .clk         (clk),
diff -ruN pbase/rtl/lsq_top_csr.sv pnew/rtl/lsq_top_csr.sv
--- a/rtl/lsq_top_csr.sv
+++ b/rtl/lsq_top_csr.sv
@@ -7,7 +7,7 @@
   input  logic        request,
   input  logic        request_write,
   input  logic [3:0]  request_index,
-  input  logic        request_data,
+  input  logic [1:0]  request_data,
   output logic        acknowledge,
   output logic [31:0] read_data,
   output logic        filter_disable,
@@ -39,12 +39,16 @@
 
   // control register
   logic ctrl_filter_disable_q;
+  logic ctrl_count_freeze_q;
 
   always_ff @(posedge clk) begin
-    if (!rst_n)
+    if (!rst_n) begin
       ctrl_filter_disable_q <= 1'b0;
-    else if (serve && request_write && request_index == 4'd1)
-      ctrl_filter_disable_q <= request_data;
+      ctrl_count_freeze_q <= 1'b0;
+    end else if (serve && request_write && request_index == 4'd1) begin
+      ctrl_filter_disable_q <= request_data[0];
+      ctrl_count_freeze_q <= request_data[1];
+    end
   end
 
   always_ff @(posedge clk)
@@ -125,6 +129,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .scan_en   (scan_en),
+    .freeze    (ctrl_count_freeze_q),
     .increment (loads_accepted_q),
     .count     (count[4])
   );
@@ -133,6 +138,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .scan_en   (scan_en),
+    .freeze    (ctrl_count_freeze_q),
     .increment (stores_accepted_q),
     .count     (count[5])
   );
@@ -141,6 +147,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .scan_en   (scan_en),
+    .freeze    (ctrl_count_freeze_q),
     .increment (forwards_q),
     .count     (count[6])
   );
@@ -149,6 +156,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .scan_en   (scan_en),
+    .freeze    (ctrl_count_freeze_q),
     .increment (replays_bank_q),
     .count     (count[7])
   );
@@ -157,6 +165,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .scan_en   (scan_en),
+    .freeze    (ctrl_count_freeze_q),
     .increment (replays_full_q),
     .count     (count[8])
   );
@@ -165,6 +174,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .scan_en   (scan_en),
+    .freeze    (ctrl_count_freeze_q),
     .increment (replays_two_q),
     .count     (count[9])
   );
@@ -173,6 +183,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .scan_en   (scan_en),
+    .freeze    (ctrl_count_freeze_q),
     .increment (filter_skips_q),
     .count     (count[10])
   );
@@ -181,6 +192,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .scan_en   (scan_en),
+    .freeze    (ctrl_count_freeze_q),
     .increment (violations_q),
     .count     (count[11])
   );
@@ -189,6 +201,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .scan_en   (scan_en),
+    .freeze    (ctrl_count_freeze_q),
     .increment (retires_ignored_q),
     .count     (count[12])
   );
@@ -200,7 +213,7 @@
   always_comb begin
     read_value = '0;
     if (request_index == 4'd1)
-      read_value = {31'd0, ctrl_filter_disable_q};
+      read_value = {30'd0, ctrl_count_freeze_q, ctrl_filter_disable_q};
     for (int index = 4; index <= 12; index++)
       if (request_index == 4'(index))
         read_value = count[index];
diff -ruN pbase/tb/lsq_ref_model.sv pnew/tb/lsq_ref_model.sv
--- a/tb/lsq_ref_model.sv
+++ b/tb/lsq_ref_model.sv
@@ -10,6 +10,21 @@
   localparam int FILTER_DISABLED = 1;
   localparam int FILTER_UNKNOWN = 2;
 
+  // CTRL.count_freeze in a count cycle
+  localparam int COUNT_RUNNING = 0;
+  localparam int COUNT_FROZEN = 1;
+  localparam int COUNT_UNKNOWN = 2;
+
+  // register values of metal revision 0x01
+  localparam logic [31:0] ID_VALUE = 32'h4C53_0101;
+  localparam logic [31:0] CTRL_MASK = 32'h0000_0003;
+
+  // count cycle of each event, after the issue cycle of its operation or handle
+  localparam int LOAD_COUNT_DELAY = LOAD_LATENCY + 1;
+  localparam int STORE_COUNT_DELAY = STORE_LATENCY + 1;
+  localparam int BANK_EVENT_COUNT_DELAY = 5;
+  localparam int MALFORMED_COUNT_DELAY = 3;
+
   typedef struct {
     longint due;
     longint source_cycle;
@@ -50,9 +65,17 @@
     logic [9:0] viol_history [HISTORY];
     bit viol_history_valid [HISTORY];
 
-    // performance counters, with a low and a high bound while CTRL is not known
+    // Performance counters, with a low and a high bound while CTRL is not known. count_* takes an
+    // event in its issue cycle and gives it back if a freeze drops it, for the directed checks.
+    // value_* follows the register itself, cycle by cycle.
     longint unsigned count_low [NUM_COUNTERS];
     longint unsigned count_high [NUM_COUNTERS];
+    longint unsigned value_low [NUM_COUNTERS];
+    longint unsigned value_high [NUM_COUNTERS];
+    longint unsigned pending_low [OUTPUT_SLOTS][NUM_COUNTERS];
+    longint unsigned pending_high [OUTPUT_SLOTS][NUM_COUNTERS];
+    longint unsigned frozen_out [NUM_COUNTERS];
+    longint last_change [NUM_COUNTERS];
     longint unsigned history_low [HISTORY][NUM_COUNTERS];
     longint unsigned history_high [HISTORY][NUM_COUNTERS];
     longint last_reset_cycle;
@@ -60,6 +83,10 @@
     function new();
       last_reset_cycle = 0;
       clear();
+      for (int n = 0; n < NUM_COUNTERS; n++) begin
+        frozen_out[n] = 0;
+        last_change[n] = 0;
+      end
       for (int c = 0; c < HISTORY; c++) begin
         ld_taken[c] = '0;
         viol_history[c] = '0;
@@ -109,12 +136,19 @@
       for (int n = 0; n < NUM_COUNTERS; n++) begin
         count_low[n] = 0;
         count_high[n] = 0;
+        value_low[n] = 0;
+        value_high[n] = 0;
+        for (int s = 0; s < OUTPUT_SLOTS; s++) begin
+          pending_low[s][n] = 0;
+          pending_high[s][n] = 0;
+        end
       end
     endfunction
 
     function void reset_at(longint cycle);
       clear();
       last_reset_cycle = cycle;
+      for (int n = 0; n < NUM_COUNTERS; n++) last_change[n] = cycle;
       record_counters(cycle);
     endfunction
 
@@ -131,10 +165,7 @@
     function void output_done(longint cycle);
       int slot;
       slot = int'(cycle % OUTPUT_SLOTS);
-      if (expected[slot].viol_valid) begin
-        count_low[CNT_VIOLATIONS]++;
-        count_high[CNT_VIOLATIONS]++;
-      end
+      if (expected[slot].viol_valid) add_count(CNT_VIOLATIONS, FILTER_ENABLED, 1, cycle + 1);
       viol_history[cycle % HISTORY] = expected[slot].viol_tag;
       viol_history_valid[cycle % HISTORY] = expected[slot].viol_valid;
       expected[slot] = '0;
@@ -142,13 +173,49 @@
       viol_from_store[slot] = 0;
     endfunction
 
+    // the counters at the edge that ends a cycle, which drops the events of a frozen cycle
+    function void count_cycle(longint cycle, int freeze_mode);
+      int slot;
+      slot = int'(cycle % OUTPUT_SLOTS);
+      for (int n = 0; n < NUM_COUNTERS; n++) begin
+        case (freeze_mode)
+          COUNT_RUNNING: begin
+            value_low[n] += pending_low[slot][n];
+            value_high[n] += pending_high[slot][n];
+          end
+          COUNT_FROZEN: begin
+            count_low[n] -= pending_low[slot][n];
+            count_high[n] -= pending_high[slot][n];
+            frozen_out[n] += pending_high[slot][n];
+          end
+          default: begin
+            count_low[n] -= pending_low[slot][n];
+            value_high[n] += pending_high[slot][n];
+          end
+        endcase
+        if (freeze_mode != COUNT_FROZEN && pending_high[slot][n] != 0) last_change[n] = cycle;
+        pending_low[slot][n] = 0;
+        pending_high[slot][n] = 0;
+      end
+    endfunction
+
     function void record_counters(longint cycle);
       for (int n = 0; n < NUM_COUNTERS; n++) begin
-        history_low[cycle % HISTORY][n] = count_low[n];
-        history_high[cycle % HISTORY][n] = count_high[n];
+        history_low[cycle % HISTORY][n] = value_low[n];
+        history_high[cycle % HISTORY][n] = value_high[n];
       end
     endfunction
 
+    // After a CTRL write in flight the model may only know a range. A read of a counter that held
+    // still through the read's window gives its value, and both views take it.
+    function void settle(int n, longint unsigned value, longint first);
+      if (last_change[n] >= first || value < value_low[n] || value > value_high[n]) return;
+      count_low[n] += value - value_low[n];
+      count_high[n] -= value_high[n] - value;
+      value_low[n] = value;
+      value_high[n] = value;
+    endfunction
+
     // range of values that a read of counter n may return when its window spans the given cycles
     function void counter_range(int n, longint first, longint last, output longint unsigned low,
                                 output longint unsigned high);
@@ -213,9 +280,17 @@
       end
     endfunction
 
-    function void add_count(int n, int filter_mode, int amount);
-      if (filter_mode == FILTER_ENABLED) count_low[n] += amount;
-      if (filter_mode != FILTER_DISABLED) count_high[n] += amount;
+    function void add_count(int n, int filter_mode, int amount, longint due);
+      int slot;
+      slot = int'(due % OUTPUT_SLOTS);
+      if (filter_mode == FILTER_ENABLED) begin
+        count_low[n] += amount;
+        pending_low[slot][n] += amount;
+      end
+      if (filter_mode != FILTER_DISABLED) begin
+        count_high[n] += amount;
+        pending_high[slot][n] += amount;
+      end
     endfunction
 
     function void add_report(longint due, longint source, logic [9:0] report, bit from_store, int port);
@@ -315,10 +390,10 @@
           handle = in.ret_handle[r];
           if (handle[15:11] == 0 && handle[7] && state[handle[10:8]][STORE_ARRAY][handle[6:0]] == LIVE)
             retired[handle[10:8]][handle[6:0]] = 1;
-          else begin
-            count_low[CNT_RETIRE_IGNORED]++;
-            count_high[CNT_RETIRE_IGNORED]++;
-          end
+          else if (handle[15:11] != 0)
+            add_count(CNT_RETIRE_IGNORED, FILTER_ENABLED, 1, c + MALFORMED_COUNT_DELAY);
+          else
+            add_count(CNT_RETIRE_IGNORED, FILTER_ENABLED, 1, c + BANK_EVENT_COUNT_DELAY);
         end
       end
 
@@ -341,7 +416,8 @@
           b = ld_bank[i];
           s = ld_set[i];
           key = {partial_of(in.ld_addr[i]), s[5:0]};
-          if (filter_miss(b, STORE_ARRAY, key)) add_count(CNT_FILTER_SKIPS, filter_mode, 1);
+          if (filter_miss(b, STORE_ARRAY, key))
+            add_count(CNT_FILTER_SKIPS, filter_mode, 1, c + BANK_EVENT_COUNT_DELAY);
           ld_way[i] = free_way(b, LOAD_ARRAY, s);
           if (ld_way[i] < 0) begin
             status = REPLAY_FULL;
@@ -401,14 +477,14 @@
           ld_handle[history_slot][i] = handle;
           ld_bytes[history_slot][i] = bytes;
           case (status)
-            ACCEPT: add_count(CNT_LOADS_ACCEPTED, FILTER_ENABLED, 1);
+            ACCEPT: add_count(CNT_LOADS_ACCEPTED, FILTER_ENABLED, 1, c + LOAD_COUNT_DELAY);
             FORWARD: begin
-              add_count(CNT_LOADS_ACCEPTED, FILTER_ENABLED, 1);
-              add_count(CNT_FORWARDS, FILTER_ENABLED, 1);
+              add_count(CNT_LOADS_ACCEPTED, FILTER_ENABLED, 1, c + LOAD_COUNT_DELAY);
+              add_count(CNT_FORWARDS, FILTER_ENABLED, 1, c + LOAD_COUNT_DELAY);
             end
-            REPLAY_BANK: add_count(CNT_REPLAY_BANK, FILTER_ENABLED, 1);
-            REPLAY_FULL: add_count(CNT_REPLAY_FULL, FILTER_ENABLED, 1);
-            default: add_count(CNT_REPLAY_TWO, FILTER_ENABLED, 1);
+            REPLAY_BANK: add_count(CNT_REPLAY_BANK, FILTER_ENABLED, 1, c + LOAD_COUNT_DELAY);
+            REPLAY_FULL: add_count(CNT_REPLAY_FULL, FILTER_ENABLED, 1, c + LOAD_COUNT_DELAY);
+            default: add_count(CNT_REPLAY_TWO, FILTER_ENABLED, 1, c + LOAD_COUNT_DELAY);
           endcase
         end
       end
@@ -428,7 +504,8 @@
           b = st_bank[k];
           s = st_set[k];
           key = {partial_of(in.st_addr[k]), s[5:0]};
-          if (filter_miss(b, LOAD_ARRAY, key)) add_count(CNT_FILTER_SKIPS, filter_mode, 1);
+          if (filter_miss(b, LOAD_ARRAY, key))
+            add_count(CNT_FILTER_SKIPS, filter_mode, 1, c + BANK_EVENT_COUNT_DELAY);
           st_way[k] = free_way(b, STORE_ARRAY, s);
           if (st_way[k] < 0) begin
             status = REPLAY_FULL;
@@ -460,9 +537,9 @@
           st_status[history_slot][k] = status;
           st_handle[history_slot][k] = handle;
           case (status)
-            ACCEPT: add_count(CNT_STORES_ACCEPTED, FILTER_ENABLED, 1);
-            REPLAY_BANK: add_count(CNT_REPLAY_BANK, FILTER_ENABLED, 1);
-            default: add_count(CNT_REPLAY_FULL, FILTER_ENABLED, 1);
+            ACCEPT: add_count(CNT_STORES_ACCEPTED, FILTER_ENABLED, 1, c + STORE_COUNT_DELAY);
+            REPLAY_BANK: add_count(CNT_REPLAY_BANK, FILTER_ENABLED, 1, c + STORE_COUNT_DELAY);
+            default: add_count(CNT_REPLAY_FULL, FILTER_ENABLED, 1, c + STORE_COUNT_DELAY);
           endcase
         end
       end
diff -ruN pbase/tb/lsq_tb.sv pnew/tb/lsq_tb.sv
--- a/tb/lsq_tb.sv
+++ b/tb/lsq_tb.sv
@@ -7,6 +7,7 @@
 
   // run options
   string test_name;
+  string remaining;
   int unsigned seed;
   real core_period;
   real apb_period;
@@ -215,14 +216,19 @@
   endfunction
 
   // CTRL as the bench knows it
-  logic ctrl_value;
-  logic ctrl_alternative;
+  logic [31:0] ctrl_value;
+  logic [31:0] ctrl_alternative;
   bit ctrl_unknown;
   bit ctrl_write_pending;
 
   function automatic int filter_mode();
-    if (ctrl_unknown && ctrl_alternative !== ctrl_value) return FILTER_UNKNOWN;
-    return ctrl_value ? FILTER_DISABLED : FILTER_ENABLED;
+    if (ctrl_unknown && ctrl_alternative[0] !== ctrl_value[0]) return FILTER_UNKNOWN;
+    return ctrl_value[0] ? FILTER_DISABLED : FILTER_ENABLED;
+  endfunction
+
+  function automatic int freeze_mode();
+    if (ctrl_unknown && ctrl_alternative[1] !== ctrl_value[1]) return COUNT_UNKNOWN;
+    return ctrl_value[1] ? COUNT_FROZEN : COUNT_RUNNING;
   endfunction
 
   // with test_mode high the synchronizers are bypassed, and the core takes inputs from the first edge
@@ -384,7 +390,7 @@
     if (low_now) begin
       model.reset_at(core_cycle);
       model.not_taken(core_cycle);
-      ctrl_value = 1'b0;
+      ctrl_value = '0;
       ctrl_unknown = ctrl_write_pending;
       clear_waiting();
     end else if (core_high_count < release_cycles()) begin
@@ -402,6 +408,7 @@
         store_seen_at[core_cycle % HISTORY][p] = -1;
       end
     end
+    if (!low_now) model.count_cycle(core_cycle, freeze_mode());
     model.record_counters(core_cycle);
 
     core_low_before = core_low_last;
@@ -519,14 +526,14 @@
 
     if (offset == REG_CTRL) begin
       if (transfer_write) begin
-        ctrl_value = transfer_wdata[0];
+        ctrl_value = transfer_wdata & CTRL_MASK;
         ctrl_unknown = 0;
       end else begin
-        if (rdata[31:1] !== 0) fail($sformatf("APB CTRL read 0x%08h", rdata));
-        else if (rdata[0] !== ctrl_value && !(ctrl_unknown && rdata[0] === ctrl_alternative))
-          fail($sformatf("APB CTRL read %0d, expected %0d", rdata[0], ctrl_value));
+        if ((rdata & ~CTRL_MASK) !== 0) fail($sformatf("APB CTRL read 0x%08h", rdata));
+        else if (rdata !== ctrl_value && !(ctrl_unknown && rdata === ctrl_alternative))
+          fail($sformatf("APB CTRL read 0x%0h, expected 0x%0h", rdata, ctrl_value));
         else begin
-          ctrl_value = rdata[0];
+          ctrl_value = rdata;
           ctrl_unknown = 0;
         end
       end
@@ -536,11 +543,11 @@
       longint unsigned high;
       longint first_cycle;
       n = (offset - REG_LOADS_ACCEPTED) / 4;
-      // allow ten cycles for an event to reach its counter
-      first_cycle = transfer_setup_cycle - 10;
+      first_cycle = transfer_setup_cycle - 1;
       model.counter_range(n, first_cycle, core_cycle - 1, low, high);
       if (rdata < low[31:0] || rdata > high[31:0])
         fail($sformatf("APB counter 0x%03h read %0d, expected %0d to %0d", transfer_addr, rdata, low, high));
+      else model.settle(n, rdata, first_cycle);
     end
   endfunction
 
@@ -577,7 +584,7 @@
         transfer_write = apb_pwrite;
         transfer_wdata = apb_pwdata;
         if (apb_pwrite && {apb_paddr[11:2], 2'b00} == REG_CTRL) begin
-          ctrl_alternative = apb_pwdata[0];
+          ctrl_alternative = apb_pwdata & CTRL_MASK;
           ctrl_unknown = 1;
           ctrl_write_pending = 1;
         end
@@ -3354,7 +3361,7 @@
     apb_read(REG_CTRL, value);
     apb_write(REG_CTRL, 32'hFFFF_FFFF);
     apb_read(REG_CTRL, value);
-    if (value != 32'h1) test_fail("CTRL not set");
+    if (value != CTRL_MASK) test_fail("CTRL not set");
     apb_write(12'h006, 32'h0);
     apb_read(REG_CTRL, value);
     if (value != 32'h0) test_fail("CTRL not cleared");
@@ -3384,6 +3391,209 @@
              worst_apb_wait);
   endtask
 
+  // ID of metal revision 0x01, also while the core is held in reset
+  task automatic test_revision();
+    logic [31:0] value;
+    if (ID_VALUE !== 32'h4C53_0101) test_fail($sformatf("model ID 0x%08h", ID_VALUE));
+    @(negedge apb_clk);
+    apb_read(REG_ID, value);
+    if (value !== 32'h4C53_0101) fail($sformatf("revision: ID read 0x%08h, expected 0x4C530101", value));
+    fork
+      core_reset_pulse(core_reset_length());
+      begin
+        apb_wait(1);
+        apb_read(REG_ID, value);
+        if (value !== 32'h4C53_0101)
+          fail($sformatf("revision: ID read 0x%08h while the core is in reset", value));
+      end
+    join
+    wait_core_ready();
+    apb_wait_ready();
+    apb_wait(4);
+  endtask
+
+  // CTRL keeps bits 1:0 of a write and reads the rest as zero
+  task automatic test_ctrl_bits();
+    logic [31:0] written [7];
+    logic [31:0] value;
+    written = '{32'h2, 32'h3, 32'h1, 32'h0, 32'hFFFF_FFFE, 32'hA5A5_5A5D, 32'hFFFF_FFFC};
+    @(negedge apb_clk);
+    foreach (written[k]) begin
+      apb_write(REG_CTRL, written[k]);
+      apb_read(REG_CTRL, value);
+      if (value !== (written[k] & 32'h3))
+        fail($sformatf("ctrl_bits: CTRL read 0x%08h after a write of 0x%08h, expected 0x%08h", value, written[k],
+                       written[k] & 32'h3));
+    end
+    if (CTRL_MASK !== 32'h3) test_fail($sformatf("model CTRL mask 0x%08h", CTRL_MASK));
+  endtask
+
+  task automatic read_counters(output logic [31:0] row [NUM_COUNTERS]);
+    for (int n = 0; n < NUM_COUNTERS; n++) apb_read(REG_LOADS_ACCEPTED + 12'(4 * n), row[n]);
+  endtask
+
+  function automatic void same_counters(logic [31:0] first [NUM_COUNTERS], logic [31:0] second [NUM_COUNTERS],
+                                        string what);
+    for (int n = 0; n < NUM_COUNTERS; n++) begin
+      if (second[n] !== first[n])
+        fail($sformatf("%s: counter %0d read %0d, then %0d while frozen", what, n, first[n], second[n]));
+    end
+  endfunction
+
+  // a core reset with CTRL.count_freeze set clears the bit and the counters
+  task automatic test_freeze_reset();
+    logic [31:0] value;
+    logic [31:0] first;
+    generator_head = 600;
+    generator_next = 600;
+    set_profile(1);
+    @(negedge apb_clk);
+    apb_write(REG_CTRL, 32'h0);
+    random_traffic(300);
+
+    // in traffic, released with the core idle
+    traffic_running = 1;
+    fork
+      traffic_until_stopped();
+      begin
+        apb_write(REG_CTRL, 32'h3);
+        apb_wait(2);
+        apb_read(REG_LOADS_ACCEPTED, first);
+        apb_read(REG_CTRL, value);
+        apb_read(REG_LOADS_ACCEPTED, value);
+        if (value !== first) fail($sformatf("freeze_reset: LOADS_ACCEPTED read %0d, then %0d while frozen", first, value));
+        if (model.value_low[CNT_LOADS_ACCEPTED] == 0) test_fail("freeze_reset: no load counted before the freeze");
+        core_reset_in_traffic(core_reset_length());
+      end
+    join
+    wait_core_ready();
+    apb_wait_ready();
+    apb_wait(4);
+    apb_read(REG_CTRL, value);
+    if (value !== 32'h0) fail($sformatf("freeze_reset: CTRL read 0x%08h after the core reset", value));
+    for (int n = 0; n < NUM_COUNTERS; n++) begin
+      apb_read(REG_LOADS_ACCEPTED + 12'(4 * n), value);
+      if (value !== 32'h0) fail($sformatf("freeze_reset: counter %0d read %0d after the core reset", n, value));
+    end
+
+    // counting again from zero, then frozen with the core idle and reset again
+    random_traffic(200);
+    tick(12);
+    apb_read(REG_LOADS_ACCEPTED, value);
+    if (value == 0) fail("freeze_reset: no load counted after the core reset");
+    apb_write(REG_CTRL, 32'h2);
+    apb_read(REG_CTRL, value);
+    core_reset_pulse(core_reset_length());
+    wait_core_ready();
+    apb_wait_ready();
+    apb_wait(4);
+    apb_read(REG_CTRL, value);
+    if (value !== 32'h0) fail($sformatf("freeze_reset: CTRL read 0x%08h after the second core reset", value));
+    apb_read(REG_LOADS_ACCEPTED, value);
+    if (value !== 32'h0) fail($sformatf("freeze_reset: LOADS_ACCEPTED read %0d after the second core reset", value));
+  endtask
+
+  // CTRL.count_freeze set and cleared, first around idle cycles, where every count is exact, then in traffic
+  task automatic test_count_freeze();
+    logic [31:0] held [NUM_COUNTERS];
+    logic [31:0] again [NUM_COUNTERS];
+    logic [31:0] loads;
+    logic [31:0] forwards;
+    logic [31:0] skips;
+    longint unsigned lost [NUM_COUNTERS];
+    generator_head = 900;
+    generator_next = 900;
+    set_profile(1);
+    @(negedge apb_clk);
+    apb_write(REG_CTRL, 32'h0);
+    random_traffic(300);
+    tick(12);
+
+    apb_write(REG_CTRL, 32'h2);
+    for (int n = 0; n < NUM_COUNTERS; n++) begin
+      if (model.value_low[n] != model.value_high[n]) test_fail($sformatf("count_freeze: counter %0d not exact", n));
+      lost[n] = model.frozen_out[n];
+    end
+    traffic_running = 1;
+    fork
+      traffic_until_stopped();
+      begin
+        read_counters(held);
+        apb_read(REG_FORWARDS, forwards);
+        apb_read(REG_LOADS_ACCEPTED, loads);
+        read_counters(again);
+        traffic_running = 0;
+      end
+    join
+    tick(12);
+    same_counters(held, again, "count_freeze, idle writes");
+    if (forwards !== held[CNT_FORWARDS] || loads !== held[CNT_LOADS_ACCEPTED])
+      fail($sformatf("count_freeze: FORWARDS and LOADS_ACCEPTED read %0d and %0d, then %0d and %0d while frozen",
+                     held[CNT_FORWARDS], held[CNT_LOADS_ACCEPTED], forwards, loads));
+    foreach (lost[n]) begin
+      if (n != CNT_VIOLATIONS && n != CNT_REPLAY_TWO && model.frozen_out[n] == lost[n])
+        test_fail($sformatf("count_freeze: no event of counter %0d while frozen", n));
+    end
+    apb_write(REG_CTRL, 32'h0);
+    random_traffic(300);
+    tick(12);
+    check_all_counters();
+
+    // writes in traffic, with filter_disable changing beside the freeze
+    traffic_running = 1;
+    fork
+      traffic_until_stopped();
+      begin
+        for (int round = 0; round < 2; round++) begin
+          apb_write(REG_CTRL, 32'h2);
+          apb_wait(2);
+          read_counters(held);
+          apb_read(REG_LOADS_ACCEPTED, loads);
+          apb_read(REG_FORWARDS, forwards);
+          apb_write(REG_CTRL, 32'h3);
+          read_counters(again);
+          same_counters(held, again, "count_freeze, writes in traffic");
+          if (forwards !== held[CNT_FORWARDS] || loads !== held[CNT_LOADS_ACCEPTED])
+            fail("count_freeze: FORWARDS or LOADS_ACCEPTED moved while frozen");
+          apb_write(REG_CTRL, 32'h1);
+          apb_wait(2);
+          apb_read(REG_FILTER_SKIPS, skips);
+          apb_read(REG_LOADS_ACCEPTED, loads);
+          apb_wait(20);
+          apb_read(REG_FILTER_SKIPS, again[CNT_FILTER_SKIPS]);
+          apb_read(REG_LOADS_ACCEPTED, again[CNT_LOADS_ACCEPTED]);
+          if (again[CNT_FILTER_SKIPS] !== skips) fail("count_freeze: filter skips counted with CTRL = 1");
+          if (again[CNT_LOADS_ACCEPTED] === loads) fail("count_freeze: no load counted with CTRL = 1");
+          apb_write(REG_CTRL, 32'h0);
+          apb_wait(10);
+        end
+        traffic_running = 0;
+      end
+    join
+    drain_all(tag_of(generator_next));
+    check_all_counters();
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "random": test_random();
+      "directed": test_directed();
+      "flush": test_flush();
+      "filter": test_filter();
+      "reset": test_reset();
+      "handshake_core": test_handshake(0, 0);
+      "handshake_apb": test_handshake(1, 2);
+      "apb": test_apb();
+      "sweep": test_sweep();
+      "revision": test_revision();
+      "ctrl_bits": test_ctrl_bits();
+      "freeze_reset": test_freeze_reset();
+      "count_freeze": test_count_freeze();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   // run control
   initial begin
     core_clk = 1'b0;
@@ -3417,6 +3627,7 @@
     join_none
 
     test_name = "workload";
+    remaining = "";
     seed = 1;
     errors = 0;
     finished = 0;
@@ -3443,8 +3654,8 @@
     apb_errors_seen = 0;
     apb_reset_cut = 0;
     apb_reset_either = 0;
-    ctrl_value = 1'b0;
-    ctrl_alternative = 1'b0;
+    ctrl_value = '0;
+    ctrl_alternative = '0;
     ctrl_unknown = 0;
     ctrl_write_pending = 0;
     core_cycle = 0;
@@ -3502,19 +3713,15 @@
     apb_wait_ready();
     tick();
 
-    case (test_name)
-      "workload": test_workload();
-      "random": test_random();
-      "directed": test_directed();
-      "flush": test_flush();
-      "filter": test_filter();
-      "reset": test_reset();
-      "handshake_core": test_handshake(0, 0);
-      "handshake_apb": test_handshake(1, 2);
-      "apb": test_apb();
-      "sweep": test_sweep();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // tests named in one run, separated by commas, follow each other without a reset
+    remaining = test_name;
+    while (remaining.len() > 0) begin
+      int comma;
+      comma = 0;
+      while (comma < remaining.len() && remaining[comma] != ",") comma++;
+      run_test(remaining.substr(0, comma - 1));
+      remaining = comma + 1 < remaining.len() ? remaining.substr(comma + 1, remaining.len() - 1) : "";
+    end
 
     tick(12);
     finished = 1;
diff -ruN pbase/tb/lsq_tb_pkg.sv pnew/tb/lsq_tb_pkg.sv
--- a/tb/lsq_tb_pkg.sv
+++ b/tb/lsq_tb_pkg.sv
@@ -42,7 +42,6 @@
   localparam logic [11:0] REG_FILTER_SKIPS = 12'h028;
   localparam logic [11:0] REG_VIOLATIONS = 12'h02C;
   localparam logic [11:0] REG_RETIRE_IGNORED = 12'h030;
-  localparam logic [31:0] ID_VALUE = 32'h4C53_0100;
 
   // counter numbers, in register order from 0x010
   localparam int CNT_LOADS_ACCEPTED = 0;
