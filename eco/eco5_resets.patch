--- a/rtl/top/axi_regs.sv
+++ b/rtl/top/axi_regs.sv
@@ -6,6 +6,8 @@
 (
   input  logic                            clk,
   input  logic                            rst_n,
+  input  logic                            rst_port_n,
+  input  logic                            host_live,
   input  logic                            scan_mode,
 
   // AXI4-Lite
@@ -46,7 +48,8 @@
   input  logic [LANES*SLOTS_PER_WORD-1:0] bist_fail_top,
   input  logic [LANES*7-1:0]              bist_fail_lane,
   input  logic [4:0]                      events,
-  input  logic                            status_ready
+  input  logic                            status_ready,
+  input  logic                            control_busy
 );
 
   // word addresses
@@ -95,13 +98,20 @@
   logic             start_error;
   logic [4:0]       irq_clear;
   logic             write_error;
+  logic             port_live;
 
   // A new address waits until the last response has been taken. The readies
-  // also wait for the synchronized reset, which releases two cycles after
-  // the pin.
-  assign awready  = rst_n && !aw_held_q && !b_valid_q;
-  assign wready   = rst_n && !w_held_q && !b_valid_q;
-  assign write_go = aw_held_q && w_held_q;
+  // also wait for both synchronized resets, which release two cycles after
+  // the pin, so that the ports and the registers agree on every handshake.
+  // Scan mode keeps the port live, as it holds the synchronizers out of
+  // reset.
+  assign port_live = rst_port_n || scan_mode;
+  assign awready   = rst_n && port_live && !aw_held_q && !b_valid_q;
+  assign wready    = rst_n && port_live && !w_held_q && !b_valid_q;
+
+  // A CONTROL write waits while lane control is still taking the last value,
+  // so that every value written reaches the host domain.
+  assign write_go = aw_held_q && w_held_q && !(aw_word_q == ADDRESS_CONTROL && control_busy);
 
   assign bist_running  = bist_request_q || bist_busy;
   assign merged_enable = w_strb_q[0] ? w_data_q[LANES-1:0] : lane_enable_q;
@@ -175,10 +185,11 @@
       // a new event wins over a clear in the same cycle
       irq_status_q <= (irq_status_q & ~irq_clear) | events;
 
-      // the request stays up until lane control reports the test busy
+      // The request stays up until lane control reports the test busy. A
+      // host reset drops it, since the test then ends with no result.
       if (write_go && aw_word_q == ADDRESS_BIST_CONTROL && w_strb_q[0] && w_data_q[0] && !start_error) begin
         bist_request_q <= 1'b1;
-      end else if (bist_busy) begin
+      end else if (bist_busy || !host_live) begin
         bist_request_q <= 1'b0;
       end
 
@@ -200,7 +211,7 @@
   logic        read_error;
   logic        bist_failed;
 
-  assign arready     = rst_n && !ar_held_q && !r_valid_q;
+  assign arready     = rst_n && port_live && !ar_held_q && !r_valid_q;
   assign bist_failed = (bist_fail_top != '0) || (bist_fail_lane != '0);
 
   always_comb begin
@@ -281,13 +292,9 @@
   // Outputs
   // ==========================================================================
 
-  // The handshake outputs drop as the synchronizer clears, without waiting
-  // for a clock edge, so that no transfer completes as the reset asserts.
-  // Scan mode keeps them live, as it holds the synchronizers out of reset.
-  logic port_live;
-
-  assign port_live   = rst_n || scan_mode;
-
+  // The handshake outputs drop as the port's synchronizer clears, without
+  // waiting for a clock edge, so that no transfer completes as the reset
+  // asserts.
   assign axi_awready = awready && port_live;
   assign axi_wready  = wready && port_live;
   assign axi_bvalid  = b_valid_q && port_live;
