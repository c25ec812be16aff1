// ------------------------------------------------------------------
// fakeram_256x128.sv : behavioural model of the fakeram_256x128 macro
// ------------------------------------------------------------------
module fakeram_256x128 (
  output logic [128-1:0] rd_out,
  input  logic [8-1:0] addr_in,
  input  logic          we_in,
  input  logic [128-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [128-1:0] mem [0:256-1];

  // single port, read before write; the output is unknown after an idle cycle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
