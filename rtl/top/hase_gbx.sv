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

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_host_sync_n;
  logic rst_line_sync_n;
  logic rst_axi_sync_n;

  reset_sync u_reset_host (
    .clk       (clk_host),
    .rst_in_n  (rst_host_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_host_sync_n)
  );

  reset_sync u_reset_line (
    .clk       (clk_line),
    .rst_in_n  (rst_line_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_line_sync_n)
  );

  reset_sync u_reset_axi (
    .clk       (clk_axi),
    .rst_in_n  (rst_axi_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_axi_sync_n)
  );

  // ==========================================================================
  // Register block
  // ==========================================================================

  logic [LANES-1:0]                lane_enable;
  logic                            bypass;
  logic                            bist_request;
  logic [LANES-1:0]                status_locked;
  logic                            status_deskewed;
  logic                            status_running;
  logic                            status_port_down;
  logic                            status_bist_busy;
  logic                            status_bist_done;
  logic [LANES-1:0][6:0]           status_delay;
  logic [2*LANES-1:0]              status_lane_errors;
  logic [15:0]                     status_restart_count;
  logic [LANES*SLOTS_PER_WORD-1:0] status_bist_fail_top;
  logic [LANES*7-1:0]              status_bist_fail_lane;
  logic [4:0]                      status_events;
  logic                            status_ready;

  axi_regs u_axi_regs (
    .clk            (clk_axi),
    .rst_n          (rst_axi_sync_n),
    .rst_port_n     (rst_axi_n),
    .scan_mode      (scan_mode),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_irq        (axi_irq),
    .lane_enable    (lane_enable),
    .bypass         (bypass),
    .bist_request   (bist_request),
    .locked         (status_locked),
    .deskewed       (status_deskewed),
    .running        (status_running),
    .port_down      (status_port_down),
    .bist_busy      (status_bist_busy),
    .bist_done      (status_bist_done),
    .delay          (status_delay),
    .lane_errors    (status_lane_errors),
    .restart_count  (status_restart_count),
    .bist_fail_top  (status_bist_fail_top),
    .bist_fail_lane (status_bist_fail_lane),
    .events         (status_events),
    .status_ready   (status_ready)
  );

  // ==========================================================================
  // Lane control
  // ==========================================================================

  logic [LANES-1:0]                lane_clk;
  logic [LANES-1:0]                line_clk;
  logic [LANES-1:0]                align_run;
  logic [LANES-1:0]                align_clear;
  logic [LANES-1:0]                lane_locked;
  logic                            deskew_run;
  logic [LANES-1:0]                deskew_mask;
  logic                            deskewed;
  logic                            released;
  logic                            skew_error;
  logic [LANES-1:0][6:0]           delay;
  logic                            bist_go;
  logic                            bist_finished;
  logic                            bist_done;
  logic [LANES*SLOTS_PER_WORD-1:0] bist_fail_top;
  logic [LANES*7-1:0]              bist_fail_lane;
  logic [LANES-1:0]                part_rst_host_n;
  logic [LANES-1:0]                part_rst_line_n;
  logic [LANES-1:0]                ctl_host_clk_en;
  logic [LANES-1:0]                ctl_host_bypass;
  logic [LANES-1:0]                ctl_host_flush;
  logic [LANES-1:0]                ctl_host_filled;
  logic [LANES-1:0][1:0]           ctl_host_errors;
  logic [LANES-1:0]                ctl_line_clk_en;
  logic [LANES-1:0]                ctl_line_bypass;
  logic [LANES-1:0]                ctl_line_flush;
  logic                            sched_run;
  logic                            sched_bypass;
  logic [LANES-1:0]                sched_mask;

  lane_control u_lane_control (
    .clk_host           (clk_host),
    .rst_host_n         (rst_host_sync_n),
    .clk_line           (clk_line),
    .rst_line_n         (rst_line_sync_n),
    .clk_axi            (clk_axi),
    .rst_axi_n          (rst_axi_sync_n),
    .scan_en            (scan_en),
    .axi_lane_enable    (lane_enable),
    .axi_bypass         (bypass),
    .axi_bist_request   (bist_request),
    .axi_locked         (status_locked),
    .axi_deskewed       (status_deskewed),
    .axi_running        (status_running),
    .axi_port_down      (status_port_down),
    .axi_bist_busy      (status_bist_busy),
    .axi_bist_done      (status_bist_done),
    .axi_delay          (status_delay),
    .axi_lane_errors    (status_lane_errors),
    .axi_restart_count  (status_restart_count),
    .axi_bist_fail_top  (status_bist_fail_top),
    .axi_bist_fail_lane (status_bist_fail_lane),
    .axi_events         (status_events),
    .axi_status_ready   (status_ready),
    .lane_clk           (lane_clk),
    .align_run          (align_run),
    .align_clear        (align_clear),
    .lane_locked        (lane_locked),
    .deskew_run         (deskew_run),
    .deskew_mask        (deskew_mask),
    .deskewed           (deskewed),
    .released           (released),
    .skew_error         (skew_error),
    .delay              (delay),
    .bist_go            (bist_go),
    .bist_finished      (bist_finished),
    .bist_done          (bist_done),
    .bist_fail_top      (bist_fail_top),
    .bist_fail_lane     (bist_fail_lane),
    .part_rst_host_n    (part_rst_host_n),
    .ctl_host_clk_en    (ctl_host_clk_en),
    .ctl_host_bypass    (ctl_host_bypass),
    .ctl_host_flush     (ctl_host_flush),
    .ctl_host_filled    (ctl_host_filled),
    .ctl_host_errors    (ctl_host_errors),
    .line_clk           (line_clk),
    .part_rst_line_n    (part_rst_line_n),
    .ctl_line_clk_en    (ctl_line_clk_en),
    .ctl_line_bypass    (ctl_line_bypass),
    .ctl_line_flush     (ctl_line_flush),
    .sched_run          (sched_run),
    .sched_bypass       (sched_bypass),
    .sched_mask         (sched_mask)
  );

  // ==========================================================================
  // Lane alignment
  // ==========================================================================

  logic [LANES-1:0][WORD_BITS-1:0] host_data;
  logic [LANES-1:0][WORD_BITS-1:0] aligned_word;
  logic [LANES-1:0]                marker_mark;
  logic [LANES-1:0]                frame_mark;

  assign host_data[0] = host_data_0;
  assign host_data[1] = host_data_1;
  assign host_data[2] = host_data_2;
  assign host_data[3] = host_data_3;

  for (genvar l = 0; l < LANES; l++) begin : g_align
    lane_align #(
      .LANE (l)
    ) u_lane_align (
      .clk          (lane_clk[l]),
      .rst_n        (rst_host_sync_n),
      .run          (align_run[l]),
      .clear_offset (align_clear[l]),
      .host_data    (host_data[l]),
      .aligned_word (aligned_word[l]),
      .marker_mark  (marker_mark[l]),
      .frame_mark   (frame_mark[l]),
      .locked       (lane_locked[l])
    );
  end

  // ==========================================================================
  // Deskew
  // ==========================================================================

  logic [LANES-1:0][WORD_BITS-1:0]  host_word;
  logic [LANES-1:0]                 host_frame;
  logic [LANES-1:0]                 host_valid;
  logic                             deskew_bist_sel;
  logic                             deskew_bist_wen;
  logic [5:0]                       deskew_bist_waddr;
  logic [SLOT_BITS-1:0]             deskew_bist_wdata;
  logic                             deskew_bist_ren;
  logic [5:0]                       deskew_bist_raddr;
  logic                             deskew_bist_expect_inverted;
  logic [LANES*SLOTS_PER_WORD-1:0]  deskew_bist_mismatch;

  deskew u_deskew (
    .clk                  (clk_host),
    .lane_clk             (lane_clk),
    .rst_n                (rst_host_sync_n),
    .run                  (deskew_run),
    .lane_mask            (deskew_mask),
    .aligned_word         (aligned_word),
    .marker_mark          (marker_mark),
    .host_word            (host_word),
    .host_frame           (host_frame),
    .host_valid           (host_valid),
    .deskewed             (deskewed),
    .released             (released),
    .skew_error           (skew_error),
    .delay                (delay),
    .bist_sel             (deskew_bist_sel),
    .bist_wen             (deskew_bist_wen),
    .bist_waddr           (deskew_bist_waddr),
    .bist_wdata           (deskew_bist_wdata),
    .bist_ren             (deskew_bist_ren),
    .bist_raddr           (deskew_bist_raddr),
    .bist_expect_inverted (deskew_bist_expect_inverted),
    .bist_mismatch        (deskew_bist_mismatch)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic [LANES-1:0]   lane_bist_start;
  logic [LANES-1:0]   lane_bist_done;
  logic [LANES*7-1:0] lane_bist_fail;

  mbist_ctrl u_mbist_ctrl (
    .clk                  (clk_host),
    .rst_n                (rst_host_sync_n),
    .go                   (bist_go),
    .finished             (bist_finished),
    .done                 (bist_done),
    .fail_top             (bist_fail_top),
    .fail_lane            (bist_fail_lane),
    .bist_sel             (deskew_bist_sel),
    .bist_wen             (deskew_bist_wen),
    .bist_waddr           (deskew_bist_waddr),
    .bist_wdata           (deskew_bist_wdata),
    .bist_ren             (deskew_bist_ren),
    .bist_raddr           (deskew_bist_raddr),
    .bist_expect_inverted (deskew_bist_expect_inverted),
    .bist_mismatch        (deskew_bist_mismatch),
    .lane_bist_start      (lane_bist_start),
    .lane_bist_done       (lane_bist_done),
    .lane_bist_fail       (lane_bist_fail)
  );

  // ==========================================================================
  // Pad scheduler
  // ==========================================================================

  logic [LANES-1:0] sched_start;
  logic [LANES-1:0] sched_pad;

  pad_scheduler u_pad_scheduler (
    .clk         (clk_line),
    .rst_n       (rst_line_sync_n),
    .run         (sched_run),
    .bypass      (sched_bypass),
    .lane_mask   (sched_mask),
    .sched_start (sched_start),
    .sched_pad   (sched_pad)
  );

  // ==========================================================================
  // Lane partitions
  // ==========================================================================

  logic [LANES-1:0][WORD_BITS-1:0] line_word;
  logic [LANES-1:0][WORD_BITS-1:0] line_word_q;

  hase_lane u_lane0 (
    .clk_host        (clk_host),
    .clk_line        (clk_line),
    .rst_host_n      (part_rst_host_n[0]),
    .rst_line_n      (part_rst_line_n[0]),
    .host_word       (host_word[0]),
    .host_frame      (host_frame[0]),
    .host_valid      (host_valid[0]),
    .line_word       (line_word[0]),
    .ctl_host_clk_en (ctl_host_clk_en[0]),
    .ctl_host_bypass (ctl_host_bypass[0]),
    .ctl_host_flush  (ctl_host_flush[0]),
    .ctl_host_filled (ctl_host_filled[0]),
    .ctl_host_errors (ctl_host_errors[0]),
    .ctl_line_clk_en (ctl_line_clk_en[0]),
    .ctl_line_bypass (ctl_line_bypass[0]),
    .ctl_line_flush  (ctl_line_flush[0]),
    .sched_start     (sched_start[0]),
    .sched_pad       (sched_pad[0]),
    .bist_start      (lane_bist_start[0]),
    .bist_done       (lane_bist_done[0]),
    .bist_fail       (lane_bist_fail[6:0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  hase_lane u_lane1 (
    .clk_host        (clk_host),
    .clk_line        (clk_line),
    .rst_host_n      (part_rst_host_n[1]),
    .rst_line_n      (part_rst_line_n[1]),
    .host_word       (host_word[1]),
    .host_frame      (host_frame[1]),
    .host_valid      (host_valid[1]),
    .line_word       (line_word[1]),
    .ctl_host_clk_en (ctl_host_clk_en[1]),
    .ctl_host_bypass (ctl_host_bypass[1]),
    .ctl_host_flush  (ctl_host_flush[1]),
    .ctl_host_filled (ctl_host_filled[1]),
    .ctl_host_errors (ctl_host_errors[1]),
    .ctl_line_clk_en (ctl_line_clk_en[1]),
    .ctl_line_bypass (ctl_line_bypass[1]),
    .ctl_line_flush  (ctl_line_flush[1]),
    .sched_start     (sched_start[1]),
    .sched_pad       (sched_pad[1]),
    .bist_start      (lane_bist_start[1]),
    .bist_done       (lane_bist_done[1]),
    .bist_fail       (lane_bist_fail[13:7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  hase_lane u_lane2 (
    .clk_host        (clk_host),
    .clk_line        (clk_line),
    .rst_host_n      (part_rst_host_n[2]),
    .rst_line_n      (part_rst_line_n[2]),
    .host_word       (host_word[2]),
    .host_frame      (host_frame[2]),
    .host_valid      (host_valid[2]),
    .line_word       (line_word[2]),
    .ctl_host_clk_en (ctl_host_clk_en[2]),
    .ctl_host_bypass (ctl_host_bypass[2]),
    .ctl_host_flush  (ctl_host_flush[2]),
    .ctl_host_filled (ctl_host_filled[2]),
    .ctl_host_errors (ctl_host_errors[2]),
    .ctl_line_clk_en (ctl_line_clk_en[2]),
    .ctl_line_bypass (ctl_line_bypass[2]),
    .ctl_line_flush  (ctl_line_flush[2]),
    .sched_start     (sched_start[2]),
    .sched_pad       (sched_pad[2]),
    .bist_start      (lane_bist_start[2]),
    .bist_done       (lane_bist_done[2]),
    .bist_fail       (lane_bist_fail[20:14]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  hase_lane u_lane3 (
    .clk_host        (clk_host),
    .clk_line        (clk_line),
    .rst_host_n      (part_rst_host_n[3]),
    .rst_line_n      (part_rst_line_n[3]),
    .host_word       (host_word[3]),
    .host_frame      (host_frame[3]),
    .host_valid      (host_valid[3]),
    .line_word       (line_word[3]),
    .ctl_host_clk_en (ctl_host_clk_en[3]),
    .ctl_host_bypass (ctl_host_bypass[3]),
    .ctl_host_flush  (ctl_host_flush[3]),
    .ctl_host_filled (ctl_host_filled[3]),
    .ctl_host_errors (ctl_host_errors[3]),
    .ctl_line_clk_en (ctl_line_clk_en[3]),
    .ctl_line_bypass (ctl_line_bypass[3]),
    .ctl_line_flush  (ctl_line_flush[3]),
    .sched_start     (sched_start[3]),
    .sched_pad       (sched_pad[3]),
    .bist_start      (lane_bist_start[3]),
    .bist_done       (lane_bist_done[3]),
    .bist_fail       (lane_bist_fail[27:21]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // ==========================================================================
  // Line ports
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_line
    always_ff @(posedge line_clk[l]) begin
      if (!rst_line_sync_n) begin
        line_word_q[l] <= '0;
      end else begin
        line_word_q[l] <= line_word[l];
      end
    end
  end

  assign line_data_0 = line_word_q[0];
  assign line_data_1 = line_word_q[1];
  assign line_data_2 = line_word_q[2];
  assign line_data_3 = line_word_q[3];

  // the top's own chains are stitched after placement
  assign scan_out[19:16] = '0;

endmodule
