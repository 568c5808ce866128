B1 stepping: pass limit in the order checks, starvation, drop status and STATUS bits runs

--- a/tb/mem_port_checker.sv
+++ b/tb/mem_port_checker.sv
@@ -22,6 +22,7 @@
   timeprecision 1ps;
 
   localparam int MAX_OUTSTANDING = 17;
+  localparam int PASS_LIMIT = 8;
 
   int outstanding = 0;
   int quiet_edges = 0;
@@ -32,6 +33,8 @@
   logic [3:0] oldest_id;
   logic [15:0] issued_ahead;
   int oldest_seq = 0;
+  int pass_run = 0;
+  int longest_run = 0;
   logic [16:0] open_row [16];
   bit open_row_valid [16];
   int outstanding_by_id [17];
@@ -158,7 +161,7 @@
   // read of a pass finds no open row and must be the oldest. A read issued
   // ahead of the oldest must hit the open row of its bank (the row of the
   // last read issued to that bank), never with strict_age, and counts as
-  // a bypass.
+  // a bypass. At most PASS_LIMIT bypasses of one oldest read come in a row.
   function automatic void check_order(logic [31:0] address, logic [4:0] id);
     logic [3:0] bank;
     int distance;
@@ -179,8 +182,15 @@
         complain($sformatf("%s read ID %0d issued ahead of the oldest read, ID %0d, with strict_age set",
                        port_name(), id, oldest_id));
       bypasses++;
+      pass_run++;
+      if (pass_run > longest_run)
+        longest_run = pass_run;
+      if (pass_run > PASS_LIMIT)
+        complain($sformatf("%s read ID %0d passed the oldest read, ID %0d, %0d times running, at most %0d allowed",
+                       port_name(), id, oldest_id, pass_run, PASS_LIMIT));
       issued_ahead[distance] = 1;
     end else begin
+      pass_run = 0;
       oldest_id++;
       oldest_seq++;
       while (issued_ahead[1]) begin
@@ -211,6 +221,7 @@
     logic [16:0] rows [16];
     bit          rows_valid [16];
     bit          strict;
+    bit          forced;
   } pick_t;
 
   logic [31:0] pick_address [int];
@@ -242,6 +253,7 @@
     entry.rows = open_row;
     entry.rows_valid = open_row_valid;
     entry.strict = strict_age();
+    entry.forced = pass_run >= PASS_LIMIT;
     picks.push_back(entry);
     pick_address[seq] = address;
     pick_id[seq] = id;
@@ -271,7 +283,7 @@
     why = "with its row open";
     if (hit)
       why = "older and with its row open as well";
-    if (entry.strict)
+    if (entry.strict || entry.forced)
       return;
     for (int k = 0; k < 16; k++) begin
       if (!entry.waiting[k])
@@ -316,6 +328,7 @@
   function automatic void clear_order();
     bypasses = 0;
     order_known = 0;
+    pass_run = 0;
     picks.delete();
     pick_address.delete();
     pick_id.delete();
@@ -367,13 +380,14 @@
   // the whole queue and hold every ID, so no read can join them. The first
   // was picked while it waited alone and must be the oldest. Each later
   // one must be the pick among those still waiting: the oldest whose row
-  // is open, else the oldest.
+  // is open, else the oldest, and the oldest after PASS_LIMIT bypasses.
   localparam int QUEUE_READS = 16;
 
   bit drain_armed = 0;
   int drains_checked = 0;
   logic [3:0] drain_oldest;
   bit drain_oldest_known;
+  int drain_run;
   logic [16:0] drain_row [16];
   bit drain_row_valid [16];
   logic [31:0] drain_address [$];
@@ -386,6 +400,7 @@
     drain_armed = 1;
     drain_oldest_known = order_known;
     drain_oldest = oldest_id;
+    drain_run = pass_run;
     drain_row = open_row;
     drain_row_valid = open_row_valid;
     drain_address.delete();
@@ -413,7 +428,9 @@
     int expected;
     int oldest;
     int oldest_hit;
