// ------------------------------------------------------------------
// idm_sym_in.sv : symbol input register and framing
// ------------------------------------------------------------------
module idm_sym_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_valid,

  // symbol port
  input  logic         sym_valid,
  output logic         sym_ready,
  input  logic         sym_sof,
  input  logic [255:0] sym_data,

  // staging macros
  input  logic [1:0]   stage_full,
  output logic         wr_valid,
  output logic         wr_macro,
  output logic [7:0]   wr_addr,
  output logic [255:0] wr_data,
  output logic         wr_last,

  output logic         sof_error
);

  logic         in_take;
  logic         in_sof;
  logic [255:0] in_data;

  logic       in_frame;
  logic [6:0] beat;
  logic [1:0] position;
  logic       in_frame_next;
  logic [6:0] beat_next;
  logic [1:0] position_next;
  logic [6:0] word;
  logic       write;
  logic       frame_end;
  logic       error;
  logic       may_end;
  logic [1:0] position_after;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_take <= 1'b0;
    end else begin
      in_take <= sym_valid & sym_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_sof <= sym_sof;
    in_data <= sym_data;
  end

  // framing of the registered beat
  always_comb begin
    in_frame_next = in_frame;
    beat_next = beat;
    position_next = position;
    write = 1'b0;
    frame_end = 1'b0;
    error = 1'b0;
    if (in_take) begin
      if (in_sof) begin
        error = in_frame;
        write = 1'b1;
        in_frame_next = 1'b1;
        beat_next = 7'd1;
      end else if (in_frame) begin
        write = 1'b1;
        beat_next = beat + 7'd1;
        if (beat == 7'd127) begin
          frame_end = 1'b1;
          in_frame_next = 1'b0;
          position_next = position + 2'd1;
        end
      end else begin
        error = 1'b1;
      end
    end
  end

  assign word = in_sof ? 7'd0 : beat;

  // staging macro write
  assign wr_valid = write;
  assign wr_last = frame_end & position[0];
  assign wr_macro = position[1];
  assign wr_addr = {position[0], word};
  assign wr_data = in_data;

  // Ready is registered, and the beat now at the port is framed only
  // next cycle, so ready looks two beats ahead: where the beat at the
  // port may end a frame, the macro of the following frame must accept
  // as well.
  assign may_end = in_frame_next & (beat_next == 7'd127);
  assign position_after = position_next + 2'd1;

  // framing state and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      beat <= 7'd0;
      position <= 2'd0;
      sof_error <= 1'b0;
      sym_ready <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      beat <= beat_next;
      position <= position_next;
      sof_error <= error;
      sym_ready <= cfg_valid & ~stage_full[position_next[1]] & ~(may_end & stage_full[position_after[1]]);
    end
  end

endmodule
