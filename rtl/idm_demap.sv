// ------------------------------------------------------------------
// idm_demap.sv : max-log demapping of four symbols with priors
// ------------------------------------------------------------------
module idm_demap #(
  parameter int SIDE_BITS = 1
) (
  input  logic                 clk,
  input  logic [127:0]         rot_word,
  input  logic [127:0]         prior_word,
  input  logic [3:0]           prior_gain,
  input  logic [2:0]           llr_shift,
  input  logic [SIDE_BITS-1:0] side_in,
  output logic [159:0]         llr_word,
  output logic [SIDE_BITS-1:0] side_out
);

  import idm_pkg::SYMBOLS_PER_CYCLE;

  // ----------------------------------------------------------------
  // Closed forms
  // ----------------------------------------------------------------
  // With P = G * L0 and Q = G * L1, the four level metrics reduce to
  //   A0 - 2 G L0 = 2 * H0,  A1 - 2 G L1 = 2 * H1,
  // where H0 is picked by the signs of y + Q - 64 and Q - y - 64:
  //   both >= 0: 3y,  first only: 2y + Q - 64,  second only: 2y - Q + 64,
  //   neither: y,
  // and H1 by the signs of u = y + P and v = 3y + P:
  //   both >= 0: y - 64,  both < 0: -y - 64,  v >= 0 > u: 2y + P - 64,
  //   u >= 0 > v: -2y - P - 64.
  // The prior of the bit itself cancels, and each maximum of two metrics
  // becomes a sign test, so the forms are exact. H0 lies in [-297, 295] and
  // H1 in [-104, 64].
  localparam int WIDE_BITS = 10;
  localparam int H0_BITS   = 10;
  localparam int H1_BITS   = 8;

  typedef logic signed [WIDE_BITS-1:0] wide_t;
  typedef logic signed [7:0]           product_t;

  typedef logic [15:0][7:0]  product_row_t;
  typedef product_row_t [15:0] product_table_t;

  localparam wide_t OFFSET = 64;

  // G * L for every gain G and prior value L, read as a table so that the
  // gain port sees a few levels of decode rather than adders
  function automatic product_table_t products_of();
    product_table_t products;
    for (int gain = 0; gain < 16; gain++) begin
      for (int level = 0; level < 16; level++) begin
        products[gain][level] = 8'(gain * ((level < 8) ? level : level - 16));
      end
    end
    return products;
  endfunction

  localparam product_table_t GAIN_PRODUCTS = products_of();

  function automatic logic [4:0] saturate(input logic signed [H0_BITS:0] value);
    if (value > 11'sd15)
      return 5'd15;
    if (value < -11'sd16)
      return 5'h10;
    return value[4:0];
  endfunction

  // extrinsic LLR from H and the shift S
  function automatic logic [4:0] extrinsic(input logic signed [H0_BITS-1:0] half, input logic [2:0] shift);
    logic signed [H0_BITS:0] doubled;
    doubled = {half, 1'b0};
    return saturate(doubled >>> shift);
  endfunction

  // ----------------------------------------------------------------
  // Stage 1: gain table, input registers
  // ----------------------------------------------------------------
  // The gain table holds G * L for every prior value L. The prior word may
  // come straight from a store, so its values are only decoded one-hot
  // before the register.
  product_row_t         gain_table;
  logic [2:0]           shift_1;
  logic [SIDE_BITS-1:0] side_1;

  always_ff @(posedge clk) begin
    gain_table <= GAIN_PRODUCTS[prior_gain];
    shift_1    <= llr_shift;
    side_1     <= side_in;
  end

  // G * L of a one-hot prior value
  function automatic wide_t product_of(input product_row_t table_row, input logic [15:0] level_hot);
    product_t product;
    product = '0;
    for (int level = 0; level < 16; level++) begin
      product = product | ({8{level_hot[level]}} & product_t'(table_row[level]));
    end
    return wide_t'(product);
  endfunction

  // ----------------------------------------------------------------
  // Stage 2: sign tests, selection
  // ----------------------------------------------------------------
  logic signed [H0_BITS-1:0] half_0 [SYMBOLS_PER_CYCLE][4];
  logic signed [H1_BITS-1:0] half_1 [SYMBOLS_PER_CYCLE][4];
  logic [2:0]                shift_2;
  logic [SIDE_BITS-1:0]      side_2;

  for (genvar m = 0; m < SYMBOLS_PER_CYCLE; m++) begin : g_symbol
    for (genvar d = 0; d < 4; d++) begin : g_dimension
      wide_t       y;
      wide_t       triple_y;
      logic [15:0] sign_prior;
      logic [15:0] magnitude_prior;
      wide_t       p;
      wide_t       q;
      wide_t       upper_test;
      wide_t       lower_test;
      wide_t       u;
      wide_t       v;
      wide_t       h0;
      logic signed [H1_BITS-1:0] h1;

      always_ff @(posedge clk) begin
        y               <= wide_t'($signed(rot_word[32*m+8*d +: 8]));
        triple_y        <= wide_t'(3 * $signed(rot_word[32*m+8*d +: 8]));
        sign_prior      <= 16'(1) << prior_word[32*m+8*d +: 4];
        magnitude_prior <= 16'(1) << prior_word[32*m+8*d+4 +: 4];
      end

      assign p = product_of(gain_table, sign_prior);
      assign q = product_of(gain_table, magnitude_prior);

      // sign tests
      assign upper_test = y + q - OFFSET;
      assign lower_test = q - y - OFFSET;
      assign u          = y + p;
      assign v          = triple_y + p;

      always_comb begin
        case ({upper_test[WIDE_BITS-1], lower_test[WIDE_BITS-1]})
          2'b00:   h0 = triple_y;
          2'b01:   h0 = y + y + q - OFFSET;
          2'b10:   h0 = y + y - q + OFFSET;
          default: h0 = y;
        endcase
      end

      always_comb begin
        case ({u[WIDE_BITS-1], v[WIDE_BITS-1]})
          2'b00:   h1 = H1_BITS'(y - OFFSET);
          2'b10:   h1 = H1_BITS'(y + y + p - OFFSET);
          2'b01:   h1 = H1_BITS'(-y - y - p - OFFSET);
          default: h1 = H1_BITS'(-y - OFFSET);
        endcase
      end

      always_ff @(posedge clk) begin
        half_0[m][d] <= h0;
        half_1[m][d] <= h1;
      end
    end
  end

  always_ff @(posedge clk) begin
    shift_2 <= shift_1;
    side_2  <= side_1;
  end

  // ----------------------------------------------------------------
  // Stage 3: shift and limit, output register
  // ----------------------------------------------------------------
  for (genvar m = 0; m < SYMBOLS_PER_CYCLE; m++) begin : g_output
    for (genvar d = 0; d < 4; d++) begin : g_dimension
      always_ff @(posedge clk) begin
        llr_word[40*m+10*d +: 5]   <= extrinsic(half_0[m][d], shift_2);
        llr_word[40*m+10*d+5 +: 5] <= extrinsic(H0_BITS'(half_1[m][d]), shift_2);
      end
    end
  end

  always_ff @(posedge clk) begin
    side_out <= side_2;
  end

endmodule
