// ------------------------------------------------------------------
// idm_apb_regs.sv : APB registers and clock domain transfers
// ------------------------------------------------------------------
module idm_apb_regs
  import idm_pkg::*;
(
  // APB, pclk domain
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core, clk domain
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        apb_active,
  input  logic [4:0]  events,
  output logic        cfg_valid,
  output logic [3:0]  cfg_bm_shift,
  output logic [2:0]  cfg_llr_shift,
  output logic [3:0]  cfg_prior_gain,
  output logic        flush
);

  localparam logic [31:0] ID_VALUE = 32'h4944_4D01;
  localparam logic [10:0] CFG_DEFAULT = {PRIOR_GAIN_DEFAULT, LLR_SHIFT_DEFAULT, BM_SHIFT_DEFAULT};

  // ----------------------------------------------------------------
  // pclk domain
  // ----------------------------------------------------------------

  logic        access;
  logic        commit;
  logic        sel_id;
  logic        sel_cfg;
  logic        sel_cmd;
  logic        sel_status;
  logic        sel_xfer;
  logic        mapped;
  logic [31:0] read_value;

  logic [10:0] cfg;
  logic [10:0] cfg_new;
  logic [4:0]  status;
  logic [4:0]  status_clear;
  logic        write_cfg;
  logic        write_flush;

  logic        cfg_pending;
  logic        flush_pending;
  logic [10:0] xfer_cfg;
  logic        xfer_flush;
  logic        cfg_req;
  logic        cfg_ack_sync;
  logic        cfg_valid_sync;
  logic        core_request;
  logic        cfg_idle;
  logic        cfg_start;
  logic        cfg_busy;

  logic        sts_req_sync;
  logic        sts_ack;
  logic        sts_take;

  // clk domain signals seen here
  logic        cfg_ack;
  logic        sts_req;
  logic [4:0]  sts_data;

  // access decode
  // The first cycle of an access is the setup phase, or any cycle with
  // psel while pready is low, so an access held through the APB reset
  // completes once the reset ends.
  assign access = apb_psel & ~apb_pready;
  assign commit = apb_psel & apb_penable & apb_pready & apb_pwrite;
  assign sel_id = (apb_paddr == 12'h000);
  assign sel_cfg = (apb_paddr == 12'h004);
  assign sel_cmd = (apb_paddr == 12'h008);
  assign sel_status = (apb_paddr == 12'h00C);
  assign sel_xfer = (apb_paddr == 12'h010);
  assign mapped = sel_id | sel_cfg | sel_cmd | sel_status | sel_xfer;

  assign core_request = ~cfg_valid_sync;
  assign cfg_idle = (cfg_req == cfg_ack_sync);
  assign cfg_busy = cfg_pending | flush_pending | ~cfg_idle;

  always_comb begin
    read_value = 32'd0;
    if (sel_id) begin
      read_value = ID_VALUE;
    end
    if (sel_cfg) begin
      read_value = {20'd0, cfg[10:7], 1'b0, cfg[6:4], cfg[3:0]};
    end
    if (sel_status) begin
      read_value = {27'd0, status};
    end
    if (sel_xfer) begin
      read_value = {30'd0, core_request, cfg_busy};
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= access;
      apb_pslverr <= access & ~mapped;
      apb_prdata <= (access & ~apb_pwrite) ? read_value : 32'd0;
    end
  end

  // register writes
  assign write_cfg = commit & sel_cfg;
  assign write_flush = commit & sel_cmd & apb_pwdata[0];
  assign cfg_new = write_cfg ? {apb_pwdata[11:8], apb_pwdata[6:4], apb_pwdata[3:0]} : cfg;
  assign status_clear = (commit & sel_status) ? apb_pwdata[4:0] : 5'd0;

  // configuration and FLUSH transfer
  // A write in the cycle of a start goes out with it. The FLUSH bit is
  // cleared once acknowledged so that a core reset, which clears the
  // acknowledge, cannot take it twice.
  assign cfg_start = cfg_idle & (cfg_pending | flush_pending | write_cfg | write_flush | core_request);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      cfg <= CFG_DEFAULT;
      cfg_pending <= 1'b1;
      flush_pending <= 1'b0;
      xfer_cfg <= CFG_DEFAULT;
      xfer_flush <= 1'b0;
      cfg_req <= 1'b0;
    end else begin
      cfg <= cfg_new;
      if (cfg_start) begin
        xfer_cfg <= cfg_new;
        xfer_flush <= flush_pending | write_flush;
        cfg_req <= ~cfg_req;
        cfg_pending <= 1'b0;
        flush_pending <= 1'b0;
      end else begin
        cfg_pending <= cfg_pending | write_cfg;
        flush_pending <= flush_pending | write_flush;
        if (cfg_idle) begin
          xfer_flush <= 1'b0;
        end
      end
    end
  end

  // status transfer, receiving side
  assign sts_take = (sts_req_sync != sts_ack);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      sts_ack <= 1'b0;
      status <= 5'd0;
    end else begin
      if (sts_take) begin
        sts_ack <= sts_req_sync;
        status <= (status & ~status_clear) | sts_data;
      end else begin
        status <= status & ~status_clear;
      end
    end
  end

  idm_sync u_cfg_ack_sync (
    .clk (pclk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  idm_sync u_cfg_valid_sync (
    .clk (pclk),
    .d   (cfg_valid),
    .q   (cfg_valid_sync)
  );

  idm_sync u_sts_req_sync (
    .clk (pclk),
    .d   (sts_req),
    .q   (sts_req_sync)
  );

  // ----------------------------------------------------------------
  // clk domain
  // ----------------------------------------------------------------

  logic       cfg_req_sync;
  logic       cfg_take;
  logic       sts_ack_sync;
  logic       sts_idle;
  logic [4:0] sts_collect;
  logic [4:0] sts_pending;

  idm_sync u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  idm_sync u_sts_ack_sync (
    .clk (clk),
    .d   (sts_ack),
    .q   (sts_ack_sync)
  );

  // configuration transfer, receiving side
  // A request is taken only once the APB reset has been seen released,
  // since before the pclk side is cleared its request is arbitrary.
  assign cfg_take = apb_active & (cfg_req_sync != cfg_ack);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_bm_shift <= BM_SHIFT_DEFAULT;
      cfg_llr_shift <= LLR_SHIFT_DEFAULT;
      cfg_prior_gain <= PRIOR_GAIN_DEFAULT;
      flush <= 1'b0;
    end else begin
      flush <= 1'b0;
      if (cfg_take) begin
        cfg_ack <= cfg_req_sync;
        cfg_valid <= 1'b1;
        cfg_bm_shift <= xfer_cfg[3:0];
        cfg_llr_shift <= xfer_cfg[6:4];
        cfg_prior_gain <= xfer_cfg[10:7];
        flush <= xfer_flush;
      end
    end
  end

  // status transfer, sending side
  // The transfer word is cleared once acknowledged, so a take repeated
  // after an APB reset adds nothing.
  assign sts_idle = (sts_req == sts_ack_sync);
  assign sts_pending = sts_collect | events;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sts_collect <= 5'd0;
      sts_data <= 5'd0;
      sts_req <= 1'b0;
    end else begin
      if (sts_idle && sts_pending != 5'd0) begin
        sts_data <= sts_pending;
        sts_req <= ~sts_req;
        sts_collect <= 5'd0;
      end else begin
        sts_collect <= sts_pending;
        if (sts_idle) begin
          sts_data <= 5'd0;
        end
      end
    end
  end

endmodule
