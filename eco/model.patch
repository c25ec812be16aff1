# ------------------------------------------------------------------
# model.patch : ECO 1 reference model, symmetric LLR range
# ------------------------------------------------------------------

--- a/model/idm_ref_pkg.sv
+++ b/model/idm_ref_pkg.sv
@@ -303,9 +303,11 @@
     return (a > b) ? a : b;
   endfunction
 
+  // The range is symmetric, because the decoder reads each LLR as a sign
+  // and a 4-bit magnitude and has no code for -16.
   function automatic logic signed [4:0] sat5(input logic signed [13:0] value);
     if (value > 14'sd15)  return 5'sd15;
-    if (value < -14'sd16) return -5'sd16;
+    if (value < -14'sd15) return -5'sd15;
     return value[4:0];
   endfunction
 
