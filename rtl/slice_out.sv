// Slice output. Released segments wait in a small queue whose head is the
// announcement register itself, and ann_tag toggles on the edge that shows
// the state after a take. Drained lines are registered here with their
// data and error forced to zero between lines, for the OR in the spine.
module slice_out
  import readout_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Pass control
  input  logic                 pass_clear,
  input  logic                 pass_active,
  input  logic                 window_drained,

  // Released segments
  input  logic                 release_valid,
  input  logic [TS_W-1:0]      release_ts,
  input  logic [SEG_LEN_W-4:0] release_len8,
  output logic                 announce_room,
  output logic                 announce_full,
  output logic [3:0]           announce_count,

  // Announcements
  input  logic                 take,
  output logic                 ann_valid,
  output logic                 ann_tag,
  output logic [TS_W-1:0]      ann_ts,
  output logic [SEG_LEN_W-1:0] ann_len,
  output logic                 ann_end,

  // Lines from the return buffer
  input  logic                 drained_valid,
  input  logic [LINE_W-1:0]    drained_data,
  input  logic                 drained_error,
  output logic                 line_valid,
  output logic [LINE_W-1:0]    line_data,
  output logic                 line_error
);

  // Segments waiting behind the announcement register
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_PTR_W = $clog2(QUEUE_DEPTH);
  localparam int LEN8_W      = SEG_LEN_W - 3;

  logic [TS_W-1:0]        queue_ts_q   [QUEUE_DEPTH];
  logic [LEN8_W-1:0]      queue_len8_q [QUEUE_DEPTH];
  logic [QUEUE_PTR_W-1:0] wr_ptr_q;
  logic [QUEUE_PTR_W-1:0] rd_ptr_q;
  logic [QUEUE_PTR_W:0]   count_q;

  logic              head_valid_q;
  logic [TS_W-1:0]   head_ts_q;
  logic [LEN8_W-1:0] head_len8_q;
  logic              tag_q;
  logic              end_q;

  logic pop;
  logic queue_pop;
  logic queue_push;
  logic head_from_release;
  logic head_valid_next;

  assign pop               = take && head_valid_q;
  assign queue_pop         = (pop || !head_valid_q) && (count_q != '0);
  assign head_from_release = release_valid && (count_q == '0) && (pop || !head_valid_q);
  assign queue_push        = release_valid && !head_from_release;
  assign head_valid_next   = (head_valid_q && !pop) || queue_pop || head_from_release;

  assign announce_full  = head_valid_q && (count_q == (QUEUE_PTR_W + 1)'(QUEUE_DEPTH));
  assign announce_room  = !announce_full;
  assign announce_count = 4'(count_q) + 4'(head_valid_q);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wr_ptr_q     <= '0;
      rd_ptr_q     <= '0;
      count_q      <= '0;
      head_valid_q <= 1'b0;
      tag_q        <= 1'b0;
      end_q        <= 1'b0;
    end else if (pass_clear) begin
      wr_ptr_q     <= '0;
      rd_ptr_q     <= '0;
      count_q      <= '0;
      head_valid_q <= 1'b0;
      end_q        <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      end_q        <= pass_active && window_drained && !head_valid_next;
      if (pop)
        tag_q <= !tag_q;
      if (queue_push)
        wr_ptr_q <= wr_ptr_q + 1'b1;
      if (queue_pop)
        rd_ptr_q <= rd_ptr_q + 1'b1;
      count_q <= count_q + (QUEUE_PTR_W + 1)'(queue_push) - (QUEUE_PTR_W + 1)'(queue_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_ts_q   <= '0;
      head_len8_q <= '0;
    end else if (queue_pop) begin
      head_ts_q   <= queue_ts_q[rd_ptr_q];
      head_len8_q <= queue_len8_q[rd_ptr_q];
    end else if (head_from_release) begin
      head_ts_q   <= release_ts;
      head_len8_q <= release_len8;
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic entry_clk;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (queue_push && (wr_ptr_q == QUEUE_PTR_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [TS_W-1:0]   ts;
    logic [LEN8_W-1:0] len8;

    always_ff @(posedge entry_clk) begin
      ts   <= release_ts;
      len8 <= release_len8;
    end

    assign queue_ts_q[i]   = ts;
    assign queue_len8_q[i] = len8;
  end

  assign ann_valid = head_valid_q;
  assign ann_tag   = tag_q;
  assign ann_ts    = head_ts_q;
  assign ann_len   = {head_len8_q, 3'd0};
  assign ann_end   = end_q;

  // Line output flops
  logic              line_valid_q;
  logic [LINE_W-1:0] line_data_q;
  logic              line_error_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      line_valid_q <= 1'b0;
    else
      line_valid_q <= drained_valid;
  end

  // The return buffer clears its drain flag in reset, so these are zero
  // one edge into the reset without a reset of their own.
  always_ff @(posedge core_clk) begin
    line_data_q  <= drained_valid ? drained_data : '0;
    line_error_q <= drained_valid && drained_error;
  end

  assign line_valid = line_valid_q;
  assign line_data  = line_data_q;
  assign line_error = line_error_q;

endmodule
