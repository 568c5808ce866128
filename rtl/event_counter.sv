// Event counter behind clock gates, cleared by reset and by start. The
// count is split into two halves. The high half steps with the event that
// wraps the low half, which a flag registered at the low half's last value
// foretells, so no carry runs across the whole width and the count is exact
// in every cycle.
module event_counter #(
  parameter int WIDTH = 32,
  parameter int LOW_W = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             step,
  output logic [WIDTH-1:0] count
);

  localparam int HIGH_W = WIDTH - LOW_W;
  localparam logic [LOW_W-1:0] LOW_BEFORE_LAST = {{(LOW_W - 1){1'b1}}, 1'b0};

  logic [LOW_W-1:0]  low;
  logic              low_full;
  logic [HIGH_W-1:0] high;
  logic              high_step;
  logic              low_clk;
  logic              high_clk;

  // Low half
  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (~rst_n | clear | step),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (!rst_n || clear) begin
      low <= '0;
      low_full <= 1'b0;
    end else begin
      low <= low + 1'b1;
      low_full <= (low == LOW_BEFORE_LAST);
    end
  end

  // High half
  assign high_step = step & low_full;

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (~rst_n | clear | high_step),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (!rst_n || clear)
      high <= '0;
    else
      high <= high + 1'b1;
  end

  assign count = {high, low};

endmodule
