// ------------------------------------------------------------------
// idm_trellis_fwd.sv : forward recursion and trellis store
// ------------------------------------------------------------------
module idm_trellis_fwd
  import idm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // block correlation
  input  logic         corr_valid,
  input  logic [3:0]   corr_block,
  input  logic [1:0]   corr_tag,
  input  logic [63:0]  corr,

  // branch metrics of the same block, two cycles later
  input  logic         pen_valid,
  input  logic [191:0] pen,

  // read port of the backward recursion
  input  logic         read,
  input  logic [5:0]   read_addr,
  output logic [255:0] read_data,

  // buffer faults and state
  output logic         overrun,
  output logic         write_pending
);

  // ----------------------------------------------------------------
  // Correlation hold
  // ----------------------------------------------------------------
  // The correlation, block and tag of the last block stay here until
  // its word is written, which the next block cannot precede.
  logic [63:0] corr_hold;
  logic [3:0]  block_hold;
  logic [1:0]  tag_hold;
  logic        hold_clock;

  idm_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (corr_valid),
    .test_enable (scan_en),
    .gclk        (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    corr_hold <= corr;
    block_hold <= corr_block;
    tag_hold <= corr_tag;
  end

  // ----------------------------------------------------------------
  // Add-compare-select
  // ----------------------------------------------------------------
  logic [5:0]   metric [2][16];
  logic [191:0] metrics;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [6:0] total [16];
      logic       high;
      high = 1'b1;
      for (int k = 0; k < 16; k++) begin
        logic [5:0] left;
        logic [5:0] middle;
        logic [5:0] right;
        logic [5:0] least;
        left = metrics[96*p+6*((k+15)%16) +: 6];
        middle = metrics[96*p+6*k +: 6];
        right = metrics[96*p+6*((k+1)%16) +: 6];
        least = middle;
        if (left < least) begin
          least = left;
        end
        if (right < least) begin
          least = right;
        end
        total[k] = {1'b0, least} + {1'b0, pen[96*p+6*k +: 6]};
        high = high & (total[k] >= 7'd32);
      end
      for (int k = 0; k < 16; k++) begin
        metric[p][k] = total[k][6] ? 6'd63 : total[k][5:0];
        if (high) begin
          metric[p][k][5] = 1'b0;
        end
      end
    end
  end

  // The metrics start from zero before block 0: the register is cleared
  // when block 0's correlation arrives, after the previous block's write.
  logic clear;
  logic metric_clock;

  assign clear = corr_valid & (corr_block == 4'd0);

  idm_clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (pen_valid | clear),
    .test_enable (scan_en),
    .gclk        (metric_clock)
  );

  always_ff @(posedge metric_clock) begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 16; k++) begin
        metrics[96*p+6*k +: 6] <= clear ? 6'd0 : metric[p][k];
      end
    end
  end

  // ----------------------------------------------------------------
  // Write buffer
  // ----------------------------------------------------------------
  // The metric register and the correlation hold form the one-word
  // buffer: a write that meets the read burst waits there and goes in
  // the first cycle without a read.
  logic write;

  assign write = write_pending & ~read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      overrun <= 1'b0;
    end else begin
      write_pending <= pen_valid | (write_pending & read);
      overrun <= write_pending & read & (corr_valid | pen_valid);
    end
  end

  // Assertions apply once the reset has been held for seven cycles, so
  // that a random start state in the reset chain cannot arm them early.
  logic [2:0] checks_reset_cycles = 3'd0;
  logic       checks_armed        = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n)
      checks_reset_cycles <= 3'd0;
    else if (checks_reset_cycles != 3'd7)
      checks_reset_cycles <= checks_reset_cycles + 3'd1;
    if (checks_reset_cycles == 3'd6 && !rst_n)
      checks_armed <= 1'b1;
  end

  a_no_overrun: assert property (@(posedge clk) disable iff (!checks_armed || !rst_n)
    !(write_pending && read && (corr_valid || pen_valid)))
    else $error("trellis store: forward write buffer overrun");

  // ----------------------------------------------------------------
  // Trellis store
  // ----------------------------------------------------------------
  logic [5:0]   store_addr;
  logic [255:0] store_wdata;

  assign store_addr = read ? read_addr : {tag_hold, block_hold};
  assign store_wdata = {corr_hold, metrics};

  idm_sram_64x256 u_fwd (
    .clk   (clk),
    .ce    (read | write),
    .we    (write),
    .addr  (store_addr),
    .wdata (store_wdata),
    .rdata (read_data)
  );

endmodule
