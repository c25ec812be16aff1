# ------------------------------------------------------------------
# tb.patch : ECO 1 testbench, LLR range and ID checks
# ------------------------------------------------------------------

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -59,6 +59,8 @@
 Check                          Rule
 =============================  ==========================================================
 LLR data                       each beat equals the model for its group, pass and lanes
+LLR range                      no LLR of any lane of a beat taken is -16, judged at the
+                               port without the model (section 6)
 pass framing                   llr_sof on the first of 256 beats only, tag and pass constant
 tag binding                    a pass 1 goes to the oldest complete group, on a tag that no
                                group holds, and on the lowest tag free since its frame 1
@@ -83,7 +85,8 @@
 STATUS                         read at the end of the run, equal to the events the bench
                                caused (mirrored from the frame and stream rules), then
                                cleared and read back as zero
-APB                            ID, CFG, CMD and unmapped addresses at start; no wait state
+ID                             ID reads 0x4944_4D02 at start (section 6)
+APB                            CFG, CMD and unmapped addresses at start; no wait state
                                outside an APB reset
 watchdog                       cycle limit per run; no transfer at any port for 6000 cycles
 =============================  ==========================================================
@@ -425,3 +428,110 @@
 cleared while it is idle (``mutant-proof-slice6-idm_slice-pins`` in
 tools/mutant_proof.mk), found no difference but ended without an answer
 (exit 2, 1,630 s, 4.4 GB), so ``slice6`` stays open too.
