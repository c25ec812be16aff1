// ------------------------------------------------------------------
// idm_top.sv : demapper block top level
// ------------------------------------------------------------------
module idm_top
  import idm_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  // symbol input
  input  logic          sym_valid,
  output logic          sym_ready,
  input  logic          sym_sof,
  input  logic [255:0]  sym_data,

  // priors from the decoder
  input  logic          pri_valid,
  output logic          pri_ready,
  input  logic          pri_sof,
  input  logic [1:0]    pri_tag,
  input  logic [511:0]  pri_data,

  // LLRs to the decoder
  output logic          llr_valid,
  input  logic          llr_ready,
  output logic          llr_sof,
  output logic [1:0]    llr_tag,
  output logic [1:0]    llr_pass,
  output logic [639:0]  llr_data,

  // APB
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // scan
  input  logic          scan_en,
  input  logic [103:0]  scan_in,
  output logic [103:0]  scan_out
);

endmodule
