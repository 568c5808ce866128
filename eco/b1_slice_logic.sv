// B1 pass limit of the read scheduler, written on the A0 netlist's signals
//
// The A0 registers give only their QN outputs, so each is read here
// inverted (the _n inputs). The new registers are spare scan flops, and
// this module holds the logic around them: their next states, and the
// force-oldest select with the pass limit ORed in, which takes the place
// of force_oldest_q's output at every reader but the scan chain.
// PICK_LOW tells that the net found for the pick is low on a pick.
module b1_slice_logic #(
  parameter bit PICK_LOW = 1'b0
) (
  input  logic       rst_n_n,
  input  logic       start_n,
  input  logic       flush_n,
  input  logic       bypass_n,
  input  logic       force_oldest_n,
  input  logic       pick_net,
  input  logic       picked_n,
  input  logic [3:0] pass_run_n,
  output logic       picked_next,
  output logic [3:0] pass_run_next,
  output logic       force_n
);

  localparam int PASS_LIMIT = 8;

  logic       rst_n;
  logic       pass_clear;
  logic       bypass_q;
  logic       force_oldest_q;
  logic       pick;
  logic       picked_q;
  logic [3:0] pass_run_q;
  logic [3:0] pass_run;

  assign rst_n          = !rst_n_n;
  assign pass_clear     = !start_n || !flush_n;
  assign bypass_q       = !bypass_n;
  assign force_oldest_q = !force_oldest_n;
  assign pick           = PICK_LOW ? !pick_net : pick_net;
  assign picked_q       = !picked_n;
  assign pass_run_q     = ~pass_run_n;

  always_comb begin
    if (bypass_q)
      pass_run = pass_run_q + 4'd1;
    else if (picked_q)
      pass_run = '0;
    else
      pass_run = pass_run_q;
  end

  // Next states, with the scheduler's synchronous reset
  assign picked_next   = rst_n && pick;
  assign pass_run_next = (rst_n && !pass_clear) ? pass_run : '0;

  // Force-oldest select with the limit (pass_run >= PASS_LIMIT), inverted
  // like the flop's QN. bypass_q comes last, so it selects between two
  // limits that the other registers settle early, each with the force bit
  // already ORed in.
  logic limit_on_bypass;
  logic limit_on_hold;
  logic force_select_n;

  assign limit_on_bypass = ((pass_run_q + 4'd1) >= 4'(PASS_LIMIT));
  assign limit_on_hold   = !picked_q && (pass_run_q >= 4'(PASS_LIMIT));
  assign force_select_n = bypass_q ? !(limit_on_bypass || force_oldest_q) : !(limit_on_hold || force_oldest_q);

  // force_oldest_q had a flop of drive 2 for its readers, which synthesis
  // would leave to layout to buffer, so the spare buffer is named here
  BUFx4_ASAP7_75t_L u_force_buffer (
    .A (force_select_n),
    .Y (force_n)
  );

endmodule
