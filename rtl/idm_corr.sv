// ------------------------------------------------------------------
// idm_corr.sv : complex multiply and block accumulation
// ------------------------------------------------------------------
module idm_corr
  import idm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // soft symbols and the symbol word read with them
  input  logic                        beat_valid,
  input  logic [7:0]                  beat_word,
  input  logic [1:0]                  beat_tag,
  input  logic [79:0]                 beat_soft,
  input  logic [LANE_SYMBOL_BITS-1:0] sym_data,

  // block correlation
  output logic                        block_valid,
  output logic [3:0]                  block_index,
  output logic [1:0]                  block_tag,
  output logic [63:0]                 block_corr,

  // the same correlation one cycle early, as it is accumulated
  output logic                        finish_valid,
  output logic [3:0]                  finish_index,
  output logic [1:0]                  finish_tag,
  output logic [63:0]                 finish_corr
);

  localparam int PRODUCT_BITS = 13;
  localparam int ACC_BITS     = 19;

  // ----------------------------------------------------------------
  // Stage 1: symbol word register
  // ----------------------------------------------------------------
  logic                        valid1;
  logic [7:0]                  word1;
  logic [1:0]                  tag1;
  logic [LANE_SYMBOL_BITS-1:0] sym1;
  logic [79:0]                 soft1;
  logic                        clock1;

  idm_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gclk        (clock1)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= beat_valid;
    end
  end

  always_ff @(posedge clock1) begin
    word1 <= beat_word;
    tag1 <= beat_tag;
    sym1 <= sym_data;
    soft1 <= beat_soft;
  end

  // ----------------------------------------------------------------
  // Stage 2: products, one symbol and polarization at a time
  // ----------------------------------------------------------------
  logic signed [PRODUCT_BITS-1:0] product_re [SYMBOLS_PER_CYCLE][2];
  logic signed [PRODUCT_BITS-1:0] product_im [SYMBOLS_PER_CYCLE][2];

  always_comb begin
    for (int m = 0; m < SYMBOLS_PER_CYCLE; m++) begin
      for (int p = 0; p < 2; p++) begin
        logic signed [PRODUCT_BITS-1:0] r_i;
        logic signed [PRODUCT_BITS-1:0] r_q;
        logic signed [PRODUCT_BITS-1:0] s_i;
        logic signed [PRODUCT_BITS-1:0] s_q;
        r_i = PRODUCT_BITS'(signed'(sym1[32*m+16*p +: 8]));
        r_q = PRODUCT_BITS'(signed'(sym1[32*m+16*p+8 +: 8]));
        s_i = PRODUCT_BITS'(signed'(soft1[20*m+10*p +: 5]));
        s_q = PRODUCT_BITS'(signed'(soft1[20*m+10*p+5 +: 5]));
        product_re[m][p] = r_i * s_i + r_q * s_q;
        product_im[m][p] = r_q * s_i - r_i * s_q;
      end
    end
  end

  logic                           valid2;
  logic [7:0]                     word2;
  logic [1:0]                     tag2;
  logic signed [PRODUCT_BITS-1:0] z_re [SYMBOLS_PER_CYCLE][2];
  logic signed [PRODUCT_BITS-1:0] z_im [SYMBOLS_PER_CYCLE][2];
  logic                           clock2;

  idm_clock_gate u_gate2 (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gclk        (clock2)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clock2) begin
    word2 <= word1;
    tag2 <= tag1;
    z_re <= product_re;
    z_im <= product_im;
  end

  // ----------------------------------------------------------------
  // Stage 3: block accumulation
  // ----------------------------------------------------------------
  logic signed [ACC_BITS-1:0] beat_re [2];
  logic signed [ACC_BITS-1:0] beat_im [2];
  logic signed [ACC_BITS-1:0] next_re [2];
  logic signed [ACC_BITS-1:0] next_im [2];
  logic signed [ACC_BITS-1:0] acc_re [2];
  logic signed [ACC_BITS-1:0] acc_im [2];
  logic                       block_start;
  logic                       block_end;
  logic                       clock3;

  assign block_start = (word2[3:0] == 4'd0);
  assign block_end = (word2[3:0] == 4'd15);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      beat_re[p] = ACC_BITS'(z_re[0][p]) + ACC_BITS'(z_re[1][p]) + ACC_BITS'(z_re[2][p]) + ACC_BITS'(z_re[3][p]);
      beat_im[p] = ACC_BITS'(z_im[0][p]) + ACC_BITS'(z_im[1][p]) + ACC_BITS'(z_im[2][p]) + ACC_BITS'(z_im[3][p]);
      next_re[p] = block_start ? beat_re[p] : acc_re[p] + beat_re[p];
      next_im[p] = block_start ? beat_im[p] : acc_im[p] + beat_im[p];
    end
  end

  idm_clock_gate u_gate3 (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gclk        (clock3)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= valid2 & block_end;
    end
  end

  always_ff @(posedge clock3) begin
    block_index <= word2[7:4];
    block_tag <= tag2;
    acc_re <= next_re;
    acc_im <= next_im;
  end

  // ----------------------------------------------------------------
  // Correlation word
  // ----------------------------------------------------------------
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      block_corr[32*p +: 16] = acc_re[p][ACC_BITS-1:3];
      block_corr[32*p+16 +: 16] = acc_im[p][ACC_BITS-1:3];
      finish_corr[32*p +: 16] = next_re[p][ACC_BITS-1:3];
      finish_corr[32*p+16 +: 16] = next_im[p][ACC_BITS-1:3];
    end
  end

  assign finish_valid = valid2 & block_end;
  assign finish_index = word2[7:4];
  assign finish_tag = tag2;

endmodule
