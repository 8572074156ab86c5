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
 
--- a/tb/hase_gbx_tb.sv
+++ b/tb/hase_gbx_tb.sv
@@ -1431,7 +1431,9 @@
     bit          placed;
     int          waited;
     logic [1:0]  response;
+    logic [31:0] data;
     longint      start;
+    longint      clear;
     host_ns = fs(host_period_fs);
     axi_ns  = fs(axi_period_fs);
     margin  = host_ns / 4.0;
@@ -1477,8 +1479,15 @@
     // a later START runs a whole test
     start_bist("after the first snapshot");
     start = host_cycle;
-    poll_register(REG_STATUS, STATUS_BIST_DONE | STATUS_BIST_BUSY, STATUS_BIST_DONE, 4000, "BIST after the host release");
-    check_bist_time(host_cycle - start);
+    clear = start;
+    forever begin
+      read_register(REG_STATUS, data);
+      if ((data & (STATUS_BIST_DONE | STATUS_BIST_BUSY)) == STATUS_BIST_DONE) break;
+      if (host_cycle - start > 4000) fatal($sformatf("BIST after the host release: STATUS %h after 4000 host cycles", data));
+      clear = host_cycle;
+      wait_axi(16);
+    end
+    check_bist_time(host_cycle - start, clear - start);
     read_check(REG_BIST_FAIL_LANE, 32'h0);
   endtask
 
@@ -1533,6 +1542,7 @@
     logic [1:0]  write_response;
     bit          busy_seen;
     longint      start;
+    longint      clear;
     deadline_ns = 16000.0;
     power_on_reset();
 
@@ -1637,6 +1647,7 @@
     write_check(REG_BIST_CONTROL, 32'h1, SLVERR);
     read_check(REG_CONTROL, 32'h0);
     busy_seen = 1'b0;
+    clear     = start;
     forever begin
       read_register(REG_STATUS, data);
       if (data & STATUS_BIST_BUSY) busy_seen = 1'b1;
@@ -1645,10 +1656,11 @@
         fail("BIST does not finish");
         break;
       end
+      clear = host_cycle;
       wait_axi(8);
     end
     if (!busy_seen) fail("BIST_BUSY never seen while BIST ran");
-    check_bist_time(host_cycle - start);
+    check_bist_time(host_cycle - start, clear - start);
     read_check(REG_STATUS, STATUS_BIST_DONE, 32'h7FF);
     read_check(REG_BIST_FAIL_TOP, 32'h0);
     read_check(REG_BIST_FAIL_LANE, 32'h0);
@@ -1784,11 +1796,13 @@
     wait_axi(4);
   endtask
 
-  // memory BIST with one stuck read bit
+  // memory BIST with one stuck read bit or with faults of the models
   // The memory model sticks the bit in every memory whose path contains the
   // given name (letters, digits and underscores compared), in every row or
   // in the one given, so the expected fail bits come from the same match
-  // over the 40 memory paths.
+  // over the 40 memory paths. The models do not report the faults of
+  // +mem_fault, so +bist_faulty names the memories that hold them, matched
+  // in the same way.
   function automatic string plain_text(input string text);
     string kept;
     kept = "";
@@ -1809,10 +1823,60 @@
     return 1'b0;
   endfunction
 
-  // Every partition's own test takes 516 host cycles from its start, so
-  // BIST_DONE can show no earlier after START.
-  function automatic void check_bist_time(input longint cycles);
-    if (cycles < 516) fail($sformatf("BIST_DONE %0d host cycles after START, before the partitions can finish", cycles));
+  // set the fail bits of every memory whose path contains the name
+  function automatic bit mark_memories(input string name, inout logic [31:0] fail_top,
+                                       inout logic [31:0] fail_lane);
+    string pattern;
+    string path;
+    bit    found;
+    pattern = plain_text(name);
+    found   = 1'b0;
+    for (int l = 0; l < 4; l++) begin
+      for (int k = 0; k < 3; k++) begin
+        path = $sformatf("hase_gbx_tb.dut.u_deskew.g_lane[%0d].g_slot[%0d].u_ram.u_macro", l, k);
+        if (text_contains(plain_text(path), pattern)) begin
+          fail_top[3*l + k] = 1'b1;
+          found = 1'b1;
+        end
+        path = $sformatf("hase_gbx_tb.dut.u_lane%0d.u_interleaver.g_branch[%0d].u_ram.u_macro", l, k);
+        if (text_contains(plain_text(path), pattern)) begin
+          fail_lane[7*l + k] = 1'b1;
+          found = 1'b1;
+        end
+      end
+      for (int b = 0; b < 4; b++) begin
+        path = $sformatf("hase_gbx_tb.dut.u_lane%0d.g_eb_bank[%0d].u_ram.u_macro", l, b);
+        if (text_contains(plain_text(path), pattern)) begin
+          fail_lane[7*l + 3 + b] = 1'b1;
+          found = 1'b1;
+        end
+      end
+    end
+    return found;
+  endfunction
+
+  // BIST run time in host cycles from the write of START
+  // The partitions' test takes 3,600 host cycles. The START crossing, lane
+  // control's wake handshake and the start and done registers add 27 to 29,
+  // and the status snapshot and the STATUS read 8 to 20 more, so BIST_DONE
+  // is first seen 37 to 49 cycles after the partitions' test. The bounds
+  // leave a few cycles for clock phases that the runs do not meet. A pass
+  // more or fewer moves the end by 257 cycles.
+  localparam int BIST_TEST_CYCLES = 3600;
+  localparam int BIST_SEEN_AFTER  = 30;
+  localparam int BIST_SEEN_BY     = 60;
+
+  // seen is the STATUS read that shows the end, clear the read before it
+  function automatic void check_bist_time(input longint seen, input longint clear);
+    note($sformatf("BIST_DONE seen %0d host cycles after START, not yet at %0d", seen, clear));
+    if (seen < BIST_TEST_CYCLES + BIST_SEEN_AFTER) begin
+      fail($sformatf("BIST_DONE seen %0d host cycles after START, earlier than %0d", seen,
+                     BIST_TEST_CYCLES + BIST_SEEN_AFTER));
+    end
+    if (clear > BIST_TEST_CYCLES + BIST_SEEN_BY) begin
+      fail($sformatf("BIST_DONE not yet seen %0d host cycles after START, later than %0d", clear,
+                     BIST_TEST_CYCLES + BIST_SEEN_BY));
+    end
   endfunction
 
   // START is refused until a snapshot shows the port down
@@ -1876,39 +1940,39 @@
 
   task automatic test_bist();
     string       name;
-    string       pattern;
-    string       path;
+    string       names;
     int          stuck_bit;
     int          stuck_row;
+    int          first;
     logic [31:0] fail_top;
     logic [31:0] fail_lane;
     logic [31:0] data;
     longint      start;
+    longint      clear;
     bit          busy_seen;
     deadline_ns = 16000.0;
     fail_top  = '0;
     fail_lane = '0;
     if ($value$plusargs("mem_stuck_name=%s", name)) begin
-      pattern = plain_text(name);
-      for (int l = 0; l < 4; l++) begin
-        for (int k = 0; k < 3; k++) begin
-          path = $sformatf("hase_gbx_tb.dut.u_deskew.g_lane[%0d].g_slot[%0d].u_ram.u_macro", l, k);
-          if (text_contains(plain_text(path), pattern)) fail_top[3*l + k] = 1'b1;
-          path = $sformatf("hase_gbx_tb.dut.u_lane%0d.u_interleaver.g_branch[%0d].u_ram.u_macro", l, k);
-          if (text_contains(plain_text(path), pattern)) fail_lane[7*l + k] = 1'b1;
-        end
-        for (int b = 0; b < 4; b++) begin
-          path = $sformatf("hase_gbx_tb.dut.u_lane%0d.g_eb_bank[%0d].u_ram.u_macro", l, b);
-          if (text_contains(plain_text(path), pattern)) fail_lane[7*l + 3 + b] = 1'b1;
-        end
-      end
+      if (!mark_memories(name, fail_top, fail_lane)) fail($sformatf("%s names no memory", name));
       stuck_bit = 0;
       stuck_row = -1;
       void'($value$plusargs("mem_stuck_bit=%d", stuck_bit));
       void'($value$plusargs("mem_stuck_row=%d", stuck_row));
       note($sformatf("stuck bit %0d in %s%s: expect BIST_FAIL_TOP %h BIST_FAIL_LANE %h",
                      stuck_bit, name, stuck_row < 0 ? "" : $sformatf(" row %0d", stuck_row), fail_top, fail_lane));
-      if ((fail_top | fail_lane) == 0) fail($sformatf("%s names no memory", name));
+    end
+
+    // memories named in +bist_faulty, separated by commas
+    if ($value$plusargs("bist_faulty=%s", names)) begin
+      first = 0;
+      for (int i = 0; i <= names.len(); i++) begin
+        if (i < names.len() && names[i] != ",") continue;
+        name = i > first ? names.substr(first, i - 1) : "";
+        if (!mark_memories(name, fail_top, fail_lane)) fail($sformatf("bist_faulty: '%s' names no memory", name));
+        first = i + 1;
+      end
+      note($sformatf("faulty memories %s: expect BIST_FAIL_TOP %h BIST_FAIL_LANE %h", names, fail_top, fail_lane));
     end
     power_on_reset();
 
@@ -1929,16 +1993,18 @@
         write_check(REG_BIST_CONTROL, 32'h1, OKAY);
       end
       start = host_cycle;
+      clear = start;
       busy_seen = 1'b0;
       forever begin
         read_register(REG_STATUS, data);
         if (data & STATUS_BIST_BUSY) busy_seen = 1'b1;
         if (busy_seen && (data & STATUS_BIST_DONE) && !(data & STATUS_BIST_BUSY)) break;
         if (host_cycle - start > 40000) fatal($sformatf("BIST run %0d does not finish", pass + 1));
+        clear = host_cycle;
         wait_axi(8);
       end
       note($sformatf("BIST run %0d done after %0d host cycles", pass + 1, host_cycle - start));
-      check_bist_time(host_cycle - start);
+      check_bist_time(host_cycle - start, clear - start);
       read_check(REG_STATUS, STATUS_BIST_DONE | ((fail_top | fail_lane) != 0 ? STATUS_BIST_FAILED : 32'h0), 32'h7FF);
       read_check(REG_BIST_FAIL_TOP, fail_top);
       read_check(REG_BIST_FAIL_LANE, fail_lane);
@@ -1953,16 +2019,18 @@
     start_bist("after the line reset");
     start = host_cycle;
     axi_reset_in_bist();
+    clear = host_cycle;
     busy_seen = 1'b0;
     forever begin
       read_register(REG_STATUS, data);
       if (data & STATUS_BIST_BUSY) busy_seen = 1'b1;
       if (busy_seen && (data & (STATUS_BIST_DONE | STATUS_BIST_BUSY)) == STATUS_BIST_DONE) break;
       if (host_cycle - start > 40000) fatal("BIST after the line reset does not finish");
+      clear = host_cycle;
       wait_axi(8);
     end
     note($sformatf("BIST after the line reset done after %0d host cycles", host_cycle - start));
-    check_bist_time(host_cycle - start);
+    check_bist_time(host_cycle - start, clear - start);
     read_check(REG_STATUS, STATUS_BIST_DONE | ((fail_top | fail_lane) != 0 ? STATUS_BIST_FAILED : 32'h0), 32'h7FF);
     read_check(REG_BIST_FAIL_TOP, fail_top);
     read_check(REG_BIST_FAIL_LANE, fail_lane);
--- a/design.json
+++ b/design.json
@@ -79,9 +79,9 @@
       "+test=axi",
       "+test=bist +mem_stuck_name=u_ram +mem_stuck_bit=40 +mem_stuck_value=1",
       "+test=bist +mem_stuck_name=u_deskew.g_lane[2].g_slot[1].u_ram +mem_stuck_bit=17 +mem_stuck_value=1",
-      "+test=bist +mem_stuck_name=u_lane0.g_eb_bank[3].u_ram +mem_stuck_bit=5 +mem_stuck_value=0 +mem_stuck_row=61",
-      "+test=bist +mem_stuck_name=u_lane2.u_interleaver.g_branch[1].u_ram +mem_stuck_bit=63 +mem_stuck_value=0",
-      "+test=bist +mem_stuck_name=u_lane3.g_eb_bank[0].u_ram +mem_stuck_bit=0 +mem_stuck_value=1 +mem_stuck_row=63",
+      "+test=bist +mem_fault=u_deskew.g_lane[0].g_slot[2].u_ram:join:31:63,u_lane1.u_interleaver.g_branch[2].u_ram:join:37:45 +bist_faulty=u_deskew.g_lane[0].g_slot[2].u_ram,u_lane1.u_interleaver.g_branch[2].u_ram",
+      "+test=bist +mem_fault=u_lane2.g_eb_bank[1].u_ram:join:8:40,u_lane3.u_interleaver.g_branch[1].u_ram:join:37:101,u_lane3.u_interleaver.g_branch[0].u_ram:rise:127:63 +bist_faulty=u_lane2.g_eb_bank[1].u_ram,u_lane3.u_interleaver.g_branch[1].u_ram,u_lane3.u_interleaver.g_branch[0].u_ram",
+      "+test=bist +mem_fault=u_deskew.g_lane[3].g_slot[1].u_ram:fall:0:33,u_lane0.g_eb_bank[2].u_ram:fall:63:0 +bist_faulty=u_deskew.g_lane[3].g_slot[1].u_ram,u_lane0.g_eb_bank[2].u_ram",
       "+test=idle"
     ],
     "timescale": "1ns/1fs"
--- a/designs/hase_lane.json
+++ b/designs/hase_lane.json
@@ -70,9 +70,9 @@
       "+test=axi",
       "+test=bist +mem_stuck_name=u_ram +mem_stuck_bit=40 +mem_stuck_value=1",
       "+test=bist +mem_stuck_name=u_deskew.g_lane[2].g_slot[1].u_ram +mem_stuck_bit=17 +mem_stuck_value=1",
-      "+test=bist +mem_stuck_name=u_lane0.g_eb_bank[3].u_ram +mem_stuck_bit=5 +mem_stuck_value=0 +mem_stuck_row=61",
-      "+test=bist +mem_stuck_name=u_lane2.u_interleaver.g_branch[1].u_ram +mem_stuck_bit=63 +mem_stuck_value=0",
-      "+test=bist +mem_stuck_name=u_lane3.g_eb_bank[0].u_ram +mem_stuck_bit=0 +mem_stuck_value=1 +mem_stuck_row=63",
+      "+test=bist +mem_fault=u_deskew.g_lane[0].g_slot[2].u_ram:join:31:63,u_lane1.u_interleaver.g_branch[2].u_ram:join:37:45 +bist_faulty=u_deskew.g_lane[0].g_slot[2].u_ram,u_lane1.u_interleaver.g_branch[2].u_ram",
+      "+test=bist +mem_fault=u_lane2.g_eb_bank[1].u_ram:join:8:40,u_lane3.u_interleaver.g_branch[1].u_ram:join:37:101,u_lane3.u_interleaver.g_branch[0].u_ram:rise:127:63 +bist_faulty=u_lane2.g_eb_bank[1].u_ram,u_lane3.u_interleaver.g_branch[1].u_ram,u_lane3.u_interleaver.g_branch[0].u_ram",
+      "+test=bist +mem_fault=u_deskew.g_lane[3].g_slot[1].u_ram:fall:0:33,u_lane0.g_eb_bank[2].u_ram:fall:63:0 +bist_faulty=u_deskew.g_lane[3].g_slot[1].u_ram,u_lane0.g_eb_bank[2].u_ram",
       "+test=idle"
     ],
     "timescale": "1ns/1fs"
