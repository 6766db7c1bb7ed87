--- a/rtl/qm_march.sv
+++ b/rtl/qm_march.sv
@@ -2,7 +2,8 @@
 module qm_march #(
   parameter int ADDR_W = 8,
   parameter int DATA_W = 128,
-  parameter int ROWS = 256
+  parameter int ROWS = 256,
+  parameter bit STOP_ON_FAIL = 1'b0        // release the macro at the first mismatch
 ) (
   input  logic              clk,
   input  logic              rst_n,
@@ -33,6 +34,7 @@
   logic [STEP_W-1:0] step;
   logic [2:0]        drain_count;
   logic              accept;
+  logic              stop;
 
   // ELEMENT DECODE
   logic              has_read;
@@ -71,6 +73,11 @@
 
   assign accept = start & ~active;
 
+  // STOP ON FAILURE
+  // A test that has failed stops in the next cycle, reports done and releases the macro. The
+  // drain count stays clear, since it is loaded only at the last step of the test.
+  assign stop = STOP_ON_FAIL & fail & running;
+
   // MARCH C- ELEMENTS
   always_comb begin
     has_read = 1'b1;
@@ -162,6 +169,11 @@
         active <= 1'b0;
       end
     end
+
+    if (stop) begin
+      active <= 1'b0;
+      running <= 1'b0;
+    end
   end
 
   // OPERATIONS
@@ -256,6 +268,10 @@
         done <= 1'b1;
       end
     end
+
+    if (stop) begin
+      done <= 1'b1;
+    end
   end
 
 endmodule
--- a/rtl/qm_pkg.sv
+++ b/rtl/qm_pkg.sv
@@ -63,7 +63,7 @@
   parameter logic [15:0] REG_QUEUE_BASE  = 16'h0200;  // + 4 * queue
   parameter logic [15:0] REG_CREDIT_BASE = 16'h0300;  // + 4 * output
 
-  parameter logic [31:0] ID_VALUE = 32'h4B51_4D01;
+  parameter logic [31:0] ID_VALUE = 32'h4B51_4D02;
 
   // STATUS bits
   parameter int ST_REINIT_BUSY = 0;
@@ -75,5 +75,6 @@
   parameter int ST_QUEUE_FAILED = 6;
   parameter int ST_REINIT_REQUIRED = 7;
   parameter int ST_ENABLE_REFUSED = 8;
+  parameter int ST_DROP_SEEN = 9;
 
 endpackage
--- a/rtl/qm_regs.sv
+++ b/rtl/qm_regs.sv
@@ -52,6 +52,7 @@
   logic        reinit_seen_busy;
   logic [3:0]  start_wait;
   logic [31:0] drop_count;
+  logic        drop_seen;
   logic [31:0] repair_count;
   logic [QUEUES-1:0] failed_last;
 
@@ -225,6 +226,12 @@
     drop_count <= drop_count_d;
   end
 
+  // The flag shares the counter's gated clock, which runs only at a reset, a clear or a drop, so it
+  // takes 0 at the first two and 1 at a drop alone.
+  always_ff @(posedge drop_clk) begin
+    drop_seen <= rst_n && !reinit_complete;
+  end
+
   always_ff @(posedge repair_clk) begin
     repair_count <= repair_count_d;
   end
@@ -249,6 +256,7 @@
     status_word[ST_QUEUE_FAILED] = |queue_failed;
     status_word[ST_REINIT_REQUIRED] = reinit_required;
     status_word[ST_ENABLE_REFUSED] = enable_refused;
+    status_word[ST_DROP_SEEN] = drop_seen;
   end
 
   always_comb begin
--- a/rtl/qm_slice_bist.sv
+++ b/rtl/qm_slice_bist.sv
@@ -37,9 +37,10 @@
   // ENGINES
   for (genvar b = 0; b < BANKS; b++) begin : g_bank
     qm_march #(
-      .ADDR_W   (ROW_W),
-      .DATA_W   (CELL_SLICE_BITS),
-      .ROWS     (ROWS)
+      .ADDR_W       (ROW_W),
+      .DATA_W       (CELL_SLICE_BITS),
+      .ROWS         (ROWS),
+      .STOP_ON_FAIL (1'b1)
     ) u_march (
       .clk       (clk),
       .rst_n     (rst_n),
