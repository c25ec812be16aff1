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
  localparam int HIGH_BITS = DIFF_BITS - 6;

  // 64 cos and 64 sin of states 0 to 7; states 8 to 15 are their negatives
  localparam int COS64 [8] = '{64, 59, 45, 24, 0, -24, -45, -59};
  localparam int SIN64 [8] = '{0, 24, 45, 59, 64, 59, 45, 24};

  // projection of state k+1 minus that of state k
  localparam int STEP_COS [8] = '{-5, -14, -21, -24, -24, -21, -14, -5};
  localparam int STEP_SIN [8] = '{24, 21, 14, 5, -5, -14, -21, -24};

  // ----------------------------------------------------------------
  // Functions
  // ----------------------------------------------------------------
  // min(63, difference >> shift), with the shift one-hot and the bits
  // that saturate (from shift + 6 up) given as a mask
  function automatic logic [5:0] limited(input logic [DIFF_BITS-1:0] difference,
                                         input logic [15:0]          shift_hot,
                                         input logic [HIGH_BITS-1:0] high_mask);
    logic [5:0] bits;
    bits = '0;
    for (int s = 0; s < 16; s++) begin
      bits = bits | ({6{shift_hot[s]}} & difference[s +: 6]);
    end
    if (|(difference[DIFF_BITS-1:6] & high_mask)) begin
      bits = 6'd63;
    end
    return bits;
  endfunction

  // ----------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------
  // The correlation is held in four copies, one for each half of the
  // projections and of the slopes. Each bit of it feeds about 40 adder
  // inputs, and a single register spent a third of the cycle in buffers.
  logic                 valid_i;
  logic [SIDE_BITS-1:0] side_i;
  logic [3:0]           shift_i;
  logic [63:0]          corr_i [4];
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
    for (int copy = 0; copy < 4; copy++) begin
      corr_i[copy] <= in_corr;
    end
  end

  // ----------------------------------------------------------------
  // Stage A: projections, slopes and peak
  // ----------------------------------------------------------------
  logic signed [PROJ_BITS-1:0] proj [2][8];
  logic                        rising [2][8];
  logic [15:0]                 peak [2];
  logic [7:0]                  select [2];
  logic                        negate [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic signed [PROJ_BITS-1:0] c_re;
      logic signed [PROJ_BITS-1:0] c_im;
      logic signed [PROJ_BITS-1:0] s_re;
      logic signed [PROJ_BITS-1:0] s_im;
      logic signed [PROJ_BITS-1:0] step;
      for (int k = 0; k < 8; k++) begin
        c_re = PROJ_BITS'(signed'(corr_i[k/4][32*p +: 16]));
        c_im = PROJ_BITS'(signed'(corr_i[k/4][32*p+16 +: 16]));
        s_re = PROJ_BITS'(signed'(corr_i[2+k/4][32*p +: 16]));
        s_im = PROJ_BITS'(signed'(corr_i[2+k/4][32*p+16 +: 16]));
        proj[p][k] = c_re * PROJ_BITS'(COS64[k]) + c_im * PROJ_BITS'(SIN64[k]);
        step = s_re * PROJ_BITS'(STEP_COS[k]) + s_im * PROJ_BITS'(STEP_SIN[k]);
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

  // peak as the projection to take and whether to negate it
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      select[p] = peak[p][7:0] | peak[p][15:8];
      negate[p] = |peak[p][15:8];
    end
  end

  // shift as a one-hot select and a mask of the saturating bits
  logic [15:0]          shift_hot;
  logic [HIGH_BITS-1:0] high_mask;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      shift_hot[s] = (shift_i == 4'(s));
    end
    for (int t = 0; t < HIGH_BITS; t++) begin
      high_mask[t] = (t >= int'(shift_i));
    end
  end

  logic                        valid_a;
  logic [SIDE_BITS-1:0]        side_a;
  logic signed [PROJ_BITS-1:0] proj_a [2][8];
  logic [7:0]                  select_a [2];
  logic                        negate_a [2];
  logic [15:0]                 shift_hot_a [2];
  logic [HIGH_BITS-1:0]        high_mask_a [2];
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

  // shift select and mask held once per polarization, for their fanout
  always_ff @(posedge clock_a) begin
    side_a <= side_i;
    proj_a <= proj;
    select_a <= select;
    negate_a <= negate;
    for (int p = 0; p < 2; p++) begin
      shift_hot_a[p] <= shift_hot;
      high_mask_a[p] <= high_mask;
    end
  end

  // ----------------------------------------------------------------
  // Stage B: maximum and penalties
  // ----------------------------------------------------------------
  logic [5:0] pen [2][16];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic signed [DIFF_BITS-1:0] pick;
      logic signed [DIFF_BITS-1:0] below;
      logic signed [DIFF_BITS-1:0] above;

      // maximum = pick + negate
      pick = '0;
      for (int k = 0; k < 8; k++) begin
        pick = pick | ({DIFF_BITS{select_a[p][k]}} & DIFF_BITS'(proj_a[p][k]));
      end
      pick = pick ^ {DIFF_BITS{negate_a[p]}};

      for (int k = 0; k < 8; k++) begin
        below = pick + DIFF_BITS'(negate_a[p]) - DIFF_BITS'(proj_a[p][k]);
        above = pick + DIFF_BITS'(negate_a[p]) + DIFF_BITS'(proj_a[p][k]);
        pen[p][k] = limited(below, shift_hot_a[p], high_mask_a[p]);
        pen[p][k+8] = limited(above, shift_hot_a[p], high_mask_a[p]);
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
