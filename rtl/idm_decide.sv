// ------------------------------------------------------------------
// idm_decide.sv : block phase decisions and phase sets
// ------------------------------------------------------------------
module idm_decide
  import idm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // forward and backward metrics of one block
  input  logic         in_valid,
  input  logic [3:0]   in_block,
  input  logic [1:0]   in_slot,
  input  logic [191:0] in_fwd,
  input  logic [191:0] in_bwd,

  // phase set write, for the pass engine
  output logic         write_valid,
  output logic [3:0]   write_block,
  output logic [1:0]   write_slot,

  // phase read of the running pass
  input  logic [1:0]   read_slot,
  input  logic [3:0]   read_block,
  output logic [3:0]   phase_x,
  output logic [3:0]   phase_y
);

  // ----------------------------------------------------------------
  // Stage 1: sums and minimum of each group of four states
  // ----------------------------------------------------------------
  // A later state replaces an earlier one only when strictly smaller,
  // so ties go to the lowest state.
  logic [6:0] group_sum [2][4];
  logic [1:0] group_state [2][4];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int g = 0; g < 4; g++) begin
        logic [6:0] sum [4];
        logic [6:0] low_pair;
        logic [6:0] high_pair;
        logic       low_pick;
        logic       high_pick;
        for (int i = 0; i < 4; i++) begin
          sum[i] = {1'b0, in_fwd[96*p+6*(4*g+i) +: 6]} + {1'b0, in_bwd[96*p+6*(4*g+i) +: 6]};
        end
        low_pick = (sum[1] < sum[0]);
        high_pick = (sum[3] < sum[2]);
        low_pair = low_pick ? sum[1] : sum[0];
        high_pair = high_pick ? sum[3] : sum[2];
        if (high_pair < low_pair) begin
          group_sum[p][g] = high_pair;
          group_state[p][g] = {1'b1, high_pick};
        end else begin
          group_sum[p][g] = low_pair;
          group_state[p][g] = {1'b0, low_pick};
        end
      end
    end
  end

  logic       valid1;
  logic [3:0] block1;
  logic [1:0] slot1;
  logic [6:0] sum1 [2][4];
  logic [1:0] state1 [2][4];
  logic       clock1;

  idm_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (clock1)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= in_valid;
    end
  end

  always_ff @(posedge clock1) begin
    block1 <= in_block;
    slot1 <= in_slot;
    sum1 <= group_sum;
    state1 <= group_state;
  end

  // ----------------------------------------------------------------
  // Stage 2: minimum of the four groups
  // ----------------------------------------------------------------
  logic [3:0] phase [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [6:0] low_pair;
      logic [6:0] high_pair;
      logic [2:0] low_state;
      logic [2:0] high_state;
      if (sum1[p][1] < sum1[p][0]) begin
        low_pair = sum1[p][1];
        low_state = {1'b1, state1[p][1]};
      end else begin
        low_pair = sum1[p][0];
        low_state = {1'b0, state1[p][0]};
      end
      if (sum1[p][3] < sum1[p][2]) begin
        high_pair = sum1[p][3];
        high_state = {1'b1, state1[p][3]};
      end else begin
        high_pair = sum1[p][2];
        high_state = {1'b0, state1[p][2]};
      end
      if (high_pair < low_pair) begin
        phase[p] = {1'b1, high_state};
      end else begin
        phase[p] = {1'b0, low_state};
      end
    end
  end

  // ----------------------------------------------------------------
  // Phase sets, one per slot
  // ----------------------------------------------------------------
  // block b of a set at [8b+7:8b]: X phase low, Y phase high
  logic [127:0] phase_set [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_set
    logic         set_clock;
    logic [127:0] phases;

    idm_clock_gate u_set_gate (
      .clk         (clk),
      .enable      (valid1 & (slot1 == 2'(s))),
      .test_enable (scan_en),
      .gclk        (set_clock)
    );

    always_ff @(posedge set_clock) begin
      for (int b = 0; b < BLOCKS; b++) begin
        if (block1 == 4'(b)) begin
          phases[8*b +: 8] <= {phase[1], phase[0]};
        end
      end
    end

    assign phase_set[s] = phases;
  end

  assign write_valid = valid1;
  assign write_block = block1;
  assign write_slot = slot1;

  // ----------------------------------------------------------------
  // Phase read
  // ----------------------------------------------------------------
  logic [127:0] read_set;
  logic [7:0]   read_pair;

  always_comb begin
    read_set = phase_set[0];
    if (read_slot == 2'd1) begin
      read_set = phase_set[1];
    end
    if (read_slot == 2'd2) begin
      read_set = phase_set[2];
    end
  end

  assign read_pair = read_set[8*read_block +: 8];
  assign phase_x = read_pair[3:0];
  assign phase_y = read_pair[7:4];

endmodule
