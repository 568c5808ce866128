// Four-state reset check: no control output of a level is unknown once its reset has settled
`timescale 1ns/1ps

// Port classes. A control output is checked on every cycle. A data output
// is listed with the reason why it is not.
`define control_port(port) check(`"port`", $isunknown(port), $sformatf("%b", port));
`define data_port(port)

module xcheck_tb
  import readout_pkg::*;
#(
  parameter string LEVEL = "readout_top"
);

  // Resets last the specification's minimum lengths. The lag counts the
  // edges from a reset pin to the deepest flop behind it, through the pipe,
  // the top's tree stage and the partition's own stage.
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int CORE_LAG = (LEVEL == "readout_top") ? RESET_PIPE + 2 : 1;
  localparam int CFG_LAG = RESET_PIPE + 1;
  localparam int IDLE_CYCLES = 200;
  localparam int TRAFFIC_LIMIT = 2000;

  // Clocks and resets
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic scan_en = 0;

  // Check state
  int core_edges = 0;
  int cfg_edges = 0;
  logic core_checking;
  logic cfg_checking;
  int checked_cycles = 0;
  int unknown_samples = 0;
  int traffic_failures = 0;
  int first_unknown[string];
  bit checked[string];
  bit traffic_go = 0;
  bit traffic_done = 0;

  // Both clocks come from one process, so their common rising edges fall in
  // one scheduling step
  initial begin
    #0.533;
    forever begin
      core_clk = 1;
      cfg_clk = !cfg_clk;
      #0.533;
      core_clk = 0;
      #0.534;
    end
  end

  always @(posedge core_clk)
    core_edges <= core_edges + 1;

  always @(posedge cfg_clk)
    cfg_edges <= cfg_edges + 1;

  // Checks run at the falling edge of core_clk, which no rising edge
  // shares, from the cycle after the deepest flop's last reset edge
  assign core_checking = core_edges >= CORE_RESET_CYCLES + CORE_LAG;
  assign cfg_checking = cfg_edges >= CFG_RESET_CYCLES + CFG_LAG;

  always @(negedge core_clk)
    if (core_checking)
      checked_cycles++;

  // Unknown outputs, each reported once
  function automatic void check(string name, bit unknown, string value);
    checked[name] = 1;
    if (!unknown)
      return;
    unknown_samples++;
    if (!first_unknown.exists(name)) begin
      first_unknown[name] = core_edges;
      $display("UNKNOWN %s = %s after core edge %0d", name, value, core_edges);
    end
  endfunction

  function automatic void traffic_fail(string message);
    traffic_failures++;
    $display("TRAFFIC %s", message);
  endfunction

  // Waits in whole core_clk cycles
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Both resets start together at time zero and are released at a falling
  // edge of core_clk, so core edge 17 and cfg edge 9 sample them high
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    cfg_rst_n = 1;

    // Idle, a short pass, idle again
    core_cycles(IDLE_CYCLES);
    traffic_go = 1;
    fork
      wait (traffic_done);
      core_cycles(TRAFFIC_LIMIT);
    join_any
    disable fork;
    if (!traffic_done)
      traffic_fail($sformatf("not finished after %0d cycles", TRAFFIC_LIMIT));
    core_cycles(IDLE_CYCLES);

    // Verdict
    $display("xcheck %s: %0d control outputs checked on %0d cycles, after core edge %0d%s",
             LEVEL, checked.num(), checked_cycles, CORE_RESET_CYCLES + CORE_LAG,
             (LEVEL == "readout_top") ? $sformatf(" and cfg edge %0d", CFG_RESET_CYCLES + CFG_LAG) : "");
    if (unknown_samples > 0 || traffic_failures > 0 || checked.num() == 0 || checked_cycles == 0)
      $fatal(1, "xcheck %s: FAIL, %0d unknown outputs in %0d samples, %0d traffic faults",
             LEVEL, first_unknown.num(), unknown_samples, traffic_failures);
    $display("xcheck %s: PASS", LEVEL);
    $finish;
  end

  if (LEVEL == "bank_slice") begin : g_bank_slice
    logic [2:0]               scan_in = '0;
    logic [2:0]               scan_out;
    logic                     ctl_start = 0;
    logic                     ctl_abort = 0;
    logic                     ctl_flush = 0;
    logic                     ctl_strict_age = 0;
    logic [1:0]               ctl_channel = '0;
    logic [ADDR_W-1:0]        ctl_index_base = '0;
    logic [INDEX_COUNT_W-1:0] ctl_index_count = '0;
    logic                     sts_quiet;
    logic                     sts_drop;
    logic                     sts_malformed;
    logic                     sts_read_error;
    logic                     sts_bypass;
    logic                     mem_arvalid;
    logic [ADDR_W-1:0]        mem_araddr;
    logic [ID_W-1:0]          mem_arid;
    logic [4:0]               mem_arlen;
    logic                     mem_arready = 1;
    logic                     mem_rvalid = 0;
    logic [MEM_DATA_W-1:0]    mem_rdata = '0;
    logic [ID_W-1:0]          mem_rid = '0;
    logic                     mem_rerror = 0;
    logic                     mem_rlast = 0;
    logic                     mem_rready;
    logic                     ann_valid;
    logic                     ann_tag;
    logic [TS_W-1:0]          ann_ts;
    logic [SEG_LEN_W-1:0]     ann_len;
    logic                     ann_end;
    logic                     ann_take = 0;
    logic                     line_avail;
    logic                     line_credit = 0;
    logic                     line_valid;
    logic [LINE_W-1:0]        line_data;
    logic                     line_error;

    bank_slice dut (
      .core_clk        (core_clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .scan_in         (scan_in),
      .scan_out        (scan_out),
      .ctl_start       (ctl_start),
      .ctl_abort       (ctl_abort),
      .ctl_flush       (ctl_flush),
      .ctl_strict_age  (ctl_strict_age),
      .ctl_channel     (ctl_channel),
      .ctl_index_base  (ctl_index_base),
      .ctl_index_count (ctl_index_count),
      .sts_quiet       (sts_quiet),
      .sts_drop        (sts_drop),
      .sts_malformed   (sts_malformed),
      .sts_read_error  (sts_read_error),
      .sts_bypass      (sts_bypass),
      .mem_arvalid     (mem_arvalid),
      .mem_araddr      (mem_araddr),
      .mem_arid        (mem_arid),
      .mem_arlen       (mem_arlen),
      .mem_arready     (mem_arready),
      .mem_rvalid      (mem_rvalid),
      .mem_rdata       (mem_rdata),
      .mem_rid         (mem_rid),
      .mem_rerror      (mem_rerror),
      .mem_rlast       (mem_rlast),
      .mem_rready      (mem_rready),
      .ann_valid       (ann_valid),
      .ann_tag         (ann_tag),
      .ann_ts          (ann_ts),
      .ann_len         (ann_len),
      .ann_end         (ann_end),
      .ann_take        (ann_take),
      .line_avail      (line_avail),
      .line_credit     (line_credit),
      .line_valid      (line_valid),
      .line_data       (line_data),
      .line_error      (line_error)
    );

    // Port classes
    always @(negedge core_clk)
      if (core_checking) begin
        `control_port(sts_quiet)
        `control_port(sts_drop)
        `control_port(sts_malformed)
        `control_port(sts_read_error)
        `control_port(sts_bypass)
        `control_port(mem_arvalid)
        `control_port(mem_rready)
        `control_port(ann_valid)
        `control_port(ann_tag)
        `control_port(ann_end)
        `control_port(line_avail)
        `control_port(line_valid)
        `control_port(line_error)
        `data_port(mem_araddr)   // read address, qualified by mem_arvalid
        `data_port(mem_arid)     // read ID, qualified by mem_arvalid
        `data_port(mem_arlen)    // burst length, qualified by mem_arvalid
        `data_port(ann_ts)       // announced timestamp, qualified by ann_valid
        `data_port(ann_len)      // announced length, qualified by ann_valid
        `data_port(line_data)    // line payload, qualified by line_valid
        `data_port(scan_out)     // last flop of each chain, read in shift mode only
      end

    // An empty pass: the slice has no descriptor to fetch, so it marks the
    // end of its stream without a memory read
    initial begin
      wait (traffic_go);
      ctl_start = 1;
      core_cycles(1);
      ctl_start = 0;
      while (!(ann_end === 1'b1))
        core_cycles(1);
      if (mem_arvalid !== 1'b0 || ann_valid !== 1'b0)
        traffic_fail("the empty pass read memory or announced a segment");
      $display("traffic: end of the empty pass marked after core edge %0d", core_edges);
      traffic_done = 1;
    end
  end : g_bank_slice

  if (LEVEL == "formatter") begin : g_formatter
    logic [1:0]                    scan_in = '0;
    logic [1:0]                    scan_out;
    logic                          ctl_start = 0;
    logic                          ctl_abort = 0;
    logic                          ctl_flush = 0;
    logic                          ctl_single = 0;
    logic [1:0]                    ctl_channel = '0;
    logic                          sts_idle;
    logic                          sts_pass_end;
    logic                          sts_seg_valid;
    logic [SEG_LEN_W-1:0]          sts_seg_len;
    logic                          sts_seg_error;
    logic [CHANNELS-1:0]           ann_valid = '0;
    logic [CHANNELS-1:0]           ann_tag = '0;
    logic [CHANNELS*TS_W-1:0]      ann_ts = '0;
    logic [CHANNELS*SEG_LEN_W-1:0] ann_len = '0;
    logic [CHANNELS-1:0]           ann_end = '0;
    logic [CHANNELS-1:0]           ann_take;
    logic [CHANNELS-1:0]           line_avail = '0;
    logic [CHANNELS-1:0]           line_credit;
    logic                          line_valid = 0;
    logic [LINE_W-1:0]             line_data = '0;
    logic                          line_error = 0;
    logic                          dma_tvalid;
    logic [LINE_W-1:0]             dma_tdata;
    logic [LINE_W/8-1:0]           dma_tkeep;
    logic                          dma_tlast;
    logic                          dma_tready = 1;

    formatter dut (
      .core_clk      (core_clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .scan_in       (scan_in),
      .scan_out      (scan_out),
      .ctl_start     (ctl_start),
      .ctl_abort     (ctl_abort),
      .ctl_flush     (ctl_flush),
      .ctl_single    (ctl_single),
      .ctl_channel   (ctl_channel),
      .sts_idle      (sts_idle),
      .sts_pass_end  (sts_pass_end),
      .sts_seg_valid (sts_seg_valid),
      .sts_seg_len   (sts_seg_len),
      .sts_seg_error (sts_seg_error),
      .ann_valid     (ann_valid),
      .ann_tag       (ann_tag),
      .ann_ts        (ann_ts),
      .ann_len       (ann_len),
      .ann_end       (ann_end),
      .ann_take      (ann_take),
      .line_avail    (line_avail),
      .line_credit   (line_credit),
      .line_valid    (line_valid),
      .line_data     (line_data),
      .line_error    (line_error),
      .dma_tvalid    (dma_tvalid),
      .dma_tdata     (dma_tdata),
      .dma_tkeep     (dma_tkeep),
      .dma_tlast     (dma_tlast),
      .dma_tready    (dma_tready)
    );

    // Port classes
    always @(negedge core_clk)
      if (core_checking) begin
        `control_port(sts_idle)
        `control_port(sts_pass_end)
        `control_port(sts_seg_valid)
        `control_port(sts_seg_error)
        `control_port(ann_take)
        `control_port(line_credit)
        `control_port(dma_tvalid)
        `control_port(dma_tkeep)
        `control_port(dma_tlast)
        `data_port(sts_seg_len)  // segment length, qualified by sts_seg_valid
        `data_port(dma_tdata)    // stream payload, qualified by dma_tvalid
        `data_port(scan_out)     // last flop of each chain, read in shift mode only
      end

    // An empty merged pass: every slice marks its end at once, and the
    // stream closes the pass with its tlast beat
    initial begin
      wait (traffic_go);
      ctl_start = 1;
      core_cycles(1);
      ctl_start = 0;
      ann_end = '1;
      while (!(dma_tvalid === 1'b1 && dma_tlast === 1'b1))
        core_cycles(1);
      $display("traffic: tlast of the empty pass after core edge %0d", core_edges);
      core_cycles(1);
      ann_end = '0;
      traffic_done = 1;
    end
  end : g_formatter

  if (LEVEL == "readout_top") begin : g_readout_top
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;
    logic         mem0_arvalid;
    logic         mem0_arready = 1;
    logic [31:0]  mem0_araddr;
    logic [4:0]   mem0_arid;
    logic [7:0]   mem0_arlen;
    logic         mem0_rvalid = 0;
    logic         mem0_rready;
    logic [127:0] mem0_rdata = '0;
    logic [4:0]   mem0_rid = '0;
    logic [1:0]   mem0_rresp = '0;
    logic         mem0_rlast = 0;
    logic         mem1_arvalid;
    logic         mem1_arready = 1;
    logic [31:0]  mem1_araddr;
    logic [4:0]   mem1_arid;
    logic [7:0]   mem1_arlen;
    logic         mem1_rvalid = 0;
    logic         mem1_rready;
    logic [127:0] mem1_rdata = '0;
    logic [4:0]   mem1_rid = '0;
    logic [1:0]   mem1_rresp = '0;
    logic         mem1_rlast = 0;
    logic         mem2_arvalid;
    logic         mem2_arready = 1;
    logic [31:0]  mem2_araddr;
    logic [4:0]   mem2_arid;
    logic [7:0]   mem2_arlen;
    logic         mem2_rvalid = 0;
    logic         mem2_rready;
    logic [127:0] mem2_rdata = '0;
    logic [4:0]   mem2_rid = '0;
    logic [1:0]   mem2_rresp = '0;
    logic         mem2_rlast = 0;
    logic         mem3_arvalid;
    logic         mem3_arready = 1;
    logic [31:0]  mem3_araddr;
    logic [4:0]   mem3_arid;
    logic [7:0]   mem3_arlen;
    logic         mem3_rvalid = 0;
    logic         mem3_rready;
    logic [127:0] mem3_rdata = '0;
    logic [4:0]   mem3_rid = '0;
    logic [1:0]   mem3_rresp = '0;
    logic         mem3_rlast = 0;
    logic         dma_tvalid;
    logic         dma_tready = 1;
    logic [255:0] dma_tdata;
    logic [31:0]  dma_tkeep;
    logic         dma_tlast;
    logic         reg_awvalid = 0;
    logic         reg_awready;
    logic [11:0]  reg_awaddr = '0;
    logic         reg_wvalid = 0;
    logic         reg_wready;
    logic [31:0]  reg_wdata = '0;
    logic [3:0]   reg_wstrb = '0;
    logic         reg_bvalid;
    logic         reg_bready = 1;
    logic [1:0]   reg_bresp;
    logic         reg_arvalid = 0;
    logic         reg_arready;
    logic [11:0]  reg_araddr = '0;
    logic         reg_rvalid;
    logic         reg_rready = 1;
    logic [31:0]  reg_rdata;
    logic [1:0]   reg_rresp;
    logic         reg_irq;

    readout_top dut (
      .core_clk     (core_clk),
      .cfg_clk      (cfg_clk),
      .core_rst_n   (core_rst_n),
      .cfg_rst_n    (cfg_rst_n),
      .scan_en      (scan_en),
      .scan_in      (scan_in),
      .scan_out     (scan_out),
      .mem0_arvalid (mem0_arvalid),
      .mem0_arready (mem0_arready),
      .mem0_araddr  (mem0_araddr),
      .mem0_arid    (mem0_arid),
      .mem0_arlen   (mem0_arlen),
      .mem0_rvalid  (mem0_rvalid),
      .mem0_rready  (mem0_rready),
      .mem0_rdata   (mem0_rdata),
      .mem0_rid     (mem0_rid),
      .mem0_rresp   (mem0_rresp),
      .mem0_rlast   (mem0_rlast),
      .mem1_arvalid (mem1_arvalid),
      .mem1_arready (mem1_arready),
      .mem1_araddr  (mem1_araddr),
      .mem1_arid    (mem1_arid),
      .mem1_arlen   (mem1_arlen),
      .mem1_rvalid  (mem1_rvalid),
      .mem1_rready  (mem1_rready),
      .mem1_rdata   (mem1_rdata),
      .mem1_rid     (mem1_rid),
      .mem1_rresp   (mem1_rresp),
      .mem1_rlast   (mem1_rlast),
      .mem2_arvalid (mem2_arvalid),
      .mem2_arready (mem2_arready),
      .mem2_araddr  (mem2_araddr),
      .mem2_arid    (mem2_arid),
      .mem2_arlen   (mem2_arlen),
      .mem2_rvalid  (mem2_rvalid),
      .mem2_rready  (mem2_rready),
      .mem2_rdata   (mem2_rdata),
      .mem2_rid     (mem2_rid),
      .mem2_rresp   (mem2_rresp),
      .mem2_rlast   (mem2_rlast),
      .mem3_arvalid (mem3_arvalid),
      .mem3_arready (mem3_arready),
      .mem3_araddr  (mem3_araddr),
      .mem3_arid    (mem3_arid),
      .mem3_arlen   (mem3_arlen),
      .mem3_rvalid  (mem3_rvalid),
      .mem3_rready  (mem3_rready),
      .mem3_rdata   (mem3_rdata),
      .mem3_rid     (mem3_rid),
      .mem3_rresp   (mem3_rresp),
      .mem3_rlast   (mem3_rlast),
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

    // Port classes
    always @(negedge core_clk)
      if (core_checking) begin
        `control_port(mem0_arvalid)
        `control_port(mem0_rready)
        `control_port(mem1_arvalid)
        `control_port(mem1_rready)
        `control_port(mem2_arvalid)
        `control_port(mem2_rready)
        `control_port(mem3_arvalid)
        `control_port(mem3_rready)
        `control_port(dma_tvalid)
        `control_port(dma_tkeep)
        `control_port(dma_tlast)
        `data_port(mem0_araddr)  // read address, qualified by mem0_arvalid
        `data_port(mem0_arid)    // read ID, qualified by mem0_arvalid
        `data_port(mem0_arlen)   // burst length, qualified by mem0_arvalid
        `data_port(mem1_araddr)  // as on channel 0
        `data_port(mem1_arid)    // as on channel 0
        `data_port(mem1_arlen)   // as on channel 0
        `data_port(mem2_araddr)  // as on channel 0
        `data_port(mem2_arid)    // as on channel 0
        `data_port(mem2_arlen)   // as on channel 0
        `data_port(mem3_araddr)  // as on channel 0
        `data_port(mem3_arid)    // as on channel 0
        `data_port(mem3_arlen)   // as on channel 0
        `data_port(dma_tdata)    // stream payload, qualified by dma_tvalid
        `data_port(scan_out)     // last flop of each chain, read in shift mode only
      end

    // Register port, on cfg_clk
    always @(negedge core_clk)
      if (cfg_checking) begin
        `control_port(reg_awready)
        `control_port(reg_wready)
        `control_port(reg_bvalid)
        `control_port(reg_bresp)
        `control_port(reg_arready)
        `control_port(reg_rvalid)
        `control_port(reg_rresp)
        `control_port(reg_irq)
        `data_port(reg_rdata)    // read data, qualified by reg_rvalid
      end

    // Register accesses. Inputs change at the falling edge of cfg_clk, and
    // a handshake is judged there from the flops' outputs, which hold until
    // the next rising edge.
    task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
      bit address_taken;
      bit data_taken;
      int budget = 100;
      @(negedge cfg_clk);
      reg_awaddr = address;
      reg_awvalid = 1;
      reg_wdata = value;
      reg_wstrb = '1;
      reg_wvalid = 1;
      while ((reg_awvalid || reg_wvalid) && budget > 0) begin
        address_taken = reg_awvalid && reg_awready;
        data_taken = reg_wvalid && reg_wready;
        @(negedge cfg_clk);
        budget--;
        if (address_taken)
          reg_awvalid = 0;
        if (data_taken)
          reg_wvalid = 0;
      end
      while (reg_bvalid !== 1'b1 && budget > 0) begin
        @(negedge cfg_clk);
        budget--;
      end
      if (budget == 0)
        traffic_fail($sformatf("write of %h to %h did not finish", value, address));
      @(negedge cfg_clk);
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
      int budget = 100;
      @(negedge cfg_clk);
      reg_araddr = address;
      reg_arvalid = 1;
      while (!(reg_arready === 1'b1) && budget > 0) begin
        @(negedge cfg_clk);
        budget--;
      end
      @(negedge cfg_clk);
      reg_arvalid = 0;
      while (reg_rvalid !== 1'b1 && budget > 0) begin
        @(negedge cfg_clk);
        budget--;
      end
      value = reg_rdata;
      if (budget == 0)
        traffic_fail($sformatf("read of %h did not finish", address));
      @(negedge cfg_clk);
    endtask

    // An empty merged pass started over the register port: no index has a
    // descriptor, so the pass ends with its tlast beat and raises done
    initial begin
      logic [31:0] status;
      logic [31:0] irq_status;
      int waited;
      wait (traffic_go);
      waited = 0;
      reg_write(12'h00C, 32'h1);
      reg_write(12'h000, 32'h1);
      while (!(dma_tvalid === 1'b1 && dma_tlast === 1'b1) && waited < TRAFFIC_LIMIT) begin
        core_cycles(1);
        waited++;
      end
      if (waited == TRAFFIC_LIMIT)
        traffic_fail("no tlast beat");
      while (reg_irq !== 1'b1 && waited < TRAFFIC_LIMIT) begin
        core_cycles(1);
        waited++;
      end
      reg_read(12'h004, status);
      reg_read(12'h008, irq_status);
      if (status[0] !== 1'b0 || irq_status[0] !== 1'b1)
        traffic_fail($sformatf("after the pass STATUS %h and IRQ_STATUS %h", status, irq_status));
      reg_write(12'h008, 32'h1);
      $display("traffic: pass done, STATUS %h, IRQ_STATUS %h, cleared after core edge %0d",
               status, irq_status, core_edges);
      traffic_done = 1;
    end
  end : g_readout_top

endmodule

`undef control_port
`undef data_port
