# ------------------------------------------------------------------
# tb3.patch : bench, a CFG write while a configuration transfer is in flight
# ------------------------------------------------------------------

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -95,6 +95,10 @@
                                one read may give 0x2 where the write ended before rst_n
                                fell or less than 3 clk cycles after; a group loaded
                                after the release uses the value written
+CFG write during a transfer    in run cfgchange, the access that follows a CFG write
+                               ending while the transfer of the write before is in flight
+                               reads XFER as 0x1, and a group loaded after it uses the
+                               value written
 readies after a core reset     in run corerst, sym_ready and pri_ready high within 42 clk
                                edges of each release of a core reset alone
 STATUS across a core reset     in run corerst, an error event taken 3 or more clk cycles
@@ -212,7 +216,11 @@
              5, 15 and 8, so that penalties saturate or vanish; then six groups at full
              rate (last prior 474 cycles after each pass, three groups in the loop), where a
              CFG write and later an APB reset alone reach the core during a prior stream,
-             and the streaming group keeps the values of its pass 1 (BM_SHIFT 15 against 4)
+             and the streaming group keeps the values of its pass 1 (BM_SHIFT 15 against 4);
+             last, a CFG write whose setup phase follows another CFG write at once, so that
+             it ends two pclk edges after it, while the first transfer's acknowledge is
+             still in its synchronizer: XFER read in the next access, and a group loaded
+             384 clk cycles later judged against the second value alone
 flush        priors of group 0 withheld, FLUSH during group 1's pass 2; a late stream for the
              released tag expects PRI_TAG_ERR, and the next group takes the released tag;
              then a decoder 1400 cycles late and a FLUSH by the rule of the specification
@@ -444,7 +452,47 @@
 Without the slice rules the bench passes all its runs in Verilator on
 each of the four mutated copies.
 
-5.4 Earlier attempts
+5.4 A fault outside the draw
+----------------------------
+
+The fault below is not in the sign-off command's draw. The last phase of
+``cfgchange`` catches it in both simulators, and every run passes on the
+design (run record R23, runs BN1 and BN2). The sign-off command's bench
+check fails on it too (run FN2).
+
+====================================  ==================  ===============================================
+Fault                                 Run, phase          First failure on the fault
+====================================  ==================  ===============================================
+``cfgpend``: the CFG pending flag     ``cfgchange``, the  BENCH FAIL run cfgchange cycle 13556: CFG write
+cleared unless a CFG write comes in   last phase: a CFG   during a transfer: XFER reads 0x00000000 in the
+the same cycle (``|`` replaced by     write during a      next access, expected 0x00000001
+``&``, rtl/idm_apb_regs.sv line 150)  transfer
+====================================  ==================  ===============================================
+
+A CFG write that ends while a configuration transfer is in flight sets
+the pending flag, which starts the next transfer, with the value
+written, once the first is acknowledged. With the fault the flag clears
+in the next cycle: the value never reaches the core, and XFER[0] reads 0
+while it is unsent. The phase's second write ends two pclk edges after
+the first, the edge at which the first transfer's acknowledge leaves its
+second synchronizer flop, so the write meets that transfer in flight at
+clk 0.714 ns and pclk 10 ns. With the XFER read taken out of the bench,
+in a copy outside it, the same phase still failed in both simulators, at
+cycle 14811, on the LLR data of the next group's pass 1 (configuration
+0x46c, the value written; run BN3). A copy of the RTL that reports every
+CFG or FLUSH write ending while a transfer is in flight found one such
+write in the twelve runs, that of this phase, and no FLUSH write (run
+BN4). The same fault on the FLUSH pending flag (``flush_pending``, the
+line after) is not caught: every run passes on it (run BN5).
+
+The fault is run on the present release's bench as follows::
+
+    make eco-src
+    mkdir -p build/eco/src/tools && cp tools/run_bench.sh build/eco/src/tools/
+    python3 build/eco/src/tb/mutants.py cfgpend build/mutants/cfgpend --bench
+    build/mutants/cfgpend/tools/run_bench.sh cfgchange
+
+5.5 Earlier attempts
 --------------------
 
 A second attempt wrote checkers at the pins of the symbol stores and the
