// ============================================================================
// repacker.sv : five words to four 240-bit info pairs
// ============================================================================
module repacker
  import hase_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      flush,

  // interleaved words in
  input  logic [WORD_BITS-1:0]      in_word,
  input  logic                      in_valid,
  input  logic                      in_frame,

  // info pairs out
  output logic [INFO_PAIR_BITS-1:0] pair,
  output logic                      pair_valid,
  output logic                      pair_first
);

  // each phase moves the cut by 48 bits
  localparam int PHASES     = 5;
  localparam int PHASE_STEP = INFO_PAIR_BITS - WORD_BITS;

  logic [WORD_BITS-1:0]      previous_q;
  logic                      previous_frame_q;
  logic [PHASES-1:0]         phase_q;
  logic                      aligned_q;
  logic [2*WORD_BITS-1:0]    joined;
  logic [INFO_PAIR_BITS-1:0] pair_next;
  logic [INFO_PAIR_BITS-1:0] pair_q;
  logic                      pair_valid_q;
  logic                      pair_first_q;

  // ==========================================================================
  // Phase
  // ==========================================================================
  // phase_q is one-hot for the next word, and a frame mark forces phase 0
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      phase_q   <= PHASES'(1);
      aligned_q <= 1'b0;
    end else if (in_valid) begin
      aligned_q <= aligned_q | in_frame;
      if (in_frame) begin
        phase_q <= PHASES'(2);
      end else begin
        phase_q <= {phase_q[PHASES-2:0], phase_q[PHASES-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      previous_q       <= in_word;
      previous_frame_q <= in_frame;
    end
  end

  // ==========================================================================
  // Pair select
  // ==========================================================================
  // phase p takes the pair from bit 48(p-1) of {word, previous word}
  assign joined = {in_word, previous_q};

  always_comb begin
    pair_next = '0;
    for (int p = 1; p < PHASES; p++) begin
      pair_next = pair_next | ({INFO_PAIR_BITS{phase_q[p]}} & joined[(p-1)*PHASE_STEP +: INFO_PAIR_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    pair_q <= pair_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pair_valid_q <= 1'b0;
      pair_first_q <= 1'b0;
    end else begin
      pair_valid_q <= in_valid & aligned_q & ~in_frame & ~phase_q[0];
      pair_first_q <= in_valid & aligned_q & ~in_frame & phase_q[1] & previous_frame_q;
    end
  end

  assign pair       = pair_q;
  assign pair_valid = pair_valid_q;
  assign pair_first = pair_first_q;

endmodule
