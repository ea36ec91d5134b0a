--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -115,6 +115,9 @@
   // ------------------------------------------------------------------------
 
   logic        core_in_reset;
+  logic        core_hold;
+  logic        core_held;
+  logic        apb_hold;
   logic        cross_wait;
   logic        settle;
   logic        idle;
@@ -137,21 +140,44 @@
     core_in_reset <= core_reset_p;
   end
 
+  // Neither end of the crossing leaves reset before the other end has been
+  // reset. After a reset pulse shorter than its minimum, the end released
+  // first would otherwise take the other end's last toggle as a new request
+  // or acknowledge. The clk end's resets therefore reach the pclk side
+  // through these synchronizers: core_hold extends the core reset, and
+  // apb_hold stalls crossing accesses until the clk end has left the APB
+  // reset.
+  sync_2ff u_core_hold_sync (
+    .clk   (pclk),
+    .reset (1'b0),
+    .d     (core_rst),
+    .q     (core_hold)
+  );
+
+  sync_2ff u_apb_hold_sync (
+    .clk   (pclk),
+    .reset (1'b0),
+    .d     (apb_reset_c),
+    .q     (apb_hold)
+  );
+
+  assign core_held = core_in_reset | core_hold;
+
   // After pready the next two samples of psel still belong to the access
   // that just ended, so the slave waits two cycles before it is idle.
   assign idle         = ~cross_wait & ~apb_pready & ~settle;
-  assign start        = idle & psel_q;
+  assign start        = idle & psel_q & (local_access | ~apb_hold);
   assign local_access = (paddr_q[11:3] == 9'd0);
-  assign cross_start  = start & ~local_access & ~core_in_reset;
-  assign finish_local = start & (local_access | core_in_reset);
+  assign cross_start  = start & ~local_access & ~core_held;
+  assign finish_local = start & (local_access | core_held);
   assign finish_cross = cross_wait & ~cross_waiting;
 
   // The core reset clears the crossing, which ends an access in flight. The
   // raw synchronizer output marks the error, so that the access also fails
   // when its acknowledge was already on the way back.
-  assign cross_error  = cross_slverr | core_reset_p;
+  assign cross_error  = cross_slverr | core_reset_p | core_held;
 
-  assign local_rdata  = paddr_q[2] ? {31'd0, core_in_reset} : ID_VALUE;
+  assign local_rdata  = paddr_q[2] ? {31'd0, core_held} : ID_VALUE;
 
   always_ff @(posedge pclk) begin
     if (apb_reset) begin
@@ -193,6 +219,7 @@
   // ------------------------------------------------------------------------
 
   logic        core_side_reset;
+  logic        cross_hold_c;
   logic        access;
   logic [9:0]  access_addr;
   logic [31:0] access_wdata;
@@ -201,9 +228,18 @@
   logic [31:0] done_rdata;
   logic        done_slverr;
 
-  // Either reset clears both ends, so no half request survives
-  assign cross_reset     = apb_reset | core_in_reset;
-  assign core_side_reset = core_rst | apb_reset_c;
+  // Either reset clears both ends, so no half request survives. The clk end
+  // stays in reset until the pclk end has cleared its request toggle, and
+  // core_reset_p asserts that hold before core_in_reset has seen a pclk edge.
+  assign cross_reset = apb_reset | core_held;
+
+  reset_sync u_reset_cross_c (
+    .clk   (clk),
+    .rst_n (~(cross_reset | core_reset_p)),
+    .reset (cross_hold_c)
+  );
+
+  assign core_side_reset = core_rst | apb_reset_c | cross_hold_c;
 
   cdc_handshake #(
     .ADDR_WIDTH (10),
