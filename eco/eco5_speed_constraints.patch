--- a/constraints/speed/hase_gbx_func.sdc
+++ b/constraints/speed/hase_gbx_func.sdc
@@ -179,6 +179,20 @@
 # AXI reset pin, no hold check without a clock
 set_false_path -hold -from [get_ports rst_axi_n]
 
+# The exchanges between the register block and the host domain catch
+# either pin in each domain, the register block catches the host pin, and
+# the AXI handshake outputs have a synchronizer of their own.
+set exchange_reset_sync [get_cells {u_reset_exchange_host.stage*_q* u_reset_exchange_axi.stage*_q* u_reset_exchange_release.stage*_q*}]
+set host_axi_reset_sync [get_cells u_reset_host_axi.stage*_q*]
+set axi_port_reset_sync [get_cells u_reset_axi_port.stage*_q*]
+
+# either pin, asynchronous into the exchange reset synchronizers
+set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_host_n rst_axi_n}] -to $exchange_reset_sync
+# host reset pin, asynchronous into the register block's synchronizer
+set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_host_n] -to $host_axi_reset_sync
+# AXI reset pin, asynchronous into the handshake outputs' synchronizer
+set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_axi_n] -to $axi_port_reset_sync
+
 # ============================================================================
 # Crossings
 # ============================================================================
@@ -231,8 +245,6 @@
 set status_axi          [get_cells {u_lane_control.status_q* u_lane_control.axi_events_q*}]
 set status_ack          [get_cells u_lane_control.status_ack_q*]
 set status_ack_sync     [get_cells u_lane_control.u_sync_status_ack.stage1_q*]
-set host_in_reset       [get_cells u_lane_control.host_in_reset_q*]
-set host_in_reset_sync  [get_cells u_lane_control.u_sync_host_in_reset.stage1_q*]
 
 # status request toggle, host to AXI
 set_max_delay $crossing_bound -ignore_clock_latency -from $status_request -to $status_request_sync
@@ -250,10 +262,16 @@
 # status acknowledge, no hold check across the unrelated clocks
 set_false_path -hold -from $status_ack -to $status_ack_sync
 
-# host reset level, host to AXI
-set_max_delay $crossing_bound -ignore_clock_latency -from $host_in_reset -to $host_in_reset_sync
-# host reset level, no hold check across the unrelated clocks
-set_false_path -hold -from $host_in_reset -to $host_in_reset_sync
+# ----------------------------------------------------------------------------
+# Exchange reset, clk_axi to clk_host
+# ----------------------------------------------------------------------------
+set exchange_reset_axi  [get_cells u_reset_exchange_release.stage2_q*]
+set exchange_reset_host [get_cells u_sync_exchange_host.stage1_q*]
+
+# The host half of the exchanges leaves its reset after the register half.
+set_max_delay $crossing_bound -ignore_clock_latency -from $exchange_reset_axi -to $exchange_reset_host
+# exchange reset level, no hold check across the unrelated clocks
+set_false_path -hold -from $exchange_reset_axi -to $exchange_reset_host
 
 # ----------------------------------------------------------------------------
 # Bring-up handshakes, clk_host and clk_line
--- a/constraints/speed/hase_gbx_shift.sdc
+++ b/constraints/speed/hase_gbx_shift.sdc
@@ -198,8 +198,6 @@
 set status_axi          [get_cells {u_lane_control.status_q* u_lane_control.axi_events_q*}]
 set status_ack          [get_cells u_lane_control.status_ack_q*]
 set status_ack_sync     [get_cells u_lane_control.u_sync_status_ack.stage1_q*]
-set host_in_reset       [get_cells u_lane_control.host_in_reset_q*]
-set host_in_reset_sync  [get_cells u_lane_control.u_sync_host_in_reset.stage1_q*]
 
 # status request toggle, host to AXI
 set_max_delay $crossing_bound -ignore_clock_latency -from $status_request -to $status_request_sync
@@ -217,10 +215,16 @@
 # status acknowledge, no hold check across the unrelated clocks
 set_false_path -hold -from $status_ack -to $status_ack_sync
 
-# host reset level, host to AXI
-set_max_delay $crossing_bound -ignore_clock_latency -from $host_in_reset -to $host_in_reset_sync
-# host reset level, no hold check across the unrelated clocks
-set_false_path -hold -from $host_in_reset -to $host_in_reset_sync
+# ----------------------------------------------------------------------------
+# Exchange reset, clk_axi to clk_host
+# ----------------------------------------------------------------------------
+set exchange_reset_axi  [get_cells u_reset_exchange_release.stage2_q*]
+set exchange_reset_host [get_cells u_sync_exchange_host.stage1_q*]
+
+# The host half of the exchanges leaves its reset after the register half.
+set_max_delay $crossing_bound -ignore_clock_latency -from $exchange_reset_axi -to $exchange_reset_host
+# exchange reset level, no hold check across the unrelated clocks
+set_false_path -hold -from $exchange_reset_axi -to $exchange_reset_host
 
 # ----------------------------------------------------------------------------
 # Bring-up handshakes, clk_host and clk_line
