// ============================================================================
// eb_read.sv : elastic buffer read side, pad insertion and fill check
// ============================================================================
module eb_read
  import hase_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  flush,
  input  logic                                  bypass,

  // bank read data and its steering
  input  logic [EB_BANKS-1:0][SLOT_BITS-1:0]    read_data,
  input  logic                                  issue_valid,
  input  logic                                  issue_pad,
  input  logic [1:0]                            issue_bank,

  // write pointer from the host side
  input  logic [7:0]                            write_pointer_gray,

  // line stream and buffer errors
  output logic [WORD_BITS-1:0]                  line_word,
  output logic                                  overflow,
  output logic                                  underflow,

  // registered read data for the memory BIST
  output logic [EB_BANKS-1:0][SLOT_BITS-1:0]    bist_read_data
);

  // The view of the fill lags the writes by up to 16 slots.
  localparam logic [7:0] OVERFLOW_FILL  = 8'(EB_SLOTS - 20);
  localparam logic [7:0] UNDERFLOW_FILL = 8'd4;

  logic [EB_BANKS-1:0][SLOT_BITS-1:0]              read_data_q;
  logic                                            delay_valid_q;
  logic                                            delay_pad_q;
  logic [1:0]                                      delay_bank_q;
  logic [SLOTS_PER_WORD-1:0][EB_BANKS-1:0]         slot_select_q;
  logic                                            pad_select_q;
  logic [SLOTS_PER_WORD-1:0][EB_BANKS-1:0]         slot_select;
  logic [WORD_BITS-1:0]                            word_next;
  logic [WORD_BITS-1:0]                            line_word_q;
  logic [7:0]                                      gray_sync;
  logic [7:0]                                      written_units;
  logic [7:0]                                      written_units_q;
  logic [7:0]                                      written_slots_q;
  logic [7:0]                                      read_slots_q;
  logic [7:0]                                      fill_q;
  logic                                            fill_reading_q;
  logic                                            overflow_q;
  logic                                            underflow_q;

  // ==========================================================================
  // Read data registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    read_data_q <= read_data;
  end

  assign bist_read_data = read_data_q;

  // ==========================================================================
  // Steering pipeline
  // ==========================================================================
  // line slot j takes bank (start + j) mod 4, and the pad word puts the pad in slot 2
  always_comb begin
    for (int j = 0; j < SLOTS_PER_WORD; j++) begin
      for (int b = 0; b < EB_BANKS; b++) begin
        slot_select[j][b] = delay_valid_q & (delay_bank_q + 2'(j) == 2'(b));
      end
    end
    slot_select[SLOTS_PER_WORD-1] = delay_pad_q ? '0 : slot_select[SLOTS_PER_WORD-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      delay_valid_q <= 1'b0;
      delay_pad_q   <= 1'b0;
      delay_bank_q  <= 2'd0;
      slot_select_q <= '0;
      pad_select_q  <= 1'b0;
    end else begin
      delay_valid_q <= issue_valid;
      delay_pad_q   <= issue_pad;
      delay_bank_q  <= issue_bank;
      slot_select_q <= slot_select;
      pad_select_q  <= delay_valid_q & delay_pad_q;
    end
  end

  // ==========================================================================
  // Output word
  // ==========================================================================
  always_comb begin
    word_next = '0;
    for (int j = 0; j < SLOTS_PER_WORD; j++) begin
      for (int b = 0; b < EB_BANKS; b++) begin
        word_next[j*SLOT_BITS +: SLOT_BITS] = word_next[j*SLOT_BITS +: SLOT_BITS]
                                            | ({SLOT_BITS{slot_select_q[j][b]}} & read_data_q[b]);
      end
    end
    word_next[2*SLOT_BITS +: SLOT_BITS] = word_next[2*SLOT_BITS +: SLOT_BITS]
                                        | ({SLOT_BITS{pad_select_q}} & PAD_SLOT);
  end

  // reset and flush clear the selects, so the word falls to zero a cycle later
  always_ff @(posedge clk) begin
    line_word_q <= word_next;
  end

  assign line_word = line_word_q;

  // ==========================================================================
  // Write pointer synchronizers
  // ==========================================================================
  for (genvar i = 0; i < 8; i++) begin : g_pointer_sync
    sync_bit u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_pointer_gray[i]),
      .q     (gray_sync[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      written_units[i] = ^(gray_sync >> i);
    end
  end

  // ==========================================================================
  // Fill check
  // ==========================================================================
  // FEC units are pairs of four slots, bypass units are words of three. The
  // fill is taken before each read, and the first flag to rise blocks the
  // other, because a fill past either mark wraps into the other's range.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      written_units_q <= 8'd0;
      written_slots_q <= 8'd0;
      read_slots_q    <= 8'd0;
      fill_q          <= 8'd0;
      fill_reading_q  <= 1'b0;
      overflow_q      <= 1'b0;
      underflow_q     <= 1'b0;
    end else begin
      written_units_q <= written_units;
      written_slots_q <= bypass ? (written_units_q + (written_units_q << 1)) : (written_units_q << 2);
      if (issue_valid) begin
        read_slots_q <= read_slots_q + (issue_pad ? 8'd2 : 8'd3);
      end
      fill_q          <= written_slots_q - read_slots_q;
      fill_reading_q  <= issue_valid;
      overflow_q      <= overflow_q | (~underflow_q & (fill_q >= OVERFLOW_FILL));
      underflow_q     <= underflow_q | (~overflow_q & fill_reading_q & (fill_q < UNDERFLOW_FILL));
    end
  end

  assign overflow  = overflow_q;
  assign underflow = underflow_q;

endmodule
