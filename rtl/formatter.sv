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

endmodule
