// Sort window. Each entry keeps a rank, its place in timestamp order, and
// the entry of rank 0 is the oldest. A new descriptor is compared with every
// entry in one cycle and the results are registered. The next cycle drops
// it or counts the entries that stay ahead of it, and the third writes it
// into a free entry and moves the later ranks up. The oldest entry is
// released as soon as the window is full, which gives the same sequence as
// releasing it when the next descriptor arrives.
module sort_window
  import readout_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Pass control
  input  logic                 pass_clear,
  input  logic                 aborting,
  input  logic                 index_done,

  // Descriptors from the FIFO
  output logic                 desc_ready,
  input  logic                 desc_valid,
  input  logic [TS_W-1:0]      desc_ts,
  input  logic [ADDR_W-6:0]    desc_line,
  input  logic [SEG_LEN_W-4:0] desc_len8,

  // Released segments
  input  logic                 release_ready,
  output logic                 release_valid,
  output logic [TS_W-1:0]      release_ts,
  output logic [ADDR_W-6:0]    release_line,
  output logic [SEG_LEN_W-4:0] release_len8,

  // Status
  output logic                 drained,
  output logic                 sts_drop
);

  localparam int DEPTH       = SORT_DEPTH;
  localparam int RANK_W      = $clog2(DEPTH);
  localparam int COUNT_W     = $clog2(DEPTH + 1);
  localparam int LINE_ADDR_W = ADDR_W - 5;
  localparam int LEN8_W      = SEG_LEN_W - 3;

  // Incoming descriptor
  logic                   in_valid_q;
  logic [TS_W-1:0]        in_ts_q;
  logic [LINE_ADDR_W-1:0] in_line_q;
  logic [LEN8_W-1:0]      in_len8_q;
  logic                   compared_q;
  logic [DEPTH-1:0]       later_q;
  logic                   stale_q;
  logic                   counted_q;
  logic [RANK_W-1:0]      new_rank_q;
  logic [DEPTH-1:0]       slot_q;

  // Entries
  logic [DEPTH-1:0]       valid_q;
  logic [RANK_W-1:0]      rank_q [DEPTH];
  logic [TS_W-1:0]        ts_q   [DEPTH];
  logic [LINE_ADDR_W-1:0] line_q [DEPTH];
  logic [LEN8_W-1:0]      len8_q [DEPTH];
  logic [COUNT_W-1:0]     count_q;
  logic [TS_W-1:0]        last_ts_q;
  logic                   released_any_q;
  logic                   drop_q;

  logic full;
  logic busy;
  logic compare;
  logic count;
  logic insert;
  logic finish;
  logic release_now;

  assign full        = (count_q == COUNT_W'(DEPTH));
  assign busy        = compared_q || counted_q;
  assign compare     = in_valid_q && !busy && !full && !aborting;
  assign count       = compared_q && !stale_q;
  assign insert      = counted_q;
  assign finish      = (compared_q && stale_q) || counted_q;
  assign release_now = release_ready && !aborting && !busy
                    && (full || (index_done && !in_valid_q && (count_q != '0)));

  // The next descriptor is read while this one is still being placed: it
  // lands in the input register on the edge that writes this one away.
  assign desc_ready = (!in_valid_q || busy) && !aborting;
  assign drained    = index_done && !in_valid_q && (count_q == '0);

  // Parallel compare against every entry
  logic [DEPTH-1:0] later;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      later[i] = valid_q[i] && (ts_q[i] > in_ts_q);
  end

  // Free entry and the new rank
  logic [DEPTH-1:0] free_onehot;

  always_comb begin
    free_onehot = '0;
    for (int i = DEPTH - 1; i >= 0; i--)
      if (!valid_q[i])
        free_onehot = DEPTH'(1) << i;
  end

  // Oldest entry
  logic [DEPTH-1:0] oldest;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      oldest[i] = valid_q[i] && (rank_q[i] == '0);
  end

  always_comb begin
    release_ts   = '0;
    release_line = '0;
    release_len8 = '0;
    for (int i = 0; i < DEPTH; i++) begin
      release_ts   = release_ts   | ({TS_W{oldest[i]}} & ts_q[i]);
      release_line = release_line | ({LINE_ADDR_W{oldest[i]}} & line_q[i]);
      release_len8 = release_len8 | ({LEN8_W{oldest[i]}} & len8_q[i]);
    end
  end

  assign release_valid = release_now;

  // Input stage and compare results
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      compared_q <= 1'b0;
      counted_q  <= 1'b0;
    end else if (pass_clear) begin
      in_valid_q <= 1'b0;
      compared_q <= 1'b0;
      counted_q  <= 1'b0;
    end else begin
      if (desc_valid)
        in_valid_q <= 1'b1;
      else if (finish)
        in_valid_q <= 1'b0;
      compared_q <= compare;
      counted_q  <= count;
    end
  end

  always_ff @(posedge core_clk) begin
    if (desc_valid) begin
      in_ts_q   <= desc_ts;
      in_line_q <= desc_line;
      in_len8_q <= desc_len8;
    end
    if (compare) begin
      later_q <= later;
      stale_q <= released_any_q && (in_ts_q < last_ts_q);
    end
    if (count) begin
      new_rank_q <= RANK_W'($countones(valid_q & ~later_q));
      slot_q     <= free_onehot;
    end
  end

  // Valid bits, ranks and count
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q        <= '0;
      count_q        <= '0;
      released_any_q <= 1'b0;
      drop_q         <= 1'b0;
    end else begin
      drop_q <= compared_q && stale_q && !pass_clear;
      if (pass_clear) begin
        valid_q        <= '0;
        count_q        <= '0;
        released_any_q <= 1'b0;
      end else if (insert) begin
        valid_q <= valid_q | slot_q;
        count_q <= count_q + 1'b1;
      end else if (release_now) begin
        valid_q        <= valid_q & ~oldest;
        count_q        <= count_q - 1'b1;
        released_any_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert && slot_q[i])
        rank_q[i] <= new_rank_q;
      else if (insert && later_q[i])
        rank_q[i] <= rank_q[i] + 1'b1;
      else if (release_now && valid_q[i] && !oldest[i])
        rank_q[i] <= rank_q[i] - 1'b1;
    end
  end

  // Entry payload, written once per descriptor
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (insert && slot_q[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [TS_W-1:0]        ts;
    logic [LINE_ADDR_W-1:0] line;
    logic [LEN8_W-1:0]      len8;

    always_ff @(posedge entry_clk) begin
      ts   <= in_ts_q;
      line <= in_line_q;
      len8 <= in_len8_q;
    end

    assign ts_q[i]   = ts;
    assign line_q[i] = line;
    assign len8_q[i] = len8;
  end

  // Last released timestamp
  logic last_clk;

  clock_gate u_last_gate (
    .clk         (core_clk),
    .enable      (release_now),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk)
    last_ts_q <= release_ts;

  assign sts_drop = drop_q;

endmodule