+
+6 ECO 1
+=======
+
+This bench belongs to ECO 1. Release 1.2 keeps rtl/, model/ and tb/ as
+they are, and the ECO is applied to a copy of them as three patches:
+eco/rtl.patch, eco/model.patch and eco/tb.patch. ECO 1 limits the
+extrinsic LLRs E0 and E1 (specification, section 4.7 Demapper) to the
+range -15 to +15 instead of -16 to +15, because the decoder takes each LLR
+as a sign and a 4-bit magnitude. It also sets the revision byte of the ID
+register to 0x02, so ID reads 0x4944_4D02 where release 1.2 reads
+0x4944_4D01. Section 14 (ECO 1) of the specification describes the
+change.
+
+6.1 Changes against release 1.2
+-------------------------------
+
+The bench differs from release 1.2's in the points below. Everything else,
+runs and stimulus included, is unchanged.
+
+==================  ===============================================================
+Item                Change
+==================  ===============================================================
+reference model     sat5 limits E0 and E1 to -15 to +15
+ID expectation      0x4944_4D02, read by the ID check in place of the start read
+LLR range check     new: every LLR of every lane of every beat taken is compared
+                    with -16 (10000 in 5-bit two's complement), at the port
+ID check            new: ID is read over APB at the start of every run
+end of run          one line with the beats checked, the LLRs at -16 and the LLRs
+                    at -15 per lane, and ``FIGURE llrs_at_minus15`` with their sum
+==================  ===============================================================
+
+Neither new check uses the model. The LLR range check judges a beat at the
+falling clk edge before its transfer, so it reports ahead of the
+scoreboard, which sees the same beat at the next rising edge. Each check
+reports its first failure with an ``$error`` that starts with its name
+(``LLR range check:`` or ``ID check:``) and gives the run and cycle. The
+run then goes on, and ends with ``BENCH FAIL`` naming the failed checks
+unless an earlier failure has ended it. Verilator stops at the first
+``$error`` unless ``+verilator+error+limit+N`` raises its limit, and the
+other simulator goes on.
+
+The count at -15 shows whether a run reached negative saturation, so that a
+run that never did would not pass unnoticed. Every run reaches it. At the
+default LLR_SHIFT of 4, a noiseless sample at level -3 (-96) gives A0 = -256
+and so E0 = -16 before the limit, and the noise of the channel profiles
+carries many samples further. The grid group of ``turnaround``, at
+LLR_SHIFT 2, gives -64 for every sample at level -3.
+
+6.2 Runs on the frozen and the patched RTL
+------------------------------------------
+
+The runs were made on copies of rtl/, model/, tb/, sim/ and tools/ at
+commit fb2e4fa, with the patches applied by ``patch -p1``, and
+``tools/run_bench.sh all`` in each copy (both simulators, seed 1). The
+copies are listed in the table below.
+
+==================  ============================  =====================================================
+Copy                Patches                       Result
+==================  ============================  =====================================================
+frozen RTL          model, tb                     every run fails in both simulators (table below)
+patched RTL         rtl, model, tb                every run passes in both simulators
+ID change alone     the ID hunk of rtl, tb        every run fails on the LLR range check alone, at the
+                    (release 1.2 model)           cycle of the table below, while the scoreboard passes
+                                                  every beat; in the other simulator ``workload`` ends
+                                                  with ``BENCH FAIL run workload cycle 17548: LLR range
+                                                  check failed (293730 LLRs at -16), ID check passed``
+range change alone  the demapper hunk of rtl,     every run fails on the ID check alone, at the cycle of
+                    model, tb                     the table below; in the other simulator ``workload``
+                                                  ends with ``BENCH FAIL run workload cycle 17548: LLR
+                                                  range check passed (0 LLRs at -16), ID check failed``
+==================  ============================  =====================================================
+
+On the frozen RTL the first failures of ``workload`` are the following,
+in the other simulator, and in Verilator with ``+verilator+error+limit+10``
+added to the command that tools/run_bench.sh uses.
+
+.. code-block:: text
+
+   ID check: run workload cycle 265: ID reads 0x49444d01, expected 0x49444d02
+   LLR range check: run workload cycle 1305: tag 0 pass 1, lane 1, symbol 0 of the beat, LLR 2 is -16
+   BENCH FAIL run workload cycle 1305: LLR mismatch: group 0 tag 0 pass 1 beat 0, configuration 0x44c (BM_SHIFT 12, LLR_SHIFT 4, PRIOR_GAIN 4)
+       lane 1 symbol 0 LLR 2: expected -15 got -16
+
+Under tools/run_bench.sh, Verilator ends every run at the ID check. The
+table gives, for each run, the cycle of the first failure of each check on
+the frozen RTL (the scoreboard fails in the same cycle as the LLR range
+check), and the beats and the LLRs at -15 on the patched RTL. All four
+lanes reach -15 in every run, and both simulators give the same figures.
+
+===========  ==============  ===============  ============  ===============
+Run          ID check,       LLR range check  Beats,        LLRs at -15,
+             frozen (cycle)  frozen (cycle)   patched       patched
+===========  ==============  ===============  ============  ===============
+workload     265             1305             12288         304964
+turnaround   265             1305             2304          90488
+stall        265             1305             5376          60130
+mislabel     265             1335             1536          17998
+symsof       265             1318             4608          51784
+corerst      265             1431             9774          191234
+apbrst       265             2467             3840          123361
+rstrand      251             1291             768           9171
+rstsweep     265             1448             15360         170408
+cfgchange    265             1431             9984          172632
+flush        265             1305             5888          64171
+prisof       265             1305             1536          17998
+===========  ==============  ===============  ============  ===============
--- a/tb/idm_tb.sv
+++ b/tb/idm_tb.sv
@@ -1403,7 +1403,7 @@
     logic err;
     core_configured();
     xfer_idle();
-    apb_expect(ADDR_ID, ID_VALUE);
+    id_check();
     apb_expect(ADDR_CFG, cfg_exp);
     apb_expect(ADDR_CMD, 32'h0);
     apb_access(1'b0, 12'h014, 32'h0, v, err, 1'b0);
@@ -1454,6 +1454,7 @@
     if (trk_pos != 0 || trk_in_frame) fail("a partial group is left at the symbol input");
     $display("run %s: %0d groups checked, %0d dropped by reset or flush, %0d LLR beats, %0d groups judged against two configurations, %0d cycles",
              test, groups_done, groups_dropped, beats_total, ambiguous_groups, cycle);
+    range_id_close();
     if (!failed) $display("BENCH PASS");
     $finish;
   endtask
@@ -1979,6 +1980,67 @@
   endtask
 
   // ==================================================================
+  // LLR range and ID checks, at the ports
+  // ==================================================================
+  // Both report with $error and let the run go on, so that a design that
+  // breaks both shows both in one run, and the run then fails at its end.
+  // The first $error ends a Verilator run unless its error limit is raised.
+  int          id_errors = 0;
+  longint      range_beats = 0;
+  longint      range_errors = 0;
+  longint      floor_llrs [4] = '{0, 0, 0, 0};
+
+  // Every LLR of every lane of every beat taken lies in -15 to 15. The
+  // beat is judged at the falling edge before its transfer, so this check
+  // reports ahead of the scoreboard, which sees the same beat at the next
+  // rising edge.
+  always @(negedge clk) begin : llr_range_monitor
+    logic [4:0] llr;
+    if (mon_on && llr_valid === 1'b1 && llr_ready === 1'b1) begin
+      range_beats++;
+      for (int k = 0; k < 4; k++)
+        for (int m = 0; m < 4; m++)
+          for (int j = 0; j < 8; j++) begin
+            llr = llr_data[160*k + 40*m + 5*j +: 5];
+            if (llr === 5'b10001) floor_llrs[k]++;
+            if (llr === 5'b10000) begin
+              range_errors++;
+              if (range_errors == 1)
+                $error("LLR range check: run %s cycle %0d: tag %0d pass %0d, lane %0d, symbol %0d of the beat, LLR %0d is -16",
+                       test, cycle + 1, llr_tag, llr_pass, k, m, j);
+            end
+          end
+    end
+  end
+
+  task automatic id_check();
+    logic [31:0] v;
+    apb_read(ADDR_ID, v);
+    if (v !== ID_VALUE) begin
+      id_errors++;
+      $error("ID check: run %s cycle %0d: ID reads 0x%08h, expected 0x%08h", test, cycle, v, ID_VALUE);
+    end
+  endtask
+
+  // The count at -15 shows whether the run reached negative saturation.
+  task automatic range_id_close();
+    int lanes;
+    longint total;
+    lanes = 0;
+    total = 0;
+    for (int k = 0; k < 4; k++) begin
+      if (floor_llrs[k] > 0) lanes++;
+      total += floor_llrs[k];
+    end
+    $display("LLR range check: %0d beats, %0d LLRs at -16, %0d lanes of 4 at -15 (LLRs at -15: lane 0 %0d, lane 1 %0d, lane 2 %0d, lane 3 %0d)",
+             range_beats, range_errors, lanes, floor_llrs[0], floor_llrs[1], floor_llrs[2], floor_llrs[3]);
+    $display("FIGURE llrs_at_minus15 %0d", total);
+    if (range_errors > 0 || id_errors > 0)
+      fail($sformatf("LLR range check %0s (%0d LLRs at -16), ID check %0s",
+                     range_errors > 0 ? "failed" : "passed", range_errors, id_errors > 0 ? "failed" : "passed"));
+  endtask
+
+  // ==================================================================
   // Main sequence
   // ==================================================================
   initial begin
--- a/tb/idm_tb_pkg.sv
+++ b/tb/idm_tb_pkg.sv
@@ -12,7 +12,7 @@
   localparam logic [11:0] ADDR_STATUS = 12'h00C;
   localparam logic [11:0] ADDR_XFER   = 12'h010;
 
-  localparam logic [31:0] ID_VALUE    = 32'h4944_4D01;
+  localparam logic [31:0] ID_VALUE    = 32'h4944_4D02;
   localparam logic [31:0] CFG_DEFAULT = 32'h0000_044C;
   localparam logic [31:0] CFG_FIELDS  = 32'h0000_0F7F;
 