--- a/rtl/top/hase_gbx.sv
+++ b/rtl/top/hase_gbx.sv
@@ -80,6 +80,86 @@
     .rst_out_n (rst_axi_sync_n)
   );
 
+  // The register block's exchanges with the host domain restart as a whole.
+  // A pulse on either pin is caught by a synchronizer in each domain and
+  // retimed there by two more stages, so each half enters its reset on a
+  // clock edge of its own. A third synchronizer on clk_axi falls with the
+  // pins and rises after the register half has left its reset, and the
+  // host half's stages take it, so the host half stays in reset from the
+  // pin until after the register half has left it, and neither half meets
+  // transitions from before.
+  logic exchange_raw_n;
+  logic exchange_host_caught_n;
+  logic exchange_axi_caught_n;
+  logic exchange_axi_done_n;
+  logic host_axi_caught_n;
+  logic rst_exchange_axi_n;
+  logic rst_exchange_host_n;
+  logic rst_host_axi_n;
+  logic rst_axi_port_n;
+
+  assign exchange_raw_n = rst_host_n && rst_axi_n;
+
+  reset_sync u_reset_exchange_axi (
+    .clk       (clk_axi),
+    .rst_in_n  (exchange_raw_n),
+    .scan_mode (scan_mode),
+    .rst_out_n (exchange_axi_caught_n)
+  );
+
+  sync_bit u_sync_exchange_axi (
+    .clk   (clk_axi),
+    .rst_n (1'b1),
+    .d     (exchange_axi_caught_n),
+    .q     (rst_exchange_axi_n)
+  );
+
+  reset_sync u_reset_exchange_release (
+    .clk       (clk_axi),
+    .rst_in_n  (exchange_raw_n && rst_exchange_axi_n),
+    .scan_mode (scan_mode),
+    .rst_out_n (exchange_axi_done_n)
+  );
+
+  reset_sync u_reset_exchange_host (
+    .clk       (clk_host),
+    .rst_in_n  (exchange_raw_n),
+    .scan_mode (scan_mode),
+    .rst_out_n (exchange_host_caught_n)
+  );
+
+  sync_bit u_sync_exchange_host (
+    .clk   (clk_host),
+    .rst_n (1'b1),
+    .d     (exchange_host_caught_n && exchange_axi_done_n),
+    .q     (rst_exchange_host_n)
+  );
+
+  // host reset as the register block sees it
+  reset_sync u_reset_host_axi (
+    .clk       (clk_axi),
+    .rst_in_n  (rst_host_n),
+    .scan_mode (scan_mode),
+    .rst_out_n (host_axi_caught_n)
+  );
+
+  sync_bit u_sync_host_axi (
+    .clk   (clk_axi),
+    .rst_n (1'b1),
+    .d     (host_axi_caught_n),
+    .q     (rst_host_axi_n)
+  );
+
+  // The AXI handshake outputs fall with a synchronizer of their own, whose
+  // only loads are the five output gates and the readies, so that its
+  // clear reaches the ports within the interface's bound.
+  reset_sync u_reset_axi_port (
+    .clk       (clk_axi),
+    .rst_in_n  (rst_axi_n),
+    .scan_mode (scan_mode),
+    .rst_out_n (rst_axi_port_n)
+  );
+
   // ==========================================================================
   // Register block
   // ==========================================================================
@@ -100,10 +180,13 @@
   logic [LANES*7-1:0]              status_bist_fail_lane;
   logic [4:0]                      status_events;
   logic                            status_ready;
+  logic                            control_busy;
 
   axi_regs u_axi_regs (
     .clk            (clk_axi),
     .rst_n          (rst_axi_sync_n),
+    .rst_port_n     (rst_axi_port_n),
+    .host_live      (rst_host_axi_n),
     .scan_mode      (scan_mode),
     .axi_awvalid    (axi_awvalid),
     .axi_awready    (axi_awready),
@@ -138,7 +221,8 @@
     .bist_fail_top  (status_bist_fail_top),
     .bist_fail_lane (status_bist_fail_lane),
     .events         (status_events),
-    .status_ready   (status_ready)
+    .status_ready   (status_ready),
+    .control_busy   (control_busy)
   );
 
   // ==========================================================================
@@ -182,6 +266,9 @@
     .rst_line_n         (rst_line_sync_n),
     .clk_axi            (clk_axi),
     .rst_axi_n          (rst_axi_sync_n),
+    .rst_exchange_host_n (rst_exchange_host_n),
+    .rst_exchange_axi_n (rst_exchange_axi_n),
+    .rst_host_axi_n     (rst_host_axi_n),
     .scan_en            (scan_en),
     .axi_lane_enable    (lane_enable),
     .axi_bypass         (bypass),
@@ -199,6 +286,7 @@
     .axi_bist_fail_lane (status_bist_fail_lane),
     .axi_events         (status_events),
     .axi_status_ready   (status_ready),
+    .axi_control_busy   (control_busy),
     .lane_clk           (lane_clk),
     .align_run          (align_run),
     .align_clear        (align_clear),
@@ -466,9 +554,12 @@
   // Line ports
   // ==========================================================================
 
+  // A port register stays clear for as long as its partition's line reset
+  // is asserted, since that reset follows the synchronized one by two edges
+  // and the partition's last words would otherwise follow a short line reset.
   for (genvar l = 0; l < LANES; l++) begin : g_line
     always_ff @(posedge line_clk[l]) begin
-      if (!rst_line_sync_n) begin
+      if (!rst_line_sync_n || !part_rst_line_n[l]) begin
         line_word_q[l] <= '0;
       end else begin
         line_word_q[l] <= line_word[l];
--- a/rtl/top/lane_control.sv
+++ b/rtl/top/lane_control.sv
@@ -10,6 +10,9 @@
   input  logic                            rst_line_n,
   input  logic                            clk_axi,
   input  logic                            rst_axi_n,
+  input  logic                            rst_exchange_host_n,
+  input  logic                            rst_exchange_axi_n,
+  input  logic                            rst_host_axi_n,
   input  logic                            scan_en,
 
   // register block, clk_axi
@@ -29,6 +32,7 @@
   output logic [LANES*7-1:0]              axi_bist_fail_lane,
   output logic [4:0]                      axi_events,
   output logic                            axi_status_ready,
+  output logic                            axi_control_busy,
 
   // lane alignment and deskew, clk_host
   output logic [LANES-1:0]                lane_clk,
@@ -119,10 +123,17 @@
   // Control from the register block
   // ==========================================================================
 
-  // The shadow is reloaded only after the host has taken the previous value,
-  // so it is stable whenever the host samples it. The exchange runs all the
-  // time, which restores the host's copy after a host reset.
+  // Each new value is sent once, after its exchange reset and whenever the
+  // register changes, and the shadow is reloaded only after the host has
+  // taken the previous value, so it is stable whenever the host samples it.
+  // It keeps its value through the exchange reset for the same reason. The
+  // register block holds a CONTROL write while a value is on its way, so
+  // that no value is skipped. Both halves restart together after either
+  // reset, which also clears the host's copy at an AXI reset.
+  logic [CONTROL_BITS-1:0] control_value;
   logic [CONTROL_BITS-1:0] control_shadow_q;
+  logic                    control_sent_q;
+  logic                    control_send;
   logic                    control_request_q;
   logic                    control_ack_axi;
   logic                    control_ack_q;
@@ -131,25 +142,37 @@
   logic                    control_none_q;
   logic                    control_bypass_q;
 
+  assign control_value = {axi_bypass, axi_lane_enable};
+  assign control_send  = (control_request_q == control_ack_axi) &&
+                         (!control_sent_q || control_shadow_q != control_value);
+
   always_ff @(posedge clk_axi) begin
-    if (!rst_axi_n) begin
-      control_shadow_q  <= '0;
+    if (!rst_exchange_axi_n) begin
+      control_sent_q    <= 1'b0;
       control_request_q <= 1'b0;
-    end else if (control_request_q == control_ack_axi) begin
-      control_shadow_q  <= {axi_bypass, axi_lane_enable};
+    end else if (control_send) begin
+      control_sent_q    <= 1'b1;
       control_request_q <= ~control_request_q;
     end
   end
 
+  always_ff @(posedge clk_axi) begin
+    if (rst_exchange_axi_n && control_send) begin
+      control_shadow_q <= control_value;
+    end
+  end
+
+  assign axi_control_busy = rst_exchange_axi_n && (control_send || control_request_q != control_ack_axi);
+
   sync_bit u_sync_control_request (
     .clk   (clk_host),
-    .rst_n (rst_host_n),
+    .rst_n (rst_exchange_host_n),
     .d     (control_request_q),
     .q     (control_request_host)
   );
 
   always_ff @(posedge clk_host) begin
-    if (!rst_host_n) begin
+    if (!rst_exchange_host_n) begin
       control_ack_q    <= 1'b0;
       control_enable_q <= '0;
       control_bypass_q <= 1'b0;
@@ -171,7 +194,7 @@
 
   sync_bit u_sync_control_ack (
     .clk   (clk_axi),
-    .rst_n (rst_axi_n),
+    .rst_n (rst_exchange_axi_n),
     .d     (control_ack_q),
     .q     (control_ack_axi)
   );
@@ -181,9 +204,11 @@
   logic bist_request_seen_q;
   logic bist_pending_q;
 
+  // The request is taken afresh after either reset, once the register block
+  // has dropped any request that the reset ended.
   sync_bit u_sync_bist_request (
     .clk   (clk_host),
-    .rst_n (rst_host_n),
+    .rst_n (rst_host_n && rst_exchange_host_n),
     .d     (axi_bist_request),
     .q     (bist_request_host)
   );
@@ -477,12 +502,18 @@
 
   // BIST is taken only with every lane disabled
   always_ff @(posedge clk_host) begin
-    if (!rst_host_n) begin
+    if (!rst_host_n || !rst_exchange_host_n) begin
       bist_request_seen_q <= 1'b0;
-      bist_pending_q      <= 1'b0;
     end else begin
       bist_request_seen_q <= bist_request_host;
-      if (bist_request_host && !bist_request_seen_q) begin
+    end
+  end
+
+  always_ff @(posedge clk_host) begin
+    if (!rst_host_n) begin
+      bist_pending_q <= 1'b0;
+    end else begin
+      if (rst_exchange_host_n && bist_request_host && !bist_request_seen_q) begin
         bist_pending_q <= 1'b1;
       end else if (state_q[6]) begin
         bist_pending_q <= 1'b0;
@@ -552,19 +583,23 @@
   // ==========================================================================
 
   // The snapshot is held from its request until the register block has
-  // acknowledged it. Events that come up meanwhile wait in pending_events_q.
+  // acknowledged it, and through the exchange reset, which may meet the
+  // register block taking it. Events that come up meanwhile wait in
+  // pending_events_q, and those of a snapshot that the exchange reset drops
+  // go back there.
   logic [SNAP_BITS-1:0] snapshot_q;
   logic [SNAP_BITS-1:0] snapshot_fields;
   logic [4:0]           pending_events_q;
+  logic [4:0]           sent_events_q;
+  logic                 status_load;
   logic                 status_request_q;
   logic                 status_ack_host;
   logic                 status_ack_q;
   logic                 status_request_axi;
+  logic                 status_take;
   logic [SNAP_BITS-1:0] status_q;
   logic [4:0]           axi_events_q;
   logic                 status_ready_q;
-  logic                 host_in_reset_q;
-  logic                 host_in_reset_axi;
 
   always_comb begin
     snapshot_fields = '0;
@@ -582,15 +617,32 @@
     snapshot_fields[SNAP_EVENTS +: 5]                             = pending_events_q | new_events;
   end
 
+  assign status_load = (status_request_q == status_ack_host);
+
+  always_ff @(posedge clk_host) begin
+    if (!rst_exchange_host_n) begin
+      status_request_q <= 1'b0;
+    end else if (status_load) begin
+      status_request_q <= ~status_request_q;
+    end
+  end
+
+  always_ff @(posedge clk_host) begin
+    if (rst_exchange_host_n && status_load) begin
+      snapshot_q <= snapshot_fields;
+    end
+  end
+
   always_ff @(posedge clk_host) begin
     if (!rst_host_n) begin
-      snapshot_q       <= '0;
       pending_events_q <= '0;
-      status_request_q <= 1'b0;
-    end else if (status_request_q == status_ack_host) begin
-      snapshot_q       <= snapshot_fields;
+      sent_events_q    <= '0;
+    end else if (!rst_exchange_host_n) begin
+      pending_events_q <= pending_events_q | sent_events_q | new_events;
+      sent_events_q    <= '0;
+    end else if (status_load) begin
       pending_events_q <= '0;
-      status_request_q <= ~status_request_q;
+      sent_events_q    <= pending_events_q | new_events;
     end else begin
       pending_events_q <= pending_events_q | new_events;
     end
@@ -598,44 +650,34 @@
 
   sync_bit u_sync_status_request (
     .clk   (clk_axi),
-    .rst_n (rst_axi_n),
+    .rst_n (rst_exchange_axi_n),
     .d     (status_request_q),
     .q     (status_request_axi)
   );
 
-  // host reset seen from the register block
-  always_ff @(posedge clk_host) begin
-    if (!rst_host_n) begin
-      host_in_reset_q <= 1'b1;
-    end else begin
-      host_in_reset_q <= 1'b0;
+  assign status_take = rst_exchange_axi_n && (status_request_axi != status_ack_q);
+
+  always_ff @(posedge clk_axi) begin
+    if (!rst_exchange_axi_n) begin
+      status_ack_q <= 1'b0;
+    end else if (status_take) begin
+      status_ack_q <= status_request_axi;
     end
   end
 
-  sync_bit u_sync_host_in_reset (
-    .clk   (clk_axi),
-    .rst_n (rst_axi_n),
-    .d     (host_in_reset_q),
-    .q     (host_in_reset_axi)
-  );
-
-  // While the host domain is in reset the status reads zero and the
-  // handshake keeps following the request, so the first snapshot after the
-  // reset is taken. After an AXI reset the block cannot tell whether BIST
+  // From the host reset's assertion until the first snapshot after it, the
+  // status reads zero. After an AXI reset the block cannot tell whether BIST
   // runs until a snapshot arrives, and a host in reset runs none.
   always_ff @(posedge clk_axi) begin
     if (!rst_axi_n) begin
-      status_ack_q   <= 1'b0;
       status_q       <= '0;
       axi_events_q   <= '0;
       status_ready_q <= 1'b0;
-    end else if (host_in_reset_axi) begin
-      status_ack_q   <= status_request_axi;
+    end else if (!rst_host_axi_n) begin
       status_q       <= '0;
       axi_events_q   <= '0;
       status_ready_q <= 1'b1;
-    end else if (status_request_axi != status_ack_q) begin
-      status_ack_q   <= status_request_axi;
+    end else if (status_take) begin
       status_q       <= snapshot_q;
       axi_events_q   <= snapshot_q[SNAP_EVENTS +: 5];
       status_ready_q <= 1'b1;
@@ -646,7 +688,7 @@
 
   sync_bit u_sync_status_ack (
     .clk   (clk_host),
-    .rst_n (rst_host_n),
+    .rst_n (rst_exchange_host_n),
     .d     (status_ack_q),
     .q     (status_ack_host)
   );
