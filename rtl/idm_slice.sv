// ------------------------------------------------------------------
// idm_slice.sv : one demapper slice partition
// ------------------------------------------------------------------
module idm_slice
  import idm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // scan
  input  logic                      scan_en,
  input  logic [23:0]               scan_in,
  output logic [23:0]               scan_out,

  // load stream
  input  logic                      ld_valid,
  input  logic                      ld_sof,
  input  logic [1:0]                ld_tag,
  input  logic [LANE_SYMBOL_BITS-1:0] ld_data,

  // pass commands
  input  logic                      cmd_valid,
  input  logic [1:0]                cmd_tag,
  input  logic [1:0]                cmd_pass,
  input  logic [1:0]                cmd_slot,

  // configuration
  input  logic [3:0]                cfg_bm_shift,
  input  logic [2:0]                cfg_llr_shift,
  input  logic [3:0]                cfg_prior_gain,

  // prior stream
  input  logic                      pri_valid,
  input  logic                      pri_sof,
  input  logic [1:0]                pri_tag,
  input  logic [1:0]                pri_slot,
  input  logic [LANE_PRIOR_BITS-1:0] pri_data,

  // LLR stream
  input  logic [SEQ_BITS-1:0]       llr_next,
  output logic                      llr_valid,
  output logic                      llr_sof,
  output logic [1:0]                llr_tag,
  output logic [1:0]                llr_pass,
  output logic [SEQ_BITS-1:0]       llr_seq,
  output logic [LANE_LLR_BITS-1:0]  llr_data,

  // status
  output logic                      sts_ready,
  output logic                      sts_error
);

  // ----------------------------------------------------------------
  // Reset register
  // ----------------------------------------------------------------
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Chains are stitched in layout.
  assign scan_out = '0;

  // ----------------------------------------------------------------
  // Load stream
  // ----------------------------------------------------------------
  logic                        load_write;
  logic [1:0]                  load_tag;
  logic [7:0]                  load_addr;
  logic [LANE_SYMBOL_BITS-1:0] load_data;

  idm_load u_load (
    .clk        (clk),
    .rst_n      (reset_n),
    .ld_valid   (ld_valid),
    .ld_sof     (ld_sof),
    .ld_tag     (ld_tag),
    .ld_data    (ld_data),
    .load_write (load_write),
    .load_tag   (load_tag),
    .load_addr  (load_addr),
    .load_data  (load_data)
  );

  // ----------------------------------------------------------------
  // Prior stream and soft symbols
  // ----------------------------------------------------------------
  logic                       prior_write;
  logic [1:0]                 prior_slot;
  logic [7:0]                 prior_addr;
  logic [LANE_PRIOR_BITS-1:0] prior_wdata;
  logic                       corr_read;
  logic [1:0]                 corr_tag;
  logic [7:0]                 corr_addr;
  logic                       beat_valid;
  logic [7:0]                 beat_word;
  logic [1:0]                 beat_tag;
  logic [1:0]                 beat_slot;
  logic [79:0]                beat_soft;

  idm_soft u_soft (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .pri_valid   (pri_valid),
    .pri_sof     (pri_sof),
    .pri_tag     (pri_tag),
    .pri_slot    (pri_slot),
    .pri_data    (pri_data),
    .prior_write (prior_write),
    .prior_slot  (prior_slot),
    .prior_addr  (prior_addr),
    .prior_data  (prior_wdata),
    .corr_read   (corr_read),
    .corr_tag    (corr_tag),
    .corr_addr   (corr_addr),
    .beat_valid  (beat_valid),
    .beat_word   (beat_word),
    .beat_tag    (beat_tag),
    .beat_slot   (beat_slot),
    .beat_soft   (beat_soft)
  );

  logic stream_start;
  logic stream_end;

  assign stream_start = beat_valid & (beat_word == 8'd0);
  assign stream_end = beat_valid & (beat_word == 8'd255);

  // ----------------------------------------------------------------
  // Stores
  // ----------------------------------------------------------------
  logic                        issue;
  logic [1:0]                  issue_tag;
  logic [1:0]                  issue_slot;
  logic                        issue_prior;
  logic [7:0]                  issue_word;
  logic [LANE_SYMBOL_BITS-1:0] corr_data;
  logic [LANE_SYMBOL_BITS-1:0] demap_data;
  logic [LANE_PRIOR_BITS-1:0]  demap_prior_data;

  idm_stores u_stores (
    .clk              (clk),
    .rst_n            (reset_n),
    .load_write       (load_write),
    .load_tag         (load_tag),
    .load_addr        (load_addr),
    .load_data        (load_data),
    .corr_read        (corr_read),
    .corr_tag         (corr_tag),
    .corr_addr        (corr_addr),
    .corr_data        (corr_data),
    .prior_write      (prior_write),
    .prior_slot       (prior_slot),
    .prior_addr       (prior_addr),
    .prior_wdata      (prior_wdata),
    .demap_read       (issue),
    .demap_tag        (issue_tag),
    .demap_slot       (issue_slot),
    .demap_prior      (issue_prior),
    .demap_addr       (issue_word),
    .demap_data       (demap_data),
    .demap_prior_data (demap_prior_data)
  );

  // ----------------------------------------------------------------
  // Correlation
  // ----------------------------------------------------------------
  logic        block_valid;
  logic [3:0]  block_index;
  logic [1:0]  block_tag;
  logic [63:0] block_corr;
  logic        finish_valid;
  logic [3:0]  finish_index;
  logic [1:0]  finish_tag;
  logic [63:0] finish_corr;

  idm_corr u_corr (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_word   (beat_word),
    .beat_tag    (beat_tag),
    .beat_soft   (beat_soft),
    .sym_data    (corr_data),
    .block_valid (block_valid),
    .block_index (block_index),
    .block_tag   (block_tag),
    .block_corr  (block_corr),
    .finish_valid (finish_valid),
    .finish_index (finish_index),
    .finish_tag   (finish_tag),
    .finish_corr  (finish_corr)
  );

  // ----------------------------------------------------------------
  // Branch metrics
  // ----------------------------------------------------------------
  // One unit serves both recursions: the forward blocks of a stream and
  // the backward burst after it never overlap, and block 15 of a stream
  // feeds both at once. Its input register takes the correlation as it is
  // accumulated or read, so that no select sits in front of the
  // projections.
  logic         burst_valid;
  logic [1:0]   burst_tag;
  logic [63:0]  burst_corr;
  logic [15:0]  tag_bm_shift;

  logic         bm_valid;
  logic [1:0]   bm_tag;
  logic [3:0]   bm_shift;
  logic [63:0]  bm_corr;
  logic [1:0]   bm_side;
  logic         pen_valid;
  logic [1:0]   pen_side;
  logic [191:0] pen;
  logic         pen_forward;
  logic         pen_backward;

  assign bm_valid = finish_valid | burst_valid;
  assign bm_tag = burst_valid ? burst_tag : finish_tag;
  assign bm_shift = tag_bm_shift[4*bm_tag +: 4];
  assign bm_corr = burst_valid ? burst_corr : finish_corr;
  assign bm_side[1] = finish_valid;
  assign bm_side[0] = burst_valid | (finish_valid & (finish_index == 4'd15));

  idm_bm #(
    .SIDE_BITS (2)
  ) u_bm (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (bm_valid),
    .in_shift  (bm_shift),
    .in_corr   (bm_corr),
    .in_side   (bm_side),
    .out_valid (pen_valid),
    .out_side  (pen_side),
    .out_pen   (pen)
  );

  assign pen_forward = pen_valid & pen_side[1];
  assign pen_backward = pen_valid & pen_side[0];

  // ----------------------------------------------------------------
  // Forward recursion and trellis store
  // ----------------------------------------------------------------
  logic         fwd_read;
  logic [5:0]   fwd_read_addr;
  logic [255:0] fwd_read_data;
  logic         fwd_overrun;
  logic         fwd_write_pending;

  idm_trellis_fwd u_trellis_fwd (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .corr_valid    (block_valid),
    .corr_block    (block_index),
    .corr_tag      (block_tag),
    .corr          (block_corr),
    .pen_valid     (pen_forward),
    .pen           (pen),
    .read          (fwd_read),
    .read_addr     (fwd_read_addr),
    .read_data     (fwd_read_data),
    .overrun       (fwd_overrun),
    .write_pending (fwd_write_pending)
  );

  // ----------------------------------------------------------------
  // Backward recursion
  // ----------------------------------------------------------------
  logic         decide_valid;
  logic [3:0]   decide_block;
  logic [1:0]   decide_slot;
  logic [191:0] decide_fwd;
  logic [191:0] decide_bwd;

  idm_trellis_bwd u_trellis_bwd (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .stream_end   (stream_end),
    .stream_tag   (beat_tag),
    .stream_slot  (beat_slot),
    .read         (fwd_read),
    .read_addr    (fwd_read_addr),
    .read_data    (fwd_read_data),
    .corr_valid   (burst_valid),
    .corr_tag     (burst_tag),
    .corr         (burst_corr),
    .pen_valid    (pen_backward),
    .pen          (pen),
    .decide_valid (decide_valid),
    .decide_block (decide_block),
    .decide_slot  (decide_slot),
    .decide_fwd   (decide_fwd),
    .decide_bwd   (decide_bwd)
  );

  // ----------------------------------------------------------------
  // Decisions and phase sets
  // ----------------------------------------------------------------
  logic       phase_write;
  logic [3:0] phase_block;
  logic [1:0] phase_slot;
  logic [1:0] read_slot;
  logic [3:0] read_block;
  logic [3:0] set_phase_x;
  logic [3:0] set_phase_y;

  idm_decide u_decide (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .in_valid    (decide_valid),
    .in_block    (decide_block),
    .in_slot     (decide_slot),
    .in_fwd      (decide_fwd),
    .in_bwd      (decide_bwd),
    .write_valid (phase_write),
    .write_block (phase_block),
    .write_slot  (phase_slot),
    .read_slot   (read_slot),
    .read_block  (read_block),
    .phase_x     (set_phase_x),
    .phase_y     (set_phase_y)
  );

  // ----------------------------------------------------------------
  // Pass engine
  // ----------------------------------------------------------------
  logic       issue_ok;
  logic       read_valid;
  logic       read_sof;
  logic [1:0] read_tag;
  logic [1:0] read_pass;
  logic       read_rotate;
  logic [3:0] read_prior_gain;
  logic [2:0] read_llr_shift;

  idm_slice_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (reset_n),
    .cmd_valid       (cmd_valid),
    .cmd_tag         (cmd_tag),
    .cmd_pass        (cmd_pass),
    .cmd_slot        (cmd_slot),
    .cfg_bm_shift    (cfg_bm_shift),
    .cfg_llr_shift   (cfg_llr_shift),
    .cfg_prior_gain  (cfg_prior_gain),
    .tag_bm_shift    (tag_bm_shift),
    .stream_start    (stream_start),
    .stream_slot     (beat_slot),
    .phase_write     (phase_write),
    .phase_block     (phase_block),
    .phase_slot      (phase_slot),
    .issue_ok        (issue_ok),
    .issue           (issue),
    .issue_tag       (issue_tag),
    .issue_slot      (issue_slot),
    .issue_prior     (issue_prior),
    .issue_word      (issue_word),
    .read_valid      (read_valid),
    .read_sof        (read_sof),
    .read_tag        (read_tag),
    .read_pass       (read_pass),
    .read_slot       (read_slot),
    .read_block      (read_block),
    .read_rotate     (read_rotate),
    .read_prior_gain (read_prior_gain),
    .read_llr_shift  (read_llr_shift),
    .fwd_overrun     (fwd_overrun),
    .sts_ready       (sts_ready),
    .sts_error       (sts_error)
  );

  // ----------------------------------------------------------------
  // Rotation
  // ----------------------------------------------------------------
  // Pass 1 rotates by phase 0 and demaps without priors; its prior store
  // is not read, so the unknown store output is masked.
  localparam int ROTATE_SIDE_BITS = 13 + LANE_PRIOR_BITS;

  logic [3:0]                  phase_x;
  logic [3:0]                  phase_y;
  logic [LANE_PRIOR_BITS-1:0]  read_prior;
  logic [ROTATE_SIDE_BITS-1:0] rotate_side_in;
  logic [ROTATE_SIDE_BITS-1:0] rotate_side_out;
  logic [LANE_SYMBOL_BITS-1:0] rot_word;

  assign phase_x = read_rotate ? set_phase_x : 4'd0;
  assign phase_y = read_rotate ? set_phase_y : 4'd0;
  assign read_prior = read_rotate ? demap_prior_data : '0;
  assign rotate_side_in = {read_valid, read_sof, read_tag, read_pass, read_prior_gain, read_llr_shift, read_prior};

  idm_rotate #(
    .SIDE_BITS (ROTATE_SIDE_BITS)
  ) u_rotate (
    .clk      (clk),
    .sym_word (demap_data),
    .phase_x  (phase_x),
    .phase_y  (phase_y),
    .side_in  (rotate_side_in),
    .rot_word (rot_word),
    .side_out (rotate_side_out)
  );

  // ----------------------------------------------------------------
  // Demapper
  // ----------------------------------------------------------------
  logic [LANE_PRIOR_BITS-1:0] rot_prior;
  logic [3:0]                 rot_prior_gain;
  logic [2:0]                 rot_llr_shift;
  logic [5:0]                 demap_side_in;
  logic [5:0]                 demap_side_out;
  logic [LANE_LLR_BITS-1:0]   llr_word;

  assign rot_prior = rotate_side_out[LANE_PRIOR_BITS-1:0];
  assign rot_llr_shift = rotate_side_out[LANE_PRIOR_BITS +: 3];
  assign rot_prior_gain = rotate_side_out[LANE_PRIOR_BITS+3 +: 4];
  assign demap_side_in = rotate_side_out[LANE_PRIOR_BITS+7 +: 6];

  idm_demap #(
    .SIDE_BITS (6)
  ) u_demap (
    .clk        (clk),
    .rot_word   (rot_word),
    .prior_word (rot_prior),
    .prior_gain (rot_prior_gain),
    .llr_shift  (rot_llr_shift),
    .side_in    (demap_side_in),
    .llr_word   (llr_word),
    .side_out   (demap_side_out)
  );

  // ----------------------------------------------------------------
  // LLR output
  // ----------------------------------------------------------------
  idm_llr_out u_llr_out (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .beat_valid (demap_side_out[5]),
    .beat_sof   (demap_side_out[4]),
    .beat_tag   (demap_side_out[3:2]),
    .beat_pass  (demap_side_out[1:0]),
    .beat_data  (llr_word),
    .issue      (issue),
    .issue_ok   (issue_ok),
    .llr_next   (llr_next),
    .llr_valid  (llr_valid),
    .llr_sof    (llr_sof),
    .llr_tag    (llr_tag),
    .llr_pass   (llr_pass),
    .llr_seq    (llr_seq),
    .llr_data   (llr_data)
  );

  // Assertions apply once the reset has been held for seven cycles, so
  // that a random start state in the reset chain cannot arm them early.
  logic [2:0] checks_reset_cycles = 3'd0;
  logic       checks_armed        = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n)
      checks_reset_cycles <= 3'd0;
    else if (checks_reset_cycles != 3'd7)
      checks_reset_cycles <= checks_reset_cycles + 3'd1;
    if (checks_reset_cycles == 3'd6 && !reset_n)
      checks_armed <= 1'b1;
  end

  // ----------------------------------------------------------------
  // Trellis store sharing
  // ----------------------------------------------------------------
  a_bm_shared: assert property (@(posedge clk) disable iff (!checks_armed || !reset_n)
    !(finish_valid && burst_valid))
    else $error("branch metrics: forward block during the backward burst");

  a_block15_written: assert property (@(posedge clk) disable iff (!checks_armed || !reset_n)
    fwd_read && fwd_read_addr[3:0] == 4'd15 |-> !fwd_write_pending)
    else $error("trellis store: block 15 read before its forward write");

endmodule
