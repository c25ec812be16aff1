// ------------------------------------------------------------------
// idm_tb_pkg.sv : testbench constants and stimulus functions
// ------------------------------------------------------------------
package idm_tb_pkg;

  // ==================================================================
  // Register map
  // ==================================================================
  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CFG    = 12'h004;
  localparam logic [11:0] ADDR_CMD    = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_XFER   = 12'h010;

  localparam logic [31:0] ID_VALUE    = 32'h4944_4D01;
  localparam logic [31:0] CFG_DEFAULT = 32'h0000_044C;
  localparam logic [31:0] CFG_FIELDS  = 32'h0000_0F7F;

  localparam int ST_SYM_SOF  = 0;
  localparam int ST_PRI_TAG  = 1;
  localparam int ST_PRI_SOF  = 2;
  localparam int ST_LOCKSTEP = 3;
  localparam int ST_SLICE    = 4;

  // ==================================================================
  // Group and stream states
  // ==================================================================
  localparam int G_FREE     = 0;
  localparam int G_COMPLETE = 1;
  localparam int G_BOUND    = 2;
  localparam int G_DONE     = 3;
  localparam int G_DROPPED  = 4;

  localparam int S_NORMAL   = 0;
  localparam int S_MISLABEL = 1;
  localparam int S_TRUNC    = 2;
  localparam int S_STRAY    = 3;

  // ==================================================================
  // Pseudo-random numbers
  // ==================================================================
  // Own generator, so both simulators see the same stimulus for a seed.
  function automatic logic [63:0] xorshift(input logic [63:0] s);
    logic [63:0] x;
    x = s;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  function automatic logic [63:0] seed_state(input int seed, input int stream);
    logic [63:0] x;
    x = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 20) ^ (64'(stream) << 52) ^ 64'(stream);
    for (int i = 0; i < 8; i++) x = xorshift(x);
    return x;
  endfunction

  // ==================================================================
  // Field access
  // ==================================================================
  function automatic int cfg_bm_shift(input logic [31:0] v);
    return int'(v[3:0]);
  endfunction

  function automatic int cfg_llr_shift(input logic [31:0] v);
    return int'(v[6:4]);
  endfunction

  function automatic int cfg_prior_gain(input logic [31:0] v);
    return int'(v[11:8]);
  endfunction

  function automatic logic [31:0] cfg_word(input int bm_shift, input int llr_shift, input int prior_gain);
    return {20'd0, 4'(prior_gain), 1'b0, 3'(llr_shift), 4'(bm_shift)};
  endfunction

  // Gray level of a dimension from its bits (b0 sign, b1 magnitude)
  function automatic int gray_level(input logic b0, input logic b1);
    case ({b0, b1})
      2'b00:   return 3;
      2'b01:   return 1;
      2'b11:   return -1;
      default: return -3;
    endcase
  endfunction

  function automatic int round_sat8(input real x);
    int v;
    v = (x >= 0.0) ? int'($floor(x + 0.5)) : -int'($floor(-x + 0.5));
    if (v > 127) v = 127;
    if (v < -128) v = -128;
    return v;
  endfunction

endpackage
