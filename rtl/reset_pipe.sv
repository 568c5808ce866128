// Reset pipe, tree stage and released flag of one clock domain
module reset_pipe
  import readout_pkg::*;
#(
  parameter int LEAVES = 1,
  parameter int RELEASE_DEPTH = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [LEAVES-1:0] leaf_rst_n,
  output logic              released
);

  logic [RESET_PIPE-1:0]    pipe;
  logic [RELEASE_DEPTH-1:0] release_chain;

  // Pipe flops
  always_ff @(posedge clk) begin
    pipe[0] <= rst_n;
    for (int i = 1; i < RESET_PIPE; i++)
      pipe[i] <= pipe[i-1];
  end

  // Tree stage, one flop per destination
  always_ff @(posedge clk)
    leaf_rst_n <= {LEAVES{pipe[RESET_PIPE-1]}};

  // The flag runs beside the tree, one flop for the top's stage and one
  // more where partitions add their own input flop. A ready that waits for
  // it opens only once every flop behind its port runs.
  always_ff @(posedge clk) begin
    release_chain[0] <= pipe[RESET_PIPE-1];
    for (int i = 1; i < RELEASE_DEPTH; i++)
      release_chain[i] <= release_chain[i-1];
  end

  assign released = release_chain[RELEASE_DEPTH-1];

endmodule
