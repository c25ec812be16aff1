// ------------------------------------------------------------------
// idm_sched.sv : tag states, slot binding and pass commands
// ------------------------------------------------------------------
module idm_sched (
  input  logic       clk,
  input  logic       rst_n,

  // loading
  output logic       tag_free,
  output logic [1:0] tag_lowest,
  input  logic       load_start,
  input  logic       load_done,
  input  logic [1:0] load_tag,

  // prior streams
  output logic [3:0] tag_awaits,
  output logic [3:0] tag_final,
  output logic [7:0] tag_slots,
  input  logic       stream_done,
  input  logic [1:0] stream_tag,
  input  logic       flush,

  // passes leaving the port
  input  logic       pass_done,
  input  logic [1:0] pass_tag,

  // slices
  input  logic [3:0] sts_ready,
  input  logic [3:0] sts_error,
  output logic       slice_error,
  output logic       cmd_valid,
  output logic [1:0] cmd_tag,
  output logic [1:0] cmd_pass,
  output logic [1:0] cmd_slot
);

  typedef enum logic [2:0] {
    FREE     = 3'd0,
    LOADING  = 3'd1,
    WAITING  = 3'd2,
    RUNNING  = 3'd3,
    AWAITING = 3'd4,
    READY    = 3'd5
  } tag_state_t;

  tag_state_t       state [4];
  tag_state_t       state_next [4];
  logic [1:0]       pass [4];
  logic [1:0]       pass_next [4];
  logic [1:0]       slot [4];
  logic [1:0]       slot_next [4];
  logic [2:0]       slot_busy;
  logic [2:0]       slot_busy_next;
  logic [5:0]       order;
  logic [5:0]       order_next;

  logic [3:0]       sts_ready_seen;
  logic [3:0]       sts_error_seen;
  logic [2:0]       cmd_history;

  logic [3:0]       free;
  logic             slot_free;
  logic [1:0]       slot_lowest;
  logic [3:0]       eligible;
  logic [3:0]       oldest;
  logic [1:0]       pick;
  logic             quiet;
  logic             command;
  logic [1:0]       command_pass;
  logic [1:0]       command_slot;

  // pair index of tags i < j in the order bits
  function automatic int pair_index(int i, int j);
    int lo;
    int hi;
    lo = (i < j) ? i : j;
    hi = (i < j) ? j : i;
    return (lo == 0) ? hi - 1 : lo + hi;
  endfunction

  // tag i started loading before tag j
  function automatic logic is_older(logic [5:0] bits, int i, int j);
    logic value;
    value = bits[pair_index(i, j)];
    return (i < j) ? value : ~value;
  endfunction

  // ----------------------------------------------------------------
  // Free tags and slots
  // ----------------------------------------------------------------

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      free[t] = (state[t] == FREE);
      tag_awaits[t] = (state[t] == AWAITING);
      tag_final[t] = (pass[t] == 2'd3);
      tag_slots[2*t +: 2] = slot[t];
    end
  end

  assign tag_free = |free;
  assign tag_lowest = free[0] ? 2'd0 : free[1] ? 2'd1 : free[2] ? 2'd2 : 2'd3;
  assign slot_free = ~&slot_busy;
  assign slot_lowest = ~slot_busy[0] ? 2'd0 : ~slot_busy[1] ? 2'd1 : 2'd2;

  // ----------------------------------------------------------------
  // Pass order
  // ----------------------------------------------------------------

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      eligible[t] = (state[t] == READY) | ((state[t] == WAITING) & slot_free);
    end
    for (int i = 0; i < 4; i++) begin
      oldest[i] = eligible[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          oldest[i] = oldest[i] & (~eligible[j] | is_older(order, i, j));
        end
      end
    end
  end

  assign pick = oldest[1] ? 2'd1 : oldest[2] ? 2'd2 : oldest[3] ? 2'd3 : 2'd0;

  // A command goes out only while every slice's queue was seen empty and
  // none went in the four cycles before, because sts_ready lags by three.
  assign quiet = ~cmd_valid & ~|cmd_history;
  assign command = |eligible & (&sts_ready_seen) & quiet;
  assign command_pass = (state[pick] == WAITING) ? 2'd1 : pass[pick] + 2'd1;
  assign command_slot = (state[pick] == WAITING) ? slot_lowest : slot[pick];

  // ----------------------------------------------------------------
  // Tag states
  // ----------------------------------------------------------------

  // A pass that ended last cycle makes its tag await priors in this cycle,
  // and a stream that ended last cycle takes its tag out of awaiting, so a
  // FLUSH now releases the first and spares the second.
  always_comb begin
    slot_busy_next = slot_busy;
    order_next = order;
    for (int t = 0; t < 4; t++) begin
      state_next[t] = state[t];
      pass_next[t] = pass[t];
      slot_next[t] = slot[t];

      if (load_start && tag_lowest == t[1:0]) begin
        state_next[t] = LOADING;
        for (int j = 0; j < 4; j++) begin
          if (j != t) begin
            order_next[pair_index(t, j)] = (j < t);
          end
        end
      end

      if (load_done && load_tag == t[1:0] && state[t] == LOADING) begin
        state_next[t] = WAITING;
      end

      if (command && pick == t[1:0]) begin
        state_next[t] = RUNNING;
        pass_next[t] = command_pass;
        slot_next[t] = command_slot;
      end

      if (pass_done && pass_tag == t[1:0] && state[t] == RUNNING) begin
        if (pass[t] == 2'd3 || flush) begin
          state_next[t] = FREE;
        end else begin
          state_next[t] = AWAITING;
        end
      end

      if (state[t] == AWAITING) begin
        if (stream_done && stream_tag == t[1:0]) begin
          state_next[t] = READY;
        end else if (flush) begin
          state_next[t] = FREE;
        end
      end
    end

    if (command && state[pick] == WAITING) begin
      slot_busy_next[command_slot] = 1'b1;
    end
    for (int t = 0; t < 4; t++) begin
      if (state[t] != FREE && state_next[t] == FREE) begin
        slot_busy_next[slot[t]] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        state[t] <= FREE;
        pass[t] <= 2'd0;
        slot[t] <= 2'd0;
      end
      slot_busy <= 3'b000;
      order <= 6'd0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        state[t] <= state_next[t];
        pass[t] <= pass_next[t];
        slot[t] <= slot_next[t];
      end
      slot_busy <= slot_busy_next;
      order <= order_next;
    end
  end

  // ----------------------------------------------------------------
  // Slice status and commands
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_ready_seen <= 4'b0000;
      sts_error_seen <= 4'b0000;
      cmd_history <= 3'b000;
      cmd_valid <= 1'b0;
    end else begin
      sts_ready_seen <= sts_ready;
      sts_error_seen <= sts_error;
      cmd_history <= {cmd_history[1:0], cmd_valid};
      cmd_valid <= command;
    end
  end

  always_ff @(posedge clk) begin
    cmd_tag <= pick;
    cmd_pass <= command_pass;
    cmd_slot <= command_slot;
  end

  assign slice_error = |sts_error_seen;

  // ----------------------------------------------------------------
  // Checks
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

  a_one_command : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    cmd_valid |-> !$past(cmd_valid, 1) && !$past(cmd_valid, 2)
                  && !$past(cmd_valid, 3) && !$past(cmd_valid, 4))
    else $error("command sent within four cycles of another");

  a_slot_binding : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    command && state[pick] == WAITING |-> !slot_busy[command_slot])
    else $error("pass 1 bound to a busy slot");

endmodule
