// Read address port stage of one memory channel
module mem_ar_stage
  import readout_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              released,
  input  logic              scan_en,

  // From the slice
  input  logic              slice_valid,
  input  logic [ADDR_W-1:0] slice_addr,
  input  logic [ID_W-1:0]   slice_id,
  input  logic [4:0]        slice_len,
  output logic              slice_may_send,

  // Pins
  output logic              arvalid,
  output logic [ADDR_W-1:0] araddr,
  output logic [ID_W-1:0]   arid,
  output logic [LEN_W-1:0]  arlen,
  input  logic              arready
);

  localparam int WIDTH = ADDR_W + ID_W + 5;

  logic [4:0] short_len;

  skid_fifo #(
    .WIDTH   (WIDTH),
    .DEPTH   (AR_STAGE_DEPTH),
    .RESERVE (AR_STAGE_RESERVE)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .released  (released),
    .scan_en   (scan_en),
    .in_valid  (slice_valid),
    .in_data   ({slice_addr, slice_id, slice_len}),
    .may_send  (slice_may_send),
    .out_valid (arvalid),
    .out_data  ({araddr, arid, short_len}),
    .out_ready (arready)
  );

  // Bursts are at most 32 beats, so the upper length bits are zero
  assign arlen = {{(LEN_W - 5){1'b0}}, short_len};

endmodule
