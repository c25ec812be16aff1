// ------------------------------------------------------------------
// idm_llr_out.sv : LLR stall buffer, replay and output registers
// ------------------------------------------------------------------
module idm_llr_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beats from the demapper
  input  logic         beat_valid,
  input  logic         beat_sof,
  input  logic [1:0]   beat_tag,
  input  logic [1:0]   beat_pass,
  input  logic [159:0] beat_data,

  // credit toward the pass engine
  input  logic         issue,
  output logic         issue_ok,

  // slice pins
  input  logic [3:0]   llr_next,
  output logic         llr_valid,
  output logic         llr_sof,
  output logic [1:0]   llr_tag,
  output logic [1:0]   llr_pass,
  output logic [3:0]   llr_seq,
  output logic [159:0] llr_data
);

  // ----------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------
  localparam int ENTRIES     = 16;
  localparam int SEQ_BITS    = 4;
  localparam int COUNT_BITS  = 5;
  localparam int REPLAY_LAG  = 3;

  // One entry stays free, so that the held count (write pointer minus
  // llr_next, modulo 16) never wraps to zero: at most 15 beats are held or
  // in flight.
  localparam int CREDIT_LIMIT = ENTRIES - 1;

  typedef logic [SEQ_BITS-1:0]   seq_t;
  typedef logic [COUNT_BITS-1:0] count_t;

  typedef struct packed {
    logic         sof;
    logic [1:0]   tag;
    logic [1:0]   pass;
    logic [159:0] data;
  } beat_t;

  // ----------------------------------------------------------------
  // Pin register
  // ----------------------------------------------------------------
  seq_t next_seq;

  always_ff @(posedge clk) begin
    if (!rst_n)
      next_seq <= '0;
    else
      next_seq <= llr_next;
  end

  // ----------------------------------------------------------------
  // Stall buffer
  // ----------------------------------------------------------------
  // Each entry has its own clock gate, in place of a hold mux on every bit.
  seq_t                write_seq;
  beat_t               incoming;
  beat_t               entry [ENTRIES];
  logic [ENTRIES-1:0]  write_enable;
  logic [ENTRIES-1:0]  entry_clk;

  assign incoming = '{sof: beat_sof, tag: beat_tag, pass: beat_pass, data: beat_data};

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_seq <= '0;
    else if (beat_valid)
      write_seq <= write_seq + 1'b1;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    beat_t held_beat;

    assign write_enable[i] = beat_valid && (write_seq == seq_t'(i));

    idm_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[i]),
      .test_enable (scan_en),
      .gclk        (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      held_beat <= incoming;
    end

    assign entry[i] = held_beat;
  end

  // ----------------------------------------------------------------
  // Replay decision
  // ----------------------------------------------------------------
  // The beat presented three cycles ago was refused when llr_next still
  // names it. Presentation then restarts from llr_next, and the history is
  // cleared because the beats shown since then were refused as well.
  seq_t                  read_seq;
  logic [REPLAY_LAG:1]   shown_valid;
  seq_t                  shown_seq [REPLAY_LAG:1];
  logic                  rewind;
  logic                  unsent;
  logic                  bypass;
  logic                  present;
  seq_t                  present_seq;
  beat_t                 stored;

  assign rewind      = shown_valid[REPLAY_LAG] && (shown_seq[REPLAY_LAG] == next_seq);
  assign unsent      = (read_seq != write_seq);
  assign bypass      = !rewind && !unsent;
  assign present     = rewind || unsent || beat_valid;
  assign present_seq = rewind ? next_seq : read_seq;
  assign stored      = entry[present_seq];

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_seq <= '0;
    else if (present)
      read_seq <= present_seq + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rewind)
      shown_valid <= '0;
    else
      shown_valid <= {shown_valid[REPLAY_LAG-1:1], llr_valid};
  end

  always_ff @(posedge clk) begin
    shown_seq[1] <= llr_seq;
    for (int stage = 2; stage <= REPLAY_LAG; stage++) begin
      shown_seq[stage] <= shown_seq[stage-1];
    end
  end

  // ----------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      llr_valid <= 1'b0;
    else
      llr_valid <= present;
  end

  always_ff @(posedge clk) begin
    llr_seq <= present_seq;
    if (bypass) begin
      llr_sof  <= incoming.sof;
      llr_tag  <= incoming.tag;
      llr_pass <= incoming.pass;
      llr_data <= incoming.data;
    end else begin
      llr_sof  <= stored.sof;
      llr_tag  <= stored.tag;
      llr_pass <= stored.pass;
      llr_data <= stored.data;
    end
  end

  // ----------------------------------------------------------------
  // Issue credit
  // ----------------------------------------------------------------
  // The registered llr_next is at most as far as the top's own count, so
  // the held count taken from it errs on the safe side. The issue input
  // arrives late and only picks between two precomputed limits.
  count_t in_flight;
  count_t held;
  count_t committed;

  assign held      = count_t'(seq_t'(write_seq - next_seq));
  assign committed = in_flight + held;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_flight <= '0;
    else if (issue && !beat_valid)
      in_flight <= in_flight + 1'b1;
    else if (!issue && beat_valid)
      in_flight <= in_flight - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_ok <= 1'b0;
    else
      issue_ok <= issue ? (committed < count_t'(CREDIT_LIMIT - 1)) : (committed < count_t'(CREDIT_LIMIT));
  end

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

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------
  // A write with 15 beats held would make the held count wrap, and the
  // next write would land on a beat that the top may still ask for.
  a_no_overwrite : assert property (@(posedge clk) disable iff (!checks_armed || !rst_n)
    beat_valid |-> (seq_t'(write_seq - next_seq) != seq_t'(CREDIT_LIMIT)))
    else $error("beat written over a held beat");

  a_issue_credit : assert property (@(posedge clk) disable iff (!checks_armed || !rst_n)
    issue |-> issue_ok)
    else $error("read issued without credit");

  a_beat_issued : assert property (@(posedge clk) disable iff (!checks_armed || !rst_n)
    beat_valid |-> (in_flight != '0))
    else $error("beat arrived that was never issued");

  a_read_in_window : assert property (@(posedge clk) disable iff (!checks_armed || !rst_n)
    seq_t'(read_seq - next_seq) <= seq_t'(write_seq - next_seq))
    else $error("presentation outside the held beats");

endmodule
