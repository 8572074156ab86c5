// ============================================================================
// hase_gbx.sv : four-lane inner-FEC encoder and gearbox
// ============================================================================
module hase_gbx
  import hase_pkg::*;
(
  // clocks and resets
  input  logic                 clk_host,
  input  logic                 rst_host_n,
  input  logic                 clk_line,
  input  logic                 rst_line_n,
  input  logic                 clk_axi,
  input  logic                 rst_axi_n,

  // host lanes
  input  logic [WORD_BITS-1:0] host_data_0,
  input  logic [WORD_BITS-1:0] host_data_1,
  input  logic [WORD_BITS-1:0] host_data_2,
  input  logic [WORD_BITS-1:0] host_data_3,

  // line lanes
  output logic [WORD_BITS-1:0] line_data_0,
  output logic [WORD_BITS-1:0] line_data_1,
  output logic [WORD_BITS-1:0] line_data_2,
  output logic [WORD_BITS-1:0] line_data_3,

  // AXI4-Lite
  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  input  logic [11:0]          axi_awaddr,
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  input  logic [31:0]          axi_wdata,
  input  logic [3:0]           axi_wstrb,
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  output logic [1:0]           axi_bresp,
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  input  logic [11:0]          axi_araddr,
  output logic                 axi_rvalid,
  input  logic                 axi_rready,
  output logic [31:0]          axi_rdata,
  output logic [1:0]           axi_rresp,
  output logic                 axi_irq,

  // scan
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [19:0]          scan_in,
  output logic [19:0]          scan_out
);

endmodule
