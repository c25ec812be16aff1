// ------------------------------------------------------------------
// idm_load.sv : load stream input and symbol store writes
// ------------------------------------------------------------------
module idm_load
  import idm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // load stream pins
  input  logic                        ld_valid,
  input  logic                        ld_sof,
  input  logic [1:0]                  ld_tag,
  input  logic [LANE_SYMBOL_BITS-1:0] ld_data,

  // symbol store write
  output logic                        load_write,
  output logic [1:0]                  load_tag,
  output logic [7:0]                  load_addr,
  output logic [LANE_SYMBOL_BITS-1:0] load_data
);

  // ----------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------
  logic                        in_valid;
  logic                        in_sof;
  logic [1:0]                  in_tag;
  logic [LANE_SYMBOL_BITS-1:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ld_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_sof <= ld_sof;
    in_tag <= ld_tag;
    in_data <= ld_data;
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

  assign load_write = in_valid;
  assign load_tag = in_tag;
  assign load_addr = word;
  assign load_data = in_data;

endmodule
