// ------------------------------------------------------------------
// idm_llr_merge.sv : LLR output register and lockstep check
// ------------------------------------------------------------------
module idm_llr_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // slice lanes
  input  logic [3:0]   lane_valid,
  input  logic [3:0]   lane_sof,
  input  logic [7:0]   lane_tag,
  input  logic [7:0]   lane_pass,
  input  logic [15:0]  lane_seq,
  input  logic [639:0] lane_data,
  output logic [3:0]   llr_next,

  // LLR port
  output logic         llr_valid,
  input  logic         llr_ready,
  output logic         llr_sof,
  output logic [1:0]   llr_tag,
  output logic [1:0]   llr_pass,
  output logic [639:0] llr_data,

  output logic         pass_done,
  output logic [1:0]   pass_tag,
  output logic         lockstep_error
);

  logic        load;
  logic        sent;
  logic        pass_end;
  logic [7:0]  beat_count;
  logic [9:0]  held_fields [4];
  logic [9:0]  taken_fields;
  logic        compare;
  logic        mismatch;
  logic [3:0]  data_clk;

  // Only the beat numbered llr_next is taken, and only into a free or
  // emptying register; the slices replay whatever was not taken.
  // Lane 1 decides, because its slice pins face the east column; lane 0
  // comes from across the east slice, too late for the load enable, and
  // its valid and sequence fields are checked like those of every lane.
  assign load = lane_valid[1] & (lane_seq[7:4] == llr_next) & (~llr_valid | llr_ready);
  assign sent = llr_valid & llr_ready;
  assign pass_end = sent & ~llr_sof & (beat_count == 8'd255);

  // Lockstep check
  // Every lane is registered at its slice and compared in the cycle after
  // the load with the fields that the output register already holds, so
  // no slice-to-slice crossing feeds the compare tree.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      held_fields[k] <= {lane_valid[k], lane_sof[k], lane_tag[2*k +: 2], lane_pass[2*k +: 2],
                         lane_seq[4*k +: 4]};
    end
  end

  assign taken_fields = {1'b1, llr_sof, llr_tag, llr_pass, llr_next - 4'd1};

  always_comb begin
    mismatch = 1'b0;
    for (int k = 0; k < 4; k++) begin
      mismatch = mismatch | (held_fields[k] != taken_fields);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_next <= 4'd0;
      beat_count <= 8'd0;
      pass_done <= 1'b0;
      compare <= 1'b0;
      lockstep_error <= 1'b0;
    end else begin
      llr_valid <= load | (llr_valid & ~llr_ready);
      if (load) begin
        llr_next <= llr_next + 4'd1;
      end
      if (sent) begin
        beat_count <= llr_sof ? 8'd1 : beat_count + 8'd1;
      end
      pass_done <= pass_end;
      compare <= load;
      lockstep_error <= compare & mismatch;
    end
  end

  // beat fields from lane 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_sof <= 1'b0;
      llr_tag <= '0;
      llr_pass <= '0;
    end else if (load) begin
      llr_sof <= lane_sof[0];
      llr_tag <= lane_tag[1:0];
      llr_pass <= lane_pass[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (sent) begin
      pass_tag <= llr_tag;
    end
  end

  // beat data, clock gated by the load, one gate per lane
  for (genvar k = 0; k < 4; k++) begin : g_lane
    idm_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (data_clk[k])
    );

    always_ff @(posedge data_clk[k]) begin
      llr_data[160*k +: 160] <= lane_data[160*k +: 160];
    end
  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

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

  a_llr_hold : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    llr_valid && !llr_ready |-> !load)
    else $error("llr output register overwritten while held");

  a_llr_stable : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    llr_valid && !llr_ready |=> llr_valid && $stable(llr_data) && $stable(llr_tag)
                                && $stable(llr_pass) && $stable(llr_sof))
    else $error("llr port changed while held");

endmodule
