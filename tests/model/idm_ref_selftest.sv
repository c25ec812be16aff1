// ------------------------------------------------------------------
// idm_ref_selftest.sv : hand-computed checks of the reference model
// ------------------------------------------------------------------

// check() sign- or zero-extends every value to 64 bits on purpose
/* verilator lint_off WIDTHEXPAND */

module idm_ref_selftest;

  import idm_ref_pkg::*;

  int checks = 0;
  int errors = 0;

  localparam idm_cfg_t DEFAULT_CFG = '{prior_gain: 4'd4, llr_shift: 3'd4, bm_shift: 4'd12};

  // level index 0 to 3 stands for +3, +1, -1, -3 (Gray bits 00, 01, 11, 10)
  localparam int LEVEL [4] = '{3, 1, -1, -3};
  localparam int BIT0  [4] = '{0, 0, 1, 1};
  localparam int BIT1  [4] = '{0, 1, 1, 0};

  // LLRs of y = 32 * level at G 4, S 4, alike with zero priors and with
  // priors of +7 (bit 0) and -8 (bit 1) that match the bits
  localparam int LEVEL_E0 [4] = '{15, 4, -4, -16};
  localparam int LEVEL_E1 [4] = '{ 4, -4, -4,  4};

  function automatic void check(input string name,
                                input logic signed [63:0] got,
                                input logic signed [63:0] expected);
    checks++;
    if (got !== expected) begin
      errors++;
      $display("MISMATCH %s: got %0d, expected %0d", name, got, expected);
    end
  endfunction

  function automatic logic [3:0] true_prior(input int bit_value);
    return (bit_value == 0) ? 4'sd7 : -4'sd8;
  endfunction

  function automatic logic [7:0] sample(input int level);
    return 8'(32 * level);
  endfunction

  // test frame: X takes level n mod 4 on I and n / 4 mod 4 on Q, Y takes
  // n / 16 mod 4 on I and n / 2 mod 4 on Q
  function automatic void level_indices(input int n, output int index [4]);
    index[0] = n % 4;
    index[1] = (n / 4) % 4;
    index[2] = (n / 16) % 4;
    index[3] = (n / 2) % 4;
  endfunction

  // loops rather than nested default patterns, which simulators read differently
  function automatic void fill_pen(input logic [5:0] value, output logic [5:0] pen [16][16]);
    for (int b = 0; b < 16; b++)
      for (int k = 0; k < 16; k++) pen[b][k] = value;
  endfunction

  // ----------------------------------------------------------------
  // Soft symbols
  // ----------------------------------------------------------------

  task automatic test_soft();
    check("soft(7,7)",   ref_soft( 4'sd7,  4'sd7),  12);
    check("soft(-8,7)",  ref_soft(-4'sd8,  4'sd7), -12);
    check("soft(7,-8)",  ref_soft( 4'sd7, -4'sd8),   4);
    check("soft(-8,-8)", ref_soft(-4'sd8, -4'sd8),  -4);
    check("soft(0,7)",   ref_soft( 4'sd0,  4'sd7),   0);
    check("soft(0,-8)",  ref_soft( 4'sd0, -4'sd8),   0);
    check("soft(1,-8)",  ref_soft( 4'sd1, -4'sd8),   1);
    check("soft(-1,-8)", ref_soft(-4'sd1, -4'sd8),  -1);
    check("soft(5,-1)",  ref_soft( 4'sd5, -4'sd1),   6);
    check("soft(-5,-1)", ref_soft(-4'sd5, -4'sd1),  -7);
    check("soft(-2,-3)", ref_soft(-4'sd2, -4'sd3),  -3);
    check("soft(-7,0)",  ref_soft(-4'sd7,  4'sd0),  -8);
    check("soft(3,0)",   ref_soft( 4'sd3,  4'sd0),   5);
  endtask

  // ----------------------------------------------------------------
  // Branch metrics
  // ----------------------------------------------------------------

  task automatic test_branch_metrics();
    logic [5:0] pen [16];
    int expected [16];

    // C = 4096, shift 12: pen = 64 - cos64
    ref_branch_metrics(16'sd4096, 16'sd0, 4'd12, pen);
    expected = '{0, 5, 19, 40, 63, 63, 63, 63, 63, 63, 63, 63, 63, 40, 19, 5};
    for (int k = 0; k < 16; k++) check($sformatf("bm real k%0d", k), pen[k], expected[k]);

    // C = 1 + j, shift 0: best state 2
    ref_branch_metrics(16'sd1, 16'sd1, 4'd0, pen);
    expected = '{26, 7, 0, 7, 26, 55, 63, 63, 63, 63, 63, 63, 63, 63, 63, 55};
    for (int k = 0; k < 16; k++) check($sformatf("bm diagonal k%0d", k), pen[k], expected[k]);

    // C = 10240 j, shift 12: 2.5 (64 - sin64), floored
    ref_branch_metrics(16'sd0, 16'sd10240, 4'd12, pen);
    expected = '{63, 63, 47, 12, 0, 12, 47, 63, 63, 63, 63, 63, 63, 63, 63, 63};
    for (int k = 0; k < 16; k++) check($sformatf("bm imaginary k%0d", k), pen[k], expected[k]);

    // C = -100, shift 4: best state 8, 500 >> 4 floors to 31
    ref_branch_metrics(-16'sd100, 16'sd0, 4'd4, pen);
    check("bm negative k8", pen[8], 0);
    check("bm negative k7", pen[7], 31);
    check("bm negative k9", pen[9], 31);
    check("bm negative k6", pen[6], 63);
  endtask

  // ----------------------------------------------------------------
  // Normalization and trellis
  // ----------------------------------------------------------------

  task automatic test_normalize();
    logic [6:0] value [16];
    logic [5:0] metric [16];

    // all in 32 to 63 after the limit: bit 5 cleared
    value = '{32, 40, 63, 64, 126, 33, 50, 32, 32, 32, 32, 32, 32, 32, 32, 45};
    ref_normalize(value, metric);
    check("norm high k0",  metric[0],  0);
    check("norm high k1",  metric[1],  8);
    check("norm high k2",  metric[2],  31);
    check("norm high k3",  metric[3],  31);
    check("norm high k4",  metric[4],  31);
    check("norm high k15", metric[15], 13);

    // one value below 32: only the limit
    value = '{100, 31, 50, 63, 64, 32, 32, 32, 32, 32, 32, 32, 32, 32, 32, 32};
    ref_normalize(value, metric);
    check("norm mixed k0", metric[0], 63);
    check("norm mixed k1", metric[1], 31);
    check("norm mixed k2", metric[2], 50);
    check("norm mixed k4", metric[4], 63);
    check("norm mixed k5", metric[5], 32);
  endtask

  task automatic test_trellis();
    logic [5:0] pen [16][16];
    logic [5:0] fwd [16][16];
    logic [5:0] bwd [16][16];
    int cycle [8];

    // uniform penalty 20: metrics cycle with period 8, every state ties
    cycle = '{20, 8, 28, 16, 4, 24, 12, 0};
    fill_pen(6'd20, pen);
    ref_trellis(pen, fwd, bwd);
    for (int b = 0; b < 16; b++) begin
      check($sformatf("uniform fwd b%0d", b), fwd[b][5], cycle[b % 8]);
      check($sformatf("uniform bwd b%0d", b), bwd[b][9],
            (b == 15) ? 0 : cycle[(14 - b) % 8]);
      check($sformatf("uniform phase b%0d", b), ref_decide(fwd[b], bwd[b]), 0);
    end

    // states 3 and 5 tie in every block: the lower wins
    fill_pen(6'd63, pen);
    for (int b = 0; b < 16; b++) begin
      pen[b][3] = 6'd0;
      pen[b][5] = 6'd0;
    end
    ref_trellis(pen, fwd, bwd);
    for (int b = 0; b < 16; b++)
      check($sformatf("tie phase b%0d", b), ref_decide(fwd[b], bwd[b]), 3);

    // block 8 alone prefers state 8, out of the trellis's reach, so its
    // states 1 and 15 tie at a sum of 10 and state 1 is taken
    fill_pen(6'd63, pen);
    for (int b = 0; b < 16; b++) begin
      pen[b][0]  = 6'd0;
      pen[b][1]  = 6'd10;
      pen[b][15] = 6'd10;
    end
    pen[8][0] = 6'd30;
    pen[8][8] = 6'd0;
    ref_trellis(pen, fwd, bwd);
    check("outlier fwd b8 k0", fwd[8][0], 30);
    check("outlier bwd b8 k0", bwd[8][0], 0);
    check("outlier fwd b8 k1", fwd[8][1], 10);
    check("outlier bwd b8 k1", bwd[8][1], 0);
    check("outlier fwd b8 k8", fwd[8][8], 63);
    check("outlier bwd b8 k8", bwd[8][8], 63);
    check("outlier fwd b9 k0", fwd[9][0], 10);
    check("outlier bwd b7 k0", bwd[7][0], 10);
    for (int b = 0; b < 16; b++)
      check($sformatf("outlier phase b%0d", b), ref_decide(fwd[b], bwd[b]), (b == 8) ? 1 : 0);
  endtask

  // ----------------------------------------------------------------
  // Rotation
  // ----------------------------------------------------------------

  task automatic test_rotate();
    logic [31:0] symbol;

    symbol = {8'sd17, -8'sd128, 8'sd127, -8'sd5};
    check("rotate phase 0", ref_rotate(symbol, 4'd0, 4'd0), symbol);

    // (I, Q) to (Q, -I) at phase 4, and -(-128) saturates
    check("rotate phase 4 X", ref_rotate({16'h0000, -8'sd20, 8'sd10}, 4'd4, 4'd0),
          {16'h0000, -8'sd10, -8'sd20});
    check("rotate phase 4 sat", ref_rotate({16'h0000, 8'sd5, -8'sd128}, 4'd4, 4'd0),
          {16'h0000, 8'sd127, 8'sd5});

    // (I, Q) to (-I, -Q) at phase 8 and (-Q, I) at phase 12, on Y
    check("rotate phase 8 Y", ref_rotate({-8'sd40, 8'sd30, 8'sd1, 8'sd2}, 4'd0, 4'd8),
          {8'sd40, -8'sd30, 8'sd1, 8'sd2});
    check("rotate phase 12 Y", ref_rotate({-8'sd40, 8'sd30, 8'sd1, 8'sd2}, 4'd0, 4'd12),
          {8'sd30, 8'sd40, 8'sd1, 8'sd2});

    // phase 2: 64 * 91 / 128 = 45.5 floors to 45 and -46
    check("rotate phase 2 floor", ref_rotate({16'h0000, 8'sd0, 8'sd64}, 4'd2, 4'd0),
          {16'h0000, -8'sd46, 8'sd45});
    check("rotate phase 2 sat", ref_rotate({16'h0000, 8'sd127, 8'sd127}, 4'd2, 4'd0),
          {16'h0000, 8'sd0, 8'sd127});

    // both polarizations at once
    check("rotate X4 Y12", ref_rotate({8'sd4, 8'sd3, 8'sd2, 8'sd1}, 4'd4, 4'd12),
          {8'sd3, -8'sd4, -8'sd1, 8'sd2});
  endtask

  // ----------------------------------------------------------------
  // Demapper
  // ----------------------------------------------------------------

  task automatic check_demap(input string name, input logic [9:0] got,
                             input int e0, input int e1);
    check({name, " E0"}, $signed(got[4:0]), e0);
    check({name, " E1"}, $signed(got[9:5]), e1);
  endtask

  task automatic test_demap();
    idm_cfg_t cfg;

    check_demap("y +96",        ref_demap_dim( 8'sd96,  4'sd0,  4'sd0, DEFAULT_CFG), 15,   4);
    check_demap("y -96",        ref_demap_dim(-8'sd96,  4'sd0,  4'sd0, DEFAULT_CFG), -16,  4);
    check_demap("y +32",        ref_demap_dim( 8'sd32,  4'sd0,  4'sd0, DEFAULT_CFG),  4,  -4);
    check_demap("y 0",          ref_demap_dim( 8'sd0,   4'sd0,  4'sd0, DEFAULT_CFG),  0,  -8);
    check_demap("y -1 floor",   ref_demap_dim(-8'sd1,   4'sd0,  4'sd0, DEFAULT_CFG), -1,  -8);
    check_demap("y +32 priors", ref_demap_dim( 8'sd32,  4'sd3, -4'sd2, DEFAULT_CFG),  4,  -4);
    check_demap("y +96 true",   ref_demap_dim( 8'sd96,  4'sd7,  4'sd7, DEFAULT_CFG), 15,   4);
    check_demap("y -96 true",   ref_demap_dim(-8'sd96, -4'sd8,  4'sd7, DEFAULT_CFG), -16,  4);

    cfg = DEFAULT_CFG;
    cfg.llr_shift = 3'd5;
    check_demap("y +96 S5",     ref_demap_dim( 8'sd96,  4'sd0,  4'sd0, cfg),  8,   2);

    cfg = '{prior_gain: 4'd15, llr_shift: 3'd0, bm_shift: 4'd12};
    check_demap("y +127 sat",   ref_demap_dim( 8'sd127, 4'sd7,  4'sd7, cfg), 15,  15);

    cfg = '{prior_gain: 4'd0, llr_shift: 3'd0, bm_shift: 4'd12};
    check_demap("y -128 sat",   ref_demap_dim(-8'sd128, 4'sd5, -4'sd3, cfg), -16, 15);
  endtask

  // ----------------------------------------------------------------
  // Frames
  // ----------------------------------------------------------------

  task automatic test_frames();
    sym_frame_t aligned, turned;
    pri_frame_t truth, no_priors;
    llr_frame_t llr;
    phase_set_t ph;
    logic signed [15:0] c_re [16][2];
    logic signed [15:0] c_im [16][2];
    int index [4];
    int e0, e1, expected_index;

    for (int n = 0; n < 1024; n++) begin
      level_indices(n, index);
      for (int d = 0; d < 4; d++) begin
        aligned[n][8*d +: 8]  = sample(LEVEL[index[d]]);
        truth[n][8*d   +: 4]  = true_prior(BIT0[index[d]]);
        truth[n][8*d+4 +: 4]  = true_prior(BIT1[index[d]]);
      end

      // X turned by +90 degrees, Y by -90 degrees
      turned[n] = {sample(-LEVEL[index[2]]), sample(LEVEL[index[3]]),
                   sample(LEVEL[index[0]]),  sample(-LEVEL[index[1]])};
    end
    no_priors = '{default: '0};

    // priors equal to the bits: C = 128 |a|^2 summed, shifted by 3
    ref_correlate(aligned, truth, c_re, c_im);
    for (int b = 0; b < 16; b++)
      for (int p = 0; p < 2; p++) begin
        check($sformatf("corr aligned re b%0d p%0d", b, p), c_re[b][p], 10240);
        check($sformatf("corr aligned im b%0d p%0d", b, p), c_im[b][p], 0);
      end

    ref_correlate(turned, truth, c_re, c_im);
    for (int b = 0; b < 16; b++) begin
      check($sformatf("corr turned re b%0d X", b), c_re[b][0], 0);
      check($sformatf("corr turned im b%0d X", b), c_im[b][0], 10240);
      check($sformatf("corr turned re b%0d Y", b), c_re[b][1], 0);
      check($sformatf("corr turned im b%0d Y", b), c_im[b][1], -10240);
    end

    ref_correlate(turned, no_priors, c_re, c_im);
    check("corr no priors re", c_re[5][1], 0);
    check("corr no priors im", c_im[5][1], 0);

    // phases
    ref_phases(aligned, truth, DEFAULT_CFG, ph);
    for (int b = 0; b < 16; b++) begin
      check($sformatf("phase aligned b%0d X", b), ph[b][0], 0);
      check($sformatf("phase aligned b%0d Y", b), ph[b][1], 0);
    end

    ref_phases(turned, truth, DEFAULT_CFG, ph);
    for (int b = 0; b < 16; b++) begin
      check($sformatf("phase turned b%0d X", b), ph[b][0], 4);
      check($sformatf("phase turned b%0d Y", b), ph[b][1], 12);
    end

    ref_phases(turned, no_priors, DEFAULT_CFG, ph);
    check("phase no priors b0 X", ph[0][0], 0);
    check("phase no priors b15 Y", ph[15][1], 0);

    // pass 1 demaps the turned frame as received, without priors
    ref_pass(turned, truth, 1, DEFAULT_CFG, llr);
    for (int n = 0; n < 1024; n++) begin
      level_indices(n, index);
      for (int d = 0; d < 4; d++) begin
        case (d)
          0:       expected_index = 3 - index[1];
          1:       expected_index = index[0];
          2:       expected_index = index[3];
          default: expected_index = 3 - index[2];
        endcase
        e0 = $signed(llr[n][10*d   +: 5]);
        e1 = $signed(llr[n][10*d+5 +: 5]);
        check($sformatf("pass 1 n%0d d%0d E0", n, d), e0, LEVEL_E0[expected_index]);
        check($sformatf("pass 1 n%0d d%0d E1", n, d), e1, LEVEL_E1[expected_index]);
      end
    end

    // passes 2 and 3 rotate back and demap with the true priors
    for (int pass = 2; pass <= 3; pass++) begin
      ref_pass(turned, truth, pass, DEFAULT_CFG, llr);
      for (int n = 0; n < 1024; n++) begin
        level_indices(n, index);
        for (int d = 0; d < 4; d++) begin
          e0 = $signed(llr[n][10*d   +: 5]);
          e1 = $signed(llr[n][10*d+5 +: 5]);
          check($sformatf("pass %0d n%0d d%0d E0", pass, n, d), e0, LEVEL_E0[index[d]]);
          check($sformatf("pass %0d n%0d d%0d E1", pass, n, d), e1, LEVEL_E1[index[d]]);
        end
      end
    end

    // demap of a given phase set, with LLR j of symbol n at [5j+4:5j]
    for (int b = 0; b < 16; b++) begin
      ph[b][0] = 4'd0;
      ph[b][1] = 4'd0;
    end
    ph[3][0] = 4'd4;
    ph[3][1] = 4'd12;
    ref_demap_frame(turned, no_priors, ph, DEFAULT_CFG, llr);
    check("frame n192 LLR0", $signed(llr[192][4:0]),   LEVEL_E0[0]);
    check("frame n192 LLR1", $signed(llr[192][9:5]),   LEVEL_E1[0]);
    check("frame n193 LLR0", $signed(llr[193][4:0]),   LEVEL_E0[1]);
    check("frame n194 LLR7", $signed(llr[194][39:35]), LEVEL_E1[1]);
    check("frame n256 LLR0", $signed(llr[256][4:0]),   LEVEL_E0[3]);
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin
    test_soft();
    test_branch_metrics();
    test_normalize();
    test_trellis();
    test_rotate();
    test_demap();
    test_frames();

    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS: %0d checks", checks);
    end else begin
      $display("BENCH FAIL: %0d of %0d checks failed", errors, checks);
      $fatal(1, "reference model self-test failed");
    end
    $finish;
  end

endmodule

/* verilator lint_on WIDTHEXPAND */
