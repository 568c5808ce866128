// Host DMA stand-in: AXI4-Stream slave with tready stalls and stream rule checks
module dma_sink
  import readout_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  seed,

  input  logic         tvalid,
  output logic         tready,
  input  logic [255:0] tdata,
  input  logic [31:0]  tkeep,
  input  logic         tlast
);
  timeunit 1ns;
  timeprecision 1ps;

  logic [63:0] random_state;
  int stall = 0;
  bit reset_done = 0;
  bit in_reset = 0;
  int quiet_edges = 0;
  bit held = 0;
  logic [255:0] held_data;
  logic [31:0] held_keep;
  logic held_last;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_step(random_state);
    return limit == 0 ? 0 : int'(random_state[47:16] % limit);
  endfunction

  logic tready_next = 0;

  initial tready = 0;

  // Driven at the falling edge, away from the design's clock edges
  always @(negedge clk)
    tready = tready_next;

  // Stalls come in two lengths, so both the skid reserve and a drained
  // pipeline are reached
  always @(posedge clk) begin
    if (!rst_n) begin
      random_state = seed ^ 64'h2545_F491_4F6C_DD1D;
      stall = 0;
      tready_next <= 0;
    end else begin
      if (stall > 0)
        stall--;
      else if (random_below(100) < stream_profile.stall_percent) begin
        if (random_below(100) < stream_profile.long_percent)
          stall = 1 + int'(random_below(stream_profile.stall_long_max));
        else
          stall = 1 + int'(random_below(stream_profile.stall_short_max));
      end
      tready_next <= stall == 0 && !stream_hold;
    end
  end

  // Stream rules: no valid in reset, known controls, a beat held until taken
  always @(posedge clk) begin
    if (reset_done && $isunknown(tvalid))
      fail("dma_tvalid is unknown after reset");
    if ((in_reset || quiet_edges > 0) && tvalid !== 1'b0)
      fail($sformatf("dma_tvalid is high %s core_rst_n",
                     in_reset ? "after an edge with" : "within five edges of releasing"));
    in_reset <= !rst_n;
    if (rst_n && in_reset)
      reset_done <= 1;
    if (!rst_n)
      quiet_edges <= 5;
    else if (quiet_edges > 0)
      quiet_edges <= quiet_edges - 1;
    if (!rst_n) begin
      held <= 0;
    end else begin
      if (tvalid && $isunknown({tlast, tkeep}))
        fail("dma_tlast or dma_tkeep is unknown with dma_tvalid high");
      if (held && !tvalid)
        fail("dma_tvalid fell before its beat was accepted");
      if (held && tvalid && (tdata !== held_data || tkeep !== held_keep || tlast !== held_last))
        fail($sformatf("dma beat changed before it was accepted: tkeep %h tlast %b, was tkeep %h tlast %b",
                       tkeep, tlast, held_keep, held_last));
      held <= tvalid && !tready;
      held_data <= tdata;
      held_keep <= tkeep;
      held_last <= tlast;
    end
  end

endmodule
