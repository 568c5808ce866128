// B1 window drop status of the top, written on the A0 netlist's signals
//
// The A0 registers give only their QN outputs, so each is read here
// inverted (the _n inputs). The three new registers (drop_hold on
// core_clk, the status and enable bits on cfg_clk) are spare scan flops,
// and this module holds their next states. The register strobes and the
// read page are nets of the A0 netlist, found by their function, and each
// *_LOW parameter tells that its net is low when the strobe is true. The
// interrupt flop and bit 2 of the read data register keep their A0 logic,
// whose output comes in as *_a0, and take the new bits ORed in.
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
  output logic        drop_hold_next,
  output logic        irq_status2_next,
  output logic        irq_enable2_next,
  output logic        irq_next,
  output logic        rdata2_next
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

  assign cfg_rst_n     = !cfg_rst_n_n;
  assign status_strobe = STATUS_STROBE_LOW ? !status_strobe_net : status_strobe_net;
  assign enable_load   = ENABLE_LOAD_LOW ? !enable_load_net : enable_load_net;
  assign read_page     = READ_PAGE_LOW ? !read_page_net : read_page_net;
  assign write_data2   = !write_data2_n;
  assign drop_hold     = !drop_hold_n;
  assign irq_status2   = !irq_status2_n;
  assign irq_enable2   = !irq_enable2_n;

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

endmodule
