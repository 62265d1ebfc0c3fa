module counter_gate_tb #(
  parameter int WIDTH = 6,
  parameter int RESET_CYCLES = 40
) (
  input logic [WIDTH-1:0] next_increment,
  input logic             core_reset,
  input logic             ctrl_write,
  input logic             ctrl_data
);

  // core_clk, one phase per step
  logic clk;

  initial clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  // The reset changes only after rising edges. The counter and the register
  // block sample it at rising edges alone, so an asynchronous assertion
  // within the cycle acts as one just after the edge before.
  logic       rst_n;
  logic [6:0] low_edges;
  logic       reset_done;

  initial begin
    rst_n = 1'b0;
    low_edges = '0;
    reset_done = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      rst_n <= !core_reset;
      low_edges <= '0;
    end else begin
      rst_n <= !core_reset && low_edges + 7'd1 >= 7'(RESET_CYCLES);
      if (low_edges != 7'h7F)
        low_edges <= low_edges + 7'd1;
      if (low_edges != '0)
        reset_done <= 1'b1;
    end
  end

  // CTRL.count_freeze and the event counts, both from core_clk registers
  logic             freeze;
  logic [WIDTH-1:0] increment;

  always @(posedge clk) begin
    if (!rst_n)
      freeze <= 1'b0;
    else if (ctrl_write)
      freeze <= ctrl_data;
  end

  always @(posedge clk)
    increment <= next_increment;

  // reference
  logic [31:0] reference;

  always @(posedge clk) begin
    if (!rst_n)
      reference <= '0;
    else if (!freeze)
      reference <= reference + 32'(increment);
  end

  // the changed counter, and a copy whose gate opens in every cycle without the freeze
  logic [31:0] count;
  logic [31:0] open_count;

  lsq_top_counter #(.WIDTH(WIDTH)) u_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .freeze    (freeze),
    .increment (increment),
    .count     (count)
  );

  lsq_top_counter_open #(.WIDTH(WIDTH)) u_open_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .freeze    (freeze),
    .increment (increment),
    .count     (open_count)
  );

  // the register block serves a counter read only with the core out of reset
  logic [31:0] read_count;
  logic [31:0] read_reference;
  logic [31:0] read_open_count;

  assign read_count = rst_n ? count : '0;
  assign read_reference = rst_n ? reference : '0;
  assign read_open_count = rst_n ? open_count : '0;

  always @* begin
    counter_read: assert (read_count == read_reference);
    cleared_in_reset: assert (low_edges < 7'd2 || count == '0);
    open_gate_read: assert (read_open_count == read_count);
    open_gate_count: assert (!reset_done || low_edges == 7'd1 || open_count == count);
  end

  // a frozen event lost, and a core reset taken while frozen
  always @* begin
    cover (rst_n && freeze && increment != '0 && count != '0);
    cover (reset_done && !rst_n && low_edges == '0 && freeze && count != '0);
  end

endmodule
