// Compares every accepted stream beat with the reference model's lanes
module stream_scoreboard
  import readout_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tvalid,
  input  logic         tready,
  input  logic [255:0] tdata,
  input  logic [31:0]  tkeep,
  input  logic         tlast
);
  timeunit 1ns;
  timeprecision 1ps;

  int pass = 0;
  bit checking = 0;
  bit prefix = 0;
  bit ended = 0;
  int segment = 0;
  int lane = 0;
  int beats = 0;
  longint unsigned bytes_done = 0;
  int measure_first = -1;
  int measure_last = -1;
  real measured = 0.0;
  longint unsigned first_cycle = 0;
  longint unsigned last_cycle = 0;

  // Prefix mode accepts a stream cut after any whole segment, as an abort leaves it
  function automatic void begin_pass(int new_pass, bit prefix_only);
    pass = new_pass;
    prefix = prefix_only;
    checking = 1;
    ended = 0;
    segment = 0;
    lane = 0;
    beats = 0;
    bytes_done = 0;
  endfunction

  function automatic void abandon();
    checking = 0;
  endfunction

  // The next pass to end is measured from one beat to another
  function automatic void measure(int first_beat, int last_beat);
    measure_first = first_beat;
    measure_last = last_beat;
  endfunction

  function automatic int segment_lanes(int index);
    logic [127:0] head;
    logic [127:0] place;
    head = record_word(pass, index, 0);
    place = record_word(pass, index, 1);
    return 1 + int'(head[HEADER_FULL_TS]) + int'(place[63:32]) / 8;
  endfunction

  function automatic logic [63:0] expected_lane(int index, int position);
    logic [127:0] head;
    logic [127:0] place;
    int data_lane;
    head = record_word(pass, index, 0);
    place = record_word(pass, index, 1);
    if (position == 0)
      return head[63:0];
    if (head[HEADER_FULL_TS] && position == 1)
      return head[127:64];
    data_lane = position - 1 - int'(head[HEADER_FULL_TS]);
    return fill_lane(int'(place[65:64]), place[31:0] + 32'(8 * data_lane));
  endfunction

  function automatic string where(int lane_in_beat);
    return $sformatf("pass %0d beat %0d lane %0d (segment %0d of %0d, lane %0d)",
                     pass, beats, lane_in_beat, segment, pass_segments(pass), lane);
  endfunction

  function automatic void check_beat();
    int kept;
    logic [63:0] expected;
    logic [63:0] got;
    logic [127:0] place;
    if (!checking) begin
      fail($sformatf("stream beat with no pass running: tkeep %h tlast %b", tkeep, tlast));
      return;
    end
    if (!tlast && tkeep !== '1) begin
      fail($sformatf("%s: tkeep %h without tlast, expected all ones", where(0), tkeep));
      return;
    end
    case (tkeep)
      32'h0000_0000: kept = 0;
      32'h0000_00FF: kept = 1;
      32'h0000_FFFF: kept = 2;
      32'h00FF_FFFF: kept = 3;
      32'hFFFF_FFFF: kept = 4;
      default: kept = -1;
    endcase
    if (kept < 0 || (tlast && kept == 4)) begin
      fail($sformatf("%s: tkeep %h on the tlast beat, expected 0 to 3 whole lanes from lane 0",
                     where(0), tkeep));
      return;
    end
    for (int k = 0; k < kept; k++) begin
      got = tdata[64 * k +: 64];
      if (segment >= pass_segments(pass)) begin
        fail($sformatf("%s: lane %h beyond the expected stream, expected tlast", where(k), got));
        return;
      end
      expected = expected_lane(segment, lane);
      if (got !== expected) begin
        fail($sformatf("%s: expected %h, got %h", where(k), expected, got));
        return;
      end
      lane++;
      if (lane == segment_lanes(segment)) begin
        place = record_word(pass, segment, 1);
        bytes_done += longint'(place[63:32]);
        segment++;
        lane = 0;
      end
    end
    if (beats == measure_first)
      first_cycle = cycle;
    if (beats == measure_last)
      last_cycle = cycle;
    beats++;
    if (tlast) begin
      if (lane != 0)
        fail($sformatf("%s: tlast in the middle of a segment", where(kept)));
      else if (!prefix && segment != pass_segments(pass))
        fail($sformatf("%s: tlast after %0d of %0d segments", where(kept), segment, pass_segments(pass)));
      else if (!prefix && beats != pass_beats(pass))
        fail($sformatf("pass %0d ended after %0d beats, expected %0d", pass, beats, pass_beats(pass)));
      checking = 0;
      ended = 1;
      if (measure_last > measure_first && last_cycle > first_cycle)
        measured = 100.0 * real'(measure_last - measure_first) / real'(last_cycle - first_cycle);
      measure_first = -1;
      measure_last = -1;
    end
  endfunction

  always @(posedge clk)
    if (rst_n && tvalid && tready)
      check_beat();

endmodule
