// ============================================================================
// ICGx1_ASAP7_75t_R.sv : clock gate model for own simulations
// ============================================================================
// The enable latch is transparent while CLK is low, as in the kit cell.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
