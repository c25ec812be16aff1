// ------------------------------------------------------------------
// idm_stage.sv : staging macros and slice load streams
// ------------------------------------------------------------------
module idm_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // staging writes
  input  logic         wr_valid,
  input  logic         wr_macro,
  input  logic [7:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic         wr_last,
  output logic [1:0]   stage_full,

  // group tag
  input  logic         tag_free,
  input  logic [1:0]   tag_lowest,
  output logic         load_start,
  output logic         load_done,
  output logic [1:0]   load_tag,

  // load streams to the slices
  output logic [3:0]   ld_valid,
  output logic [3:0]   ld_sof,
  output logic [511:0] ld_data
);

  logic         next_macro;
  logic         read_active;
  logic         read_macro;
  logic [7:0]   read_count;
  logic [7:0]   read_addr;
  logic         read_idle;
  logic         start;

  logic         out_valid;
  logic         out_macro;
  logic         out_frame;
  logic         out_first;
  logic         out_last;
  logic         out_tail;
  logic [127:0] hold;

  logic [1:0]   mem_ce;
  logic [1:0]   mem_we;
  logic [1:0]   mem_write;
  logic [1:0]   mem_read;
  logic [7:0]   mem_addr [2];
  logic [255:0] mem_rdata [2];

  logic [1:0]   pair_on;
  logic [1:0]   pair_clk;
  logic [3:0]   beat_valid;
  logic [3:0]   beat_sof;
  logic [3:0]   lane_frame;
  logic [1:0]   pair_tail;
  logic [1:0]   odd_direct;
  logic [255:0] pair0_data;
  logic [255:0] pair1_data;

  // ----------------------------------------------------------------
  // Read sequencing
  // ----------------------------------------------------------------

  // A new read waits until the previous one has left the hold register,
  // so the group tag and the output flags belong to one macro at a time.
  assign read_idle = ~read_active & ~out_valid & ~out_tail;
  assign start = read_idle & stage_full[next_macro] & (next_macro | tag_free);
  assign load_start = start & ~next_macro;

  // even counts read frame 0, odd counts frame 1, same word
  assign read_addr = {read_count[0], read_count[7:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_full <= 2'b00;
      next_macro <= 1'b0;
      read_active <= 1'b0;
      read_macro <= 1'b0;
      read_count <= 8'd0;
      load_tag <= 2'd0;
    end else begin
      if (wr_valid && wr_last) begin
        stage_full[wr_macro] <= 1'b1;
      end
      if (start) begin
        next_macro <= ~next_macro;
        read_active <= 1'b1;
        read_macro <= next_macro;
        read_count <= 8'd0;
      end else if (read_active) begin
        read_count <= read_count + 8'd1;
        if (read_count == 8'd255) begin
          read_active <= 1'b0;
          stage_full[read_macro] <= 1'b0;
        end
      end
      if (load_start) begin
        load_tag <= tag_lowest;
      end
    end
  end

  // ----------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      mem_write[m] = wr_valid & (wr_macro == m[0]);
      mem_read[m] = read_active & (read_macro == m[0]);
      mem_ce[m] = mem_write[m] | mem_read[m];
      mem_we[m] = mem_write[m];
      mem_addr[m] = mem_write[m] ? wr_addr : read_addr;
    end
  end

  idm_sram_256x256 u_stage0 (
    .clk   (clk),
    .ce    (mem_ce[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[0]),
    .wdata (wr_data),
    .rdata (mem_rdata[0])
  );

  idm_sram_256x256 u_stage1 (
    .clk   (clk),
    .ce    (mem_ce[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[1]),
    .wdata (wr_data),
    .rdata (mem_rdata[1])
  );

  // ----------------------------------------------------------------
  // Read data to the load registers
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tail <= 1'b0;
      pair_tail <= 2'b00;
      load_done <= 1'b0;
    end else begin
      out_valid <= read_active;
      out_tail <= out_valid & out_last;
      pair_tail <= {2{out_valid & out_last}};
      load_done <= out_valid & out_last & out_macro;
    end
  end

  always_ff @(posedge clk) begin
    out_macro <= read_macro;
    out_frame <= read_count[0];
    lane_frame <= {4{read_count[0]}};
    out_first <= (read_count[7:1] == 7'd0);
    out_last <= (read_count == 8'd255);
  end

  // upper half of the word just read, sent one cycle later
  always_ff @(posedge clk) begin
    hold <= out_macro ? mem_rdata[1][255:128] : mem_rdata[0][255:128];
  end

  // The even slice of a pair takes frame 0 (low half, then hold), the odd
  // slice frame 1 one cycle behind, finishing in the tail cycle.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      pair_on[m] = (out_valid | out_tail) & (out_macro == m[0]);
      beat_valid[2*m] = out_valid & (out_macro == m[0]);
      beat_sof[2*m] = beat_valid[2*m] & ~out_frame & out_first;
      beat_valid[2*m+1] = pair_on[m] & (out_frame | ~out_first | out_tail);
      beat_sof[2*m+1] = beat_valid[2*m] & out_frame & out_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= 4'b0000;
      ld_sof <= 4'b0000;
    end else begin
      ld_valid <= beat_valid;
      ld_sof <= beat_sof;
    end
  end

  // Each load lane has its own copy of the frame and tail selects, so
  // that no select net spans the four lanes' 512 multiplexers.
  assign odd_direct[0] = lane_frame[1] & ~pair_tail[0];
  assign odd_direct[1] = lane_frame[3] & ~pair_tail[1];

  // load data, clock gated by pair
  idm_clock_gate u_pair0_gate (
    .clk         (clk),
    .enable      (pair_on[0]),
    .test_enable (scan_en),
    .gclk        (pair_clk[0])
  );

  idm_clock_gate u_pair1_gate (
    .clk         (clk),
    .enable      (pair_on[1]),
    .test_enable (scan_en),
    .gclk        (pair_clk[1])
  );

  always_ff @(posedge pair_clk[0]) begin
    pair0_data[127:0] <= lane_frame[0] ? hold : mem_rdata[0][127:0];
    pair0_data[255:128] <= odd_direct[0] ? mem_rdata[0][127:0] : hold;
  end

  always_ff @(posedge pair_clk[1]) begin
    pair1_data[127:0] <= lane_frame[2] ? hold : mem_rdata[1][127:0];
    pair1_data[255:128] <= odd_direct[1] ? mem_rdata[1][127:0] : hold;
  end

  assign ld_data = {pair1_data, pair0_data};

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

  a_stage0_access : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(mem_write[0] && mem_read[0]))
    else $error("u_stage0 written and read in one cycle");

  a_stage1_access : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(mem_write[1] && mem_read[1]))
    else $error("u_stage1 written and read in one cycle");

  a_fill_full : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(wr_valid && stage_full[wr_macro]))
    else $error("write into a full staging macro");

endmodule
