// AXI4 read slave standing in for one LPDDR5X controller
module mem_channel_model
  import readout_tb_pkg::*;
#(
  parameter int CHANNEL = 0
)
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  seed,

  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [4:0]   arid,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [4:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [4:0]      id;
    logic [31:0]     address;
    int              beats;
    int              burst;
    longint unsigned ready_cycle;
  } read_t;

  read_t pending [$];
  read_t current;
  bit current_valid = 0;
  int beat = 0;
  int gap = 0;

  logic [16:0] open_row [16];
  bit open_row_valid [16];

  // Descriptor bursts accepted in the pass, for descriptor_hold_from
  int descriptor_bursts = 0;
  int burst_serial = -1;

  logic [63:0] random_state;

  // The port is computed at the rising edge, where the design's outputs are
  // sampled, and driven at the falling edge, so a design flop on a gated
  // clock, whose edge comes a little later, still sees the old inputs
  logic         arready_next = 0;
  logic         rvalid_next = 0;
  logic [127:0] rdata_next;
  logic [4:0]   rid_next;
  logic [1:0]   rresp_next;
  logic         rlast_next;

  always @(negedge clk) begin
    arready = arready_next;
    rvalid = rvalid_next;
    rdata = rdata_next;
    rid = rid_next;
    rresp = rresp_next;
    rlast = rlast_next;
  end

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_step(random_state);
    return limit == 0 ? 0 : int'(random_state[47:16] % limit);
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  // Reads whose row differs from the last one of their bank wait for the
  // activation, but only from their acceptance, so a miss overlaps with the
  // data of other reads as in a controller with open banks
  function automatic void accept_read();
    read_t read;
    logic [3:0] bank;
    bit miss;
    bit error;
    memory_profile_t profile;
    profile = memory_profile[CHANNEL];
    read.id = arid;
    read.address = araddr;
    read.beats = int'(arlen) + 1;
    read.burst = 0;
    if (arid == 5'd16) begin
      if (burst_serial != pass_serial) begin
        burst_serial = pass_serial;
        descriptor_bursts = 0;
      end
      descriptor_bursts++;
      read.burst = descriptor_bursts;
    end
    bank = araddr[14:11];
    miss = !open_row_valid[bank] || open_row[bank] != araddr[31:15];
    open_row[bank] = araddr[31:15];
    open_row_valid[bank] = 1;
    error = 0;
    for (int k = 0; k < read.beats; k++)
      error |= error_at(current_pass, CHANNEL, araddr + 32'(16 * k));
    read.ready_cycle = cycle + longint'(profile.latency_min)
                     + longint'(random_below(profile.latency_spread + 1))
                     + (miss ? longint'(profile.miss_penalty) : 0)
                     + (error ? longint'(profile.error_delay) : 0);
    pending.push_back(read);
  endfunction

  function automatic bit held_back(read_t read);
    int from;
    from = descriptor_hold_from[CHANNEL];
    return read.id == 5'd16 && from > 0 && read.burst >= from;
  endfunction

  // Any ready read may go next, but only the oldest of its ID, so reads of
  // one ID keep their order
  function automatic int pick_read();
    int eligible [$];
    bit blocked [32];
    for (int k = 0; k < pending.size(); k++) begin
      if (!blocked[pending[k].id] && pending[k].ready_cycle <= cycle && !held_back(pending[k]))
        eligible.push_back(k);
      blocked[pending[k].id] = 1;
    end
    if (eligible.size() == 0)
      return -1;
    return eligible[random_below(eligible.size())];
  endfunction

  task automatic present_beat();
    logic [31:0] address;
    address = current.address + 32'(16 * beat);
    rvalid_next <= 1;
    rdata_next <= memory_beat(current_pass, CHANNEL, address);
    rid_next <= current.id;
    rresp_next <= error_at(current_pass, CHANNEL, address) ? RESP_SLVERR : RESP_OKAY;
    rlast_next <= beat == current.beats - 1;
  endtask

  // Idle read data is junk, so a design that looks at it without rvalid fails
  task automatic present_junk();
    logic [63:0] junk;
    junk = random_step(random_state ^ 64'(cycle));
    rvalid_next <= 0;
    rdata_next <= {junk, ~junk};
    rid_next <= junk[4:0];
    rresp_next <= junk[6:5];
    rlast_next <= junk[7];
  endtask

  initial begin
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 0;
  end

  always @(posedge clk) begin
    int index;
    if (!rst_n) begin
      random_state = seed ^ (64'(CHANNEL + 1) << 40) ^ 64'h5DEE_CE66_D1CE_4E5B;
      pending.delete();
      current_valid = 0;
      gap = 0;
      for (int b = 0; b < 16; b++)
        open_row_valid[b] = 0;
      arready_next <= 0;
      present_junk();
    end else begin
      // Address channel
      if (arvalid && arready)
        accept_read();
      arready_next <= random_percent(memory_profile[CHANNEL].arready_percent) && !ar_hold[CHANNEL];

      // Data channel
      if (rvalid && rready) begin
        beat++;
        if (beat == current.beats)
          current_valid = 0;
      end
      if (!rvalid || rready) begin
        if (!current_valid) begin
          index = pick_read();
          if (index >= 0) begin
            current = pending[index];
            pending.delete(index);
            current_valid = 1;
            beat = 0;
          end
        end
        if (current_valid && gap == 0 && random_percent(memory_profile[CHANNEL].gap_percent))
          gap = 1 + int'(random_below(memory_profile[CHANNEL].gap_max));
        if (current_valid && gap == 0)
          present_beat();
        else begin
          if (gap > 0)
            gap--;
          present_junk();
        end
      end
    end
  end

endmodule
