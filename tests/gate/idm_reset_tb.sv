// ------------------------------------------------------------------
// idm_reset_tb.sv : four-state reset of the gate-level idm_top
// ------------------------------------------------------------------
`timescale 1ns/1ps

module idm_reset_tb;

  localparam real CLK_NS     = 0.714;
  localparam real PCLK_NS    = 10.0;
  localparam real PCLK_PHASE = 4.1421356;

  // ==================================================================
  // Ports and design
  // ==================================================================
  // Inputs stay idle and llr_ready stays low: a valid or ready that
  // leaves reset unknown then holds its value instead of being cleared
  // by the decoder.
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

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
  logic [103:0] scan_out;

  idm_top u_top (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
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
    .scan_en     (1'b0),
    .scan_in     (104'd0),
    .scan_out    (scan_out)
  );

  // ==================================================================
  // Clocks and resets
  // ==================================================================
  // Mode func: clk at 714 ps, pclk at 10 ns with an irrational phase,
  // so that the two slide against each other. Each reset is held for
  // its minimum length and released half a cycle after an edge.
  int core_cycles = 8;
  int apb_cycles = 4;
  int check_pclk_cycles = 64;
  string result_file = "reset_result.txt";

  always #(CLK_NS / 2) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_NS / 2) pclk = ~pclk;
  end

  realtime core_release = -1;
  realtime apb_release = -1;

  initial begin
    void'($value$plusargs("core_cycles=%d", core_cycles));
    repeat (core_cycles) @(posedge clk);
    @(negedge clk);
    if (sym_ready !== 1'b0 || pri_ready !== 1'b0 || llr_valid !== 1'b0)
      $error("at the core reset release sym_ready=%b pri_ready=%b llr_valid=%b, all must be 0",
             sym_ready, pri_ready, llr_valid);
    rst_n = 1'b1;
    core_release = $realtime;
  end

  initial begin
    void'($value$plusargs("apb_cycles=%d", apb_cycles));
    repeat (apb_cycles) @(posedge pclk);
    @(negedge pclk);
    if (apb_pready !== 1'b0)
      $error("at the APB reset release apb_pready=%b, must be 0", apb_pready);
    presetn = 1'b1;
    apb_release = $realtime;
  end

  // ==================================================================
  // Output watch
  // ==================================================================
  // Outputs are read at the falling edge of their clock from their
  // reset's release on. llr_data and scan_out may stay unknown: LLR
  // data has meaning only with llr_valid and comes from registers and
  // memories that no reset clears, and scan_out carries data in mode
  // shift only.
  typedef struct {
    string name;
    bit    core;
    bit    control;
    bit    allowed;
    int    width;
    int    samples;
    int    unknown;
    realtime first_unknown;
    realtime last_unknown;
  } watch_t;

  watch_t watch [$];

  function automatic void add(string name, bit core, bit control, bit allowed, int width);
    watch_t entry;
    entry.name = name;
    entry.core = core;
    entry.control = control;
    entry.allowed = allowed;
    entry.width = width;
    entry.samples = 0;
    entry.unknown = 0;
    entry.first_unknown = -1;
    entry.last_unknown = -1;
    watch.push_back(entry);
  endfunction

  function automatic logic [639:0] value_of(string name);
    case (name)
      "sym_ready":   return 640'(sym_ready);
      "pri_ready":   return 640'(pri_ready);
      "llr_valid":   return 640'(llr_valid);
      "llr_sof":     return 640'(llr_sof);
      "llr_tag":     return 640'(llr_tag);
      "llr_pass":    return 640'(llr_pass);
      "llr_data":    return llr_data;
      "scan_out":    return 640'(scan_out);
      "apb_pready":  return 640'(apb_pready);
      "apb_pslverr": return 640'(apb_pslverr);
      "apb_prdata":  return 640'(apb_prdata);
      default:       return 'x;
    endcase
  endfunction

  function automatic void sample(bit core);
    foreach (watch[i]) begin
      if (watch[i].core == core) begin
        logic [639:0] value;
        logic [639:0] mask;
        mask = '1;
        mask = mask >> (640 - watch[i].width);
        value = value_of(watch[i].name) & mask;
        watch[i].samples++;
        if ($isunknown(value)) begin
          watch[i].unknown++;
          if (watch[i].first_unknown < 0)
            watch[i].first_unknown = $realtime;
          watch[i].last_unknown = $realtime;
        end
      end
    end
  endfunction

  initial begin
    add("sym_ready",   1, 1, 0, 1);
    add("pri_ready",   1, 1, 0, 1);
    add("llr_valid",   1, 1, 0, 1);
    add("llr_sof",     1, 1, 0, 1);
    add("llr_tag",     1, 1, 0, 2);
    add("llr_pass",    1, 1, 0, 2);
    add("apb_pready",  0, 1, 0, 1);
    add("apb_pslverr", 0, 1, 0, 1);
    add("apb_prdata",  0, 0, 0, 32);
    add("llr_data",    1, 0, 1, 640);
    add("scan_out",    1, 0, 1, 104);
  end

  always @(negedge clk)
    if (core_release >= 0)
      sample(1);

  always @(negedge pclk)
    if (apb_release >= 0)
      sample(0);

  // sym_ready rises once the configuration has arrived
  realtime sym_ready_rise = -1;
  always @(negedge clk)
    if (core_release >= 0 && sym_ready === 1'b1 && sym_ready_rise < 0)
      sym_ready_rise = $realtime;

  function automatic string pad(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  // ==================================================================
  // Run and verdict
  // ==================================================================
  initial begin
    int file;
    int failed;

    failed = 0;
    void'($value$plusargs("check_pclk_cycles=%d", check_pclk_cycles));
    void'($value$plusargs("result=%s", result_file));
    wait (core_release >= 0 && apb_release >= 0);
    repeat (check_pclk_cycles) @(posedge pclk);
    #(PCLK_NS);

    file = $fopen(result_file, "w");
    if (file == 0) begin
      $error("cannot write %s", result_file);
      $finish;
    end
    $fdisplay(file, "core reset %0d clk cycles, released at %0.3f ns", core_cycles, core_release);
    $fdisplay(file, "APB reset %0d pclk cycles, released at %0.3f ns", apb_cycles, apb_release);
    $fdisplay(file, "end at %0.3f ns", $realtime);
    if (sym_ready_rise >= 0)
      $fdisplay(file, "sym_ready rises at %0.3f ns, %0d clk cycles after the core release",
                sym_ready_rise, $rtoi((sym_ready_rise - core_release) / CLK_NS));
    else
      $fdisplay(file, "sym_ready stays low");
    $fdisplay(file, "");
    $fdisplay(file, "%s %s %s %8s %8s %12s %12s  %s", pad("output", 12), pad("clock", 6), pad("class", 8),
              "samples", "unknown", "first (ns)", "last (ns)", "result");
    foreach (watch[i]) begin
      string verdict;
      if (watch[i].samples == 0)
        verdict = "FAIL never sampled";
      else if (watch[i].unknown == 0)
        verdict = "PASS";
      else if (watch[i].allowed)
        verdict = "unknown allowed";
      else
        verdict = "FAIL unknown";
      if (verdict.substr(0, 3) == "FAIL")
        failed++;
      $fdisplay(file, "%s %s %s %8d %8d %12.3f %12.3f  %s", pad(watch[i].name, 12),
                pad(watch[i].core ? "clk" : "pclk", 6), pad(watch[i].control ? "control" : "data", 8),
                watch[i].samples, watch[i].unknown, watch[i].first_unknown, watch[i].last_unknown, verdict);
      if (verdict.substr(0, 3) == "FAIL")
        $display("%s: %0d of %0d samples unknown, first at %0.3f ns", watch[i].name,
                 watch[i].unknown, watch[i].samples, watch[i].first_unknown);
    end
    $fdisplay(file, "");
    $fdisplay(file, "outputs %0d failed %0d", watch.size(), failed);
    $fclose(file);

    if (failed > 0)
      $error("RESET FAIL: %0d outputs unknown after reset", failed);
    else
      $display("RESET PASS: %0d outputs", watch.size());
    $finish;
  end

endmodule
