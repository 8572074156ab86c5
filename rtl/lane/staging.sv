// ============================================================================
// staging.sv : codeword pair pipeline with accumulated parity
// ============================================================================
module staging
  import hase_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      flush,

  // info pairs in
  input  logic [INFO_PAIR_BITS-1:0] pair,
  input  logic                      pair_valid,
  input  logic                      pair_first,

  // last entry, parity accumulated over every info bit
  output logic [PAIR_BITS-1:0]      entry,
  output logic                      entry_valid,
  output logic                      entry_first
);

  localparam int CHECK_BITS = PARITY_BITS - 1;

  // ==========================================================================
  // Code columns
  // ==========================================================================
  // column i is x^(i+7) mod g(x), with g(x) = x^7 + x^3 + 1
  function automatic logic [INFO_BITS-1:0][CHECK_BITS-1:0] code_columns();
    logic [CHECK_BITS-1:0] remainder;
    remainder = 7'b000_1001;
    for (int i = 0; i < INFO_BITS; i++) begin
      code_columns[i] = remainder;
      remainder       = {remainder[CHECK_BITS-2:0], 1'b0} ^ (remainder[CHECK_BITS-1] ? 7'b000_1001 : 7'b000_0000);
    end
  endfunction

  localparam logic [INFO_BITS-1:0][CHECK_BITS-1:0] COLUMNS = code_columns();

  // ==========================================================================
  // Entries
  // ==========================================================================
  // Entry s adds the parity of info bits [120s/D, 120(s+1)/D) of both
  // codewords. Bits 126:120 collect the check bits and bit 127 the plain
  // parity of the info bits. The encoder folds the two together.
  logic [STAGE_DEPTH-1:0][PAIR_BITS-1:0] entry_q;
  logic [STAGE_DEPTH-1:0]                valid_q;
  logic [STAGE_DEPTH-1:0]                first_q;

  for (genvar s = 0; s < STAGE_DEPTH; s++) begin : g_entry
    localparam int LOW  = s * INFO_BITS / STAGE_DEPTH;
    localparam int HIGH = (s + 1) * INFO_BITS / STAGE_DEPTH;

    logic [PAIR_BITS-1:0] source;
    logic [PAIR_BITS-1:0] entry_next;

    if (s == 0) begin : g_load
      assign source = {{PARITY_BITS{1'b0}}, pair[INFO_PAIR_BITS-1:INFO_BITS],
                       {PARITY_BITS{1'b0}}, pair[INFO_BITS-1:0]};
    end else begin : g_chain
      assign source = entry_q[s-1];
    end

    always_comb begin
      entry_next = source;
      for (int w = 0; w < 2; w++) begin
        for (int i = LOW; i < HIGH; i++) begin
          entry_next[w*CODEWORD_BITS + INFO_BITS +: PARITY_BITS] =
            entry_next[w*CODEWORD_BITS + INFO_BITS +: PARITY_BITS]
            ^ ({PARITY_BITS{source[w*CODEWORD_BITS + i]}} & {1'b1, COLUMNS[i]});
        end
      end
    end

    always_ff @(posedge clk) begin
      entry_q[s] <= entry_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid_q <= '0;
      first_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGE_DEPTH-2:0], pair_valid};
      first_q <= {first_q[STAGE_DEPTH-2:0], pair_valid & pair_first};
    end
  end

  assign entry       = entry_q[STAGE_DEPTH-1];
  assign entry_valid = valid_q[STAGE_DEPTH-1];
  assign entry_first = first_q[STAGE_DEPTH-1];

endmodule
