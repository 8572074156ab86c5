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

endmodule
