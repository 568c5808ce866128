// Issues the line credits of the segment on the stream. A credit goes to
// the slice of the current segment while we hold a line token from it and
// staging has lanes free for the line, and the first credit of a segment
// also charges its header lanes. The next segment becomes current at the
// edge of the last credit, so its credits follow without a gap. A delay
// line as long as the credit round trip tells the datapath which segment
// and line each arriving beat is.
module credit_control
  import readout_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,

  // Pass state
  input  logic                                    pass_start,
  input  logic                                    flush,
  input  logic                                    end_request,
  input  logic                                    single_pass,

  // Tokens and credits
  input  logic [CHANNELS-1:0]                     line_avail,
  output logic [CHANNELS-1:0]                     line_credit,

  // Next segment
  input  logic                                    next_valid,
  input  logic                                    next_ready,
  input  logic [1:0]                              next_channel,
  input  logic [$clog2(SEG_LEN_MAX/LINE_BYTES):0] next_lines,
  input  logic [1:0]                              next_last_lanes,
  input  logic                                    next_full,
  input  logic                                    header_free,
  input  logic                                    beat_released,
  output logic                                    promote,
  output logic                                    current_valid,

  // Line arriving at the input flops
  output logic                                    arrive_valid,
  output logic                                    arrive_first,
  output logic                                    arrive_last,
  output logic [1:0]                              arrive_lanes,
  output logic                                    arrive_end,

  output logic                                    sts_idle
);

  localparam int LINE_COUNT_W = $clog2(SEG_LEN_MAX / LINE_BYTES) + 1;
  localparam int TOKEN_W = $clog2(RB_LINES + 1);
  localparam int PIPE_DEPTH = CREDIT_LATENCY + 1;

  // Staging space in lanes. One beat is kept back for the tlast beat, which
  // can follow a full FIFO without a lane of its own.
  localparam int SPACE_LANES = LANES * (STAGING_BEATS - 1);
  localparam int SPACE_W = $clog2(SPACE_LANES + 1);

  // A credit needs room for a whole line and two header lanes
  localparam int CREDIT_LANES = LANES + 2;

  // Credits are paced at the output rate of four lanes a cycle. At one beat
  // a cycle every beat takes one write and one read of the two SRAMs, with
  // no cycle to spare, so lanes must not come in faster than they leave.
  // The bucket holds a credit's worth and three lanes more, so a segment's
  // header lane costs a quarter of a credit cycle and no more.
  localparam int PACE_LANES = CREDIT_LANES + LANES - 1;
  localparam int PACE_W = $clog2(PACE_LANES + LANES + 1);

  // Current segment
  logic                    current_first;
  logic                    current_last;
  logic                    current_full;
  logic [CHANNELS-1:0]     current_select;
  logic [1:0]              current_last_lanes;
  logic [LINE_COUNT_W-1:0] current_remaining;

  // Tokens, space and pace
  logic [CHANNELS-1:0]     avail_q;
  logic [TOKEN_W-1:0]      tokens [CHANNELS];
  logic [CHANNELS-1:0]     has_token;
  logic [SPACE_W-1:0]      space;
  logic                    space_ok;
  logic [PACE_W-1:0]       pace;
  logic                    pace_ok;

  // Credit decision
  // The decision settles late in the cycle and steers some sixty flops, so
  // what a credit would change is worked out ahead of it both ways, and the
  // decision only picks one.
  logic                    credit;
  logic [CHANNELS-1:0]     spend;
  logic [2:0]              line_lanes;
  logic [2:0]              charge;
  logic [SPACE_W-1:0]      space_kept;
  logic [SPACE_W-1:0]      space_spent;
  logic [PACE_W-1:0]       pace_kept;
  logic [PACE_W-1:0]       pace_spent;

  // Back-to-back credits
  // Drains of one slice in consecutive cycles block its return-buffer
  // writes, so its channel stalls and restarts with its skid empty. We
  // allow them only in a merged pass, where the slice refills during the
  // other slices' segments, and once the rest of its segment is written.
  // Otherwise every other cycle is left for a write.
  logic                    repeat_credit;
  logic                    burst_q;
  logic [TOKEN_W-1:0]      current_tokens;
  logic [TOKEN_W-1:0]      next_tokens;

  assign repeat_credit = |(line_credit & current_select);

  // Segments taken before an abort are still sent in full, so an abort
  // changes nothing here.
  assign credit = current_valid & (|(current_select & has_token)) & space_ok & pace_ok
                & (burst_q | ~repeat_credit);
  assign spend = credit ? current_select : '0;
  assign promote = next_valid & next_ready & header_free
                 & (~current_valid | (credit & current_last));

  assign line_lanes = current_last ? {1'b0, current_last_lanes} + 3'd1 : 3'(LANES);
  assign charge = line_lanes + (current_first ? (current_full ? 3'd2 : 3'd1) : 3'd0);

  always_comb begin
    space_kept = space + (beat_released ? SPACE_W'(LANES) : '0);
    space_spent = space_kept - SPACE_W'(charge);
    pace_kept = pace + PACE_W'(LANES);
    if (pace_kept > PACE_W'(PACE_LANES))
      pace_kept = PACE_W'(PACE_LANES);
    pace_spent = pace + PACE_W'(LANES) - PACE_W'(charge);
    if (pace_spent > PACE_W'(PACE_LANES))
      pace_spent = PACE_W'(PACE_LANES);
  end

  always_ff @(posedge clk) begin
    if (!reset_n || pass_start || flush)
      current_valid <= 1'b0;
    else if (promote)
      current_valid <= 1'b1;
    else if (credit && current_last)
      current_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (promote) begin
      current_first <= 1'b1;
      current_last <= next_lines == LINE_COUNT_W'(1);
      current_full <= next_full;
      current_select <= CHANNELS'(1) << next_channel;
      current_last_lanes <= next_last_lanes;
      current_remaining <= next_lines;
    end else if (credit) begin
      current_first <= 1'b0;
      current_last <= current_remaining == LINE_COUNT_W'(2);
      current_remaining <= current_remaining - 1'b1;
    end
  end

  // Tokens
  always_ff @(posedge clk)
    avail_q <= line_avail;

  always_ff @(posedge clk) begin
    for (int s = 0; s < CHANNELS; s++) begin
      if (!reset_n || pass_start || flush) begin
        tokens[s] <= '0;
        has_token[s] <= 1'b0;
      end else if (avail_q[s] && !spend[s]) begin
        tokens[s] <= tokens[s] + 1'b1;
        has_token[s] <= 1'b1;
      end else if (!avail_q[s] && spend[s]) begin
        tokens[s] <= tokens[s] - 1'b1;
        has_token[s] <= tokens[s] > TOKEN_W'(1);
      end
    end
  end

  // Whole segment written
  // Tokens only fall with the credits that also count the segment down,
  // so once the tokens cover the rest of the segment they keep covering
  // it. At a promote a spend from the same slice may still be on its way,
  // so the next segment needs one token more than its lines.
  always_comb begin
    current_tokens = '0;
    next_tokens = '0;
    for (int s = 0; s < CHANNELS; s++) begin
      current_tokens = current_tokens | (tokens[s] & {TOKEN_W{current_select[s]}});
      next_tokens = next_tokens | (tokens[s] & {TOKEN_W{next_channel == 2'(s)}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || pass_start || flush || single_pass)
      burst_q <= 1'b0;
    else if (promote)
      burst_q <= LINE_COUNT_W'(next_tokens) > next_lines;
    else if (current_valid && LINE_COUNT_W'(current_tokens) >= current_remaining)
      burst_q <= 1'b1;
  end

  // Staging space and pace
  always_ff @(posedge clk) begin
    if (!reset_n || pass_start) begin
      space <= SPACE_W'(SPACE_LANES);
      space_ok <= 1'b1;
    end else if (credit) begin
      space <= space_spent;
      space_ok <= space_spent >= SPACE_W'(CREDIT_LANES);
    end else begin
      space <= space_kept;
      space_ok <= space_kept >= SPACE_W'(CREDIT_LANES);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pace <= PACE_W'(PACE_LANES);
      pace_ok <= 1'b1;
    end else if (credit) begin
      pace <= pace_spent;
      pace_ok <= pace_spent >= PACE_W'(CREDIT_LANES);
    end else begin
      pace <= pace_kept;
      pace_ok <= pace_kept >= PACE_W'(CREDIT_LANES);
    end
  end

  // Credit flops
  always_ff @(posedge clk) begin
    if (!reset_n)
      line_credit <= '0;
    else
      line_credit <= spend;
  end

  // Delay line from the credit flop to the line's input flop
  logic [PIPE_DEPTH-1:0] pipe_valid;
  logic [PIPE_DEPTH-1:0] pipe_first;
  logic [PIPE_DEPTH-1:0] pipe_last;
  logic [PIPE_DEPTH-1:0] pipe_end;
  logic [1:0]            pipe_lanes [PIPE_DEPTH];

  always_ff @(posedge clk) begin
    if (!reset_n || pass_start) begin
      pipe_valid <= '0;
      pipe_first <= '0;
      pipe_last <= '0;
      pipe_end <= '0;
    end else begin
      pipe_valid <= {pipe_valid[PIPE_DEPTH-2:0], credit};
      pipe_first <= {pipe_first[PIPE_DEPTH-2:0], credit & current_first};
      pipe_last <= {pipe_last[PIPE_DEPTH-2:0], credit & current_last};
      pipe_end <= {pipe_end[PIPE_DEPTH-2:0], end_request};
    end
  end

  always_ff @(posedge clk) begin
    pipe_lanes[0] <= current_last ? current_last_lanes : 2'd3;
    for (int i = 1; i < PIPE_DEPTH; i++)
      pipe_lanes[i] <= pipe_lanes[i-1];
  end

  assign arrive_valid = pipe_valid[PIPE_DEPTH-1];
  assign arrive_first = pipe_first[PIPE_DEPTH-1];
  assign arrive_last = pipe_last[PIPE_DEPTH-1];
  assign arrive_lanes = pipe_lanes[PIPE_DEPTH-1];
  assign arrive_end = pipe_end[PIPE_DEPTH-1];

  // Idle once no segment is chosen, current or on its way in
  always_ff @(posedge clk) begin
    if (!reset_n)
      sts_idle <= 1'b1;
    else
      sts_idle <= ~current_valid & ~next_valid & ~(|pipe_valid);
  end

endmodule
