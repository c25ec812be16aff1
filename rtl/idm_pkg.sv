// ------------------------------------------------------------------
// idm_pkg.sv : sizes and constants of the demapper
// ------------------------------------------------------------------
package idm_pkg;

  // ----------------------------------------------------------------
  // Sizing
  // ----------------------------------------------------------------
  localparam int SYMBOLS_PER_CYCLE = 4;
  localparam int SLICES            = 4;
  localparam int FRAME_SYMBOLS     = 1024;
  localparam int BLOCK_SYMBOLS     = 64;
  localparam int BLOCKS            = FRAME_SYMBOLS / BLOCK_SYMBOLS;
  localparam int STATES            = 16;
  localparam int TAGS              = 4;
  localparam int SLOTS             = 3;
  localparam int PASS_BEATS        = FRAME_SYMBOLS / SYMBOLS_PER_CYCLE;
  localparam int BEATS_PER_BLOCK   = BLOCK_SYMBOLS / SYMBOLS_PER_CYCLE;

  // ----------------------------------------------------------------
  // Word formats
  // ----------------------------------------------------------------
  localparam int SYMBOL_BITS       = 32;
  localparam int PRIOR_BITS        = 4;
  localparam int LLR_BITS          = 5;
  localparam int SYMBOL_PRIORS     = 8;
  localparam int LANE_SYMBOL_BITS  = SYMBOLS_PER_CYCLE * SYMBOL_BITS;
  localparam int LANE_PRIOR_BITS   = SYMBOLS_PER_CYCLE * SYMBOL_PRIORS * PRIOR_BITS;
  localparam int LANE_LLR_BITS     = SYMBOLS_PER_CYCLE * SYMBOL_PRIORS * LLR_BITS;
  localparam int METRIC_BITS       = 6;
  localparam int CORR_BITS         = 16;
  localparam int SEQ_BITS          = 4;

  // ----------------------------------------------------------------
  // Configuration defaults
  // ----------------------------------------------------------------
  localparam logic [3:0] BM_SHIFT_DEFAULT   = 4'd12;
  localparam logic [2:0] LLR_SHIFT_DEFAULT  = 3'd4;
  localparam logic [3:0] PRIOR_GAIN_DEFAULT = 4'd4;

endpackage
