// Register stage between one bank slice, the formatter and pass control
module spine_stage
  import readout_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Announcements
  input  logic                 slice_ann_valid,
  input  logic                 slice_ann_tag,
  input  logic [TS_W-1:0]      slice_ann_ts,
  input  logic [SEG_LEN_W-1:0] slice_ann_len,
  input  logic                 slice_ann_end,
  output logic                 ann_valid,
  output logic                 ann_tag,
  output logic [TS_W-1:0]      ann_ts,
  output logic [SEG_LEN_W-1:0] ann_len,
  output logic                 ann_end,
  input  logic                 formatter_ann_take,
  output logic                 slice_ann_take,

  // Line tokens, credits and lines
  input  logic                 slice_line_avail,
  output logic                 line_avail,
  input  logic                 formatter_line_credit,
  output logic                 slice_line_credit,
  input  logic                 slice_line_valid,
  input  logic                 slice_line_error,
  output logic                 line_valid,
  output logic                 line_error,

  // Pass control and status
  input  logic                 ctl_start,
  input  logic                 ctl_abort,
  input  logic                 ctl_flush,
  output logic                 slice_ctl_start,
  output logic                 slice_ctl_abort,
  output logic                 slice_ctl_flush,
  input  logic                 slice_quiet,
  input  logic                 slice_drop,
  input  logic                 slice_malformed,
  input  logic                 slice_read_error,
  input  logic                 slice_bypass,
  output logic                 quiet,
  output logic                 drop,
  output logic                 malformed,
  output logic                 read_error,
  output logic                 bypass
);

  // Pulses and valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ann_valid <= 1'b0;
      ann_end <= 1'b0;
      slice_ann_take <= 1'b0;
      line_avail <= 1'b0;
      slice_line_credit <= 1'b0;
      line_valid <= 1'b0;
      slice_ctl_start <= 1'b0;
      slice_ctl_abort <= 1'b0;
      slice_ctl_flush <= 1'b0;
      quiet <= 1'b0;
      drop <= 1'b0;
      malformed <= 1'b0;
      read_error <= 1'b0;
      bypass <= 1'b0;
    end else begin
      ann_valid <= slice_ann_valid;
      ann_end <= slice_ann_end;
      slice_ann_take <= formatter_ann_take;
      line_avail <= slice_line_avail;
      slice_line_credit <= formatter_line_credit;
      line_valid <= slice_line_valid;
      slice_ctl_start <= ctl_start;
      slice_ctl_abort <= ctl_abort;
      slice_ctl_flush <= ctl_flush;
      quiet <= slice_quiet;
      drop <= slice_drop;
      malformed <= slice_malformed;
      read_error <= slice_read_error;
      bypass <= slice_bypass;
    end
  end

  // Payload, copied every cycle so that an idle line stays zero
  always_ff @(posedge clk) begin
    ann_tag <= slice_ann_tag;
    ann_ts <= slice_ann_ts;
    ann_len <= slice_ann_len;
    line_error <= slice_line_error;
  end

endmodule
