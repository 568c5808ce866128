// B1's STATUS bits of the pass on the A0 netlist's signals: the start that
// readout_ctrl takes clears them
//
// A0's registers give only their QN outputs (the _n inputs), and
// reg_block's start pulse comes in its true sense from the inverter on its
// flop. end_aborted and end_last_error keep their A0 logic, whose output
// comes in as *_a0. A0's next state of error_pulse is the read error event
// under the core reset. pass_error is a spare flop, and this module holds
// its next state.
module b1_top_status (
  input  logic core_rst_n_n,
  input  logic start_net,
  input  logic start_seen_n,
  input  logic state0_n,
  input  logic state1_n,
  input  logic end_aborted_next_a0,
  input  logic end_last_error_next_a0,
  input  logic error_pulse_next_a0,
  input  logic pass_error_n,
  output logic end_aborted_next,
  output logic end_last_error_next,
  output logic pass_error_next
);

  logic start_take;

  assign start_take          = start_net && start_seen_n && state0_n && state1_n;
  assign end_aborted_next    = end_aborted_next_a0 && !start_take;
  assign end_last_error_next = end_last_error_next_a0 && !start_take;
  assign pass_error_next     = !start_take && (error_pulse_next_a0 || (!core_rst_n_n && !pass_error_n));

endmodule
