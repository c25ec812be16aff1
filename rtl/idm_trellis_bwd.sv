// ------------------------------------------------------------------
// idm_trellis_bwd.sv : backward recursion over a finished stream
// ------------------------------------------------------------------
module idm_trellis_bwd
  import idm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // last prior beat of a stream
  input  logic         stream_end,
  input  logic [1:0]   stream_tag,
  input  logic [1:0]   stream_slot,

  // trellis store reads
  output logic         read,
  output logic [5:0]   read_addr,
  input  logic [255:0] read_data,

  // correlations toward the branch metrics, as read
  output logic         corr_valid,
  output logic [1:0]   corr_tag,
  output logic [63:0]  corr,

  // branch metrics of blocks 15 down to 1
  input  logic         pen_valid,
  input  logic [191:0] pen,

  // metrics toward the decision
  output logic         decide_valid,
  output logic [3:0]   decide_block,
  output logic [1:0]   decide_slot,
  output logic [191:0] decide_fwd,
  output logic [191:0] decide_bwd
);

  // ----------------------------------------------------------------
  // Read sequence
  // ----------------------------------------------------------------
  // Steps 2 to 16 read blocks 14 down to 0, one a cycle, so that each
  // block's branch metrics and forward metrics meet its backward metrics.
  // Step 17 leaves the store to the forward write of block 15, which the
  // burst has held back, and step 18 reads that block for its decision.
  logic       active;
  logic [4:0] step;
  logic [1:0] tag;
  logic [1:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= 5'd0;
    end else if (stream_end) begin
      active <= 1'b1;
      step <= 5'd1;
    end else if (active) begin
      active <= (step != 5'd18);
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_end) begin
      tag <= stream_tag;
      slot <= stream_slot;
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

  a_one_burst: assert property (@(posedge clk) disable iff (!checks_armed || !rst_n)
    stream_end |-> !active)
    else $error("backward recursion: stream end during a burst");

  logic [3:0] read_block;

  assign read_block = (step == 5'd18) ? 4'd15 : 4'(5'd16 - step);
  assign read = active & (step >= 5'd2) & (step != 5'd17);
  assign read_addr = {tag, read_block};

  // ----------------------------------------------------------------
  // Read data register and forward metric delay
  // ----------------------------------------------------------------
  logic         valid1;
  logic [3:0]   block1;
  logic         valid2;
  logic [3:0]   block2;
  logic         valid3;
  logic [3:0]   block3;
  logic [191:0] fwd1;
  logic [191:0] fwd2;
  logic [191:0] fwd3;
  logic         valid0;
  logic [3:0]   block0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid0 <= read;
      valid1 <= valid0;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    block0 <= read_block;
    block1 <= block0;
    block2 <= block1;
    block3 <= block2;
  end

  logic clock1;
  logic clock2;
  logic clock3;

  idm_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (valid0),
    .test_enable (scan_en),
    .gclk        (clock1)
  );

  idm_clock_gate u_gate2 (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gclk        (clock2)
  );

  idm_clock_gate u_gate3 (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gclk        (clock3)
  );

  always_ff @(posedge clock1) begin
    fwd1 <= read_data[191:0];
  end

  always_ff @(posedge clock2) begin
    fwd2 <= fwd1;
  end

  always_ff @(posedge clock3) begin
    fwd3 <= fwd2;
  end

  // ----------------------------------------------------------------
  // Correlations of blocks 14 down to 1
  // ----------------------------------------------------------------
  // The branch metrics register them with their own input.
  assign corr_valid = valid0 & (block0 != 4'd0) & (block0 != 4'd15);
  assign corr_tag = tag;
  assign corr = read_data[255:192];

  // ----------------------------------------------------------------
  // Add-compare-select
  // ----------------------------------------------------------------
  logic [191:0] metrics;
  logic [5:0]   metric [2][16];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [6:0] total [16];
      logic       high;
      high = 1'b1;
      for (int j = 0; j < 16; j++) begin
        total[j] = {1'b0, metrics[96*p+6*j +: 6]} + {1'b0, pen[96*p+6*j +: 6]};
        high = high & (total[j] >= 7'd32);
      end
      // Every sum is a candidate of some state, so all new values reach
      // 32 exactly when all sums do; the flag then needs no minimum.
      for (int k = 0; k < 16; k++) begin
        logic [6:0] left;
        logic [6:0] middle;
        logic [6:0] right;
        logic [6:0] least;
        left = total[(k+15)%16];
        middle = total[k];
        right = total[(k+1)%16];
        least = middle;
        if (left < least) begin
          least = left;
        end
        if (right < least) begin
          least = right;
        end
        metric[p][k] = least[6] ? 6'd63 : least[5:0];
        if (high) begin
          metric[p][k][5] = 1'b0;
        end
      end
    end
  end

  // The backward metrics of block 15 are zero. The register is cleared
  // when the stream ends, five cycles before block 15's branch metrics
  // reach it, and again once block 0 has taken its metrics, for the
  // decision of block 15 that follows.
  logic clear;
  logic metric_clock;

  assign clear = stream_end | (valid2 & (block2 == 4'd15));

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

  a_clear_apart: assert property (@(posedge clk) disable iff (!checks_armed || !rst_n)
    !(pen_valid && clear))
    else $error("backward recursion: metrics cleared during the recursion");

  // ----------------------------------------------------------------
  // Decision inputs
  // ----------------------------------------------------------------
  assign decide_valid = valid3;
  assign decide_block = block3;
  assign decide_slot = slot;
  assign decide_fwd = fwd3;
  assign decide_bwd = metrics;

endmodule
