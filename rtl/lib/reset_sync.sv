// ============================================================================
// reset_sync.sv : asynchronous-assert, synchronous-release reset
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic raw_n;
  logic stage1_q;
  logic stage2_q;

  // held inactive during scan so that every flop stays controllable
  assign raw_n = rst_in_n | scan_mode;

  always_ff @(posedge clk or negedge raw_n) begin
    if (!raw_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign rst_out_n = stage2_q;

endmodule
