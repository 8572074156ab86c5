// ============================================================================
// hase_lane.sv : one lane partition, encoder and elastic buffer
// ============================================================================
module hase_lane
  import hase_pkg::*;
(
  // clocks and synchronized resets
  input  logic                 clk_host,
  input  logic                 clk_line,
  input  logic                 rst_host_n,
  input  logic                 rst_line_n,

  // aligned stream in
  input  logic [WORD_BITS-1:0] host_word,
  input  logic                 host_frame,
  input  logic                 host_valid,

  // line stream out
  output logic [WORD_BITS-1:0] line_word,

  // host control and status
  input  logic                 ctl_host_clk_en,
  input  logic                 ctl_host_bypass,
  input  logic                 ctl_host_flush,
  output logic                 ctl_host_filled,
  output logic [1:0]           ctl_host_errors,

  // line control and pad schedule
  input  logic                 ctl_line_clk_en,
  input  logic                 ctl_line_bypass,
  input  logic                 ctl_line_flush,
  input  logic                 sched_start,
  input  logic                 sched_pad,

  // memory BIST
  input  logic                 bist_start,
  output logic                 bist_done,
  output logic [6:0]           bist_fail,

  // scan
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

  // ==========================================================================
  // Boundary registers on the free-running clocks
  // ==========================================================================
  // The gates stay open while a domain is in reset, so every register behind
  // them sees the reset even with the lane disabled.
  logic host_rst_n;
  logic line_rst_n;
  logic host_clock_enable_q;
  logic line_clock_enable_q;
  logic host_clk;
  logic line_clk;

  always_ff @(posedge clk_host) begin
    host_rst_n          <= rst_host_n;
    host_clock_enable_q <= ctl_host_clk_en;
  end

  always_ff @(posedge clk_line) begin
    line_rst_n          <= rst_line_n;
    line_clock_enable_q <= ctl_line_clk_en;
  end

  // ==========================================================================
  // Root clock gates
  // ==========================================================================
  clock_gate u_host_gate (
    .clk         (clk_host),
    .enable      (host_clock_enable_q | ~host_rst_n),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  clock_gate u_line_gate (
    .clk         (clk_line),
    .enable      (line_clock_enable_q | ~line_rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  // ==========================================================================
  // Host input registers
  // ==========================================================================
  logic [WORD_BITS-1:0] host_word_q;
  logic                 host_valid_q;
  logic                 host_frame_q;
  logic                 host_bypass_q;
  logic                 host_flush_q;
  logic                 bist_start_q;

  always_ff @(posedge host_clk) begin
    host_word_q <= host_word;
  end

  always_ff @(posedge host_clk) begin
    if (!host_rst_n) begin
      host_valid_q  <= 1'b0;
      host_frame_q  <= 1'b0;
      host_bypass_q <= 1'b0;
      host_flush_q  <= 1'b1;
      bist_start_q  <= 1'b0;
    end else begin
      host_valid_q  <= host_valid;
      host_frame_q  <= host_frame;
      host_bypass_q <= ctl_host_bypass;
      host_flush_q  <= ctl_host_flush;
      bist_start_q  <= bist_start;
    end
  end

  // ==========================================================================
  // Line input registers
  // ==========================================================================
  logic line_bypass_q;
  logic line_flush_q;
  logic sched_start_q;
  logic sched_pad_q;

  always_ff @(posedge line_clk) begin
    if (!line_rst_n) begin
      line_bypass_q <= 1'b0;
      line_flush_q  <= 1'b1;
      sched_start_q <= 1'b0;
      sched_pad_q   <= 1'b0;
    end else begin
      line_bypass_q <= ctl_line_bypass;
      line_flush_q  <= ctl_line_flush;
      sched_start_q <= sched_start;
      sched_pad_q   <= sched_pad;
    end
  end

  // ==========================================================================
  // Memory BIST
  // ==========================================================================
  logic [6:0]                                bist_select;
  logic [SLOT_BITS-1:0]                      bist_pattern;
  logic [6:0]                                bist_row;
  logic                                      bist_interleave_write;
  logic                                      bist_interleave_read;
  logic [SLOTS_PER_WORD-1:0][SLOT_BITS-1:0]  bist_interleave_data;
  logic                                      bist_buffer_write;
  logic                                      bist_buffer_read;
  logic [5:0]                                bist_buffer_row;
  logic [EB_BANKS-1:0][SLOT_BITS-1:0]        bist_buffer_data;

  lane_bist u_lane_bist (
    .clk_host         (host_clk),
    .rst_host_n       (host_rst_n),
    .clk_line         (line_clk),
    .rst_line_n       (line_rst_n),
    .start            (bist_start_q),
    .done             (bist_done),
    .fail             (bist_fail),
    .select           (bist_select),
    .pattern          (bist_pattern),
    .row              (bist_row),
    .interleave_write (bist_interleave_write),
    .interleave_read  (bist_interleave_read),
    .interleave_data  (bist_interleave_data),
    .buffer_write     (bist_buffer_write),
    .buffer_read      (bist_buffer_read),
    .buffer_row       (bist_buffer_row),
    .buffer_data      (bist_buffer_data)
  );

  // ==========================================================================
  // Host data path
  // ==========================================================================
  logic [WORD_BITS-1:0]      interleaved_word;
  logic                      interleaved_valid;
  logic                      interleaved_frame;
  logic [INFO_PAIR_BITS-1:0] info_pair;
  logic                      info_pair_valid;
  logic                      info_pair_first;
  logic [PAIR_BITS-1:0]      staged_pair;
  logic                      staged_valid;
  logic                      staged_first;
  logic [PAIR_BITS-1:0]      code_pair;
  logic                      code_valid;
  logic                      code_first;

  interleaver u_interleaver (
    .clk            (host_clk),
    .rst_n          (host_rst_n),
    .flush          (host_flush_q),
    .in_word        (host_word_q),
    .in_valid       (host_valid_q),
    .in_frame       (host_frame_q),
    .out_word       (interleaved_word),
    .out_valid      (interleaved_valid),
    .out_frame      (interleaved_frame),
    .bist_sel       (bist_select[SLOTS_PER_WORD-1:0]),
    .bist_write     (bist_interleave_write),
    .bist_read      (bist_interleave_read),
    .bist_row       (bist_row),
    .bist_data      (bist_pattern),
    .bist_read_data (bist_interleave_data)
  );

  repacker u_repacker (
    .clk        (host_clk),
    .rst_n      (host_rst_n),
    .flush      (host_flush_q),
    .in_word    (interleaved_word),
    .in_valid   (interleaved_valid),
    .in_frame   (interleaved_frame),
    .pair       (info_pair),
    .pair_valid (info_pair_valid),
    .pair_first (info_pair_first)
  );

  staging u_staging (
    .clk         (host_clk),
    .rst_n       (host_rst_n),
    .flush       (host_flush_q),
    .pair        (info_pair),
    .pair_valid  (info_pair_valid),
    .pair_first  (info_pair_first),
    .entry       (staged_pair),
    .entry_valid (staged_valid),
    .entry_first (staged_first)
  );

  encoder u_encoder (
    .clk         (host_clk),
    .rst_n       (host_rst_n),
    .flush       (host_flush_q),
    .entry       (staged_pair),
    .entry_valid (staged_valid),
    .entry_first (staged_first),
    .code        (code_pair),
    .code_valid  (code_valid),
    .code_first  (code_first)
  );

  // ==========================================================================
  // Elastic buffer
  // ==========================================================================
  logic [EB_BANKS-1:0]                  buffer_write_enable;
  logic [EB_BANKS-1:0][5:0]             buffer_write_row;
  logic [EB_BANKS-1:0][SLOT_BITS-1:0]   buffer_write_data;
  logic [EB_BANKS-1:0]                  buffer_read_enable;
  logic [EB_BANKS-1:0][5:0]             buffer_read_row;
  logic [EB_BANKS-1:0][SLOT_BITS-1:0]   buffer_read_data;
  logic [7:0]                           write_pointer_gray;
  logic                                 issue_valid;
  logic                                 issue_pad;
  logic [1:0]                           issue_bank;
  logic                                 buffer_overflow;
  logic                                 buffer_underflow;

  eb_write u_eb_write (
    .clk                (host_clk),
    .rst_n              (host_rst_n),
    .flush              (host_flush_q),
    .bypass             (host_bypass_q),
    .code               (code_pair),
    .code_valid         (code_valid),
    .code_first         (code_first),
    .word               (interleaved_word),
    .word_valid         (interleaved_valid),
    .word_frame         (interleaved_frame),
    .write_enable       (buffer_write_enable),
    .write_row          (buffer_write_row),
    .write_data         (buffer_write_data),
    .write_pointer_gray (write_pointer_gray),
    .line_overflow      (buffer_overflow),
    .line_underflow     (buffer_underflow),
    .filled             (ctl_host_filled),
    .errors             (ctl_host_errors)
  );

  for (genvar b = 0; b < EB_BANKS; b++) begin : g_eb_bank
    ram_64x64 u_ram (
      .wclk       (host_clk),
      .rclk       (line_clk),
      .wen        (buffer_write_enable[b]),
      .waddr      (buffer_write_row[b]),
      .wdata      (buffer_write_data[b]),
      .ren        (buffer_read_enable[b]),
      .raddr      (buffer_read_row[b]),
      .rdata      (buffer_read_data[b]),
      .bist_sel   (bist_select[SLOTS_PER_WORD+b]),
      .bist_wen   (bist_buffer_write),
      .bist_waddr (bist_row[5:0]),
      .bist_wdata (bist_pattern),
      .bist_ren   (bist_buffer_read),
      .bist_raddr (bist_buffer_row)
    );
  end

  pad_sequencer u_pad_sequencer (
    .clk         (line_clk),
    .rst_n       (line_rst_n),
    .flush       (line_flush_q),
    .bypass      (line_bypass_q),
    .start       (sched_start_q),
    .pad         (sched_pad_q),
    .read_enable (buffer_read_enable),
    .read_row    (buffer_read_row),
    .issue_valid (issue_valid),
    .issue_pad   (issue_pad),
    .issue_bank  (issue_bank)
  );

  eb_read u_eb_read (
    .clk                (line_clk),
    .rst_n              (line_rst_n),
    .flush              (line_flush_q),
    .bypass             (line_bypass_q),
    .read_data          (buffer_read_data),
    .issue_valid        (issue_valid),
    .issue_pad          (issue_pad),
    .issue_bank         (issue_bank),
    .write_pointer_gray (write_pointer_gray),
    .line_word          (line_word),
    .overflow           (buffer_overflow),
    .underflow          (buffer_underflow),
    .bist_read_data     (bist_buffer_data)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // chains are stitched in layout
  assign scan_out = '0;

endmodule
