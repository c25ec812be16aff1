// ------------------------------------------------------------------
// idm_reset_ctrl.sv : reset synchronizers and distribution
// ------------------------------------------------------------------
module idm_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  output logic core_rst_n,
  output logic slice_rst_n,
  output logic apb_rst_n,
  output logic apb_active
);

  // core reset
  idm_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  // distribution register toward the slices
  always_ff @(posedge clk) begin
    slice_rst_n <= core_rst_n;
  end

  // APB reset
  idm_sync u_apb_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_rst_n)
  );

  // APB reset seen from the core. While it is low the pclk side may not
  // yet have been cleared, so the core takes no transfer from it.
  idm_sync u_apb_active_sync (
    .clk (clk),
    .d   (presetn),
    .q   (apb_active)
  );

endmodule
