// One channel's slice: fetches and sorts that channel's descriptors,
// schedules the segment reads by open row and age, and restores their
// order in the return buffer before the lines leave on credits.
module bank_slice
  import readout_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [2:0]             scan_in,
  output logic [2:0]             scan_out,

  // Pass control
  input  logic                   ctl_start,
  input  logic                   ctl_abort,
  input  logic                   ctl_flush,
  input  logic                   ctl_strict_age,
  input  logic [1:0]             ctl_channel,
  input  logic [ADDR_W-1:0]      ctl_index_base,
  input  logic [INDEX_COUNT_W-1:0] ctl_index_count,
  output logic                   sts_quiet,
  output logic                   sts_drop,
  output logic                   sts_malformed,
  output logic                   sts_read_error,
  output logic                   sts_bypass,

  // Read address
  output logic                   mem_arvalid,
  output logic [ADDR_W-1:0]      mem_araddr,
  output logic [ID_W-1:0]        mem_arid,
  output logic [4:0]             mem_arlen,
  input  logic                   mem_arready,

  // Read data
  input  logic                   mem_rvalid,
  input  logic [MEM_DATA_W-1:0]  mem_rdata,
  input  logic [ID_W-1:0]        mem_rid,
  input  logic                   mem_rerror,
  input  logic                   mem_rlast,
  output logic                   mem_rready,

  // Announcements
  output logic                   ann_valid,
  output logic                   ann_tag,
  output logic [TS_W-1:0]        ann_ts,
  output logic [SEG_LEN_W-1:0]   ann_len,
  output logic                   ann_end,
  input  logic                   ann_take,

  // Lines
  output logic                   line_avail,
  input  logic                   line_credit,
  output logic                   line_valid,
  output logic [LINE_W-1:0]      line_data,
  output logic                   line_error
);

  // Reset tree: one flop stage, a flop for each unit
  localparam int RESET_LEAVES = 7;

  logic [RESET_LEAVES-1:0] rst_tree_q;

  always_ff @(posedge core_clk)
    rst_tree_q <= {RESET_LEAVES{rst_n}};

  logic rst_ctl_n;
  logic rst_fetch_n;
  logic rst_window_n;
  logic rst_planner_n;
  logic rst_sched_n;
  logic rst_buffer_n;
  logic rst_out_n;

  assign rst_ctl_n     = rst_tree_q[0];
  assign rst_fetch_n   = rst_tree_q[1];
  assign rst_window_n  = rst_tree_q[2];
  assign rst_planner_n = rst_tree_q[3];
  assign rst_sched_n   = rst_tree_q[4];
  assign rst_buffer_n  = rst_tree_q[5];
  assign rst_out_n     = rst_tree_q[6];

  // Scan is stitched after synthesis
  assign scan_out = '0;

  // Input flops
  logic                     start_q;
  logic                     abort_q;
  logic                     flush_q;
  logic                     strict_age_q;
  logic [1:0]               channel_q;
  logic [ADDR_W-9:0]        index_block_q;
  logic [INDEX_COUNT_W-1:0] index_count_q;
  logic                     ar_may_send_q;
  logic                     r_valid_q;
  logic [MEM_DATA_W-1:0]    r_data_q;
  logic [ID_W-1:0]          r_id_q;
  logic                     r_error_q;
  logic                     r_last_q;
  logic                     take_q;
  logic                     credit_q;

  // These take no reset, so nothing stands between a pin and its flop. The
  // top is reset a stage earlier and holds the pins low meanwhile.
  always_ff @(posedge core_clk) begin
    start_q       <= ctl_start;
    abort_q       <= ctl_abort;
    flush_q       <= ctl_flush;
    strict_age_q  <= ctl_strict_age;
    ar_may_send_q <= mem_arready;
    r_valid_q     <= mem_rvalid;
    take_q        <= ann_take;
    credit_q      <= line_credit;
    channel_q     <= ctl_channel;
    index_block_q <= ctl_index_base[ADDR_W-1:8];
    index_count_q <= ctl_index_count;
    r_data_q      <= mem_rdata;
    r_id_q        <= mem_rid;
    r_error_q     <= mem_rerror;
    r_last_q      <= mem_rlast;
  end

  // Pass state
  logic       pass_clear;
  logic       active_q;
  logic       aborting_q;
  logic [2:0] abort_age_q;
  logic       abort_settled;
  logic       read_error_q;

  assign pass_clear = start_q || flush_q;

  always_ff @(posedge core_clk) begin
    if (!rst_ctl_n) begin
      active_q     <= 1'b0;
      aborting_q   <= 1'b0;
      abort_age_q  <= '0;
      read_error_q <= 1'b0;
    end else begin
      read_error_q <= r_valid_q && r_error_q;
      if (pass_clear) begin
        active_q   <= start_q;
        aborting_q <= 1'b0;
      end else if (abort_q && active_q) begin
        aborting_q <= 1'b1;
      end
      if (!aborting_q || pass_clear)
        abort_age_q <= '0;
      else if (!abort_settled)
        abort_age_q <= abort_age_q + 1'b1;
    end
  end

  // A take that the formatter made before it saw the abort can still be
  // in the spine, so the planner judges what was taken a few cycles later.
  assign abort_settled = (abort_age_q == '1);

  // Descriptor fetch
  logic                 desc_req_valid;
  logic [ADDR_W-1:0]    desc_req_addr;
  logic [4:0]           desc_req_len;
  logic                 desc_req_taken;
  logic                 desc_ready;
  logic                 desc_valid;
  logic [TS_W-1:0]      desc_ts;
  logic [ADDR_W-6:0]    desc_line;
  logic [SEG_LEN_W-4:0] desc_len8;
  logic                 index_done;
  logic                 fetch_idle;

  desc_fetch u_desc_fetch (
    .core_clk      (core_clk),
    .rst_n         (rst_fetch_n),
    .pass_start    (start_q),
    .pass_clear    (pass_clear),
    .aborting      (aborting_q),
    .index_block   (index_block_q),
    .index_count   (index_count_q),
    .channel       (channel_q),
    .r_valid       (r_valid_q),
    .r_data        (r_data_q),
    .r_id          (r_id_q),
    .r_error       (r_error_q),
    .req_valid     (desc_req_valid),
    .req_addr      (desc_req_addr),
    .req_len       (desc_req_len),
    .req_taken     (desc_req_taken),
    .desc_ready    (desc_ready),
    .desc_valid    (desc_valid),
    .desc_ts       (desc_ts),
    .desc_line     (desc_line),
    .desc_len8     (desc_len8),
    .index_done    (index_done),
    .fetch_idle    (fetch_idle),
    .sts_malformed (sts_malformed)
  );

  // Sort window
  logic                 release_ready;
  logic                 release_valid;
  logic [TS_W-1:0]      release_ts;
  logic [ADDR_W-6:0]    release_line;
  logic [SEG_LEN_W-4:0] release_len8;
  logic                 window_drained;

  sort_window u_sort_window (
    .core_clk      (core_clk),
    .rst_n         (rst_window_n),
    .scan_en       (scan_en),
    .pass_clear    (pass_clear),
    .aborting      (aborting_q),
    .index_done    (index_done),
    .desc_ready    (desc_ready),
    .desc_valid    (desc_valid),
    .desc_ts       (desc_ts),
    .desc_line     (desc_line),
    .desc_len8     (desc_len8),
    .release_ready (release_ready),
    .release_valid (release_valid),
    .release_ts    (release_ts),
    .release_line  (release_line),
    .release_len8  (release_len8),
    .drained       (window_drained),
    .sts_drop      (sts_drop)
  );

  // Read planner
  logic                     segment_ready;
  logic                     announce_room;
  logic                     announce_full;
  logic [3:0]               announce_count;
  logic                     line_freed;
  logic [READ_SLOTS-1:0]    id_busy;
  logic                     open_valid;
  logic [3:0]               open_id;
  logic [RB_LINE_IDX_W-1:0] open_line;
  logic                     read_valid;
  logic [ADDR_W-6:0]        read_line;
  logic [3:0]               read_lines_m1;
  logic [3:0]               read_id;
  logic                     planner_idle;

  assign release_ready = segment_ready && announce_room;

  read_planner u_read_planner (
    .core_clk       (core_clk),
    .rst_n          (rst_planner_n),
    .pass_clear     (pass_clear),
    .aborting       (abort_settled),
    .window_drained (window_drained),
    .announce_full  (announce_full),
    .announce_count (announce_count),
    .segment_ready  (segment_ready),
    .segment_valid  (release_valid),
    .segment_line   (release_line),
    .segment_len8   (release_len8),
    .line_freed     (line_freed),
    .id_busy        (id_busy),
    .open_valid     (open_valid),
    .open_id        (open_id),
    .open_line      (open_line),
    .read_valid     (read_valid),
    .read_line      (read_line),
    .read_lines_m1  (read_lines_m1),
    .read_id        (read_id),
    .planner_idle   (planner_idle)
  );

  // Read scheduler and the read address port
  logic queue_empty;

  read_scheduler u_read_scheduler (
    .core_clk       (core_clk),
    .rst_n          (rst_sched_n),
    .scan_en        (scan_en),
    .pass_clear     (pass_clear),
    .strict_age     (strict_age_q),
    .read_valid     (read_valid),
    .read_line      (read_line),
    .read_lines_m1  (read_lines_m1),
    .read_id        (read_id),
    .data_beat      (r_valid_q && (r_id_q != DESC_ID)),
    .desc_req_valid (desc_req_valid),
    .desc_req_addr  (desc_req_addr),
    .desc_req_len   (desc_req_len),
    .desc_req_taken (desc_req_taken),
    .ar_may_send    (ar_may_send_q),
    .mem_arvalid    (mem_arvalid),
    .mem_araddr     (mem_araddr),
    .mem_arid       (mem_arid),
    .mem_arlen      (mem_arlen),
    .queue_empty    (queue_empty),
    .sts_bypass     (sts_bypass)
  );

  // Return buffer
  logic              drained_valid;
  logic [LINE_W-1:0] drained_data;
  logic              drained_error;
  logic              buffer_idle;

  return_buffer u_return_buffer (
    .core_clk      (core_clk),
    .rst_n         (rst_buffer_n),
    .scan_en       (scan_en),
    .pass_clear    (pass_clear),
    .r_valid       (r_valid_q),
    .r_data        (r_data_q),
    .r_id          (r_id_q),
    .r_error       (r_error_q),
    .r_last        (r_last_q),
    .mem_rready    (mem_rready),
    .open_valid    (open_valid),
    .open_id       (open_id),
    .open_line     (open_line),
    .id_busy       (id_busy),
    .drain         (credit_q),
    .line_freed    (line_freed),
    .line_ready    (line_avail),
    .drained_valid (drained_valid),
    .drained_data  (drained_data),
    .drained_error (drained_error),
    .buffer_idle   (buffer_idle)
  );

  // Announcements and lines
  slice_out u_slice_out (
    .core_clk       (core_clk),
    .rst_n          (rst_out_n),
    .scan_en        (scan_en),
    .pass_clear     (pass_clear),
    .pass_active    (active_q),
    .window_drained (window_drained),
    .release_valid  (release_valid),
    .release_ts     (release_ts),
    .release_len8   (release_len8),
    .announce_room  (announce_room),
    .announce_full  (announce_full),
    .announce_count (announce_count),
    .take           (take_q),
    .ann_valid      (ann_valid),
    .ann_tag        (ann_tag),
    .ann_ts         (ann_ts),
    .ann_len        (ann_len),
    .ann_end        (ann_end),
    .drained_valid  (drained_valid),
    .drained_data   (drained_data),
    .drained_error  (drained_error),
    .line_valid     (line_valid),
    .line_data      (line_data),
    .line_error     (line_error)
  );

  // Quiet: nothing outstanding and nothing left to plan or issue. While
  // aborting the window holds its entries, and they do not count.
  logic quiet_q;

  always_ff @(posedge core_clk) begin
    if (!rst_ctl_n)
      quiet_q <= 1'b0;
    else
      quiet_q <= fetch_idle && planner_idle && queue_empty && buffer_idle
              && !r_valid_q
              && (aborting_q || !active_q || window_drained);
  end

  assign sts_quiet      = quiet_q;
  assign sts_read_error = read_error_q;

endmodule
