// ============================================================================
// axi_regs.sv : AXI4-Lite register block and interrupt
// ============================================================================
module axi_regs
  import hase_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            rst_port_n,
  input  logic                            scan_mode,

  // AXI4-Lite
  input  logic                            axi_awvalid,
  output logic                            axi_awready,
  input  logic [11:0]                     axi_awaddr,
  input  logic                            axi_wvalid,
  output logic                            axi_wready,
  input  logic [31:0]                     axi_wdata,
  input  logic [3:0]                      axi_wstrb,
  output logic                            axi_bvalid,
  input  logic                            axi_bready,
  output logic [1:0]                      axi_bresp,
  input  logic                            axi_arvalid,
  output logic                            axi_arready,
  input  logic [11:0]                     axi_araddr,
  output logic                            axi_rvalid,
  input  logic                            axi_rready,
  output logic [31:0]                     axi_rdata,
  output logic [1:0]                      axi_rresp,
  output logic                            axi_irq,

  // control
  output logic [LANES-1:0]                lane_enable,
  output logic                            bypass,
  output logic                            bist_request,

  // status, already in clk_axi
  input  logic [LANES-1:0]                locked,
  input  logic                            deskewed,
  input  logic                            running,
  input  logic                            port_down,
  input  logic                            bist_busy,
  input  logic                            bist_done,
  input  logic [LANES-1:0][6:0]           delay,
  input  logic [2*LANES-1:0]              lane_errors,
  input  logic [15:0]                     restart_count,
  input  logic [LANES*SLOTS_PER_WORD-1:0] bist_fail_top,
  input  logic [LANES*7-1:0]              bist_fail_lane,
  input  logic [4:0]                      events,
  input  logic                            status_ready
);

  // word addresses
  localparam logic [9:0] ADDRESS_ID             = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL        = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS         = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_STATUS     = 10'h003;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE     = 10'h004;
  localparam logic [9:0] ADDRESS_DESKEW         = 10'h005;
  localparam logic [9:0] ADDRESS_LANE_ERRORS    = 10'h006;
  localparam logic [9:0] ADDRESS_RESTART_COUNT  = 10'h007;
  localparam logic [9:0] ADDRESS_BIST_CONTROL   = 10'h008;
  localparam logic [9:0] ADDRESS_BIST_FAIL_TOP  = 10'h009;
  localparam logic [9:0] ADDRESS_BIST_FAIL_LANE = 10'h00A;

  localparam logic [31:0] ID_VALUE = 32'h4853_0001;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic             aw_held_q;
  logic [9:0]       aw_word_q;
  logic             w_held_q;
  logic [31:0]      w_data_q;
  logic [3:0]       w_strb_q;
  logic             b_valid_q;
  logic             b_error_q;
  logic             awready;
  logic             wready;
  logic             write_go;

  logic [LANES-1:0] lane_enable_q;
  logic             bypass_q;
  logic [4:0]       irq_status_q;
  logic [4:0]       irq_enable_q;
  logic             bist_request_q;
  logic             irq_q;

  logic [LANES-1:0] merged_enable;
  logic             merged_bypass;
  logic             bist_running;
  logic             control_error;
  logic             start_error;
  logic [4:0]       irq_clear;
  logic             write_error;

  // A new address waits until the last response has been taken. The readies
  // also wait for the synchronized reset, which releases two cycles after
  // the pin.
  assign awready  = rst_n && !aw_held_q && !b_valid_q;
  assign wready   = rst_n && !w_held_q && !b_valid_q;
  assign write_go = aw_held_q && w_held_q;

  assign bist_running  = bist_request_q || bist_busy;
  assign merged_enable = w_strb_q[0] ? w_data_q[LANES-1:0] : lane_enable_q;
  assign merged_bypass = w_strb_q[1] ? w_data_q[8] : bypass_q;

  // Bypass changes only with every lane disabled before and after the write.
  // Until the first status snapshot after a reset, BIST may be running.
  assign control_error = bist_running || !status_ready ||
                         ((merged_bypass != bypass_q) && (lane_enable_q != '0 || merged_enable != '0));
  assign start_error   = bist_running || (lane_enable_q != '0) || !port_down;
  assign irq_clear     = (write_go && aw_word_q == ADDRESS_IRQ_STATUS && w_strb_q[0]) ? w_data_q[4:0] : '0;

  always_comb begin
    case (aw_word_q)
      ADDRESS_CONTROL:      write_error = control_error;
      ADDRESS_IRQ_STATUS:   write_error = 1'b0;
      ADDRESS_IRQ_ENABLE:   write_error = 1'b0;
      ADDRESS_BIST_CONTROL: write_error = w_strb_q[0] && w_data_q[0] && start_error;
      default:              write_error = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held_q <= 1'b0;
      aw_word_q <= '0;
      w_held_q  <= 1'b0;
      w_data_q  <= '0;
      w_strb_q  <= '0;
      b_valid_q <= 1'b0;
      b_error_q <= 1'b0;
    end else begin
      if (axi_awvalid && awready) begin
        aw_held_q <= 1'b1;
        aw_word_q <= axi_awaddr[11:2];
      end
      if (axi_wvalid && wready) begin
        w_held_q <= 1'b1;
        w_data_q <= axi_wdata;
        w_strb_q <= axi_wstrb;
      end
      if (write_go) begin
        aw_held_q <= 1'b0;
        w_held_q  <= 1'b0;
        b_valid_q <= 1'b1;
        b_error_q <= write_error;
      end else if (b_valid_q && axi_bready) begin
        b_valid_q <= 1'b0;
      end
    end
  end

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable_q  <= '0;
      bypass_q       <= 1'b0;
      irq_enable_q   <= '0;
      irq_status_q   <= '0;
      bist_request_q <= 1'b0;
      irq_q          <= 1'b0;
    end else begin
      if (write_go && aw_word_q == ADDRESS_CONTROL && !control_error) begin
        lane_enable_q <= merged_enable;
        bypass_q      <= merged_bypass;
      end
      if (write_go && aw_word_q == ADDRESS_IRQ_ENABLE && w_strb_q[0]) begin
        irq_enable_q <= w_data_q[4:0];
      end

      // a new event wins over a clear in the same cycle
      irq_status_q <= (irq_status_q & ~irq_clear) | events;

      // the request stays up until lane control reports the test busy
      if (write_go && aw_word_q == ADDRESS_BIST_CONTROL && w_strb_q[0] && w_data_q[0] && !start_error) begin
        bist_request_q <= 1'b1;
      end else if (bist_busy) begin
        bist_request_q <= 1'b0;
      end

      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic        ar_held_q;
  logic [9:0]  ar_word_q;
  logic        r_valid_q;
  logic        r_error_q;
  logic [31:0] r_data_q;
  logic        arready;
  logic [31:0] read_data;
  logic        read_error;
  logic        bist_failed;

  assign arready     = rst_n && !ar_held_q && !r_valid_q;
  assign bist_failed = (bist_fail_top != '0) || (bist_fail_lane != '0);

  always_comb begin
    read_data  = '0;
    read_error = 1'b0;
    case (ar_word_q)
      ADDRESS_ID: begin
        read_data = ID_VALUE;
      end
      ADDRESS_CONTROL: begin
        read_data[LANES-1:0] = lane_enable_q;
        read_data[8]         = bypass_q;
      end
      ADDRESS_STATUS: begin
        read_data[LANES-1:0] = locked;
        read_data[4]         = deskewed;
        read_data[5]         = running;
        read_data[8]         = bist_running;
        read_data[9]         = bist_done;
        read_data[10]        = bist_done && bist_failed;
      end
      ADDRESS_IRQ_STATUS: begin
        read_data[4:0] = irq_status_q;
      end
      ADDRESS_IRQ_ENABLE: begin
        read_data[4:0] = irq_enable_q;
      end
      ADDRESS_DESKEW: begin
        for (int l = 0; l < LANES; l++) begin
          read_data[8*l +: 7] = delay[l];
        end
      end
      ADDRESS_LANE_ERRORS: begin
        read_data[2*LANES-1:0] = lane_errors;
      end
      ADDRESS_RESTART_COUNT: begin
        read_data[15:0] = restart_count;
      end
      ADDRESS_BIST_CONTROL: begin
        read_data = '0;
      end
      ADDRESS_BIST_FAIL_TOP: begin
        read_data[LANES*SLOTS_PER_WORD-1:0] = bist_fail_top;
      end
      ADDRESS_BIST_FAIL_LANE: begin
        read_data[LANES*7-1:0] = bist_fail_lane;
      end
      default: begin
        read_error = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_held_q <= 1'b0;
      ar_word_q <= '0;
      r_valid_q <= 1'b0;
      r_error_q <= 1'b0;
      r_data_q  <= '0;
    end else begin
      if (axi_arvalid && arready) begin
        ar_held_q <= 1'b1;
        ar_word_q <= axi_araddr[11:2];
      end
      if (ar_held_q) begin
        ar_held_q <= 1'b0;
        r_valid_q <= 1'b1;
        r_data_q  <= read_data;
        r_error_q <= read_error;
      end else if (r_valid_q && axi_rready) begin
        r_valid_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // The handshake outputs drop with the reset pin itself, not at the next
  // clock edge, so that no transfer completes as the reset asserts. Scan mode
  // holds the pin inactive here as it does at the reset synchronizers.
  logic port_live;

  assign port_live   = rst_port_n || scan_mode;

  assign axi_awready = awready && port_live;
  assign axi_wready  = wready && port_live;
  assign axi_bvalid  = b_valid_q && port_live;
  assign axi_arready = arready && port_live;
  assign axi_rvalid  = r_valid_q && port_live;
  assign axi_bresp   = b_error_q ? SLVERR : OKAY;
  assign axi_rresp   = r_error_q ? SLVERR : OKAY;
  assign axi_rdata   = r_data_q;
  assign axi_irq     = irq_q;

  assign lane_enable  = lane_enable_q;
  assign bypass       = bypass_q;
  assign bist_request = bist_request_q;

endmodule
