// AXI4 read rules and the engine's own read rules on one memory port
module mem_port_checker
  import readout_tb_pkg::*;
#(
  parameter int CHANNEL = 0
)
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  input  logic         arready,
  input  logic [31:0]  araddr,
  input  logic [4:0]   arid,
  input  logic [7:0]   arlen,
  input  logic         rvalid,
  input  logic         rready,
  input  logic [4:0]   rid,
  input  logic         rlast
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_OUTSTANDING = 17;

  int outstanding = 0;
  int quiet_edges = 0;
  int descriptor_reads = 0;
  logic [31:0] descriptor_address;
  int bypasses = 0;
  bit order_known = 0;
  logic [3:0] oldest_id;
  logic [15:0] issued_ahead;
  int oldest_seq = 0;
  logic [16:0] open_row [16];
  bit open_row_valid [16];
  int outstanding_by_id [17];
  int reads = 0;
  bit reset_done = 0;
  bit in_reset = 0;
  bit held = 0;
  logic [31:0] held_addr;
  logic [4:0] held_id;
  logic [7:0] held_len;

  bit rehearsal = 0;

  function automatic string port_name();
    if (rehearsal)
      return "rehearsal";
    return $sformatf("mem%0d", CHANNEL);
  endfunction

  // Lines of this channel's segments in the running pass
  bit segment_lines [logic [31:0]];

  function automatic void load_segment_lines();
    logic [127:0] record;
    logic [31:0] line;
    int lines;
    segment_lines.delete();
    for (int s = 0; s < pass_segments(current_pass); s++) begin
      record = record_word(current_pass, s, 1);
      if (int'(record[65:64]) == CHANNEL) begin
        lines = int'((record[63:32] + 32'd31) >> 5);
        line = record[31:0];
        for (int k = 0; k < lines; k++)
          segment_lines[line + 32'(32 * k)] = 1;
      end
    end
  endfunction

  // Every line of a data read belongs to a segment of the running pass
  function automatic bit covered_by_segment(logic [31:0] line);
    return segment_lines.exists(line);
  endfunction

  // Lines that data reads of the running pass have asked for
  bit lines_read [logic [31:0]];

  function automatic bit line_read(logic [31:0] line);
    return lines_read.exists(line);
  endfunction

  // For the rehearsal of the checks on these lines
  function automatic void rehearse_lines(logic [31:0] first_line, int lines);
    lines_read.delete();
    for (int k = 0; k < lines; k++)
      lines_read[first_line + 32'(32 * k)] = 1;
  endfunction

  function automatic void check_address(logic [31:0] address, logic [4:0] id, logic [7:0] length);
    int beats;
    logic [32:0] stop;
    beats = int'(length) + 1;
    stop = {1'b0, address} + 33'(16 * beats);
    if ($isunknown({address, id, length}))
      fail($sformatf("%s read with unknown araddr, arid or arlen", port_name()));
    if (length > 8'd31)
      fail($sformatf("%s arlen %0d is above 31", port_name(), length));
    if (address[4:0] != 0)
      fail($sformatf("%s araddr %h is not a multiple of 32", port_name(), address));
    if (int'(address[10:0]) + 16 * beats > 2048)
      fail($sformatf("%s read at %h of %0d beats crosses a 2 KB page", port_name(), address, beats));
    if (id > 5'd16)
      fail($sformatf("%s arid %0d is above 16", port_name(), id));
    if (!pass_active || current_pass < 0) begin
      fail($sformatf("%s read at %h with no pass running", port_name(), address));
      return;
    end
    if (!pass_participates(current_pass, CHANNEL))
      fail($sformatf("%s read at %h in a single-channel pass of channel %0d",
                     port_name(), address, pass_channel(current_pass)));
    if (outstanding >= MAX_OUTSTANDING)
      fail($sformatf("%s has more than %0d reads outstanding", port_name(), MAX_OUTSTANDING));
    if (id == 5'd16) begin
      if (!in_index(current_pass, CHANNEL, address) || stop > index_end(current_pass, CHANNEL))
        fail($sformatf("%s descriptor read at %h of %0d beats is outside the index %h to %h",
                       port_name(), address, beats, index_start(current_pass, CHANNEL),
                       index_end(current_pass, CHANNEL)));
      if (outstanding_by_id[16] != 0)
        fail($sformatf("%s descriptor burst at %h issued while the burst at %h is outstanding, expected one at a time",
                       port_name(), address, descriptor_address));
      descriptor_address = address;
      expect_next_burst(address, beats);
    end else begin
      if (outstanding_by_id[id] != 0)
        fail($sformatf("%s read ID %0d reused while its earlier read is outstanding", port_name(), id));
      if (beats % 2 != 0)
        fail($sformatf("%s data read at %h has an odd beat count %0d", port_name(), address, beats));
      for (int line = 0; line < beats / 2; line++) begin
        if (!covered_by_segment(address + 32'(32 * line)))
          fail($sformatf("%s data read at %h of %0d beats reaches line %h outside every segment",
                         port_name(), address, beats, address + 32'(32 * line)));
        lines_read[address + 32'(32 * line)] = 1;
      end
      check_order(address, id);
    end
  endfunction

  // Descriptor bursts walk the index from its base, 16 beats each, the last
  // one shorter
  function automatic void expect_next_burst(logic [31:0] address, int beats);
    logic [31:0] expected_address;
    int expected_beats;
    expected_address = index_start(current_pass, CHANNEL) + 32'(256 * descriptor_reads);
    expected_beats = index_count(current_pass, CHANNEL) - 16 * descriptor_reads;
    if (expected_beats > 16)
      expected_beats = 16;
    if (address != expected_address || beats != expected_beats)
      fail($sformatf("%s descriptor burst %0d at %h of %0d beats, expected %h of %0d beats",
                     port_name(), descriptor_reads, address, beats, expected_address, expected_beats));
    descriptor_reads++;
  endfunction

  // Data reads take IDs 0 to 15 in the order they are planned, so the oldest
  // read not yet issued is known from the IDs seen so far. The first data
  // read of a pass finds no open row and must be the oldest. A read issued
  // ahead of the oldest must hit the open row of its bank (the row of the
  // last read issued to that bank), never with strict_age, and counts as
  // a bypass.
  function automatic void check_order(logic [31:0] address, logic [4:0] id);
    logic [3:0] bank;
    int distance;
    bank = address[14:11];
    if (!order_known) begin
      order_known = 1;
      oldest_id = id[3:0];
      oldest_seq = 0;
      issued_ahead = '0;
    end
    distance = int'(4'(id[3:0] - oldest_id));
    note_pick(oldest_seq + distance, address, id[3:0]);
    if (distance != 0) begin
      if (!open_row_valid[bank] || open_row[bank] != address[31:15])
        complain($sformatf("%s read ID %0d at %h (bank %0d, row %h) issued ahead of the oldest read, ID %0d, without a row hit",
                       port_name(), id, address, bank, address[31:15], oldest_id));
      if (strict_age())
        complain($sformatf("%s read ID %0d issued ahead of the oldest read, ID %0d, with strict_age set",
                       port_name(), id, oldest_id));
      bypasses++;
      issued_ahead[distance] = 1;
    end else begin
      oldest_id++;
      oldest_seq++;
      while (issued_ahead[1]) begin
        issued_ahead = issued_ahead >> 1;
        oldest_id++;
        oldest_seq++;
      end
      issued_ahead = issued_ahead >> 1;
    end
    open_row[bank] = address[31:15];
    open_row_valid[bank] = 1;
    settle_picks();
  endfunction

  // Each pick is judged against the reads known to wait beside it. Reads
  // enter the queue in the order of their IDs, so when a read is issued,
  // every older read not yet issued is waiting, and so is every read not
  // yet issued that is older than one issued before. Their addresses show
  // only when they are issued later, so the pick is judged then, against
  // the open rows at its own issue: no waiting read may have its row open
  // unless the issued read has its row open too and is older.
  typedef struct {
    int          seq;
    logic [3:0]  id;
    logic [31:0] address;
    int          base;
    logic [15:0] waiting;
    logic [16:0] rows [16];
    bit          rows_valid [16];
    bit          strict;
  } pick_t;

  logic [31:0] pick_address [int];
  logic [3:0] pick_id [int];
  int newest_issued_seq = -1;
  int queued_floor = -1;
  bit queue_full_armed = 0;
  pick_t picks [$];
  int picks_checked = 0;

  function automatic void note_pick(int seq, logic [31:0] address, logic [3:0] id);
    pick_t entry;
    int bound;
    if (queue_full_armed) begin
      queue_full_armed = 0;
      queued_floor = oldest_seq + 15;
    end
    bound = seq > newest_issued_seq ? seq : newest_issued_seq;
    if (queued_floor > bound)
      bound = queued_floor;
    entry.seq = seq;
    entry.id = id;
    entry.address = address;
    entry.base = oldest_seq;
    entry.waiting = '0;
    for (int k = 0; k < 16; k++)
      if (oldest_seq + k <= bound && oldest_seq + k != seq && !pick_address.exists(oldest_seq + k))
        entry.waiting[k] = 1;
    entry.rows = open_row;
    entry.rows_valid = open_row_valid;
    entry.strict = strict_age();
    picks.push_back(entry);
    pick_address[seq] = address;
    pick_id[seq] = id;
    if (seq > newest_issued_seq)
      newest_issued_seq = seq;
  endfunction

  function automatic bit open_in(pick_t entry, logic [31:0] address);
    logic [3:0] bank;
    bank = address[14:11];
    return entry.rows_valid[bank] && entry.rows[bank] == address[31:15];
  endfunction

  function automatic string read_at(pick_t entry, logic [3:0] id, logic [31:0] address);
    string state;
    state = "";
    if (open_in(entry, address))
      state = ", row open";
    return $sformatf("ID %0d at %h (bank %0d, row %h%s)", id, address, address[14:11], address[31:15], state);
  endfunction

  function automatic void judge_pick(pick_t entry);
    bit hit;
    int seq;
    string why;
    hit = open_in(entry, entry.address);
    why = "with its row open";
    if (hit)
      why = "older and with its row open as well";
    if (entry.strict)
      return;
    for (int k = 0; k < 16; k++) begin
      if (!entry.waiting[k])
        continue;
      seq = entry.base + k;
      if (open_in(entry, pick_address[seq]) && (!hit || seq < entry.seq))
        complain($sformatf("%s read %s issued while read %s waited, %s", port_name(),
                           read_at(entry, entry.id, entry.address), read_at(entry, pick_id[seq], pick_address[seq]),
                           why));
    end
    if (entry.waiting != '0)
      picks_checked++;
  endfunction

  function automatic void settle_picks();
    bit ready;
    int k;
    k = 0;
    while (k < picks.size()) begin
      ready = 1;
      for (int m = 0; m < 16; m++)
        if (picks[k].waiting[m] && !pick_address.exists(picks[k].base + m))
          ready = 0;
      if (ready) begin
        judge_pick(picks[k]);
        picks.delete(k);
      end else
        k++;
    end
  endfunction

  // The test calls this when the scheduler's queue holds all sixteen read
  // IDs, so every read up to fifteen past the oldest waits at the next pick
  function automatic void arm_full_queue();
    queue_full_armed = 1;
  endfunction

  function automatic int picks_open();
    return picks.size();
  endfunction

  function automatic void clear_order();
    bypasses = 0;
    order_known = 0;
    picks.delete();
    pick_address.delete();
    pick_id.delete();
    newest_issued_seq = -1;
    queued_floor = -1;
    queue_full_armed = 0;
    for (int b = 0; b < 16; b++)
      open_row_valid[b] = 0;
  endfunction

  function automatic void begin_pass();
    descriptor_reads = 0;
    drain_armed = 0;
    clear_order();
    load_segment_lines();
    lines_read.delete();
  endfunction

  // Rehearsal: the test feeds read issues of its own to a checker that
  // watches no port, and reads back what the order checks found, so that
  // each check is seen to fire on a known bad order
  string rehearsal_faults [$];

  function automatic void complain(string message);
    if (rehearsal)
      rehearsal_faults.push_back(message);
    else
      fail(message);
  endfunction

  function automatic bit strict_age();
    return !rehearsal && (pass_control(current_pass) & 32'h100) != 0;
  endfunction

  function automatic void rehearse(bit full_queue);
    rehearsal = 1;
    rehearsal_faults.delete();
    clear_order();
    queue_full_armed = full_queue;
  endfunction

  function automatic void rehearse_issue(logic [31:0] address, logic [4:0] id);
    check_order(address, id);
  endfunction

  // Queue drain. The test arms this when it opens a port whose slice has
  // filled the scheduler's queue behind a descriptor read held at the pins,
  // with no data read outstanding. The next sixteen data reads are then
  // the whole queue and hold every ID, so no read can join them. The first
  // was picked while it waited alone and must be the oldest. Each later
  // one must be the pick among those still waiting: the oldest whose row
  // is open, else the oldest.
  localparam int QUEUE_READS = 16;

  bit drain_armed = 0;
  int drains_checked = 0;
  logic [3:0] drain_oldest;
  bit drain_oldest_known;
  logic [16:0] drain_row [16];
  bit drain_row_valid [16];
  logic [31:0] drain_address [$];
  logic [3:0] drain_id [$];

  function automatic void arm_drain();
    if (outstanding != outstanding_by_id[16])
      fail($sformatf("%s queue drain armed with %0d data reads outstanding",
                     port_name(), outstanding - outstanding_by_id[16]));
    drain_armed = 1;
    drain_oldest_known = order_known;
    drain_oldest = oldest_id;
    drain_row = open_row;
    drain_row_valid = open_row_valid;
    drain_address.delete();
    drain_id.delete();
  endfunction

  function automatic int drain_age(int k);
    return int'(4'(drain_id[k] - drain_oldest));
  endfunction

  function automatic bit drain_hit(int k);
    logic [3:0] bank;
    bank = drain_address[k][14:11];
    return drain_row_valid[bank] && drain_row[bank] == drain_address[k][31:15];
  endfunction

  function automatic string drain_read(int k);
    return $sformatf("ID %0d at %h (bank %0d, row %h%s)", drain_id[k], drain_address[k],
                     drain_address[k][14:11], drain_address[k][31:15], drain_hit(k) ? ", row open" : "");
  endfunction

  function automatic void check_drain();
    bit seen [16];
    bit strict;
    int expected;
    int oldest;
    int oldest_hit;
    strict = (pass_control(current_pass) & 32'h100) != 0;
    if (!drain_oldest_known)
      drain_oldest = drain_id[0];
    for (int k = 0; k < QUEUE_READS; k++) begin
      if (seen[drain_id[k]])
        fail($sformatf("%s queue drain: ID %0d issued twice among the sixteen queued reads", port_name(), drain_id[k]));
      seen[drain_id[k]] = 1;
    end
    for (int k = 0; k < QUEUE_READS; k++) begin
      oldest = -1;
      oldest_hit = -1;
      for (int m = k; m < QUEUE_READS; m++) begin
        if (oldest < 0 || drain_age(m) < drain_age(oldest))
          oldest = m;
        if (drain_hit(m) && (oldest_hit < 0 || drain_age(m) < drain_age(oldest_hit)))
          oldest_hit = m;
      end
      expected = (k == 0 || strict || oldest_hit < 0) ? oldest : oldest_hit;
      if (expected != k)
        fail($sformatf("%s queue drain: read %0d of %0d issued was %s, expected %s", port_name(), k + 1,
                       QUEUE_READS, drain_read(k), drain_read(expected)));
      drain_row[drain_address[k][14:11]] = drain_address[k][31:15];
      drain_row_valid[drain_address[k][14:11]] = 1;
    end
    drains_checked++;
  endfunction

  function automatic void drain_issue(logic [31:0] address, logic [4:0] id);
    if (!drain_armed || id == 5'd16)
      return;
    drain_address.push_back(address);
    drain_id.push_back(id[3:0]);
    if (drain_address.size() == QUEUE_READS) begin
      drain_armed = 0;
      check_drain();
    end
  endfunction

  function automatic void drain_return(logic [4:0] id);
    if (drain_armed && id != 5'd16)
      fail($sformatf("%s queue drain: a data read returned after %0d of the %0d queued reads were issued, so the queue was not full",
                     port_name(), drain_address.size(), QUEUE_READS));
  endfunction

  always @(posedge clk) begin
    if (reset_done && $isunknown({arvalid, rready}))
      fail($sformatf("%s arvalid or rready is unknown after reset", port_name()));
    if ((in_reset || quiet_edges > 0) && (arvalid !== 1'b0 || rready !== 1'b0))
      fail($sformatf("%s arvalid or rready is high %s core_rst_n", port_name(),
                     in_reset ? "after an edge with" : "within five edges of releasing"));
    in_reset <= !rst_n;
    if (rst_n && in_reset)
      reset_done <= 1;
    if (!rst_n)
      quiet_edges <= 5;
    else if (quiet_edges > 0)
      quiet_edges <= quiet_edges - 1;
    if (!rst_n) begin
      held <= 0;
      outstanding = 0;
      for (int k = 0; k < 17; k++)
        outstanding_by_id[k] = 0;
    end else begin
      // A request is held unchanged until it is taken
      if (held && !arvalid)
        fail($sformatf("%s arvalid fell before arready", port_name()));
      if (held && arvalid && (araddr !== held_addr || arid !== held_id || arlen !== held_len))
        fail($sformatf("%s read request changed before arready: %h/%0d/%0d, was %h/%0d/%0d",
                       port_name(), araddr, arid, arlen, held_addr, held_id, held_len));
      held <= arvalid && !arready;
      held_addr <= araddr;
      held_id <= arid;
      held_len <= arlen;

      if (rvalid && rready && rlast) begin
        drain_return(rid);
        outstanding--;
        if (rid <= 5'd16)
          outstanding_by_id[rid]--;
      end
      if (arvalid && arready) begin
        check_address(araddr, arid, arlen);
        drain_issue(araddr, arid);
        outstanding++;
        if (arid <= 5'd16)
          outstanding_by_id[arid]++;
        reads++;
      end
    end
  end

endmodule
