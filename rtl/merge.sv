// Picks the next segment of the stream. Each slice's announcement sits in
// our input flops, and a slice is ignored from the cycle we take its segment
// until its ann_tag changes. Once every participating slice shows a settled
// head or its end mark, the smallest timestamp wins, the lower channel on
// ties, and it waits here as the next segment until the credit logic starts
// it. The pass is complete when every participating slice shows its end mark
// and no segment is left. After an abort we take nothing more, and the end
// of the stream waits for the flush.
module merge
  import readout_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  // Pass control
  input  logic                          ctl_start,
  input  logic                          ctl_abort,
  input  logic                          ctl_flush,
  input  logic                          ctl_single,
  input  logic [1:0]                    ctl_channel,

  // Announcements
  input  logic [CHANNELS-1:0]           ann_valid,
  input  logic [CHANNELS-1:0]           ann_tag,
  input  logic [CHANNELS*TS_W-1:0]      ann_ts,
  input  logic [CHANNELS*SEG_LEN_W-1:0] ann_len,
  input  logic [CHANNELS-1:0]           ann_end,
  output logic [CHANNELS-1:0]           ann_take,

  // Pass state for the other units
  output logic                          pass_start,
  output logic                          flush,
  output logic                          end_request,
  output logic                          single_pass,

  // Next segment
  output logic                          next_valid,
  output logic [1:0]                    next_channel,
  output logic [TS_W-1:0]               next_ts,
  output logic [SEG_LEN_W-1:0]          next_len,
  input  logic                          promote,
  input  logic                          current_valid
);

  // A slice shows the new pass a few cycles after our start, so until then
  // its end mark or head can still be the last pass's. We look at no
  // announcement for this many cycles after start.
  localparam logic [3:0] START_HOLD = 4'd8;

  localparam int PAIRS = CHANNELS * (CHANNELS - 1) / 2;

  function automatic int pair_index(int first, int second);
    return first * (2 * CHANNELS - first - 1) / 2 + second - first - 1;
  endfunction

  // Input flops
  logic                 start_q;
  logic                 abort_q;
  logic                 flush_q;
  logic                 single_q;
  logic [1:0]           channel_q;
  logic [CHANNELS-1:0]  valid_q;
  logic [CHANNELS-1:0]  tag_q;
  logic [CHANNELS-1:0]  end_q;
  logic [TS_W-1:0]      ts_q [CHANNELS];
  logic [SEG_LEN_W-1:0] len_q [CHANNELS];

  // The ports come from the top's flops, which are low in reset, so these
  // need no reset of their own.
  always_ff @(posedge clk) begin
    start_q <= ctl_start;
    abort_q <= ctl_abort;
    flush_q <= ctl_flush;
    single_q <= ctl_single;
    channel_q <= ctl_channel;
    valid_q <= ann_valid;
    tag_q <= ann_tag;
    end_q <= ann_end;
    for (int s = 0; s < CHANNELS; s++) begin
      ts_q[s] <= ann_ts[s*TS_W +: TS_W];
      len_q[s] <= ann_len[s*SEG_LEN_W +: SEG_LEN_W];
    end
  end

  // Pass state
  logic                pass_active;
  logic                aborting;
  logic                stopping;
  logic [3:0]          hold;
  logic [CHANNELS-1:0] participants;
  logic                looking;
  logic                complete;

  assign pass_start = start_q;
  assign flush = flush_q;
  assign stopping = aborting | abort_q;
  assign looking = pass_active & (hold == '0) & ~stopping & ~next_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_active <= 1'b0;
      aborting <= 1'b0;
      hold <= '0;
      participants <= '0;
      single_pass <= 1'b0;
      end_request <= 1'b0;
    end else if (start_q) begin
      pass_active <= 1'b1;
      aborting <= 1'b0;
      hold <= START_HOLD;
      participants <= single_q ? CHANNELS'(1) << channel_q : '1;
      single_pass <= single_q;
      end_request <= 1'b0;
    end else begin
      if (abort_q)
        aborting <= 1'b1;
      if (hold != '0)
        hold <= hold - 1'b1;
      end_request <= complete | (flush_q & pass_active);
      if (complete | flush_q)
        pass_active <= 1'b0;
    end
  end

  // Heads
  // A head is settled once it has stood in the input flops for a cycle, so
  // that the registered compares below already hold its timestamp.
  logic [CHANNELS-1:0] taken;
  logic [CHANNELS-1:0] taken_tag;
  logic [CHANNELS-1:0] settled;
  logic [CHANNELS-1:0] fresh;
  logic [CHANNELS-1:0] head;
  logic [CHANNELS-1:0] ended;
  logic [CHANNELS-1:0] candidate;
  logic [CHANNELS-1:0] winner;
  logic [CHANNELS-1:0] take_now;
  logic                pick;

  assign fresh = ~taken | (tag_q ^ taken_tag);
  assign head = fresh & valid_q & settled;
  assign ended = fresh & ~valid_q & end_q;
  assign candidate = participants & head;
  assign pick = looking & (&(~participants | head | ended)) & (|candidate);
  assign take_now = pick ? winner : '0;
  assign complete = looking & (&(~participants | ended)) & ~current_valid;

  always_ff @(posedge clk) begin
    if (!reset_n || start_q) begin
      taken <= '0;
      settled <= '0;
      ann_take <= '0;
    end else begin
      taken <= (taken & ~(tag_q ^ taken_tag)) | take_now;
      settled <= fresh & valid_q;
      ann_take <= take_now;
    end
  end

  always_ff @(posedge clk)
    for (int s = 0; s < CHANNELS; s++)
      if (take_now[s])
        taken_tag[s] <= tag_q[s];

  // Timestamp order, for each pair of slices
  // The halves of each 64-bit compare are registered apart and joined in
  // the pick, which has time to spare.
  logic [PAIRS-1:0]    high_less;
  logic [PAIRS-1:0]    high_equal;
  logic [PAIRS-1:0]    low_order;
  logic [PAIRS-1:0]    order;
  logic [CHANNELS-1:0] wins [CHANNELS];

  always_ff @(posedge clk)
    for (int i = 0; i < CHANNELS; i++)
      for (int j = i + 1; j < CHANNELS; j++) begin
        high_less[pair_index(i, j)] <= ts_q[i][TS_W-1:TS_W/2] < ts_q[j][TS_W-1:TS_W/2];
        high_equal[pair_index(i, j)] <= ts_q[i][TS_W-1:TS_W/2] == ts_q[j][TS_W-1:TS_W/2];
        low_order[pair_index(i, j)] <= ts_q[i][TS_W/2-1:0] <= ts_q[j][TS_W/2-1:0];
      end

  assign order = high_less | (high_equal & low_order);

  always_comb begin
    for (int s = 0; s < CHANNELS; s++)
      for (int t = 0; t < CHANNELS; t++)
        if (s < t)
          wins[s][t] = order[pair_index(s, t)];
        else if (s > t)
          wins[s][t] = ~order[pair_index(t, s)];
        else
          wins[s][t] = 1'b1;
  end

  always_comb
    for (int s = 0; s < CHANNELS; s++)
      winner[s] = candidate[s] & (&(wins[s] | ~candidate));

  // Next segment
  logic [1:0]           pick_channel;
  logic [TS_W-1:0]      pick_ts;
  logic [SEG_LEN_W-1:0] pick_len;
  logic                 next_clk;

  always_comb begin
    pick_channel = '0;
    pick_ts = '0;
    pick_len = '0;
    for (int s = 0; s < CHANNELS; s++) begin
      pick_channel = pick_channel | (winner[s] ? 2'(s) : 2'd0);
      pick_ts = pick_ts | (ts_q[s] & {TS_W{winner[s]}});
      pick_len = pick_len | (len_q[s] & {SEG_LEN_W{winner[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start_q)
      next_valid <= 1'b0;
    else if (pick)
      next_valid <= 1'b1;
    else if (promote || flush_q)
      next_valid <= 1'b0;
  end

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (pick),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_channel <= pick_channel;
    next_ts <= pick_ts;
    next_len <= pick_len;
  end

endmodule
