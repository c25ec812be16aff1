// ------------------------------------------------------------------
// idm_tb.sv : self-checking testbench of idm_top
// ------------------------------------------------------------------
`timescale 1ns/1ps

module idm_tb;
  import idm_ref_pkg::*;
  import idm_tb_pkg::*;

  localparam int  GMAX        = 72;
  localparam int  NCAND       = 3;
  localparam int  HMAX        = 64;
  localparam int  QMAX        = 16;
  localparam real PCLK_PHASE  = 4.1421356;
  localparam int  CFG_WINDOW  = 384;
  localparam int  ORDER_SLACK = 64;
  localparam int  LOAD_MAX    = 1000;
  localparam int  IDLE_MAX    = 150;
  localparam int  STUCK_MAX   = 6000;
  localparam int  TAG_OFFSETS = 16;
  localparam int  TAG_START   = 64;

  // ==================================================================
  // Ports and design
  // ==================================================================
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic         sym_valid = 1'b0;
  logic         sym_ready;
  logic         sym_sof = 1'b0;
  logic [255:0] sym_data = '0;

  logic         pri_valid = 1'b0;
  logic         pri_ready;
  logic         pri_sof = 1'b0;
  logic [1:0]   pri_tag = '0;
  logic [511:0] pri_data = '0;

  logic         llr_valid;
  logic         llr_ready = 1'b0;
  logic         llr_sof;
  logic [1:0]   llr_tag;
  logic [1:0]   llr_pass;
  logic [639:0] llr_data;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en = 1'b0;
  logic [103:0] scan_in = '0;
  logic [103:0] scan_out;

  idm_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_sof     (sym_sof),
    .sym_data    (sym_data),
    .pri_valid   (pri_valid),
    .pri_ready   (pri_ready),
    .pri_sof     (pri_sof),
    .pri_tag     (pri_tag),
    .pri_data    (pri_data),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_sof     (llr_sof),
    .llr_tag     (llr_tag),
    .llr_pass    (llr_pass),
    .llr_data    (llr_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==================================================================
  // Run state
  // ==================================================================
  string       test = "workload";
  int          seed = 1;
  real         period_ns = 0.0;
  longint      cycle = 0;
  longint      max_cycles = 60000;
  bit          failed = 1'b0;
  bit          verbose = 1'b0;
  bit          mon_on = 1'b0;

  logic [63:0] rng_sym = 64'd1;
  logic [63:0] rng_pri = 64'd2;
  logic [63:0] rng_port = 64'd3;

  // reset tracking
  int          rst_low_edges = 0;
  bit          core_rst_active = 1'b0;
  bit          core_killed = 1'b0;
  int          prst_low_edges = 0;
  bit          apb_rst_active = 1'b0;
  realtime     rst_rise_t = 0.0;
  realtime     prst_rise_t = 0.0;
  realtime     prst_fall_t = 0.0;
  bit          cfg_pending = 1'b0;
  bit          cfg_ok = 1'b0;
  bit          fields_cleared = 1'b0;

  // configuration history, as the core may hold it
  logic [31:0] apb_cfg = CFG_DEFAULT;
  int          hist_n = 0;
  logic [31:0] hist_val [HMAX];
  longint      hist_t [HMAX];
  longint      hist_low [HMAX];

  logic [4:0]  status_exp = '0;
  longint      last_progress = 0;
  longint      low_total = 0;
  longint      last_low = -1;

  // ==================================================================
  // Groups
  // ==================================================================
  sym_frame_t  g_sym [GMAX][4];
  logic [7:0]  g_bits [GMAX][4][1024];
  pri_frame_t  g_pri [GMAX][2][4];
  pri_frame_t  g_pri_used [GMAX][2][4];
  int          g_state [GMAX];
  int          g_tag [GMAX];
  int          g_passes [GMAX];
  longint      g_t_stage0 [GMAX];
  longint      g_t_complete [GMAX];
  longint      g_t_first [GMAX][4];
  longint      g_t_end [GMAX][4];
  longint      g_t_pri [GMAX][3];
  longint      g_t_release [GMAX];
  int          g_ta [GMAX][4];
  bit          g_withhold [GMAX][3];
  bit          g_grid [GMAX];
  bit          g_weak [GMAX];
  int          g_ncand [GMAX];
  logic [31:0] g_cand [GMAX][NCAND];
  int          g_alive [GMAX];
  int          groups_done = 0;
  int          groups_dropped = 0;
  int          ambiguous_groups = 0;

  int          tag_owner [4];
  bit          awaiting [4];

  // grid points seen in pass 1: lane, beat position, polarization, point
  bit          grid_seen [4][8][2][16];

  // ==================================================================
  // Symbol source and frame tracker
  // ==================================================================
  bit          src_on = 1'b0;
  int          src_limit = 0;
  int          src_gap_pct = 0;
  int          src_group = 0;
  int          src_fpos = 0;
  int          src_beat = 0;
  bit          src_restart_done = 1'b0;
  bit          src_stray_done = 1'b0;
  logic [31:0] src_frame [1024];
  logic [7:0]  src_frame_bits [1024];
  logic [63:0] sym_bits_cur = '0;
  int          inj_restart [GMAX][4];
  bit          inj_stray [GMAX][4];
  real         chan_phase [2];

  bit          trk_in_frame = 1'b0;
  int          trk_beat = 0;
  int          trk_pos = 0;
  int          trk_group = 0;
  int          p1_next = 0;
  logic [31:0] trk_frame [1024];
  logic [7:0]  trk_bits [1024];

  // ==================================================================
  // Decoder
  // ==================================================================
  int          pri_delay = -1;
  int          pri_gap_pct = 0;
  int          sq_n = 0;
  int          sq_kind [QMAX];
  int          sq_group [QMAX];
  int          sq_pass [QMAX];
  int          sq_tag [QMAX];
  int          sq_len [QMAX];
  longint      sq_start [QMAX];
  bit          ds_active = 1'b0;
  int          ds_kind = 0;
  int          ds_group = 0;
  int          ds_pass = 0;
  int          ds_tag = 0;
  int          ds_len = 0;
  int          ds_beat = 0;
  bit          released [4];
  longint      discarded_due [4];

  // stream mirror of the top
  bit          pm_open = 1'b0;
  bit          pm_accept = 1'b0;
  int          pm_tag = 0;
  int          pm_cnt = 0;
  pri_frame_t  pm_buf [4];

  // ==================================================================
  // LLR sink and scoreboard
  // ==================================================================
  int          rdy_mode = 0;
  int          rdy_pct = 100;
  longint      rdy_low_until = 0;

  bit          sb_open = 1'b0;
  bit          sb_seen = 1'b0;
  longint      sb_first = 0;
  int          sb_tag = 0;
  int          sb_pass = 0;
  int          sb_group = 0;
  int          sb_beat = 0;
  longint      prev_pass_first = -1;
  longint      port_idle = 0;
  llr_frame_t  exp_llr [NCAND][4];
  longint      beats_total = 0;

  // LLR link sweep
  localparam int LINK_WAIT       = 0;
  localparam int LINK_FIRST      = 1;
  localparam int LINK_GAP        = 2;
  localparam int LINK_SECOND     = 3;
  localparam int LINK_MAX_LENGTH = 20;
  localparam int LINK_OFFSETS    = 5;
  localparam int LINK_RECOVERY   = 4;
  localparam int LINK_GROUPS     = 4;

  bit          link_on = 1'b0;
  int          link_state = LINK_WAIT;
  int          link_length = 1;
  int          link_offset = 0;
  int          link_run = 0;
  int          link_left = 0;
  bit          link_first_cycle = 1'b0;
  int          link_steps = 0;
  int          link_retries = 0;
  bit          link_measure = 1'b0;
  bit          link_held_taken = 1'b0;
  int          link_bubble = 0;
  int          link_worst = 0;

  bit          prev_valid = 1'b0;
  bit          prev_ready = 1'b0;
  logic        prev_sof = 1'b0;
  logic [1:0]  prev_tag = '0;
  logic [1:0]  prev_pass = '0;
  logic [639:0] prev_data = '0;

  // ==================================================================
  // Messages
  // ==================================================================
  task automatic fail(input string why);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL run %s cycle %0d: %s", test, cycle, why);
      $finish;
    end
  endtask

  function automatic string cfg_text(input logic [31:0] v);
    return $sformatf("0x%03h (BM_SHIFT %0d, LLR_SHIFT %0d, PRIOR_GAIN %0d)",
                     v[11:0], cfg_bm_shift(v), cfg_llr_shift(v), cfg_prior_gain(v));
  endfunction

  // ==================================================================
  // Random numbers
  // ==================================================================
  function automatic logic [31:0] rnd_sym();
    rng_sym = xorshift(rng_sym);
    return rng_sym[47:16];
  endfunction

  function automatic logic [31:0] rnd_pri();
    rng_pri = xorshift(rng_pri);
    return rng_pri[47:16];
  endfunction

  function automatic logic [31:0] rnd_port();
    rng_port = xorshift(rng_port);
    return rng_port[47:16];
  endfunction

  function automatic int pct_port(input int pct);
    return int'(rnd_port() % 100) < pct;
  endfunction

  function automatic real uni_sym();
    return real'(rnd_sym()) / 4294967296.0;
  endfunction

  function automatic real gauss_sym();
    return (uni_sym() + uni_sym() + uni_sym() + uni_sym() - 2.0) * 1.7320508;
  endfunction

  function automatic logic [255:0] junk256();
    return {rnd_port(), rnd_port(), rnd_port(), rnd_port(), rnd_port(), rnd_port(), rnd_port(), rnd_port()};
  endfunction

  function automatic logic [511:0] junk512();
    return {junk256(), junk256()};
  endfunction

  // ==================================================================
  // Channel: random 16QAM, random-walk phase per polarization, noise
  // ==================================================================
  // Groups take the channel profiles in turn: nominal, fast phase walk,
  // low SNR, and priors with many wrong signs.
  function automatic int profile_of(input int g);
    return g % 4;
  endfunction

  function automatic real profile_walk(input int prof);
    case (prof)
      1:       return 0.045;
      2:       return 0.020;
      default: return 0.012;
    endcase
  endfunction

  function automatic real profile_noise(input int prof);
    case (prof)
      2:       return 16.0;
      3:       return 8.0;
      default: return 5.0;
    endcase
  endfunction

  // wrong prior signs per thousand, for the priors of passes 1 and 2
  function automatic int profile_wrong(input int prof, input int n);
    case (prof)
      2:       return (n == 0) ? 250 : 150;
      3:       return (n == 0) ? 350 : 300;
      default: return (n == 0) ? 120 : 40;
    endcase
  endfunction

  // Each frame starts from its own random phase, so that the trellis of
  // every slice meets every state and the metrics of both recursions.
  function automatic void gen_frame(input int g);
    real walk, noise;
    walk = profile_walk(profile_of(g));
    noise = profile_noise(profile_of(g));
    chan_phase[0] = 6.2831853 * uni_sym();
    chan_phase[1] = 6.2831853 * uni_sym();
    for (int n = 0; n < 1024; n++) begin
      logic [7:0]  bits;
      logic [31:0] word;
      bits = rnd_sym()[7:0];
      for (int p = 0; p < 2; p++) begin
        real xi, xq, c, s;
        chan_phase[p] = chan_phase[p] + walk * gauss_sym();
        xi = 32.0 * gray_level(bits[4*p], bits[4*p+1]);
        xq = 32.0 * gray_level(bits[4*p+2], bits[4*p+3]);
        c = $cos(chan_phase[p]);
        s = $sin(chan_phase[p]);
        word[16*p +: 8]   = 8'(round_sat8(xi * c - xq * s + noise * gauss_sym()));
        word[16*p+8 +: 8] = 8'(round_sat8(xi * s + xq * c + noise * gauss_sym()));
      end
      src_frame[n] = word;
      src_frame_bits[n] = bits;
    end
  endfunction

  // Noiseless grid at the nominal levels (32 a) with no phase. Row r of 16
  // symbols holds X points r to r+15 and one Y point, so every point of
  // both polarizations meets every position of a symbol beat.
  function automatic void gen_grid_frame();
    for (int n = 0; n < 1024; n++) begin
      logic [7:0] bits;
      int row;
      row = n / 16;
      bits[3:0] = 4'(n + row);
      bits[7:4] = 4'(row + src_fpos);
      src_frame[n] = {8'(32 * gray_level(bits[6], bits[7])), 8'(32 * gray_level(bits[4], bits[5])),
                      8'(32 * gray_level(bits[2], bits[3])), 8'(32 * gray_level(bits[0], bits[1]))};
      src_frame_bits[n] = bits;
    end
  endfunction

  // Samples uniform in -16 to 16 and unrelated to the bits sent. Block
  // correlations then stay small, so the branch metrics are graded rather
  // than saturated, and small values meet strong priors in the demapper.
  function automatic void gen_weak_frame();
    for (int n = 0; n < 1024; n++) begin
      logic [31:0] word;
      for (int d = 0; d < 4; d++)
        word[8*d +: 8] = 8'(int'(rnd_sym() % 33) - 16);
      src_frame[n] = word;
      src_frame_bits[n] = rnd_sym()[7:0];
    end
  endfunction

  // Decoder priors: the true bit with a reliability that grows per pass
  function automatic void gen_priors(input int g);
    for (int n = 0; n < 2; n++)
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 1024; i++) begin
          logic [31:0] w;
          for (int j = 0; j < 8; j++) begin
            int mag, v, r;
            r = int'(rnd_pri() % 1000);
            mag = (n == 0) ? 1 + int'(rnd_pri() % 5) : 3 + int'(rnd_pri() % 6);
            v = g_bits[g][k][i][j] ? -mag : mag;
            if (r < profile_wrong(profile_of(g), n)) v = -v;
            else if (r > 975) v = 0;
            if (v > 7) v = 7;
            if (v < -8) v = -8;
            w[4*j +: 4] = 4'(v);
          end
          g_pri[g][n][k][i] = w;
        end
  endfunction

  // ==================================================================
  // Configuration history
  // ==================================================================
  task automatic hist_reset(input logic [31:0] v);
    hist_n = 1;
    hist_val[0] = v;
    hist_t[0] = cycle;
    hist_low[0] = low_total;
  endtask

  task automatic hist_add(input logic [31:0] v, input longint t);
    if (hist_n == HMAX) fail("configuration history full");
    hist_val[hist_n] = v;
    hist_t[hist_n] = t;
    hist_low[hist_n] = low_total;
    hist_n++;
  endtask

  // Values that a group whose first pass-1 beat showed at cycle p may use
  task automatic cfg_candidates(input int g, input longint p);
    g_ncand[g] = 0;
    for (int i = 0; i < hist_n; i++) begin
      bit dup;
      if (hist_t[i] > p && i > 0) continue;
      if (i + 1 < hist_n && hist_t[i+1] <= p &&
          hist_t[i+1] + CFG_WINDOW + (low_total - hist_low[i+1]) < p) continue;
      dup = 1'b0;
      for (int c = 0; c < g_ncand[g]; c++) if (g_cand[g][c] == hist_val[i]) dup = 1'b1;
      if (dup) continue;
      if (g_ncand[g] == NCAND) fail("more configuration candidates than the bench can follow");
      g_cand[g][g_ncand[g]] = hist_val[i];
      g_ncand[g]++;
    end
    g_alive[g] = (1 << g_ncand[g]) - 1;
    if (g_ncand[g] > 1) ambiguous_groups++;
  endtask

  // ==================================================================
  // Core reset: everything in flight is gone
  // ==================================================================
  task automatic core_kill();
    for (int g = 0; g < GMAX; g++)
      if (g_state[g] == G_COMPLETE || g_state[g] == G_BOUND) begin
        g_state[g] = G_DROPPED;
        g_t_release[g] = cycle;
        groups_dropped++;
      end
    for (int t = 0; t < 4; t++) begin
      tag_owner[t] = -1;
      awaiting[t] = 1'b0;
    end
    if (trk_pos != 0 || trk_in_frame) begin
      g_state[trk_group] = G_DROPPED;
      trk_group++;
    end
    trk_in_frame = 1'b0;
    trk_beat = 0;
    trk_pos = 0;
    p1_next = trk_group;
    src_group = trk_group;
    src_fpos = 0;
    src_beat = 0;
    src_restart_done = 1'b0;
    src_stray_done = 1'b0;
    sq_n = 0;
    ds_active = 1'b0;
    pm_open = 1'b0;
    sb_open = 1'b0;
    sb_seen = 1'b0;
    prev_pass_first = -1;
  endtask

  // ==================================================================
  // Reset tracking and port checks, every clk edge
  // ==================================================================
  task automatic track_resets();
    if (rst_n !== 1'b1) rst_low_edges++;
    else rst_low_edges = 0;
    // two synchronizer stages, the distribution register and the port register
    core_rst_active = rst_low_edges >= 5;
    if (core_rst_active) begin
      mon_on = 1'b1;
      if (!core_killed) begin
        core_killed = 1'b1;
        core_kill();
      end
    end
    if (rst_n === 1'b1) core_killed = 1'b0;
  endtask

  task automatic check_ports();
    if (!mon_on) return;
    if (core_rst_active) begin
      if (sym_ready !== 1'b0 || pri_ready !== 1'b0 || llr_valid !== 1'b0)
        fail($sformatf("sym_ready %b pri_ready %b llr_valid %b during the core reset",
                       sym_ready, pri_ready, llr_valid));
    end

    // beat fields cleared until llr_valid rises
    if (core_rst_active) fields_cleared = 1'b1;
    else if (llr_valid === 1'b1) fields_cleared = 1'b0;
    if (fields_cleared && (llr_sof !== 1'b0 || llr_tag !== 2'd0 || llr_pass !== 2'd0))
      fail($sformatf("llr_sof %b llr_tag %b llr_pass %b %0s", llr_sof, llr_tag, llr_pass,
                     core_rst_active ? "during the core reset" : "after the core reset, before llr_valid rose"));

    // The core may take the transfer that its reset left unanswered, so the
    // readies may rise once the release has passed the synchronizer, the
    // distribution register and the capture (spec 10), not before.
    if (verbose && rst_n === 1'b1 && rst_low_edges == 0 && (cfg_pending || !cfg_ok) &&
        (sym_ready === 1'b1 || pri_ready === 1'b1))
      $display("cycle %0d: sym_ready %b pri_ready %b, %.3f ns after the core reset ended",
               cycle, sym_ready, pri_ready, $realtime - rst_rise_t);
    if (cfg_pending && rst_n === 1'b1) begin
      if ($realtime >= rst_rise_t + 4.0 * period_ns)
        cfg_pending = 1'b0;
      else if (sym_ready !== 1'b0 || pri_ready !== 1'b0)
        fail("sym_ready or pri_ready high before the core's configuration request can have been served");
    end
    if (cfg_ok && rst_n === 1'b1 && pri_ready !== 1'b1)
      fail($sformatf("pri_ready %b with the core out of reset and configured", pri_ready));
    if (rst_low_edges == 0 && !core_rst_active) begin
      if ($isunknown({sym_ready, pri_ready, llr_valid}))
        fail($sformatf("unknown handshake output: sym_ready %b pri_ready %b llr_valid %b",
                       sym_ready, pri_ready, llr_valid));
      if (prev_valid && !prev_ready &&
          (llr_valid !== 1'b1 || llr_sof !== prev_sof || llr_tag !== prev_tag ||
           llr_pass !== prev_pass || llr_data !== prev_data))
        fail($sformatf("LLR beat changed while stalled (valid %b sof %b->%b tag %0d->%0d pass %0d->%0d data %s)",
                       llr_valid, prev_sof, llr_sof, prev_tag, llr_tag, prev_pass, llr_pass,
                       llr_data === prev_data ? "same" : "changed"));
    end
    prev_valid = llr_valid === 1'b1;
    prev_ready = llr_ready === 1'b1;
    prev_sof = llr_sof;
    prev_tag = llr_tag;
    prev_pass = llr_pass;
    prev_data = llr_data;
    if (llr_ready !== 1'b1) begin
      low_total++;
      last_low = cycle;
    end
  endtask

  // ==================================================================
  // Symbol beats taken: the frame rules of the top
  // ==================================================================
  task automatic sym_take();
    logic sof;
    sof = sym_sof;
    last_progress = cycle;
    if (sof === 1'b1) begin
      if (trk_in_frame) status_exp[ST_SYM_SOF] = 1'b1;
      trk_in_frame = 1'b1;
      trk_beat = 0;
    end else if (!trk_in_frame) begin
      status_exp[ST_SYM_SOF] = 1'b1;
      return;
    end
    for (int s = 0; s < 8; s++) begin
      trk_frame[8*trk_beat + s] = sym_data[32*s +: 32];
      trk_bits[8*trk_beat + s] = sym_bits_cur[8*s +: 8];
    end
    trk_beat++;
    if (trk_beat == 128) begin
      int g;
      g = trk_group;
      if (g >= GMAX) fail("more groups than the bench holds");
      g_sym[g][trk_pos] = trk_frame;
      for (int n = 0; n < 1024; n++) g_bits[g][trk_pos][n] = trk_bits[n];
      trk_in_frame = 1'b0;
      if (trk_pos == 1) g_t_stage0[g] = cycle;
      trk_pos++;
      if (trk_pos == 4) begin
        gen_priors(g);
        g_state[g] = G_COMPLETE;
        g_t_complete[g] = cycle;
        trk_pos = 0;
        trk_group++;
      end
    end
  endtask

  // ==================================================================
  // Prior beats taken: the stream rules of the top
  // ==================================================================
  task automatic pri_take();
    last_progress = cycle;
    if (pri_sof === 1'b1) begin
      if (pm_open) status_exp[ST_PRI_SOF] = 1'b1;
      pm_open = 1'b1;
      pm_cnt = 0;
      pm_tag = int'(pri_tag);
      pm_accept = awaiting[pm_tag];
      if (!pm_accept) status_exp[ST_PRI_TAG] = 1'b1;
    end else if (!pm_open) begin
      status_exp[ST_PRI_SOF] = 1'b1;
    end
    if (pm_open) begin
      if (pm_accept)
        for (int k = 0; k < 4; k++)
          for (int m = 0; m < 4; m++)
            pm_buf[k][4*pm_cnt + m] = pri_data[128*k + 32*m +: 32];
      pm_cnt++;
      if (pm_cnt == 256) begin
        pm_open = 1'b0;
        if (pm_accept) begin
          int g, n;
          g = tag_owner[pm_tag];
          if (g < 0) fail($sformatf("bench: stream for tag %0d accepted with no group", pm_tag));
          if (ds_active && ds_kind == S_NORMAL && ds_group != g)
            fail($sformatf("priors of group %0d pass %0d taken for group %0d on tag %0d",
                           ds_group, ds_pass, g, pm_tag));
          n = g_passes[g];
          g_pri_used[g][n-1] = pm_buf;
          g_t_pri[g][n] = cycle;
          awaiting[pm_tag] = 1'b0;
        end
      end
    end
    if (ds_active) begin
      ds_beat++;
      if (ds_beat == ds_len) ds_active = 1'b0;
    end
  endtask

  // ==================================================================
  // Decoder stream queue
  // ==================================================================
  task automatic sq_push(input int kind, input int g, input int pass, input int tag,
                         input int len, input longint start, input bit front);
    if (sq_n == QMAX) fail("decoder queue full");
    if (front) begin
      for (int i = sq_n; i > 0; i--) begin
        sq_kind[i] = sq_kind[i-1]; sq_group[i] = sq_group[i-1]; sq_pass[i] = sq_pass[i-1];
        sq_tag[i] = sq_tag[i-1]; sq_len[i] = sq_len[i-1]; sq_start[i] = sq_start[i-1];
      end
      sq_kind[0] = kind; sq_group[0] = g; sq_pass[0] = pass;
      sq_tag[0] = tag; sq_len[0] = len; sq_start[0] = start;
    end else begin
      sq_kind[sq_n] = kind; sq_group[sq_n] = g; sq_pass[sq_n] = pass;
      sq_tag[sq_n] = tag; sq_len[sq_n] = len; sq_start[sq_n] = start;
    end
    sq_n++;
  endtask

  task automatic sq_pop();
    ds_active = 1'b1;
    ds_kind = sq_kind[0]; ds_group = sq_group[0]; ds_pass = sq_pass[0];
    ds_tag = sq_tag[0]; ds_len = sq_len[0]; ds_beat = 0;
    for (int i = 0; i + 1 < sq_n; i++) begin
      sq_kind[i] = sq_kind[i+1]; sq_group[i] = sq_group[i+1]; sq_pass[i] = sq_pass[i+1];
      sq_tag[i] = sq_tag[i+1]; sq_len[i] = sq_len[i+1]; sq_start[i] = sq_start[i+1];
    end
    sq_n--;
  endtask

  // ==================================================================
  // Scoreboard
  // ==================================================================
  task automatic tag_rule(input int g, input int tag);
    if (tag_owner[tag] >= 0)
      fail($sformatf("pass 1 of group %0d on tag %0d, which group %0d still holds", g, tag, tag_owner[tag]));
    for (int t = 0; t < tag; t++) begin
      bit held;
      held = 1'b0;
      for (int h = 0; h < g; h++)
        if ((g_state[h] == G_BOUND || g_state[h] == G_DONE || g_state[h] == G_DROPPED) &&
            g_tag[h] == t && (g_state[h] == G_BOUND || g_t_release[h] + 8 >= g_t_stage0[g]))
          held = 1'b1;
      if (!held)
        fail($sformatf("group %0d took tag %0d though tag %0d was free from its frame 1 (cycle %0d) on",
                       g, tag, t, g_t_stage0[g]));
    end
  endtask

  // The top picks a pass when the command queue empties, which may be up to
  // one pass ahead. Its choice is judged only where the command time is bound
  // from below: by the previous pass's start, and by the group's own
  // eligibility (priors taken, or input complete for a pass 1).
  task automatic order_rule(input int g, input int pass, input longint p_prev);
    longint lower;
    lower = (pass == 1) ? g_t_complete[g] : g_t_pri[g][pass-1];
    for (int t = 0; t < 4; t++) begin
      int h, nh;
      longint e, bound;
      h = tag_owner[t];
      if (h < 0 || h >= g) continue;
      nh = g_passes[h] + 1;
      if (nh < 2 || nh > 3) continue;
      e = g_t_pri[h][nh-1];
      if (e < 0) continue;
      bound = lower;
      if (p_prev >= 0 && last_low < e && p_prev - ORDER_SLACK > bound) bound = p_prev - ORDER_SLACK;
      if (e + 16 < bound)
        fail($sformatf("pass %0d of group %0d (tag %0d) started before pass %0d of older group %0d (tag %0d), ready since cycle %0d",
                       pass, g, g_tag[g], nh, h, t, e));
    end
  endtask

  // The model is called from this one place only: the simulator copies
  // the whole model into every call site, which slows the build badly.
  task automatic expect_pass(input int g, input int pass);
    pri_frame_t priors;
    idm_cfg_t   cf;
    llr_frame_t llr;
    int         lanes;
    lanes = 4 * g_ncand[g];
    for (int i = 0; i < lanes; i++) begin
      int c, k;
      c = i / 4;
      k = i % 4;
      if (!g_alive[g][c]) continue;
      cf.bm_shift = g_cand[g][c][3:0];
      cf.llr_shift = g_cand[g][c][6:4];
      cf.prior_gain = g_cand[g][c][11:8];
      if (pass == 1) for (int n = 0; n < 1024; n++) priors[n] = '0;
      else priors = g_pri_used[g][pass-2][k];
      ref_pass(g_sym[g][k], priors, pass, cf, llr);
      exp_llr[c][k] = llr;
    end
  endtask

  task automatic pass_start(input int tag, input int pass);
    int g;
    longint p_prev;
    if (pass < 1 || pass > 3) fail($sformatf("llr_pass %0d on tag %0d", pass, tag));
    p_prev = prev_pass_first;
    if (pass == 1) begin
      g = -1;
      for (int h = p1_next; h < trk_group; h++)
        if (g < 0 && g_state[h] == G_COMPLETE) g = h;
      if (g < 0) fail($sformatf("pass 1 on tag %0d with no complete group waiting", tag));
      tag_rule(g, tag);
      order_rule(g, 1, p_prev);
      p1_next = g + 1;
      tag_owner[tag] = g;
      g_tag[g] = tag;
      g_state[g] = G_BOUND;
      cfg_candidates(g, sb_first);
    end else begin
      g = tag_owner[tag];
      if (g < 0) fail($sformatf("pass %0d on tag %0d, which no group holds", pass, tag));
      if (g_passes[g] != pass - 1)
        fail($sformatf("pass %0d of group %0d (tag %0d) after its pass %0d", pass, g, tag, g_passes[g]));
      if (g_t_pri[g][pass-1] < 0)
        fail($sformatf("pass %0d of group %0d (tag %0d) before its priors were taken", pass, g, tag));
      order_rule(g, pass, p_prev);
      g_ta[g][pass] = int'(sb_first - g_t_pri[g][pass-1]);
    end
    g_t_first[g][pass] = sb_first;
    if (verbose)
      $display("cycle %0d: group %0d tag %0d pass %0d starts (first valid %0d, %0d configuration candidates)",
               cycle, g, tag, pass, sb_first, g_ncand[g]);
    prev_pass_first = sb_first;
    sb_open = 1'b1;
    sb_group = g;
    sb_tag = tag;
    sb_pass = pass;
    sb_beat = 0;
    expect_pass(g, pass);
  endtask

  task automatic beat_check();
    int g, w, alive, first;
    g = sb_group;
    w = sb_beat;
    alive = g_alive[g];
    first = -1;
    for (int c = 0; c < g_ncand[g]; c++) begin
      if (!alive[c]) continue;
      if (first < 0) first = c;
      for (int k = 0; k < 4; k++)
        for (int m = 0; m < 4; m++)
          if (llr_data[160*k + 40*m +: 40] !== exp_llr[c][k][4*w + m]) alive[c] = 1'b0;
    end
    if (alive == 0) begin
      int shown;
      string msg;
      shown = 0;
      msg = $sformatf("LLR mismatch: group %0d tag %0d pass %0d beat %0d, configuration %s",
                      g, sb_tag, sb_pass, w, cfg_text(g_cand[g][first]));
      for (int k = 0; k < 4; k++)
        for (int m = 0; m < 4; m++)
          for (int j = 0; j < 8; j++) begin
            logic [4:0] e, x;
            e = exp_llr[first][k][4*w + m][5*j +: 5];
            x = llr_data[160*k + 40*m + 5*j +: 5];
            if (e !== x && shown < 6) begin
              msg = {msg, $sformatf("\n    lane %0d symbol %0d LLR %0d: expected %0d got %0d",
                                    k, 4*w + m, j, $signed(e), $signed(x))};
              shown++;
            end
          end
      if (g_ncand[g] > 1) msg = {msg, "\n    (other configuration candidates also differ)"};
      fail(msg);
    end
    g_alive[g] = alive;
  endtask

  // Pass 1 of a grid group: every LLR sign follows the Gray map, positive
  // for bit 0 and negative for bit 1, independent of the model
  task automatic grid_check();
    int g, n;
    g = sb_group;
    for (int k = 0; k < 4; k++)
      for (int m = 0; m < 4; m++) begin
        logic [7:0] bits;
        n = 4 * sb_beat + m;
        bits = g_bits[g][k][n];
        for (int j = 0; j < 8; j++) begin
          logic signed [4:0] e;
          e = llr_data[160*k + 40*m + 5*j +: 5];
          if (bits[j] ? (e >= 0) : (e <= 0))
            fail($sformatf("Gray map: group %0d lane %0d symbol %0d (point X %0d, Y %0d) LLR %0d is %0d for bit %b",
                           g, k, n, bits[3:0], bits[7:4], j, e, bits[j]));
        end
        grid_seen[k][n % 8][0][bits[3:0]] = 1'b1;
        grid_seen[k][n % 8][1][bits[7:4]] = 1'b1;
      end
  endtask

  task automatic grid_covered();
    int seen;
    seen = 0;
    for (int k = 0; k < 4; k++)
      for (int position = 0; position < 8; position++)
        for (int p = 0; p < 2; p++)
          for (int q = 0; q < 16; q++)
            seen += grid_seen[k][position][p][q];
    $display("grid group: %0d of 1024 lane, position, polarization and point combinations checked", seen);
    if (seen != 1024) fail("grid group did not cover every point at every lane and position");
  endtask

  task automatic pass_end();
    int g, pass, tag;
    g = sb_group;
    pass = sb_pass;
    tag = sb_tag;
    sb_open = 1'b0;
    sb_seen = 1'b0;
    g_passes[g] = pass;
    g_t_end[g][pass] = cycle;
    if (verbose) $display("cycle %0d: group %0d tag %0d pass %0d ends", cycle, g, tag, pass);
    if (pass < 3) begin
      awaiting[tag] = 1'b1;
      if (!g_withhold[g][pass])
        sq_push(S_NORMAL, g, pass, tag, 256,
                pri_delay < 0 ? cycle + 1 : cycle + pri_delay - 255, 1'b0);
    end else begin
      g_state[g] = G_DONE;
      g_t_release[g] = cycle;
      tag_owner[tag] = -1;
      groups_done++;
    end
    pass_hook(g, pass);
  endtask

  task automatic llr_take();
    if (llr_valid === 1'b1 && !sb_open && !sb_seen) begin
      sb_seen = 1'b1;
      sb_first = cycle;
    end
    if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
      last_progress = cycle;
      beats_total++;
      if (!sb_open) begin
        if (llr_sof !== 1'b1) fail($sformatf("LLR beat without llr_sof outside a pass (tag %0d pass %0d)", llr_tag, llr_pass));
        pass_start(int'(llr_tag), int'(llr_pass));
      end else if (llr_sof !== 1'b0 || llr_tag !== 2'(sb_tag) || llr_pass !== 2'(sb_pass)) begin
        fail($sformatf("beat %0d of tag %0d pass %0d arrived as sof %b tag %0d pass %0d",
                       sb_beat, sb_tag, sb_pass, llr_sof, llr_tag, llr_pass));
      end
      if (!failed && g_grid[sb_group] && sb_pass == 1) grid_check();
      if (!failed) beat_check();
      sb_beat++;
      if (sb_beat == 256) pass_end();
    end
  endtask

  // ==================================================================
  // Liveness: a group that can start must start
  // ==================================================================
  task automatic liveness();
    int bound;
    if (llr_valid === 1'b1 || sb_open || llr_ready !== 1'b1 || rst_n !== 1'b1) port_idle = 0;
    else port_idle++;
    if (port_idle < IDLE_MAX) return;
    bound = 0;
    for (int t = 0; t < 4; t++) begin
      int h, nh;
      h = tag_owner[t];
      if (h < 0) continue;
      bound++;
      nh = g_passes[h] + 1;
      if (nh >= 2 && nh <= 3 && g_t_pri[h][nh-1] >= 0 && cycle - g_t_pri[h][nh-1] > IDLE_MAX)
        fail($sformatf("engine idle for %0d cycles while group %0d (tag %0d) is ready for pass %0d since cycle %0d",
                       port_idle, h, t, nh, g_t_pri[h][nh-1]));
    end
    if (bound < 3)
      for (int h = p1_next; h < trk_group; h++)
        if (g_state[h] == G_COMPLETE && cycle - g_t_complete[h] > LOAD_MAX)
          fail($sformatf("engine idle for %0d cycles with %0d slots bound while group %0d waits since cycle %0d",
                         port_idle, bound, h, g_t_complete[h]));
  endtask

  // ==================================================================
  // Drivers
  // ==================================================================
  task automatic next_sym_beat();
    logic [255:0] d;
    logic [63:0]  b;
    if (src_beat == 0 && inj_stray[src_group][src_fpos] && !src_stray_done) begin
      src_stray_done = 1'b1;
      sym_valid <= 1'b1;
      sym_sof <= 1'b0;
      sym_data <= junk256();
      sym_bits_cur = '0;
      return;
    end
    if (src_beat == inj_restart[src_group][src_fpos] && !src_restart_done) begin
      src_restart_done = 1'b1;
      src_beat = 0;
    end
    if (src_beat == 0) begin
      if (g_grid[src_group]) gen_grid_frame();
      else if (g_weak[src_group]) gen_weak_frame();
      else gen_frame(src_group);
    end
    for (int s = 0; s < 8; s++) begin
      d[32*s +: 32] = src_frame[8*src_beat + s];
      b[8*s +: 8] = src_frame_bits[8*src_beat + s];
    end
    sym_valid <= 1'b1;
    sym_sof <= src_beat == 0;
    sym_data <= d;
    sym_bits_cur = b;
    src_beat++;
    if (src_beat == 128) begin
      src_beat = 0;
      src_restart_done = 1'b0;
      src_stray_done = 1'b0;
      src_fpos++;
      if (src_fpos == 4) begin
        src_fpos = 0;
        src_group++;
      end
    end
  endtask

  function automatic bit src_has_beat();
    return src_on && src_group < src_limit && src_group < GMAX;
  endfunction

  task automatic drive_sym(input bit taken);
    if (sym_valid === 1'b1 && !taken) return;
    if (src_on && src_group < src_limit && src_group >= GMAX) fail("bench: more groups than the bench holds");
    if (src_has_beat() && !pct_port(src_gap_pct)) next_sym_beat();
    else begin
      sym_valid <= 1'b0;
      sym_sof <= rnd_port()[0];
      sym_data <= junk256();
    end
  endtask

  task automatic drive_pri(input bit taken);
    logic [511:0] d;
    if (pri_valid === 1'b1 && !taken) return;
    if (!ds_active && sq_n > 0 && sq_start[0] <= cycle + 1) sq_pop();
    if (!ds_active || pct_port(pri_gap_pct)) begin
      pri_valid <= 1'b0;
      pri_sof <= rnd_port()[0];
      pri_tag <= rnd_port()[1:0];
      pri_data <= junk512();
      return;
    end
    if (ds_kind == S_NORMAL || ds_kind == S_TRUNC)
      for (int k = 0; k < 4; k++)
        for (int m = 0; m < 4; m++)
          d[128*k + 32*m +: 32] = g_pri[ds_group][ds_pass-1][k][4*ds_beat + m];
    else
      d = junk512();
    if (ds_kind == S_TRUNC) d = junk512();
    pri_valid <= 1'b1;
    pri_sof <= ds_beat == 0 && ds_kind != S_STRAY;
    pri_tag <= ds_beat == 0 ? 2'(ds_tag) : rnd_port()[1:0];
    pri_data <= d;
  endtask

  task automatic drive_llr();
    if (!mon_on || core_rst_active || cycle < rdy_low_until) llr_ready <= 1'b0;
    else if (link_on) begin
      logic ready;
      link_step(ready);
      llr_ready <= ready;
    end else if (rdy_mode == 0) llr_ready <= 1'b1;
    else llr_ready <= pct_port(rdy_pct);
  endtask

  // ==================================================================
  // LLR link sweep
  // ==================================================================
  // Each step drops llr_ready for a length of 1 to 20 cycles while the
  // output register holds beat N and the slices present N+1, then drops it
  // again for the same length 0 to 4 cycles after the first high cycle, so
  // that the second drop meets every phase of the replay.

  // Recovery: after the held beat is taken at the rise, the next beat of
  // the pass must follow within four cycles. A drop that found the output
  // register empty is not measured.
  task automatic link_recovery(input bit taken);
    if (!link_measure) return;
    if (!link_held_taken && !taken) begin
      link_measure = 1'b0;
    end else if (taken) begin
      if (link_held_taken) begin
        if (link_bubble > link_worst) link_worst = link_bubble;
        if (link_bubble > LINK_RECOVERY)
          fail($sformatf("LLR link: %0d idle cycles after a %0d-cycle stall before the next beat",
                         link_bubble, link_length));
        link_measure = 1'b0;
      end
      link_held_taken = 1'b1;
    end else if (link_held_taken && sb_open && llr_valid !== 1'b1) begin
      link_bubble++;
    end
  endtask

  function automatic void link_measure_start();
    link_measure = 1'b1;
    link_held_taken = 1'b0;
    link_bubble = 0;
  endfunction

  // llr_ready for the next cycle; the handshake seen is that of the cycle
  // that has just ended
  task automatic link_step(output logic ready);
    bit taken;
    taken = llr_valid === 1'b1 && llr_ready === 1'b1;
    ready = 1'b1;
    case (link_state)
      LINK_WAIT: begin
        link_recovery(taken);
        link_run = taken ? link_run + 1 : 0;
        if (link_run >= 6) begin
          link_measure = 1'b0;
          link_state = LINK_FIRST;
          link_left = link_length - 1;
          link_first_cycle = 1'b1;
          ready = 1'b0;
        end
      end
      LINK_FIRST: begin
        if (link_first_cycle && llr_valid !== 1'b1) begin
          // the pass ended under the drop: this step is taken again
          link_retries++;
          link_state = LINK_WAIT;
          link_run = 0;
        end else if (link_left > 0) begin
          link_left--;
          ready = 1'b0;
        end else begin
          link_state = LINK_GAP;
          link_left = link_offset;
          link_measure_start();
        end
        link_first_cycle = 1'b0;
      end
      LINK_GAP: begin
        link_recovery(taken);
        if (link_left > 0) begin
          link_left--;
        end else begin
          link_measure = 1'b0;
          link_state = LINK_SECOND;
          link_left = link_length - 1;
          ready = 1'b0;
        end
      end
      default: begin
        if (link_left > 0) begin
          link_left--;
          ready = 1'b0;
        end else begin
          link_steps++;
          link_state = LINK_WAIT;
          link_run = 0;
          link_measure_start();
          link_offset++;
          if (link_offset == LINK_OFFSETS) begin
            link_offset = 0;
            link_length++;
            if (link_length > LINK_MAX_LENGTH) link_on = 1'b0;
          end
        end
      end
    endcase
  endtask

  // Present the next symbol beat at once, between clock edges
  task automatic src_kick();
    src_on = 1'b1;
    next_sym_beat();
  endtask

  // ==================================================================
  // Clocks
  // ==================================================================
  initial begin
    wait (period_ns > 0.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_PHASE);
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk) begin
    bit sym_hs, pri_hs;
    cycle = cycle + 1;
    if (!failed) begin
      track_resets();
      check_ports();
      sym_hs = sym_valid === 1'b1 && sym_ready === 1'b1;
      pri_hs = pri_valid === 1'b1 && pri_ready === 1'b1;
      if (mon_on && !core_rst_active) begin
        if (sym_hs) sym_take();
        if (!failed && pri_hs) pri_take();
        if (!failed) llr_take();
        if (!failed) liveness();
      end
      if (cycle > max_cycles) fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      if (mon_on && cycle - last_progress > STUCK_MAX)
        fail($sformatf("watchdog: no transfer at any port for %0d cycles", STUCK_MAX));
      if (!mon_on || core_rst_active || rst_n !== 1'b1) begin
        sym_valid <= 1'b0;
        pri_valid <= 1'b0;
      end else begin
        drive_sym(sym_hs);
        drive_pri(pri_hs);
      end
      drive_llr();
    end
  end

  // APB reset tracking, every pclk edge
  always @(posedge pclk) begin
    if (presetn !== 1'b1) prst_low_edges++;
    else prst_low_edges = 0;
    apb_rst_active = prst_low_edges >= 4;
    if (apb_rst_active && apb_pready !== 1'b0 && !failed)
      fail($sformatf("apb_pready %b during the APB reset", apb_pready));
  end

  // ==================================================================
  // APB master
  // ==================================================================
  // The bus is driven from a clocked process, as the clk-side ports are:
  // a task that resumes on the edge and assigns there can race the design.
  longint      apb_end = 0;
  longint      apb_write_end = -1000;
  int          apb_phase = 0;
  bit          apb_busy = 1'b0;
  bit          apb_req_write = 1'b0;
  logic [11:0] apb_req_addr = '0;
  logic [31:0] apb_req_wdata = '0;
  logic [31:0] apb_rsp_data = '0;
  logic        apb_rsp_err = 1'b0;
  int          apb_waits = 0;

  always @(posedge pclk) begin
    case (apb_phase)
      1: begin
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= apb_req_write;
        apb_paddr <= apb_req_addr;
        apb_pwdata <= apb_req_wdata;
        apb_phase = 2;
      end
      2: begin
        apb_penable <= 1'b1;
        apb_waits = 0;
        apb_phase = 3;
      end
      3: begin
        if (apb_pready === 1'b1) begin
          apb_rsp_data = apb_prdata;
          apb_rsp_err = apb_pslverr;
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          apb_pwrite <= rnd_port()[0];
          apb_paddr <= rnd_port()[11:0];
          apb_pwdata <= rnd_port();
          apb_end = cycle;
          if (apb_req_write) apb_write_end = cycle;
          last_progress = cycle;
          apb_phase = 0;
          apb_busy = 1'b0;
        end else begin
          apb_waits++;
          if (apb_waits > 200) fail($sformatf("APB access to 0x%03h never completed", apb_req_addr));
        end
      end
      default: ;
    endcase
  end

  // With now set, the setup phase is driven at once, between pclk edges
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err, input bit now);
    realtime t0;
    if (apb_busy) fail("bench: overlapping APB accesses");
    apb_busy = 1'b1;
    apb_req_write = write;
    apb_req_addr = addr;
    apb_req_wdata = wdata;
    t0 = $realtime;
    if (now) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = wdata;
      apb_phase = 2;
    end else begin
      apb_phase = 1;
    end
    wait (!apb_busy);
    rdata = apb_rsp_data;
    err = apb_rsp_err;
    // wait states are allowed only while the APB reset may still be acting
    if (apb_waits > 0 && !(prst_rise_t + 40.0 > t0 || prst_fall_t >= t0))
      fail($sformatf("APB access to 0x%03h took %0d wait states", addr, apb_waits));
    if ($isunknown(err) || (!write && $isunknown(rdata)))
      fail($sformatf("APB access to 0x%03h: unknown read data or pslverr", addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit now = 1'b0);
    logic err;
    apb_access(1'b0, addr, 32'h0, data, err, now);
    if (err !== 1'b0) fail($sformatf("apb_pslverr on a read of 0x%03h", addr));
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit now = 1'b0);
    logic [31:0] unused;
    logic err;
    apb_access(1'b1, addr, data, unused, err, now);
    if (err !== 1'b0) fail($sformatf("apb_pslverr on a write of 0x%03h", addr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] exp, input bit now = 1'b0);
    logic [31:0] v;
    apb_read(addr, v, now);
    if (v !== exp) fail($sformatf("read 0x%08h from 0x%03h, expected 0x%08h", v, addr, exp));
  endtask

  task automatic cfg_write(input logic [31:0] v);
    apb_write(ADDR_CFG, v);
    apb_cfg = v & CFG_FIELDS;
    hist_add(apb_cfg, apb_end);
  endtask

  task automatic xfer_idle();
    logic [31:0] v;
    for (int i = 0; i < 40; i++) begin
      apb_read(ADDR_XFER, v);
      if (v[31:2] !== '0) fail($sformatf("XFER reads 0x%08h", v));
      if (v[1:0] == 2'b00) return;
    end
    fail("configuration transfer still pending after 40 reads of XFER");
  endtask

  // Read STATUS when quiet, compare and clear it
  task automatic check_status();
    logic [31:0] v;
    repeat (150) @(posedge clk);
    apb_read(ADDR_STATUS, v);
    if (v[31:5] !== '0 || v[4:0] !== status_exp)
      fail($sformatf("STATUS reads 0x%02h, expected 0x%02h (bits: 0 SYM_SOF 1 PRI_TAG 2 PRI_SOF 3 LOCKSTEP 4 SLICE)",
                     v, status_exp));
    if (status_exp != 0) begin
      apb_write(ADDR_STATUS, {27'd0, status_exp});
      apb_expect(ADDR_STATUS, 32'h0);
      status_exp = '0;
    end
  endtask

  // ==================================================================
  // Resets
  // ==================================================================
  // Asserted at a point between clk edges, held for an exact length
  task automatic core_reset_start();
    @(posedge clk);
    #(0.31 * period_ns);
    rst_n = 1'b0;
    if (verbose) $display("cycle %0d: core reset starts", cycle);
    src_on = 1'b0;
    cfg_ok = 1'b0;
    sq_n = 0;
    ds_active = 1'b0;
  endtask

  task automatic core_reset_end();
    if (verbose) $display("cycle %0d: core reset ends, configuration check %0s", cycle, apb_recent() ? "off" : "on");
    rst_n = 1'b1;
    rst_rise_t = $realtime;
    cfg_pending = !apb_recent();
    hist_reset(apb_cfg);
  endtask

  // A transfer may still be in flight after a write or an APB reset
  function automatic bit apb_recent();
    return cycle < apb_write_end + 200 || $realtime < prst_rise_t + 200.0 || presetn !== 1'b1;
  endfunction

  // The core's request is served once pri_ready rises
  task automatic core_configured();
    int n;
    n = 0;
    while (pri_ready !== 1'b1) begin
      @(posedge clk);
      n++;
      if (n > 2000) fail("pri_ready did not rise after the core reset");
    end
    repeat (2) @(posedge clk);
    cfg_ok = 1'b1;
  endtask

  task automatic apb_reset_start();
    presetn = 1'b0;
    prst_fall_t = $realtime;
  endtask

  task automatic apb_reset_end();
    presetn = 1'b1;
    prst_rise_t = $realtime;
    apb_cfg = CFG_DEFAULT;
    status_exp = '0;
    if (rst_n === 1'b1 && !cfg_pending) hist_add(CFG_DEFAULT, cycle + 64);
    else hist_reset(CFG_DEFAULT);
  endtask

  // Both resets from one instant, each released at its minimum length
  task automatic both_resets(input bit together);
    realtime t0;
    core_reset_start();
    apb_reset_start();
    t0 = $realtime;
    if (together) begin
      #40.0;
      core_reset_end();
      apb_reset_end();
    end else begin
      #(8.0 * period_ns);
      core_reset_end();
      #(40.0 - ($realtime - t0));
      apb_reset_end();
    end
  endtask

  // Registers after a reset: ID, an unmapped address, defaults
  task automatic after_reset(input logic [31:0] cfg_exp);
    logic [31:0] v;
    logic err;
    core_configured();
    xfer_idle();
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_CFG, cfg_exp);
    apb_expect(ADDR_CMD, 32'h0);
    apb_access(1'b0, 12'h014, 32'h0, v, err, 1'b0);
    if (err !== 1'b1 || v !== 32'h0) fail($sformatf("unmapped read: pslverr %b data 0x%08h", err, v));
    apb_access(1'b1, 12'hFFC, 32'hFFFF_FFFF, v, err, 1'b0);
    if (err !== 1'b1) fail("unmapped write without pslverr");
    apb_expect(ADDR_CFG, cfg_exp);
  endtask

  // ==================================================================
  // Waits
  // ==================================================================
  task automatic wait_done(input int n);
    while (groups_done < n) @(posedge clk);
  endtask

  task automatic wait_first(input int g, input int pass);
    while (g_t_first[g][pass] < 0) @(posedge clk);
  endtask

  task automatic wait_end(input int g, input int pass);
    while (g_t_end[g][pass] < 0) @(posedge clk);
  endtask

  task automatic wait_decoder_idle();
    while (ds_active || sq_n > 0) @(posedge clk);
  endtask

  // ==================================================================
  // Per-run hooks at the end of a pass
  // ==================================================================
  task automatic pass_hook(input int g, input int pass);
    if (test == "stall" && g == 0 && pass == 1) begin
      rdy_low_until = cycle + 300;
      rdy_mode = 1;
      rdy_pct = 75;
    end
  endtask

  // ==================================================================
  // End of a run
  // ==================================================================
  task automatic finish_run();
    check_status();
    for (int g = 0; g < trk_group; g++)
      if (g_state[g] == G_COMPLETE || g_state[g] == G_BOUND)
        fail($sformatf("group %0d (tag %0d) did not finish: %0d passes seen", g, g_tag[g], g_passes[g]));
    if (trk_pos != 0 || trk_in_frame) fail("a partial group is left at the symbol input");
    $display("run %s: %0d groups checked, %0d dropped by reset or flush, %0d LLR beats, %0d groups judged against two configurations, %0d cycles",
             test, groups_done, groups_dropped, beats_total, ambiguous_groups, cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  // ==================================================================
  // Runs
  // ==================================================================
  task automatic run_workload();
    longint t0, t1, passes;
    int worst, sum, count;
    pri_delay = 474;
    src_limit = 12;
    src_on = 1'b1;
    wait_done(12);
    // from the first pass 3 to the last one that other groups still follow;
    // the last two groups drain without successors
    t0 = g_t_first[0][3];
    t1 = g_t_end[9][3];
    passes = 0;
    worst = 0;
    sum = 0;
    count = 0;
    for (int g = 0; g < 12; g++)
      for (int p = 1; p <= 3; p++)
        if (g_t_first[g][p] >= t0 && g_t_end[g][p] <= t1) begin
          passes++;
          if (p >= 2) begin
            sum += g_ta[g][p];
            count++;
            if (g_ta[g][p] > worst) worst = g_ta[g][p];
          end
        end
    if (passes < 24) fail($sformatf("steady window holds %0d passes", passes));
    $display("steady window: cycles %0d to %0d, %0d passes, turnaround mean %0d worst %0d cycles",
             t0, t1, passes, count > 0 ? sum / count : 0, worst);
    $display("FIGURE line_symbols_per_kcycle %0d", (passes * 4096 * 1000 / 3) / (t1 - t0 + 1));
    $display("FIGURE loaded_turnaround_cycles %0d", worst);

    // Weak groups after the window, at BM_SHIFT 1, LLR_SHIFT 2 and
    // PRIOR_GAIN 15. The first runs under random llr_ready, so that the
    // stall buffer replays beats. The others get priors with 25% idle
    // cycles, so that a stream outlasts the pass beside it and the next
    // pass waits with the engine idle for its own block-0 decision.
    cfg_write(cfg_word(1, 2, 15));
    xfer_idle();
    pri_delay = -1;
    for (int g = 12; g < 16; g++) g_weak[g] = 1'b1;
    rdy_mode = 1;
    rdy_pct = 75;
    src_limit = 13;
    wait_done(13);
    rdy_mode = 0;
    pri_gap_pct = 25;
    src_limit = 16;
    wait_done(16);
  endtask

  task automatic run_turnaround();
    int worst;
    pri_delay = -1;
    src_on = 1'b1;
    src_limit = 1;
    wait_done(1);
    cfg_write(cfg_word(9, 2, 7));
    xfer_idle();
    src_limit = 2;
    wait_done(2);
    worst = 0;
    for (int g = 0; g < 2; g++)
      for (int p = 2; p <= 3; p++) begin
        $display("group %0d pass %0d: turnaround %0d cycles", g, p, g_ta[g][p]);
        if (g_ta[g][p] > worst) worst = g_ta[g][p];
      end
    $display("FIGURE turnaround_cycles %0d", worst);
    // a grid group, whose pass-1 signs are checked against the Gray map
    g_grid[2] = 1'b1;
    src_limit = 3;
    wait_done(3);
    grid_covered();
  endtask

  task automatic run_stall();
    int ready;
    pri_delay = -1;
    src_limit = 3;
    src_on = 1'b1;
    // a long stall while two other groups take their priors, so both are
    // ready when it ends and the older one must go first
    wait_first(2, 1);
    rdy_low_until = cycle + 700;
    while (cycle < rdy_low_until) @(posedge clk);
    ready = 0;
    for (int g = 0; g < 2; g++)
      if (g_t_pri[g][g_passes[g]] >= 0 && g_t_first[g][g_passes[g] + 1] < 0) ready++;
    if (verbose) $display("cycle %0d: %0d groups ready at the end of the long stall", cycle, ready);
    wait_done(3);
    // LLR link sweep over back-to-back passes
    rdy_mode = 0;
    link_on = 1'b1;
    src_limit = 3 + LINK_GROUPS;
    while (link_on && groups_done < src_limit) @(posedge clk);
    if (link_on) fail($sformatf("LLR link sweep unfinished after %0d groups (%0d steps)", LINK_GROUPS, link_steps));
    $display("LLR link sweep: %0d steps, %0d taken again, worst recovery %0d idle cycles",
             link_steps, link_retries, link_worst);
    wait_done(3 + LINK_GROUPS);
  endtask

  task automatic run_mislabel();
    pri_delay = -1;
    pri_gap_pct = 10;
    rdy_mode = 1;
    rdy_pct = 85;
    src_gap_pct = 5;
    src_limit = 2;
    src_on = 1'b1;
    // a stream for the tag that is running, during a stall
    wait_first(0, 2);
    sq_push(S_MISLABEL, 0, 1, g_tag[0], 256, cycle, 1'b1);
    while (!(ds_active && ds_kind == S_MISLABEL)) @(posedge clk);
    if (!(sb_open && sb_group == 0 && sb_pass == 2)) fail("bench: pass 2 of group 0 over before the mislabelled stream");
    rdy_low_until = cycle + 150;
    wait_decoder_idle();
    if (!status_exp[ST_PRI_TAG]) fail("bench: the mislabelled stream was not refused");
    check_status();
    // a stream for a tag that no group holds
    wait_first(1, 3);
    sq_push(S_MISLABEL, 1, 1, free_tag(), 256, cycle, 1'b1);
    wait_done(2);
  endtask

  function automatic int free_tag();
    for (int t = 3; t >= 0; t--)
      if (tag_owner[t] < 0 && !awaiting[t]) return t;
    return 0;
  endfunction

  task automatic run_symsof();
    pri_delay = -1;
    rdy_mode = 1;
    rdy_pct = 90;
    src_gap_pct = 3;
    inj_stray[0][0] = 1'b1;
    inj_restart[1][1] = 50;
    inj_restart[2][3] = 127;
    inj_stray[3][2] = 1'b1;
    inj_restart[4][0] = 1;
    src_on = 1'b1;
    // one error a group, each seen in STATUS before the next
    for (int g = 0; g < 6; g++) begin
      src_limit = g + 1;
      while (trk_group <= g) @(posedge clk);
      if (status_exp[ST_SYM_SOF] != (g < 5)) fail("bench: symbol input error not where planned");
      check_status();
    end
    wait_done(6);
  endtask

  task automatic run_corerst();
    logic [31:0] a;
    a = cfg_word(10, 3, 6);
    cfg_write(a);
    xfer_idle();
    pri_delay = 200;
    rdy_mode = 1;
    rdy_pct = 90;
    src_limit = 3;
    src_on = 1'b1;
    wait_first(0, 2);
    repeat (100) @(posedge clk);
    core_reset_alone(a, 2);
    // again with no write between, then after one more transfer, so the
    // resets meet both phases of the transfer handshake
    src_limit = src_group + 1;
    src_on = 1'b1;
    wait_first(src_group - 1, 2);
    repeat (150) @(posedge clk);
    core_reset_alone(a, 1);
    cfg_write(a);
    xfer_idle();
    src_limit = src_group + 1;
    src_on = 1'b1;
    wait_first(src_group - 1, 2);
    repeat (150) @(posedge clk);
    core_reset_alone(a, 1);
    tag_field_sweep(a);
  endtask

  // Core resets during the LLR output of a pass on a tag other than 0, one
  // clk cycle later into the pass each time. The lanes still present beats
  // in the first cycles of the output buffer's reset, and over the sweep
  // lane 1 meets every beat position modulo 16 there.
  task automatic tag_field_sweep(input logic [31:0] a);
    pri_delay = -1;
    rdy_mode = 0;
    for (int i = 0; i < TAG_OFFSETS; i++) begin
      int g;
      g = src_group + 1;
      src_limit = src_group + 2;
      src_on = 1'b1;
      wait_first(g, 1);
      if (g_tag[g] == 0) fail($sformatf("bench: sweep group %0d took tag 0", g));
      repeat (TAG_START + i) @(posedge clk);
      if (g_t_end[g][1] >= 0) fail($sformatf("bench: pass 1 of sweep group %0d over before its reset", g));
      core_reset_start();
      #(8.0 * period_ns);
      core_reset_end();
      core_configured();
      xfer_idle();
    end

    // one whole group after the sweep
    src_limit = src_group + 1;
    src_on = 1'b1;
    wait_done(groups_done + 1);
    if (g_cand[src_group - 1][0] !== a || g_ncand[src_group - 1] != 1)
      fail("group after the sweep not judged against the configuration held before it");
  endtask

  // Core reset of minimum length, then a symbol beat and a CFG read in the
  // first cycle after it; the next groups must use the value held before.
  task automatic core_reset_alone(input logic [31:0] a, input int groups);
    int first, done0;
    core_reset_start();
    #(8.0 * period_ns);
    core_reset_end();
    first = src_group;
    done0 = groups_done;
    src_limit = src_group + groups;
    src_kick();
    apb_expect(ADDR_CFG, a, 1'b1);
    core_configured();
    xfer_idle();
    wait_done(done0 + groups);
    if (g_cand[first][0] !== a || g_ncand[first] != 1)
      fail("group after the core reset not judged against the configuration held before it");
  endtask

  task automatic run_apbrst();
    logic [31:0] v;
    cfg_write(cfg_word(11, 5, 3));
    xfer_idle();
    pri_delay = 300;
    src_limit = 4;
    src_on = 1'b1;
    // an access that waits out the APB reset
    wait_first(1, 1);
    @(posedge pclk);
    #3.3;
    apb_reset_start();
    fork
      begin
        #40.0;
        apb_reset_end();
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        @(posedge pclk);
        apb_read(ADDR_CFG, v, 1'b1);
        if ($realtime < prst_rise_t || presetn !== 1'b1) fail("APB access completed during the APB reset");
        if (v !== CFG_DEFAULT) fail($sformatf("CFG reads 0x%08h after the APB reset", v));
      end
    join
    xfer_idle();
    cfg_write(cfg_word(8, 1, 12));
    xfer_idle();
    // an access in the first cycle after the APB reset
    wait_first(3, 1);
    @(posedge pclk);
    #6.1;
    apb_reset_start();
    #40.0;
    apb_reset_end();
    apb_expect(ADDR_CFG, CFG_DEFAULT, 1'b1);
    apb_expect(ADDR_STATUS, 32'h0);
    xfer_idle();
    wait_done(4);
    apb_reset_held(cfg_word(6, 2, 9));
  endtask

  // A long APB reset while the core holds written values and the request
  // of the last transfer stands at one. The pclk side clears its request
  // early in the reset, but the core must not take the transfer register
  // until it has seen presetn high again, so a group whose pass 1 is
  // commanded during the reset still runs with the values written.
  task automatic apb_reset_held(input logic [31:0] held);
    int g;
    // An APB reset leaves the request at one after its defaults, and each
    // of two writes, sent alone, toggles it.
    @(posedge pclk);
    #2.0;
    apb_reset_start();
    #40.0;
    apb_reset_end();
    xfer_idle();
    cfg_write(cfg_word(3, 5, 1));
    xfer_idle();
    cfg_write(held);
    xfer_idle();
    g = src_group;
    @(posedge pclk);
    #2.0;
    apb_reset_start();
    src_limit = g + 1;
    wait_first(g, 1);
    repeat (20) @(posedge clk);
    apb_reset_end();
    if (verbose) $display("cycle %0d: APB reset of %0d clk cycles ends, group %0d in pass 1", cycle,
                          int'(($realtime - prst_fall_t) / period_ns), g);
    if (g_ncand[g] != 1 || g_cand[g][0] !== held)
      fail($sformatf("bench: group %0d, commanded during the APB reset, not judged against %s alone", g, cfg_text(held)));
    apb_expect(ADDR_CFG, CFG_DEFAULT);
    xfer_idle();
    wait_done(g + 1);
  endtask

  task automatic run_rstrand();
    src_limit = 1;
    pri_delay = -1;
    src_on = 1'b1;
    wait_done(1);
  endtask

  task automatic run_rstsweep();
    logic [31:0] v;
    int points;
    // every clk cycle of one transfer: request, two-flop sync, acknowledge
    // and its two-flop sync back in pclk
    points = 57;
    void'($value$plusargs("points=%d", points));
    pri_delay = -1;
    for (int i = 0; i < points; i++) begin
      longint w;
      int first;
      v = cfg_word(3 + i % 11, (i % 3 == 0) ? 7 : i % 4, 1 + i);
      cfg_write(v);
      w = apb_end;
      while (cycle < w + i) @(posedge clk);
      fork
        both_resets(i % 2 == 1);
        begin
          @(posedge rst_n);
          first = src_group;
          src_limit = src_group + 1;
          src_kick();
        end
        begin
          @(posedge presetn);
          apb_read(ADDR_XFER, v, 1'b1);
        end
      join
      core_configured();
      xfer_idle();
      apb_expect(ADDR_CFG, CFG_DEFAULT);
      wait_end(first, 1);
      if (g_ncand[first] != 1 || g_cand[first][0] !== CFG_DEFAULT)
        fail("sweep group not judged against the default configuration");
    end
    // last group runs all three passes
    core_reset_start();
    #(8.0 * period_ns);
    core_reset_end();
    core_configured();
    xfer_idle();
    cfg_write(cfg_word(13, 2, 9));
    xfer_idle();
    src_limit = src_group + 1;
    src_on = 1'b1;
    wait_done(groups_done + 1);
  endtask

  task automatic run_cfgchange();
    // BM_SHIFT from 5 to 15, so that penalties saturate or vanish and the
    // trellis metrics reach their normalization
    cfg_write(cfg_word(5, 3, 5));
    xfer_idle();
    pri_delay = -1;
    src_limit = 7;
    src_on = 1'b1;
    wait_first(1, 1);
    cfg_write(cfg_word(15, 6, 2));
    wait_end(3, 1);
    cfg_write(cfg_word(7, 0, 15));
    cfg_write(cfg_word(8, 5, 9));
    xfer_idle();
    wait_done(7);
    if (g_ncand[6] != 1 || g_cand[6][0] !== cfg_word(8, 5, 9))
      fail("last group not judged against the last value written");
    // Three groups in the loop at full rate. New values reach the core in
    // the middle of a prior stream, first by a write and then by an APB
    // reset alone; the streaming group keeps the values of its pass 1.
    cfg_write(cfg_word(15, 1, 3));
    xfer_idle();
    pri_delay = 474;
    src_limit = 13;
    change_in_stream(1'b0, cfg_word(15, 1, 3));
    change_in_stream(1'b1, cfg_word(4, 5, 12));
    wait_done(13);
  endtask

  function automatic int groups_bound();
    int n;
    n = 0;
    for (int t = 0; t < 4; t++) if (tag_owner[t] >= 0) n++;
    return n;
  endfunction

  task automatic change_in_stream(input bit apb_reset, input logic [31:0] held);
    int g, sent;
    while (!(ds_active && ds_kind == S_NORMAL && ds_beat >= 10 && ds_beat < 40 && groups_bound() == 3 &&
             g_ncand[ds_group] == 1 && g_cand[ds_group][0] === held))
      @(posedge clk);
    g = ds_group;
    sent = ds_beat;
    if (apb_reset) begin
      @(posedge pclk);
      #2.0;
      apb_reset_start();
      #40.0;
      apb_reset_end();
    end else begin
      cfg_write(cfg_word(4, 5, 12));
    end
    xfer_idle();
    if (!(ds_active && ds_group == g))
      fail($sformatf("bench: the core took the new values after the stream of group %0d", g));
    if (g_ncand[g] != 1 || g_cand[g][0] !== held)
      fail($sformatf("bench: group %0d, streaming at the change, not judged against %s alone", g, cfg_text(held)));
    if (verbose)
      $display("cycle %0d: new values sent at beat %0d and taken before beat %0d of the pass-%0d stream of group %0d",
               cycle, sent, ds_beat, ds_pass, g);
  endtask

  task automatic run_flush();
    int old_tag;
    pri_delay = -1;
    g_withhold[0][1] = 1'b1;
    src_limit = 2;
    src_on = 1'b1;
    wait_first(1, 2);
    old_tag = g_tag[0];
    for (int t = 0; t < 4; t++)
      if (awaiting[t] && t != old_tag) fail("bench: a second tag awaits priors at the FLUSH");
    apb_write(ADDR_CMD, 32'h1);
    g_state[0] = G_DROPPED;
    g_t_release[0] = apb_end + 64;
    groups_dropped++;
    tag_owner[old_tag] = -1;
    awaiting[old_tag] = 1'b0;
    xfer_idle();
    wait_done(1);
    // the released tag awaits nothing now
    sq_push(S_MISLABEL, 1, 1, old_tag, 256, cycle, 1'b0);
    wait_decoder_idle();
    pri_delay = 474;
    src_limit = 5;
    wait_done(4);
    if (g_tag[2] != old_tag) fail($sformatf("group after the FLUSH took tag %0d, not the released tag %0d", g_tag[2], old_tag));
    // A decoder far beyond its window, then a FLUSH by the rule of the
    // specification. The released tag is loaded again and awaits priors
    // before the discarded stream would have come.
    pri_delay = 1400;
    src_limit = 9;
    wait_end(5, 1);
    repeat (20) @(posedge clk);
    flush_with_discard();
    while (groups_done + groups_dropped < src_limit) @(posedge clk);
    for (int t = 0; t < 4; t++) begin
      bit reused;
      if (!released[t]) continue;
      reused = 1'b0;
      for (int h = 6; h < src_limit; h++)
        if (g_tag[h] == t && g_state[h] == G_DONE && g_t_end[h][1] < discarded_due[t]) reused = 1'b1;
      if (!reused)
        fail($sformatf("bench: tag %0d was not awaiting again by cycle %0d, when its discarded stream was due",
                       t, discarded_due[t]));
    end
  endtask

  // The decoder holds llr_ready low, so no pass can end, finishes the
  // stream it has begun and discards every pass whose priors it owes.
  // FLUSH then releases exactly the tags of those passes.
  task automatic flush_with_discard();
    rdy_low_until = cycle + 1000000;
    while (ds_active) @(posedge clk);
    repeat (4) @(posedge clk);
    for (int i = 0; i < sq_n; i++) discarded_due[sq_tag[i]] = sq_start[i];
    sq_n = 0;
    apb_write(ADDR_CMD, 32'h1);
    for (int t = 0; t < 4; t++) begin
      released[t] = awaiting[t];
      if (!awaiting[t]) continue;
      g_state[tag_owner[t]] = G_DROPPED;
      g_t_release[tag_owner[t]] = apb_end + 64;
      groups_dropped++;
      if (verbose) $display("cycle %0d: group %0d on tag %0d released by FLUSH", cycle, tag_owner[t], t);
      tag_owner[t] = -1;
      awaiting[t] = 1'b0;
    end
    xfer_idle();
    rdy_low_until = cycle;
  endtask

  task automatic run_prisof();
    pri_delay = -1;
    g_withhold[0][1] = 1'b1;
    g_withhold[1][1] = 1'b1;
    src_limit = 2;
    src_on = 1'b1;
    wait_end(0, 1);
    sq_push(S_TRUNC, 0, 1, g_tag[0], 100, cycle, 1'b0);
    wait_end(1, 1);
    sq_push(S_NORMAL, 1, 1, g_tag[1], 256, cycle, 1'b0);
    wait_decoder_idle();
    if (!status_exp[ST_PRI_SOF]) fail("bench: the cut stream was not seen as cut");
    check_status();
    sq_push(S_STRAY, 0, 1, 0, 1, cycle, 1'b0);
    wait_decoder_idle();
    if (!status_exp[ST_PRI_SOF]) fail("bench: the stray prior beat was not seen as stray");
    check_status();
    sq_push(S_NORMAL, 0, 1, g_tag[0], 256, cycle, 1'b0);
    wait_done(2);
  endtask

  // ==================================================================
  // Main sequence
  // ==================================================================
  initial begin
    real p;
    for (int g = 0; g < GMAX; g++) begin
      g_state[g] = G_FREE;
      g_tag[g] = -1;
      g_passes[g] = 0;
      g_t_stage0[g] = -1;
      g_t_complete[g] = -1;
      g_t_release[g] = -1;
      g_ncand[g] = 0;
      g_alive[g] = 0;
      g_grid[g] = 1'b0;
      g_weak[g] = 1'b0;
      for (int p2 = 0; p2 < 4; p2++) begin
        g_t_first[g][p2] = -1;
        g_t_end[g][p2] = -1;
        g_ta[g][p2] = 0;
        inj_restart[g][p2] = -1;
        inj_stray[g][p2] = 1'b0;
      end
      for (int p2 = 0; p2 < 3; p2++) begin
        g_t_pri[g][p2] = -1;
        g_withhold[g][p2] = 1'b0;
      end
    end
    for (int t = 0; t < 4; t++) begin
      tag_owner[t] = -1;
      awaiting[t] = 1'b0;
    end
    hist_n = 1;
    hist_val[0] = CFG_DEFAULT;
    hist_t[0] = 0;
    hist_low[0] = 0;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    p = 0.714;
    void'($value$plusargs("period_ns=%f", p));
    rng_sym = seed_state(seed, 1);
    rng_pri = seed_state(seed, 2);
    rng_port = seed_state(seed, 3);
    case (test)
      "workload":  max_cycles = 22000;
      "rstsweep":  max_cycles = 90000;
      "corerst":   max_cycles = 45000;
      "apbrst":    max_cycles = 14000;
      "stall":     max_cycles = 20000;
      "cfgchange": max_cycles = 18000;
      "flush":     max_cycles = 18000;
      default:     max_cycles = 10000;
    endcase
    $display("run %s seed %0d clk period %.3f ns", test, seed, p);

    if (test == "rstrand") begin
      // the design runs from its random start before any reset
      rst_n = 1'b1;
      presetn = 1'b1;
      period_ns = p;
      repeat (30) @(posedge clk);
      both_resets(1'b0);
    end else begin
      period_ns = p;
      #(50.0 + 30.0 * p);
      core_reset_end();
      apb_reset_end();
    end
    after_reset(CFG_DEFAULT);
    apb_expect(ADDR_STATUS, 32'h0);

    case (test)
      "workload":   run_workload();
      "turnaround": run_turnaround();
      "stall":      run_stall();
      "mislabel":   run_mislabel();
      "symsof":     run_symsof();
      "corerst":    run_corerst();
      "apbrst":     run_apbrst();
      "rstrand":    run_rstrand();
      "rstsweep":   run_rstsweep();
      "cfgchange":  run_cfgchange();
      "flush":      run_flush();
      "prisof":     run_prisof();
      default:      fail({"unknown run ", test});
    endcase
    finish_run();
  end

endmodule
