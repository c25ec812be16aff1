// ------------------------------------------------------------------
// idm_slice.sv : one demapper slice partition
// ------------------------------------------------------------------
module idm_slice
  import idm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // scan
  input  logic                      scan_en,
  input  logic [23:0]               scan_in,
  output logic [23:0]               scan_out,

  // load stream
  input  logic                      ld_valid,
  input  logic                      ld_sof,
  input  logic [1:0]                ld_tag,
  input  logic [LANE_SYMBOL_BITS-1:0] ld_data,

  // pass commands
  input  logic                      cmd_valid,
  input  logic [1:0]                cmd_tag,
  input  logic [1:0]                cmd_pass,
  input  logic [1:0]                cmd_slot,

  // configuration
  input  logic [3:0]                cfg_bm_shift,
  input  logic [2:0]                cfg_llr_shift,
  input  logic [3:0]                cfg_prior_gain,

  // prior stream
  input  logic                      pri_valid,
  input  logic                      pri_sof,
  input  logic [1:0]                pri_tag,
  input  logic [1:0]                pri_slot,
  input  logic [LANE_PRIOR_BITS-1:0] pri_data,

  // LLR stream
  input  logic [SEQ_BITS-1:0]       llr_next,
  output logic                      llr_valid,
  output logic                      llr_sof,
  output logic [1:0]                llr_tag,
  output logic [1:0]                llr_pass,
  output logic [SEQ_BITS-1:0]       llr_seq,
  output logic [LANE_LLR_BITS-1:0]  llr_data,

  // status
  output logic                      sts_ready,
  output logic                      sts_error
);

endmodule
