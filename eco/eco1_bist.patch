--- a/rtl/lane/lane_bist.sv
+++ b/rtl/lane/lane_bist.sv
@@ -48,7 +48,7 @@
   // ==========================================================================
   state_t                 state_q;
   logic [6:0]             select_q;
-  logic                   inverse_q;
+  logic [7:0]             inverse_q;
   logic [6:0]             row_q;
   logic [1:0]             pattern_q;
   logic                   interleave_write_q;
@@ -62,22 +62,39 @@
   logic [6:0]             fail_q;
   logic [BRANCHES-1:0]    interleave_mismatch;
   logic [BRANCHES-1:0]    interleave_mismatch_q;
+  logic                   descending;
   logic                   last_row;
+  logic                   last_pass;
+  logic [6:0]             next_row;
 
   // line checker state read by the host engine
   logic                   request_sync;
   logic                   acknowledge_q;
   logic [EB_BANKS-1:0]    line_fail_q;
 
-  // Even rows get 5555... and odd rows AAAA..., swapped in the inverse pass.
-  // The pattern register holds bits 1 and 0 of the row being written.
-  assign last_row = (row_q == 7'd127);
+  // A pass writes every row, descending where inverse_q[0] is set, and reads
+  // every row back ascending. Row r holds 5555... inverted where r has a bit
+  // that inverse_q[7:1] selects, and the whole pass is inverted again by
+  // inverse_q[0]. Each row bit is taken true and inverted in turn, so any
+  // two rows differ in some pass. pattern_q holds the row being written.
+  function automatic logic inverted(input logic [6:0] row, input logic [7:0] inverse);
+    return (|(row & inverse[7:1])) ^ inverse[0];
+  endfunction
+
+  function automatic logic [1:0] pattern_of(input logic [6:0] row, input logic [7:0] inverse);
+    return inverted(row, inverse) ? 2'b10 : 2'b01;
+  endfunction
+
+  assign descending = inverse_q[0];
+  assign last_row   = descending ? (row_q == 7'd0) : (row_q == 7'd127);
+  assign last_pass  = inverse_q[7] & inverse_q[0];
+  assign next_row   = descending ? row_q - 7'd1 : row_q + 7'd1;
 
   always_ff @(posedge clk_host) begin
     if (!rst_host_n) begin
       state_q            <= IDLE;
       select_q           <= '0;
-      inverse_q          <= 1'b0;
+      inverse_q          <= 8'b0000_0010;
       row_q              <= 7'd0;
       pattern_q          <= 2'b01;
       interleave_write_q <= 1'b0;
@@ -89,7 +106,7 @@
     end else if (!start) begin
       state_q            <= IDLE;
       select_q           <= '0;
-      inverse_q          <= 1'b0;
+      inverse_q          <= 8'b0000_0010;
       row_q              <= 7'd0;
       pattern_q          <= 2'b01;
       interleave_write_q <= 1'b0;
@@ -99,27 +116,35 @@
     end else begin
       fail_q[BRANCHES-1:0] <= fail_q[BRANCHES-1:0] | interleave_mismatch_q;
       case (state_q)
+        // A line checker that was stopped mid-read by a host reset or a
+        // closed gate finishes and answers first, so that no old
+        // acknowledge can be taken for the first pass.
         IDLE: begin
-          state_q            <= WRITE;
-          select_q           <= '1;
-          fail_q             <= 7'd0;
-          interleave_write_q <= 1'b1;
-          buffer_write_q     <= 1'b1;
+          if (acknowledge_sync == request_q) begin
+            state_q            <= WRITE;
+            select_q           <= '1;
+            fail_q             <= 7'd0;
+            interleave_write_q <= 1'b1;
+            buffer_write_q     <= 1'b1;
+          end
         end
         WRITE: begin
-          row_q          <= row_q + 7'd1;
-          pattern_q      <= (~row_q[0] ^ inverse_q) ? 2'b10 : 2'b01;
-          buffer_write_q <= (row_q < 7'd63);
           if (last_row) begin
             state_q            <= READ;
+            row_q              <= 7'd0;
             interleave_write_q <= 1'b0;
             interleave_read_q  <= 1'b1;
+            buffer_write_q     <= 1'b0;
             request_q          <= ~request_q;
+          end else begin
+            row_q          <= next_row;
+            pattern_q      <= pattern_of(next_row, inverse_q);
+            buffer_write_q <= ~next_row[6];
           end
         end
         READ: begin
           row_q <= row_q + 7'd1;
-          if (last_row) begin
+          if (row_q == 7'd127) begin
             state_q           <= WAIT;
             interleave_read_q <= 1'b0;
           end
@@ -129,15 +154,23 @@
           // matches the request, and its result is held from then on
           if (acknowledge_sync == request_q) begin
             fail_q[6:BRANCHES] <= fail_q[6:BRANCHES] | line_fail_q;
-            if (inverse_q) begin
+            if (last_pass) begin
               state_q <= DONE;
               done_q  <= 1'b1;
             end else begin
               state_q            <= WRITE;
-              inverse_q          <= 1'b1;
-              pattern_q          <= 2'b10;
+              inverse_q[0]       <= ~inverse_q[0];
               interleave_write_q <= 1'b1;
-              buffer_write_q     <= 1'b1;
+              if (inverse_q[0]) begin
+                inverse_q[7:1] <= {inverse_q[6:1], 1'b0};
+                row_q          <= 7'd0;
+                pattern_q      <= pattern_of(7'd0, {inverse_q[6:1], 2'b00});
+                buffer_write_q <= 1'b1;
+              end else begin
+                row_q          <= 7'd127;
+                pattern_q      <= pattern_of(7'd127, {inverse_q[7:1], 1'b1});
+                buffer_write_q <= 1'b0;
+              end
             end
           end
         end
@@ -156,7 +189,7 @@
       interleave_mismatch_q <= '0;
     end else begin
       check_q               <= {check_q[0], interleave_read_q};
-      expect_odd_q          <= {expect_odd_q[0], row_q[0] ^ inverse_q};
+      expect_odd_q          <= {expect_odd_q[0], inverted(row_q, inverse_q)};
       interleave_mismatch_q <= interleave_mismatch;
     end
   end
@@ -198,7 +231,7 @@
   // ==========================================================================
   logic                  taken_q;
   logic                  reading_q;
-  logic                  line_inverse_q;
+  logic [6:0]            line_inverse_q;
   logic [5:0]            line_row_q;
   logic [2:0]            line_check_q;
   logic [1:0]            line_expect_odd_q;
@@ -208,13 +241,13 @@
 
   assign line_idle = ~reading_q & (line_check_q == 3'b000);
 
-  // The inverse flag is held by the host engine while the request is open,
-  // so it is taken here only when a new request is seen.
+  // The pass flags are held by the host engine while the request is open,
+  // so they are taken here only when a new request is seen.
   always_ff @(posedge clk_line) begin
     if (!rst_line_n) begin
       taken_q        <= 1'b0;
       reading_q      <= 1'b0;
-      line_inverse_q <= 1'b0;
+      line_inverse_q <= '0;
       line_row_q     <= 6'd0;
       line_fail_q    <= '0;
       acknowledge_q  <= 1'b0;
@@ -225,7 +258,7 @@
       if (line_idle && (request_sync != taken_q)) begin
         taken_q        <= request_sync;
         reading_q      <= 1'b1;
-        line_inverse_q <= inverse_q;
+        line_inverse_q <= inverse_q[6:0];
         line_row_q     <= 6'd0;
         line_fail_q    <= '0;
       end else begin
@@ -245,7 +278,7 @@
       buffer_mismatch_q <= '0;
     end else begin
       line_check_q      <= {line_check_q[1:0], reading_q};
-      line_expect_odd_q <= {line_expect_odd_q[0], line_row_q[0] ^ line_inverse_q};
+      line_expect_odd_q <= {line_expect_odd_q[0], (|(line_row_q & line_inverse_q[6:1])) ^ line_inverse_q[0]};
       buffer_mismatch_q <= buffer_mismatch;
     end
   end
--- a/rtl/top/mbist_ctrl.sv
+++ b/rtl/top/mbist_ctrl.sv
@@ -32,17 +32,19 @@
 
   localparam int DRAIN_CYCLES = 4;
 
+  // DOWN comes last, so that the other states keep their release 1.0 codes
   typedef enum logic [2:0] {
     IDLE,
     WRITE,
-    READ,
+    UP,
     DRAIN,
     WAIT_LANES,
-    FINISH
+    FINISH,
+    DOWN
   } bist_state_t;
 
   bist_state_t                          state_q;
-  logic                                 inverse_pass_q;
+  logic [1:0]                           step_q;
   logic [5:0]                           row_q;
   logic [2:0]                           drain_q;
   logic                                 write_q;
@@ -59,10 +61,6 @@
   logic [LANES-1:0]                     start_q;
   logic [LANES-1:0]                     lane_done_q;
   logic [LANES*7-1:0]                   lane_fail_q;
-  logic                                 row_inverted;
-
-  // pattern 5555 on even rows, inverted on odd rows and in the second pass
-  assign row_inverted = row_q[0] ^ inverse_pass_q;
 
   // ==========================================================================
   // Sequencer
@@ -71,7 +69,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       state_q            <= IDLE;
-      inverse_pass_q     <= 1'b0;
+      step_q             <= '0;
       row_q              <= '0;
       drain_q            <= '0;
       write_q            <= 1'b0;
@@ -104,7 +102,7 @@
           IDLE: begin
             if (go) begin
               state_q        <= WRITE;
-              inverse_pass_q <= 1'b0;
+              step_q         <= '0;
               row_q          <= '0;
               start_q        <= '1;
               select_q       <= 1'b1;
@@ -113,36 +111,70 @@
             end
           end
 
+          // March of three elements over 5555... (D) and its inverse: every
+          // row written D, then ascending a read of D and a write of the
+          // inverse, then descending a read of the inverse, a write of D and
+          // a read of D. Every row holds the same word, so a write that also
+          // reaches another row shows at that row's next read.
           WRITE: begin
             write_q            <= 1'b1;
             address_q          <= row_q;
-            pattern_inverted_q <= row_inverted;
+            pattern_inverted_q <= 1'b0;
             row_q              <= row_q + 6'd1;
             if (row_q == 6'd63) begin
-              state_q <= READ;
+              state_q <= UP;
             end
           end
 
-          READ: begin
-            read_q             <= 1'b1;
-            address_q          <= row_q;
-            pattern_inverted_q <= row_inverted;
-            row_q              <= row_q + 6'd1;
-            if (row_q == 6'd63) begin
-              state_q <= DRAIN;
-              drain_q <= '0;
+          UP: begin
+            address_q <= row_q;
+            if (step_q == 2'd0) begin
+              read_q             <= 1'b1;
+              pattern_inverted_q <= 1'b0;
+              step_q             <= 2'd1;
+            end else begin
+              write_q            <= 1'b1;
+              pattern_inverted_q <= 1'b1;
+              step_q             <= 2'd0;
+              if (row_q == 6'd63) begin
+                state_q <= DOWN;
+              end else begin
+                row_q <= row_q + 6'd1;
+              end
             end
           end
 
+          DOWN: begin
+            address_q <= row_q;
+            case (step_q)
+              2'd0: begin
+                read_q             <= 1'b1;
+                pattern_inverted_q <= 1'b1;
+                step_q             <= 2'd1;
+              end
+              2'd1: begin
+                write_q            <= 1'b1;
+                pattern_inverted_q <= 1'b0;
+                step_q             <= 2'd2;
+              end
+              default: begin
+                read_q             <= 1'b1;
+                pattern_inverted_q <= 1'b0;
+                step_q             <= 2'd0;
+                if (row_q == 6'd0) begin
+                  state_q <= DRAIN;
+                  drain_q <= '0;
+                end else begin
+                  row_q <= row_q - 6'd1;
+                end
+              end
+            endcase
+          end
+
           DRAIN: begin
             drain_q <= drain_q + 3'd1;
             if (drain_q == 3'(DRAIN_CYCLES - 1)) begin
-              if (inverse_pass_q) begin
-                state_q <= WAIT_LANES;
-              end else begin
-                state_q        <= WRITE;
-                inverse_pass_q <= 1'b1;
-              end
+              state_q <= WAIT_LANES;
             end
           end
 
