// Pass byte counter. The low half adds each segment's length, and its carry
// reaches the high half one cycle later through a flop, which keeps the full
// sum out of one core cycle. The count is exact again one cycle after the
// last segment.
module byte_counter #(
  parameter int WIDTH = 48,
  parameter int LOW_W = 24,
  parameter int STEP_W = 17
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic [STEP_W-1:0] step,
  output logic [WIDTH-1:0]  count
);

  logic [LOW_W-1:0] low;
  logic [LOW_W:0]   low_sum;
  logic             carry;
  logic             low_clk;

  assign low_sum = {1'b0, low} + (LOW_W + 1)'(step);

  // Low half
  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (~rst_n | clear | (step != '0)),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (!rst_n || clear)
      low <= '0;
    else
      low <= low_sum[LOW_W-1:0];
  end

  // Carry into the high half
  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      carry <= 1'b0;
    else
      carry <= (step != '0) & low_sum[LOW_W];
  end

  event_counter #(
    .WIDTH (WIDTH - LOW_W),
    .LOW_W ((WIDTH - LOW_W) / 2)
  ) u_high (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .step    (carry),
    .count   (count[WIDTH-1:LOW_W])
  );

  assign count[LOW_W-1:0] = low;

endmodule
