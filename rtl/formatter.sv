// Merges the four slices' segments by timestamp, puts a header in front
// of each, packs the bytes into full beats through the staging SRAMs and
// drives the stream towards the top's dma_ stage.
module formatter
  import readout_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [1:0]                      scan_in,
  output logic [1:0]                      scan_out,

  // Pass control
  input  logic                            ctl_start,
  input  logic                            ctl_abort,
  input  logic                            ctl_flush,
  input  logic                            ctl_single,
  input  logic [1:0]                      ctl_channel,
  output logic                            sts_idle,
  output logic                            sts_pass_end,
  output logic                            sts_seg_valid,
  output logic [SEG_LEN_W-1:0]            sts_seg_len,
  output logic                            sts_seg_error,

  // Announcements, one field per slice
  input  logic [CHANNELS-1:0]             ann_valid,
  input  logic [CHANNELS-1:0]             ann_tag,
  input  logic [CHANNELS*TS_W-1:0]        ann_ts,
  input  logic [CHANNELS*SEG_LEN_W-1:0]   ann_len,
  input  logic [CHANNELS-1:0]             ann_end,
  output logic [CHANNELS-1:0]             ann_take,

  // Line tokens and credits, one bit per slice
  input  logic [CHANNELS-1:0]             line_avail,
  output logic [CHANNELS-1:0]             line_credit,

  // Lines, merged by the top's spine
  input  logic                            line_valid,
  input  logic [LINE_W-1:0]               line_data,
  input  logic                            line_error,

  // Stream towards the top's dma_ stage
  output logic                            dma_tvalid,
  output logic [LINE_W-1:0]               dma_tdata,
  output logic [LINE_W/8-1:0]             dma_tkeep,
  output logic                            dma_tlast,
  input  logic                            dma_tready
);

  localparam int LINE_COUNT_W = $clog2(SEG_LEN_MAX / LINE_BYTES) + 1;
  localparam int LANE_W = LINE_W / LANES;

  // Local reset flop, fanned out to every unit
  logic reset_n;

  always_ff @(posedge core_clk)
    reset_n <= rst_n;

  // Scan chains are stitched after placement
  logic unused_scan_in;

  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

  // Pass state
  logic                    pass_start;
  logic                    flush;
  logic                    end_request;
  logic                    single_pass;

  // Next segment, picked by the merge
  logic                    next_valid;
  logic [1:0]              next_channel;
  logic [TS_W-1:0]         next_ts;
  logic [SEG_LEN_W-1:0]    next_len;
  logic                    next_ready;
  logic [LINE_COUNT_W-1:0] next_lines;
  logic [1:0]              next_last_lanes;
  logic                    next_full;
  logic                    promote;
  logic                    current_valid;
  logic                    header_free;

  // Line pipeline, aligned with the input flops of the lines
  logic                    arrive_valid;
  logic                    arrive_first;
  logic                    arrive_last;
  logic [1:0]              arrive_lanes;
  logic                    arrive_end;

  // Header lanes of the segment whose first line arrives
  logic [LANE_W-1:0]       header_lane;
  logic [LANE_W-1:0]       timestamp_lane;
  logic                    header_double;

  // Beats towards staging
  logic [LINE_W-1:0]       beat_first;
  logic [LINE_W-1:0]       beat_second;
  logic                    beat_first_valid;
  logic                    beat_second_valid;
  logic                    beat_last;
  logic [1:0]              beat_last_lanes;

  // Staging read side
  logic [1:0]              read_room;
  logic [LINE_W-1:0]       read_data_even;
  logic [LINE_W-1:0]       read_data_odd;
  logic                    read_first;
  logic                    read_second;
  logic                    read_first_odd;
  logic                    read_first_last;
  logic                    read_second_last;
  logic [1:0]              last_lanes;
  logic                    beat_released;

  merge u_merge (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .ctl_start     (ctl_start),
    .ctl_abort     (ctl_abort),
    .ctl_flush     (ctl_flush),
    .ctl_single    (ctl_single),
    .ctl_channel   (ctl_channel),
    .ann_valid     (ann_valid),
    .ann_tag       (ann_tag),
    .ann_ts        (ann_ts),
    .ann_len       (ann_len),
    .ann_end       (ann_end),
    .ann_take      (ann_take),
    .pass_start    (pass_start),
    .flush         (flush),
    .end_request   (end_request),
    .single_pass   (single_pass),
    .next_valid    (next_valid),
    .next_channel  (next_channel),
    .next_ts       (next_ts),
    .next_len      (next_len),
    .promote       (promote),
    .current_valid (current_valid)
  );

  credit_control u_credit_control (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .pass_start      (pass_start),
    .flush           (flush),
    .end_request     (end_request),
    .single_pass     (single_pass),
    .line_avail      (line_avail),
    .line_credit     (line_credit),
    .next_valid      (next_valid),
    .next_ready      (next_ready),
    .next_channel    (next_channel),
    .next_lines      (next_lines),
    .next_last_lanes (next_last_lanes),
    .next_full       (next_full),
    .header_free     (header_free),
    .beat_released   (beat_released),
    .promote         (promote),
    .current_valid   (current_valid),
    .arrive_valid    (arrive_valid),
    .arrive_first    (arrive_first),
    .arrive_last     (arrive_last),
    .arrive_lanes    (arrive_lanes),
    .arrive_end      (arrive_end),
    .sts_idle        (sts_idle)
  );

  header u_header (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .pass_start      (pass_start),
    .next_valid      (next_valid),
    .next_channel    (next_channel),
    .next_ts         (next_ts),
    .next_len        (next_len),
    .next_ready      (next_ready),
    .next_lines      (next_lines),
    .next_last_lanes (next_last_lanes),
    .next_full       (next_full),
    .promote         (promote),
    .header_free     (header_free),
    .line_error      (line_error),
    .arrive_valid    (arrive_valid),
    .arrive_first    (arrive_first),
    .arrive_last     (arrive_last),
    .header_lane     (header_lane),
    .timestamp_lane  (timestamp_lane),
    .header_double   (header_double),
    .sts_seg_valid   (sts_seg_valid),
    .sts_seg_len     (sts_seg_len),
    .sts_seg_error   (sts_seg_error)
  );

  pack u_pack (
    .clk               (core_clk),
    .reset_n           (reset_n),
    .pass_start        (pass_start),
    .line_valid        (line_valid),
    .line_data         (line_data),
    .arrive_first      (arrive_first),
    .arrive_lanes      (arrive_lanes),
    .arrive_end        (arrive_end),
    .header_lane       (header_lane),
    .timestamp_lane    (timestamp_lane),
    .header_double     (header_double),
    .beat_first        (beat_first),
    .beat_second       (beat_second),
    .beat_first_valid  (beat_first_valid),
    .beat_second_valid (beat_second_valid),
    .beat_last         (beat_last),
    .beat_last_lanes   (beat_last_lanes)
  );

  staging u_staging (
    .clk               (core_clk),
    .reset_n           (reset_n),
    .pass_start        (pass_start),
    .beat_first        (beat_first),
    .beat_second       (beat_second),
    .beat_first_valid  (beat_first_valid),
    .beat_second_valid (beat_second_valid),
    .beat_last         (beat_last),
    .beat_last_lanes   (beat_last_lanes),
    .read_room         (read_room),
    .read_data_even    (read_data_even),
    .read_data_odd     (read_data_odd),
    .read_first        (read_first),
    .read_second       (read_second),
    .read_first_odd    (read_first_odd),
    .read_first_last   (read_first_last),
    .read_second_last  (read_second_last),
    .last_lanes        (last_lanes)
  );

  stream_out u_stream_out (
    .clk              (core_clk),
    .reset_n          (reset_n),
    .read_data_even   (read_data_even),
    .read_data_odd    (read_data_odd),
    .read_first       (read_first),
    .read_second      (read_second),
    .read_first_odd   (read_first_odd),
    .read_first_last  (read_first_last),
    .read_second_last (read_second_last),
    .last_lanes       (last_lanes),
    .read_room        (read_room),
    .beat_released    (beat_released),
    .sts_pass_end     (sts_pass_end),
    .dma_tvalid       (dma_tvalid),
    .dma_tdata        (dma_tdata),
    .dma_tkeep        (dma_tkeep),
    .dma_tlast        (dma_tlast),
    .dma_tready       (dma_tready)
  );

endmodule
