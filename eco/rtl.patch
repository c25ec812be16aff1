# ------------------------------------------------------------------
# rtl.patch : ECO 1 RTL, symmetric LLR range and ID revision
# ------------------------------------------------------------------

--- a/rtl/idm_apb_regs.sv
+++ b/rtl/idm_apb_regs.sv
@@ -28,7 +28,8 @@
   output logic        flush
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4944_4D01;
+  // The low byte is the revision: 0x02 has the symmetric LLR range.
+  localparam logic [31:0] ID_VALUE = 32'h4944_4D02;
   localparam logic [10:0] CFG_DEFAULT = {PRIOR_GAIN_DEFAULT, LLR_SHIFT_DEFAULT, BM_SHIFT_DEFAULT};
 
   // ----------------------------------------------------------------
--- a/rtl/idm_demap.sv
+++ b/rtl/idm_demap.sv
@@ -56,11 +56,13 @@
 
   localparam product_table_t GAIN_PRODUCTS = products_of();
 
+  // The range is symmetric: the decoder takes a sign and a 4-bit
+  // magnitude, so -16 must never leave the block.
   function automatic logic [4:0] saturate(input logic signed [H0_BITS:0] value);
     if (value > 11'sd15)
       return 5'd15;
-    if (value < -11'sd16)
-      return 5'h10;
+    if (value < -11'sd15)
+      return 5'h11;
     return value[4:0];
   endfunction
 
