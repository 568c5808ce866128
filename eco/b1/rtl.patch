B1 stepping: pass limit in the read scheduler, drop status bit in the register block, STATUS bits of the pass kept in readout_ctrl on core_clk

--- a/rtl/read_scheduler.sv
+++ b/rtl/read_scheduler.sv
@@ -5,6 +5,7 @@
 // The picked slot is registered and launched on the read address port the
 // next cycle that the port may take it, after any descriptor burst, and
 // only while few enough data beats are outstanding at the controller.
+// A row hit may pass the oldest read at most eight times running.
 module read_scheduler
   import readout_pkg::*;
 (
@@ -126,6 +127,30 @@
     end
   end
 
+  // Passes over the oldest read
+  // A row hit may pass the oldest read PASS_LIMIT times running, and the
+  // next pick then takes the oldest. The run is counted from the registered
+  // bypass event and pick, and the pick of the cycle before is added ahead
+  // of the count, so the limit holds for picks in consecutive cycles while
+  // the pick itself sees only registered bits.
+  localparam int PASS_LIMIT = 8;
+
+  logic       picked_q;
+  logic [3:0] pass_run_q;
+  logic [3:0] pass_run;
+  logic       pass_limit;
+
+  always_comb begin
+    if (bypass_q)
+      pass_run = pass_run_q + 4'd1;
+    else if (picked_q)
+      pass_run = '0;
+    else
+      pass_run = pass_run_q;
+  end
+
+  assign pass_limit = (pass_run >= 4'(PASS_LIMIT));
+
   // Pick
   logic             launch_desc;
   logic             launch_read;
@@ -136,7 +161,7 @@
   assign launch_desc = ar_may_send && desc_req_valid;
   assign launch_read = ar_may_send && !desc_req_valid && grant_valid_q && launch_room_q;
   assign pick        = (!grant_valid_q || launch_read) && (queued_q != '0);
-  assign use_hit     = any_hit && !force_oldest_q;
+  assign use_hit     = any_hit && !force_oldest_q && !pass_limit;
   assign grant       = pick ? (use_hit ? oldest_hit : oldest) : '0;
 
   assign desc_req_taken = launch_desc;
@@ -231,8 +256,12 @@
       queued_q      <= '0;
       grant_valid_q <= 1'b0;
       bypass_q      <= 1'b0;
+      picked_q      <= 1'b0;
+      pass_run_q    <= '0;
     end else begin
       bypass_q <= pick && use_hit && !(|(oldest & hit)) && !pass_clear;
+      picked_q <= pick;
+      pass_run_q <= pass_clear ? '0 : pass_run;
       if (pass_clear) begin
         busy_q        <= '0;
         queued_q      <= '0;
--- a/rtl/readout_ctrl.sv
+++ b/rtl/readout_ctrl.sv
@@ -2,9 +2,9 @@
 // register block and starts the participating slices and the formatter. An
 // abort stops them, waits until those slices are quiet and the formatter is
 // idle, and then flushes every partition, after which the formatter ends the
-// stream. The counters live here and are read over the synchronous path
-// between the two clocks, while the end of a pass and read errors are held
-// as events for the register block.
+// stream. The counters and the STATUS bits of the pass live here and are
+// read over the synchronous path between the two clocks, while the end of
+// a pass and read errors are also held as events for the interrupts.
 module readout_ctrl
   import readout_pkg::*;
 (
@@ -56,7 +56,9 @@
   output logic                                  done_hold,
   output logic                                  end_aborted,
   output logic                                  end_last_error,
+  output logic                                  pass_error,
   output logic                                  error_hold,
+  output logic                                  drop_hold,
   output logic [CHANNELS-1:0][31:0]             drop_count,
   output logic [CHANNELS-1:0][31:0]             malformed_count,
   output logic [CHANNELS-1:0][31:0]             error_count,
@@ -210,24 +212,34 @@
     end
   end
 
-  // End-of-pass status
-  // The flags of a finished pass stay in place until the next pass ends, so
-  // they are stable whenever done_hold is sampled.
+  // STATUS bits of the pass
+  // STATUS.aborted and STATUS.last_error are set when the pass ends and
+  // STATUS.error by a read error event. The start that readout_ctrl takes
+  // clears all three, and so does the core reset. A start is taken only
+  // when idle and a pass ends only when busy, so the two never meet.
+  assign error_event = |slice_read_error;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       abort_taken <= 1'b0;
       pass_last_error <= 1'b0;
       end_aborted <= 1'b0;
       end_last_error <= 1'b0;
+      pass_error <= 1'b0;
     end else begin
       if (start_take) begin
         abort_taken <= 1'b0;
         pass_last_error <= 1'b0;
+        end_aborted <= 1'b0;
+        end_last_error <= 1'b0;
+        pass_error <= 1'b0;
       end else begin
         if (abort_take)
           abort_taken <= 1'b1;
         if (seg_valid)
           pass_last_error <= seg_error;
+        if (error_event)
+          pass_error <= 1'b1;
       end
       if (pass_end) begin
         end_aborted <= abort_taken | abort_take;
@@ -236,10 +248,8 @@
     end
   end
 
-  // Events for the register block, held for two core cycles so that exactly
-  // one cfg_clk edge samples each of them
-  assign error_event = |slice_read_error;
-
+  // Events for the interrupts, held for two core cycles so that exactly one
+  // cfg_clk edge samples each of them
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       done_pulse <= 1'b0;
@@ -254,6 +264,15 @@
     end
   end
 
+  // Window drops, held the same way. The drop counters' step flops give
+  // the second cycle, so one flop is enough.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      drop_hold <= 1'b0;
+    else
+      drop_hold <= (|slice_drop) | (|drop_step);
+  end
+
   // Counter steps
   // The events arrive from the spine stages and the formatter's stage, far
   // from here, so each is registered beside its counter before it reaches
--- a/rtl/readout_top.sv
+++ b/rtl/readout_top.sv
@@ -226,7 +226,9 @@
   logic                                  done_hold;
   logic                                  end_aborted;
   logic                                  end_last_error;
+  logic                                  pass_error;
   logic                                  error_hold;
+  logic                                  drop_hold;
   logic [CHANNELS-1:0][31:0]             drop_count;
   logic [CHANNELS-1:0][31:0]             malformed_count;
   logic [CHANNELS-1:0][31:0]             error_count;
@@ -671,7 +673,9 @@
     .done_hold        (done_hold),
     .end_aborted      (end_aborted),
     .end_last_error   (end_last_error),
+    .pass_error       (pass_error),
     .error_hold       (error_hold),
+    .drop_hold        (drop_hold),
     .drop_count       (drop_count),
     .malformed_count  (malformed_count),
     .error_count      (error_count),
@@ -737,7 +741,9 @@
     .done_hold       (done_hold),
     .end_aborted     (end_aborted),
     .end_last_error  (end_last_error),
+    .pass_error      (pass_error),
     .error_hold      (error_hold),
+    .drop_hold       (drop_hold),
     .drop_count      (drop_count),
     .malformed_count (malformed_count),
     .error_count     (error_count),
--- a/rtl/reg_block.sv
+++ b/rtl/reg_block.sv
@@ -1,9 +1,9 @@
 // Register block on cfg_clk. Writes come from the port stage one at a time
 // with byte strobes, and the read mux answers the address that the port
-// stage holds. The counters and busy are read from readout_ctrl on core_clk
-// over a path timed in one core period, which ends at the port stage's read
-// data register. End-of-pass and read error events from core_clk set the
-// status and interrupt bits here.
+// stage holds. The counters, busy and the other STATUS bits are read from
+// readout_ctrl on core_clk over a path timed in one core period, which ends
+// at the port stage's read data register. End-of-pass, read error and
+// window drop events from core_clk set the interrupt bits here.
 module reg_block
   import readout_pkg::*;
 (
@@ -35,7 +35,9 @@
   input  logic                                  done_hold,
   input  logic                                  end_aborted,
   input  logic                                  end_last_error,
+  input  logic                                  pass_error,
   input  logic                                  error_hold,
+  input  logic                                  drop_hold,
   input  logic [CHANNELS-1:0][31:0]             drop_count,
   input  logic [CHANNELS-1:0][31:0]             malformed_count,
   input  logic [CHANNELS-1:0][31:0]             error_count,
@@ -57,12 +59,9 @@
   logic                irq_enable_write;
   logic [CHANNELS-1:0] base_write;
   logic [CHANNELS-1:0] count_write;
-  logic                aborted;
-  logic                error;
-  logic                last_error;
-  logic [1:0]          irq_status;
-  logic [1:0]          irq_enable;
-  logic [1:0]          irq_clear;
+  logic [2:0]          irq_status;
+  logic [2:0]          irq_enable;
+  logic [2:0]          irq_clear;
   logic [1:0]          index_channel;
   logic [31:0]         control_value;
   logic [31:0]         status_value;
@@ -94,8 +93,8 @@
   end
 
   // Control, commands and interrupts
-  // A done or error event that arrives with a write of one to its bit wins.
-  assign irq_clear = (irq_status_write & write_strb[0]) ? write_data[1:0] : 2'b00;
+  // An event that arrives with a write of one to its bit wins.
+  assign irq_clear = (irq_status_write & write_strb[0]) ? write_data[2:0] : 3'b000;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -117,34 +116,12 @@
       if (control_write & write_strb[1])
         strict_age <= write_data[8];
       if (irq_enable_write & write_strb[0])
-        irq_enable <= write_data[1:0];
-      irq_status <= (irq_status & ~irq_clear) | {error_hold, done_hold};
+        irq_enable <= write_data[2:0];
+      irq_status <= (irq_status & ~irq_clear) | {drop_hold, error_hold, done_hold};
       irq <= |(irq_status & irq_enable);
     end
   end
 
-  // Status of the last pass
-  // A start that readout_ctrl will take clears them. An event sampled on the
-  // same edge belongs to the pass before, so the clear wins.
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      aborted <= 1'b0;
-      error <= 1'b0;
-      last_error <= 1'b0;
-    end else if (start_write && !busy) begin
-      aborted <= 1'b0;
-      error <= 1'b0;
-      last_error <= 1'b0;
-    end else begin
-      if (done_hold) begin
-        aborted <= end_aborted;
-        last_error <= end_last_error;
-      end
-      if (error_hold)
-        error <= 1'b1;
-    end
-  end
-
   // Index registers, one clock gate per byte
   for (genvar n = 0; n < CHANNELS; n++) begin : g_index
     for (genvar b = 1; b < 4; b++) begin : g_base_byte
@@ -195,7 +172,7 @@
   // group less one.
   assign index_channel = read_addr[5:4] - 2'd1;
   assign control_value = {23'b0, strict_age, 2'b0, channel, 1'b0, single, 2'b0};
-  assign status_value = {28'b0, last_error, error, aborted, busy};
+  assign status_value = {28'b0, end_last_error, pass_error, end_aborted, busy};
   assign read_error = unmapped(read_addr);
 
   always_comb begin
@@ -205,8 +182,8 @@
         case (read_addr[3:2])
           2'd0: read_data = control_value;
           2'd1: read_data = status_value;
-          2'd2: read_data = {30'b0, irq_status};
-          2'd3: read_data = {30'b0, irq_enable};
+          2'd2: read_data = {29'b0, irq_status};
+          2'd3: read_data = {29'b0, irq_enable};
         endcase
       8'h01, 8'h02, 8'h03, 8'h04:
         case (read_addr[3:2])
