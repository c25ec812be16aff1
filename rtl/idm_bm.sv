// ------------------------------------------------------------------
// idm_bm.sv : branch metrics of 16 phase states
// ------------------------------------------------------------------
module idm_bm
  import idm_pkg::*;
#(
  parameter int SIDE_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [3:0]           in_shift,
  input  logic [63:0]          in_corr,
  input  logic [SIDE_BITS-1:0] in_side,

  output logic                 out_valid,
  output logic [SIDE_BITS-1:0] out_side,
  output logic [191:0]         out_pen
);

  localparam int PROJ_BITS = 23;
  localparam int DIFF_BITS = 24;

  // 64 cos and 64 sin of states 0 to 7; states 8 to 15 are their negatives
  localparam int COS64 [8] = '{64, 59, 45, 24, 0, -24, -45, -59};
  localparam int SIN64 [8] = '{0, 24, 45, 59, 64, 59, 45, 24};

  // projection of state k+1 minus that of state k
  localparam int STEP_COS [8] = '{-5, -14, -21, -24, -24, -21, -14, -5};
  localparam int STEP_SIN [8] = '{24, 21, 14, 5, -5, -14, -21, -24};

  // ----------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------
  logic                 valid_i;
  logic [SIDE_BITS-1:0] side_i;
  logic [3:0]           shift_i;
  logic [63:0]          corr_i;
  logic                 clock_i;

  idm_clock_gate u_gate_i (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (clock_i)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_i <= 1'b0;
    end else begin
      valid_i <= in_valid;
    end
  end

  always_ff @(posedge clock_i) begin
    side_i <= in_side;
    shift_i <= in_shift;
    corr_i <= in_corr;
  end

  // ----------------------------------------------------------------
  // Stage A: projections and slopes
  // ----------------------------------------------------------------
  logic signed [PROJ_BITS-1:0] proj [2][8];
  logic                        rising [2][8];
  logic [15:0]                 peak [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic signed [PROJ_BITS-1:0] c_re;
      logic signed [PROJ_BITS-1:0] c_im;
      logic signed [PROJ_BITS-1:0] step;
      c_re = PROJ_BITS'(signed'(corr_i[32*p +: 16]));
      c_im = PROJ_BITS'(signed'(corr_i[32*p+16 +: 16]));
      for (int k = 0; k < 8; k++) begin
        proj[p][k] = c_re * PROJ_BITS'(COS64[k]) + c_im * PROJ_BITS'(SIN64[k]);
        step = c_re * PROJ_BITS'(STEP_COS[k]) + c_im * PROJ_BITS'(STEP_SIN[k]);
        rising[p][k] = ~step[PROJ_BITS-1];
      end
    end
  end

  // The projections around the circle rise to one peak and fall from it,
  // so the peak is the state whose left slope rises and right slope does
  // not. A flat pair counts as rising in states 0 to 7 and as falling in
  // 8 to 15, which keeps the peak unique, and C = 0 gives state 8 with
  // a maximum of zero.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      peak[p][0] = ~rising[p][7] & ~rising[p][0];
      peak[p][8] = rising[p][7] & rising[p][0];
      for (int k = 1; k < 8; k++) begin
        peak[p][k] = rising[p][k-1] & ~rising[p][k];
        peak[p][k+8] = ~rising[p][k-1] & rising[p][k];
      end
    end
  end

  logic                        valid_a;
  logic [SIDE_BITS-1:0]        side_a;
  logic [3:0]                  shift_a;
  logic signed [PROJ_BITS-1:0] proj_a [2][8];
  logic [15:0]                 peak_a [2];
  logic                        clock_a;

  idm_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (valid_i),
    .test_enable (scan_en),
    .gclk        (clock_a)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= valid_i;
    end
  end

  always_ff @(posedge clock_a) begin
    side_a <= side_i;
    shift_a <= shift_i;
    proj_a <= proj;
    peak_a <= peak;
  end

  // ----------------------------------------------------------------
  // Stage B: maximum and penalties
  // ----------------------------------------------------------------
  logic [5:0] pen [2][16];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic                        negate;
      logic signed [DIFF_BITS-1:0] pick;
      logic signed [DIFF_BITS-1:0] below;
      logic signed [DIFF_BITS-1:0] above;
      logic [DIFF_BITS-1:0]        shifted;
      negate = |peak_a[p][15:8];

      // maximum = pick + negate
      pick = '0;
      for (int k = 0; k < 8; k++) begin
        pick = pick | ({DIFF_BITS{peak_a[p][k]}} & DIFF_BITS'(proj_a[p][k]));
        pick = pick | ({DIFF_BITS{peak_a[p][k+8]}} & ~DIFF_BITS'(proj_a[p][k]));
      end

      for (int k = 0; k < 8; k++) begin
        below = pick + DIFF_BITS'(negate) - DIFF_BITS'(proj_a[p][k]);
        above = pick + DIFF_BITS'(negate) + DIFF_BITS'(proj_a[p][k]);
        shifted = below >> shift_a;
        pen[p][k] = (|shifted[DIFF_BITS-1:6]) ? 6'd63 : shifted[5:0];
        shifted = above >> shift_a;
        pen[p][k+8] = (|shifted[DIFF_BITS-1:6]) ? 6'd63 : shifted[5:0];
      end
    end
  end

  logic clock_b;

  idm_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (valid_a),
    .test_enable (scan_en),
    .gclk        (clock_b)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_a;
    end
  end

  always_ff @(posedge clock_b) begin
    out_side <= side_a;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 16; k++) begin
        out_pen[96*p+6*k +: 6] <= pen[p][k];
      end
    end
  end

endmodule
