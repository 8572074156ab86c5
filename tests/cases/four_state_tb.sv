// ============================================================================
// four_state_tb.sv : power-on and enable with unknowns checked
// ============================================================================
`timescale 1ns/1ps

module four_state_tb;
  import hase_pkg::*;

  // enabled lanes, and how long each phase may take
  localparam logic [LANES-1:0] ENABLED_LANES   = 4'b0011;
  localparam int               IDLE_HOST       = 2000;
  localparam int               RUN_LIMIT_HOST  = 12000;
  localparam int               RUN_CHECK_LINE  = 2 * FRAME_LINE_WORDS;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                 clk_host = 1'b0;
  logic                 clk_line = 1'b0;
  logic                 clk_axi  = 1'b0;
  logic                 rst_host_n;
  logic                 rst_line_n;
  logic                 rst_axi_n;
  logic [WORD_BITS-1:0] host_data [LANES];
  logic [WORD_BITS-1:0] line_data [LANES];
  logic                 axi_awvalid;
  logic                 axi_awready;
  logic [11:0]          axi_awaddr;
  logic                 axi_wvalid;
  logic                 axi_wready;
  logic [31:0]          axi_wdata;
  logic [3:0]           axi_wstrb;
  logic                 axi_bvalid;
  logic                 axi_bready;
  logic [1:0]           axi_bresp;
  logic                 axi_arvalid;
  logic                 axi_arready;
  logic [11:0]          axi_araddr;
  logic                 axi_rvalid;
  logic                 axi_rready;
  logic [31:0]          axi_rdata;
  logic [1:0]           axi_rresp;
  logic                 axi_irq;
  logic [19:0]          scan_in;
  logic [19:0]          scan_out;

  hase_gbx dut (
    .clk_host    (clk_host),
    .rst_host_n  (rst_host_n),
    .clk_line    (clk_line),
    .rst_line_n  (rst_line_n),
    .clk_axi     (clk_axi),
    .rst_axi_n   (rst_axi_n),
    .host_data_0 (host_data[0]),
    .host_data_1 (host_data[1]),
    .host_data_2 (host_data[2]),
    .host_data_3 (host_data[3]),
    .line_data_0 (line_data[0]),
    .line_data_1 (line_data[1]),
    .line_data_2 (line_data[2]),
    .line_data_3 (line_data[3]),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_irq     (axi_irq),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  always #0.45175 clk_host = ~clk_host;
  always #0.4231  clk_line = ~clk_line;
  always #0.8462  clk_axi  = ~clk_axi;

  // ==========================================================================
  // Host lanes
  // ==========================================================================
  // Every lane sends at bit offset 0 with no skew, a marker in slot 0 of
  // every 1,360th word and random payload elsewhere.
  longint host_word_index = 0;

  always @(negedge clk_host) begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS_PER_WORD; s++) begin
        host_data[l][SLOT_BITS*s +: SLOT_BITS] = {$urandom(), $urandom()};
      end
      if (host_word_index % MARKER_PERIOD == 0) host_data[l][SLOT_BITS-1:0] = MARKER[l];
    end
    host_word_index++;
  end

  // ==========================================================================
  // Unknown checks
  // ==========================================================================
  int  error_count = 0;
  bit  control_check = 1'b0;
  bit  line_check = 1'b0;

  // Each signal is reported once, at its first unknown, and every unknown
  // sample is counted. Narrower values are passed zero-extended.
  bit reported [string];

  task automatic unknown(input string what, input logic [255:0] value);
    if ($isunknown(value)) begin
      error_count++;
      if (!reported.exists(what)) begin
        reported[what] = 1'b1;
        $error("%s is %0h at %0.3f ns", what, value, $realtime);
      end
    end
  endtask

  // AXI outputs, sampled on clk_axi
  always @(negedge clk_axi) begin
    if (control_check) begin
      unknown("axi_awready", axi_awready);
      unknown("axi_wready", axi_wready);
      unknown("axi_bvalid", axi_bvalid);
      unknown("axi_bresp", axi_bresp);
      unknown("axi_arready", axi_arready);
      unknown("axi_rvalid", axi_rvalid);
      unknown("axi_rdata", axi_rdata);
      unknown("axi_rresp", axi_rresp);
      unknown("axi_irq", axi_irq);
    end
  end

  // partition control ports, on each port's clock
  `define FOUR_STATE_LANE(N) \
    always @(negedge clk_host) begin \
      if (control_check) begin \
        unknown(`"u_lane``N``.rst_host_n`",      dut.u_lane``N``.rst_host_n); \
        unknown(`"u_lane``N``.host_valid`",      dut.u_lane``N``.host_valid); \
        unknown(`"u_lane``N``.host_frame`",      dut.u_lane``N``.host_frame); \
        unknown(`"u_lane``N``.ctl_host_clk_en`", dut.u_lane``N``.ctl_host_clk_en); \
        unknown(`"u_lane``N``.ctl_host_bypass`", dut.u_lane``N``.ctl_host_bypass); \
        unknown(`"u_lane``N``.ctl_host_flush`",  dut.u_lane``N``.ctl_host_flush); \
        unknown(`"u_lane``N``.ctl_host_filled`", dut.u_lane``N``.ctl_host_filled); \
        unknown(`"u_lane``N``.ctl_host_errors`", dut.u_lane``N``.ctl_host_errors); \
        unknown(`"u_lane``N``.bist_start`",      dut.u_lane``N``.bist_start); \
        unknown(`"u_lane``N``.bist_done`",       dut.u_lane``N``.bist_done); \
        unknown(`"u_lane``N``.bist_fail`",       dut.u_lane``N``.bist_fail); \
      end \
    end \
    always @(negedge clk_line) begin \
      if (control_check) begin \
        unknown(`"u_lane``N``.rst_line_n`",      dut.u_lane``N``.rst_line_n); \
        unknown(`"u_lane``N``.ctl_line_clk_en`", dut.u_lane``N``.ctl_line_clk_en); \
        unknown(`"u_lane``N``.ctl_line_bypass`", dut.u_lane``N``.ctl_line_bypass); \
        unknown(`"u_lane``N``.ctl_line_flush`",  dut.u_lane``N``.ctl_line_flush); \
        unknown(`"u_lane``N``.sched_start`",     dut.u_lane``N``.sched_start); \
        unknown(`"u_lane``N``.sched_pad`",       dut.u_lane``N``.sched_pad); \
      end \
    end

  `FOUR_STATE_LANE(0)
  `FOUR_STATE_LANE(1)
  `FOUR_STATE_LANE(2)
  `FOUR_STATE_LANE(3)

  // line ports once the lanes run
  always @(negedge clk_line) begin
    if (line_check) begin
      for (int l = 0; l < LANES; l++) unknown($sformatf("line_data_%0d", l), 256'(line_data[l]));
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge clk_axi);
    #0.4;
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_bready  = 1'b1;
    while (axi_awvalid || axi_wvalid) begin
      @(posedge clk_axi);
      if (axi_awready) axi_awvalid <= 1'b0;
      if (axi_wready) axi_wvalid <= 1'b0;
      #0.4;
    end
    while (axi_bvalid !== 1'b1) @(posedge clk_axi);
    if (axi_bresp !== 2'b00) begin
      error_count++;
      $error("write of %h to %h answered %b", data, address, axi_bresp);
    end
    @(posedge clk_axi);
    #0.4;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge clk_axi);
    #0.4;
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    axi_rready  = 1'b1;
    while (axi_arvalid) begin
      @(posedge clk_axi);
      if (axi_arready) axi_arvalid <= 1'b0;
      #0.4;
    end
    while (axi_rvalid !== 1'b1) @(posedge clk_axi);
    data = axi_rdata;
    @(posedge clk_axi);
    #0.4;
    axi_rready = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin : main
    logic [31:0] status;
    int          waited;

    rst_host_n  = 1'b0;
    rst_line_n  = 1'b0;
    rst_axi_n   = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b0;
    scan_in     = '0;
    for (int l = 0; l < LANES; l++) host_data[l] = '0;

    // the resets act within a few edges of each clock
    repeat (8) @(posedge clk_axi);
    control_check = 1'b1;
    repeat (16) @(posedge clk_line);
    rst_line_n = 1'b1;
    repeat (3) @(posedge clk_host);
    rst_host_n = 1'b1;
    repeat (2) @(posedge clk_axi);
    rst_axi_n = 1'b1;

    // idle with every lane disabled
    repeat (IDLE_HOST) @(posedge clk_host);
    axi_read(12'h008, status);
    if (status !== 32'h0) begin
      error_count++;
      $error("STATUS %h while idle", status);
    end

    // enable and wait for RUNNING
    axi_write(12'h004, 32'(ENABLED_LANES));
    waited = 0;
    do begin
      repeat (64) @(posedge clk_host);
      waited += 64;
      axi_read(12'h008, status);
    end while (!status[5] && waited < RUN_LIMIT_HOST);
    if (!status[5]) begin
      error_count++;
      $error("port not running %0d host cycles after the enable, STATUS %h", RUN_LIMIT_HOST, status);
    end else begin
      $display("four-state: port running %0d host cycles after the enable, STATUS %h", waited, status);
    end

    // line words from the running lanes
    line_check = 1'b1;
    repeat (RUN_CHECK_LINE) @(posedge clk_line);
    for (int l = 0; l < LANES; l++) begin
      if (ENABLED_LANES[l] && line_data[l] === '0) begin
        error_count++;
        $error("line_data_%0d is zero with its lane running", l);
      end
      if (!ENABLED_LANES[l] && line_data[l] !== '0) begin
        error_count++;
        $error("line_data_%0d is %h with its lane disabled", l, line_data[l]);
      end
    end

    if (error_count == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL: %0d errors", error_count);
    $finish;
  end

  // watchdog
  initial begin
    #40000;
    $error("watchdog at %0.3f ns", $realtime);
    $display("FOUR-STATE FAIL: watchdog");
    $finish;
  end

endmodule
