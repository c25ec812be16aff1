// ------------------------------------------------------------------
// idm_slice_ctrl.sv : command queue, pass engine and status
// ------------------------------------------------------------------
module idm_slice_ctrl
  import idm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // command and configuration pins
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_tag,
  input  logic [1:0]  cmd_pass,
  input  logic [1:0]  cmd_slot,
  input  logic [3:0]  cfg_bm_shift,
  input  logic [2:0]  cfg_llr_shift,
  input  logic [3:0]  cfg_prior_gain,

  // BM_SHIFT of every tag
  output logic [15:0] tag_bm_shift,

  // prior streams and phase decisions
  input  logic        stream_start,
  input  logic [1:0]  stream_slot,
  input  logic        phase_write,
  input  logic [3:0]  phase_block,
  input  logic [1:0]  phase_slot,

  // store reads of the running pass
  input  logic        issue_ok,
  output logic        issue,
  output logic [1:0]  issue_tag,
  output logic [1:0]  issue_slot,
  output logic        issue_prior,
  output logic [7:0]  issue_word,

  // the read of the previous cycle
  output logic        read_valid,
  output logic        read_sof,
  output logic [1:0]  read_tag,
  output logic [1:0]  read_pass,
  output logic [1:0]  read_slot,
  output logic [3:0]  read_block,
  output logic        read_rotate,
  output logic [3:0]  read_prior_gain,
  output logic [2:0]  read_llr_shift,

  // faults
  input  logic        fwd_overrun,

  // status pins
  output logic        sts_ready,
  output logic        sts_error
);

  // ----------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------
  logic       command;
  logic [1:0] command_tag;
  logic [1:0] command_pass;
  logic [1:0] command_slot;
  logic [3:0] bm_shift;
  logic [2:0] llr_shift;
  logic [3:0] prior_gain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command <= 1'b0;
    end else begin
      command <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_tag <= cmd_tag;
    command_pass <= cmd_pass;
    command_slot <= cmd_slot;
    bm_shift <= cfg_bm_shift;
    llr_shift <= cfg_llr_shift;
    prior_gain <= cfg_prior_gain;
  end

  // ----------------------------------------------------------------
  // Configuration of each tag, latched by its pass-1 command
  // ----------------------------------------------------------------
  logic [3:0] tag_shift [TAGS];
  logic [2:0] tag_llr_shift [TAGS];
  logic [3:0] tag_prior_gain [TAGS];

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (command && command_pass == 2'd1 && command_tag == 2'(t)) begin
        tag_shift[t] <= bm_shift;
        tag_llr_shift[t] <= llr_shift;
        tag_prior_gain[t] <= prior_gain;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      tag_bm_shift[4*t +: 4] = tag_shift[t];
    end
  end

  // ----------------------------------------------------------------
  // Phase sets
  // ----------------------------------------------------------------
  // A set is complete once block 0 is decided. Block 0 is the last of
  // blocks 14 to 0, and block 15 follows two cycles later, long before a
  // pass reads it.
  logic [SLOTS-1:0] complete;
  logic [SLOTS-1:0] block0_write;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      block0_write[s] = phase_write & (phase_block == 4'd0) & (phase_slot == 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (block0_write[s]) begin
          complete[s] <= 1'b1;
        end else if (stream_start && stream_slot == 2'(s)) begin
          complete[s] <= 1'b0;
        end else if (command && command_pass == 2'd1 && command_slot == 2'(s)) begin
          complete[s] <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Command queue and running pass
  // ----------------------------------------------------------------
  logic       queued;
  logic [1:0] queue_tag;
  logic [1:0] queue_pass;
  logic [1:0] queue_slot;

  logic       running;
  logic [1:0] run_tag;
  logic [1:0] run_pass;
  logic [1:0] run_slot;
  logic [7:0] run_word;
  logic [3:0] run_prior_gain;
  logic [2:0] run_llr_shift;

  logic       slot_ready;
  logic       phases_ready;
  logic       start_ready;
  logic       start;
  logic       queue_full;
  logic       queued_next;

  always_comb begin
    case (queue_slot)
      2'd0:    slot_ready = complete[0] | block0_write[0];
      2'd1:    slot_ready = complete[1] | block0_write[1];
      default: slot_ready = complete[2] | block0_write[2];
    endcase
  end

  assign phases_ready = (queue_pass == 2'd1) | slot_ready;
  assign start_ready = queued & ~running & phases_ready;
  assign start = start_ready & issue_ok;
  assign queue_full = command & queued & ~start;
  assign queued_next = command | (queued & ~start);

  assign issue = (running | start_ready) & issue_ok;
  assign issue_tag = running ? run_tag : queue_tag;
  assign issue_slot = running ? run_slot : queue_slot;
  assign issue_prior = running ? (run_pass != 2'd1) : (queue_pass != 2'd1);
  assign issue_word = running ? run_word : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= 1'b0;
      running <= 1'b0;
      run_word <= 8'd0;
    end else begin
      queued <= queued_next;
      if (start) begin
        running <= 1'b1;
        run_word <= 8'd1;
      end else if (running && issue_ok) begin
        running <= (run_word != 8'd255);
        run_word <= run_word + 8'd1;
      end
    end
  end

  // A command that finds the queue full is dropped and reported. The
  // pass fields are reset because the LLR side band carries them before
  // the first command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_tag <= 2'd0;
      queue_pass <= 2'd0;
      queue_slot <= 2'd0;
    end else if (command && !queue_full) begin
      queue_tag <= command_tag;
      queue_pass <= command_pass;
      queue_slot <= command_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_tag <= 2'd0;
      run_pass <= 2'd0;
      run_slot <= 2'd0;
    end else if (start) begin
      run_tag <= queue_tag;
      run_pass <= queue_pass;
      run_slot <= queue_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      run_prior_gain <= tag_prior_gain[queue_tag];
      run_llr_shift <= tag_llr_shift[queue_tag];
    end
  end

  // ----------------------------------------------------------------
  // Read side band
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_sof <= ~running;
    read_tag <= issue_tag;
    read_pass <= running ? run_pass : queue_pass;
    read_slot <= issue_slot;
    read_block <= issue_word[7:4];
    read_rotate <= issue_prior;
    read_prior_gain <= running ? run_prior_gain : tag_prior_gain[queue_tag];
    read_llr_shift <= running ? run_llr_shift : tag_llr_shift[queue_tag];
  end

  // ----------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_ready <= 1'b1;
      sts_error <= 1'b0;
    end else begin
      sts_ready <= ~queued_next;
      sts_error <= queue_full | fwd_overrun;
    end
  end

endmodule
