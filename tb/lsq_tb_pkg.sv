package lsq_tb_pkg;

  localparam int NUM_LOADS = 3;
  localparam int NUM_STORES = 2;
  localparam int NUM_RETIRES = 4;
  localparam int NUM_BANKS = 8;
  localparam int NUM_SETS = 64;
  localparam int NUM_ENTRIES = 2 * NUM_SETS;
  localparam int NUM_SCAN_CHAINS = 69;

  // must equal the default of lsq_bank, which the bench cannot read
  localparam int BLOOM_COUNTERS = 128;
  localparam int HASH_WIDTH = $clog2(BLOOM_COUNTERS / 2);

  localparam int LOAD_LATENCY = 7;
  localparam int STORE_LATENCY = 8;

  // arrays and entry states
  localparam int LOAD_ARRAY = 0;
  localparam int STORE_ARRAY = 1;
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] LIVE = 2'd1;
  localparam logic [1:0] DRAINING = 2'd2;

  // verdict status
  localparam logic [2:0] ACCEPT = 3'd0;
  localparam logic [2:0] FORWARD = 3'd1;
  localparam logic [2:0] REPLAY_BANK = 3'd2;
  localparam logic [2:0] REPLAY_FULL = 3'd3;
  localparam logic [2:0] REPLAY_TWO = 3'd4;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_LOADS_ACCEPTED = 12'h010;
  localparam logic [11:0] REG_STORES_ACCEPTED = 12'h014;
  localparam logic [11:0] REG_FORWARDS = 12'h018;
  localparam logic [11:0] REG_REPLAY_BANK = 12'h01C;
  localparam logic [11:0] REG_REPLAY_FULL = 12'h020;
  localparam logic [11:0] REG_REPLAY_TWO = 12'h024;
  localparam logic [11:0] REG_FILTER_SKIPS = 12'h028;
  localparam logic [11:0] REG_VIOLATIONS = 12'h02C;
  localparam logic [11:0] REG_RETIRE_IGNORED = 12'h030;

  // counter numbers, in register order from 0x010
  localparam int CNT_LOADS_ACCEPTED = 0;
  localparam int CNT_STORES_ACCEPTED = 1;
  localparam int CNT_FORWARDS = 2;
  localparam int CNT_REPLAY_BANK = 3;
  localparam int CNT_REPLAY_FULL = 4;
  localparam int CNT_REPLAY_TWO = 5;
  localparam int CNT_FILTER_SKIPS = 6;
  localparam int CNT_VIOLATIONS = 7;
  localparam int CNT_RETIRE_IGNORED = 8;
  localparam int NUM_COUNTERS = 9;

  // minimum reset lengths
  localparam int CORE_RESET_CORE_CYCLES = 40;
  localparam int CORE_RESET_APB_CYCLES = 4;
  localparam int APB_RESET_APB_CYCLES = 4;
  localparam int APB_RESET_CORE_CYCLES = 8;

  // APB wait states while a request crosses to the core and back
  localparam int APB_MAX_WAIT = 12;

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
  } core_in_t;

  typedef struct packed {
    logic [NUM_LOADS-1:0] ldv_valid;
    logic [NUM_LOADS-1:0][2:0] ldv_status;
    logic [NUM_LOADS-1:0][15:0] ldv_handle;
    logic [NUM_STORES-1:0] stv_valid;
    logic [NUM_STORES-1:0][2:0] stv_status;
    logic [NUM_STORES-1:0][15:0] stv_handle;
    logic [NUM_LOADS-1:0] fwd_valid;
    logic [NUM_LOADS-1:0][63:0] fwd_data;
    logic [NUM_LOADS-1:0][7:0] fwd_bytes;
    logic viol_valid;
    logic [9:0] viol_tag;
  } core_out_t;

  // tag order
  function automatic bit is_older(logic [9:0] a, logic [9:0] b);
    logic [9:0] difference;
    difference = a - b;
    return difference[9];
  endfunction

  function automatic bit is_younger(logic [9:0] a, logic [9:0] b);
    return is_older(b, a);
  endfunction

  // a at or younger than b
  function automatic bit covers(logic [9:0] a, logic [9:0] b);
    return a == b || is_older(b, a);
  endfunction

  // address fields
  function automatic int unsigned bank_of(logic [47:0] addr);
    return int'(addr[5:3]);
  endfunction

  function automatic int unsigned set_of(logic [47:0] addr);
    return int'(addr[11:6]);
  endfunction

  function automatic logic [13:0] partial_of(logic [47:0] addr);
    return addr[25:12];
  endfunction

  function automatic logic [21:0] upper_of(logic [47:0] addr);
    return addr[47:26];
  endfunction

  function automatic logic [47:0] make_addr(logic [21:0] upper, logic [13:0] partial, int unsigned set,
                                            int unsigned bank);
    logic [47:0] addr;
    addr = '0;
    addr[47:26] = upper;
    addr[25:12] = partial;
    addr[11:6] = set[5:0];
    addr[5:3] = bank[2:0];
    return addr;
  endfunction

  function automatic logic [15:0] make_handle(int unsigned bank, int unsigned array, int unsigned entry);
    logic [15:0] handle;
    handle = '0;
    handle[10:8] = bank[2:0];
    handle[7] = array[0];
    handle[6:0] = entry[6:0];
    return handle;
  endfunction

  // filter hashes: XOR fold of the 20 set and partial address bits
  function automatic int unsigned fold(logic [19:0] value);
    logic [HASH_WIDTH-1:0] result;
    result = '0;
    for (int bit_index = 0; bit_index < 20; bit_index += HASH_WIDTH) begin
      for (int k = 0; k < HASH_WIDTH; k++) begin
        if (bit_index + k < 20) result[k] ^= value[bit_index + k];
      end
    end
    return int'(result);
  endfunction

  function automatic int unsigned hash0(logic [19:0] value);
    return fold(value);
  endfunction

  function automatic int unsigned hash1(logic [19:0] value);
    return BLOOM_COUNTERS / 2 + fold({value[9:0], value[19:10]});
  endfunction

  // pseudo-random numbers of the bench's own, so that a seed gives the same run in every simulator
  class lsq_random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = {32'h9E37_79B9, seed} ^ 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      logic [63:0] value;
      value = next();
      if (limit == 0) return 0;
      return int'(value[62:31] % limit);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [7:0] mask();
      logic [7:0] value;
      value = next() >> 11;
      if (value == 0) value = 8'h01;
      return value;
    endfunction
  endclass

endpackage
