// AXI4-Lite master for the register port, with the port's rule checks
module reg_master
  import readout_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_hold,
  input  logic [63:0] seed,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        irq
);
  timeunit 1ns;
  timeprecision 1ps;

  logic [63:0] random_state;
  bit reset_done = 0;
  bit in_reset = 0;
  int quiet_edges = 0;
  bit held_b = 0;
  bit held_r = 0;
  logic [1:0] held_bresp;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;

  // Requests
  event write_finished;
  event read_finished;
  bit write_busy = 0;
  bit write_posted = 0;
  bit write_active = 0;
  bit write_responding = 0;
  bit write_hold = 0;
  bit write_address_done = 0;
  bit write_data_done = 0;
  int write_address_wait = 0;
  int write_data_wait = 0;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [1:0] write_response;
  bit write_abandoned = 0;
  longint unsigned write_deadline = 0;
  longint unsigned write_accepted_cycle = 0;
  int writes_done = 0;
  bit read_busy = 0;
  bit read_posted = 0;
  bit read_active = 0;
  bit read_responding = 0;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic [1:0] read_response;
  bit read_abandoned = 0;
  longint unsigned read_deadline = 0;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_step(random_state);
    return limit == 0 ? 0 : int'(random_state[47:16] % limit);
  endfunction

  initial begin
    random_state = 64'h9E37_79B9_7F4A_7C15;
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
  end

  task automatic reseed();
    random_state = seed ^ 64'h6A09_E667_F3BC_C909;
  endtask

  // A caller only posts its request and waits. A request that a reset cuts
  // short leaves write_abandoned or read_abandoned set, since a two-state
  // simulator has no unknown response to show it. The falling edge takes the
  // request up and drives the port from the request state, so a request
  // posted after a rising edge is seen at the next one, and neither the
  // port nor the request state depends on the order in which the simulator
  // runs the processes of one time step.
  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       input logic [3:0] strobe, output logic [1:0] response,
                       input bit hold_in_reset = 0);
    while (write_busy)
      @(posedge clk);
    write_busy = 1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_hold = hold_in_reset;
    write_response = 2'bxx;
    write_abandoned = 1;
    write_accepted_cycle = '1;
    write_deadline = cycle + 20000;
    write_address_done = 0;
    write_data_done = 0;
    write_address_wait = random_below(4) == 0 ? int'(random_below(4)) : 0;
    write_data_wait = random_below(4) == 0 ? int'(random_below(4)) : 0;
    write_posted = 1;
    @(write_finished);
    response = write_response;
    write_busy = 0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data,
                      output logic [1:0] response);
    while (read_busy)
      @(posedge clk);
    read_busy = 1;
    read_address = address;
    read_data = 'x;
    read_response = 2'bxx;
    read_abandoned = 1;
    read_deadline = cycle + 20000;
    read_posted = 1;
    @(read_finished);
    data = read_data;
    response = read_response;
    read_busy = 0;
  endtask

  function automatic void end_write();
    write_active = 0;
    write_responding = 0;
    -> write_finished;
  endfunction

  function automatic void end_read();
    read_active = 0;
    read_responding = 0;
    -> read_finished;
  endfunction

  always @(negedge clk) begin
    if (write_posted) begin
      write_posted = 0;
      write_active = 1;
    end
    if (read_posted) begin
      read_posted = 0;
      read_active = 1;
    end
    awvalid = write_active && !write_responding && !write_address_done && write_address_wait == 0;
    awaddr = write_address;
    wvalid = write_active && !write_responding && !write_data_done && write_data_wait == 0;
    wdata = write_data;
    wstrb = write_strobe;
    bready = write_responding && random_below(4) != 0;
    arvalid = read_active && !read_responding;
    araddr = read_address;
    rready = read_responding && random_below(4) != 0;
  end

  // Port rules, checked before the requests move on: quiet in reset and
  // until its logic is released (the fifth edge after the reset at the
  // earliest), readies low while the core logic is in reset, known
  // controls, responses held until taken and only for a request that waits
  function automatic void check_port();
    if (reset_done && $isunknown({awready, wready, arready, bvalid, rvalid, irq}))
      fail("a register port control output is unknown after reset");
    if ((in_reset || quiet_edges > 0) && {awready, wready, arready, bvalid, rvalid} !== 5'b0)
      fail($sformatf("register port not quiet %s cfg_rst_n: awready %b wready %b arready %b bvalid %b rvalid %b",
                     in_reset ? "after an edge with" : "within four edges of releasing",
                     awready, wready, arready, bvalid, rvalid));
    if (core_hold && {awready, wready, arready} !== 3'b0)
      fail($sformatf("register port ready while the core logic is in reset: awready %b wready %b arready %b",
                     awready, wready, arready));
    if (rst_n) begin
      if (bvalid && $isunknown(bresp))
        fail("reg_bresp is unknown with reg_bvalid high");
      if (rvalid && $isunknown({rdata, rresp}))
        fail("reg_rdata or reg_rresp is unknown with reg_rvalid high");
      if (bvalid && !write_responding)
        fail("reg_bvalid with no write waiting");
      if (rvalid && !read_responding)
        fail("reg_rvalid with no read waiting");
      if (held_b && (!bvalid || bresp !== held_bresp))
        fail("write response changed before reg_bready");
      if (held_r && (!rvalid || rdata !== held_rdata || rresp !== held_rresp))
        fail("read response changed before reg_rready");
    end
    if (rst_n && in_reset)
      reset_done = 1;
    in_reset = !rst_n;
    if (!rst_n)
      quiet_edges = 4;
    else if (quiet_edges > 0)
      quiet_edges--;
    held_b = rst_n && bvalid && !bready;
    held_bresp = bresp;
    held_r = rst_n && rvalid && !rready;
    held_rdata = rdata;
    held_rresp = rresp;
  endfunction

  // A handshake on an edge that samples the reset is lost, as the
  // specification says, so it does not count
  always @(posedge clk) begin
    check_port();

    if (write_active && !write_responding) begin
      if (!rst_n && !write_hold)
        end_write();
      else begin
        if (awvalid && awready && rst_n)
          write_address_done = 1;
        if (wvalid && wready && rst_n)
          write_data_done = 1;
        if (!write_address_done && write_address_wait > 0)
          write_address_wait--;
        if (!write_data_done && write_data_wait > 0)
          write_data_wait--;
        if (write_address_done && write_data_done) begin
          write_accepted_cycle = cycle;
          write_responding = 1;
        end else if (cycle > write_deadline)
          fail($sformatf("register write to %h not accepted in 20000 cycles", write_address));
      end
    end else if (write_active) begin
      if (!rst_n)
        end_write();
      else if (bvalid && bready) begin
        write_response = bresp;
        write_abandoned = 0;
        writes_done++;
        end_write();
      end else if (cycle > write_deadline)
        fail($sformatf("no write response for register %h in 20000 cycles", write_address));
    end

    if (read_active && !read_responding) begin
      if (!rst_n)
        end_read();
      else if (arvalid && arready)
        read_responding = 1;
      else if (cycle > read_deadline)
        fail($sformatf("register read of %h not accepted in 20000 cycles", read_address));
    end else if (read_active) begin
      if (!rst_n)
        end_read();
      else if (rvalid && rready) begin
        read_data = rdata;
        read_response = rresp;
        read_abandoned = 0;
        end_read();
      end else if (cycle > read_deadline)
        fail($sformatf("no read response for register %h in 20000 cycles", read_address));
    end
  end

endmodule
