// ------------------------------------------------------------------
// idm_llr_merge.sv : LLR output buffer and lockstep check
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

  logic         load;
  logic         sent;
  logic [1:0]   fill;
  logic [1:0]   fill_next;
  logic         write_entry;
  logic [4:0]   read_entry;
  logic         sent_reg;
  logic         sent_sof;
  logic [1:0]   sent_tag;
  logic         pass_end;
  logic [7:0]   beat_count;
  logic [9:0]   held_fields [4];
  logic [9:0]   taken_fields;
  logic         compare;
  logic         mismatch;
  logic [1:0]   entry_sof;
  logic [1:0]   entry_tag [2];
  logic [1:0]   entry_pass [2];
  logic [639:0] entry0_data;
  logic [639:0] entry1_data;
  logic [7:0]   data_clk;

  // Only the beat numbered llr_next is taken, and only into a free entry
  // of the two-entry buffer; the slices replay whatever was not taken.
  // The fill count is a register, so llr_ready never reaches the load.
  // Lane 1 decides, because its slice pins face the east column; lane 0
  // comes from across the east slice, too late for the load enable, and
  // its valid and sequence fields are checked like those of every lane.
  assign load = lane_valid[1] & (lane_seq[7:4] == llr_next) & (fill != 2'd2);
  assign sent = llr_valid & llr_ready;
  assign fill_next = fill + {1'b0, load} - {1'b0, sent};

  // buffer state
  // llr_ready loads only the fill count, llr_valid, the read select
  // copies (one per lane and one for the beat fields) and the transfer
  // register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 2'd0;
      llr_valid <= 1'b0;
      write_entry <= 1'b0;
      read_entry <= 5'd0;
      sent_reg <= 1'b0;
      llr_next <= 4'd0;
    end else begin
      fill <= fill_next;
      llr_valid <= fill_next != 2'd0;
      if (load) begin
        write_entry <= ~write_entry;
        llr_next <= llr_next + 4'd1;
      end
      if (sent) begin
        read_entry <= ~read_entry;
      end
      sent_reg <= sent;
    end
  end

  // beat fields from lane 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_sof <= 2'b00;
      entry_tag[0] <= 2'd0;
      entry_tag[1] <= 2'd0;
      entry_pass[0] <= 2'd0;
      entry_pass[1] <= 2'd0;
    end else if (load) begin
      entry_sof[write_entry] <= lane_sof[0];
      entry_tag[write_entry] <= lane_tag[1:0];
      entry_pass[write_entry] <= lane_pass[1:0];
    end
  end

  assign llr_sof = entry_sof[read_entry[4]];
  assign llr_tag = entry_tag[read_entry[4]];
  assign llr_pass = entry_pass[read_entry[4]];

  // Beat data
  // The free entry takes the lanes in every cycle, so its clock gates
  // hang on the buffer's own registers only. A beat that is not loaded
  // leaves the fill count as it was and is overwritten unseen.
  for (genvar k = 0; k < 4; k++) begin : g_lane
    idm_clock_gate u_entry0_gate (
      .clk         (clk),
      .enable      (~fill[1] & ~write_entry),
      .test_enable (scan_en),
      .gclk        (data_clk[k])
    );

    idm_clock_gate u_entry1_gate (
      .clk         (clk),
      .enable      (~fill[1] & write_entry),
      .test_enable (scan_en),
      .gclk        (data_clk[4 + k])
    );

    always_ff @(posedge data_clk[k]) begin
      entry0_data[160*k +: 160] <= lane_data[160*k +: 160];
    end

    always_ff @(posedge data_clk[4 + k]) begin
      entry1_data[160*k +: 160] <= lane_data[160*k +: 160];
    end

    assign llr_data[160*k +: 160] = read_entry[k] ? entry1_data[160*k +: 160] : entry0_data[160*k +: 160];
  end

  // Pass end
  // The port's beats are counted from the transfer register, a cycle
  // after the transfer.
  always_ff @(posedge clk) begin
    sent_sof <= llr_sof;
    sent_tag <= llr_tag;
  end

  assign pass_end = sent_reg & ~sent_sof & (beat_count == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 8'd0;
      pass_done <= 1'b0;
    end else begin
      if (sent_reg) begin
        beat_count <= sent_sof ? 8'd1 : beat_count + 8'd1;
      end
      pass_done <= pass_end;
    end
  end

  always_ff @(posedge clk) begin
    if (sent_reg) begin
      pass_tag <= sent_tag;
    end
  end

  // Lockstep check
  // Every lane is registered at its slice and compared in the cycle after
  // the load with the fields of the entry just written, so no
  // slice-to-slice crossing feeds the compare tree.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      held_fields[k] <= {lane_valid[k], lane_sof[k], lane_tag[2*k +: 2], lane_pass[2*k +: 2],
                         lane_seq[4*k +: 4]};
    end
  end

  assign taken_fields = {1'b1, entry_sof[~write_entry], entry_tag[~write_entry], entry_pass[~write_entry],
                         llr_next - 4'd1};

  always_comb begin
    mismatch = 1'b0;
    for (int k = 0; k < 4; k++) begin
      mismatch = mismatch | (held_fields[k] != taken_fields);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare <= 1'b0;
      lockstep_error <= 1'b0;
    end else begin
      compare <= load;
      lockstep_error <= compare & mismatch;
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

  a_llr_fill : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    llr_valid == (fill != 2'd0) && (fill != 2'd2 || !load))
    else $error("llr output buffer overrun or llr_valid off its fill count");

  a_llr_stable : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    llr_valid && !llr_ready |=> llr_valid && $stable(llr_data) && $stable(llr_tag)
                                && $stable(llr_pass) && $stable(llr_sof))
    else $error("llr port changed while held");

endmodule
