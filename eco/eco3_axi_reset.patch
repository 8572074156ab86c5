diff -ru a/rtl/top/axi_regs.sv b/rtl/top/axi_regs.sv
--- a/rtl/top/axi_regs.sv	2026-12-21 16:27:51.391628817 +0000
+++ b/rtl/top/axi_regs.sv	2026-12-21 16:27:53.950415234 +0000
@@ -6,7 +6,6 @@
 (
   input  logic                            clk,
   input  logic                            rst_n,
-  input  logic                            rst_port_n,
   input  logic                            scan_mode,
 
   // AXI4-Lite
@@ -282,12 +281,12 @@
   // Outputs
   // ==========================================================================
 
-  // The handshake outputs drop with the reset pin itself, not at the next
-  // clock edge, so that no transfer completes as the reset asserts. Scan mode
-  // holds the pin inactive here as it does at the reset synchronizers.
+  // The handshake outputs drop as the synchronizer clears, without waiting
+  // for a clock edge, so that no transfer completes as the reset asserts.
+  // Scan mode keeps them live, as it holds the synchronizers out of reset.
   logic port_live;
 
-  assign port_live   = rst_port_n || scan_mode;
+  assign port_live   = rst_n || scan_mode;
 
   assign axi_awready = awready && port_live;
   assign axi_wready  = wready && port_live;
diff -ru a/rtl/top/hase_gbx.sv b/rtl/top/hase_gbx.sv
--- a/rtl/top/hase_gbx.sv	2026-12-21 16:27:51.391653032 +0000
+++ b/rtl/top/hase_gbx.sv	2026-12-21 16:27:53.950534735 +0000
@@ -104,7 +104,6 @@
   axi_regs u_axi_regs (
     .clk            (clk_axi),
     .rst_n          (rst_axi_sync_n),
-    .rst_port_n     (rst_axi_n),
     .scan_mode      (scan_mode),
     .axi_awvalid    (axi_awvalid),
     .axi_awready    (axi_awready),
