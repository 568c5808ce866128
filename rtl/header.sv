// Builds the header lane of each segment. When the merge picks a segment we
// take its timestamp delta to the segment picked before it, in a stage of
// its own since the 64-bit subtraction and its overflow test fill a cycle.
// When the credit logic starts the segment its fields move to the header
// register, which the pack stage reads as the first line arrives. Each
// segment's error flag is gathered here from its lines, for the next header
// and the segment status.
module header
  import readout_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic                                    scan_en,
  input  logic                                    pass_start,

  // Next segment
  input  logic                                    next_valid,
  input  logic [1:0]                              next_channel,
  input  logic [TS_W-1:0]                         next_ts,
  input  logic [SEG_LEN_W-1:0]                    next_len,
  output logic                                    next_ready,
  output logic [$clog2(SEG_LEN_MAX/LINE_BYTES):0] next_lines,
  output logic [1:0]                              next_last_lanes,
  output logic                                    next_full,
  input  logic                                    promote,
  output logic                                    header_free,

  // Lines
  input  logic                                    line_error,
  input  logic                                    arrive_valid,
  input  logic                                    arrive_first,
  input  logic                                    arrive_last,
  output logic [LINE_W/LANES-1:0]                 header_lane,
  output logic [LINE_W/LANES-1:0]                 timestamp_lane,
  output logic                                    header_double,

  // Segment status
  output logic                                    sts_seg_valid,
  output logic [SEG_LEN_W-1:0]                    sts_seg_len,
  output logic                                    sts_seg_error
);

  localparam int LINE_COUNT_W = $clog2(SEG_LEN_MAX / LINE_BYTES) + 1;
  localparam int LINE_SHIFT = $clog2(LINE_BYTES);
  localparam int LANE_SHIFT = $clog2(LINE_BYTES / LANES);
  localparam int HIGH_W = TS_W - HDR_DELTA_W;

  // Delta stage
  logic                   compute;
  logic                   pass_first;
  logic [TS_W-1:0]        last_ts;
  logic [HDR_DELTA_W:0]   difference;
  logic                   borrow;
  logic                   high_same;
  logic                   high_next;
  logic                   full;
  logic [HDR_DELTA_W-1:0] next_delta;
  logic                   next_first;
  logic                   next_clk;

  assign compute = next_valid & ~next_ready;

  // The delta needs a timestamp lane when its upper word is not zero, that
  // is when the upper timestamp words differ by other than the borrow of the
  // lower subtraction. Testing it so keeps the test beside a 32-bit
  // subtraction rather than behind a 64-bit one.
  assign difference = {1'b0, next_ts[HDR_DELTA_W-1:0]} - {1'b0, last_ts[HDR_DELTA_W-1:0]};
  assign borrow = difference[HDR_DELTA_W];
  assign high_same = next_ts[TS_W-1:HDR_DELTA_W] == last_ts[TS_W-1:HDR_DELTA_W];
  assign high_next = next_ts[TS_W-1:HDR_DELTA_W] == last_ts[TS_W-1:HDR_DELTA_W] + HIGH_W'(1);
  assign full = pass_first | (borrow ? ~high_next : ~high_same);

  always_ff @(posedge clk) begin
    if (!reset_n || pass_start) begin
      pass_first <= 1'b1;
      next_ready <= 1'b0;
    end else begin
      if (compute)
        pass_first <= 1'b0;
      next_ready <= next_valid & ~promote;
    end
  end

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (compute),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  // The lane count of the last line is kept minus one, so a whole line
  // (len[4:3] of zero) wraps to three.
  always_ff @(posedge next_clk) begin
    last_ts <= next_ts;
    next_delta <= full ? '0 : difference[HDR_DELTA_W-1:0];
    next_full <= full;
    next_first <= pass_first;
    next_lines <= next_len[SEG_LEN_W-1:LINE_SHIFT]
                + LINE_COUNT_W'(next_len[LINE_SHIFT-1:0] != '0);
    next_last_lanes <= next_len[LINE_SHIFT-1:LANE_SHIFT] - 2'd1;
  end

  // Header register
  logic                   header_busy;
  logic                   header_taken;
  logic [SEG_LEN_W-1:0]   header_len;
  logic [1:0]             header_channel;
  logic                   header_first;
  logic                   header_full;
  logic [HDR_DELTA_W-1:0] header_delta;
  logic [TS_W-1:0]        header_ts;
  logic                   header_clk;

  assign header_taken = arrive_valid & arrive_first;
  assign header_free = ~header_busy | header_taken;

  always_ff @(posedge clk) begin
    if (!reset_n || pass_start)
      header_busy <= 1'b0;
    else if (promote)
      header_busy <= 1'b1;
    else if (header_taken)
      header_busy <= 1'b0;
  end

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (promote),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_len <= next_len;
    header_channel <= next_channel;
    header_first <= next_first;
    header_full <= next_full;
    header_delta <= next_delta;
    header_ts <= next_ts;
  end

  // Segment error
  logic line_error_q;
  logic segment_error;
  logic error_so_far;

  always_ff @(posedge clk)
    line_error_q <= line_error;

  assign error_so_far = (segment_error & ~arrive_first) | line_error_q;

  always_ff @(posedge clk) begin
    if (!reset_n || pass_start)
      segment_error <= 1'b0;
    else if (arrive_valid)
      segment_error <= error_so_far;
  end

  // Lanes
  always_comb begin
    header_lane = '0;
    header_lane[HDR_LEN_LSB +: SEG_LEN_W] = header_len;
    header_lane[HDR_CHANNEL_LSB +: 2] = header_channel;
    header_lane[HDR_PREV_ERROR_BIT] = segment_error;
    header_lane[HDR_FULL_TS_BIT] = header_full;
    header_lane[HDR_FIRST_BIT] = header_first;
    header_lane[HDR_DELTA_LSB +: HDR_DELTA_W] = header_delta;
  end

  assign timestamp_lane = header_ts;
  assign header_double = header_full;

  // Segment status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_seg_valid <= 1'b0;
      sts_seg_error <= 1'b0;
    end else begin
      sts_seg_valid <= arrive_valid & arrive_last;
      if (arrive_valid && arrive_last)
        sts_seg_error <= error_so_far;
    end
  end

  always_ff @(posedge clk)
    if (header_taken)
      sts_seg_len <= header_len;

endmodule
