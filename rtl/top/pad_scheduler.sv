// ============================================================================
// pad_scheduler.sv : common line frame start and pad strobes
// ============================================================================
module pad_scheduler
  import hase_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic             bypass,
  input  logic [LANES-1:0] lane_mask,

  output logic [LANES-1:0] sched_start,
  output logic [LANES-1:0] sched_pad
);

  localparam int COUNT_BITS = 9;

  logic                  running_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [LANES-1:0]      start_q;
  logic [LANES-1:0]      pad_q;

  // Line word k of the frame is counted as k, so the pad strobe is loaded
  // one count ahead of word FRAME_LINE_WORDS - 1.
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      running_q <= 1'b0;
      count_q   <= '0;
      start_q   <= '0;
      pad_q     <= '0;
    end else begin
      running_q <= 1'b1;
      start_q   <= running_q ? '0 : lane_mask;
      pad_q     <= (running_q && !bypass && count_q == COUNT_BITS'(FRAME_LINE_WORDS - 2)) ? lane_mask : '0;
      if (!running_q || count_q == COUNT_BITS'(FRAME_LINE_WORDS - 1)) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 1'b1;
      end
    end
  end

  assign sched_start = start_q;
  assign sched_pad   = pad_q;

endmodule
