--- a/tb/hase_model_pkg.sv
+++ b/tb/hase_model_pkg.sv
@@ -227,7 +227,8 @@
 
   // Power-virus pattern, read once from the payload file. The bench runs
   // from the repository's root, as for the code's known answers.
-  localparam string VIRUS_PAYLOAD_FILE = "tests/cases/virus_payload.hex";
+  // The release's staging has three entries, and its payload is derived for them.
+  localparam string VIRUS_PAYLOAD_FILE = "tests/cases/virus_payload_lp.hex";
 
   word_t virus_payload_pattern;
   bit    virus_payload_ready = 1'b0;
