// Register stage for the formatter's pass control and status
module formatter_stage
  import readout_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Pass control
  input  logic                 ctl_start,
  input  logic                 ctl_abort,
  input  logic                 ctl_flush,
  output logic                 formatter_ctl_start,
  output logic                 formatter_ctl_abort,
  output logic                 formatter_ctl_flush,

  // Status
  input  logic                 formatter_idle,
  input  logic                 formatter_pass_end,
  input  logic                 formatter_seg_valid,
  input  logic [SEG_LEN_W-1:0] formatter_seg_len,
  input  logic                 formatter_seg_error,
  output logic                 idle,
  output logic                 last_launched,
  output logic                 seg_valid,
  output logic [SEG_LEN_W-1:0] seg_len,
  output logic                 seg_error
);

  // Pulses and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      formatter_ctl_start <= 1'b0;
      formatter_ctl_abort <= 1'b0;
      formatter_ctl_flush <= 1'b0;
      idle <= 1'b0;
      last_launched <= 1'b0;
      seg_valid <= 1'b0;
    end else begin
      formatter_ctl_start <= ctl_start;
      formatter_ctl_abort <= ctl_abort;
      formatter_ctl_flush <= ctl_flush;
      idle <= formatter_idle;
      last_launched <= formatter_pass_end;
      seg_valid <= formatter_seg_valid;
    end
  end

  // Segment figures
  always_ff @(posedge clk) begin
    seg_len <= formatter_seg_len;
    seg_error <= formatter_seg_error;
  end

endmodule
