// ------------------------------------------------------------------
// idm_top.sv : demapper block top level
// ------------------------------------------------------------------
module idm_top
  import idm_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  // symbol input
  input  logic          sym_valid,
  output logic          sym_ready,
  input  logic          sym_sof,
  input  logic [255:0]  sym_data,

  // priors from the decoder
  input  logic          pri_valid,
  output logic          pri_ready,
  input  logic          pri_sof,
  input  logic [1:0]    pri_tag,
  input  logic [511:0]  pri_data,

  // LLRs to the decoder
  output logic          llr_valid,
  input  logic          llr_ready,
  output logic          llr_sof,
  output logic [1:0]    llr_tag,
  output logic [1:0]    llr_pass,
  output logic [639:0]  llr_data,

  // APB
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // scan
  input  logic          scan_en,
  input  logic [103:0]  scan_in,
  output logic [103:0]  scan_out
);

  // ----------------------------------------------------------------
  // Nets
  // ----------------------------------------------------------------

  logic         core_rst_n;
  logic         slice_rst_n;
  logic         apb_rst_n;
  logic         apb_active;

  logic         cfg_valid;
  logic [3:0]   cfg_bm_shift;
  logic [2:0]   cfg_llr_shift;
  logic [3:0]   cfg_prior_gain;
  logic         flush;

  logic [1:0]   stage_full;
  logic         wr_valid;
  logic         wr_macro;
  logic [7:0]   wr_addr;
  logic [255:0] wr_data;
  logic         wr_last;
  logic         sym_sof_error;

  logic         tag_free;
  logic [1:0]   tag_lowest;
  logic         load_start;
  logic         load_done;
  logic [1:0]   load_tag;
  logic [3:0]   ld_valid;
  logic [3:0]   ld_sof;
  logic [511:0] ld_data;

  logic [3:0]   tag_awaits;
  logic [3:0]   tag_final;
  logic [7:0]   tag_slots;
  logic         stream_done;
  logic [1:0]   stream_tag;
  logic         pri_tag_error;
  logic         pri_sof_error;
  logic [3:0]   lane_pri_valid;
  logic [3:0]   lane_pri_sof;
  logic [7:0]   lane_pri_tag;
  logic [7:0]   lane_pri_slot;
  logic [511:0] lane_pri_data;

  logic         pass_done;
  logic [1:0]   pass_tag;
  logic         lockstep_error;
  logic [3:0]   llr_next;
  logic [3:0]   lane_llr_valid;
  logic [3:0]   lane_llr_sof;
  logic [7:0]   lane_llr_tag;
  logic [7:0]   lane_llr_pass;
  logic [15:0]  lane_llr_seq;
  logic [639:0] lane_llr_data;

  logic [3:0]   sts_ready;
  logic [3:0]   sts_error;
  logic         slice_error;
  logic         cmd_valid;
  logic [1:0]   cmd_tag;
  logic [1:0]   cmd_pass;
  logic [1:0]   cmd_slot;

  // ----------------------------------------------------------------
  // Control plane
  // ----------------------------------------------------------------

  idm_reset_ctrl u_reset_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .core_rst_n  (core_rst_n),
    .slice_rst_n (slice_rst_n),
    .apb_rst_n   (apb_rst_n),
    .apb_active  (apb_active)
  );

  idm_apb_regs u_apb_regs (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .apb_active     (apb_active),
    .events         ({slice_error, lockstep_error, pri_sof_error, pri_tag_error, sym_sof_error}),
    .cfg_valid      (cfg_valid),
    .cfg_bm_shift   (cfg_bm_shift),
    .cfg_llr_shift  (cfg_llr_shift),
    .cfg_prior_gain (cfg_prior_gain),
    .flush          (flush)
  );

  idm_sched u_sched (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tag_free    (tag_free),
    .tag_lowest  (tag_lowest),
    .load_start  (load_start),
    .load_done   (load_done),
    .load_tag    (load_tag),
    .tag_awaits  (tag_awaits),
    .tag_final   (tag_final),
    .tag_slots   (tag_slots),
    .stream_done (stream_done),
    .stream_tag  (stream_tag),
    .flush       (flush),
    .pass_done   (pass_done),
    .pass_tag    (pass_tag),
    .sts_ready   (sts_ready),
    .sts_error   (sts_error),
    .slice_error (slice_error),
    .cmd_valid   (cmd_valid),
    .cmd_tag     (cmd_tag),
    .cmd_pass    (cmd_pass),
    .cmd_slot    (cmd_slot)
  );

  // ----------------------------------------------------------------
  // Symbol input and staging
  // ----------------------------------------------------------------

  idm_sym_in u_sym_in (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cfg_valid  (cfg_valid),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_sof    (sym_sof),
    .sym_data   (sym_data),
    .stage_full (stage_full),
    .wr_valid   (wr_valid),
    .wr_macro   (wr_macro),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_last    (wr_last),
    .sof_error  (sym_sof_error)
  );

  idm_stage u_stage (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_macro   (wr_macro),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_last    (wr_last),
    .stage_full (stage_full),
    .tag_free   (tag_free),
    .tag_lowest (tag_lowest),
    .load_start (load_start),
    .load_done  (load_done),
    .load_tag   (load_tag),
    .ld_valid   (ld_valid),
    .ld_sof     (ld_sof),
    .ld_data    (ld_data)
  );

  // ----------------------------------------------------------------
  // Priors and LLRs
  // ----------------------------------------------------------------

  idm_pri_split u_pri_split (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cfg_valid   (cfg_valid),
    .pri_valid   (pri_valid),
    .pri_ready   (pri_ready),
    .pri_sof     (pri_sof),
    .pri_tag     (pri_tag),
    .pri_data    (pri_data),
    .tag_awaits  (tag_awaits),
    .tag_final   (tag_final),
    .tag_slots   (tag_slots),
    .pass_done   (pass_done),
    .pass_tag    (pass_tag),
    .flush       (flush),
    .stream_done (stream_done),
    .stream_tag  (stream_tag),
    .tag_error   (pri_tag_error),
    .sof_error   (pri_sof_error),
    .lane_valid  (lane_pri_valid),
    .lane_sof    (lane_pri_sof),
    .lane_tag    (lane_pri_tag),
    .lane_slot   (lane_pri_slot),
    .lane_data   (lane_pri_data)
  );

  idm_llr_merge u_llr_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .lane_valid     (lane_llr_valid),
    .lane_sof       (lane_llr_sof),
    .lane_tag       (lane_llr_tag),
    .lane_pass      (lane_llr_pass),
    .lane_seq       (lane_llr_seq),
    .lane_data      (lane_llr_data),
    .llr_next       (llr_next),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_sof        (llr_sof),
    .llr_tag        (llr_tag),
    .llr_pass       (llr_pass),
    .llr_data       (llr_data),
    .pass_done      (pass_done),
    .pass_tag       (pass_tag),
    .lockstep_error (lockstep_error)
  );

  // ----------------------------------------------------------------
  // Slices
  // ----------------------------------------------------------------

  idm_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:8]),
    .scan_out       (scan_out[31:8]),
    .ld_valid       (ld_valid[0]),
    .ld_sof         (ld_sof[0]),
    .ld_tag         (load_tag),
    .ld_data        (ld_data[127:0]),
    .cmd_valid      (cmd_valid),
    .cmd_tag        (cmd_tag),
    .cmd_pass       (cmd_pass),
    .cmd_slot       (cmd_slot),
    .cfg_bm_shift   (cfg_bm_shift),
    .cfg_llr_shift  (cfg_llr_shift),
    .cfg_prior_gain (cfg_prior_gain),
    .pri_valid      (lane_pri_valid[0]),
    .pri_sof        (lane_pri_sof[0]),
    .pri_tag        (lane_pri_tag[1:0]),
    .pri_slot       (lane_pri_slot[1:0]),
    .pri_data       (lane_pri_data[127:0]),
    .llr_next       (llr_next),
    .llr_valid      (lane_llr_valid[0]),
    .llr_sof        (lane_llr_sof[0]),
    .llr_tag        (lane_llr_tag[1:0]),
    .llr_pass       (lane_llr_pass[1:0]),
    .llr_seq        (lane_llr_seq[3:0]),
    .llr_data       (lane_llr_data[159:0]),
    .sts_ready      (sts_ready[0]),
    .sts_error      (sts_error[0])
  );

  idm_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[55:32]),
    .scan_out       (scan_out[55:32]),
    .ld_valid       (ld_valid[1]),
    .ld_sof         (ld_sof[1]),
    .ld_tag         (load_tag),
    .ld_data        (ld_data[255:128]),
    .cmd_valid      (cmd_valid),
    .cmd_tag        (cmd_tag),
    .cmd_pass       (cmd_pass),
    .cmd_slot       (cmd_slot),
    .cfg_bm_shift   (cfg_bm_shift),
    .cfg_llr_shift  (cfg_llr_shift),
    .cfg_prior_gain (cfg_prior_gain),
    .pri_valid      (lane_pri_valid[1]),
    .pri_sof        (lane_pri_sof[1]),
    .pri_tag        (lane_pri_tag[3:2]),
    .pri_slot       (lane_pri_slot[3:2]),
    .pri_data       (lane_pri_data[255:128]),
    .llr_next       (llr_next),
    .llr_valid      (lane_llr_valid[1]),
    .llr_sof        (lane_llr_sof[1]),
    .llr_tag        (lane_llr_tag[3:2]),
    .llr_pass       (lane_llr_pass[3:2]),
    .llr_seq        (lane_llr_seq[7:4]),
    .llr_data       (lane_llr_data[319:160]),
    .sts_ready      (sts_ready[1]),
    .sts_error      (sts_error[1])
  );

  idm_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[79:56]),
    .scan_out       (scan_out[79:56]),
    .ld_valid       (ld_valid[2]),
    .ld_sof         (ld_sof[2]),
    .ld_tag         (load_tag),
    .ld_data        (ld_data[383:256]),
    .cmd_valid      (cmd_valid),
    .cmd_tag        (cmd_tag),
    .cmd_pass       (cmd_pass),
    .cmd_slot       (cmd_slot),
    .cfg_bm_shift   (cfg_bm_shift),
    .cfg_llr_shift  (cfg_llr_shift),
    .cfg_prior_gain (cfg_prior_gain),
    .pri_valid      (lane_pri_valid[2]),
    .pri_sof        (lane_pri_sof[2]),
    .pri_tag        (lane_pri_tag[5:4]),
    .pri_slot       (lane_pri_slot[5:4]),
    .pri_data       (lane_pri_data[383:256]),
    .llr_next       (llr_next),
    .llr_valid      (lane_llr_valid[2]),
    .llr_sof        (lane_llr_sof[2]),
    .llr_tag        (lane_llr_tag[5:4]),
    .llr_pass       (lane_llr_pass[5:4]),
    .llr_seq        (lane_llr_seq[11:8]),
    .llr_data       (lane_llr_data[479:320]),
    .sts_ready      (sts_ready[2]),
    .sts_error      (sts_error[2])
  );

  idm_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[103:80]),
    .scan_out       (scan_out[103:80]),
    .ld_valid       (ld_valid[3]),
    .ld_sof         (ld_sof[3]),
    .ld_tag         (load_tag),
    .ld_data        (ld_data[511:384]),
    .cmd_valid      (cmd_valid),
    .cmd_tag        (cmd_tag),
    .cmd_pass       (cmd_pass),
    .cmd_slot       (cmd_slot),
    .cfg_bm_shift   (cfg_bm_shift),
    .cfg_llr_shift  (cfg_llr_shift),
    .cfg_prior_gain (cfg_prior_gain),
    .pri_valid      (lane_pri_valid[3]),
    .pri_sof        (lane_pri_sof[3]),
    .pri_tag        (lane_pri_tag[7:6]),
    .pri_slot       (lane_pri_slot[7:6]),
    .pri_data       (lane_pri_data[511:384]),
    .llr_next       (llr_next),
    .llr_valid      (lane_llr_valid[3]),
    .llr_sof        (lane_llr_sof[3]),
    .llr_tag        (lane_llr_tag[7:6]),
    .llr_pass       (lane_llr_pass[7:6]),
    .llr_seq        (lane_llr_seq[15:12]),
    .llr_data       (lane_llr_data[639:480]),
    .sts_ready      (sts_ready[3]),
    .sts_error      (sts_error[3])
  );

  // the top's own chains are stitched after placement
  assign scan_out[7:0] = 8'd0;

endmodule
