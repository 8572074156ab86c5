diff -ru a/constraints/hase_gbx_func.sdc b/constraints/hase_gbx_func.sdc
--- a/constraints/hase_gbx_func.sdc	2026-12-21 16:27:51.393690230 +0000
+++ b/constraints/hase_gbx_func.sdc	2026-12-21 16:34:05.966707739 +0000
@@ -99,6 +99,12 @@
 set_output_delay {*}$axi -max 930 $axi_outputs
 set_output_delay {*}$axi -min 0   $axi_outputs
 
+# The ready and valid outputs also fall as the AXI reset synchronizer clears,
+# through its asynchronous clear arc, which a timer follows only with clear
+# arcs on and then leaves unconstrained, since rst_axi_n has no input delay.
+# The port stays in reset until the second clk_axi edge after the pin
+# releases, and from then on the outputs are clocked data.
+
 # ----------------------------------------------------------------------------
 # Scan
 # ----------------------------------------------------------------------------
@@ -174,22 +180,6 @@
 # AXI reset pin, no hold check without a clock
 set_false_path -hold -from [get_ports rst_axi_n]
 
-# The register block's port_live net carries rst_axi_n to the ready and
-# valid outputs. It is kept whole so that its name survives synthesis and
-# layout.
-set port_live_net  [get_nets u_axi_regs.port_live]
-set port_live_pins [get_pins -of_objects $port_live_net -filter "direction == input"]
-if {[llength [info commands set_dont_touch]]} {
-  set_dont_touch $port_live_net
-}
-
-# The AXI reset pin forces the ready and valid outputs low without a clock,
-# so that no transfer completes while the registers are in reset. The ports'
-# output budget belongs to clocked data and leaves no time for a path with no
-# launching clock, so the reset is bounded to the gates where it joins the
-# handshake logic, one cell before each port.
-set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_axi_n] -to $port_live_pins
-
 # ============================================================================
 # Crossings
 # ============================================================================
