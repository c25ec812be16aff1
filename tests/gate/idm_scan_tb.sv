// ------------------------------------------------------------------
// idm_scan_tb.sv : scan shift through every chain of idm_top
// ------------------------------------------------------------------
`timescale 1ns/1ps

module idm_scan_tb;

  localparam int  CHAINS    = 104;
  localparam real PERIOD_NS = 10.0;
  localparam int  LEAD      = 8;

  // ==================================================================
  // Ports and design
  // ==================================================================
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_en = 1'b1;
  logic [103:0] scan_in = '0;
  logic [103:0] scan_out;

  logic         sym_ready;
  logic         pri_ready;
  logic         llr_valid;
  logic         llr_sof;
  logic [1:0]   llr_tag;
  logic [1:0]   llr_pass;
  logic [639:0] llr_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  idm_top u_top (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .sym_valid   (1'b0),
    .sym_ready   (sym_ready),
    .sym_sof     (1'b0),
    .sym_data    (256'd0),
    .pri_valid   (1'b0),
    .pri_ready   (pri_ready),
    .pri_sof     (1'b0),
    .pri_tag     (2'd0),
    .pri_data    (512'd0),
    .llr_valid   (llr_valid),
    .llr_ready   (1'b0),
    .llr_sof     (llr_sof),
    .llr_tag     (llr_tag),
    .llr_pass    (llr_pass),
    .llr_data    (llr_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==================================================================
  // Clocks
  // ==================================================================
  // Mode shift runs both clocks at 100 MHz in phase. One assignment
  // moves both, so neither clock leads the other by an event.
  always #(PERIOD_NS / 2) {clk, pclk} = ~{clk, pclk};

  // ==================================================================
  // Shift
  // ==================================================================
  // Cycle t: scan_in carries word t across rising edge t, and scan_out
  // is read at the falling edge that follows. A chain of L flops then
  // gives out[t] = in[t-L+1], inverted when L is odd, from t = L-1 on.
  //
  // Walking window: every chain sees zeros and one 1, chain c at cycle
  // LEAD+c, so a chain joined to its neighbour's input shows the wrong
  // length. Random window: 2 max_length cycles, each chain its own bits.
  int max_length = 512;
  int seed = 1;
  string result_file = "scan_result.txt";

  int walk_cycles;
  int total_cycles;
  logic [103:0] sent     [];
  logic [103:0] received [];

  initial begin
    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("result=%s", result_file));
    walk_cycles  = LEAD + CHAINS + max_length;
    total_cycles = walk_cycles + 2 * max_length;
    sent     = new[total_cycles];
    received = new[total_cycles];
    void'($urandom(seed));

    for (int t = 0; t < total_cycles; t++) begin
      logic [103:0] word;
      if (t < walk_cycles) begin
        word = '0;
        if (t >= LEAD && t < LEAD + CHAINS)
          word[t - LEAD] = 1'b1;
      end else begin
        word = {$urandom, $urandom, $urandom, $urandom};
      end
      sent[t] = word;
      scan_in = word;
      @(posedge clk);
      @(negedge clk);
      received[t] = scan_out;
    end

    judge();
    $finish;
  end

  // ==================================================================
  // Verdict
  // ==================================================================
  // Lengths come from the walking window: the one cycle whose value
  // differs from the others. Outputs before cycle L-1 still show the
  // start state and are not judged.
  task automatic judge();
    int file;
    int failed = 0;

    file = $fopen(result_file, "w");
    if (file == 0) begin
      $error("cannot write %s", result_file);
      $finish;
    end
    $fdisplay(file, "cycles %0d walk %0d max_length %0d seed %0d", total_cycles, walk_cycles, max_length, seed);

    for (int c = 0; c < CHAINS; c++) begin
      int    ones = 0;
      int    zeros = 0;
      int    pulse = -1;
      int    length = 0;
      int    unknown = 0;
      int    mismatch = 0;
      int    first_bad = -1;
      logic  steady;
      string polarity = "none";
      string reason = "";

      for (int t = 0; t < walk_cycles; t++) begin
        if (received[t][c] === 1'b1)
          ones++;
        else if (received[t][c] === 1'b0)
          zeros++;
      end
      steady = (ones > zeros);

      if ((steady ? zeros : ones) != 1) begin
        reason = $sformatf("no single pulse in the walking window (%0d ones, %0d zeros)", ones, zeros);
      end else begin
        for (int t = 0; t < walk_cycles; t++) begin
          if (received[t][c] === ~steady)
            pulse = t;
        end
        polarity = steady ? "inverting" : "true";
        length = pulse - (LEAD + c) + 1;
        if (length < 1)
          reason = $sformatf("pulse at cycle %0d precedes its input", pulse);
        else if (steady != length[0])
          reason = $sformatf("%s output does not match the parity of %0d flops", polarity, length);
      end

      if (reason == "") begin
        for (int t = length - 1; t < total_cycles; t++) begin
          logic expected;
          expected = sent[t - length + 1][c] ^ length[0];
          if (received[t][c] !== 1'b0 && received[t][c] !== 1'b1) begin
            unknown++;
            if (first_bad < 0) first_bad = t;
          end else if (received[t][c] !== expected) begin
            mismatch++;
            if (first_bad < 0) first_bad = t;
          end
        end
        if (unknown > 0 || mismatch > 0)
          reason = $sformatf("%0d unknown, %0d wrong of %0d cycles, first at cycle %0d",
                             unknown, mismatch, total_cycles - length + 1, first_bad);
      end

      if (reason == "") begin
        $fdisplay(file, "chain %0d length %0d %s PASS", c, length, polarity);
      end else begin
        failed++;
        $fdisplay(file, "chain %0d length %0d %s FAIL %s", c, length, polarity, reason);
        $display("chain %0d: %s", c, reason);
      end
    end

    $fdisplay(file, "chains %0d failed %0d", CHAINS, failed);
    $fclose(file);
    if (failed > 0)
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN PASS: %0d chains", CHAINS);
  endtask

endmodule
