diff -ru a/constraints/hase_lane_func.sdc b/constraints/hase_lane_func.sdc
--- a/constraints/hase_lane_func.sdc
+++ b/constraints/hase_lane_func.sdc
@@ -64,11 +64,17 @@
 #   output    65 + 27 =  92 ps, taken as 20% of the period
 #
 # The fast corner's clock-to-output and wire (about 35 ps) are left as hold
-# margin against the top's skew, so every minimum delay is 0.
+# margin against the top's skew, so every minimum delay is 0, except on the
+# host inputs. There the top's registers sit one wire from the pins, and
+# 10 ps of the 35 ps are taken as minimum delay, which leaves the top's
+# launch skew and early derate (about 25 ps at FF) as margin and spares the
+# partition most of its hold buffers behind those pins. Flat hold at FF
+# judges the figure.
 source /opt/signoff/sdc.tcl
 
 set input_share  0.25
 set output_share 0.20
+set host_min_input 10
 
 # Scan chains 0 and 1 shift on clk_host and chains 2 and 3 on clk_line, as
 # layout stitches them. With scan_en held at 0 they carry no data here, and
@@ -100,7 +106,7 @@
 
 set host [at_mean_arrival clk_host]
 set_input_delay  {*}$host -max [expr {$input_share * $host_period}]  $host_inputs
-set_input_delay  {*}$host -min 0                                     $host_inputs
+set_input_delay  {*}$host -min $host_min_input                       $host_inputs
 set_output_delay {*}$host -max [expr {$output_share * $host_period}] $host_outputs
 set_output_delay {*}$host -min 0                                     $host_outputs
 
diff -ru a/constraints/hase_lane_shift.sdc b/constraints/hase_lane_shift.sdc
--- a/constraints/hase_lane_shift.sdc
+++ b/constraints/hase_lane_shift.sdc
@@ -49,14 +49,17 @@
 # Ports
 # ============================================================================
 # Functional ports keep the shares of the period that the functional mode
-# derives. Scan ports see the top's 2000 ps budget at its pins plus the top's
-# buffers and wire, taken as 45% of the period. Chains 0 and 1 shift on
-# clk_host and chains 2 and 3 on clk_line, as layout stitches them.
+# derives, and the host inputs its 10 ps of minimum delay, since the same
+# top registers launch them. Scan ports see the top's 2000 ps budget at its
+# pins plus the top's buffers and wire, taken as 45% of the period. Chains
+# 0 and 1 shift on clk_host and chains 2 and 3 on clk_line, as layout
+# stitches them.
 source /opt/signoff/sdc.tcl
 
 set input_share  0.25
 set output_share 0.20
 set scan_share   0.45
+set host_min_input 10
 
 set host [at_mean_arrival clk_host]
 set line [at_mean_arrival clk_line]
@@ -84,7 +87,7 @@
 set host_scan_outputs [get_ports {scan_out[0] scan_out[1]}]
 
 set_input_delay  {*}$host -max [expr {$input_share * $shift_period}]  $host_inputs
-set_input_delay  {*}$host -min 0                                      $host_inputs
+set_input_delay  {*}$host -min $host_min_input                        $host_inputs
 set_output_delay {*}$host -max [expr {$output_share * $shift_period}] $host_outputs
 set_output_delay {*}$host -min 0                                      $host_outputs
 set_input_delay  {*}$host -max [expr {$scan_share * $shift_period}]   $host_scan_inputs
