// Readout engine top: register block, pass control, the port stages of
// every interface and the data spine between the four bank slices and the
// formatter.
module readout_top
  import readout_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  cfg_clk,
  input  logic                  core_rst_n,
  input  logic                  cfg_rst_n,

  // Scan
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out,

  // Memory channel 0
  output logic                  mem0_arvalid,
  input  logic                  mem0_arready,
  output logic [31:0]           mem0_araddr,
  output logic [4:0]            mem0_arid,
  output logic [7:0]            mem0_arlen,
  input  logic                  mem0_rvalid,
  output logic                  mem0_rready,
  input  logic [127:0]          mem0_rdata,
  input  logic [4:0]            mem0_rid,
  input  logic [1:0]            mem0_rresp,
  input  logic                  mem0_rlast,
  // Memory channel 1
  output logic                  mem1_arvalid,
  input  logic                  mem1_arready,
  output logic [31:0]           mem1_araddr,
  output logic [4:0]            mem1_arid,
  output logic [7:0]            mem1_arlen,
  input  logic                  mem1_rvalid,
  output logic                  mem1_rready,
  input  logic [127:0]          mem1_rdata,
  input  logic [4:0]            mem1_rid,
  input  logic [1:0]            mem1_rresp,
  input  logic                  mem1_rlast,
  // Memory channel 2
  output logic                  mem2_arvalid,
  input  logic                  mem2_arready,
  output logic [31:0]           mem2_araddr,
  output logic [4:0]            mem2_arid,
  output logic [7:0]            mem2_arlen,
  input  logic                  mem2_rvalid,
  output logic                  mem2_rready,
  input  logic [127:0]          mem2_rdata,
  input  logic [4:0]            mem2_rid,
  input  logic [1:0]            mem2_rresp,
  input  logic                  mem2_rlast,
  // Memory channel 3
  output logic                  mem3_arvalid,
  input  logic                  mem3_arready,
  output logic [31:0]           mem3_araddr,
  output logic [4:0]            mem3_arid,
  output logic [7:0]            mem3_arlen,
  input  logic                  mem3_rvalid,
  output logic                  mem3_rready,
  input  logic [127:0]          mem3_rdata,
  input  logic [4:0]            mem3_rid,
  input  logic [1:0]            mem3_rresp,
  input  logic                  mem3_rlast,

  // Output stream
  output logic                  dma_tvalid,
  input  logic                  dma_tready,
  output logic [255:0]          dma_tdata,
  output logic [31:0]           dma_tkeep,
  output logic                  dma_tlast,

  // Register interface
  input  logic                  reg_awvalid,
  output logic                  reg_awready,
  input  logic [11:0]           reg_awaddr,
  input  logic                  reg_wvalid,
  output logic                  reg_wready,
  input  logic [31:0]           reg_wdata,
  input  logic [3:0]            reg_wstrb,
  output logic                  reg_bvalid,
  input  logic                  reg_bready,
  output logic [1:0]            reg_bresp,
  input  logic                  reg_arvalid,
  output logic                  reg_arready,
  input  logic [11:0]           reg_araddr,
  output logic                  reg_rvalid,
  input  logic                  reg_rready,
  output logic [31:0]           reg_rdata,
  output logic [1:0]            reg_rresp,
  output logic                  reg_irq
);

  // Reset tree leaves: the slices, the formatter and the top's own logic
  localparam int CORE_LEAVES = CHANNELS + 2;
  localparam int FORMATTER_LEAF = CHANNELS;
  localparam int CONTROL_LEAF = CHANNELS + 1;

  // Resets
  logic [CORE_LEAVES-1:0]                core_leaf_rst_n;
  logic                                  core_released;
  logic                                  cfg_rst_n_tree;
  logic                                  cfg_released;

  // Memory pins by channel
  logic [CHANNELS-1:0]                   pin_arvalid;
  logic [CHANNELS-1:0]                   pin_arready;
  logic [CHANNELS-1:0][ADDR_W-1:0]       pin_araddr;
  logic [CHANNELS-1:0][ID_W-1:0]         pin_arid;
  logic [CHANNELS-1:0][LEN_W-1:0]        pin_arlen;
  logic [CHANNELS-1:0]                   pin_rvalid;
  logic [CHANNELS-1:0]                   pin_rready;
  logic [CHANNELS-1:0][MEM_DATA_W-1:0]   pin_rdata;
  logic [CHANNELS-1:0][ID_W-1:0]         pin_rid;
  logic [CHANNELS-1:0][1:0]              pin_rresp;
  logic [CHANNELS-1:0]                   pin_rlast;

  // Memory links to the slices
  logic [CHANNELS-1:0]                   slice_ar_valid;
  logic [CHANNELS-1:0][ADDR_W-1:0]       slice_ar_addr;
  logic [CHANNELS-1:0][ID_W-1:0]         slice_ar_id;
  logic [CHANNELS-1:0][4:0]              slice_ar_len;
  logic [CHANNELS-1:0]                   ar_may_send;
  logic [CHANNELS-1:0]                   beat_valid;
  logic [CHANNELS-1:0][MEM_DATA_W-1:0]   beat_data;
  logic [CHANNELS-1:0][ID_W-1:0]         beat_id;
  logic [CHANNELS-1:0]                   beat_error;
  logic [CHANNELS-1:0]                   beat_last;
  logic [CHANNELS-1:0]                   slice_r_ready;

  // Spine, slice side
  logic [CHANNELS-1:0]                   slice_ann_valid;
  logic [CHANNELS-1:0]                   slice_ann_tag;
  logic [CHANNELS-1:0][TS_W-1:0]         slice_ann_ts;
  logic [CHANNELS-1:0][SEG_LEN_W-1:0]    slice_ann_len;
  logic [CHANNELS-1:0]                   slice_ann_end;
  logic [CHANNELS-1:0]                   slice_ann_take;
  logic [CHANNELS-1:0]                   slice_line_avail;
  logic [CHANNELS-1:0]                   slice_line_credit;
  logic [CHANNELS-1:0]                   slice_line_valid;
  logic [CHANNELS-1:0][LINE_W-1:0]       slice_line_data;
  logic [CHANNELS-1:0]                   slice_line_error;

  // Spine, formatter side
  logic [CHANNELS-1:0]                   spine_ann_valid;
  logic [CHANNELS-1:0]                   spine_ann_tag;
  logic [CHANNELS-1:0][TS_W-1:0]         spine_ann_ts;
  logic [CHANNELS-1:0][SEG_LEN_W-1:0]    spine_ann_len;
  logic [CHANNELS-1:0]                   spine_ann_end;
  logic [CHANNELS-1:0]                   formatter_ann_take;
  logic [CHANNELS-1:0]                   spine_line_avail;
  logic [CHANNELS-1:0]                   formatter_line_credit;
  logic [CHANNELS-1:0]                   spine_line_valid;
  logic [1:0][LINE_W-1:0]                line_pair_q;
  logic [CHANNELS-1:0]                   spine_line_error;
  logic                                  merged_line_valid;
  logic [LINE_W-1:0]                     merged_line_data;
  logic                                  merged_line_error;

  // Pass control and status of the slices
  logic [CHANNELS-1:0]                   ctrl_start;
  logic [CHANNELS-1:0]                   ctrl_abort;
  logic [CHANNELS-1:0]                   ctrl_flush;
  logic [CHANNELS-1:0]                   slice_ctl_start;
  logic [CHANNELS-1:0]                   slice_ctl_abort;
  logic [CHANNELS-1:0]                   slice_ctl_flush;
  logic [CHANNELS-1:0]                   slice_quiet;
  logic [CHANNELS-1:0]                   slice_drop;
  logic [CHANNELS-1:0]                   slice_malformed;
  logic [CHANNELS-1:0]                   slice_read_error;
  logic [CHANNELS-1:0]                   slice_bypass;
  logic [CHANNELS-1:0]                   spine_quiet;
  logic [CHANNELS-1:0]                   spine_drop;
  logic [CHANNELS-1:0]                   spine_malformed;
  logic [CHANNELS-1:0]                   spine_read_error;
  logic [CHANNELS-1:0]                   spine_bypass;

  // Configuration of the pass
  logic                                  pass_single;
  logic [1:0]                            pass_channel;
  logic                                  pass_strict_age;
  logic [CHANNELS-1:0][ADDR_W-1:8]       pass_index_base;
  logic [CHANNELS-1:0][INDEX_COUNT_W-1:0] pass_index_count;

  // Formatter control, status and stream
  logic                                  ctrl_formatter_start;
  logic                                  ctrl_formatter_abort;
  logic                                  ctrl_formatter_flush;
  logic                                  formatter_ctl_start;
  logic                                  formatter_ctl_abort;
  logic                                  formatter_ctl_flush;
  logic                                  formatter_idle;
  logic                                  formatter_pass_end;
  logic                                  formatter_seg_valid;
  logic [SEG_LEN_W-1:0]                  formatter_seg_len;
  logic                                  formatter_seg_error;
  logic                                  stage_idle;
  logic                                  last_launched;
  logic                                  stage_seg_valid;
  logic [SEG_LEN_W-1:0]                  stage_seg_len;
  logic                                  stage_seg_error;
  logic                                  formatter_tvalid;
  logic [LINE_W-1:0]                     formatter_tdata;
  logic [LINE_W/8-1:0]                   formatter_tkeep;
  logic                                  formatter_tlast;
  logic                                  formatter_tready;
  logic                                  last_accepted;

  // Register block
  logic                                  write_valid;
  logic [11:2]                           write_addr;
  logic [31:0]                           write_data;
  logic [3:0]                            write_strb;
  logic                                  write_error;
  logic [11:2]                           read_addr;
  logic [31:0]                           read_data;
  logic                                  read_error;
  logic                                  cfg_start;
  logic                                  cfg_abort;
  logic                                  cfg_single;
  logic [1:0]                            cfg_channel;
  logic                                  cfg_strict_age;
  logic [CHANNELS-1:0][ADDR_W-1:8]       cfg_index_base;
  logic [CHANNELS-1:0][INDEX_COUNT_W-1:0] cfg_index_count;
  logic                                  busy;
  logic                                  done_hold;
  logic                                  end_aborted;
  logic                                  end_last_error;
  logic                                  error_hold;
  logic [CHANNELS-1:0][31:0]             drop_count;
  logic [CHANNELS-1:0][31:0]             malformed_count;
  logic [CHANNELS-1:0][31:0]             error_count;
  logic [CHANNELS-1:0][31:0]             bypass_count;
  logic [31:0]                           pass_segments;
  logic [47:0]                           pass_bytes;

  // Scan
  logic [14:0]                           scan_in_stage;
  logic [14:0]                           scan_out_stage;
  logic                                  cfg_scan_in_stage;
  logic                                  cfg_scan_out_stage;
  logic [13:0]                           partition_scan_out;

  // Reset pipes
  reset_pipe #(
    .LEAVES        (CORE_LEAVES),
    .RELEASE_DEPTH (2)
  ) u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .leaf_rst_n (core_leaf_rst_n),
    .released   (core_released)
  );

  reset_pipe #(
    .LEAVES        (1),
    .RELEASE_DEPTH (1)
  ) u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .leaf_rst_n (cfg_rst_n_tree),
    .released   (cfg_released)
  );

  // Memory pins
  assign pin_arready = {mem3_arready, mem2_arready, mem1_arready, mem0_arready};
  assign pin_rvalid = {mem3_rvalid, mem2_rvalid, mem1_rvalid, mem0_rvalid};
  assign pin_rdata = {mem3_rdata, mem2_rdata, mem1_rdata, mem0_rdata};
  assign pin_rid = {mem3_rid, mem2_rid, mem1_rid, mem0_rid};
  assign pin_rresp = {mem3_rresp, mem2_rresp, mem1_rresp, mem0_rresp};
  assign pin_rlast = {mem3_rlast, mem2_rlast, mem1_rlast, mem0_rlast};

  assign mem0_arvalid = pin_arvalid[0];
  assign mem0_araddr = pin_araddr[0];
  assign mem0_arid = pin_arid[0];
  assign mem0_arlen = pin_arlen[0];
  assign mem0_rready = pin_rready[0];

  assign mem1_arvalid = pin_arvalid[1];
  assign mem1_araddr = pin_araddr[1];
  assign mem1_arid = pin_arid[1];
  assign mem1_arlen = pin_arlen[1];
  assign mem1_rready = pin_rready[1];

  assign mem2_arvalid = pin_arvalid[2];
  assign mem2_araddr = pin_araddr[2];
  assign mem2_arid = pin_arid[2];
  assign mem2_arlen = pin_arlen[2];
  assign mem2_rready = pin_rready[2];

  assign mem3_arvalid = pin_arvalid[3];
  assign mem3_araddr = pin_araddr[3];
  assign mem3_arid = pin_arid[3];
  assign mem3_arlen = pin_arlen[3];
  assign mem3_rready = pin_rready[3];

  // Channel stages
  for (genvar n = 0; n < CHANNELS; n++) begin : g_channel
    mem_ar_stage u_ar_stage (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .released       (core_released),
      .scan_en        (scan_en),
      .slice_valid    (slice_ar_valid[n]),
      .slice_addr     (slice_ar_addr[n]),
      .slice_id       (slice_ar_id[n]),
      .slice_len      (slice_ar_len[n]),
      .slice_may_send (ar_may_send[n]),
      .arvalid        (pin_arvalid[n]),
      .araddr         (pin_araddr[n]),
      .arid           (pin_arid[n]),
      .arlen          (pin_arlen[n]),
      .arready        (pin_arready[n])
    );

    mem_r_stage u_r_stage (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .released    (core_released),
      .rvalid      (pin_rvalid[n]),
      .rready      (pin_rready[n]),
      .rdata       (pin_rdata[n]),
      .rid         (pin_rid[n]),
      .rresp       (pin_rresp[n]),
      .rlast       (pin_rlast[n]),
      .beat_valid  (beat_valid[n]),
      .beat_data   (beat_data[n]),
      .beat_id     (beat_id[n]),
      .beat_error  (beat_error[n]),
      .beat_last   (beat_last[n]),
      .slice_ready (slice_r_ready[n])
    );

    spine_stage u_spine (
      .clk                   (core_clk),
      .rst_n                 (core_leaf_rst_n[n]),
      .slice_ann_valid       (slice_ann_valid[n]),
      .slice_ann_tag         (slice_ann_tag[n]),
      .slice_ann_ts          (slice_ann_ts[n]),
      .slice_ann_len         (slice_ann_len[n]),
      .slice_ann_end         (slice_ann_end[n]),
      .ann_valid             (spine_ann_valid[n]),
      .ann_tag               (spine_ann_tag[n]),
      .ann_ts                (spine_ann_ts[n]),
      .ann_len               (spine_ann_len[n]),
      .ann_end               (spine_ann_end[n]),
      .formatter_ann_take    (formatter_ann_take[n]),
      .slice_ann_take        (slice_ann_take[n]),
      .slice_line_avail      (slice_line_avail[n]),
      .line_avail            (spine_line_avail[n]),
      .formatter_line_credit (formatter_line_credit[n]),
      .slice_line_credit     (slice_line_credit[n]),
      .slice_line_valid      (slice_line_valid[n]),
      .slice_line_error      (slice_line_error[n]),
      .line_valid            (spine_line_valid[n]),
      .line_error            (spine_line_error[n]),
      .ctl_start             (ctrl_start[n]),
      .ctl_abort             (ctrl_abort[n]),
      .ctl_flush             (ctrl_flush[n]),
      .slice_ctl_start       (slice_ctl_start[n]),
      .slice_ctl_abort       (slice_ctl_abort[n]),
      .slice_ctl_flush       (slice_ctl_flush[n]),
      .slice_quiet           (slice_quiet[n]),
      .slice_drop            (slice_drop[n]),
      .slice_malformed       (slice_malformed[n]),
      .slice_read_error      (slice_read_error[n]),
      .slice_bypass          (slice_bypass[n]),
      .quiet                 (spine_quiet[n]),
      .drop                  (spine_drop[n]),
      .malformed             (spine_malformed[n]),
      .read_error            (spine_read_error[n]),
      .bypass                (spine_bypass[n])
    );
  end

  // Bank slices
  // A slice learns its own channel from ctl_channel, since the four
  // copies are one hardened layout.
  bank_slice u_bank0 (
    .core_clk        (core_clk),
    .rst_n           (core_leaf_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in_stage[2:0]),
    .scan_out        (partition_scan_out[2:0]),
    .ctl_start       (slice_ctl_start[0]),
    .ctl_abort       (slice_ctl_abort[0]),
    .ctl_flush       (slice_ctl_flush[0]),
    .ctl_strict_age  (pass_strict_age),
    .ctl_channel     (2'd0),
    .ctl_index_base  ({pass_index_base[0], 8'b0}),
    .ctl_index_count (pass_index_count[0]),
    .sts_quiet       (slice_quiet[0]),
    .sts_drop        (slice_drop[0]),
    .sts_malformed   (slice_malformed[0]),
    .sts_read_error  (slice_read_error[0]),
    .sts_bypass      (slice_bypass[0]),
    .mem_arvalid     (slice_ar_valid[0]),
    .mem_araddr      (slice_ar_addr[0]),
    .mem_arid        (slice_ar_id[0]),
    .mem_arlen       (slice_ar_len[0]),
    .mem_arready     (ar_may_send[0]),
    .mem_rvalid      (beat_valid[0]),
    .mem_rdata       (beat_data[0]),
    .mem_rid         (beat_id[0]),
    .mem_rerror      (beat_error[0]),
    .mem_rlast       (beat_last[0]),
    .mem_rready      (slice_r_ready[0]),
    .ann_valid       (slice_ann_valid[0]),
    .ann_tag         (slice_ann_tag[0]),
    .ann_ts          (slice_ann_ts[0]),
    .ann_len         (slice_ann_len[0]),
    .ann_end         (slice_ann_end[0]),
    .ann_take        (slice_ann_take[0]),
    .line_avail      (slice_line_avail[0]),
    .line_credit     (slice_line_credit[0]),
    .line_valid      (slice_line_valid[0]),
    .line_data       (slice_line_data[0]),
    .line_error      (slice_line_error[0])
  );

  bank_slice u_bank1 (
    .core_clk        (core_clk),
    .rst_n           (core_leaf_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in_stage[5:3]),
    .scan_out        (partition_scan_out[5:3]),
    .ctl_start       (slice_ctl_start[1]),
    .ctl_abort       (slice_ctl_abort[1]),
    .ctl_flush       (slice_ctl_flush[1]),
    .ctl_strict_age  (pass_strict_age),
    .ctl_channel     (2'd1),
    .ctl_index_base  ({pass_index_base[1], 8'b0}),
    .ctl_index_count (pass_index_count[1]),
    .sts_quiet       (slice_quiet[1]),
    .sts_drop        (slice_drop[1]),
    .sts_malformed   (slice_malformed[1]),
    .sts_read_error  (slice_read_error[1]),
    .sts_bypass      (slice_bypass[1]),
    .mem_arvalid     (slice_ar_valid[1]),
    .mem_araddr      (slice_ar_addr[1]),
    .mem_arid        (slice_ar_id[1]),
    .mem_arlen       (slice_ar_len[1]),
    .mem_arready     (ar_may_send[1]),
    .mem_rvalid      (beat_valid[1]),
    .mem_rdata       (beat_data[1]),
    .mem_rid         (beat_id[1]),
    .mem_rerror      (beat_error[1]),
    .mem_rlast       (beat_last[1]),
    .mem_rready      (slice_r_ready[1]),
    .ann_valid       (slice_ann_valid[1]),
    .ann_tag         (slice_ann_tag[1]),
    .ann_ts          (slice_ann_ts[1]),
    .ann_len         (slice_ann_len[1]),
    .ann_end         (slice_ann_end[1]),
    .ann_take        (slice_ann_take[1]),
    .line_avail      (slice_line_avail[1]),
    .line_credit     (slice_line_credit[1]),
    .line_valid      (slice_line_valid[1]),
    .line_data       (slice_line_data[1]),
    .line_error      (slice_line_error[1])
  );

  bank_slice u_bank2 (
    .core_clk        (core_clk),
    .rst_n           (core_leaf_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in_stage[8:6]),
    .scan_out        (partition_scan_out[8:6]),
    .ctl_start       (slice_ctl_start[2]),
    .ctl_abort       (slice_ctl_abort[2]),
    .ctl_flush       (slice_ctl_flush[2]),
    .ctl_strict_age  (pass_strict_age),
    .ctl_channel     (2'd2),
    .ctl_index_base  ({pass_index_base[2], 8'b0}),
    .ctl_index_count (pass_index_count[2]),
    .sts_quiet       (slice_quiet[2]),
    .sts_drop        (slice_drop[2]),
    .sts_malformed   (slice_malformed[2]),
    .sts_read_error  (slice_read_error[2]),
    .sts_bypass      (slice_bypass[2]),
    .mem_arvalid     (slice_ar_valid[2]),
    .mem_araddr      (slice_ar_addr[2]),
    .mem_arid        (slice_ar_id[2]),
    .mem_arlen       (slice_ar_len[2]),
    .mem_arready     (ar_may_send[2]),
    .mem_rvalid      (beat_valid[2]),
    .mem_rdata       (beat_data[2]),
    .mem_rid         (beat_id[2]),
    .mem_rerror      (beat_error[2]),
    .mem_rlast       (beat_last[2]),
    .mem_rready      (slice_r_ready[2]),
    .ann_valid       (slice_ann_valid[2]),
    .ann_tag         (slice_ann_tag[2]),
    .ann_ts          (slice_ann_ts[2]),
    .ann_len         (slice_ann_len[2]),
    .ann_end         (slice_ann_end[2]),
    .ann_take        (slice_ann_take[2]),
    .line_avail      (slice_line_avail[2]),
    .line_credit     (slice_line_credit[2]),
    .line_valid      (slice_line_valid[2]),
    .line_data       (slice_line_data[2]),
    .line_error      (slice_line_error[2])
  );

  bank_slice u_bank3 (
    .core_clk        (core_clk),
    .rst_n           (core_leaf_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in_stage[11:9]),
    .scan_out        (partition_scan_out[11:9]),
    .ctl_start       (slice_ctl_start[3]),
    .ctl_abort       (slice_ctl_abort[3]),
    .ctl_flush       (slice_ctl_flush[3]),
    .ctl_strict_age  (pass_strict_age),
    .ctl_channel     (2'd3),
    .ctl_index_base  ({pass_index_base[3], 8'b0}),
    .ctl_index_count (pass_index_count[3]),
    .sts_quiet       (slice_quiet[3]),
    .sts_drop        (slice_drop[3]),
    .sts_malformed   (slice_malformed[3]),
    .sts_read_error  (slice_read_error[3]),
    .sts_bypass      (slice_bypass[3]),
    .mem_arvalid     (slice_ar_valid[3]),
    .mem_araddr      (slice_ar_addr[3]),
    .mem_arid        (slice_ar_id[3]),
    .mem_arlen       (slice_ar_len[3]),
    .mem_arready     (ar_may_send[3]),
    .mem_rvalid      (beat_valid[3]),
    .mem_rdata       (beat_data[3]),
    .mem_rid         (beat_id[3]),
    .mem_rerror      (beat_error[3]),
    .mem_rlast       (beat_last[3]),
    .mem_rready      (slice_r_ready[3]),
    .ann_valid       (slice_ann_valid[3]),
    .ann_tag         (slice_ann_tag[3]),
    .ann_ts          (slice_ann_ts[3]),
    .ann_len         (slice_ann_len[3]),
    .ann_end         (slice_ann_end[3]),
    .ann_take        (slice_ann_take[3]),
    .line_avail      (slice_line_avail[3]),
    .line_credit     (slice_line_credit[3]),
    .line_valid      (slice_line_valid[3]),
    .line_data       (slice_line_data[3]),
    .line_error      (slice_line_error[3])
  );

  // Lines of the four slices, merged after the spine stage
  // An idle slice drives zero line data, so the data of slices 0 and 1 and
  // of slices 2 and 3 are ORed ahead of the spine register. Each pair's
  // register then sits between its two slices, and only 256 bits from
  // each side run along the channel to the formatter.
  always_ff @(posedge core_clk) begin
    line_pair_q[0] <= slice_line_data[0] | slice_line_data[1];
    line_pair_q[1] <= slice_line_data[2] | slice_line_data[3];
  end

  assign merged_line_valid = |spine_line_valid;
  assign merged_line_error = |spine_line_error;
  assign merged_line_data = line_pair_q[0] | line_pair_q[1];

  // Formatter
  formatter u_formatter (
    .core_clk      (core_clk),
    .rst_n         (core_leaf_rst_n[FORMATTER_LEAF]),
    .scan_en       (scan_en),
    .scan_in       (scan_in_stage[13:12]),
    .scan_out      (partition_scan_out[13:12]),
    .ctl_start     (formatter_ctl_start),
    .ctl_abort     (formatter_ctl_abort),
    .ctl_flush     (formatter_ctl_flush),
    .ctl_single    (pass_single),
    .ctl_channel   (pass_channel),
    .sts_idle      (formatter_idle),
    .sts_pass_end  (formatter_pass_end),
    .sts_seg_valid (formatter_seg_valid),
    .sts_seg_len   (formatter_seg_len),
    .sts_seg_error (formatter_seg_error),
    .ann_valid     (spine_ann_valid),
    .ann_tag       (spine_ann_tag),
    .ann_ts        (spine_ann_ts),
    .ann_len       (spine_ann_len),
    .ann_end       (spine_ann_end),
    .ann_take      (formatter_ann_take),
    .line_avail    (spine_line_avail),
    .line_credit   (formatter_line_credit),
    .line_valid    (merged_line_valid),
    .line_data     (merged_line_data),
    .line_error    (merged_line_error),
    .dma_tvalid    (formatter_tvalid),
    .dma_tdata     (formatter_tdata),
    .dma_tkeep     (formatter_tkeep),
    .dma_tlast     (formatter_tlast),
    .dma_tready    (formatter_tready)
  );

  formatter_stage u_formatter_stage (
    .clk                 (core_clk),
    .rst_n               (core_leaf_rst_n[FORMATTER_LEAF]),
    .ctl_start           (ctrl_formatter_start),
    .ctl_abort           (ctrl_formatter_abort),
    .ctl_flush           (ctrl_formatter_flush),
    .formatter_ctl_start (formatter_ctl_start),
    .formatter_ctl_abort (formatter_ctl_abort),
    .formatter_ctl_flush (formatter_ctl_flush),
    .formatter_idle      (formatter_idle),
    .formatter_pass_end  (formatter_pass_end),
    .formatter_seg_valid (formatter_seg_valid),
    .formatter_seg_len   (formatter_seg_len),
    .formatter_seg_error (formatter_seg_error),
    .idle                (stage_idle),
    .last_launched       (last_launched),
    .seg_valid           (stage_seg_valid),
    .seg_len             (stage_seg_len),
    .seg_error           (stage_seg_error)
  );

  // Output stream
  dma_stage u_dma_stage (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .released      (core_released),
    .scan_en       (scan_en),
    .in_valid      (formatter_tvalid),
    .in_data       (formatter_tdata),
    .in_keep       (formatter_tkeep),
    .in_last       (formatter_tlast),
    .in_may_send   (formatter_tready),
    .tvalid        (dma_tvalid),
    .tdata         (dma_tdata),
    .tkeep         (dma_tkeep),
    .tlast         (dma_tlast),
    .tready        (dma_tready),
    .last_accepted (last_accepted)
  );

  // Pass control
  readout_ctrl u_readout_ctrl (
    .clk              (core_clk),
    .rst_n            (core_leaf_rst_n[CONTROL_LEAF]),
    .scan_en          (scan_en),
    .cfg_start        (cfg_start),
    .cfg_abort        (cfg_abort),
    .cfg_single       (cfg_single),
    .cfg_channel      (cfg_channel),
    .cfg_strict_age   (cfg_strict_age),
    .cfg_index_base   (cfg_index_base),
    .cfg_index_count  (cfg_index_count),
    .pass_single      (pass_single),
    .pass_channel     (pass_channel),
    .pass_strict_age  (pass_strict_age),
    .pass_index_base  (pass_index_base),
    .pass_index_count (pass_index_count),
    .slice_start      (ctrl_start),
    .slice_abort      (ctrl_abort),
    .slice_flush      (ctrl_flush),
    .slice_quiet      (spine_quiet),
    .slice_drop       (spine_drop),
    .slice_malformed  (spine_malformed),
    .slice_read_error (spine_read_error),
    .slice_bypass     (spine_bypass),
    .formatter_start  (ctrl_formatter_start),
    .formatter_abort  (ctrl_formatter_abort),
    .formatter_flush  (ctrl_formatter_flush),
    .formatter_idle   (stage_idle),
    .last_launched    (last_launched),
    .seg_valid        (stage_seg_valid),
    .seg_len          (stage_seg_len),
    .seg_error        (stage_seg_error),
    .last_accepted    (last_accepted),
    .busy             (busy),
    .done_hold        (done_hold),
    .end_aborted      (end_aborted),
    .end_last_error   (end_last_error),
    .error_hold       (error_hold),
    .drop_count       (drop_count),
    .malformed_count  (malformed_count),
    .error_count      (error_count),
    .bypass_count     (bypass_count),
    .pass_segments    (pass_segments),
    .pass_bytes       (pass_bytes)
  );

  // Register interface
  reg_port_stage u_reg_port (
    .clk           (cfg_clk),
    .rst_n         (cfg_rst_n),
    .released      (cfg_released),
    .core_rst_n    (core_rst_n),
    .core_released (core_released),
    .awvalid       (reg_awvalid),
    .awready       (reg_awready),
    .awaddr        (reg_awaddr),
    .wvalid        (reg_wvalid),
    .wready        (reg_wready),
    .wdata         (reg_wdata),
    .wstrb         (reg_wstrb),
    .bvalid        (reg_bvalid),
    .bready        (reg_bready),
    .bresp         (reg_bresp),
    .arvalid       (reg_arvalid),
    .arready       (reg_arready),
    .araddr        (reg_araddr),
    .rvalid        (reg_rvalid),
    .rready        (reg_rready),
    .rdata         (reg_rdata),
    .rresp         (reg_rresp),
    .write_valid   (write_valid),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_strb    (write_strb),
    .write_error   (write_error),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  reg_block u_reg_block (
    .clk             (cfg_clk),
    .rst_n           (cfg_rst_n_tree),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .write_strb      (write_strb),
    .write_error     (write_error),
    .read_addr       (read_addr),
    .read_data       (read_data),
    .read_error      (read_error),
    .start           (cfg_start),
    .abort           (cfg_abort),
    .single          (cfg_single),
    .channel         (cfg_channel),
    .strict_age      (cfg_strict_age),
    .index_base      (cfg_index_base),
    .index_count     (cfg_index_count),
    .busy            (busy),
    .done_hold       (done_hold),
    .end_aborted     (end_aborted),
    .end_last_error  (end_last_error),
    .error_hold      (error_hold),
    .drop_count      (drop_count),
    .malformed_count (malformed_count),
    .error_count     (error_count),
    .bypass_count    (bypass_count),
    .pass_segments   (pass_segments),
    .pass_bytes      (pass_bytes),
    .irq             (reg_irq)
  );

  // Scan port flops
  // Every scan port is registered next to its pin, like the other ports, so
  // chains 0 to 13 gain one flop in the top at each end of their partition.
  // The top's own chains, 14 on core_clk and 15 on cfg_clk, start and end in
  // such a pair, and the flow stitches the top's flops of that clock between
  // the two.
  always_ff @(posedge core_clk) begin
    scan_in_stage <= scan_in[14:0];
    scan_out_stage <= {scan_in_stage[14], partition_scan_out};
  end

  always_ff @(posedge cfg_clk) begin
    cfg_scan_in_stage <= scan_in[15];
    cfg_scan_out_stage <= cfg_scan_in_stage;
  end

  assign scan_out = {cfg_scan_out_stage, scan_out_stage};

endmodule
