# ------------------------------------------------------------------
# tests.patch : ECO 1 model self-test, symmetric LLR range
# ------------------------------------------------------------------

--- a/tests/model/idm_ref_selftest.sv
+++ b/tests/model/idm_ref_selftest.sv
@@ -21,7 +21,7 @@
 
   // LLRs of y = 32 * level at G 4, S 4, alike with zero priors and with
   // priors of +7 (bit 0) and -8 (bit 1) that match the bits
-  localparam int LEVEL_E0 [4] = '{15, 4, -4, -16};
+  localparam int LEVEL_E0 [4] = '{15, 4, -4, -15};
   localparam int LEVEL_E1 [4] = '{ 4, -4, -4,  4};
 
   function automatic void check(input string name,
@@ -233,13 +233,13 @@
     idm_cfg_t cfg;
 
     check_demap("y +96",        ref_demap_dim( 8'sd96,  4'sd0,  4'sd0, DEFAULT_CFG), 15,   4);
-    check_demap("y -96",        ref_demap_dim(-8'sd96,  4'sd0,  4'sd0, DEFAULT_CFG), -16,  4);
+    check_demap("y -96",        ref_demap_dim(-8'sd96,  4'sd0,  4'sd0, DEFAULT_CFG), -15,  4);
     check_demap("y +32",        ref_demap_dim( 8'sd32,  4'sd0,  4'sd0, DEFAULT_CFG),  4,  -4);
     check_demap("y 0",          ref_demap_dim( 8'sd0,   4'sd0,  4'sd0, DEFAULT_CFG),  0,  -8);
     check_demap("y -1 floor",   ref_demap_dim(-8'sd1,   4'sd0,  4'sd0, DEFAULT_CFG), -1,  -8);
     check_demap("y +32 priors", ref_demap_dim( 8'sd32,  4'sd3, -4'sd2, DEFAULT_CFG),  4,  -4);
     check_demap("y +96 true",   ref_demap_dim( 8'sd96,  4'sd7,  4'sd7, DEFAULT_CFG), 15,   4);
-    check_demap("y -96 true",   ref_demap_dim(-8'sd96, -4'sd8,  4'sd7, DEFAULT_CFG), -16,  4);
+    check_demap("y -96 true",   ref_demap_dim(-8'sd96, -4'sd8,  4'sd7, DEFAULT_CFG), -15,  4);
 
     cfg = DEFAULT_CFG;
     cfg.llr_shift = 3'd5;
@@ -249,7 +249,7 @@
     check_demap("y +127 sat",   ref_demap_dim( 8'sd127, 4'sd7,  4'sd7, cfg), 15,  15);
 
     cfg = '{prior_gain: 4'd0, llr_shift: 3'd0, bm_shift: 4'd12};
-    check_demap("y -128 sat",   ref_demap_dim(-8'sd128, 4'sd5, -4'sd3, cfg), -16, 15);
+    check_demap("y -128 sat",   ref_demap_dim(-8'sd128, 4'sd5, -4'sd3, cfg), -15, 15);
   endtask
 
   // ----------------------------------------------------------------
