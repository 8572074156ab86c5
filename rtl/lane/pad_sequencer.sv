// ============================================================================
// pad_sequencer.sv : elastic buffer read pointers and pad steering
// ============================================================================
module pad_sequencer
  import hase_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          flush,
  input  logic                          bypass,

  // pad schedule
  input  logic                          start,
  input  logic                          pad,

  // bank read ports
  output logic [EB_BANKS-1:0]           read_enable,
  output logic [EB_BANKS-1:0][5:0]      read_row,

  // steering for the read data, aligned with the read ports
  output logic                          issue_valid,
  output logic                          issue_pad,
  output logic [1:0]                    issue_bank
);

  logic                       running_q;
  logic [1:0]                 start_bank_q;
  logic                       active;
  logic                       pad_word;
  logic [EB_BANKS-1:0][1:0]   bank_offset;
  logic [EB_BANKS-1:0]        bank_selected;
  logic                       issue_valid_q;
  logic                       issue_pad_q;
  logic [1:0]                 issue_bank_q;

  // ==========================================================================
  // Slot selection
  // ==========================================================================
  assign active   = running_q | start;
  assign pad_word = pad & ~bypass;

  // a normal word reads banks s, s+1 and s+2, the pad word only s and s+1
  always_comb begin
    for (int b = 0; b < EB_BANKS; b++) begin
      bank_offset[b]   = 2'(b) - start_bank_q;
      bank_selected[b] = pad_word ? (bank_offset[b] < 2'd2) : (bank_offset[b] != 2'd3);
    end
  end

  // ==========================================================================
  // Pointer loop
  // ==========================================================================
  // The row registers drive the memory address pins directly and step after
  // each read of their bank, so the loop holds no memory access.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      running_q     <= 1'b0;
      start_bank_q  <= 2'd0;
      read_enable   <= '0;
      read_row      <= '0;
      issue_valid_q <= 1'b0;
      issue_pad_q   <= 1'b0;
      issue_bank_q  <= 2'd0;
    end else begin
      running_q <= active;
      if (active) begin
        start_bank_q <= start_bank_q + (pad_word ? 2'd2 : 2'd3);
      end
      for (int b = 0; b < EB_BANKS; b++) begin
        read_enable[b] <= active & bank_selected[b];
        read_row[b]    <= read_row[b] + 6'(read_enable[b]);
      end
      issue_valid_q <= active;
      issue_pad_q   <= active & pad_word;
      issue_bank_q  <= start_bank_q;
    end
  end

  assign issue_valid = issue_valid_q;
  assign issue_pad   = issue_pad_q;
  assign issue_bank  = issue_bank_q;

endmodule
