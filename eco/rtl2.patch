# ------------------------------------------------------------------
# rtl2.patch : ECO 2 RTL, transfers across a core reset
# ------------------------------------------------------------------

--- a/rtl/idm_apb_regs.sv
+++ b/rtl/idm_apb_regs.sv
@@ -127,8 +127,8 @@
 
   // configuration and FLUSH transfer
   // A write in the cycle of a start goes out with it. The FLUSH bit is
-  // cleared once acknowledged so that a core reset, which clears the
-  // acknowledge, cannot take it twice.
+  // cleared once acknowledged, so the word holds a FLUSH only while its
+  // transfer waits.
   assign cfg_start = cfg_idle & (cfg_pending | flush_pending | write_cfg | write_flush | core_request);
 
   always_ff @(posedge pclk) begin
@@ -216,13 +216,26 @@
   );
 
   // configuration transfer, receiving side
-  // A request is taken only once the APB reset has been seen released,
-  // since before the pclk side is cleared its request is arbitrary.
-  assign cfg_take = apb_active & (cfg_req_sync != cfg_ack);
+  // The APB reset clears both sides of the transfer: the pclk side with
+  // apb_rst_n, this side while presetn synchronized into clk (apb_active)
+  // is low. A request is taken only once the APB reset has been seen
+  // released, since before the pclk side is cleared its request is
+  // arbitrary, and only outside the core reset, which leaves the
+  // acknowledge as it stands, so that a request not yet taken when the
+  // core reset acts is taken once it ends. The APB reset clears this side
+  // only if clk runs while presetn is low.
+  assign cfg_take = apb_active & core_rst_n & (cfg_req_sync != cfg_ack);
 
   always_ff @(posedge clk) begin
-    if (!core_rst_n) begin
+    if (!apb_active) begin
       cfg_ack <= 1'b0;
+    end else if (cfg_take) begin
+      cfg_ack <= cfg_req_sync;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
       cfg_valid <= 1'b0;
       cfg_bm_shift <= BM_SHIFT_DEFAULT;
       cfg_llr_shift <= LLR_SHIFT_DEFAULT;
@@ -231,7 +244,6 @@
     end else begin
       flush <= 1'b0;
       if (cfg_take) begin
-        cfg_ack <= cfg_req_sync;
         cfg_valid <= 1'b1;
         cfg_bm_shift <= xfer_cfg[3:0];
         cfg_llr_shift <= xfer_cfg[6:4];
@@ -242,15 +254,19 @@
   end
 
   // status transfer, sending side
-  // The transfer word is cleared once acknowledged, so a take repeated
-  // after an APB reset adds nothing.
+  // The APB reset clears the request and the events not yet sent, as
+  // apb_rst_n clears the acknowledge and STATUS; the core reset leaves
+  // them, so that events raised before it still reach STATUS. The
+  // transfer word changes only while the acknowledge is seen returned and
+  // the APB reset is released: pclk may still take it while its own side
+  // is not yet cleared, and what it takes then is cleared from STATUS by
+  // the same reset. The word is cleared once acknowledged.
   assign sts_idle = (sts_req == sts_ack_sync);
   assign sts_pending = sts_collect | events;
 
   always_ff @(posedge clk) begin
-    if (!core_rst_n) begin
+    if (!apb_active) begin
       sts_collect <= 5'd0;
-      sts_data <= 5'd0;
       sts_req <= 1'b0;
     end else begin
       if (sts_idle && sts_pending != 5'd0) begin
