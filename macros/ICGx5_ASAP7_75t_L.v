// Behavioral model of the library's x5 integrated clock gate for the
// project's own simulations: a latch open while the clock is low.
module ICGx5_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
