// Pass counter behind a clock gate, cleared by reset and by start
module event_counter #(
  parameter int WIDTH = 32,
  parameter int STEP_W = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic [STEP_W-1:0] step,
  output logic [WIDTH-1:0]  count
);

  logic count_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (~rst_n | clear | (step != '0)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || clear)
      count <= '0;
    else
      count <= count + WIDTH'(step);
  end

endmodule
