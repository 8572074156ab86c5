diff -ru a/rtl/hase_pkg.sv b/rtl/hase_pkg.sv
--- a/rtl/hase_pkg.sv
+++ b/rtl/hase_pkg.sv
@@ -28,7 +28,7 @@
 
   // interleaver and staging
   localparam int INTERLEAVE_D = 32;
-  localparam int STAGE_DEPTH  = 6;
+  localparam int STAGE_DEPTH  = 3;
 
   // deskew
   localparam int MAX_SKEW = 64;
@@ -39,6 +39,11 @@
   localparam int EB_SLOTS     = EB_BANKS * EB_ROWS;
   localparam int EB_FILL_MARK = 96;
 
+  // A shorter staging brings inner-FEC pairs to the buffer earlier, so that
+  // mode reports filled later (25 pairs at four entries, 26 at three) and
+  // word 0 still leaves when it did at six. Bypass skips the staging.
+  localparam int EB_FILL_PAIRS = EB_FILL_MARK / EB_BANKS + (6 - STAGE_DEPTH + 1) / 2;
+
   // lane bring-up
   localparam int LANE_RESET_CYCLES = 4;
 
diff -ru a/rtl/lane/eb_write.sv b/rtl/lane/eb_write.sv
--- a/rtl/lane/eb_write.sv
+++ b/rtl/lane/eb_write.sv
@@ -35,7 +35,7 @@
 );
 
   // FEC writes whole pairs, bypass whole words, so the pointer counts units
-  localparam logic [7:0] FILL_PAIRS = 8'(EB_FILL_MARK / EB_BANKS);
+  localparam logic [7:0] FILL_PAIRS = 8'(EB_FILL_PAIRS);
   localparam logic [7:0] FILL_WORDS = 8'(EB_FILL_MARK / SLOTS_PER_WORD);
 
   logic                  data_bypass_q;
