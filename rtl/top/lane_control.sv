// ============================================================================
// lane_control.sv : port bring-up, restart and clock-domain crossings
// ============================================================================
module lane_control
  import hase_pkg::*;
(
  input  logic                            clk_host,
  input  logic                            rst_host_n,
  input  logic                            clk_line,
  input  logic                            rst_line_n,
  input  logic                            clk_axi,
  input  logic                            rst_axi_n,
  input  logic                            scan_en,

  // register block, clk_axi
  input  logic [LANES-1:0]                axi_lane_enable,
  input  logic                            axi_bypass,
  input  logic                            axi_bist_request,
  output logic [LANES-1:0]                axi_locked,
  output logic                            axi_deskewed,
  output logic                            axi_running,
  output logic                            axi_port_down,
  output logic                            axi_bist_busy,
  output logic                            axi_bist_done,
  output logic [LANES-1:0][6:0]           axi_delay,
  output logic [2*LANES-1:0]              axi_lane_errors,
  output logic [15:0]                     axi_restart_count,
  output logic [LANES*SLOTS_PER_WORD-1:0] axi_bist_fail_top,
  output logic [LANES*7-1:0]              axi_bist_fail_lane,
  output logic [4:0]                      axi_events,
  output logic                            axi_status_ready,

  // lane alignment and deskew, clk_host
  output logic [LANES-1:0]                lane_clk,
  output logic [LANES-1:0]                align_run,
  output logic [LANES-1:0]                align_clear,
  input  logic [LANES-1:0]                lane_locked,
  output logic                            deskew_run,
  output logic [LANES-1:0]                deskew_mask,
  input  logic                            deskewed,
  input  logic                            released,
  input  logic                            skew_error,
  input  logic [LANES-1:0][6:0]           delay,

  // memory BIST, clk_host
  output logic                            bist_go,
  input  logic                            bist_finished,
  input  logic                            bist_done,
  input  logic [LANES*SLOTS_PER_WORD-1:0] bist_fail_top,
  input  logic [LANES*7-1:0]              bist_fail_lane,

  // partitions, clk_host
  output logic [LANES-1:0]                part_rst_host_n,
  output logic [LANES-1:0]                ctl_host_clk_en,
  output logic [LANES-1:0]                ctl_host_bypass,
  output logic [LANES-1:0]                ctl_host_flush,
  input  logic [LANES-1:0]                ctl_host_filled,
  input  logic [LANES-1:0][1:0]           ctl_host_errors,

  // partitions and line registers, clk_line
  output logic [LANES-1:0]                line_clk,
  output logic [LANES-1:0]                part_rst_line_n,
  output logic [LANES-1:0]                ctl_line_clk_en,
  output logic [LANES-1:0]                ctl_line_bypass,
  output logic [LANES-1:0]                ctl_line_flush,

  // pad scheduler, clk_line
  output logic                            sched_run,
  output logic                            sched_bypass,
  output logic [LANES-1:0]                sched_mask
);

  // twice the partition minimum, for the partition's own control input register
  localparam int HOLD_CYCLES    = 2 * LANE_RESET_CYCLES;
  localparam int START_DELAY    = 4;
  localparam int CONTROL_BITS   = LANES + 1;

  // status snapshot fields, low to high
  localparam int SNAP_LOCKED    = 0;
  localparam int SNAP_DESKEWED  = SNAP_LOCKED + LANES;
  localparam int SNAP_RUNNING   = SNAP_DESKEWED + 1;
  localparam int SNAP_DOWN      = SNAP_RUNNING + 1;
  localparam int SNAP_BUSY      = SNAP_DOWN + 1;
  localparam int SNAP_DONE      = SNAP_BUSY + 1;
  localparam int SNAP_DELAY     = SNAP_DONE + 1;
  localparam int SNAP_ERRORS    = SNAP_DELAY + 7 * LANES;
  localparam int SNAP_RESTARTS  = SNAP_ERRORS + 2 * LANES;
  localparam int SNAP_FAIL_TOP  = SNAP_RESTARTS + 16;
  localparam int SNAP_FAIL_LANE = SNAP_FAIL_TOP + LANES * SLOTS_PER_WORD;
  localparam int SNAP_EVENTS    = SNAP_FAIL_LANE + 7 * LANES;
  localparam int SNAP_BITS      = SNAP_EVENTS + 5;

  // event bits, as in IRQ_STATUS
  localparam int EVENT_LOCK_LOST    = 0;
  localparam int EVENT_SKEW_ERROR   = 1;
  localparam int EVENT_BUFFER_ERROR = 2;
  localparam int EVENT_BIST_DONE    = 3;
  localparam int EVENT_PORT_UP      = 4;

  // one-hot, so that each state is read from one register
  typedef enum logic [6:0] {
    DOWN   = 7'b000_0001,
    WAKE   = 7'b000_0010,
    LOCK   = 7'b000_0100,
    DESKEW = 7'b000_1000,
    FILL   = 7'b001_0000,
    RUN    = 7'b010_0000,
    BIST   = 7'b100_0000
  } port_state_t;

  typedef enum logic [1:0] {
    LINE_DRAIN,
    LINE_IDLE,
    LINE_OPEN,
    LINE_AWAKE
  } line_state_t;

  // ==========================================================================
  // Control from the register block
  // ==========================================================================

  // The shadow is reloaded only after the host has taken the previous value,
  // so it is stable whenever the host samples it. The exchange runs all the
  // time, which restores the host's copy after a host reset.
  logic [CONTROL_BITS-1:0] control_shadow_q;
  logic                    control_request_q;
  logic                    control_ack_axi;
  logic                    control_ack_q;
  logic                    control_request_host;
  logic [LANES-1:0]        control_enable_q;
  logic                    control_none_q;
  logic                    control_bypass_q;

  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      control_shadow_q  <= '0;
      control_request_q <= 1'b0;
    end else if (control_request_q == control_ack_axi) begin
      control_shadow_q  <= {axi_bypass, axi_lane_enable};
      control_request_q <= ~control_request_q;
    end
  end

  sync_bit u_sync_control_request (
    .clk   (clk_host),
    .rst_n (rst_host_n),
    .d     (control_request_q),
    .q     (control_request_host)
  );

  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      control_ack_q    <= 1'b0;
      control_enable_q <= '0;
      control_bypass_q <= 1'b0;
    end else if (control_request_host != control_ack_q) begin
      control_ack_q    <= control_request_host;
      control_enable_q <= control_shadow_q[LANES-1:0];
      control_bypass_q <= control_shadow_q[LANES];
    end
  end

  // every lane disabled, a cycle behind the enables
  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      control_none_q <= 1'b1;
    end else begin
      control_none_q <= (control_enable_q == '0);
    end
  end

  sync_bit u_sync_control_ack (
    .clk   (clk_axi),
    .rst_n (rst_axi_n),
    .d     (control_ack_q),
    .q     (control_ack_axi)
  );

  // BIST request
  logic bist_request_host;
  logic bist_request_seen_q;
  logic bist_pending_q;

  sync_bit u_sync_bist_request (
    .clk   (clk_host),
    .rst_n (rst_host_n),
    .d     (axi_bist_request),
    .q     (bist_request_host)
  );

  // ==========================================================================
  // Crossings with the line half
  // ==========================================================================

  logic wake_request_q;
  logic run_request_q;
  logic line_alive_q;
  logic wake_ack_q;
  logic run_ack_q;
  logic line_alive_host;
  logic wake_ack_host;
  logic run_ack_host;
  logic wake_request_line;
  logic run_request_line;

  sync_bit u_sync_line_alive (
    .clk   (clk_host),
    .rst_n (rst_host_n),
    .d     (line_alive_q),
    .q     (line_alive_host)
  );

  sync_bit u_sync_wake_ack (
    .clk   (clk_host),
    .rst_n (rst_host_n),
    .d     (wake_ack_q),
    .q     (wake_ack_host)
  );

  sync_bit u_sync_run_ack (
    .clk   (clk_host),
    .rst_n (rst_host_n),
    .d     (run_ack_q),
    .q     (run_ack_host)
  );

  sync_bit u_sync_wake_request (
    .clk   (clk_line),
    .rst_n (rst_line_n),
    .d     (wake_request_q),
    .q     (wake_request_line)
  );

  sync_bit u_sync_run_request (
    .clk   (clk_line),
    .rst_n (rst_line_n),
    .d     (run_request_q),
    .q     (run_request_line)
  );

  // ==========================================================================
  // Host half
  // ==========================================================================

  port_state_t              state_q;
  logic [3:0]               hold_q;
  logic                     hold_done;
  logic [LANES-1:0]         active_mask_q;
  logic                     active_bypass_q;
  logic [LANES-1:0]         lane_open_q;
  logic [LANES-1:0]         host_clk_en_q;
  logic [LANES-1:0]         host_reset_n_q;
  logic [LANES-1:0]         host_flush_q;
  logic [LANES-1:0]         host_bypass_q;
  logic [LANES-1:0]         align_run_q;
  logic [LANES-1:0]         align_clear_q;
  logic                     deskew_run_q;
  logic                     bist_go_q;
  logic [LANES-1:0]         locked_q;
  logic [LANES-1:0]         filled_q;
  logic [LANES-1:0][1:0]    errors_q;
  logic [LANES-1:0]         overflow;
  logic [LANES-1:0]         underflow;
  logic [2*LANES-1:0]       lane_errors_q;
  logic [15:0]              restart_count_q;
  logic [15:0]              restart_next_q;
  logic                     restart_full_q;
  logic                     skew_error_q;
  logic                     control_changed_q;
  logic                     lock_lost_q;
  logic                     buffer_error_q;
  logic                     restart_q;
  logic                     restart_due_q;
  logic [LANES-1:0]         gate_target_q;
  logic                     go_down;
  logic                     go_wake;
  logic                     go_bist;
  logic                     go_lock;
  logic                     go_deskew;
  logic                     go_fill;
  logic                     go_run;
  logic                     wake_ready;
  logic                     woken;
  logic                     port_up;
  logic                     lock_lost_due_q;
  logic                     buffer_error_due_q;
  logic                     control_changed;
  logic                     lock_lost;
  logic                     buffer_error;
  logic                     all_locked;
  logic                     all_filled;
  logic                     line_ready;
  logic                     restart;
  logic [4:0]               new_events;

  // partition status in
  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      locked_q <= '0;
      filled_q <= '0;
      errors_q <= '0;
    end else begin
      locked_q <= lane_locked;
      filled_q <= ctl_host_filled;
      errors_q <= ctl_host_errors;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      overflow[l]  = errors_q[l][0] && active_mask_q[l];
      underflow[l] = errors_q[l][1] && active_mask_q[l];
    end
  end

  // Restart causes are registered, so the state machine reacts a cycle or
  // two later. The change of control is not looked at in the first cycle
  // after a new mask has been taken, while its compare still shows the old
  // one. A registered restart acts only in the states that it was found in,
  // since a restart itself leaves them.
  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      control_changed_q  <= 1'b0;
      lock_lost_q        <= 1'b0;
      buffer_error_q     <= 1'b0;
      restart_due_q      <= 1'b0;
      lock_lost_due_q    <= 1'b0;
      buffer_error_due_q <= 1'b0;
    end else begin
      control_changed_q  <= (control_enable_q != active_mask_q) || (control_bypass_q != active_bypass_q);
      lock_lost_q        <= (active_mask_q & ~locked_q) != '0;
      buffer_error_q     <= (overflow | underflow) != '0;
      restart_due_q      <= port_up && (control_changed || !line_alive_host || lock_lost || buffer_error);
      lock_lost_due_q    <= lock_lost;
      buffer_error_due_q <= buffer_error;
    end
  end

  assign hold_done       = (hold_q == 4'(HOLD_CYCLES));
  assign control_changed = control_changed_q && (hold_q != '0);
  assign all_locked      = &(locked_q | ~active_mask_q);
  assign all_filled      = &(filled_q | ~active_mask_q);
  assign lock_lost       = (state_q[3] || state_q[4] || state_q[5]) && lock_lost_q;
  assign buffer_error    = (state_q[4] || state_q[5]) && buffer_error_q;
  assign line_ready      = line_alive_host && !wake_ack_host;
  assign port_up         = (state_q[2] || state_q[3] || state_q[4] || state_q[5]) && !control_none_q;

  // a port that had passed WAKE goes back to it
  assign restart = restart_due_q && port_up;

  // port state, one register a state
  assign go_down    = (control_none_q && !state_q[0] && !state_q[6]) ||
                      (state_q[6] && (bist_finished || !line_alive_host));
  assign go_wake    = (state_q[0] && !control_none_q) || restart || (state_q[1] && control_changed);
  assign go_bist    = state_q[0] && control_none_q && bist_pending_q && line_alive_host && hold_done;
  assign wake_ready = !wake_request_q && hold_done && line_ready;
  assign woken      = wake_request_q && wake_ack_host;
  assign go_lock    = state_q[1] && woken;
  assign go_deskew  = state_q[2] && all_locked;
  assign go_fill    = state_q[3] && released;
  assign go_run     = state_q[4] && run_request_q && run_ack_host;

  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      state_q <= DOWN;
    end else if (go_down) begin
      state_q <= DOWN;
    end else if (go_wake) begin
      state_q <= WAKE;
    end else begin
      state_q[0] <= state_q[0] && !go_bist;
      state_q[1] <= state_q[1] && !go_lock;
      state_q[2] <= go_lock || (state_q[2] && !go_deskew);
      state_q[3] <= go_deskew || (state_q[3] && !go_fill);
      state_q[4] <= go_fill || (state_q[4] && !go_run);
      state_q[5] <= go_run || state_q[5];
      state_q[6] <= go_bist || state_q[6];
    end
  end

  // bring-up controls
  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      hold_q          <= '0;
      active_mask_q   <= '0;
      active_bypass_q <= 1'b0;
      gate_target_q   <= '0;
      host_reset_n_q  <= '0;
      host_flush_q    <= '1;
      host_bypass_q   <= '0;
      align_run_q     <= '0;
      deskew_run_q    <= 1'b0;
      wake_request_q  <= 1'b0;
      run_request_q   <= 1'b0;
      bist_go_q       <= 1'b0;
    end else if (go_down || go_wake) begin
      // take the port down or restart it, draining through open gates
      hold_q         <= '0;
      gate_target_q  <= go_down ? '0 : control_enable_q;
      host_reset_n_q <= '0;
      host_flush_q   <= '1;
      align_run_q    <= '0;
      deskew_run_q   <= 1'b0;
      wake_request_q <= 1'b0;
      run_request_q  <= 1'b0;
      bist_go_q      <= 1'b0;
      if (!go_down) begin
        active_mask_q   <= control_enable_q;
        active_bypass_q <= control_bypass_q;
      end
    end else begin
      if (!hold_done) begin
        hold_q <= hold_q + 4'd1;
      end

      // Lanes outside the port leave reset once drained, so that their own
      // root gates, which stay open in reset, can close.
      if (hold_done) begin
        host_reset_n_q <= host_reset_n_q | ~gate_target_q;
      end

      if (go_bist) begin
        hold_q        <= '0;
        active_mask_q <= '1;
        gate_target_q <= '1;
      end

      // WAKE and BIST: partitions leave reset once the line half is ready
      if ((state_q[1] || state_q[6]) && wake_ready) begin
        wake_request_q <= 1'b1;
        host_reset_n_q <= active_mask_q | ~gate_target_q;
        host_bypass_q  <= {LANES{active_bypass_q}};
      end
      if (state_q[6] && woken) begin
        bist_go_q <= 1'b1;
      end

      if (go_lock) begin
        align_run_q <= active_mask_q;
      end
      if (go_deskew) begin
        deskew_run_q <= 1'b1;
        host_flush_q <= ~active_mask_q;
      end
      if (state_q[4] && all_filled) begin
        run_request_q <= 1'b1;
      end
    end
  end

  // A lane leaving the port forgets its bit offset while its gate drains
  // open; lanes that stay keep theirs over a restart.
  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      align_clear_q <= '1;
    end else if (go_down) begin
      align_clear_q <= '1;
    end else if (go_wake) begin
      align_clear_q <= ~control_enable_q;
    end
  end

  // While the hold runs after a change, every lane that was open or is
  // wanted stays open, so that lanes leaving the port drain in reset.
  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      lane_open_q   <= '1;
      host_clk_en_q <= '1;
    end else if (hold_done) begin
      lane_open_q   <= gate_target_q;
      host_clk_en_q <= gate_target_q;
    end else begin
      lane_open_q   <= lane_open_q | gate_target_q;
      host_clk_en_q <= host_clk_en_q | gate_target_q;
    end
  end

  // BIST is taken only with every lane disabled
  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      bist_request_seen_q <= 1'b0;
      bist_pending_q      <= 1'b0;
    end else begin
      bist_request_seen_q <= bist_request_host;
      if (bist_request_host && !bist_request_seen_q) begin
        bist_pending_q <= 1'b1;
      end else if (state_q[6]) begin
        bist_pending_q <= 1'b0;
      end
    end
  end

  // restart record and events
  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      restart_count_q <= '0;
      restart_next_q  <= 16'd1;
      restart_full_q  <= 1'b0;
      lane_errors_q   <= '0;
      skew_error_q    <= 1'b0;
      restart_q       <= 1'b0;
    end else begin
      skew_error_q <= skew_error;
      restart_q    <= restart;

      // Restarts are at least a hold period apart, so the next count and the
      // saturation are prepared a cycle ahead of their use.
      restart_next_q <= restart_count_q + 16'd1;
      restart_full_q <= (restart_count_q == 16'hFFFF);

      // the flags are still up one cycle after the restart, ahead of the flush
      if (restart_q) begin
        lane_errors_q <= {underflow, overflow};
        if (!restart_full_q) begin
          restart_count_q <= restart_next_q;
        end
      end
    end
  end

  always_comb begin
    new_events                     = '0;
    new_events[EVENT_LOCK_LOST]    = restart && lock_lost_due_q;
    new_events[EVENT_SKEW_ERROR]   = skew_error && !skew_error_q;
    new_events[EVENT_BUFFER_ERROR] = restart && buffer_error_due_q;
    new_events[EVENT_BIST_DONE]    = bist_finished;
    new_events[EVENT_PORT_UP]      = go_run && !go_down && !go_wake;
  end

  // gates of lane alignment and deskew, open while the domain is in reset
  for (genvar l = 0; l < LANES; l++) begin : g_host_gate
    clock_gate u_gate (
      .clk         (clk_host),
      .enable      (lane_open_q[l] || !rst_host_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[l])
    );
  end

  assign align_run       = align_run_q;
  assign align_clear     = align_clear_q;
  assign deskew_run      = deskew_run_q;
  assign deskew_mask     = active_mask_q;
  assign bist_go         = bist_go_q;
  assign part_rst_host_n = host_reset_n_q;
  assign ctl_host_clk_en = host_clk_en_q;
  assign ctl_host_flush  = host_flush_q;
  assign ctl_host_bypass = host_bypass_q;

  // ==========================================================================
  // Status toward the register block
  // ==========================================================================

  // The snapshot is held from its request until the register block has
  // acknowledged it. Events that come up meanwhile wait in pending_events_q.
  logic [SNAP_BITS-1:0] snapshot_q;
  logic [SNAP_BITS-1:0] snapshot_fields;
  logic [4:0]           pending_events_q;
  logic                 status_request_q;
  logic                 status_ack_host;
  logic                 status_ack_q;
  logic                 status_request_axi;
  logic [SNAP_BITS-1:0] status_q;
  logic [4:0]           axi_events_q;
  logic                 status_ready_q;
  logic                 host_in_reset_q;
  logic                 host_in_reset_axi;

  always_comb begin
    snapshot_fields = '0;
    snapshot_fields[SNAP_LOCKED +: LANES]                         = locked_q;
    snapshot_fields[SNAP_DESKEWED]                                = deskewed;
    snapshot_fields[SNAP_RUNNING]                                 = state_q[5];
    snapshot_fields[SNAP_DOWN]                                    = state_q[0];
    snapshot_fields[SNAP_BUSY]                                    = bist_pending_q || state_q[6];
    snapshot_fields[SNAP_DONE]                                    = bist_done;
    snapshot_fields[SNAP_DELAY +: 7*LANES]                        = delay;
    snapshot_fields[SNAP_ERRORS +: 2*LANES]                       = lane_errors_q;
    snapshot_fields[SNAP_RESTARTS +: 16]                          = restart_count_q;
    snapshot_fields[SNAP_FAIL_TOP +: LANES*SLOTS_PER_WORD]        = bist_fail_top;
    snapshot_fields[SNAP_FAIL_LANE +: 7*LANES]                    = bist_fail_lane;
    snapshot_fields[SNAP_EVENTS +: 5]                             = pending_events_q | new_events;
  end

  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      snapshot_q       <= '0;
      pending_events_q <= '0;
      status_request_q <= 1'b0;
    end else if (status_request_q == status_ack_host) begin
      snapshot_q       <= snapshot_fields;
      pending_events_q <= '0;
      status_request_q <= ~status_request_q;
    end else begin
      pending_events_q <= pending_events_q | new_events;
    end
  end

  sync_bit u_sync_status_request (
    .clk   (clk_axi),
    .rst_n (rst_axi_n),
    .d     (status_request_q),
    .q     (status_request_axi)
  );

  // host reset seen from the register block
  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      host_in_reset_q <= 1'b1;
    end else begin
      host_in_reset_q <= 1'b0;
    end
  end

  sync_bit u_sync_host_in_reset (
    .clk   (clk_axi),
    .rst_n (rst_axi_n),
    .d     (host_in_reset_q),
    .q     (host_in_reset_axi)
  );

  // While the host domain is in reset the status reads zero and the
  // handshake keeps following the request, so the first snapshot after the
  // reset is taken. After an AXI reset the block cannot tell whether BIST
  // runs until a snapshot arrives, and a host in reset runs none.
  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      status_ack_q   <= 1'b0;
      status_q       <= '0;
      axi_events_q   <= '0;
      status_ready_q <= 1'b0;
    end else if (host_in_reset_axi) begin
      status_ack_q   <= status_request_axi;
      status_q       <= '0;
      axi_events_q   <= '0;
      status_ready_q <= 1'b1;
    end else if (status_request_axi != status_ack_q) begin
      status_ack_q   <= status_request_axi;
      status_q       <= snapshot_q;
      axi_events_q   <= snapshot_q[SNAP_EVENTS +: 5];
      status_ready_q <= 1'b1;
    end else begin
      axi_events_q <= '0;
    end
  end

  sync_bit u_sync_status_ack (
    .clk   (clk_host),
    .rst_n (rst_host_n),
    .d     (status_ack_q),
    .q     (status_ack_host)
  );

  assign axi_locked         = status_q[SNAP_LOCKED +: LANES];
  assign axi_deskewed       = status_q[SNAP_DESKEWED];
  assign axi_running        = status_q[SNAP_RUNNING];
  assign axi_port_down      = status_q[SNAP_DOWN];
  assign axi_bist_busy      = status_q[SNAP_BUSY];
  assign axi_bist_done      = status_q[SNAP_DONE];
  assign axi_delay          = status_q[SNAP_DELAY +: 7*LANES];
  assign axi_lane_errors    = status_q[SNAP_ERRORS +: 2*LANES];
  assign axi_restart_count  = status_q[SNAP_RESTARTS +: 16];
  assign axi_bist_fail_top  = status_q[SNAP_FAIL_TOP +: LANES*SLOTS_PER_WORD];
  assign axi_bist_fail_lane = status_q[SNAP_FAIL_LANE +: 7*LANES];
  assign axi_events         = axi_events_q;
  assign axi_status_ready   = status_ready_q;

  // ==========================================================================
  // Line half
  // ==========================================================================

  line_state_t      line_state_q;
  logic [3:0]       line_hold_q;
  logic             line_hold_done;
  logic [2:0]       start_delay_q;
  logic [LANES-1:0] line_mask_q;
  logic             line_bypass_q;
  logic [LANES-1:0] line_open_q;
  logic [LANES-1:0] line_clk_en_q;
  logic [LANES-1:0] line_reset_n_q;
  logic [LANES-1:0] line_flush_q;
  logic [LANES-1:0] line_bypass_lanes_q;
  logic             sched_run_q;

  assign line_hold_done = (line_hold_q == 4'(HOLD_CYCLES));

  always_ff @(posedge clk_line) begin
    if (!rst_line_n) begin
      line_state_q        <= LINE_DRAIN;
      line_hold_q         <= '0;
      start_delay_q       <= '0;
      line_mask_q         <= '0;
      line_bypass_q       <= 1'b0;
      line_open_q         <= '1;
      line_clk_en_q       <= '1;
      line_reset_n_q      <= '0;
      line_flush_q        <= '1;
      line_bypass_lanes_q <= '0;
      sched_run_q         <= 1'b0;
      wake_ack_q          <= 1'b0;
      run_ack_q           <= 1'b0;
      line_alive_q        <= 1'b0;
    end else begin
      line_alive_q <= 1'b1;
      if (!line_hold_done) begin
        line_hold_q <= line_hold_q + 4'd1;
      end

      case (line_state_q)
        LINE_DRAIN: begin
          if (line_hold_done) begin
            line_state_q   <= LINE_IDLE;
            line_open_q    <= '0;
            line_clk_en_q  <= '0;
            line_reset_n_q <= '1;
            wake_ack_q     <= 1'b0;
          end
        end

        LINE_IDLE: begin
          // mask and bypass are held by the host while it requests
          if (wake_request_line) begin
            line_state_q        <= LINE_OPEN;
            line_hold_q         <= '0;
            line_mask_q         <= active_mask_q;
            line_bypass_q       <= active_bypass_q;
            line_open_q         <= active_mask_q;
            line_clk_en_q       <= active_mask_q;
            line_reset_n_q      <= ~active_mask_q;
            line_bypass_lanes_q <= {LANES{active_bypass_q}};
          end
        end

        LINE_OPEN: begin
          if (!wake_request_line) begin
            line_state_q <= LINE_DRAIN;
            line_hold_q  <= '0;
          end else if (line_hold_done) begin
            line_state_q   <= LINE_AWAKE;
            line_reset_n_q <= '1;
            wake_ack_q     <= 1'b1;
          end
        end

        LINE_AWAKE: begin
          if (!wake_request_line) begin
            line_state_q   <= LINE_DRAIN;
            line_hold_q    <= '0;
            line_reset_n_q <= '0;
            line_flush_q   <= '1;
            sched_run_q    <= 1'b0;
            run_ack_q      <= 1'b0;
            start_delay_q  <= '0;
          end else if (!run_request_line) begin
            line_flush_q  <= '1;
            sched_run_q   <= 1'b0;
            run_ack_q     <= 1'b0;
            start_delay_q <= '0;
          end else begin
            // buffers leave flush a few cycles ahead of the first read
            line_flush_q <= ~line_mask_q;
            if (start_delay_q != 3'(START_DELAY)) begin
              start_delay_q <= start_delay_q + 3'd1;
            end else begin
              sched_run_q <= 1'b1;
              run_ack_q   <= 1'b1;
            end
          end
        end

        default: begin
          line_state_q <= LINE_DRAIN;
          line_hold_q  <= '0;
        end
      endcase
    end
  end

  // gates of the line output registers, open while the domain is in reset
  for (genvar l = 0; l < LANES; l++) begin : g_line_gate
    clock_gate u_gate (
      .clk         (clk_line),
      .enable      (line_open_q[l] || !rst_line_n),
      .test_enable (scan_en),
      .gated_clk   (line_clk[l])
    );
  end

  assign part_rst_line_n = line_reset_n_q;
  assign ctl_line_clk_en = line_clk_en_q;
  assign ctl_line_flush  = line_flush_q;
  assign ctl_line_bypass = line_bypass_lanes_q;
  assign sched_run       = sched_run_q;
  assign sched_bypass    = line_bypass_q;
  assign sched_mask      = line_mask_q;

endmodule
