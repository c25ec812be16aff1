// ------------------------------------------------------------------
// idm_soft.sv : prior stream input and soft symbols
// ------------------------------------------------------------------
module idm_soft
  import idm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // prior stream pins
  input  logic                       pri_valid,
  input  logic                       pri_sof,
  input  logic [1:0]                 pri_tag,
  input  logic [1:0]                 pri_slot,
  input  logic [LANE_PRIOR_BITS-1:0] pri_data,

  // prior store write
  output logic                       prior_write,
  output logic [1:0]                 prior_slot,
  output logic [7:0]                 prior_addr,
  output logic [LANE_PRIOR_BITS-1:0] prior_data,

  // correlation read of the symbol store
  output logic                       corr_read,
  output logic [1:0]                 corr_tag,
  output logic [7:0]                 corr_addr,

  // soft symbols, one cycle after the read
  output logic                       beat_valid,
  output logic [7:0]                 beat_word,
  output logic [1:0]                 beat_tag,
  output logic [1:0]                 beat_slot,
  output logic [79:0]                beat_soft
);

  // ----------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------
  logic                       in_valid;
  logic                       in_sof;
  logic [1:0]                 in_tag;
  logic [1:0]                 in_slot;
  logic [LANE_PRIOR_BITS-1:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pri_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_sof <= pri_sof;
    in_tag <= pri_tag;
    in_slot <= pri_slot;
    in_data <= pri_data;
  end

  // ----------------------------------------------------------------
  // Word count
  // ----------------------------------------------------------------
  logic [7:0] count;
  logic [7:0] word;

  assign word = in_sof ? 8'd0 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 8'd0;
    end else if (in_valid) begin
      count <= word + 8'd1;
    end
  end

  // ----------------------------------------------------------------
  // Store accesses
  // ----------------------------------------------------------------
  assign prior_write = in_valid;
  assign prior_slot = in_slot;
  assign prior_addr = word;
  assign prior_data = in_data;

  assign corr_read = in_valid;
  assign corr_tag = in_tag;
  assign corr_addr = word;

  // ----------------------------------------------------------------
  // Soft values
  // ----------------------------------------------------------------
  // 8 tanh(L/4), rounded
  function automatic logic signed [4:0] tanh_of(input logic [3:0] prior);
    logic signed [4:0] value;
    case (prior)
      4'h8:    value = -5'sd8;
      4'h9:    value = -5'sd8;
      4'hA:    value = -5'sd7;
      4'hB:    value = -5'sd7;
      4'hC:    value = -5'sd6;
      4'hD:    value = -5'sd5;
      4'hE:    value = -5'sd4;
      4'hF:    value = -5'sd2;
      4'h0:    value = 5'sd0;
      4'h1:    value = 5'sd2;
      4'h2:    value = 5'sd4;
      4'h3:    value = 5'sd5;
      4'h4:    value = 5'sd6;
      4'h5:    value = 5'sd7;
      4'h6:    value = 5'sd7;
      default: value = 5'sd8;
    endcase
    return value;
  endfunction

  function automatic logic signed [4:0] soft_of(input logic [3:0] sign_prior, input logic [3:0] magnitude_prior);
    logic signed [5:0]  weight;
    logic signed [10:0] product;
    weight = 6'sd16 + 6'(tanh_of(magnitude_prior));
    product = 11'(tanh_of(sign_prior)) * 11'(weight);
    return 5'(product >>> 4);
  endfunction

  logic [79:0] values;

  always_comb begin
    for (int m = 0; m < SYMBOLS_PER_CYCLE; m++) begin
      for (int d = 0; d < 4; d++) begin
        values[20*m+5*d +: 5] = soft_of(in_data[32*m+8*d +: 4], in_data[32*m+8*d+4 +: 4]);
      end
    end
  end

  // ----------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------
  logic soft_clock;

  idm_clock_gate u_soft_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (soft_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge soft_clock) begin
    beat_word <= word;
    beat_tag <= in_tag;
    beat_slot <= in_slot;
    beat_soft <= values;
  end

endmodule