+    int run;
     strict = (pass_control(current_pass) & 32'h100) != 0;
+    run = drain_run;
     if (!drain_oldest_known)
       drain_oldest = drain_id[0];
     for (int k = 0; k < QUEUE_READS; k++) begin
@@ -430,7 +447,8 @@
         if (drain_hit(m) && (oldest_hit < 0 || drain_age(m) < drain_age(oldest_hit)))
           oldest_hit = m;
       end
-      expected = (k == 0 || strict || oldest_hit < 0) ? oldest : oldest_hit;
+      expected = (k == 0 || strict || oldest_hit < 0 || run >= PASS_LIMIT) ? oldest : oldest_hit;
+      run = expected == oldest ? 0 : run + 1;
       if (expected != k)
         fail($sformatf("%s queue drain: read %0d of %0d issued was %s, expected %s", port_name(), k + 1,
                        QUEUE_READS, drain_read(k), drain_read(expected)));
--- a/tb/readout_tb.sv
+++ b/tb/readout_tb.sv
@@ -15,6 +15,7 @@
   real period_ns;
   logic [63:0] seed;
   string test;
+  string case_dir;
   longint unsigned cycle_limit = 100000;
   longint unsigned core_reset_last_cycle = 0;
   longint unsigned cfg_reset_first_cycle = 0;
@@ -582,10 +583,14 @@
 
   // Counters and status after a pass
   task automatic check_counters(int pass, bit aborted = 0);
-    logic [47:0] bytes;
-    logic [31:0] segments;
     wait_idle(2000);
     expect_register(REG_STATUS, expected_status(pass, aborted), "STATUS");
+    check_counts(pass, aborted);
+  endtask
+
+  task automatic check_counts(int pass, bit aborted = 0);
+    logic [47:0] bytes;
+    logic [31:0] segments;
     segments = aborted ? 32'(u_scoreboard.segment) : expected_pass_segments(pass);
     bytes = aborted ? 48'(u_scoreboard.bytes_done) : expected_pass_bytes(pass);
     expect_register(REG_PASS_SEGMENTS, segments, "PASS_SEGMENTS");
@@ -615,13 +620,20 @@
   task automatic check_interrupt(int pass, bit aborted = 0);
     logic [31:0] enable;
     logic [31:0] interrupts;
+    logic [31:0] drops;
+    bit dropped;
+    dropped = 0;
+    for (int c = 0; c < 4; c++) begin
+      reg_read(drop_register(c), drops);
+      dropped |= drops != 0;
+    end
     reg_read(REG_IRQ_ENABLE, enable);
-    interrupts = {30'd0, !aborted && expected_status_error(pass), 1'b1};
+    interrupts = {29'd0, dropped, !aborted && expected_status_error(pass), 1'b1};
     expect_register(REG_IRQ_STATUS, interrupts, "IRQ_STATUS");
     cfg_cycles(1);
     if (reg_irq !== |(interrupts & enable))
       fail($sformatf("reg_irq is %b with IRQ_STATUS %h and IRQ_ENABLE %h", reg_irq, interrupts, enable));
-    reg_write(REG_IRQ_STATUS, 32'h3);
+    reg_write(REG_IRQ_STATUS, 32'h7);
     expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
     cfg_cycles(1);
     if (reg_irq !== 1'b0)
@@ -760,7 +772,7 @@
     reg_write(REG_CONTROL, 32'h0000_0100);
     expect_register(REG_CONTROL, 32'h0000_0100, "CONTROL strict_age");
     reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-    expect_register(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE width");
+    expect_register(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE width");
     expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS at reset");
     if (reg_irq !== 1'b0)
       fail("reg_irq high with IRQ_STATUS clear");
@@ -836,9 +848,9 @@
     int count;
     logic [127:0] header;
     logic [127:0] issue;
-    $readmemh("tests/cases/pick_faults.hex", fault_words);
+    $readmemh({case_dir, "/pick_faults.hex"}, fault_words);
     if (fault_words[0][127:96] !== FAULTS_MAGIC || fault_words[0][63:32] == 0)
-      fail("tests/cases/pick_faults.hex is missing or holds no scenario");
+      fail({case_dir, "/pick_faults.hex is missing or holds no scenario"});
     word = 1;
     for (int s = 0; s < int'(fault_words[0][63:32]); s++) begin
       header = fault_words[word++];
@@ -1571,10 +1583,424 @@
     test_each_pass();
   endtask
 
+  // Row hits stream past a row miss in every slice, in a drain, a paced
+  // drain and a drain with strict_age. In the first two the miss must be
+  // passed exactly eight times running, and then issued.
+  task automatic test_starvation();
+    rehearse_pick_checks();
+    heavy_traffic();
+    reg_write(REG_IRQ_ENABLE, 32'h3);
+    for (int pass = 0; pass < 3; pass++) begin
+      for (int c = 0; c < 4; c++)
+        longest_pass_run(c, 1);
+      if (pass == 1)
+        paced_pass(pass);
+      else
+        queue_fill_pass(pass);
+      for (int c = 0; c < 4; c++)
+        if (longest_pass_run(c, 0) != (pass == 2 ? 0 : 8))
+          fail($sformatf("starvation pass %0d: mem%0d passed the oldest read at most %0d times running, expected %0d",
+                         pass, c, longest_pass_run(c, 0), pass == 2 ? 0 : 8));
+    end
+  endtask
+
+  function automatic int longest_pass_run(int c, bit clear);
+    int run;
+    case (c)
+      0: begin run = channel[0].u_checker.longest_run; if (clear) channel[0].u_checker.longest_run = 0; end
+      1: begin run = channel[1].u_checker.longest_run; if (clear) channel[1].u_checker.longest_run = 0; end
+      2: begin run = channel[2].u_checker.longest_run; if (clear) channel[2].u_checker.longest_run = 0; end
+      default: begin run = channel[3].u_checker.longest_run; if (clear) channel[3].u_checker.longest_run = 0; end
+    endcase
+    return run;
+  endfunction
+
+  // Drop status bit. The one pass of the drop_status case drops one
+  // descriptor early on. reg_irq is watched at every cfg_clk edge: it shows
+  // the status bit two edges after the edge that sets it, and the watch
+  // sees it one edge later still.
+  bit irq_watch = 0;
+  longint unsigned irq_rise = 0;
+  longint unsigned irq_fall = 0;
+
+  always @(posedge cfg_clk)
+    if (irq_watch) begin
+      if (reg_irq === 1'b1 && irq_rise == 0)
+        irq_rise = cycle;
+      if (reg_irq !== 1'b1 && irq_rise != 0 && irq_fall == 0)
+        irq_fall = cycle;
+    end
+
+  task automatic watch_irq();
+    irq_rise = 0;
+    irq_fall = 0;
+    irq_watch = 1;
+  endtask
+
+  task automatic wait_cycle(longint unsigned target);
+    while (cycle < target)
+      @(posedge core_clk);
+  endtask
+
+  task automatic expect_irq(logic level, string when);
+    cfg_cycles(1);
+    if (reg_irq !== level)
+      fail($sformatf("reg_irq is %b %s, expected %b", reg_irq, when, level));
+  endtask
+
+  task automatic drop_pass(output longint unsigned taken);
+    start(0);
+    taken = u_registers.write_accepted_cycle;
+    wait_end(20000);
+    irq_watch = 0;
+  endtask
+
+  task automatic test_drop_status();
+    longint unsigned taken;
+    longint unsigned set_after;
+    longint unsigned write_at;
+    logic [31:0] data;
+    int delta;
+    bit outcome [2];
+    bit coincided;
+    set_memory(100, 0, 1, 40, 0, 0, 0);
+    set_stream(0, 1, 0, 1);
+    configure(0);
+
+    // Enable off: the bit is set and reg_irq stays low until it is enabled
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    reg_write(REG_IRQ_STATUS, 32'h7);
+    watch_irq();
+    drop_pass(taken);
+    check_counters(0);
+    if (irq_rise != 0)
+      fail("reg_irq rose on a drop with IRQ_ENABLE clear");
+    expect_register(REG_IRQ_STATUS, 32'h5, "IRQ_STATUS after a drop pass");
+    reg_write(REG_IRQ_ENABLE, 32'h4);
+    expect_irq(1'b1, "once IRQ_ENABLE.drop is set");
+    reg_write(REG_IRQ_STATUS, 32'h1);
+    expect_register(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after clearing done alone");
+    expect_irq(1'b1, "with IRQ_STATUS.drop still set");
+    reg_write(REG_IRQ_STATUS, 32'h4);
+    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing drop");
+    expect_irq(1'b0, "after IRQ_STATUS.drop was cleared");
+
+    // Enabled: the edge that sets the bit, counted from the start write
+    watch_irq();
+    drop_pass(taken);
+    if (irq_rise == 0)
+      fail("reg_irq did not rise on a drop with IRQ_ENABLE.drop set");
+    set_after = irq_rise - 4 - taken;
+    $display("drop status: set %0d core cycles after the start write was taken", set_after);
+    expect_register(REG_IRQ_STATUS, 32'h5, "IRQ_STATUS after a drop pass");
+    reg_write(REG_IRQ_STATUS, 32'h5);
+
+    // A write of one to the bit swept across the edge that sets it, until
+    // one has met that edge. The register port takes a write after a
+    // random wait, so the sweep goes round up to five times. The bit must
+    // be set at the end exactly when the write came no later than the
+    // drop, and reg_irq must rise in every pass.
+    coincided = 0;
+    outcome = '{0, 0};
+    for (int attempt = 0; attempt < 50 && !(coincided && outcome[0] && outcome[1]); attempt++) begin
+      int offset;
+      offset = 2 * (attempt % 10) - 12;
+      watch_irq();
+      start(0);
+      taken = u_registers.write_accepted_cycle;
+      wait_cycle(taken + set_after + longint'(offset) - 4);
+      reg_write(REG_IRQ_STATUS, 32'h4);
+      write_at = u_registers.write_accepted_cycle + 2;
+      wait_end(20000);
+      irq_watch = 0;
+      if (irq_rise == 0)
+        fail($sformatf("drop status: reg_irq never rose with a clear %0d core cycles from the drop",
+                       int'(write_at) - int'(taken + set_after)));
+      delta = int'(write_at) - int'(irq_rise - 4);
+      reg_read(REG_IRQ_STATUS, data);
+      $display("drop status: clear %0d core cycles after the drop, IRQ_STATUS %h", delta, data);
+      if (data[2] !== (delta <= 0))
+        fail($sformatf("IRQ_STATUS.drop is %b after a clear %0d core cycles after the drop", data[2], delta));
+      coincided |= delta == 0;
+      outcome[data[2]] = 1;
+      reg_write(REG_IRQ_STATUS, 32'h5);
+    end
+    if (!coincided || !outcome[0] || !outcome[1])
+      fail("drop status: the sweep did not meet the drop in its own cfg_clk cycle and on both sides");
+
+    // A register reset clears the bit and its enable, and a drop that
+    // comes while it lasts is lost
+    watch_irq();
+    drop_pass(taken);
+    expect_irq(1'b1, "with IRQ_STATUS.drop set");
+    cfg_reset();
+    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a register reset");
+    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a register reset");
+    expect_irq(1'b0, "after a register reset");
+    configure(0);
+    start(0);
+    taken = u_registers.write_accepted_cycle;
+    wait_cycle(taken + set_after - 14);
+    cfg_reset();
+    wait_end(20000);
+    expect_register(drop_register(0), 32'h1, "DROP_COUNT_0 after a drop during a register reset");
+    reg_read(REG_IRQ_STATUS, data);
+    if (data[2] !== 1'b0)
+      fail("IRQ_STATUS.drop set by a drop during a register reset");
+    configure(0);
+    reg_write(REG_IRQ_STATUS, 32'h7);
+    reg_write(REG_IRQ_ENABLE, 32'h4);
+    watch_irq();
+    drop_pass(taken);
+    if (irq_rise == 0)
+      fail("reg_irq did not rise on a drop after a register reset");
+
+    // A core reset keeps the bit, and a pass that it cuts before the drop
+    // sets nothing
+    core_reset();
+    expect_register(REG_IRQ_STATUS, 32'h5, "IRQ_STATUS after a core reset");
+    expect_irq(1'b1, "after a core reset with IRQ_STATUS.drop set");
+    reg_write(REG_IRQ_STATUS, 32'h5);
+    start(0);
+    taken = u_registers.write_accepted_cycle;
+    wait_cycle(taken + set_after - 30);
+    core_reset();
+    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a core reset before the drop");
+    run_pass(0);
+  endtask
+
+  // STATUS bits. Each pass of the status_bits case is held with its tlast
+  // beat waiting at the port, so that the bits can be read, reset or raced
+  // against a start while the pass has not yet ended.
+  localparam int STATUS_ERROR_EDGES = 3;
+
+  longint unsigned tlast_cycle = 0;
+  longint unsigned error_beat_cycle = 0;
+  bit error_beat_seen = 0;
+
+  always @(posedge core_clk) begin
+    if (dma_tvalid && dma_tready && dma_tlast)
+      tlast_cycle = cycle;
+    for (int c = 0; c < 4; c++)
+      if (!error_beat_seen && mem_rvalid[c] && mem_rready[c] && mem_rresp[c] != RESP_OKAY) begin
+        error_beat_cycle = cycle;
+        error_beat_seen = 1;
+      end
+  end
+
+  // dma_tready follows stream_hold one edge later, so this lets exactly one
+  // beat through
+  task automatic let_one_beat();
+    stream_hold = 0;
+    @(negedge core_clk);
+    stream_hold = 1;
+    @(negedge core_clk);
+  endtask
+
+  task automatic start_held(int pass);
+    longint unsigned deadline;
+    stream_hold = 1;
+    start(pass);
+    deadline = cycle + 5000;
+    @(negedge core_clk);
+    while (dma_tvalid !== 1'b1 || dma_tlast !== 1'b1) begin
+      if (dma_tvalid === 1'b1)
+        let_one_beat();
+      else
+        @(negedge core_clk);
+      if (cycle > deadline)
+        fail($sformatf("pass %0d: no tlast beat at the port within 5000 cycles", pass));
+    end
+  endtask
+
+  task automatic end_held(bit aborted, string name);
+    stream_hold = 0;
+    wait_end(2000);
+    wait_idle(2000);
+    expect_register(REG_STATUS, aborted ? 32'hE : 32'hC, {"STATUS after ", name});
+  endtask
+
+  task automatic expect_counters_clear(string when);
+    expect_register(REG_PASS_SEGMENTS, 32'h0, {"PASS_SEGMENTS ", when});
+    expect_register(REG_PASS_BYTES_LO, 32'h0, {"PASS_BYTES_LO ", when});
+    expect_register(REG_PASS_BYTES_HI, 32'h0, {"PASS_BYTES_HI ", when});
+    for (int c = 0; c < 4; c++) begin
+      expect_register(drop_register(c), 32'h0, $sformatf("DROP_COUNT_%0d %s", c, when));
+      expect_register(malformed_register(c), 32'h0, $sformatf("MALFORMED_COUNT_%0d %s", c, when));
+      expect_register(error_register(c), 32'h0, $sformatf("ERROR_COUNT_%0d %s", c, when));
+      expect_register(bypass_register(c), 32'h0, $sformatf("BYPASS_COUNT_%0d %s", c, when));
+    end
+  endtask
+
+  // Pass 0 ends with STATUS 0xC, or 0xE with an abort taken after its
+  // tlast beat was launched. A core reset clears the bits and counters.
+  task automatic status_core_reset(bit aborted);
+    string name;
+    name = "pass 0";
+    if (aborted)
+      name = {name, " with an abort"};
+    configure(0);
+    start_held(0);
+    expect_register(REG_STATUS, 32'h5, {"STATUS with the tlast beat of ", name, " waiting"});
+    if (aborted)
+      abort_pass();
+    end_held(aborted, name);
+    check_counts(0);
+    core_reset();
+    expect_register(REG_STATUS, 32'h0, {"STATUS after a core reset that followed ", name});
+    expect_counters_clear({"after a core reset that followed ", name});
+  endtask
+
+  // A register reset keeps the bits and counters, during pass 1 and after it
+  task automatic status_cfg_reset(bit aborted);
+    string name;
+    name = "pass 1";
+    if (aborted)
+      name = {name, " with an abort"};
+    configure(1);
+    start_held(1);
+    expect_register(REG_STATUS, 32'h5, {"STATUS with the tlast beat of ", name, " waiting"});
+    if (aborted)
+      abort_pass();
+    else begin
+      cfg_reset();
+      expect_register(REG_STATUS, 32'h5, {"STATUS after a register reset during ", name});
+    end
+    end_held(aborted, name);
+    check_counts(1);
+    cfg_reset();
+    expect_register(REG_STATUS, aborted ? 32'hE : 32'hC, {"STATUS after a register reset that followed ", name});
+    check_counts(1);
+  endtask
+
+  // The start of pass 3 is performed late core edges after the edge that
+  // accepts the tlast beat of pass 2. Its address is taken early and its
+  // data held. From a cfg_clk edge B, the data is let go for the edge
+  // B + 4 and so performed on B + 6, and dma_tready rises for B + 6 - late.
+  // The start is taken only when late is 1 or more.
+  task automatic status_start_race(int late, bit aborted);
+    string name;
+    logic [1:0] response;
+    int measured;
+    name = "A";
+    if (late != 0)
+      name = $sformatf("A%s%0d", late < 0 ? "-" : "+", late < 0 ? -late : late);
+    name = {"a start on edge ", name, ", where A accepts the tlast beat of pass 2"};
+    if (aborted)
+      name = {name, " with an abort"};
+    start_held(2);
+    if (aborted)
+      abort_pass();
+    u_registers.write_data_held = 1;
+    fork
+      u_registers.write(REG_CONTROL, pass_control(3) | CONTROL_START, 4'hF, response);
+      begin
+        while (!(u_registers.write_active && u_registers.write_address_done))
+          @(posedge cfg_clk);
+        cfg_cycles(4);
+        for (int k = 0; k <= 6; k++) begin
+          @(negedge core_clk);
+          if (k == 2)
+            u_registers.write_data_held = 0;
+          if (k == 4 - late)
+            stream_hold = 0;
+        end
+      end
+      begin
+        wait_end(4000);
+        if (late > 0)
+          arm_pass(3, 0);
+      end
+    join
+    if (response !== RESP_OKAY)
+      fail($sformatf("start write of %s answered %b", name, response));
+    measured = int'(u_registers.write_accepted_cycle + 2) - int'(tlast_cycle);
+    if (measured != late)
+      fail($sformatf("%s: the start was performed %0d core edges after the tlast beat was accepted", name, measured));
+
+    if (late > 0) begin
+      expect_register(REG_STATUS, 32'h1, {"STATUS while pass 3 runs after ", name});
+      wait_end(4000);
+      check_counters(3);
+    end else begin
+      quiet_after_reset(name);
+      expect_register(REG_STATUS, aborted ? 32'hE : 32'hC, {"STATUS after ", name});
+    end
+  endtask
+
+  // A STATUS read whose address is taken STATUS_ERROR_EDGES core edges
+  // after the handshake of the error beat of pass 0 finds error set, and
+  // one taken an edge earlier finds it clear. Reads are taken only on
+  // cfg_clk edges, so the read that carries the error is delayed by none
+  // and by one cycle in turn, and each pass aims one read at a cfg_clk
+  // edge around the beat, at a distance measured in a pass before.
+  task automatic status_error_edge();
+    longint unsigned taken;
+    longint unsigned target;
+    logic [31:0] data;
+    int distance;
+    int offset;
+    bit met [2];
+    met = '{0, 0};
+    for (int parity = 0; parity < 2; parity++) begin
+      set_memory(100, 0, 1, 40, 0, 0, parity);
+      configure(0);
+      error_beat_seen = 0;
+      start(0);
+      taken = u_registers.write_accepted_cycle;
+      wait_end(2000);
+      if (!error_beat_seen)
+        fail("pass 0 ended without its error beat");
+      distance = int'(error_beat_cycle - taken);
+      check_counters(0);
+
+      for (int aim = STATUS_ERROR_EDGES - 4; aim <= STATUS_ERROR_EDGES + 3; aim++) begin
+        if ((distance + aim) % 2 != 0)
+          continue;
+        error_beat_seen = 0;
+        start(0);
+        taken = u_registers.write_accepted_cycle;
+        target = taken + longint'(distance + aim);
+        while (cycle < target - 2)
+          @(posedge cfg_clk);
+        reg_read(REG_STATUS, data);
+        wait_end(2000);
+        if (!error_beat_seen)
+          fail("pass 0 ended without its error beat");
+        offset = int'(u_registers.read_accepted_cycle) - int'(error_beat_cycle);
+        $display("STATUS read %0d core edges after the error beat: %h", offset, data);
+        if (data[2] !== (offset >= STATUS_ERROR_EDGES))
+          fail($sformatf("STATUS.error is %b in a read taken %0d core edges after the handshake of the error beat",
+                         data[2], offset));
+        if (offset == STATUS_ERROR_EDGES - 1)
+          met[0] = 1;
+        if (offset == STATUS_ERROR_EDGES)
+          met[1] = 1;
+        check_counters(0);
+      end
+    end
+    if (!met[0] || !met[1])
+      fail("STATUS.error: no read was taken on each side of the edge that sets it");
+    quiet_traffic();
+  endtask
+
+  task automatic test_status_bits();
+    quiet_traffic();
+    status_core_reset(0);
+    status_core_reset(1);
+    status_cfg_reset(0);
+    status_cfg_reset(1);
+    configure(2);
+    for (int late = -2; late <= 3; late++)
+      status_start_race(late, 0);
+    status_start_race(1, 1);
+    status_error_edge();
+  endtask
+
   // Case file
-  task automatic load_case();
+  task automatic load_case(string name);
     string path;
-    path = {"tests/cases/", test, ".hex"};
+    path = {case_dir, "/", name, ".hex"};
     $readmemh(path, case_words);
     if (case_words[0][127:96] !== CASE_MAGIC || case_words[0][95:64] !== CASE_VERSION)
       fail($sformatf("%s is missing or not a case file of this testbench (first word %h)", path, case_words[0]));
@@ -1586,10 +2012,12 @@
     longint unsigned seed_value;
     if (!$value$plusargs("test=%s", test))
       test = "workload";
+    if (!$value$plusargs("cases=%s", case_dir))
+      case_dir = "tests/cases";
     if (!$value$plusargs("seed=%d", seed_value))
       seed_value = 1;
     seed = 64'(seed_value) * 64'hD6E8_FEB8_6659_FD93 + 64'h1;
-    load_case();
+    load_case(test);
     quiet_traffic();
     power_up_reset();
 
@@ -1597,10 +2025,13 @@
       "workload":     begin cycle_limit = 120000; test_workload(); end
       "large":        begin cycle_limit = 120000; test_large(); end
       "single":       begin cycle_limit = 100000; test_single(); end
-      "drops":        begin cycle_limit = 200000; test_drops(); end
+      "drops":        begin cycle_limit = 260000; test_drops(); load_case("drop_status"); test_drop_status(); end
+      "starvation":   begin cycle_limit = 100000; test_starvation(); end
+      "drop_status":  begin cycle_limit = 60000; test_drop_status(); end
+      "status_bits":  begin cycle_limit = 60000; test_status_bits(); end
       "malformed":    begin cycle_limit = 100000; moderate_traffic(); test_each_pass(); end
-      "errors":       begin cycle_limit = 100000; test_errors(); end
-      "backpressure": begin cycle_limit = 300000; test_backpressure(); end
+      "errors":       begin cycle_limit = 160000; test_errors(); load_case("status_bits"); test_status_bits(); end
+      "backpressure": begin cycle_limit = 360000; test_backpressure(); load_case("starvation"); test_starvation(); end
       "abort":        begin cycle_limit = 150000; test_abort(); end
       "core_reset":   begin cycle_limit = 100000; test_core_reset(); end
       "cfg_reset":    begin cycle_limit = 100000; test_cfg_reset(); end
--- a/tb/reg_master.sv
+++ b/tb/reg_master.sv
@@ -59,6 +59,9 @@
   longint unsigned write_deadline = 0;
   longint unsigned write_accepted_cycle = 0;
   int writes_done = 0;
+  // Keeps wvalid low while set, so a test can perform a write on an edge
+  // of its choosing once the address has been taken
+  bit write_data_held = 0;
   bit read_busy = 0;
   bit read_posted = 0;
   bit read_active = 0;
@@ -68,6 +71,7 @@
   logic [1:0] read_response;
   bit read_abandoned = 0;
   longint unsigned read_deadline = 0;
+  longint unsigned read_accepted_cycle = 0;
 
   function automatic int unsigned random_below(int unsigned limit);
     random_state = random_step(random_state);
@@ -162,7 +166,7 @@
     end
     awvalid = write_active && !write_responding && !write_address_done && write_address_wait == 0;
     awaddr = write_address;
-    wvalid = write_active && !write_responding && !write_data_done && write_data_wait == 0;
+    wvalid = write_active && !write_responding && !write_data_done && write_data_wait == 0 && !write_data_held;
     wdata = write_data;
     wstrb = write_strobe;
     bready = write_responding && random_below(4) != 0;
@@ -251,9 +255,10 @@
     if (read_active && !read_responding) begin
       if (!rst_n)
         end_read();
-      else if (arvalid && arready)
+      else if (arvalid && arready) begin
+        read_accepted_cycle = cycle;
         read_responding = 1;
-      else if (cycle > read_deadline)
+      end else if (cycle > read_deadline)
         fail($sformatf("register read of %h not accepted in 20000 cycles", read_address));
     end else if (read_active) begin
       if (!rst_n)
--- a/tests/cases/make_cases.py
+++ b/tests/cases/make_cases.py
@@ -861,6 +861,88 @@
     return case
 
 
+# A fill whose second segment reads banks 2 and 3, which no read has
+# opened, while the other seven read banks 10 and 11 in the row that the
+# last small segments before the fill left open. Without a limit the drain
+# passes the row miss twelve times.
+STARVE_SEGMENTS = [(10, 6), (2, 0), (10, 6), (10, 6), (10, 6), (10, 6), (10, 6), (10, 6)]
+
+
+def starvation(rng):
+    """Row hits stream past a row miss: a drain, a paced drain and a drain
+    with strict_age."""
+    case = Case("starvation")
+    reads = [(bank + half, offset) for bank, offset in STARVE_SEGMENTS for half in (0, 1)]
+    open_rows = {10: 6, 11: 6, 12: 5}
+    open_rows[reads[0][0]] = reads[0][1]
+    assert model.longest_pass_run(model.drain_order(reads[1:], open_rows, pass_limit=None)) > model.PASS_LIMIT
+    assert model.longest_pass_run(model.drain_order(reads[1:], open_rows)) == model.PASS_LIMIT
+    for row, strict_age in ((0x3000, False), (0x3100, False), (0x3200, True)):
+        index = case.add_pass(queue_fill(rng, 0, row=row, fill=STARVE_SEGMENTS), strict_age=strict_age)
+        assert_quiet(case, index)
+    return case
+
+
+def drop_status(rng):
+    """One drop in channel 0, early in the pass."""
+    case = Case("drop_status")
+    layout = Layout()
+    depth = model.SORT_DEPTH
+    entries = [descriptor(50_000 + 100 * k, layout.place(0, 64), 64, 0) for k in range(depth + 4)]
+    entries.insert(depth + 1, descriptor(1, layout.place(0, 64), 64, 0))
+    indexes = {0: entries}
+    for channel in range(1, model.CHANNELS):
+        indexes[channel] = [descriptor(50_000 + 100 * k + channel, layout.place(channel, 64), 64, channel)
+                            for k in range(4)]
+    number = case.add_pass(indexes)
+    result = case.passes[number]["result"]
+    assert result.drop == [1, 0, 0, 0] and result.drop_status, result.drop
+    return case
+
+
+def status_bits(rng):
+    """STATUS bits around resets and a start right after the end of a pass.
+    Pass 0 reads channel 1 alone, with one beat in error. Pass 1 is a
+    single-channel pass of channel 2 whose first and last segments each
+    have a beat in error. Pass 2 merges three to six segments a channel,
+    each with one beat in error, and pass 3 reads the same indexes with
+    no error."""
+    case = Case("status_bits")
+    bases = [case.next_index_base(c) for c in range(model.CHANNELS)]
+    bases[1] = 0x3000
+    indexes = {1: [descriptor(100, 0x0010_0000, 64, 1), descriptor(200, 0x0010_1000, 64, 1)]}
+    number = case.add_pass(indexes, error_beats=[(1, 0x0010_1010)], index_bases=bases)
+    result = case.passes[number]["result"]
+    assert result.status_error and result.last_error and result.pass_segments == 2, result
+
+    layout = Layout(0x0020_0000)
+    entries = [descriptor(1000 + 100 * k, layout.place(2, 64), 64, 2) for k in range(3)]
+    first = model.decode_descriptor(entries[0].to_bytes(16, "little"))[1]
+    last = model.decode_descriptor(entries[-1].to_bytes(16, "little"))[1]
+    number = case.add_pass({2: entries}, single=True, channel=2, error_beats=[(2, first + 16), (2, last + 48)])
+    result = case.passes[number]["result"]
+    assert result.status_error and result.last_error and result.errors == [0, 0, 2, 0], result
+
+    indexes = {c: [] for c in range(model.CHANNELS)}
+    error_beats = []
+    ts = 5000
+    for k in range(6):
+        for channel in range(model.CHANNELS):
+            if k < 3 + channel:
+                addr = layout.place(channel, 64)
+                ts += rng.randrange(1, 100)
+                indexes[channel].append(descriptor(ts, addr, 64, channel))
+                error_beats.append((channel, addr + 16 * (len(error_beats) % 4)))
+    number = case.add_pass(indexes, error_beats=error_beats)
+    result = case.passes[number]["result"]
+    assert all(s["error"] for s in result.segments) and result.pass_segments == 18, result
+    bases = case.passes[number]["bases"]
+    number = case.add_pass(indexes, index_bases=bases)
+    result = case.passes[number]["result"]
+    assert not result.status_error and not result.last_error and result.pass_segments == 18, result
+    return case
+
+
 class PickFaults:
     """Orders of read issues that break the scheduler's pick rule, which the
     testbench feeds to its order checks to see each of them fire. A
@@ -907,13 +989,18 @@
     issues += [(k, page_of(15, 1) if k == 5 else page_of(k, 0x100 + k)) for k in range(1, 16)]
     faults.add(PickFaults.FAULT, issues, full_queue=True)
 
+    # Nine row hits in a row pass ID 1, a row miss
+    issues = [(0, page_of(1, 1))] + [(k, page_of(1, 1)) for k in range(2, 11)] + [(1, page_of(2, 2))]
+    faults.add(PickFaults.FAULT, issues)
+
     # ID 2 passes ID 1, which is never issued
     faults.add(PickFaults.UNJUDGED, [(0, page_of(1, 1)), (2, page_of(1, 1))])
     return faults
 
 
 CASE_BUILDERS = [workload, large, single, drops, malformed, errors, backpressure, abort,
-                 core_reset, cfg_reset, both_resets, timestamps, pick_faults]
+                 core_reset, cfg_reset, both_resets, timestamps, pick_faults,
+                 starvation, drop_status, status_bits]
 
 
 def main():