--- a/tb/idm_tb.sv
+++ b/tb/idm_tb.sv
@@ -1853,6 +1853,49 @@
     change_in_stream(1'b0, cfg_word(15, 1, 3));
     change_in_stream(1'b1, cfg_word(4, 5, 12));
     wait_done(13);
+    // A CFG write that ends while the transfer of the one before is in
+    // flight, then a group that must use it
+    pri_delay = -1;
+    cfg_in_flight(cfg_word(6, 2, 11), cfg_word(12, 6, 4));
+  endtask
+
+  // The second write's setup phase follows the first write at once, so
+  // it ends two pclk edges after the first, while the acknowledge of the
+  // first transfer is still in its two synchronizer flops into pclk. The
+  // second value must wait: XFER[0] reads 1 in the access right after it,
+  // the value goes out once the first transfer is acknowledged, and a
+  // group loaded after the bench's window for a change of configuration
+  // uses it.
+  task automatic cfg_in_flight(input logic [31:0] first, input logic [31:0] second);
+    realtime     first_end;
+    logic [31:0] x;
+    int          g;
+    xfer_idle();
+    @(posedge pclk);
+    #2.0;
+    cfg_write(first, 1'b1);
+    first_end = $realtime;
+    #2.0;
+    cfg_write(second, 1'b1);
+    if ($realtime - first_end > 25.0)
+      fail($sformatf("bench: the second CFG write ended %.1f ns after the first", $realtime - first_end));
+    #2.0;
+    apb_read(ADDR_XFER, x, 1'b1);
+    if (x !== 32'h1)
+      fail($sformatf("CFG write during a transfer: XFER reads 0x%08h in the next access, expected 0x00000001", x));
+    xfer_idle();
+    apb_expect(ADDR_CFG, second);
+    // presented between edges, clear of the drivers' own process
+    repeat (CFG_WINDOW) @(posedge clk);
+    @(negedge clk);
+    g = src_group;
+    src_limit = src_group + 1;
+    src_kick();
+    wait_first(g, 1);
+    if (g_ncand[g] != 1 || g_cand[g][0] !== second)
+      fail($sformatf("bench: group %0d after a CFG write during a transfer not judged against %s alone",
+                     g, cfg_text(second)));
+    wait_done(groups_done + 1);
   endtask
 
   function automatic int groups_bound();
--- a/tb/mutants.py
+++ b/tb/mutants.py
@@ -2,7 +2,7 @@
 # ------------------------------------------------------------------
 # mutants.py : mutated RTL copies for survivor checks
 # ------------------------------------------------------------------
-"""Copy rtl/ to OUT/rtl and apply one mutant of the sign-off draw.
+"""Copy rtl/ to OUT/rtl and apply one mutant of the sign-off draw, or a fault outside it.
 
 The copy goes outside the RTL folder (normally under build/), and the
 original files are never written. With --bench, model/, sim/, tb/ and
@@ -91,6 +91,11 @@
         [("idm_trellis_fwd.sv",
           "assign write = write_pending & ~read;",
           "assign write = write_pending & ~1'b0;")]),
+    "cfgpend": (
+        "rtl/idm_apb_regs.sv:150 (151 once patched): '|' replaced by '&' in the logic of u_apb_regs.cfg_pending (outside the sign-off draw)",
+        [("idm_apb_regs.sv",
+          "cfg_pending <= cfg_pending | write_cfg;",
+          "cfg_pending <= cfg_pending & write_cfg;")]),
     "slice6": (
         "rtl/idm_corr.sv:152: reset_n stuck at 1 in 'block_valid <= 1'b0;', in the logic of u_corr.block_valid",
         [("idm_corr.sv",
