// ------------------------------------------------------------------
// idm_pri_split.sv : prior input register and stream checks
// ------------------------------------------------------------------
module idm_pri_split (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_valid,

  // prior port
  input  logic         pri_valid,
  output logic         pri_ready,
  input  logic         pri_sof,
  input  logic [1:0]   pri_tag,
  input  logic [511:0] pri_data,

  // scheduler
  input  logic [3:0]   tag_awaits,
  input  logic [3:0]   tag_final,
  input  logic [7:0]   tag_slots,
  input  logic         pass_done,
  input  logic [1:0]   pass_tag,
  input  logic         flush,
  output logic         stream_done,
  output logic [1:0]   stream_tag,

  output logic         tag_error,
  output logic         sof_error,

  // prior streams to the slices, one set of controls per slice
  output logic [3:0]   lane_valid,
  output logic [3:0]   lane_sof,
  output logic [7:0]   lane_tag,
  output logic [7:0]   lane_slot,
  output logic [511:0] lane_data
);

  logic         in_take;
  logic         in_sof;
  logic [1:0]   in_tag;
  logic [511:0] in_data;

  logic [3:0] pass_mask;
  logic [3:0] done_mask;
  logic [3:0] awaits;

  logic       open;
  logic [7:0] count;
  logic       forward;
  logic [1:0] slot;

  logic       open_next;
  logic [7:0] count_next;
  logic       forward_next;
  logic [1:0] tag_next;
  logic [1:0] slot_next;
  logic       beat_forward;
  logic       beat_last;
  logic       beat_tag_error;
  logic       beat_sof_error;

  // input register, at the port pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_take <= 1'b0;
    end else begin
      in_take <= pri_valid & pri_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_sof <= pri_sof;
    in_tag <= pri_tag;
    in_data <= pri_data;
  end

  // The scheduler's state lags the port by one cycle, so the pass that
  // ended and the stream that ended last cycle are applied here.
  assign pass_mask = (pass_done & ~tag_final[pass_tag]) ? (4'b0001 << pass_tag) : 4'b0000;
  assign done_mask = stream_done ? (4'b0001 << stream_tag) : 4'b0000;
  assign awaits = (tag_awaits | pass_mask) & ~done_mask & {4{~flush}};

  // stream checks
  always_comb begin
    open_next = open;
    count_next = count;
    forward_next = forward & ~flush;
    tag_next = stream_tag;
    slot_next = slot;
    beat_forward = 1'b0;
    beat_last = 1'b0;
    beat_tag_error = 1'b0;
    beat_sof_error = 1'b0;
    if (in_take) begin
      if (in_sof) begin
        beat_sof_error = open;
        beat_tag_error = ~awaits[in_tag];
        beat_forward = awaits[in_tag];
        open_next = 1'b1;
        count_next = 8'd1;
        forward_next = awaits[in_tag];
        tag_next = in_tag;
        slot_next = tag_slots[2*in_tag +: 2];
      end else if (open) begin
        beat_forward = forward & ~flush;
        count_next = count + 8'd1;
        if (count == 8'd255) begin
          open_next = 1'b0;
          beat_last = forward & ~flush;
        end
      end else begin
        beat_sof_error = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      count <= 8'd0;
      forward <= 1'b0;
      stream_tag <= 2'd0;
      slot <= 2'd0;
      stream_done <= 1'b0;
      tag_error <= 1'b0;
      sof_error <= 1'b0;
      pri_ready <= 1'b0;
    end else begin
      open <= open_next;
      count <= count_next;
      forward <= forward_next;
      stream_tag <= tag_next;
      slot <= slot_next;
      stream_done <= beat_last;
      tag_error <= beat_tag_error;
      sof_error <= beat_sof_error;
      pri_ready <= cfg_valid;
    end
  end

  // Lanes to the slices
  // Each slice registers its lane at its pins, so the checked beat leaves
  // here unregistered and has the whole cycle to reach the west slices.
  assign lane_valid = {4{beat_forward}};
  assign lane_sof = {4{in_sof}};
  assign lane_tag = {4{tag_next}};
  assign lane_slot = {4{slot_next}};
  assign lane_data = in_data;

endmodule
