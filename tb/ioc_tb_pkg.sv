// ---------------------------------------------------------------------------
// ioc_tb_pkg.sv : testbench types, random source and error log
// ---------------------------------------------------------------------------
package ioc_tb_pkg;
  import ioc_pkg::*;

  typedef logic [ADDR_BITS-1:0]   line_addr_t;
  typedef logic [LINE_BITS-1:0]   line_data_t;
  typedef logic [LINE_BITS/8-1:0] line_mask_t;
  typedef logic [BEAT_BITS-1:0]   beat_data_t;
  typedef logic [BEAT_BITS/8-1:0] beat_mask_t;

  // ------------------------------------------------------------------------
  // Socket link port signals
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic                 link_up;
    logic                 snp_valid;
    logic [1:0]           snp_kind;
    logic [ADDR_BITS-1:0] snp_addr;
    logic [ID_BITS-1:0]   snp_id;
    logic                 rsp_credit;
    logic                 fwd_credit;
    logic                 wr_valid;
    logic [ADDR_BITS-1:0] wr_addr;
    logic                 wr_beat;
    logic [31:0]          wr_be;
    logic [255:0]         wr_data;
    logic [3:0]           wr_cnflt;
    logic                 isn_credit;
    logic                 isr_valid;
    logic [ID_BITS-1:0]   isr_id;
    logic [1:0]           isr_kind;
  } port_out_t;

  typedef struct packed {
    logic                 peer_up;
    logic                 snp_credit;
    logic                 rsp_valid;
    logic [ID_BITS-1:0]   rsp_id;
    logic [1:0]           rsp_kind;
    logic                 fwd_valid;
    logic [ID_BITS-1:0]   fwd_id;
    logic                 fwd_beat;
    logic [255:0]         fwd_data;
    logic                 wr_credit;
    logic                 isn_valid;
    logic [ADDR_BITS-1:0] isn_addr;
    logic [ID_BITS-1:0]   isn_id;
    logic                 isr_credit;
  } port_in_t;

  // Initial credits that the agent grants a socket on rsp, fwd (beats) and isn
  localparam int AGENT_CREDITS [3] = '{16, 6, 6};
  localparam string CHANNEL_NAME [3] = '{"rsp", "fwd", "isn"};

  // ------------------------------------------------------------------------
  // Run state
  // ------------------------------------------------------------------------
  longint cycle = 0;
  int     errors = 0;

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // ------------------------------------------------------------------------
  // Random source
  // ------------------------------------------------------------------------
  // xorshift64*, so a run does not depend on the simulator's own seed
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'd1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      bit [63:0] span;
      if (high <= low) return low;
      span = 64'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function line_data_t line();
      line_data_t value;
      for (int word = 0; word < LINE_BITS / 64; word++) value[64*word +: 64] = next();
      return value;
    endfunction
  endclass

  random_source rng = new(64'd1);

  // ------------------------------------------------------------------------
  // Line helpers
  // ------------------------------------------------------------------------
  function automatic bit [63:0] mix(bit [63:0] value);
    value = value + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  // Home memory content of a line that no test has written
  function automatic line_data_t first_image(line_addr_t line);
    line_data_t value;
    for (int word = 0; word < LINE_BITS / 64; word++) begin
      value[64*word +: 64] = mix({18'(word), line});
    end
    return value;
  endfunction

  function automatic line_data_t merge_bytes(line_data_t old_value, line_mask_t mask, line_data_t new_value);
    line_data_t value;
    value = old_value;
    for (int byte_index = 0; byte_index < LINE_BITS / 8; byte_index++) begin
      if (mask[byte_index]) value[8*byte_index +: 8] = new_value[8*byte_index +: 8];
    end
    return value;
  endfunction

  function automatic line_mask_t differing_bytes(line_data_t one, line_data_t other);
    line_mask_t mask;
    for (int byte_index = 0; byte_index < LINE_BITS / 8; byte_index++) begin
      mask[byte_index] = one[8*byte_index +: 8] != other[8*byte_index +: 8];
    end
    return mask;
  endfunction

  // Home socket of a line under a HOME register value
  function automatic logic [1:0] home_of(line_addr_t line, logic [31:0] home_register);
    int shift;
    if (home_register[8]) return home_register[10:9];
    shift = int'(home_register[3:0]);
    return 2'((line >> shift) & 46'd3);
  endfunction

  // Slice of a line: the XOR of the 2-bit fields of the line address
  function automatic logic [1:0] slice_of(line_addr_t line);
    logic [1:0] folded;
    folded = 2'b00;
    for (int field = 0; field < ADDR_BITS / 2; field++) folded ^= line[2*field +: 2];
    return folded;
  endfunction

  function automatic string hex_line(line_addr_t line);
    return $sformatf("0x%012h", line);
  endfunction

endpackage
