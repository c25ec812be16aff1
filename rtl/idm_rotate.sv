// ------------------------------------------------------------------
// idm_rotate.sv : phase rotation of four received symbols
// ------------------------------------------------------------------
module idm_rotate #(
  parameter int SIDE_BITS = 1
) (
  input  logic                 clk,
  input  logic [127:0]         sym_word,
  input  logic [3:0]           phase_x,
  input  logic [3:0]           phase_y,
  input  logic [SIDE_BITS-1:0] side_in,
  output logic [127:0]         rot_word,
  output logic [SIDE_BITS-1:0] side_out
);

  import idm_pkg::SYMBOLS_PER_CYCLE;

  // ----------------------------------------------------------------
  // Constants and types
  // ----------------------------------------------------------------
  localparam int COS128 [16] = '{128, 118, 91, 49, 0, -49, -91, -118,
                                 -128, -118, -91, -49, 0, 49, 91, 118};
  localparam int SIN128 [16] = '{0, 49, 91, 118, 128, 118, 91, 49,
                                 0, -49, -91, -118, -128, -118, -91, -49};

  localparam int DIGITS        = 3;
  localparam int MULTIPLE_BITS = 10;
  localparam int SUM_BITS      = 16;

  // A radix-8 digit in {-4, .., 4}, one-hot by magnitude 1 to 4; zero
  // leaves both fields clear.
  typedef struct packed {
    logic [3:0] positive;
    logic [3:0] negative;
  } digit_t;

  typedef digit_t [DIGITS-1:0] digits_t;

  // K and 3K of a rotation constant K, with their negatives
  typedef struct packed {
    logic [MULTIPLE_BITS-1:0] once;
    logic [MULTIPLE_BITS-1:0] thrice;
    logic [MULTIPLE_BITS-1:0] minus_once;
    logic [MULTIPLE_BITS-1:0] minus_thrice;
  } multiples_t;

  typedef logic [SUM_BITS-1:0] sum_t;

  // ----------------------------------------------------------------
  // Functions
  // ----------------------------------------------------------------
  // Radix-8 Booth digits of a signed 8-bit value: x = d0 + 8 d1 + 64 d2.
  function automatic digits_t digits_of(input logic [7:0] x);
    digits_t    digits;
    logic [9:0] extended;
    logic [3:0] group;
    int         value;
    extended = {x[7], x, 1'b0};
    for (int d = 0; d < DIGITS; d++) begin
      group = extended[3*d +: 4];
      value = -4 * int'(group[3]) + 2 * int'(group[2]) + int'(group[1]) + int'(group[0]);
      digits[d] = '0;
      for (int magnitude = 1; magnitude <= 4; magnitude++) begin
        digits[d].positive[magnitude-1] = (value == magnitude);
        digits[d].negative[magnitude-1] = (value == -magnitude);
      end
    end
    return digits;
  endfunction

  function automatic digits_t negated(input digits_t digits);
    digits_t result;
    for (int d = 0; d < DIGITS; d++) begin
      result[d].positive = digits[d].negative;
      result[d].negative = digits[d].positive;
    end
    return result;
  endfunction

  function automatic multiples_t multiples_of(input int factor);
    multiples_t multiples;
    multiples.once         = MULTIPLE_BITS'(factor);
    multiples.thrice       = MULTIPLE_BITS'(3 * factor);
    multiples.minus_once   = MULTIPLE_BITS'(-factor);
    multiples.minus_thrice = MULTIPLE_BITS'(-3 * factor);
    return multiples;
  endfunction

  function automatic sum_t widened(input logic [MULTIPLE_BITS-1:0] value, input int shift);
    sum_t wide;
    wide = {{(SUM_BITS-MULTIPLE_BITS){value[MULTIPLE_BITS-1]}}, value};
    return wide << shift;
  endfunction

  // one partial product d * K, placed at its digit's weight
  function automatic sum_t row_of(input digit_t digit, input multiples_t multiples, input int weight);
    return ({SUM_BITS{digit.positive[0]}} & widened(multiples.once, weight))
         | ({SUM_BITS{digit.positive[1]}} & widened(multiples.once, weight + 1))
         | ({SUM_BITS{digit.positive[2]}} & widened(multiples.thrice, weight))
         | ({SUM_BITS{digit.positive[3]}} & widened(multiples.once, weight + 2))
         | ({SUM_BITS{digit.negative[0]}} & widened(multiples.minus_once, weight))
         | ({SUM_BITS{digit.negative[1]}} & widened(multiples.minus_once, weight + 1))
         | ({SUM_BITS{digit.negative[2]}} & widened(multiples.minus_thrice, weight))
         | ({SUM_BITS{digit.negative[3]}} & widened(multiples.minus_once, weight + 2));
  endfunction

  // (x * K + z * L) >>> 7, before the limit; bits 6 to 0 only carry
  function automatic logic [8:0] scaled_sum(input digits_t x, input multiples_t k,
                                            input digits_t z, input multiples_t l);
    return 9'((row_of(x[0], k, 0) + row_of(x[1], k, 3) + row_of(x[2], k, 6)
             + row_of(z[0], l, 0) + row_of(z[1], l, 3) + row_of(z[2], l, 6)) >> 7);
  endfunction

  function automatic logic [7:0] saturate(input logic [8:0] scaled);
    if (scaled[8] != scaled[7])
      return {scaled[8], {7{~scaled[8]}}};
    return scaled[7:0];
  endfunction

  // ----------------------------------------------------------------
  // Constant multiples
  // ----------------------------------------------------------------
  // Each symbol has its own copy: shared by all four, a multiple bit
  // drove about 70 partial-product selects and its register spent a
  // quarter of the cycle on the load.
  multiples_t cos_multiples [SYMBOLS_PER_CYCLE][2];
  multiples_t sin_multiples [SYMBOLS_PER_CYCLE][2];

  always_ff @(posedge clk) begin
    for (int m = 0; m < SYMBOLS_PER_CYCLE; m++) begin
      cos_multiples[m][0] <= multiples_of(COS128[phase_x]);
      sin_multiples[m][0] <= multiples_of(SIN128[phase_x]);
      cos_multiples[m][1] <= multiples_of(COS128[phase_y]);
      sin_multiples[m][1] <= multiples_of(SIN128[phase_y]);
    end
  end

  // ----------------------------------------------------------------
  // Digits, partial products, sum and limit
  // ----------------------------------------------------------------
  // The symbol word comes straight from a store, late in the cycle, so
  // only the digit recoding stands before the first register, and the
  // partial products, adder tree and limit take the second cycle.
  // Polarization 0 is X, 1 is Y. The in-phase output is rI * cos + rQ * sin,
  // the quadrature output rQ * cos - rI * sin.
  for (genvar m = 0; m < SYMBOLS_PER_CYCLE; m++) begin : g_symbol
    for (genvar p = 0; p < 2; p++) begin : g_polarization
      digits_t in_phase;
      digits_t quadrature;

      always_ff @(posedge clk) begin
        in_phase   <= digits_of(sym_word[32*m+16*p +: 8]);
        quadrature <= digits_of(sym_word[32*m+16*p+8 +: 8]);
      end

      always_ff @(posedge clk) begin
        rot_word[32*m+16*p +: 8]   <= saturate(scaled_sum(in_phase, cos_multiples[m][p], quadrature, sin_multiples[m][p]));
        rot_word[32*m+16*p+8 +: 8] <= saturate(scaled_sum(quadrature, cos_multiples[m][p], negated(in_phase), sin_multiples[m][p]));
      end
    end
  end

  // ----------------------------------------------------------------
  // Side band
  // ----------------------------------------------------------------
  logic [SIDE_BITS-1:0] side_1;

  always_ff @(posedge clk) begin
    side_1   <= side_in;
    side_out <= side_1;
  end

endmodule
