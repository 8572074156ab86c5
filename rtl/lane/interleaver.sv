// ============================================================================
// interleaver.sv : three-branch convolutional interleaver in memories
// ============================================================================
module interleaver
  import hase_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      flush,

  // deskewed words in
  input  logic [WORD_BITS-1:0]                      in_word,
  input  logic                                      in_valid,
  input  logic                                      in_frame,

  // interleaved words out
  output logic [WORD_BITS-1:0]                      out_word,
  output logic                                      out_valid,
  output logic                                      out_frame,

  // memory BIST access
  input  logic [SLOTS_PER_WORD-1:0]                 bist_sel,
  input  logic                                      bist_write,
  input  logic                                      bist_read,
  input  logic [6:0]                                bist_row,
  input  logic [SLOT_BITS-1:0]                      bist_data,
  output logic [SLOTS_PER_WORD-1:0][SLOT_BITS-1:0]  bist_read_data
);

  localparam int BRANCHES = SLOTS_PER_WORD;
  localparam int LIVE_MAX = (BRANCHES - 1) * INTERLEAVE_D;

  // control pipeline, stage 1 is the memory write, stage 2 the read
  logic [6:0]                                   word_count_q;
  logic [4:1]                                   valid_q;
  logic [4:1]                                   frame_q;
  logic [4:1][BRANCHES-1:1]                     live_q;
  logic [BRANCHES-1:1]                          live_next;
  logic [SLOTS_PER_WORD-1:0][SLOT_BITS-1:0]     read_data_q;
  logic [WORD_BITS-1:0]                         out_word_q;
  logic                                         out_valid_q;
  logic                                         out_frame_q;

  // ==========================================================================
  // Valid word count and live branches
  // ==========================================================================
  // Branch k holds no word from this run until 32k words have been written,
  // and its memory may still hold old rows, so its slot is forced to zero.
  always_comb begin
    for (int k = 1; k < BRANCHES; k++) begin
      live_next[k] = (word_count_q >= 7'(k * INTERLEAVE_D));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      word_count_q <= 7'd0;
      valid_q      <= '0;
      frame_q      <= '0;
      live_q       <= '0;
    end else begin
      if (in_valid && (word_count_q < 7'(LIVE_MAX))) begin
        word_count_q <= word_count_q + 7'd1;
      end
      valid_q <= {valid_q[3:1], in_valid};
      frame_q <= {frame_q[3:1], in_valid & in_frame};
      live_q  <= {live_q[3:1], live_next};
    end
  end

  // ==========================================================================
  // Branch delay lines
  // ==========================================================================
  for (genvar k = 0; k < BRANCHES; k++) begin : g_branch
    logic                 write_enable_q;
    logic [6:0]           write_row_q;
    logic [SLOT_BITS-1:0] write_data_q;
    logic                 read_enable_q;
    logic [6:0]           read_row_q;
    logic [SLOT_BITS-1:0] read_data;

    // The read row trails the row written one cycle before by 32k, so the
    // read never meets the row being written in the same cycle.
    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        write_enable_q <= 1'b0;
        write_row_q    <= 7'd0;
        read_enable_q  <= 1'b0;
        read_row_q     <= 7'd0;
      end else begin
        write_enable_q <= in_valid;
        write_row_q    <= write_row_q + 7'(write_enable_q);
        read_enable_q  <= write_enable_q;
        read_row_q     <= write_row_q - 7'(k * INTERLEAVE_D);
      end
    end

    always_ff @(posedge clk) begin
      write_data_q   <= in_word[k*SLOT_BITS +: SLOT_BITS];
      read_data_q[k] <= read_data;
    end

    ram_128x64 u_ram (
      .wclk       (clk),
      .rclk       (clk),
      .wen        (write_enable_q),
      .waddr      (write_row_q),
      .wdata      (write_data_q),
      .ren        (read_enable_q),
      .raddr      (read_row_q),
      .rdata      (read_data),
      .bist_sel   (bist_sel[k]),
      .bist_wen   (bist_write),
      .bist_waddr (bist_row),
      .bist_wdata (bist_data),
      .bist_ren   (bist_read),
      .bist_raddr (bist_row)
    );
  end

  assign bist_read_data = read_data_q;

  // ==========================================================================
  // Output word
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid_q <= 1'b0;
      out_frame_q <= 1'b0;
    end else begin
      out_valid_q <= valid_q[4];
      out_frame_q <= frame_q[4];
    end
  end

  always_ff @(posedge clk) begin
    out_word_q[SLOT_BITS-1:0] <= read_data_q[0];
    for (int k = 1; k < BRANCHES; k++) begin
      out_word_q[k*SLOT_BITS +: SLOT_BITS] <= {SLOT_BITS{live_q[4][k]}} & read_data_q[k];
    end
  end

  assign out_word  = out_word_q;
  assign out_valid = out_valid_q;
  assign out_frame = out_frame_q;

endmodule
