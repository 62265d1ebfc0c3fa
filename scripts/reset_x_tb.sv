`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real APB_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int CORE_RESET_APB_CYCLES = 4;
  localparam int APB_RESET_CYCLES = 4;
  localparam int APB_RESET_CORE_CYCLES = 8;
  localparam int DRAIN_CYCLES = 24;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n;
  logic apb_rst_n;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [68:0] scan_in;
  logic [68:0] scan_out;

  logic ldi0_valid, ldi1_valid, ldi2_valid;
  logic [47:0] ldi0_addr, ldi1_addr, ldi2_addr;
  logic [9:0] ldi0_tag, ldi1_tag, ldi2_tag;
  logic [7:0] ldi0_mask, ldi1_mask, ldi2_mask;
  logic ldv0_valid, ldv1_valid, ldv2_valid;
  logic [2:0] ldv0_status, ldv1_status, ldv2_status;
  logic [15:0] ldv0_handle, ldv1_handle, ldv2_handle;
  logic sti0_valid, sti1_valid;
  logic [47:0] sti0_addr, sti1_addr;
  logic [9:0] sti0_tag, sti1_tag;
  logic [7:0] sti0_mask, sti1_mask;
  logic [63:0] sti0_data, sti1_data;
  logic stv0_valid, stv1_valid;
  logic [2:0] stv0_status, stv1_status;
  logic [15:0] stv0_handle, stv1_handle;
  logic fwd0_valid, fwd1_valid, fwd2_valid;
  logic [63:0] fwd0_data, fwd1_data, fwd2_data;
  logic [7:0] fwd0_bytes, fwd1_bytes, fwd2_bytes;
  logic [9:0] rob_head;
  logic rob_flush_valid;
  logic [9:0] rob_flush_tag;
  logic rob_ret0_valid, rob_ret1_valid, rob_ret2_valid, rob_ret3_valid;
  logic [15:0] rob_ret0_handle, rob_ret1_handle, rob_ret2_handle, rob_ret3_handle;
  logic viol_valid;
  logic [9:0] viol_tag;
  logic apb_psel, apb_penable, apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready, apb_pslverr;

  lsq_top dut (.*);

  // clocks, apb_clk off the core grid
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // control and whole-output views
  wire [23:0] core_control = {ldv0_valid, ldv0_status, ldv1_valid, ldv1_status, ldv2_valid, ldv2_status,
                              stv0_valid, stv0_status, stv1_valid, stv1_status,
                              fwd0_valid, fwd1_valid, fwd2_valid, viol_valid};
  wire [1:0] apb_control = {apb_pready, apb_pslverr};
  wire [329:0] core_outputs = {ldv0_valid, ldv0_status, ldv0_handle, ldv1_valid, ldv1_status, ldv1_handle,
                               ldv2_valid, ldv2_status, ldv2_handle, stv0_valid, stv0_status, stv0_handle,
                               stv1_valid, stv1_status, stv1_handle, fwd0_valid, fwd0_data, fwd0_bytes,
                               fwd1_valid, fwd1_data, fwd1_bytes, fwd2_valid, fwd2_data, fwd2_bytes,
                               viol_valid, viol_tag};
  wire [33:0] apb_outputs = {apb_prdata, apb_pready, apb_pslverr};

  bit judge_control = 1'b0;
  bit judge_all = 1'b0;
  int core_cycles_judged;
  int apb_cycles_judged;
  int unknown_control;
  int unknown_outputs;
  string phase = "start";

  always @(negedge core_clk) begin
    if (judge_control) begin
      core_cycles_judged++;
      if ($isunknown(core_control)) begin
        unknown_control++;
        if (unknown_control <= 10)
          $display("%t %s: core control outputs unknown: %b", $realtime, phase, core_control);
      end
      if (judge_all && $isunknown(core_outputs)) begin
        unknown_outputs++;
        if (unknown_outputs <= 10)
          $display("%t %s: core outputs unknown after the drain: %b", $realtime, phase, core_outputs);
      end
    end
  end

  always @(negedge apb_clk) begin
    if (judge_control) begin
      apb_cycles_judged++;
      if ($isunknown(apb_control)) begin
        unknown_control++;
        if (unknown_control <= 10)
          $display("%t %s: APB control outputs unknown: %b", $realtime, phase, apb_control);
      end
      if (judge_all && $isunknown(apb_outputs)) begin
        unknown_outputs++;
        if (unknown_outputs <= 10)
          $display("%t %s: APB outputs unknown after the drain: %b", $realtime, phase, apb_outputs);
      end
    end
  end

  // stimulus
  // Data inputs stay unknown whenever their _valid is low, so that an output
  // which leaks them shows up as unknown.
  task automatic idle_core_inputs();
    {ldi0_valid, ldi1_valid, ldi2_valid, sti0_valid, sti1_valid} = '0;
    {rob_flush_valid, rob_ret0_valid, rob_ret1_valid, rob_ret2_valid, rob_ret3_valid} = '0;
    {ldi0_addr, ldi1_addr, ldi2_addr, sti0_addr, sti1_addr} = 'x;
    {ldi0_tag, ldi1_tag, ldi2_tag, sti0_tag, sti1_tag} = 'x;
    {ldi0_mask, ldi1_mask, ldi2_mask, sti0_mask, sti1_mask} = 'x;
    {sti0_data, sti1_data} = 'x;
    {rob_flush_tag, rob_ret0_handle, rob_ret1_handle, rob_ret2_handle, rob_ret3_handle} = 'x;
  endtask

  task automatic idle_apb_inputs();
    {apb_psel, apb_penable} = '0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(negedge apb_clk);
  endtask

  // reset of one domain at its minimum length, counted in both clocks
  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    fork
      core_cycles(CORE_RESET_CYCLES);
      apb_cycles(CORE_RESET_APB_CYCLES);
    join
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset();
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    fork
      apb_cycles(APB_RESET_CYCLES);
      core_cycles(APB_RESET_CORE_CYCLES);
    join
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
  endtask

  task automatic apb_access(input logic [11:0] address, input logic write, input logic [31:0] data);
    int waited = 0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 40);
    @(negedge apb_clk);
    idle_apb_inputs();
  endtask

  // a store, a load of the same bytes that forwards, and loads and a store to other banks
  task automatic traffic(input logic [9:0] first_tag);
    @(negedge core_clk);
    sti0_valid = 1'b1;
    sti0_addr = 48'h0000_1234_5640;
    sti0_tag = first_tag;
    sti0_mask = 8'h0f;
    sti0_data = 64'h0123_4567_89ab_cdef;
    ldi1_valid = 1'b1;
    ldi1_addr = 48'h0000_0000_0048;
    ldi1_tag = first_tag + 10'd1;
    ldi1_mask = 8'hff;
    @(negedge core_clk);
    idle_core_inputs();
    ldi0_valid = 1'b1;
    ldi0_addr = 48'h0000_1234_5640;
    ldi0_tag = first_tag + 10'd2;
    ldi0_mask = 8'h03;
    ldi2_valid = 1'b1;
    ldi2_addr = 48'h0000_0000_0050;
    ldi2_tag = first_tag + 10'd3;
    ldi2_mask = 8'h80;
    sti1_valid = 1'b1;
    sti1_addr = 48'h0000_0000_0058;
    sti1_tag = first_tag + 10'd4;
    sti1_mask = 8'hf0;
    sti1_data = 64'hfedc_ba98_7654_3210;
    @(negedge core_clk);
    idle_core_inputs();
  endtask

  task automatic drained(string name);
    phase = name;
    core_cycles(DRAIN_CYCLES);
    judge_all = 1'b1;
    core_cycles(DRAIN_CYCLES);
    judge_all = 1'b0;
  endtask

  initial begin
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    scan_in = 'x;
    rob_head = 'x;
    idle_core_inputs();
    idle_apb_inputs();
    {ldi0_valid, ldi1_valid, ldi2_valid, sti0_valid, sti1_valid} = 'x;
    {rob_flush_valid, rob_ret0_valid, rob_ret1_valid, rob_ret2_valid, rob_ret3_valid} = 'x;
    {apb_psel, apb_penable} = 'x;

    // both resets from an unknown state, at their minimum lengths
    phase = "both resets";
    fork
      begin
        fork
          core_cycles(CORE_RESET_CYCLES);
          apb_cycles(CORE_RESET_APB_CYCLES);
        join
        @(negedge core_clk);
        judge_control = 1'b1;
        idle_core_inputs();
        rob_head = 10'd0;
        core_rst_n = 1'b1;
      end
      begin
        fork
          apb_cycles(APB_RESET_CYCLES);
          core_cycles(APB_RESET_CORE_CYCLES);
        join
        @(negedge apb_clk);
        idle_apb_inputs();
        apb_rst_n = 1'b1;
      end
    join
    drained("after both resets");

    // traffic, then registers across the crossing
    phase = "traffic";
    core_cycles(2);
    traffic(10'd1);
    apb_access(12'h000, 1'b0, 'x);
    apb_access(12'h010, 1'b0, 'x);
    apb_access(12'h004, 1'b1, 32'h1);
    apb_access(12'h0fc, 1'b0, 'x);
    drained("after traffic");

    // core reset alone, in mid-traffic and during a counter read
    phase = "core reset";
    fork
      traffic(10'd20);
      apb_access(12'h014, 1'b0, 'x);
      begin
        core_cycles(2);
        pulse_core_reset();
      end
    join
    drained("after the core reset");

    // APB reset alone, during a counter read
    phase = "APB reset";
    rob_head = 10'd40;
    fork
      traffic(10'd40);
      apb_access(12'h018, 1'b0, 'x);
      pulse_apb_reset();
    join
    drained("after the APB reset");
    judge_control = 1'b0;

    if (unknown_control || unknown_outputs) begin
      $display("FAIL four-state reset: %0d cycles with an unknown control output, %0d with an unknown output after a drain",
               unknown_control, unknown_outputs);
      $error("unknown outputs after reset");
    end else begin
      $display("PASS four-state reset: no unknown control output in %0d core and %0d APB cycles, and every output known after each drain",
               core_cycles_judged, apb_cycles_judged);
    end
    $finish;
  end

  initial begin
    #20us;
    $display("FAIL four-state reset: the run did not finish in 20 us");
    $error("watchdog");
    $finish;
  end

endmodule
