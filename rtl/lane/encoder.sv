// ============================================================================
// encoder.sv : completes two extended-Hamming codewords per cycle
// ============================================================================
module encoder
  import hase_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 flush,

  // last staging entry
  input  logic [PAIR_BITS-1:0] entry,
  input  logic                 entry_valid,
  input  logic                 entry_first,

  // codeword pair {c1, c0}
  output logic [PAIR_BITS-1:0] code,
  output logic                 code_valid,
  output logic                 code_first
);

  logic [PAIR_BITS-1:0] code_next;
  logic [PAIR_BITS-1:0] code_q;
  logic                 code_valid_q;
  logic                 code_first_q;

  // ==========================================================================
  // Overall parity
  // ==========================================================================
  // bit 127 holds the info parity so far, and adding the check bits makes the
  // weight of the codeword even
  always_comb begin
    code_next = entry;
    for (int w = 0; w < 2; w++) begin
      code_next[w*CODEWORD_BITS + CODEWORD_BITS - 1] =
        ^entry[w*CODEWORD_BITS + INFO_BITS +: PARITY_BITS];
    end
  end

  always_ff @(posedge clk) begin
    code_q <= code_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      code_valid_q <= 1'b0;
      code_first_q <= 1'b0;
    end else begin
      code_valid_q <= entry_valid;
      code_first_q <= entry_valid & entry_first;
    end
  end

  assign code       = code_q;
  assign code_valid = code_valid_q;
  assign code_first = code_first_q;

endmodule
