// Output stream port stage, with the end-of-pass event for pass control
module dma_stage
  import readout_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                released,
  input  logic                scan_en,

  // From the formatter
  input  logic                in_valid,
  input  logic [LINE_W-1:0]   in_data,
  input  logic [LINE_W/8-1:0] in_keep,
  input  logic                in_last,
  output logic                in_may_send,

  // Pins
  output logic                tvalid,
  output logic [LINE_W-1:0]   tdata,
  output logic [LINE_W/8-1:0] tkeep,
  output logic                tlast,
  input  logic                tready,

  // Pass control
  output logic                last_accepted
);

  localparam int WIDTH = LINE_W + LINE_W / 8 + 1;

  skid_fifo #(
    .WIDTH          (WIDTH),
    .DEPTH          (DMA_STAGE_DEPTH),
    .RESERVE        (DMA_STAGE_RESERVE),
    .RESET_LOW_BITS (LINE_W / 8 + 1)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .released  (released),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_data   ({in_data, in_keep, in_last}),
    .may_send  (in_may_send),
    .out_valid (tvalid),
    .out_data  ({tdata, tkeep, tlast}),
    .out_ready (tready)
  );

  // Last beat of a pass leaving at the pins
  always_ff @(posedge clk) begin
    if (!rst_n)
      last_accepted <= 1'b0;
    else
      last_accepted <= tvalid & tready & tlast;
  end

endmodule
