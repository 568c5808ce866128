C0 revision: a clock gate on each 256x128 SRAM, enabled by its chip enable

--- a/rtl/bank_slice.sv
+++ b/rtl/bank_slice.sv
@@ -170,6 +170,7 @@
   desc_fetch u_desc_fetch (
     .core_clk      (core_clk),
     .rst_n         (rst_fetch_n),
+    .scan_en       (scan_en),
     .pass_start    (start_q),
     .pass_clear    (pass_clear),
     .aborting      (aborting_q),
--- a/rtl/desc_fetch.sv
+++ b/rtl/desc_fetch.sv
@@ -8,6 +8,7 @@
 (
   input  logic                     core_clk,
   input  logic                     rst_n,
+  input  logic                     scan_en,
 
   // Pass control
   input  logic                     pass_start,
@@ -189,12 +190,13 @@
   /* verilator lint_on UNUSEDSIGNAL */
 
   sram_256x128 u_desc_ram (
-    .clk   (core_clk),
-    .ce    (fifo_write || fifo_read),
-    .we    (fifo_write),
-    .addr  (desc_beat ? wr_addr : rd_ptr_q),
-    .wdata (r_data),
-    .rdata (ram_rdata)
+    .clk     (core_clk),
+    .scan_en (scan_en),
+    .ce      (fifo_write || fifo_read),
+    .we      (fifo_write),
+    .addr    (desc_beat ? wr_addr : rd_ptr_q),
+    .wdata   (r_data),
+    .rdata   (ram_rdata)
   );
 
   assign desc_valid = rd_pending_q;
--- a/rtl/return_buffer.sv
+++ b/rtl/return_buffer.sv
@@ -258,21 +258,23 @@
   assign ram_addr = drain ? drain_ptr_q : write_line;
 
   sram_256x128 u_ram_lo (
-    .clk   (core_clk),
-    .ce    (drain || write),
-    .we    (write),
-    .addr  (ram_addr),
-    .wdata (skid_lo_q[head_q]),
-    .rdata (ram_lo_rdata)
+    .clk     (core_clk),
+    .scan_en (scan_en),
+    .ce      (drain || write),
+    .we      (write),
+    .addr    (ram_addr),
+    .wdata   (skid_lo_q[head_q]),
+    .rdata   (ram_lo_rdata)
   );
 
   sram_256x128 u_ram_hi (
-    .clk   (core_clk),
-    .ce    (drain || write),
-    .we    (write),
-    .addr  (ram_addr),
-    .wdata (skid_hi_q[head_q]),
-    .rdata (ram_hi_rdata)
+    .clk     (core_clk),
+    .scan_en (scan_en),
+    .ce      (drain || write),
+    .we      (write),
+    .addr    (ram_addr),
+    .wdata   (skid_hi_q[head_q]),
+    .rdata   (ram_hi_rdata)
   );
 
   assign mem_rready    = rready_q;
--- a/rtl/sram_256x128.sv
+++ b/rtl/sram_256x128.sv
@@ -1,6 +1,7 @@
-// Single-port 256x128 SRAM behind its wrapper
+// Single-port 256x128 SRAM behind its wrapper, clocked only when enabled
 module sram_256x128 (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -8,8 +9,19 @@
   output logic [127:0] rdata
 );
 
+  // The macro's clock pin draws its full charge on every edge, enabled or
+  // not, so the clock stops on idle cycles. ce_in stays on the chip enable.
+  logic ram_clk;
+
+  sram_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (scan_en),
+    .gated_clk   (ram_clk)
+  );
+
   fakeram_256x128 u_ram (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- /dev/null
+++ b/rtl/sram_clock_gate.sv
@@ -0,0 +1,16 @@
+// Clock gate of a 256x128 SRAM, sized for the macro's clock pin
+module sram_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  ICGx5_ASAP7_75t_L u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gated_clk)
+  );
+
+endmodule
