# ------------------------------------------------------------------
# tb2.patch : ECO 2 bench, transfers across a core reset
# ------------------------------------------------------------------

--- a/tb/idm_tb.sv
+++ b/tb/idm_tb.sv
@@ -7,7 +7,7 @@
   import idm_ref_pkg::*;
   import idm_tb_pkg::*;
 
-  localparam int  GMAX        = 72;
+  localparam int  GMAX        = 128;
   localparam int  NCAND       = 3;
   localparam int  HMAX        = 64;
   localparam int  QMAX        = 16;
@@ -1293,8 +1293,8 @@
     if (v !== exp) fail($sformatf("read 0x%08h from 0x%03h, expected 0x%08h", v, addr, exp));
   endtask
 
-  task automatic cfg_write(input logic [31:0] v);
-    apb_write(ADDR_CFG, v);
+  task automatic cfg_write(input logic [31:0] v, input bit now = 1'b0);
+    apb_write(ADDR_CFG, v, now);
     apb_cfg = v & CFG_FIELDS;
     hist_add(apb_cfg, apb_end);
   endtask
@@ -1980,6 +1980,319 @@
   endtask
 
   // ==================================================================
+  // Transfers across a core reset
+  // ==================================================================
+  localparam int XFER_READS     = 40;
+  localparam int XFER_SETTLED   = 3;
+  localparam int AFTER_FIRST    = 0;
+  localparam int AFTER_LAST     = 24;
+  localparam int INSIDE_FIRST   = -6;
+  localparam int INSIDE_TAKEN   = 3;
+  localparam int INSIDE_LAST    = 40;
+  localparam int INSIDE_LENGTH  = 600;
+  localparam int INSIDE_READS   = 8;
+  localparam int LEAD_FIRST     = 3;
+  localparam int LEAD_LAST      = 65;
+  localparam int STATUS_WAIT    = 20;
+  localparam int PASS1_BEATS    = 32;
+  localparam int READY_LIMIT    = 42;
+
+  int          xfer_case = 0;
+  int          xfer_trials [1:3] = '{0, 0, 0};
+
+  // clk edges from each core release to sym_ready and pri_ready both high,
+  // and apart for a core reset alone, with presetn high for 200 ns before
+  bit          ready_wait = 1'b0;
+  bit          ready_alone = 1'b0;
+  longint      ready_release = 0;
+  int          ready_count = 0;
+  int          ready_after_min = 0;
+  int          ready_after_max = 0;
+  int          ready_later_max = 0;
+
+  always @(posedge rst_n) begin
+    ready_wait = 1'b1;
+    ready_release = cycle;
+    ready_alone = presetn === 1'b1 && $realtime >= prst_rise_t + 200.0;
+  end
+
+  always @(negedge clk) begin
+    if (rst_n !== 1'b1) ready_wait = 1'b0;
+    else if (ready_wait && sym_ready === 1'b1 && pri_ready === 1'b1) begin
+      int after;
+      ready_wait = 1'b0;
+      after = int'(cycle - ready_release);
+      if (ready_count == 0 || after < ready_after_min) ready_after_min = after;
+      if (after > ready_after_max) ready_after_max = after;
+      if (ready_alone && after > ready_later_max) ready_later_max = after;
+      ready_count++;
+      if (verbose) $display("cycle %0d: sym_ready and pri_ready high %0d clk edges after the core reset ended",
+                            cycle, after);
+    end
+  end
+
+  function automatic string write_text(input bit flush);
+    return flush ? "FLUSH" : "CFG";
+  endfunction
+
+  // XFER access next to the one that has just ended
+  task automatic xfer_read_next(output logic [31:0] v);
+    #2.0;
+    apb_read(ADDR_XFER, v, 1'b1);
+  endtask
+
+  task automatic xfer_write(input bit flush, input logic [31:0] v);
+    if (flush) apb_write(ADDR_CMD, 32'h1, 1'b1);
+    else cfg_write(v, 1'b1);
+  endtask
+
+  // Pass 1 of the group loaded since the release, judged against the
+  // value written alone
+  task automatic xfer_group_uses(input logic [31:0] v, input string where);
+    int g;
+    g = src_limit - 1;
+    wait_first(g, 1);
+    if (g_ncand[g] != 1 || g_cand[g][0] !== v)
+      fail($sformatf("bench: group %0d after %s not judged against %s alone", g, where, cfg_text(v)));
+    repeat (PASS1_BEATS) @(posedge clk);
+  endtask
+
+  // ------------------------------------------------------------------
+  // Case 1: write just after a core reset of 8 clk cycles
+  // ------------------------------------------------------------------
+  // The reset is placed so that its release comes exactly offset clk
+  // edges before the pclk edge that ends the write, and XFER is read in
+  // the access right after the write.
+  task automatic xfer_after_release(input bit flush, input int offset, input logic [31:0] v);
+    realtime     write_end, lower;
+    longint      released;
+    logic [31:0] x;
+    bit          cleared;
+    int          settled;
+    string       what, reads;
+    what = $sformatf("case 1, %s write %0d clk cycles after the core reset ended", write_text(flush), offset);
+    @(posedge pclk);
+    write_end = $realtime + 30.0;
+    lower = write_end - (offset + 9) * period_ns;
+    fork
+      begin
+        @(posedge clk);
+        while ($realtime + period_ns <= lower) @(posedge clk);
+        core_reset_start();
+        #(8.0 * period_ns);
+        core_reset_end();
+        released = cycle;
+        if (!flush) begin
+          src_limit = src_group + 1;
+          src_kick();
+        end
+      end
+      begin
+        @(posedge pclk);
+        #2.0;
+        xfer_write(flush, v);
+      end
+    join
+    if (apb_end - released != offset)
+      fail($sformatf("bench: %s ended %0d clk cycles after the release", what, apb_end - released));
+
+    // bit 0 set at once, and clear for good once it has cleared
+    cleared = 1'b0;
+    settled = 0;
+    reads = "";
+    for (int i = 1; i <= XFER_READS && settled < XFER_SETTLED; i++) begin
+      xfer_read_next(x);
+      reads = {reads, $sformatf(" 0x%0h", x)};
+      if (x[31:2] !== '0)
+        fail($sformatf("%s: XFER read %0d gives 0x%08h", what, i, x));
+      if (i == 1 && x[0] !== 1'b1)
+        fail($sformatf("%s: XFER read %0d gives 0x%08h, bit 0 clear before the transfer was taken", what, i, x));
+      if (cleared && x[0] !== 1'b0)
+        fail($sformatf("%s: XFER read %0d gives 0x%08h, bit 0 set again after it had cleared", what, i, x));
+      if (x[0] === 1'b0) cleared = 1'b1;
+      if (x[1:0] === 2'b00) settled++;
+    end
+    if (settled < XFER_SETTLED)
+      fail($sformatf("%s: XFER still reads 0x%08h after %0d reads", what, x, XFER_READS));
+    if (verbose) $display("cycle %0d: %s: XFER reads%0s", cycle, what, reads);
+    if (!flush) xfer_group_uses(v, what);
+    xfer_trials[1]++;
+  endtask
+
+  // ------------------------------------------------------------------
+  // Case 2: write inside a long core reset
+  // ------------------------------------------------------------------
+  task automatic xfer_inside_reset(input bit flush, input int offset, input logic [31:0] v);
+    realtime     write_end, lower, fall;
+    longint      fell;
+    logic [31:0] x, last_read;
+    int          taken_reads;
+    string       what, reads;
+    what = $sformatf("case 2, %s write ending %0d clk cycles from the core reset's start", write_text(flush), offset);
+    @(posedge pclk);
+    write_end = $realtime + 40.0;
+    lower = write_end - (offset + 1) * period_ns;
+    fork
+      begin
+        @(posedge clk);
+        while ($realtime + period_ns <= lower) @(posedge clk);
+        core_reset_start();
+        fell = cycle;
+        fall = $realtime;
+      end
+      begin
+        @(posedge pclk);
+        @(posedge pclk);
+        #2.0;
+        xfer_write(flush, v);
+      end
+    join
+    if (apb_end - fell != offset)
+      fail($sformatf("bench: %s ended %0d clk cycles after the fall", what, apb_end - fell));
+
+    // The write waits for the release, so bit 0 stays set. Bit 1 may lag
+    // the fall by the reset synchronizer, the core's request register and
+    // the request's two flops into pclk, 3 clk and 3 pclk periods in all.
+    // A transfer that the core takes before its synchronized reset acts
+    // may leave one read of 0x2 before the core's request starts the next.
+    reads = "";
+    taken_reads = 0;
+    for (int i = 1; i <= INSIDE_READS; i++) begin
+      bit requested;
+      xfer_read_next(x);
+      reads = {reads, $sformatf(" 0x%0h", x)};
+      requested = $realtime - fall >= 3.0 * period_ns + 30.0;
+      if (x === 32'h2 && offset < INSIDE_TAKEN && taken_reads == 0 && last_read !== 32'h3) begin
+        taken_reads++;
+      end else if (x !== 32'h3 && (requested || x !== 32'h1)) begin
+        fail({$sformatf("%s: XFER read %0d gives 0x%08h, expected 0x00000003", what, i, x),
+              requested ? "" : " or 0x00000001"});
+      end
+      last_read = x;
+    end
+    if (verbose) $display("cycle %0d: %s: XFER reads%0s", cycle, what, reads);
+    if (rst_n !== 1'b0 || $realtime - fall > (INSIDE_LENGTH - 8) * period_ns)
+      fail($sformatf("bench: %s: XFER reads not inside the reset", what));
+    #(INSIDE_LENGTH * period_ns - ($realtime - fall));
+    core_reset_end();
+    if (!flush) begin
+      src_limit = src_group + 1;
+      src_kick();
+    end
+    core_configured();
+    xfer_idle();
+    if (!flush) xfer_group_uses(v, what);
+    xfer_trials[2]++;
+  endtask
+
+  // ------------------------------------------------------------------
+  // Case 3: error event shortly before a core reset
+  // ------------------------------------------------------------------
+  // rst_n falls 0.31 clk periods after the lead-th clk edge that follows
+  // the edge taking the error beat.
+  task automatic xfer_event_before_reset(input bit prior, input int lead);
+    int          flag;
+    longint      taken;
+    logic [31:0] v;
+    string       what;
+    flag = prior ? ST_PRI_SOF : ST_SYM_SOF;
+    what = $sformatf("case 3, %s %0d clk cycles before the core reset",
+                     prior ? "PRI_SOF_ERR" : "SYM_SOF_ERR", lead);
+    if (status_exp != '0) fail($sformatf("bench: %s: STATUS expected 0x%02h before the event", what, status_exp));
+    if (prior) begin
+      sq_push(S_STRAY, 0, 1, 0, 1, cycle, 1'b0);
+    end else begin
+      // presented between edges, clear of the drivers' own process
+      @(negedge clk);
+      inj_stray[src_group][src_fpos] = 1'b1;
+      src_kick();
+      src_on = 1'b0;
+    end
+    for (int i = 0; !status_exp[flag]; i++) begin
+      if (i == 100) fail($sformatf("bench: %s: error beat not taken", what));
+      @(negedge clk);
+    end
+    taken = cycle;
+    inj_stray[src_group][src_fpos] = 1'b0;
+    repeat (lead - 1) @(negedge clk);
+    core_reset_start();
+    if (cycle - taken != lead)
+      fail($sformatf("bench: %s: reset started %0d clk cycles after the event", what, cycle - taken));
+    #(8.0 * period_ns);
+    core_reset_end();
+
+    repeat (STATUS_WAIT) @(posedge pclk);
+    #2.0;
+    apb_read(ADDR_STATUS, v, 1'b1);
+    if (v !== {27'd0, status_exp})
+      fail($sformatf("%s: STATUS reads 0x%02h, expected 0x%02h (bits: 0 SYM_SOF 1 PRI_TAG 2 PRI_SOF)",
+                     what, v, status_exp));
+    apb_write(ADDR_STATUS, {27'd0, status_exp});
+    status_exp = '0;
+    core_configured();
+    xfer_trials[3]++;
+  endtask
+
+  // Both resets, as at the start of a run, so that the sweeps start from
+  // two transfers since the APB reset
+  task automatic xfer_restart();
+    both_resets(1'b1);
+    after_reset(CFG_DEFAULT);
+    apb_expect(ADDR_STATUS, 32'h0);
+  endtask
+
+  task automatic run_xferrst();
+    logic [31:0] v;
+    void'($value$plusargs("xfercase=%d", xfer_case));
+    pri_delay = -1;
+
+    // The start leaves two transfers since the APB reset, its defaults and
+    // the core's request, so one write sets the request toggle to one. No
+    // other write comes between trials, each of which adds two.
+    cfg_write(cfg_word(9, 3, 7));
+    xfer_idle();
+
+    if (xfer_case == 0 || xfer_case == 1)
+      for (int offset = AFTER_FIRST; offset <= AFTER_LAST; offset++) begin
+        v = cfg_word(4 + offset % 9, (offset % 2 == 1) ? 2 : 5, 1 + offset % 15);
+        xfer_after_release(1'b0, offset, v);
+        xfer_after_release(1'b1, offset, v);
+      end
+
+    if (xfer_case == 0 || xfer_case == 2)
+      for (int offset = INSIDE_FIRST; offset <= INSIDE_LAST; offset++) begin
+        v = cfg_word(3 + offset % 12, 1 + offset % 6, 15 - offset % 13);
+        xfer_inside_reset(1'b0, offset, v);
+        xfer_inside_reset(1'b1, offset, v);
+      end
+
+    if (xfer_case == 0 || xfer_case == 3)
+      for (int lead = LEAD_FIRST; lead <= LEAD_LAST; lead++) begin
+        xfer_event_before_reset(1'b0, lead);
+        xfer_event_before_reset(1'b1, lead);
+      end
+
+    // one whole group on the last value written
+    v = cfg_word(7, 4, 11);
+    cfg_write(v);
+    xfer_idle();
+    src_limit = src_group + 1;
+    src_on = 1'b1;
+    wait_done(groups_done + 1);
+    if (g_ncand[src_group - 1] != 1 || g_cand[src_group - 1][0] !== v)
+      fail("bench: last group not judged against the last value written");
+    $display("core releases: %0d, sym_ready and pri_ready high %0d to %0d clk edges after each, %0d at most after a core reset alone",
+             ready_count, ready_after_min, ready_after_max, ready_later_max);
+    for (int c = 1; c <= 3; c++)
+      $display("FIGURE xferrst_case%0d_trials %0d", c, xfer_trials[c]);
+    $display("FIGURE xferrst_ready_after_release_max %0d", ready_after_max);
+    $display("FIGURE xferrst_ready_after_core_reset_max %0d", ready_later_max);
+    if (ready_later_max > READY_LIMIT)
+      fail($sformatf("sym_ready and pri_ready high %0d clk edges after a core reset alone, more than %0d",
+                     ready_later_max, READY_LIMIT));
+  endtask
+
+  // ==================================================================
   // LLR range and ID checks, at the ports
   // ==================================================================
   // Both report with $error and let the run go on, so that a design that
@@ -2088,7 +2401,7 @@
     case (test)
       "workload":  max_cycles = 22000;
       "rstsweep":  max_cycles = 90000;
-      "corerst":   max_cycles = 45000;
+      "corerst":   max_cycles = 300000;
       "apbrst":    max_cycles = 14000;
       "stall":     max_cycles = 20000;
       "cfgchange": max_cycles = 18000;
@@ -2119,7 +2432,11 @@
       "stall":      run_stall();
       "mislabel":   run_mislabel();
       "symsof":     run_symsof();
-      "corerst":    run_corerst();
+      "corerst":    begin
+                      run_corerst();
+                      xfer_restart();
+                      run_xferrst();
+                    end
       "apbrst":     run_apbrst();
       "rstrand":    run_rstrand();
       "rstsweep":   run_rstsweep();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -85,6 +85,21 @@
 STATUS                         read at the end of the run, equal to the events the bench
                                caused (mirrored from the frame and stream rules), then
                                cleared and read back as zero
+XFER after a core reset        in run corerst, the access that follows a CFG or FLUSH
+                               write ending 0 to 24 clk cycles after a core reset reads
+                               XFER[0] as 1, and XFER[0] stays 0 once it has read 0
+                               until the next write
+XFER inside a core reset       in run corerst, XFER reads 0x3 in each access after a
+                               write made during a core reset, up to the release; XFER[1]
+                               may lag the reset's start by 3 clk and 3 pclk periods, and
+                               one read may give 0x2 where the write ended before rst_n
+                               fell or less than 3 clk cycles after; a group loaded
+                               after the release uses the value written
+readies after a core reset     in run corerst, sym_ready and pri_ready high within 42 clk
+                               edges of each release of a core reset alone
+STATUS across a core reset     in run corerst, an error event taken 3 or more clk cycles
+                               before a core reset is set in STATUS 20 pclk cycles after
+                               the release
 ID                             ID reads 0x4944_4D02 at start (section 6)
 APB                            CFG, CMD and unmapped addresses at start; no wait state
                                outside an APB reset
@@ -164,10 +179,25 @@
              symbol beat and a CFG read in the first cycle after it; the second follows the
              first with no write between and the third follows one more write, so the resets
              meet both phases of the transfer handshake; later groups must use the CFG held
-             before, without a new write; then 16 core resets during pass 1 of a group on
-             tag 1, 65 to 80 clk cycles after its first beat and one cycle later each time,
-             with the decoder at minimum latency and llr_ready high, so that lane 1 meets
-             every beat number modulo 16 as a reset arrives; last, one whole group
+             before, without a new write; then 16 core resets during pass 1 of a group on tag
+             1, 65 to 80 clk cycles after its first beat and one cycle later each time, with
+             the decoder at minimum latency and llr_ready high, so that lane 1 meets every
+             beat number modulo 16 as a reset arrives; then one whole group, and after both
+             resets, as at a run's start, the sweeps of transfers across a core reset, each
+             trial with a reset of its own. Case 1: a CFG and a FLUSH write ending 0 to 24
+             clk cycles after a reset of 8 cycles, XFER read from the next access until idle,
+             and pass 1 of a group loaded from the release checked against each CFG value.
+             Case 2: a CFG and a FLUSH write ending from 6 clk cycles before to 40 after the
+             start of a reset of 600 cycles, then 8 XFER reads inside it, and after each CFG
+             trial pass 1 of a group loaded from the release checked against the value
+             written. Case 3: a stray symbol beat and a stray prior beat 3 to 65 clk cycles
+             before a reset of 8 cycles, STATUS read 20 pclk cycles after the release and
+             cleared. One write before case 1 sets the request toggle to one, and no other
+             write comes between trials, each of which adds two transfers (the core's request
+             and its write). Prints the trials of each case,
+             ``xferrst_ready_after_release_max`` (clk edges from a release to both readies
+             high) and ``xferrst_ready_after_core_reset_max`` (the same over the releases of
+             a core reset alone); last, one whole group
 apbrst       two APB resets of 4 pclk cycles during traffic, one with an access waiting
              through it, one with an access in the first cycle after it; groups then use
              the defaults; last, a short APB reset and two CFG writes, so that the core
@@ -195,7 +225,9 @@
 
 ``+verbose`` prints the start and end of every pass, the resets and the
 ready outputs after a core reset. In the ``rstsweep`` run, ``+points=N``
-limits the sweep to its first N offsets.
+limits the sweep to its first N offsets. In the ``corerst`` run,
+``+xfercase=N`` runs case N (1 to 3) of the sweeps alone before the last
+group, and ``+verbose`` also prints the XFER reads of cases 1 and 2.
 
 4 Running
 =========
@@ -204,24 +236,31 @@
 with both simulators, the slice rules included, and judges each run.
 Registers start with random values in one simulator and unknown in the
 other (``-z`` starts them at zero), so no output is judged before a reset
-has acted. The runs take about 15 s together in each simulator.
+has acted. The runs take about 30 s together in each simulator. The
+bench of the present release is the build's patched copy
+(``make eco-src`` writes it to ``build/eco/src``): copy the script into
+its ``tools`` folder and run it there.
 
 5 Mutants
 =========
 
 The sign-off command's mutant check draws 30 mutants over all modules and
-20 more in control logic. On the present RTL they are numbered 0 to 30 and
-90 to 109, where a mutant set aside by rule is replaced by the next number.
-The numbers move when the RTL changes: the forward-write mutant was 105 on
-the RTL of commit ea58ab0 and is 106 since. Number 105 is now the backward
-recursion's read stuck at 1 toward its first pipeline flag (valid0), which
-the bench catches.
+20 more in control logic, numbered 0 to 30 and 90 to 109, where a mutant
+set aside by rule is replaced by the next number. The numbers move when
+the RTL changes. The names of this section keep the numbers of release
+1.3's RTL: the backward burst-read mutant ``top103`` and the
+forward-write mutant ``top106`` (105 on the RTL of commit ea58ab0) are
+drawn as 102 and 105 on the RTL of release 1.4, where ECO 2 changed the
+APB registers.
 
 Run MUT2 (runs/signoff_mutants_mut2.txt), the sign-off command's bench,
 coverage and mutant checks at commit 57a360d, gave the scores below, the
 same as release run REL14 (runs/signoff_top.txt, runs/signoff_slice.txt).
-The slice rules of section 2.1 catch all four survivors, but the sign-off
-command does not run them, so its figures are unchanged.
+Release run REL16 on the RTL of release 1.4, with the sweeps of the run
+``corerst``,
+gave the same scores with the same survivors (14, 102 and 105 at the
+top). The slice rules of section 2.1 catch all four survivors, but the
+sign-off command does not run them, so its figures are unchanged.
 
 =========  =======================  ===============  ==================
 Level      All modules              Control logic    Survivors
@@ -527,7 +566,7 @@
 stall        265             1305             5376          60130
 mislabel     265             1335             1536          17998
 symsof       265             1318             4608          51784
-corerst      265             1431             9774          191234
+corerst      265             1431             15946         318693
 apbrst       265             2467             3840          123361
 rstrand      251             1291             768           9171
 rstsweep     265             1448             15360         170408
