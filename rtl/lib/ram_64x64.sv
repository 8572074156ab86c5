// ============================================================================
// ram_64x64.sv : two-clock 64x64 register file with BIST access
// ============================================================================
module ram_64x64 (
  input  logic        wclk,
  input  logic        rclk,

  // functional write and read
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,

  // BIST access, selected by bist_sel
  input  logic        bist_sel,
  input  logic        bist_wen,
  input  logic [5:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_ren,
  input  logic [5:0]  bist_raddr
);

  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [5:0]  macro_raddr;

  // BIST multiplexer
  assign macro_wen   = bist_sel ? bist_wen   : wen;
  assign macro_waddr = bist_sel ? bist_waddr : waddr;
  assign macro_wdata = bist_sel ? bist_wdata : wdata;
  assign macro_ren   = bist_sel ? bist_ren   : ren;
  assign macro_raddr = bist_sel ? bist_raddr : raddr;

  fakeregfile_64x64 u_macro (
    .wclk      (wclk),
    .rclk      (rclk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata)
  );

endmodule
