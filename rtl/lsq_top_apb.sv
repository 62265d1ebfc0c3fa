module lsq_top_apb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [1:0]  apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic        request_write,
  output logic [3:0]  request_index,
  output logic [1:0]  request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  // the low byte is the revision of the metal layers
  logic [7:0]  revision;
  logic [31:0] id_value;

  lsq_revision #(.VALUE(8'h01)) u_revision (
    .revision (revision)
  );

  assign id_value = {24'h4C53_01, revision};

  // address decode
  logic [9:0] word;
  logic       setup;
  logic       is_id;
  logic       is_ctrl;
  logic       is_status;
  logic       is_counter;
  logic       core_side;
  logic       mapped;

  assign word = apb_paddr;
  assign setup = apb_psel && !apb_penable;
  assign is_id = word == 10'd0;
  assign is_ctrl = word == 10'd1;
  assign is_status = word == 10'd2;
  assign is_counter = word >= 10'd4 && word <= 10'd12;
  assign core_side = is_ctrl || (is_counter && !apb_pwrite);
  assign mapped = is_id || is_ctrl || is_status || is_counter;

  // request and acknowledge
  logic acknowledge_sync;
  logic busy_q;
  logic failed_q;
  logic start;
  logic finish;

  lsq_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign start = setup && core_side;
  assign finish = busy_q && request && acknowledge_sync;

  // request rises only once the acknowledge of the previous transfer has fallen, and a core reset seen at any edge of the transfer fails it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      request <= 1'b0;
      failed_q <= 1'b0;
    end else begin
      busy_q <= start || (busy_q && !finish);
      request <= (start || busy_q) && !acknowledge_sync;
      failed_q <= start ? core_in_reset : busy_q && (failed_q || core_in_reset);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      request_write <= apb_pwrite;
      request_index <= apb_paddr[5:2];
      request_data <= apb_pwdata[1:0];
    end
  end

  // response registers
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [31:0] prdata_next;

  always_comb begin
    prdata_next = '0;
    if (setup && !apb_pwrite && is_id)
      prdata_next = id_value;
    if (setup && !apb_pwrite && is_status)
      prdata_next = {31'd0, core_in_reset};
    if (finish && !request_write && !failed_q && !core_in_reset)
      prdata_next = read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      pready_q <= (setup && !core_side) || finish;
      pslverr_q <= (setup && !mapped) || (finish && (failed_q || core_in_reset));
      prdata_q <= prdata_next;
    end
  end

  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

endmodule
