// Read data port stage of one memory channel: beats go from the pin
// flops to the slice without a buffer, and rready copies the slice's flag.
module mem_r_stage
  import readout_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  released,

  // Pins
  input  logic                  rvalid,
  output logic                  rready,
  input  logic [MEM_DATA_W-1:0] rdata,
  input  logic [ID_W-1:0]       rid,
  input  logic [1:0]            rresp,
  input  logic                  rlast,

  // To the slice
  output logic                  beat_valid,
  output logic [MEM_DATA_W-1:0] beat_data,
  output logic [ID_W-1:0]       beat_id,
  output logic                  beat_error,
  output logic                  beat_last,
  input  logic                  slice_ready
);

  // Handshake flops, on the reset pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      rready <= released & slice_ready;
      beat_valid <= rvalid & rready;
    end
  end

  // Beat capture, every cycle
  always_ff @(posedge clk) begin
    beat_data <= rdata;
    beat_id <= rid;
    beat_last <= rlast;
    beat_error <= |rresp;
  end

endmodule
