// ------------------------------------------------------------------
// idm_stores.sv : symbol and prior stores with their muxes
// ------------------------------------------------------------------
module idm_stores
  import idm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // load writes
  input  logic                        load_write,
  input  logic [1:0]                  load_tag,
  input  logic [7:0]                  load_addr,
  input  logic [LANE_SYMBOL_BITS-1:0] load_data,

  // correlation reads
  input  logic                        corr_read,
  input  logic [1:0]                  corr_tag,
  input  logic [7:0]                  corr_addr,
  output logic [LANE_SYMBOL_BITS-1:0] corr_data,

  // prior writes
  input  logic                        prior_write,
  input  logic [1:0]                  prior_slot,
  input  logic [7:0]                  prior_addr,
  input  logic [LANE_PRIOR_BITS-1:0]  prior_wdata,

  // demap reads
  input  logic                        demap_read,
  input  logic [1:0]                  demap_tag,
  input  logic [1:0]                  demap_slot,
  input  logic                        demap_prior,
  input  logic [7:0]                  demap_addr,
  output logic [LANE_SYMBOL_BITS-1:0] demap_data,
  output logic [LANE_PRIOR_BITS-1:0]  demap_prior_data
);

  // ----------------------------------------------------------------
  // Symbol store requests
  // ----------------------------------------------------------------
  logic [TAGS-1:0] load_hit;
  logic [TAGS-1:0] corr_hit;
  logic [TAGS-1:0] demap_hit;
  logic [TAGS-1:0] sym_ce;
  logic [7:0]      sym_addr [TAGS];
  logic [LANE_SYMBOL_BITS-1:0] sym_rdata [TAGS];

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      load_hit[t] = load_write & (load_tag == 2'(t));
      corr_hit[t] = corr_read & (corr_tag == 2'(t));
      demap_hit[t] = demap_read & (demap_tag == 2'(t));
      sym_ce[t] = load_hit[t] | corr_hit[t] | demap_hit[t];
      sym_addr[t] = load_addr;
      if (corr_hit[t]) begin
        sym_addr[t] = corr_addr;
      end
      if (demap_hit[t]) begin
        sym_addr[t] = demap_addr;
      end
    end
  end

  idm_sram_256x128 u_sym0 (
    .clk   (clk),
    .ce    (sym_ce[0]),
    .we    (load_hit[0]),
    .addr  (sym_addr[0]),
    .wdata (load_data),
    .rdata (sym_rdata[0])
  );

  idm_sram_256x128 u_sym1 (
    .clk   (clk),
    .ce    (sym_ce[1]),
    .we    (load_hit[1]),
    .addr  (sym_addr[1]),
    .wdata (load_data),
    .rdata (sym_rdata[1])
  );

  idm_sram_256x128 u_sym2 (
    .clk   (clk),
    .ce    (sym_ce[2]),
    .we    (load_hit[2]),
    .addr  (sym_addr[2]),
    .wdata (load_data),
    .rdata (sym_rdata[2])
  );

  idm_sram_256x128 u_sym3 (
    .clk   (clk),
    .ce    (sym_ce[3]),
    .we    (load_hit[3]),
    .addr  (sym_addr[3]),
    .wdata (load_data),
    .rdata (sym_rdata[3])
  );

  // ----------------------------------------------------------------
  // Prior store requests
  // ----------------------------------------------------------------
  logic [SLOTS-1:0] write_hit;
  logic [SLOTS-1:0] read_hit;
  logic [SLOTS-1:0] pri_ce;
  logic [7:0]       pri_addr [SLOTS];
  logic [LANE_PRIOR_BITS-1:0] pri_rdata [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      write_hit[s] = prior_write & (prior_slot == 2'(s));
      read_hit[s] = demap_read & demap_prior & (demap_slot == 2'(s));
      pri_ce[s] = write_hit[s] | read_hit[s];
      pri_addr[s] = read_hit[s] ? demap_addr : prior_addr;
    end
  end

  idm_sram_256x128 u_pri0 (
    .clk   (clk),
    .ce    (pri_ce[0]),
    .we    (write_hit[0]),
    .addr  (pri_addr[0]),
    .wdata (prior_wdata),
    .rdata (pri_rdata[0])
  );

  idm_sram_256x128 u_pri1 (
    .clk   (clk),
    .ce    (pri_ce[1]),
    .we    (write_hit[1]),
    .addr  (pri_addr[1]),
    .wdata (prior_wdata),
    .rdata (pri_rdata[1])
  );

  idm_sram_256x128 u_pri2 (
    .clk   (clk),
    .ce    (pri_ce[2]),
    .we    (write_hit[2]),
    .addr  (pri_addr[2]),
    .wdata (prior_wdata),
    .rdata (pri_rdata[2])
  );

  // ----------------------------------------------------------------
  // Read data muxes
  // ----------------------------------------------------------------
  logic [1:0] corr_select;
  logic [1:0] demap_select;
  logic [1:0] prior_select;

  always_ff @(posedge clk) begin
    corr_select <= corr_tag;
    demap_select <= demap_tag;
    prior_select <= demap_slot;
  end

  assign corr_data = sym_rdata[corr_select];
  assign demap_data = sym_rdata[demap_select];

  always_comb begin
    case (prior_select)
      2'd0:    demap_prior_data = pri_rdata[0];
      2'd1:    demap_prior_data = pri_rdata[1];
      default: demap_prior_data = pri_rdata[2];
    endcase
  end

  // ----------------------------------------------------------------
  // Access rules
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

  for (genvar t = 0; t < TAGS; t++) begin : g_sym_rule
    a_one_request: assert property (@(posedge clk) disable iff (!checks_armed || !rst_n)
      $onehot0({load_hit[t], corr_hit[t], demap_hit[t]}))
      else $error("symbol store %0d: two requests in one cycle", t);
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_pri_rule
    a_one_request: assert property (@(posedge clk) disable iff (!checks_armed || !rst_n)
      !(write_hit[s] && read_hit[s]))
      else $error("prior store %0d: write and read in one cycle", s);
  end

endmodule
