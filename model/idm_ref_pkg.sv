// ------------------------------------------------------------------
// idm_ref_pkg.sv : bit-exact reference model of the demapper
// ------------------------------------------------------------------

package idm_ref_pkg;

  // The outer loops carry unroll_disable, because Verilator inlines every
  // call and unrolls loops of constant count at each call site. Unrolled,
  // they made a bench file take minutes to compile.

  // ----------------------------------------------------------------
  // Types
  // ----------------------------------------------------------------

  typedef struct packed {
    logic [3:0] prior_gain;
    logic [2:0] llr_shift;
    logic [3:0] bm_shift;
  } idm_cfg_t;

  typedef logic [31:0] sym_frame_t [1024];
  typedef logic [31:0] pri_frame_t [1024];
  typedef logic [39:0] llr_frame_t [1024];
  typedef logic [3:0]  phase_set_t [16][2];

  // ----------------------------------------------------------------
  // Constant tables
  // ----------------------------------------------------------------

  // soft value T[L], listed for L = -8 to 7
  localparam logic signed [4:0] SOFT_TABLE [16] = '{
    -5'sd8, -5'sd8, -5'sd7, -5'sd7, -5'sd6, -5'sd5, -5'sd4, -5'sd2,
     5'sd0,  5'sd2,  5'sd4,  5'sd5,  5'sd6,  5'sd7,  5'sd7,  5'sd8
  };

  // branch metric projection
  localparam logic signed [7:0] COS64 [16] = '{
     8'sd64,  8'sd59,  8'sd45,  8'sd24,  8'sd0,  -8'sd24, -8'sd45, -8'sd59,
    -8'sd64, -8'sd59, -8'sd45, -8'sd24,  8'sd0,   8'sd24,  8'sd45,  8'sd59
  };
  localparam logic signed [7:0] SIN64 [16] = '{
     8'sd0,   8'sd24,  8'sd45,  8'sd59,  8'sd64,  8'sd59,  8'sd45,  8'sd24,
     8'sd0,  -8'sd24, -8'sd45, -8'sd59, -8'sd64, -8'sd59, -8'sd45, -8'sd24
  };

  // rotation
  localparam logic signed [8:0] COS128 [16] = '{
     9'sd128,  9'sd118,  9'sd91,   9'sd49,   9'sd0,   -9'sd49,  -9'sd91,  -9'sd118,
    -9'sd128, -9'sd118, -9'sd91,  -9'sd49,   9'sd0,    9'sd49,   9'sd91,   9'sd118
  };
  localparam logic signed [8:0] SIN128 [16] = '{
     9'sd0,    9'sd49,   9'sd91,   9'sd118,  9'sd128,  9'sd118,  9'sd91,   9'sd49,
     9'sd0,   -9'sd49,  -9'sd91,  -9'sd118, -9'sd128, -9'sd118, -9'sd91,  -9'sd49
  };

  // ----------------------------------------------------------------
  // Soft symbols
  // ----------------------------------------------------------------

  function automatic logic signed [4:0] ref_soft(input logic signed [3:0] l0,
                                                 input logic signed [3:0] l1);
    logic signed [4:0] soft_l0;
    logic signed [5:0] scale;
    logic signed [9:0] product;

    // table index is L + 8
    soft_l0 = SOFT_TABLE[{~l0[3], l0[2:0]}];
    scale   = 6'sd16 + 6'(SOFT_TABLE[{~l1[3], l1[2:0]}]);
    product = soft_l0 * scale;
    return 5'(product >>> 4);
  endfunction

  // ----------------------------------------------------------------
  // Correlation
  // ----------------------------------------------------------------

  function automatic void ref_correlate(input  sym_frame_t sym,
                                        input  pri_frame_t pri,
                                        output logic signed [15:0] c_re [16][2],
                                        output logic signed [15:0] c_im [16][2]);
    logic signed [7:0]  r_i, r_q;
    logic signed [4:0]  s_i, s_q;
    logic signed [13:0] z_re, z_im;
    logic signed [19:0] acc_re, acc_im;

    /* verilator unroll_disable */
    for (int b = 0; b < 16; b++) begin
      for (int p = 0; p < 2; p++) begin
        acc_re = '0;
        acc_im = '0;
        /* verilator unroll_disable */
        for (int n = 64 * b; n < 64 * b + 64; n++) begin
          r_i  = sym[n][16*p    +: 8];
          r_q  = sym[n][16*p+8  +: 8];
          s_i  = ref_soft(pri[n][16*p    +: 4], pri[n][16*p+4  +: 4]);
          s_q  = ref_soft(pri[n][16*p+8  +: 4], pri[n][16*p+12 +: 4]);
          z_re = 14'(r_i) * 14'(s_i) + 14'(r_q) * 14'(s_q);
          z_im = 14'(r_q) * 14'(s_i) - 14'(r_i) * 14'(s_q);
          acc_re = acc_re + 20'(z_re);
          acc_im = acc_im + 20'(z_im);
        end

        // the sums lie within +-196608, so the shifted values fit 16 bits
        c_re[b][p] = 16'(acc_re >>> 3);
        c_im[b][p] = 16'(acc_im >>> 3);
      end
    end
  endfunction

  // ----------------------------------------------------------------
  // Branch metrics
  // ----------------------------------------------------------------

  function automatic void ref_branch_metrics(input  logic signed [15:0] c_re,
                                             input  logic signed [15:0] c_im,
                                             input  logic [3:0]         bm_shift,
                                             output logic [5:0]         pen [16]);
    logic signed [25:0] proj [16];
    logic signed [25:0] best;
    logic signed [25:0] gap;

    for (int k = 0; k < 16; k++)
      proj[k] = 26'(c_re) * 26'(COS64[k]) + 26'(c_im) * 26'(SIN64[k]);

    best = proj[0];
    for (int k = 1; k < 16; k++)
      if (proj[k] > best) best = proj[k];

    for (int k = 0; k < 16; k++) begin
      gap    = (best - proj[k]) >>> bm_shift;
      pen[k] = (gap > 26'sd63) ? 6'd63 : gap[5:0];
    end
  endfunction

  // ----------------------------------------------------------------
  // Trellis
  // ----------------------------------------------------------------

  function automatic void ref_normalize(input  logic [6:0] value  [16],
                                        output logic [5:0] metric [16]);
    logic all_high;

    all_high = 1'b1;
    for (int k = 0; k < 16; k++) begin
      metric[k] = (value[k] > 7'd63) ? 6'd63 : value[k][5:0];
      all_high  = all_high & metric[k][5];
    end

    if (all_high)
      for (int k = 0; k < 16; k++) metric[k][5] = 1'b0;
  endfunction

  function automatic logic [6:0] min3(input logic [6:0] a,
                                      input logic [6:0] b,
                                      input logic [6:0] c);
    logic [6:0] low;

    low = (a < b) ? a : b;
    return (c < low) ? c : low;
  endfunction

  function automatic void ref_trellis(input  logic [5:0] pen [16][16],
                                      output logic [5:0] fwd [16][16],
                                      output logic [5:0] bwd [16][16]);
    logic [5:0] prev   [16];
    logic [6:0] sum    [16];
    logic [6:0] next   [16];
    logic [5:0] metric [16];
    logic [3:0] below, above;

    // forward, from zero before block 0
    for (int k = 0; k < 16; k++) prev[k] = '0;
    /* verilator unroll_disable */
    for (int b = 0; b < 16; b++) begin
      for (int k = 0; k < 16; k++) begin
        below   = 4'(k - 1);
        above   = 4'(k + 1);
        next[k] = min3(7'(prev[below]), 7'(prev[k]), 7'(prev[above])) + 7'(pen[b][k]);
      end
      ref_normalize(next, metric);
      fwd[b] = metric;
      prev   = metric;
    end

    // backward, from zero at block 15
    for (int k = 0; k < 16; k++) bwd[15][k] = '0;
    /* verilator unroll_disable */
    for (int b = 15; b >= 1; b--) begin
      for (int k = 0; k < 16; k++) sum[k] = 7'(bwd[b][k]) + 7'(pen[b][k]);
      for (int k = 0; k < 16; k++) begin
        below   = 4'(k - 1);
        above   = 4'(k + 1);
        next[k] = min3(sum[below], sum[k], sum[above]);
      end
      ref_normalize(next, metric);
      bwd[b-1] = metric;
    end
  endfunction

  // ----------------------------------------------------------------
  // Decision
  // ----------------------------------------------------------------

  function automatic logic [3:0] ref_decide(input logic [5:0] fwd [16],
                                            input logic [5:0] bwd [16]);
    logic [6:0] sum;
    logic [6:0] best_sum;
    logic [3:0] best_state;

    best_sum   = 7'(fwd[0]) + 7'(bwd[0]);
    best_state = 4'd0;
    for (int k = 1; k < 16; k++) begin
      sum = 7'(fwd[k]) + 7'(bwd[k]);
      if (sum < best_sum) begin
        best_sum   = sum;
        best_state = 4'(k);
      end
    end
    return best_state;
  endfunction

  function automatic void ref_phases(input  sym_frame_t sym,
                                     input  pri_frame_t pri,
                                     input  idm_cfg_t   cfg,
                                     output phase_set_t ph);
    logic signed [15:0] c_re [16][2];
    logic signed [15:0] c_im [16][2];
    logic [5:0] block_pen [16];
    logic [5:0] pen [16][16];
    logic [5:0] fwd [16][16];
    logic [5:0] bwd [16][16];

    ref_correlate(sym, pri, c_re, c_im);

    /* verilator unroll_disable */
    for (int p = 0; p < 2; p++) begin
      /* verilator unroll_disable */
      for (int b = 0; b < 16; b++) begin
        ref_branch_metrics(c_re[b][p], c_im[b][p], cfg.bm_shift, block_pen);
        pen[b] = block_pen;
      end
      ref_trellis(pen, fwd, bwd);
      /* verilator unroll_disable */
      for (int b = 0; b < 16; b++) ph[b][p] = ref_decide(fwd[b], bwd[b]);
    end
  endfunction

  // ----------------------------------------------------------------
  // Rotation
  // ----------------------------------------------------------------

  function automatic logic signed [7:0] sat8(input logic signed [17:0] value);
    if (value > 18'sd127)  return 8'sd127;
    if (value < -18'sd128) return -8'sd128;
    return value[7:0];
  endfunction

  function automatic logic [31:0] ref_rotate(input logic [31:0] symbol,
                                             input logic [3:0]  phase_x,
                                             input logic [3:0]  phase_y);
    logic [31:0]        rotated;
    logic [3:0]         phase;
    logic signed [7:0]  r_i, r_q;
    logic signed [17:0] sum_i, sum_q;

    for (int p = 0; p < 2; p++) begin
      phase = (p == 0) ? phase_x : phase_y;
      r_i   = symbol[16*p   +: 8];
      r_q   = symbol[16*p+8 +: 8];
      sum_i = 18'(r_i) * 18'(COS128[phase]) + 18'(r_q) * 18'(SIN128[phase]);
      sum_q = 18'(r_q) * 18'(COS128[phase]) - 18'(r_i) * 18'(SIN128[phase]);
      rotated[16*p   +: 8] = sat8(sum_i >>> 7);
      rotated[16*p+8 +: 8] = sat8(sum_q >>> 7);
    end
    return rotated;
  endfunction

  // ----------------------------------------------------------------
  // Demapper
  // ----------------------------------------------------------------

  function automatic logic signed [11:0] level_metric(input logic signed [7:0] y,
                                                      input logic signed [2:0] level,
                                                      input logic              b0,
                                                      input logic              b1,
                                                      input logic signed [3:0] l0,
                                                      input logic signed [3:0] l1,
                                                      input logic signed [4:0] gain);
    logic signed [10:0] data_term;
    logic signed [8:0]  energy;
    logic signed [5:0]  prior_sum;
    logic signed [10:0] prior_term;

    data_term  = y * level;
    energy     = 9'sd16 * level * level;
    prior_sum  = (b0 ? -6'(l0) : 6'(l0)) + (b1 ? -6'(l1) : 6'(l1));
    prior_term = gain * prior_sum;
    return 12'(data_term) - 12'(energy) + 12'(prior_term);
  endfunction

  function automatic logic signed [11:0] max12(input logic signed [11:0] a,
                                               input logic signed [11:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic signed [4:0] sat5(input logic signed [13:0] value);
    if (value > 14'sd15)  return 5'sd15;
    if (value < -14'sd16) return -5'sd16;
    return value[4:0];
  endfunction

  function automatic logic [9:0] ref_demap_dim(input logic signed [7:0] y,
                                               input logic signed [3:0] l0,
                                               input logic signed [3:0] l1,
                                               input idm_cfg_t          cfg);
    logic signed [4:0]  gain;
    logic signed [11:0] m_p3, m_p1, m_m1, m_m3;
    logic signed [12:0] a0, a1;
    logic signed [13:0] e0, e1;

    gain = $signed({1'b0, cfg.prior_gain});

    // Gray map: +3 = 00, +1 = 01, -1 = 11, -3 = 10 (b0 b1). The metric is
    // the distance to the nominal sample 32 a, scaled by -1/64 without y*y.
    m_p3 = level_metric(y,  3'sd3, 1'b0, 1'b0, l0, l1, gain);
    m_p1 = level_metric(y,  3'sd1, 1'b0, 1'b1, l0, l1, gain);
    m_m1 = level_metric(y, -3'sd1, 1'b1, 1'b1, l0, l1, gain);
    m_m3 = level_metric(y, -3'sd3, 1'b1, 1'b0, l0, l1, gain);

    a0 = max12(m_p3, m_p1) - max12(m_m1, m_m3);
    a1 = max12(m_p3, m_m3) - max12(m_p1, m_m1);

    e0 = (14'(a0) - 14'sd2 * 14'(gain) * 14'(l0)) >>> cfg.llr_shift;
    e1 = (14'(a1) - 14'sd2 * 14'(gain) * 14'(l1)) >>> cfg.llr_shift;
    return {sat5(e1), sat5(e0)};
  endfunction

  function automatic void ref_demap_frame(input  sym_frame_t sym,
                                          input  pri_frame_t pri,
                                          input  phase_set_t ph,
                                          input  idm_cfg_t   cfg,
                                          output llr_frame_t llr);
    logic [31:0] rotated;

    /* verilator unroll_disable */
    for (int n = 0; n < 1024; n++) begin
      rotated = ref_rotate(sym[n], ph[n / 64][0], ph[n / 64][1]);
      for (int d = 0; d < 4; d++)
        llr[n][10*d +: 10] = ref_demap_dim(rotated[8*d +: 8], pri[n][8*d +: 4],
                                           pri[n][8*d+4 +: 4], cfg);
    end
  endfunction

  // ----------------------------------------------------------------
  // Pass
  // ----------------------------------------------------------------

  function automatic void ref_pass(input  sym_frame_t sym,
                                   input  pri_frame_t pri_prev,
                                   input  int         pass,
                                   input  idm_cfg_t   cfg,
                                   output llr_frame_t llr);
    pri_frame_t no_priors;
    phase_set_t ph;

    if (pass == 1) begin
      // fill by loop, because simulators disagree on nested default patterns
      no_priors = '{default: '0};
      for (int block = 0; block < 16; block++) begin
        ph[block][0] = '0;
        ph[block][1] = '0;
      end
      ref_demap_frame(sym, no_priors, ph, cfg, llr);
    end else if (pass == 2 || pass == 3) begin
      ref_phases(sym, pri_prev, cfg, ph);
      ref_demap_frame(sym, pri_prev, ph, cfg, llr);
    end else begin
      $error("ref_pass: pass %0d is outside 1 to 3", pass);
      llr = '{default: '0};
    end
  endfunction

endpackage
