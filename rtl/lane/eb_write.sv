// ============================================================================
// eb_write.sv : elastic buffer write side and Gray pointer
// ============================================================================
module eb_write
  import hase_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  flush,
  input  logic                                  bypass,

  // codeword pairs from the encoder
  input  logic [PAIR_BITS-1:0]                  code,
  input  logic                                  code_valid,
  input  logic                                  code_first,

  // interleaved words for bypass
  input  logic [WORD_BITS-1:0]                  word,
  input  logic                                  word_valid,
  input  logic                                  word_frame,

  // bank write ports
  output logic [EB_BANKS-1:0]                   write_enable,
  output logic [EB_BANKS-1:0][5:0]              write_row,
  output logic [EB_BANKS-1:0][SLOT_BITS-1:0]    write_data,

  // write pointer to the line side
  output logic [7:0]                            write_pointer_gray,

  // status
  input  logic                                  line_overflow,
  input  logic                                  line_underflow,
  output logic                                  filled,
  output logic [1:0]                            errors
);

  // FEC writes whole pairs, bypass whole words, so the pointer counts units
  localparam logic [7:0] FILL_PAIRS = 8'(EB_FILL_MARK / EB_BANKS);
  localparam logic [7:0] FILL_WORDS = 8'(EB_FILL_MARK / SLOTS_PER_WORD);

  logic                  data_bypass_q;
  logic                  writing_q;
  logic                  start_write;
  logic                  issue;
  logic [EB_BANKS-1:0]   start_bank_q;
  logic [7:0]            unit_count_q;
  logic [7:0]            gray_q;
  logic                  filled_q;
  logic [EB_BANKS-1:0]   bank_selected;
  logic [EB_BANKS-1:0][SLOT_BITS-1:0] bank_data;
  logic                  overflow_sync;
  logic                  underflow_sync;
  logic [1:0]            errors_q;

  // ==========================================================================
  // Write issue
  // ==========================================================================
  assign start_write = bypass ? (word_valid & word_frame) : (code_valid & code_first);
  assign issue       = bypass ? (word_valid & (writing_q | start_write))
                              : (code_valid & (writing_q | start_write));

  // Bank steering. The start bank is one-hot, so bank b takes word slot j
  // when the start bank is b - j, and a bypass word skips bank start + 3.
  always_comb begin
    for (int b = 0; b < EB_BANKS; b++) begin
      bank_selected[b] = ~bypass | ~start_bank_q[(b + 1) % EB_BANKS];
      if (data_bypass_q) begin
        bank_data[b] = '0;
        for (int j = 0; j < SLOTS_PER_WORD; j++) begin
          bank_data[b] = bank_data[b]
                       | ({SLOT_BITS{start_bank_q[(b + EB_BANKS - j) % EB_BANKS]}} & word[j*SLOT_BITS +: SLOT_BITS]);
        end
      end else begin
        bank_data[b] = code[b*SLOT_BITS +: SLOT_BITS];
      end
    end
  end

  // ==========================================================================
  // Memory input registers and pointers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      writing_q    <= 1'b0;
      start_bank_q <= EB_BANKS'(1);
      write_enable <= '0;
      write_row    <= '0;
      unit_count_q <= 8'd0;
      gray_q       <= 8'd0;
      filled_q     <= 1'b0;
    end else begin
      writing_q <= writing_q | start_write;
      if (issue && bypass) begin
        start_bank_q <= {start_bank_q[0], start_bank_q[EB_BANKS-1:1]};
      end
      for (int b = 0; b < EB_BANKS; b++) begin
        write_enable[b] <= issue & bank_selected[b];
        write_row[b]    <= write_row[b] + 6'(write_enable[b]);
      end
      unit_count_q <= unit_count_q + 8'(issue);
      gray_q       <= unit_count_q ^ (unit_count_q >> 1);
      filled_q     <= filled_q | (unit_count_q >= (bypass ? FILL_WORDS : FILL_PAIRS));
    end
  end

  // The data steering has its own copy of the mode, which only changes
  // while the lane is disabled, to keep its fan-out off the control paths.
  always_ff @(posedge clk) begin
    data_bypass_q <= bypass;
    write_data    <= bank_data;
  end

  // The Gray register follows the count one cycle later, so the line side
  // never sees a unit before its memory write edge.
  assign write_pointer_gray = gray_q;
  assign filled             = filled_q;

  // ==========================================================================
  // Buffer errors from the line side
  // ==========================================================================
  sync_bit u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (line_overflow),
    .q     (overflow_sync)
  );

  sync_bit u_underflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (line_underflow),
    .q     (underflow_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_q <= 2'b00;
    end else begin
      errors_q <= {underflow_sync, overflow_sync};
    end
  end

  assign errors = errors_q;

endmodule
