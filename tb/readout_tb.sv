// Top-level testbench of the readout engine
module readout_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import readout_tb_pkg::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;

  // Clocks and resets
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  real period_ns;
  logic [63:0] seed;
  string test;
  longint unsigned cycle_limit = 100000;
  longint unsigned core_reset_last_cycle = 0;
  longint unsigned cfg_reset_first_cycle = 0;
  bit cfg_was_released = 0;
  int core_reset_edges = 0;
  int core_release_edges = 0;
  logic core_hold;

  // Memory ports
  logic [3:0]   mem_arvalid;
  logic [3:0]   mem_arready;
  logic [31:0]  mem_araddr [4];
  logic [4:0]   mem_arid [4];
  logic [7:0]   mem_arlen [4];
  logic [3:0]   mem_rvalid;
  logic [3:0]   mem_rready;
  logic [127:0] mem_rdata [4];
  logic [4:0]   mem_rid [4];
  logic [1:0]   mem_rresp [4];
  logic [3:0]   mem_rlast;

  // Stream
  logic         dma_tvalid;
  logic         dma_tready;
  logic [255:0] dma_tdata;
  logic [31:0]  dma_tkeep;
  logic         dma_tlast;

  // Registers
  logic         reg_awvalid;
  logic         reg_awready;
  logic [11:0]  reg_awaddr;
  logic         reg_wvalid;
  logic         reg_wready;
  logic [31:0]  reg_wdata;
  logic [3:0]   reg_wstrb;
  logic         reg_bvalid;
  logic         reg_bready;
  logic [1:0]   reg_bresp;
  logic         reg_arvalid;
  logic         reg_arready;
  logic [11:0]  reg_araddr;
  logic         reg_rvalid;
  logic         reg_rready;
  logic [31:0]  reg_rdata;
  logic [1:0]   reg_rresp;
  logic         reg_irq;

  logic [15:0]  scan_out;

  readout_top dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out),
    .mem0_arvalid (mem_arvalid[0]),
    .mem0_arready (mem_arready[0]),
    .mem0_araddr  (mem_araddr[0]),
    .mem0_arid    (mem_arid[0]),
    .mem0_arlen   (mem_arlen[0]),
    .mem0_rvalid  (mem_rvalid[0]),
    .mem0_rready  (mem_rready[0]),
    .mem0_rdata   (mem_rdata[0]),
    .mem0_rid     (mem_rid[0]),
    .mem0_rresp   (mem_rresp[0]),
    .mem0_rlast   (mem_rlast[0]),
    .mem1_arvalid (mem_arvalid[1]),
    .mem1_arready (mem_arready[1]),
    .mem1_araddr  (mem_araddr[1]),
    .mem1_arid    (mem_arid[1]),
    .mem1_arlen   (mem_arlen[1]),
    .mem1_rvalid  (mem_rvalid[1]),
    .mem1_rready  (mem_rready[1]),
    .mem1_rdata   (mem_rdata[1]),
    .mem1_rid     (mem_rid[1]),
    .mem1_rresp   (mem_rresp[1]),
    .mem1_rlast   (mem_rlast[1]),
    .mem2_arvalid (mem_arvalid[2]),
    .mem2_arready (mem_arready[2]),
    .mem2_araddr  (mem_araddr[2]),
    .mem2_arid    (mem_arid[2]),
    .mem2_arlen   (mem_arlen[2]),
    .mem2_rvalid  (mem_rvalid[2]),
    .mem2_rready  (mem_rready[2]),
    .mem2_rdata   (mem_rdata[2]),
    .mem2_rid     (mem_rid[2]),
    .mem2_rresp   (mem_rresp[2]),
    .mem2_rlast   (mem_rlast[2]),
    .mem3_arvalid (mem_arvalid[3]),
    .mem3_arready (mem_arready[3]),
    .mem3_araddr  (mem_araddr[3]),
    .mem3_arid    (mem_arid[3]),
    .mem3_arlen   (mem_arlen[3]),
    .mem3_rvalid  (mem_rvalid[3]),
    .mem3_rready  (mem_rready[3]),
    .mem3_rdata   (mem_rdata[3]),
    .mem3_rid     (mem_rid[3]),
    .mem3_rresp   (mem_rresp[3]),
    .mem3_rlast   (mem_rlast[3]),
    .dma_tvalid   (dma_tvalid),
    .dma_tready   (dma_tready),
    .dma_tdata    (dma_tdata),
    .dma_tkeep    (dma_tkeep),
    .dma_tlast    (dma_tlast),
    .reg_awvalid  (reg_awvalid),
    .reg_awready  (reg_awready),
    .reg_awaddr   (reg_awaddr),
    .reg_wvalid   (reg_wvalid),
    .reg_wready   (reg_wready),
    .reg_wdata    (reg_wdata),
    .reg_wstrb    (reg_wstrb),
    .reg_bvalid   (reg_bvalid),
    .reg_bready   (reg_bready),
    .reg_bresp    (reg_bresp),
    .reg_arvalid  (reg_arvalid),
    .reg_arready  (reg_arready),
    .reg_araddr   (reg_araddr),
    .reg_rvalid   (reg_rvalid),
    .reg_rready   (reg_rready),
    .reg_rdata    (reg_rdata),
    .reg_rresp    (reg_rresp),
    .reg_irq      (reg_irq)
  );

  // Controllers and their port checks
  for (genvar c = 0; c < 4; c++) begin : channel
    mem_channel_model #(.CHANNEL(c)) u_memory (
      .clk     (core_clk),
      .rst_n   (core_rst_n),
      .seed    (seed),
      .arvalid (mem_arvalid[c]),
      .arready (mem_arready[c]),
      .araddr  (mem_araddr[c]),
      .arid    (mem_arid[c]),
      .arlen   (mem_arlen[c]),
      .rvalid  (mem_rvalid[c]),
      .rready  (mem_rready[c]),
      .rdata   (mem_rdata[c]),
      .rid     (mem_rid[c]),
      .rresp   (mem_rresp[c]),
      .rlast   (mem_rlast[c])
    );

    mem_port_checker #(.CHANNEL(c)) u_checker (
      .clk     (core_clk),
      .rst_n   (core_rst_n),
      .arvalid (mem_arvalid[c]),
      .arready (mem_arready[c]),
      .araddr  (mem_araddr[c]),
      .arid    (mem_arid[c]),
      .arlen   (mem_arlen[c]),
      .rvalid  (mem_rvalid[c]),
      .rready  (mem_rready[c]),
      .rid     (mem_rid[c]),
      .rlast   (mem_rlast[c])
    );
  end

  // Watches no port: the test feeds it orders of its own
  mem_port_checker #(.CHANNEL(0)) u_rehearsal (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arvalid (1'b0),
    .arready (1'b0),
    .araddr  (32'h0),
    .arid    (5'h0),
    .arlen   (8'h0),
    .rvalid  (1'b0),
    .rready  (1'b0),
    .rid     (5'h0),
    .rlast   (1'b0)
  );

  dma_sink u_sink (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .seed   (seed),
    .tvalid (dma_tvalid),
    .tready (dma_tready),
    .tdata  (dma_tdata),
    .tkeep  (dma_tkeep),
    .tlast  (dma_tlast)
  );

  stream_scoreboard u_scoreboard (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tvalid (dma_tvalid),
    .tready (dma_tready),
    .tdata  (dma_tdata),
    .tkeep  (dma_tkeep),
    .tlast  (dma_tlast)
  );

  reg_master u_registers (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .core_hold (core_hold),
    .seed    (seed),
    .awvalid (reg_awvalid),
    .awready (reg_awready),
    .awaddr  (reg_awaddr),
    .wvalid  (reg_wvalid),
    .wready  (reg_wready),
    .wdata   (reg_wdata),
    .wstrb   (reg_wstrb),
    .bvalid  (reg_bvalid),
    .bready  (reg_bready),
    .bresp   (reg_bresp),
    .arvalid (reg_arvalid),
    .arready (reg_arready),
    .araddr  (reg_araddr),
    .rvalid  (reg_rvalid),
    .rready  (reg_rready),
    .rdata   (reg_rdata),
    .rresp   (reg_rresp),
    .irq     (reg_irq)
  );

  // Both clocks come from one process, so their common rising edges fall in
  // the same scheduling step and no path between them races
  initial begin
    realtime high;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.066667;
    high = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    #(high);
    forever begin
      core_clk = 1;
      cfg_clk = !cfg_clk;
      #(high);
      core_clk = 0;
      #(period_ns - high);
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Reset edges, sampled as the register driver samples its handshakes
  always @(posedge core_clk)
    if (!core_rst_n)
      core_reset_last_cycle <= cycle;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n && cfg_was_released)
      cfg_reset_first_cycle <= cycle;
    cfg_was_released <= cfg_rst_n;
  end

  // Core edges at which the register port must hold its readies low, from
  // the seventh edge of a core reset to the third after it. The logic
  // behind the port is in reset from the fourth edge, and a ready flop on
  // cfg_clk can only follow one to two edges later.
  always @(posedge core_clk)
    if (!core_rst_n) begin
      core_reset_edges <= core_release_edges > 0 ? 1 : core_reset_edges + 1;
      core_release_edges <= 0;
    end else if (core_release_edges < 100)
      core_release_edges <= core_release_edges + 1;

  assign core_hold = !core_rst_n ? core_release_edges == 0 && core_reset_edges >= 6
                                 : core_reset_edges >= 7 && core_release_edges <= 2;

  always @(posedge core_clk)
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test, cycle_limit));

  // Helpers for the ports
  function automatic int outstanding_reads();
    return channel[0].u_checker.outstanding + channel[1].u_checker.outstanding
         + channel[2].u_checker.outstanding + channel[3].u_checker.outstanding;
  endfunction

  function automatic int memory_reads(int c);
    case (c)
      0: return channel[0].u_checker.reads;
      1: return channel[1].u_checker.reads;
      2: return channel[2].u_checker.reads;
      default: return channel[3].u_checker.reads;
    endcase
  endfunction

  function automatic int bypasses(int c);
    case (c)
      0: return channel[0].u_checker.bypasses;
      1: return channel[1].u_checker.bypasses;
      2: return channel[2].u_checker.bypasses;
      default: return channel[3].u_checker.bypasses;
    endcase
  endfunction

  function automatic int data_reads_outstanding(int c);
    case (c)
      0: return channel[0].u_checker.outstanding - channel[0].u_checker.outstanding_by_id[16];
      1: return channel[1].u_checker.outstanding - channel[1].u_checker.outstanding_by_id[16];
      2: return channel[2].u_checker.outstanding - channel[2].u_checker.outstanding_by_id[16];
      default: return channel[3].u_checker.outstanding - channel[3].u_checker.outstanding_by_id[16];
    endcase
  endfunction

  function automatic int descriptor_reads_outstanding(int c);
    case (c)
      0: return channel[0].u_checker.outstanding_by_id[16];
      1: return channel[1].u_checker.outstanding_by_id[16];
      2: return channel[2].u_checker.outstanding_by_id[16];
      default: return channel[3].u_checker.outstanding_by_id[16];
    endcase
  endfunction

  function automatic int picks_open(int c);
    case (c)
      0: return channel[0].u_checker.picks_open();
      1: return channel[1].u_checker.picks_open();
      2: return channel[2].u_checker.picks_open();
      default: return channel[3].u_checker.picks_open();
    endcase
  endfunction

  function automatic void report_picks(string test);
    $display("picks judged against waiting reads in test %s: %0d %0d %0d %0d", test, channel[0].u_checker.picks_checked,
             channel[1].u_checker.picks_checked, channel[2].u_checker.picks_checked,
             channel[3].u_checker.picks_checked);
  endfunction

  // Channel 4 stands for the rehearsal checker
  function automatic bit line_read(int c, logic [31:0] line);
    case (c)
      0: return channel[0].u_checker.line_read(line);
      1: return channel[1].u_checker.line_read(line);
      2: return channel[2].u_checker.line_read(line);
      3: return channel[3].u_checker.line_read(line);
      default: return u_rehearsal.line_read(line);
    endcase
  endfunction

  function automatic int drains_checked(int c);
    case (c)
      0: return channel[0].u_checker.drains_checked;
      1: return channel[1].u_checker.drains_checked;
      2: return channel[2].u_checker.drains_checked;
      default: return channel[3].u_checker.drains_checked;
    endcase
  endfunction

  function automatic void arm_full_queues();
    channel[0].u_checker.arm_full_queue();
    channel[1].u_checker.arm_full_queue();
    channel[2].u_checker.arm_full_queue();
    channel[3].u_checker.arm_full_queue();
  endfunction

  function automatic void arm_drains();
    channel[0].u_checker.arm_drain();
    channel[1].u_checker.arm_drain();
    channel[2].u_checker.arm_drain();
    channel[3].u_checker.arm_drain();
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // Profiles of the controllers and the DMA
  function automatic void set_memory(int arready_percent, int gap_percent, int gap_max,
                                     int latency_min, int latency_spread, int miss_penalty,
                                     int error_delay);
    for (int c = 0; c < 4; c++) begin
      memory_profile[c].arready_percent = arready_percent;
      memory_profile[c].gap_percent = gap_percent;
      memory_profile[c].gap_max = gap_max;
      memory_profile[c].latency_min = latency_min;
      memory_profile[c].latency_spread = latency_spread;
      memory_profile[c].miss_penalty = miss_penalty;
      memory_profile[c].error_delay = error_delay;
    end
  endfunction

  function automatic void set_stream(int stall_percent, int stall_short_max, int long_percent,
                                     int stall_long_max);
    stream_profile.stall_percent = stall_percent;
    stream_profile.stall_short_max = stall_short_max;
    stream_profile.long_percent = long_percent;
    stream_profile.stall_long_max = stall_long_max;
  endfunction

  function automatic void quiet_traffic();
    set_memory(100, 0, 1, 40, 8, 24, 0);
    set_stream(0, 1, 0, 1);
  endfunction

  function automatic void moderate_traffic();
    set_memory(70, 5, 4, 30, 30, 24, 0);
    set_stream(5, 8, 10, 40);
  endfunction

  function automatic void heavy_traffic();
    set_memory(35, 25, 12, 20, 80, 30, 0);
    set_stream(20, 8, 15, 300);
  endfunction

  // Register access
  task automatic reg_write(logic [11:0] address, logic [31:0] data,
                           logic [1:0] expected = RESP_OKAY, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    u_registers.write(address, data, strobe, response);
    if (u_registers.write_abandoned)
      fail($sformatf("write of %h to register %h was cut short by a reset", data, address));
    if (response !== expected)
      fail($sformatf("write of %h to register %h answered %b, expected %b", data, address, response, expected));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data,
                          input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    u_registers.read(address, data, response);
    if (u_registers.read_abandoned)
      fail($sformatf("read of register %h was cut short by a reset", address));
    if (response !== expected)
      fail($sformatf("read of register %h answered %b, expected %b", address, response, expected));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (register %h): expected %h, got %h", name, address, expected, data));
  endtask

  // Resets. They change at the falling edge of core_clk, which no rising edge
  // of either clock shares, and last whole cycles from the next rising edge.
  task automatic power_up_reset();
    core_rst_n = 0;
    cfg_rst_n = 0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    cfg_rst_n = 1;
    u_registers.reseed();
  endtask

  // With keep_pass the pass that is being started stays expected, since a
  // start that waits through the reset may still be taken after it
  task automatic core_reset(bit keep_pass = 0);
    @(negedge core_clk);
    if (keep_pass)
      arm_pass(current_pass, 0);
    else
      scoreboard_abandon();
    core_rst_n = 0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    note_reads_at_release();
  endtask

  task automatic cfg_reset();
    @(negedge core_clk);
    cfg_rst_n = 0;
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge core_clk);
    cfg_rst_n = 1;
    note_reads_at_release();
  endtask

  task automatic both_reset(bit keep_pass = 0);
    @(negedge core_clk);
    if (keep_pass)
      arm_pass(current_pass, 0);
    else
      scoreboard_abandon();
    core_rst_n = 0;
    cfg_rst_n = 0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    cfg_rst_n = 1;
    note_reads_at_release();
  endtask

  function automatic void scoreboard_abandon();
    u_scoreboard.abandon();
    pass_active = 0;
  endfunction

  int reads_at_release [4];

  function automatic void note_reads_at_release();
    for (int c = 0; c < 4; c++)
      reads_at_release[c] = memory_reads(c);
  endfunction

  // Passes
  task automatic configure(int pass);
    for (int c = 0; c < 4; c++) begin
      reg_write(index_base_register(c), index_base(pass, c));
      reg_write(index_count_register(c), 32'(index_count(pass, c)));
    end
  endtask

  longint unsigned pass_start_cycle = 0;

  function automatic void arm_pass(int pass, bit prefix);
    pass_start_cycle = cycle;
    current_pass = pass;
    pass_serial++;
    pass_active = 1;
    u_scoreboard.begin_pass(pass, prefix);
    channel[0].u_checker.begin_pass();
    channel[1].u_checker.begin_pass();
    channel[2].u_checker.begin_pass();
    channel[3].u_checker.begin_pass();
  endfunction

  task automatic start(int pass, bit prefix = 0, logic [31:0] extra = 32'h0);
    arm_pass(pass, prefix);
    reg_write(REG_CONTROL, pass_control(pass) | CONTROL_START | extra);
  endtask

  // The pass ends with its tlast beat, when no read may be outstanding
  task automatic wait_end(int limit);
    longint unsigned deadline;
    deadline = cycle + longint'(limit);
    while (!u_scoreboard.ended) begin
      @(posedge core_clk);
      if (cycle > deadline)
        fail($sformatf("pass %0d: no tlast within %0d cycles, %0d beats and %0d segments so far",
                       current_pass, limit, u_scoreboard.beats, u_scoreboard.segment));
    end
    if (outstanding_reads() != 0)
      fail($sformatf("pass %0d ended with %0d reads outstanding", current_pass, outstanding_reads()));
    for (int c = 0; c < 4; c++)
      if (picks_open(c) != 0)
        fail($sformatf("pass %0d ended with %0d picks of mem%0d not judged, which wait for reads never issued",
                       current_pass, picks_open(c), c));
    pass_active = 0;
    $display("pass %0d: %0d of %0d segments in %0d beats, %0d cycles from start, bypasses %0d %0d %0d %0d",
             current_pass, u_scoreboard.segment, pass_segments(current_pass), u_scoreboard.beats,
             cycle - pass_start_cycle, bypasses(0), bypasses(1), bypasses(2), bypasses(3));
  endtask

  task automatic wait_idle(int limit);
    logic [31:0] status;
    longint unsigned deadline;
    deadline = cycle + longint'(limit);
    do begin
      reg_read(REG_STATUS, status);
      if (cycle > deadline)
        fail($sformatf("STATUS.busy still set %0d cycles after the pass ended", limit));
    end while (status[0]);
  endtask

  function automatic logic [31:0] expected_status(int pass, bit aborted);
    if (aborted)
      return 32'h2;
    return {28'd0, expected_last_error(pass), expected_status_error(pass), 2'b00};
  endfunction

  // Counters and status after a pass
  task automatic check_counters(int pass, bit aborted = 0);
    logic [47:0] bytes;
    logic [31:0] segments;
    wait_idle(2000);
    expect_register(REG_STATUS, expected_status(pass, aborted), "STATUS");
    segments = aborted ? 32'(u_scoreboard.segment) : expected_pass_segments(pass);
    bytes = aborted ? 48'(u_scoreboard.bytes_done) : expected_pass_bytes(pass);
    expect_register(REG_PASS_SEGMENTS, segments, "PASS_SEGMENTS");
    expect_register(REG_PASS_BYTES_LO, bytes[31:0], "PASS_BYTES_LO");
    expect_register(REG_PASS_BYTES_HI, {16'd0, bytes[47:32]}, "PASS_BYTES_HI");
    for (int c = 0; c < 4; c++) begin
      expect_counter(drop_register(c), expected_drop(pass, c), aborted, $sformatf("DROP_COUNT_%0d", c));
      expect_counter(malformed_register(c), expected_malformed(pass, c), aborted, $sformatf("MALFORMED_COUNT_%0d", c));
      expect_counter(error_register(c), expected_errors(pass, c), aborted, $sformatf("ERROR_COUNT_%0d", c));
      expect_register(bypass_register(c), 32'(bypasses(c)), $sformatf("BYPASS_COUNT_%0d, reads seen issued ahead of the oldest", c));
    end
  endtask

  // After an abort a counter holds what was counted until the slices
  // stopped, which is at most its value for the whole pass
  task automatic expect_counter(logic [11:0] address, logic [31:0] expected, bit at_most, string name);
    logic [31:0] data;
    if (!at_most) begin
      expect_register(address, expected, name);
      return;
    end
    reg_read(address, data);
    if (data > expected)
      fail($sformatf("%s (register %h) after an abort: expected at most %h, got %h", name, address, expected, data));
  endtask

  task automatic check_interrupt(int pass, bit aborted = 0);
    logic [31:0] enable;
    logic [31:0] interrupts;
    reg_read(REG_IRQ_ENABLE, enable);
    interrupts = {30'd0, !aborted && expected_status_error(pass), 1'b1};
    expect_register(REG_IRQ_STATUS, interrupts, "IRQ_STATUS");
    cfg_cycles(1);
    if (reg_irq !== |(interrupts & enable))
      fail($sformatf("reg_irq is %b with IRQ_STATUS %h and IRQ_ENABLE %h", reg_irq, interrupts, enable));
    reg_write(REG_IRQ_STATUS, 32'h3);
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    cfg_cycles(1);
    if (reg_irq !== 1'b0)
      fail("reg_irq still high after IRQ_STATUS was cleared");
  endtask

  // The pass checks and whole passes run in processes of their own, and the
  // tests post to them, so the many register accesses are built only once
  event results_go;
  event results_finished;
  int results_pass = 0;
  bit results_aborted = 0;
  event pass_go;
  event pass_finished;
  int pass_number = 0;
  int pass_limit = 0;

  task automatic check_results(int pass, bit aborted = 0);
    results_pass = pass;
    results_aborted = aborted;
    -> results_go;
    @(results_finished);
  endtask

  initial forever begin
    @(results_go);
    check_counters(results_pass, results_aborted);
    check_interrupt(results_pass, results_aborted);
    -> results_finished;
  end

  task automatic run_pass(int pass, int limit = 40000);
    pass_number = pass;
    pass_limit = limit;
    -> pass_go;
    @(pass_finished);
  endtask

  initial forever begin
    @(pass_go);
    configure(pass_number);
    start(pass_number);
    wait_end(pass_limit);
    check_results(pass_number);
    -> pass_finished;
  end

  // Tests
  task automatic test_workload();
    int beats;
    quiet_traffic();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    beats = pass_beats(0);
    u_scoreboard.measure(beats / 10, beats - beats / 10);
    run_pass(0, 60000);
    $display("FIGURE stream_utilization_pct %.2f", u_scoreboard.measured);
    if (utilization_short(99.0))
      fail($sformatf("stream utilization %.2f%% with segments of 512 B to 8 KB, expected at least 99%%",
                     u_scoreboard.measured));

    // The 64 B segments of pass 1 cannot keep the stream busy, so the
    // floor is rehearsed on them and must fire
    beats = pass_beats(1);
    u_scoreboard.measure(beats / 10, beats - beats / 10);
    run_pass(1);
    if (!utilization_short(98.0))
      fail($sformatf("pass 1: the utilization floor of 98%% passed %.2f%%", u_scoreboard.measured));
    $display("utilization floor rehearsed on pass 1: %.2f%%", u_scoreboard.measured);
    block_pass(2);
  endtask

  function automatic bit utilization_short(real floor);
    return u_scoreboard.measured < floor;
  endfunction

  // Pass 2 sends a block of segments from each channel in turn. From channel
  // 1's block on, every line is in its return buffer before the stream
  // needs it, and a slice takes credits in consecutive cycles, so the stream
  // sends a beat in nearly every cycle from there to the end. We saw single
  // cycles without a beat inside the long segments (99.2% in all), and
  // allow 2%.
  task automatic block_pass(int pass);
    logic [127:0] head;
    logic [127:0] place;
    int lanes;
    int first_beat;
    int last_beat;
    lanes = 0;
    first_beat = -1;
    for (int s = 0; s < pass_segments(pass); s++) begin
      head = record_word(pass, s, 0);
      place = record_word(pass, s, 1);
      if (first_beat < 0 && int'(place[65:64]) == 1)
        first_beat = (lanes + 3) / 4;
      lanes += 1 + int'(head[HEADER_FULL_TS]) + int'(place[63:32]) / 8;
    end
    last_beat = pass_beats(pass) - 2;
    u_scoreboard.measure(first_beat, last_beat);
    run_pass(pass);
    $display("pass %0d: %.2f%% of cycles carried a beat from beat %0d to beat %0d",
             pass, u_scoreboard.measured, first_beat, last_beat);
    if (utilization_short(98.0))
      fail($sformatf("pass %0d: stream utilization %.2f%% with every line written ahead, expected at least 98%%",
                     pass, u_scoreboard.measured));
  endtask

  task automatic test_large();
    int beats;
    quiet_traffic();
    beats = pass_beats(0);
    u_scoreboard.measure(beats / 10, beats - beats / 10);
    run_pass(0, 80000);
    $display("FIGURE large_segment_utilization_pct %.2f", u_scoreboard.measured);
    for (int p = 1; p < pass_count(); p++)
      run_pass(p, 80000);
  endtask

  // Register port behaviour
  task automatic register_checks();
    logic [31:0] data;
    reg_read(12'h018, data, RESP_DECERR);
    if (data !== 32'h0)
      fail($sformatf("unmapped register 018 reads %h, expected zero", data));
    reg_write(12'h0A0, 32'hFFFF_FFFF, RESP_DECERR);
    reg_read(12'hFFC, data, RESP_DECERR);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h0, "STATUS after a write to it");
    reg_write(index_base_register(1), 32'h1234_56FF);
    expect_register(index_base_register(1), 32'h1234_5600, "INDEX_BASE_1 low bits");
    reg_write(index_base_register(1), 32'hAB00_0000, RESP_OKAY, 4'b1000);
    expect_register(index_base_register(1), 32'hAB34_5600, "INDEX_BASE_1 after a one-byte write");
    reg_write(index_count_register(2), 32'hFFFF_FFFF);
    expect_register(index_count_register(2), 32'h00FF_FFFF, "INDEX_COUNT_2 width");
    reg_write(REG_CONTROL, 32'hFFFF_FEFC);
    expect_register(REG_CONTROL, 32'h0000_0034, "CONTROL fields");
    reg_write(REG_CONTROL, 32'h0000_0100);
    expect_register(REG_CONTROL, 32'h0000_0100, "CONTROL strict_age");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE width");
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS at reset");
    if (reg_irq !== 1'b0)
      fail("reg_irq high with IRQ_STATUS clear");
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_single();
    int beats;
    register_checks();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    quiet_traffic();
    beats = pass_beats(0);
    u_scoreboard.measure(beats / 10, beats - beats / 10);
    run_pass(0);
    $display("FIGURE single_channel_utilization_pct %.2f", u_scoreboard.measured);
    moderate_traffic();
    for (int p = 1; p < pass_count(); p++)
      run_pass(p);
  endtask

  task automatic test_each_pass();
    for (int p = 0; p < pass_count(); p++)
      run_pass(p);
  endtask

  // The reads that carry an error wait longer, so the segment that owns
  // them is already on the stream when the error arrives
  task automatic test_errors();
    moderate_traffic();
    for (int c = 0; c < 4; c++)
      memory_profile[c].error_delay = 300;
    reg_write(REG_IRQ_ENABLE, 32'h2);
    configure(0);
    start(0);
    while (reg_irq !== 1'b1 && !u_scoreboard.ended)
      @(posedge core_clk);
    if (reg_irq !== 1'b1)
      fail("reg_irq did not rise on the read error before the pass ended");
    wait_end(40000);
    check_counters(0);
    expect_register(REG_IRQ_STATUS, 32'h3, "IRQ_STATUS after an error pass");
    reg_write(REG_IRQ_STATUS, 32'h2);
    expect_register(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing the error bit");
    cfg_cycles(1);
    if (reg_irq !== 1'b0)
      fail("reg_irq high with only a disabled status bit set");
    reg_write(REG_IRQ_STATUS, 32'h1);
    run_pass(1);
    run_pass(2);

    // Long stalls keep lines in every return buffer while later lines are
    // written, so a line error flag that follows the wrong write shows
    set_memory(100, 0, 1, 30, 30, 24, 0);
    set_stream(20, 8, 15, 300);
    run_pass(3, 80000);

    // One line in error in every segment, on each line of the ring in turn
    moderate_traffic();
    run_pass(4, 60000);
    run_pass(5, 60000);
  endtask

  // Every scenario of pick_faults.hex must make the order checks report a
  // fault, or leave a pick unjudged, before they are trusted with the
  // engine's own reads
  localparam logic [31:0] FAULTS_MAGIC = 32'h5049_434B;

  logic [127:0] fault_words [0:255];

  task automatic rehearse_pick_checks();
    int word;
    int kind;
    int count;
    logic [127:0] header;
    logic [127:0] issue;
    $readmemh("tests/cases/pick_faults.hex", fault_words);
    if (fault_words[0][127:96] !== FAULTS_MAGIC || fault_words[0][63:32] == 0)
      fail("tests/cases/pick_faults.hex is missing or holds no scenario");
    word = 1;
    for (int s = 0; s < int'(fault_words[0][63:32]); s++) begin
      header = fault_words[word++];
      kind = int'(header[7:0]);
      count = int'(header[31:16]);
      u_rehearsal.rehearse(header[8]);
      for (int k = 0; k < count; k++) begin
        issue = fault_words[word++];
        u_rehearsal.rehearse_issue(issue[31:0], issue[36:32]);
      end
      if (kind > 1)
        fail($sformatf("pick fault scenario %0d has an unknown kind %0d", s, kind));
      if (kind == 0 && u_rehearsal.rehearsal_faults.size() == 0)
        fail($sformatf("pick fault scenario %0d passed the order checks", s));
      if (kind == 1 && u_rehearsal.picks_open() == 0)
        fail($sformatf("pick fault scenario %0d left no pick unjudged", s));
      if (kind == 0)
        $display("pick fault scenario %0d reported: %s", s, u_rehearsal.rehearsal_faults[0]);
      else
        $display("pick fault scenario %0d left %0d pick unjudged", s, u_rehearsal.picks_open());
    end
  endtask

  // Passes 2 and 3 put row hits behind row misses, and a slow controller
  // lets the scheduler's queue grow. Passes 4 to 15 fill every queue and
  // drain it, 16 and 17 mix short reads over a few rows behind a slow
  // address port, and 18 to 22 fill the queues and let them go slowly
  // while new reads join. From pass 24 on, filled queues are let go one
  // read at a time.
  localparam int FILL_PASS = 4;
  localparam int MIX_PASS = 16;
  localparam int SPREAD_PASS = 18;
  localparam int ANNOUNCE_PASS = 23;
  localparam int AGE_PAIR_PASS = 24;
  localparam int PICK_INSERT_PASS = 25;
  localparam int PICK_INSERT_DELAYS = 6;
  localparam int PICK_INSERT_ISSUE = 10;

  task automatic test_backpressure();
    rehearse_pick_checks();
    heavy_traffic();
    reg_write(REG_IRQ_ENABLE, 32'h3);
    for (int p = 0; p < FILL_PASS; p++) begin
      if (p == 2)
        set_memory(10, 25, 12, 20, 80, 30, 0);
      run_pass(p, 150000);
    end
    for (int p = FILL_PASS; p < MIX_PASS; p++)
      queue_fill_pass(p);

    // Short reads over a few rows, with an address port that takes one
    // read in about sixteen cycles and a controller that answers at once
    for (int p = MIX_PASS; p < SPREAD_PASS; p++) begin
      set_memory(6, 0, 1, 8, 8, 0, 0);
      set_stream(0, 1, 0, 1);
      run_pass(p);
    end
    for (int p = SPREAD_PASS; p < ANNOUNCE_PASS; p++)
      queue_fill_pass(p, OPEN_SLOW);
    announce_full_pass(ANNOUNCE_PASS);
    paced_pass(AGE_PAIR_PASS);
    for (int fill = 0; fill < 2; fill++)
      for (int delay = 0; delay < PICK_INSERT_DELAYS; delay++)
        paced_pass(PICK_INSERT_PASS + PICK_INSERT_DELAYS * fill + delay, PICK_INSERT_ISSUE, delay);
  endtask

  // Channel 0's address port stays closed, so the merge takes no segment
  // and every other slice stops releasing once its announcement register
  // and the eight queue entries behind it are full. The planner must not
  // keep a read open for a segment that cannot come, so once the ports are
  // quiet each of those slices has read every line of its first nine
  // segments, and none of the tenth.
  localparam int ANNOUNCED_UNTAKEN = 9;

  // What the lines read by checker `view` show against that rule for
  // `channel` of the pass, or an empty string
  function automatic string announced_lines_fault(int pass, int channel, int view);
    logic [127:0] place;
    logic [31:0] line;
    int seen;
    seen = 0;
    for (int s = 0; s < pass_segments(pass) && seen <= ANNOUNCED_UNTAKEN; s++) begin
      place = record_word(pass, s, 1);
      if (int'(place[65:64]) != channel)
        continue;
      for (int k = 0; k < int'((place[63:32] + 32'd31) >> 5); k++) begin
        line = place[31:0] + 32'(32 * k);
        if (seen < ANNOUNCED_UNTAKEN && !line_read(view, line))
          return $sformatf("line %h of segment %0d of channel %0d, which the full announcement queue holds, was never read",
                           line, seen, channel);
        if (seen == ANNOUNCED_UNTAKEN && line_read(view, line))
          return $sformatf("line %h of segment %0d of channel %0d was read while the announcement queue was full",
                           line, seen, channel);
      end
      seen++;
    end
    return "";
  endfunction

  // The rule must fire when one line of the ninth segment is missing, and
  // when the first line of the tenth is read
  task automatic rehearse_announced_lines(int pass);
    logic [127:0] place;
    logic [31:0] first;
    int lines;
    int seen;
    string found [2];
    lines = 0;
    seen = 0;
    for (int s = 0; s < pass_segments(pass) && seen < ANNOUNCED_UNTAKEN; s++) begin
      place = record_word(pass, s, 1);
      if (int'(place[65:64]) != 1)
        continue;
      if (seen == 0)
        first = place[31:0];
      lines = int'((place[31:0] + 32'(place[63:32]) + 32'd31 - first) >> 5);
      seen++;
    end
    u_rehearsal.rehearse_lines(first, lines - 1);
    found[0] = announced_lines_fault(pass, 1, 4);
    u_rehearsal.rehearse_lines(first, lines + 1);
    found[1] = announced_lines_fault(pass, 1, 4);
    u_rehearsal.rehearse_lines(first, lines);
    if (found[0] == "" || found[1] == "" || announced_lines_fault(pass, 1, 4) != "")
      fail($sformatf("pass %0d: the announcement queue rule missed a rehearsed fault or flagged the exact lines", pass));
    $display("announcement queue rule rehearsed: %s; %s", found[0], found[1]);
  endtask

  task automatic announce_full_pass(int pass);
    int reads [4];
    int quiet;
    string fault;
    longint unsigned deadline;
    rehearse_announced_lines(pass);
    set_memory(100, 0, 1, 40, 8, 24, 0);
    set_stream(0, 1, 0, 1);
    ar_hold[0] = 1;
    configure(pass);
    start(pass);

    deadline = cycle + 20000;
    quiet = 0;
    while (quiet < 300) begin
      for (int c = 1; c < 4; c++)
        reads[c] = memory_reads(c);
      @(posedge core_clk);
      quiet++;
      for (int c = 1; c < 4; c++)
        if (memory_reads(c) != reads[c] || data_reads_outstanding(c) != 0)
          quiet = 0;
      if (cycle > deadline)
        fail($sformatf("pass %0d: reads went on for 20000 cycles with channel 0 blocked", pass));
    end
    if (u_scoreboard.beats != 0)
      fail($sformatf("pass %0d: stream beats while channel 0 had no announcement", pass));
    for (int c = 1; c < 4; c++) begin
      fault = announced_lines_fault(pass, c, c);
      if (fault != "")
        fail($sformatf("pass %0d: %s", pass, fault));
    end

    ar_hold[0] = 0;
    wait_end(40000);
    check_results(pass);
  endtask

  // Each slice fills its scheduler's queue behind a descriptor read that
  // waits at its pins, and the queue then drains in the order that the
  // checker works out from the pick rule. The stream is held from the
  // start, so a slice releases segments until its announcement queue is
  // full and reads them, while the data of its third descriptor burst is
  // held back. Once every slice is idle, the ports are blocked and the
  // held data is returned, so the next descriptor read waits at the pins
  // with no data read beside it. The stream then moves on, and the slices
  // plan reads into their queues until every read ID is taken.
  localparam int FILL_HELD_BURST = 3;
  localparam int FILL_DRAIN_LATENCY = 200;

  typedef enum {OPEN_DRAIN, OPEN_SLOW} opening_t;

  task automatic queue_fill_pass(int pass, opening_t opening = OPEN_DRAIN);
    int drains [4];
    longint unsigned deadline;
    fill_queues(pass);

    // Without the drain check the ports open slowly and reads return at
    // once, so each read issued makes room for a new one in its slot
    if (opening == OPEN_SLOW) begin
      set_memory(10, 0, 1, 4, 4, 0, 0);
      arm_full_queues();
      for (int c = 0; c < 4; c++)
        ar_hold[c] = 0;
      wait_end(40000);
      check_results(pass);
      return;
    end

    // Reads issued now return only after every queue is empty
    for (int c = 0; c < 4; c++) begin
      memory_profile[c].latency_min = FILL_DRAIN_LATENCY;
      drains[c] = drains_checked(c);
    end
    arm_drains();
    for (int c = 0; c < 4; c++)
      ar_hold[c] = 0;
    deadline = cycle + FILL_DRAIN_LATENCY;
    for (int c = 0; c < 4; c++)
      while (drains_checked(c) == drains[c]) begin
        @(posedge core_clk);
        if (cycle > deadline)
          fail($sformatf("pass %0d: mem%0d issued fewer than sixteen queued reads", pass, c));
      end
    set_memory(100, 0, 1, 40, 8, 24, 0);
    wait_end(40000);
    check_results(pass);
  endtask

  task automatic fill_queues(int pass);
    int reads [4];
    int quiet;
    int beats;
    longint unsigned deadline;
    set_memory(100, 0, 1, 40, 8, 24, 0);
    set_stream(0, 1, 0, 1);
    stream_hold = 1;
    for (int c = 0; c < 4; c++)
      descriptor_hold_from[c] = FILL_HELD_BURST;
    configure(pass);
    start(pass);

    // Every slice idle, with its held burst the only read outstanding
    deadline = cycle + 20000;
    quiet = 0;
    while (quiet < 100) begin
      for (int c = 0; c < 4; c++)
        reads[c] = memory_reads(c);
      @(posedge core_clk);
      quiet++;
      for (int c = 0; c < 4; c++)
        if (memory_reads(c) != reads[c] || data_reads_outstanding(c) != 0
            || descriptor_reads_outstanding(c) != 1)
          quiet = 0;
      if (cycle > deadline)
        fail($sformatf("pass %0d: the slices did not settle with their descriptor burst %0d held",
                       pass, FILL_HELD_BURST));
    end

    // The next descriptor read of every slice waits at the pins
    for (int c = 0; c < 4; c++)
      ar_hold[c] = 1;
    core_cycles(2);
    for (int c = 0; c < 4; c++)
      descriptor_hold_from[c] = 0;
    deadline = cycle + 2000;
    while (!(&mem_arvalid)) begin
      @(posedge core_clk);
      if (cycle > deadline)
        fail($sformatf("pass %0d: no read waits at every address port after the held bursts returned", pass));
    end
    for (int c = 0; c < 4; c++)
      if (mem_arid[c] !== 5'd16)
        fail($sformatf("pass %0d: mem%0d shows read ID %0d at its pins, expected the next descriptor read",
                       pass, c, mem_arid[c]));

    // The stream runs on until it waits for reads that cannot be issued
    stream_hold = 0;
    quiet = 0;
    while (quiet < 150) begin
      beats = u_scoreboard.beats;
      @(posedge core_clk);
      quiet = u_scoreboard.beats == beats ? quiet + 1 : 0;
      if (u_scoreboard.ended)
        fail($sformatf("pass %0d ended while its address ports were blocked", pass));
    end
    for (int c = 0; c < 4; c++)
      if (mem_arvalid[c] !== 1'b1 || mem_arid[c] !== 5'd16)
        fail($sformatf("pass %0d: mem%0d no longer shows the held descriptor read", pass, c));
  endtask

  // Paced drain. After a fill, every port takes one read at a time, and
  // the next only when no read is outstanding and the stream has stood
  // still, so the slices plan all they can between issues. The port stage
  // holds three reads, so the scheduler picks three in consecutive cycles
  // at every third issue. The aligned issue is let through a set delay
  // after the data of the issue before it returned, with no pause between
  // the two, so that the read whose ID that return frees is inserted
  // around the cycle of a pick.
  localparam int PACED_ISSUES = 24;
  localparam int PACED_LATENCY = 20;
  localparam int PACED_QUIET = 60;

  // The controller model raises arready for the one edge at which it
  // samples ar_hold low, and arvalid is already high, so exactly one read
  // passes. ar_hold changes only at falling edges, so that it never races
  // the model's sample at a rising edge.
  task automatic let_one_read(int c);
    int reads;
    longint unsigned deadline;
    deadline = cycle + 2000;
    do begin
      @(negedge core_clk);
      if (cycle > deadline)
        fail($sformatf("pass %0d: mem%0d shows no read to let through", current_pass, c));
    end while (mem_arvalid[c] !== 1'b1);
    reads = memory_reads(c);
    ar_hold[c] = 0;
    @(negedge core_clk);
    ar_hold[c] = 1;
    @(negedge core_clk);
    if (memory_reads(c) != reads + 1)
      fail($sformatf("pass %0d: mem%0d took %0d reads where one was let through",
                     current_pass, c, memory_reads(c) - reads));
  endtask

  task automatic let_one_read_after_return(int c, int delay);
    while (data_reads_outstanding(c) != 0)
      @(negedge core_clk);
    repeat (delay) @(negedge core_clk);
    let_one_read(c);
  endtask

  task automatic wait_reads_settled(int issue);
    int beats;
    int quiet;
    longint unsigned deadline;
    deadline = cycle + 5000;
    quiet = 0;
    while (quiet < PACED_QUIET) begin
      beats = u_scoreboard.beats;
      @(negedge core_clk);
      quiet = (u_scoreboard.beats == beats && outstanding_reads() == 0) ? quiet + 1 : 0;
      if (cycle > deadline)
        fail($sformatf("pass %0d: reads did not settle after paced issue %0d", current_pass, issue));
    end
  endtask

  task automatic paced_pass(int pass, int aligned = 0, int delay = 0);
    fill_queues(pass);
    set_memory(100, 0, 1, PACED_LATENCY, 0, 0, 0);
    arm_full_queues();
    for (int issue = 1; issue <= PACED_ISSUES; issue++) begin
      if (issue == aligned)
        fork
          let_one_read_after_return(0, delay);
          let_one_read_after_return(1, delay);
          let_one_read_after_return(2, delay);
          let_one_read_after_return(3, delay);
        join
      else
        fork
          let_one_read(0);
          let_one_read(1);
          let_one_read(2);
          let_one_read(3);
        join
      if (issue + 1 != aligned)
        wait_reads_settled(issue);
    end
    set_memory(100, 0, 1, 40, 8, 24, 0);
    for (int c = 0; c < 4; c++)
      ar_hold[c] = 0;
    wait_end(40000);
    check_results(pass);
  endtask

  task automatic abort_pass();
    reg_write(REG_CONTROL, CONTROL_ABORT);
  endtask

  task automatic wait_beats(int count);
    while (u_scoreboard.beats < count && !u_scoreboard.ended)
      @(posedge core_clk);
    if (u_scoreboard.ended)
      fail($sformatf("pass %0d ended before beat %0d, where the test acts", current_pass, count));
  endtask

  // Pass 0 is cut in the middle of its second, third and fourth segment,
  // which come from channels 1, 2 and 3, and pass 2 between segments, where
  // a controller that takes one read in fifty cycles leaves the stream idle.
  // Passes 1, 3 and 4 must match the model exactly.
  task automatic test_abort();
    int idle;
    reg_write(REG_IRQ_ENABLE, 32'h1);

    moderate_traffic();
    configure(0);
    for (int target = 1; target < 4; target++) begin
      start(0, 1);
      while (!(u_scoreboard.segment >= target && u_scoreboard.lane >= 16) && !u_scoreboard.ended)
        @(posedge core_clk);
      if (u_scoreboard.ended)
        fail($sformatf("pass 0 ended before the abort in segment %0d", target));
      abort_pass();
      wait_end(40000);
      check_results(0, 1);
    end

    // A start while busy is ignored, and a new configuration waits for the next start
    configure(1);
    start(1);
    wait_beats(20);
    reg_write(REG_CONTROL, pass_control(1) | CONTROL_START);
    configure(2);
    wait_end(40000);
    check_results(1);

    // A slow controller alone does not always leave the stream idle before
    // the pass ends, so once two segments are out the address ports are
    // closed until the stream has stood idle for 30 cycles. Every segment
    // of this pass is a single read, so the stream stops between segments.
    set_memory(2, 0, 1, 40, 0, 0, 0);
    start(2, 1);
    while (u_scoreboard.segment < 2 && !u_scoreboard.ended)
      @(posedge core_clk);
    for (int c = 0; c < 4; c++)
      ar_hold[c] = 1;
    idle = 0;
    while (idle < 30 && !u_scoreboard.ended) begin
      @(posedge core_clk);
      idle = dma_tvalid ? 0 : idle + 1;
    end
    if (u_scoreboard.ended)
      fail("pass 2 ended before the abort between segments");
    abort_pass();
    for (int c = 0; c < 4; c++)
      ar_hold[c] = 0;
    wait_end(40000);
    check_results(2, 1);

    moderate_traffic();
    run_pass(3);

    // Abort while idle changes nothing
    abort_pass();
    core_cycles(200);
    expect_register(REG_STATUS, 32'h0, "STATUS after an abort while idle");
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after an abort while idle");

    // Start and abort together: idle takes the start, busy takes the abort
    configure(4);
    start(4, 0, CONTROL_ABORT);
    wait_end(40000);
    check_results(4);
    configure(0);
    start(0, 1);
    wait_beats(40);
    reg_write(REG_CONTROL, CONTROL_START | CONTROL_ABORT);
    wait_end(40000);
    check_results(0, 1);
    run_pass(4);

    // Channel 0 has planned a 64 KB segment that is not on the stream yet
    configure(5);
    start(5, 1);
    wait_beats(300);
    abort_pass();
    wait_end(40000);
    check_results(5, 1);
    run_pass(4);

    // Each slice in turn streams a 12 KB segment whose planner is still at
    // work when the abort comes, and the merge has already taken that
    // slice's next segment, so the stream ends after it
    configure(6);
    for (int target = 0; target < 4; target++) begin
      start(6, 1);
      while (!(u_scoreboard.segment == 2 * target && u_scoreboard.lane >= 128) && !u_scoreboard.ended)
        @(posedge core_clk);
      if (u_scoreboard.ended)
        fail($sformatf("pass 6 ended before the abort in segment %0d", 2 * target));
      abort_pass();
      wait_end(40000);
      if (u_scoreboard.segment != 2 * target + 2)
        fail($sformatf("pass 6 aborted in segment %0d sent %0d segments, expected %0d with the segment taken after it",
                       2 * target, u_scoreboard.segment, 2 * target + 2));
      check_results(6, 1);
    end
  endtask

  // A start written while a reset arrives. The caller then expects the pass
  // only where the start is taken: after a core reset when the write was
  // accepted after the release, after a register reset when it was accepted
  // before the first reset edge, and never after both.
  task automatic start_across_reset(int pass, int offset, bit core, bit cfg);
    logic [1:0] response;
    fork
      begin
        arm_pass(pass, 0);
        u_registers.write(REG_CONTROL, pass_control(pass) | CONTROL_START, 4'hF, response);
      end
      begin
        core_cycles(offset);
        if (core && cfg)
          both_reset(1);
        else if (core)
          core_reset(1);
        else
          cfg_reset();
      end
    join
  endtask

  task automatic expect_no_pass(string when);
    scoreboard_abandon();
    for (int c = 0; c < 4; c++)
      if (memory_reads(c) != reads_at_release[c])
        fail($sformatf("mem%0d read issued after %s, which the start did not survive", c, when));
    if (u_scoreboard.beats != 0)
      fail($sformatf("stream beats after %s, which the start did not survive", when));
    expect_register(REG_STATUS, 32'h0, $sformatf("STATUS after %s", when));
    quiet_after_reset(when);
  endtask

  // A core reset in mid-traffic, an access in the first cycle after it ends,
  // and the same configuration again; then a core reset in each cycle of a
  // start crossing. A start write that waits through the reset is taken
  // once the core logic is released.
  task automatic test_core_reset();
    logic [31:0] control;
    moderate_traffic();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    configure(0);
    start(0);
    wait_beats(pass_beats(0) / 3);
    @(posedge cfg_clk);
    core_reset();
    fork
      expect_register(REG_PASS_SEGMENTS, 32'h0, "PASS_SEGMENTS in the first cycle after the core reset");
      reg_write(REG_IRQ_ENABLE, 32'h1);
    join
    if (outstanding_reads() != 0)
      fail("reads still counted outstanding after the core reset");
    expect_register(REG_STATUS, 32'h0, "STATUS after the core reset");
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after the core reset");
    control = pass_control(0);
    expect_register(REG_CONTROL, control, "CONTROL after the core reset");
    for (int c = 0; c < 4; c++) begin
      expect_register(index_base_register(c), index_start(0, c), $sformatf("INDEX_BASE_%0d after the core reset", c));
      expect_register(index_count_register(c), 32'(index_count(0, c)), $sformatf("INDEX_COUNT_%0d after the core reset", c));
    end
    expect_register(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after the core reset");
    start(0);
    wait_end(40000);
    check_results(0);

    for (int offset = 0; offset < 12; offset++) begin
      configure(1);
      @(posedge cfg_clk);
      start_across_reset(1, offset, 1, 0);
      if (u_registers.write_accepted_cycle > core_reset_last_cycle) begin
        wait_end(20000);
        check_results(1);
      end else
        expect_no_pass($sformatf("a core reset at start offset %0d", offset));
    end
    run_pass(0);
  endtask

  // A register reset in mid-traffic, with a write held up through its release
  task automatic test_cfg_reset();
    logic [1:0] response;
    logic [31:0] status;
    moderate_traffic();
    configure(0);
    start(0);
    wait_beats(pass_beats(0) / 4);
    @(posedge cfg_clk);
    fork
      cfg_reset();
      begin
        cfg_cycles(2);
        u_registers.write(REG_IRQ_ENABLE, 32'h1, 4'hF, response, 1);
        if (u_registers.write_abandoned || response !== RESP_OKAY)
          fail($sformatf("write held through the register reset answered %b", response));
      end
      begin
        @(posedge cfg_rst_n);
        reg_read(REG_STATUS, status);
        if (status !== 32'h1)
          fail($sformatf("STATUS in the first cycle after the register reset: expected 00000001, got %h", status));
      end
    join
    expect_register(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE written through the register reset");
    expect_register(REG_CONTROL, 32'h0, "CONTROL after the register reset");
    for (int c = 0; c < 4; c++)
      expect_register(index_base_register(c), 32'h0, $sformatf("INDEX_BASE_%0d after the register reset", c));
    wait_end(60000);
    check_results(0);

    // A start launched before the register logic is reset still runs, with
    // the configuration written before the reset
    for (int offset = 0; offset < 12; offset++) begin
      configure(1);
      @(posedge cfg_clk);
      start_across_reset(1, offset, 0, 1);
      if (u_registers.write_accepted_cycle < cfg_reset_first_cycle) begin
        wait_end(20000);
        check_counters(1);
      end else
        expect_no_pass($sformatf("a register reset at start offset %0d", offset));
    end
    run_pass(1);
  endtask

  task automatic quiet_after_reset(string when);
    int reads [4];
    for (int c = 0; c < 4; c++)
      reads[c] = memory_reads(c);
    core_cycles(48);
    for (int c = 0; c < 4; c++)
      if (memory_reads(c) != reads[c])
        fail($sformatf("mem%0d read issued after %s", c, when));
  endtask

  // Both resets: once at a random point of a pass, then in each core cycle
  // of a counter read and of a start write, each followed by a pass
  task automatic test_both_resets();
    logic [31:0] data;
    logic [1:0] response;
    int delay;
    int tiny;
    tiny = 0;
    moderate_traffic();

    // Random point of a pass
    configure(1);
    start(1);
    delay = 50 + int'(seed % 64'd2000);
    core_cycles(delay);
    @(posedge cfg_clk);
    both_reset();
    expect_register(REG_STATUS, 32'h0, "STATUS in the first cycle after both resets");
    expect_register(REG_PASS_SEGMENTS, 32'h0, "PASS_SEGMENTS after both resets");
    expect_register(REG_CONTROL, 32'h0, "CONTROL after both resets");
    expect_register(index_count_register(0), 32'h0, "INDEX_COUNT_0 after both resets");
    quiet_after_reset("both resets");

    // Counter read crossing from core_clk
    for (int offset = 0; offset < 12; offset++) begin
      run_pass(tiny);
      @(posedge cfg_clk);
      fork
        begin
          u_registers.read(REG_PASS_SEGMENTS, data, response);
          if (!u_registers.read_abandoned && data !== expected_pass_segments(tiny))
            fail($sformatf("PASS_SEGMENTS read cut by reset at offset %0d returned %h", offset, data));
        end
        begin
          core_cycles(offset);
          both_reset();
        end
      join
      expect_register(REG_PASS_SEGMENTS, 32'h0, $sformatf("PASS_SEGMENTS after both resets at read offset %0d", offset));
      quiet_after_reset($sformatf("both resets at read offset %0d", offset));
    end

    // Start crossing to core_clk
    for (int offset = 0; offset < 12; offset++) begin
      configure(tiny);
      @(posedge cfg_clk);
      start_across_reset(tiny, offset, 1, 1);
      expect_no_pass($sformatf("both resets at start offset %0d", offset));
      if (offset % 4 == 3)
        run_pass(tiny);
    end

    run_pass(1);
  endtask

  // The last pass of the drops case discards 2^16 + 64 descriptors in a
  // slice, so that the malformed and error counters carry into their high
  // halves. ERROR_COUNT_2 is read over and over while it crosses 2^16. A
  // read gives the count of one core cycle, so each value must lie between
  // the read before it and the error beats taken so far.
  int unsigned descriptor_errors [4];

  always @(posedge core_clk)
    for (int c = 0; c < 4; c++)
      if (mem_rvalid[c] && mem_rready[c] && mem_rid[c] == 5'd16 && mem_rresp[c] != RESP_OKAY)
        descriptor_errors[c]++;

  function automatic bit count_read_wrong(logic [31:0] count, logic [31:0] previous, int unsigned taken);
    return count < previous || count > taken;
  endfunction

  task automatic test_drops();
    logic [31:0] count;
    logic [31:0] previous;
    int below;
    int above;
    int pass;
    moderate_traffic();
    for (pass = 0; pass < pass_count() - 1; pass++)
      run_pass(pass);

    // A high half late or early by one event must fail the check
    if (!count_read_wrong(32'h0000_0001, 32'h0000_FFFE, 32'h1_0002)
        || !count_read_wrong(32'h0001_FFFF, 32'h0000_FFFE, 32'h1_0000))
      fail("the counter read check passed a read with a wrong high half");

    set_memory(100, 0, 1, 0, 0, 0, 0);
    set_stream(0, 1, 0, 1);
    configure(pass);
    descriptor_errors = '{default: 0};
    start(pass);
    while (descriptor_errors[2] < 32'hFF00)
      @(posedge core_clk);
    previous = 0;
    below = 0;
    above = 0;
    do begin
      reg_read(error_register(2), count);
      if (count_read_wrong(count, previous, descriptor_errors[2]))
        fail($sformatf("ERROR_COUNT_2 read %h after %h, with %h error beats taken", count, previous,
                       descriptor_errors[2]));
      below += int'(count[31:16] == 16'h0);
      above += int'(count[31:16] == 16'h1);
      previous = count;
    end while (count < 32'h1_0030);
    if (below == 0 || above == 0)
      fail($sformatf("ERROR_COUNT_2 was read %0d times below 2^16 and %0d times above", below, above));
    $display("ERROR_COUNT_2 read %0d times below 2^16 and %0d times above, last %h", below, above, count);
    wait_end(200000);
    check_results(pass);
  endtask

  task automatic test_timestamps();
    moderate_traffic();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    test_each_pass();
  endtask

  // Case file
  task automatic load_case();
    string path;
    path = {"tests/cases/", test, ".hex"};
    $readmemh(path, case_words);
    if (case_words[0][127:96] !== CASE_MAGIC || case_words[0][95:64] !== CASE_VERSION)
      fail($sformatf("%s is missing or not a case file of this testbench (first word %h)", path, case_words[0]));
    if (pass_count() < 1)
      fail($sformatf("%s holds no pass", path));
  endtask

  initial begin
    longint unsigned seed_value;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    seed = 64'(seed_value) * 64'hD6E8_FEB8_6659_FD93 + 64'h1;
    load_case();
    quiet_traffic();
    power_up_reset();

    case (test)
      "workload":     begin cycle_limit = 120000; test_workload(); end
      "large":        begin cycle_limit = 120000; test_large(); end
      "single":       begin cycle_limit = 100000; test_single(); end
      "drops":        begin cycle_limit = 200000; test_drops(); end
      "malformed":    begin cycle_limit = 100000; moderate_traffic(); test_each_pass(); end
      "errors":       begin cycle_limit = 100000; test_errors(); end
      "backpressure": begin cycle_limit = 300000; test_backpressure(); end
      "abort":        begin cycle_limit = 150000; test_abort(); end
      "core_reset":   begin cycle_limit = 100000; test_core_reset(); end
      "cfg_reset":    begin cycle_limit = 100000; test_cfg_reset(); end
      "both_resets":  begin cycle_limit = 150000; test_both_resets(); end
      "timestamps":   begin cycle_limit = 100000; test_timestamps(); end
      default: fail($sformatf("unknown test %s", test));
    endcase

    core_cycles(20);
    if (pass_active || outstanding_reads() != 0)
      fail("the run ended with a pass or reads still open");
    report_picks(test);
    $display("BENCH PASS");
    $finish;
  end

endmodule
