// B1 changes of the top, written on the A0 netlist's signals: the window
// drop status bit, and the STATUS bits of the pass cleared by the start
// that readout_ctrl takes
//
// The A0 registers give only their QN outputs, so each is read here
// inverted (the _n inputs). The four new registers (drop_hold and
// pass_error on core_clk, the status and enable bits on cfg_clk) are spare
// scan flops, and this module holds their next states. The register
// strobes and the read page are nets of the A0 netlist, found by their
// function, and each *_LOW parameter tells that its net is low when the
// strobe is true. reg_block's start pulse comes in its true sense. The interrupt flop, bit 2 of the
// read data register and readout_ctrl's end_aborted and end_last_error
// keep their A0 logic, whose output comes in as *_a0, and take the new
// terms on top.
module b1_top_logic #(
  parameter bit STATUS_STROBE_LOW = 1'b0,
  parameter bit ENABLE_LOAD_LOW   = 1'b0,
  parameter bit READ_PAGE_LOW     = 1'b0
) (
  input  logic        core_rst_n_n,
  input  logic        cfg_rst_n_n,
  input  logic [3:0]  spine_drop_n,
  input  logic [3:0]  drop_step_n,
  input  logic        status_strobe_net,
  input  logic        enable_load_net,
  input  logic        read_page_net,
  input  logic        write_data2_n,
  input  logic        ar_full_n,
  input  logic        read_addr3_n,
  input  logic        read_addr2_n,
  input  logic        drop_hold_n,
  input  logic        irq_status2_n,
  input  logic        irq_enable2_n,
  input  logic        irq_next_a0,
  input  logic        rdata2_next_a0,
  input  logic        start_net,
  input  logic        start_seen_n,
  input  logic        state0_n,
  input  logic        state1_n,
  input  logic        end_aborted_next_a0,
  input  logic        end_last_error_next_a0,
  input  logic        error_pulse_next_a0,
  input  logic        pass_error_n,
  output logic        drop_hold_next,
  output logic        irq_status2_next,
  output logic        irq_enable2_next,
  output logic        irq_next,
  output logic        rdata2_next,
  output logic        end_aborted_next,
  output logic        end_last_error_next,
  output logic        pass_error_next
);

  logic cfg_rst_n;
  logic status_strobe;
  logic enable_load;
  logic read_page;
  logic write_data2;
  logic drop_hold;
  logic irq_status2;
  logic irq_enable2;
  logic irq_clear2;
  logic read_status;
  logic read_enable;
  logic core_rst_n;
  logic start_take;
  logic pass_error;

  assign cfg_rst_n     = !cfg_rst_n_n;
  assign status_strobe = STATUS_STROBE_LOW ? !status_strobe_net : status_strobe_net;
  assign enable_load   = ENABLE_LOAD_LOW ? !enable_load_net : enable_load_net;
  assign read_page     = READ_PAGE_LOW ? !read_page_net : read_page_net;
  assign write_data2   = !write_data2_n;
  assign drop_hold     = !drop_hold_n;
  assign irq_status2   = !irq_status2_n;
  assign irq_enable2   = !irq_enable2_n;
  assign core_rst_n    = !core_rst_n_n;
  assign pass_error    = !pass_error_n;

  // readout_ctrl: window drops, held one cycle past the counter steps
  assign drop_hold_next = !core_rst_n_n && (!(&spine_drop_n) || !(&drop_step_n));

  // reg_block: sticky status bit with its write-one-to-clear, and its
  // enable. The enable's load is true in reset as well, when the bit
  // loads zero.
  assign irq_clear2       = status_strobe && write_data2;
  assign irq_status2_next = cfg_rst_n && ((irq_status2 && !irq_clear2) || drop_hold);
  assign irq_enable2_next = enable_load ? (cfg_rst_n && write_data2) : irq_enable2;

  // The interrupt and the read-back of words 0x002 and 0x003, on top of
  // A0's own terms
  assign read_status = !ar_full_n && read_page && !read_addr3_n && read_addr2_n;
  assign read_enable = !ar_full_n && read_page && !read_addr3_n && !read_addr2_n;
  assign irq_next    = irq_next_a0 || (cfg_rst_n && irq_status2 && irq_enable2);
  assign rdata2_next = rdata2_next_a0 || (read_status && irq_status2) || (read_enable && irq_enable2);

  // readout_ctrl: the start it takes, a pulse not yet seen with the pass
  // idle, clears the STATUS bits of the pass. A0's next state of
  // error_pulse is the read error event under the core reset.
  assign start_take          = start_net && start_seen_n && state0_n && state1_n;
  assign end_aborted_next    = end_aborted_next_a0 && !start_take;
  assign end_last_error_next = end_last_error_next_a0 && !start_take;
  assign pass_error_next     = !start_take && (error_pulse_next_a0 || (core_rst_n && pass_error));

endmodule
