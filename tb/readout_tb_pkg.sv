// Shared state of the readout testbench: case data, memory contents and run state
package readout_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // Case file layout
  localparam int CASE_WORDS = 1 << 16;
  localparam logic [31:0] CASE_MAGIC = 32'h5244_4342;
  localparam logic [31:0] CASE_VERSION = 32'd1;
  localparam int PASS_BLOCK_WORDS = 9;
  localparam int RECORD_WORDS = 2;

  // Register map
  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_PASS_SEGMENTS = 12'h090;
  localparam logic [11:0] REG_PASS_BYTES_LO = 12'h094;
  localparam logic [11:0] REG_PASS_BYTES_HI = 12'h098;

  localparam logic [31:0] CONTROL_START = 32'h1;
  localparam logic [31:0] CONTROL_ABORT = 32'h2;
  localparam logic [31:0] CONTROL_FIELDS = 32'h0000_0134;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  function automatic logic [11:0] index_base_register(int channel);
    return 12'h010 + 12'(16 * channel);
  endfunction

  function automatic logic [11:0] index_count_register(int channel);
    return 12'h014 + 12'(16 * channel);
  endfunction

  function automatic logic [11:0] drop_register(int channel);
    return 12'h050 + 12'(4 * channel);
  endfunction

  function automatic logic [11:0] malformed_register(int channel);
    return 12'h060 + 12'(4 * channel);
  endfunction

  function automatic logic [11:0] error_register(int channel);
    return 12'h070 + 12'(4 * channel);
  endfunction

  function automatic logic [11:0] bypass_register(int channel);
    return 12'h080 + 12'(4 * channel);
  endfunction

  localparam int HEADER_FULL_TS = 20;

  // Memory and stream behaviour, set by the test for each phase
  typedef struct {
    int arready_percent;
    int gap_percent;
    int gap_max;
    int latency_min;
    int latency_spread;
    int miss_penalty;
    int error_delay;
  } memory_profile_t;

  typedef struct {
    int stall_percent;
    int stall_short_max;
    int long_percent;
    int stall_long_max;
  } stream_profile_t;

  memory_profile_t memory_profile [4];
  stream_profile_t stream_profile;

  // Directed holds. A controller with ar_hold keeps arready low, and one
  // with descriptor_hold_from set keeps back the data of that descriptor
  // burst of the pass and of every later one. stream_hold keeps dma_tready
  // low.
  bit ar_hold [4];
  int descriptor_hold_from [4];
  bit stream_hold = 0;

  // Run state
  logic [127:0] case_words [0:CASE_WORDS-1];
  longint unsigned cycle = 0;
  int current_pass = -1;
  int pass_serial = 0;
  bit pass_active = 0;

  // Error beats of the current pass, by channel and address
  bit error_table [logic [33:0]];
  int error_table_pass = -1;

  // The four-state simulator ends a run with status 0 at $finish, so the
  // failure is raised as $fatal as well
  function automatic void fail(string message);
    $display("BENCH FAIL at core cycle %0d: %s", cycle, message);
    $fatal(1, "BENCH FAIL");
  endfunction

  // Segment contents: one hash of channel and address for every 8-byte lane,
  // the same function as the case generator's
  function automatic logic [63:0] fill_lane(int channel, logic [31:0] address);
    logic [63:0] value;
    value = {30'd0, 2'(channel), address[31:3], 3'd0};
    value = value * 64'h9E37_79B9_7F4A_7C15;
    value = value ^ (value >> 29);
    return value;
  endfunction

  function automatic logic [127:0] fill_beat(int channel, logic [31:0] address);
    return {fill_lane(channel, address + 32'd8), fill_lane(channel, address)};
  endfunction

  function automatic logic [63:0] random_step(logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  // Case data
  function automatic int pass_count();
    return int'(case_words[0][63:32]);
  endfunction

  function automatic int pass_offset(int pass);
    return int'(case_words[1 + pass][31:0]);
  endfunction

  function automatic logic [127:0] pass_word(int pass, int word);
    return case_words[pass_offset(pass) + word];
  endfunction

  function automatic logic [31:0] pass_field(int pass, int word, int channel);
    logic [127:0] value;
    value = pass_word(pass, word);
    return value[32 * channel +: 32];
  endfunction

  function automatic logic [31:0] pass_control(int pass);
    return pass_field(pass, 0, 0) & CONTROL_FIELDS;
  endfunction

  function automatic int pass_segments(int pass);
    return int'(pass_field(pass, 0, 1));
  endfunction

  function automatic int pass_beats(int pass);
    return int'(pass_field(pass, 0, 2));
  endfunction

  function automatic int pass_error_beats(int pass);
    return int'(pass_field(pass, 0, 3));
  endfunction

  function automatic bit pass_single(int pass);
    logic [31:0] control;
    control = pass_control(pass);
    return control[2];
  endfunction

  function automatic int pass_channel(int pass);
    logic [31:0] control;
    control = pass_control(pass);
    return int'(control[5:4]);
  endfunction

  function automatic bit pass_participates(int pass, int channel);
    return !pass_single(pass) || pass_channel(pass) == channel;
  endfunction

  function automatic logic [31:0] index_base(int pass, int channel);
    return pass_field(pass, 1, channel);
  endfunction

  function automatic int index_count(int pass, int channel);
    return int'(pass_field(pass, 2, channel));
  endfunction

  function automatic int index_offset(int pass, int channel);
    return int'(pass_field(pass, 3, channel) & 32'hFFFF);
  endfunction

  // Descriptors that the case file holds for a channel, or zero when it
  // holds the whole index. Past them the last one repeats, response included.
  function automatic int index_stored(int pass, int channel);
    return int'(pass_field(pass, 3, channel) >> 16);
  endfunction

  function automatic logic [31:0] expected_drop(int pass, int channel);
    return pass_field(pass, 4, channel);
  endfunction

  function automatic logic [31:0] expected_malformed(int pass, int channel);
    return pass_field(pass, 5, channel);
  endfunction

  function automatic logic [31:0] expected_errors(int pass, int channel);
    return pass_field(pass, 6, channel);
  endfunction

  function automatic logic [31:0] expected_pass_segments(int pass);
    return pass_field(pass, 7, 0);
  endfunction

  function automatic logic [47:0] expected_pass_bytes(int pass);
    logic [127:0] value;
    value = pass_word(pass, 7);
    return value[79:32];
  endfunction

  function automatic bit expected_status_error(int pass);
    logic [127:0] value;
    value = pass_word(pass, 7);
    return value[96];
  endfunction

  function automatic bit expected_last_error(int pass);
    logic [127:0] value;
    value = pass_word(pass, 7);
    return value[97];
  endfunction

  function automatic logic [127:0] record_word(int pass, int segment, int word);
    return case_words[int'(pass_field(pass, 8, 0)) + RECORD_WORDS * segment + word];
  endfunction

  function automatic logic [127:0] error_entry(int pass, int entry);
    return case_words[int'(pass_field(pass, 8, 1)) + entry];
  endfunction

  // Index region of a channel in a pass; the low eight bits of the base are ignored
  function automatic logic [31:0] index_start(int pass, int channel);
    return index_base(pass, channel) & 32'hFFFF_FF00;
  endfunction

  function automatic logic [32:0] index_end(int pass, int channel);
    return {1'b0, index_start(pass, channel)} + 33'(16 * index_count(pass, channel));
  endfunction

  function automatic bit in_index(int pass, int channel, logic [31:0] address);
    if (pass < 0 || !pass_participates(pass, channel))
      return 0;
    return address >= index_start(pass, channel) && {1'b0, address} < index_end(pass, channel);
  endfunction

  function automatic logic [31:0] stored_address(int pass, int channel, logic [31:0] address);
    int stored;
    stored = index_stored(pass, channel);
    if (stored == 0 || !in_index(pass, channel, address) || address - index_start(pass, channel) < 32'(16 * stored))
      return address;
    return index_start(pass, channel) + 32'(16 * (stored - 1));
  endfunction

  function automatic logic [127:0] memory_beat(int pass, int channel, logic [31:0] address);
    address = stored_address(pass, channel, address);
    if (in_index(pass, channel, address))
      return case_words[index_offset(pass, channel) + int'((address - index_start(pass, channel)) >> 4)];
    return fill_beat(channel, address);
  endfunction

  function automatic void load_error_table(int pass);
    logic [127:0] entry;
    error_table.delete();
    for (int k = 0; k < pass_error_beats(pass); k++) begin
      entry = error_entry(pass, k);
      error_table[entry[33:0]] = 1;
    end
    error_table_pass = pass;
  endfunction

  function automatic bit error_at(int pass, int channel, logic [31:0] address);
    if (pass < 0)
      return 0;
    if (pass != error_table_pass)
      load_error_table(pass);
    return error_table.exists({2'(channel), stored_address(pass, channel, address)});
  endfunction

endpackage
