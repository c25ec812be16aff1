// ------------------------------------------------------------------
// idm_tb_rules.sv : slice rules checked inside the RTL
// ------------------------------------------------------------------
`timescale 1ns/1ps

module idm_tb_slice_rules #(
  parameter int SLICE = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       reset_n,
  input logic       ld_valid,
  input logic       ld_sof,
  input logic [6:0] stream_valid,
  input logic       burst_read,
  input logic       store_ce,
  input logic       store_we,
  input logic [5:0] store_addr
);

  localparam string STREAM_NAMES [7] = '{"beat_valid", "finish_valid", "block_valid", "pen_valid",
                                         "fwd_read", "decide_valid", "phase_write"};

  bit        armed = 1'b0;
  logic      reset_last = 1'b1;
  bit        in_frame = 1'b0;
  int        frame_beats = 0;
  bit [63:0] written = '0;

  task automatic broken(input string section, input string why);
    idm_tb.fail($sformatf("slice %0d (%s): %s", SLICE, section, why));
  endtask

  // The checks start one edge after the slice's reset is first seen,
  // because a random start state still acts at that edge.
  always @(posedge clk) begin
    if (armed && !idm_tb.failed) begin

      // load stream
      if (rst_n !== 1'b1) begin
        in_frame = 1'b0;
      end else if (ld_valid === 1'b1) begin
        if (ld_sof === 1'b1) begin
          in_frame = 1'b1;
          frame_beats = 1;
        end else if (!in_frame) begin
          broken("Symbol input and staging", "load beat before the first beat of a frame");
        end else begin
          frame_beats++;
        end
        if (frame_beats == 256) in_frame = 1'b0;
      end

      // trellis store
      if (burst_read === 1'b1 && store_we !== 1'b0)
        broken("Access rules", $sformatf("u_fwd written at word %0d in a cycle of the read burst", store_addr));
      if (store_ce === 1'b1 && store_we === 1'b0) begin
        if (!written[store_addr])
          broken("Access rules", $sformatf("u_fwd word %0d (tag %0d, block %0d) read with no write since its last read",
                                           store_addr, store_addr[5:4], store_addr[3:0]));
        written[store_addr] = 1'b0;
      end
      if (store_ce === 1'b1 && store_we === 1'b1) written[store_addr] = 1'b1;

      // stream pipeline in reset
      if (reset_last === 1'b0)
        for (int i = 0; i < 7; i++)
          if (stream_valid[i] !== 1'b0)
            broken("Resets", $sformatf("%s high after a cycle of the slice's reset", STREAM_NAMES[i]));
    end

    reset_last = reset_n;
    if (reset_n === 1'b0) armed = 1'b1;
  end

endmodule

module idm_tb_rules;

  idm_tb_slice_rules #(.SLICE(0)) u_slice0_rules (
    .clk          (dut.clk),
    .rst_n        (dut.u_slice0.rst_n),
    .reset_n      (dut.u_slice0.reset_n),
    .ld_valid     (dut.u_slice0.ld_valid),
    .ld_sof       (dut.u_slice0.ld_sof),
    .stream_valid ({dut.u_slice0.phase_write, dut.u_slice0.decide_valid, dut.u_slice0.fwd_read,
                    dut.u_slice0.pen_valid, dut.u_slice0.block_valid, dut.u_slice0.finish_valid,
                    dut.u_slice0.beat_valid}),
    .burst_read   (dut.u_slice0.fwd_read),
    .store_ce     (dut.u_slice0.u_trellis_fwd.u_fwd.ce),
    .store_we     (dut.u_slice0.u_trellis_fwd.u_fwd.we),
    .store_addr   (dut.u_slice0.u_trellis_fwd.u_fwd.addr)
  );

  idm_tb_slice_rules #(.SLICE(1)) u_slice1_rules (
    .clk          (dut.clk),
    .rst_n        (dut.u_slice1.rst_n),
    .reset_n      (dut.u_slice1.reset_n),
    .ld_valid     (dut.u_slice1.ld_valid),
    .ld_sof       (dut.u_slice1.ld_sof),
    .stream_valid ({dut.u_slice1.phase_write, dut.u_slice1.decide_valid, dut.u_slice1.fwd_read,
                    dut.u_slice1.pen_valid, dut.u_slice1.block_valid, dut.u_slice1.finish_valid,
                    dut.u_slice1.beat_valid}),
    .burst_read   (dut.u_slice1.fwd_read),
    .store_ce     (dut.u_slice1.u_trellis_fwd.u_fwd.ce),
    .store_we     (dut.u_slice1.u_trellis_fwd.u_fwd.we),
    .store_addr   (dut.u_slice1.u_trellis_fwd.u_fwd.addr)
  );

  idm_tb_slice_rules #(.SLICE(2)) u_slice2_rules (
    .clk          (dut.clk),
    .rst_n        (dut.u_slice2.rst_n),
    .reset_n      (dut.u_slice2.reset_n),
    .ld_valid     (dut.u_slice2.ld_valid),
    .ld_sof       (dut.u_slice2.ld_sof),
    .stream_valid ({dut.u_slice2.phase_write, dut.u_slice2.decide_valid, dut.u_slice2.fwd_read,
                    dut.u_slice2.pen_valid, dut.u_slice2.block_valid, dut.u_slice2.finish_valid,
                    dut.u_slice2.beat_valid}),
    .burst_read   (dut.u_slice2.fwd_read),
    .store_ce     (dut.u_slice2.u_trellis_fwd.u_fwd.ce),
    .store_we     (dut.u_slice2.u_trellis_fwd.u_fwd.we),
    .store_addr   (dut.u_slice2.u_trellis_fwd.u_fwd.addr)
  );

  idm_tb_slice_rules #(.SLICE(3)) u_slice3_rules (
    .clk          (dut.clk),
    .rst_n        (dut.u_slice3.rst_n),
    .reset_n      (dut.u_slice3.reset_n),
    .ld_valid     (dut.u_slice3.ld_valid),
    .ld_sof       (dut.u_slice3.ld_sof),
    .stream_valid ({dut.u_slice3.phase_write, dut.u_slice3.decide_valid, dut.u_slice3.fwd_read,
                    dut.u_slice3.pen_valid, dut.u_slice3.block_valid, dut.u_slice3.finish_valid,
                    dut.u_slice3.beat_valid}),
    .burst_read   (dut.u_slice3.fwd_read),
    .store_ce     (dut.u_slice3.u_trellis_fwd.u_fwd.ce),
    .store_we     (dut.u_slice3.u_trellis_fwd.u_fwd.we),
    .store_addr   (dut.u_slice3.u_trellis_fwd.u_fwd.addr)
  );

endmodule

// The sign-off command's bench reaches no further than the design's ports,
// so this file is compiled in by tools/run_bench.sh alone.
bind idm_tb idm_tb_rules u_rules ();
