--- a/tb/hase_gbx_tb.sv
+++ b/tb/hase_gbx_tb.sv
@@ -382,6 +382,7 @@
             frame_bits[i] += line_word_info_bits(position);
             if (position == 0 && frame % 4 == 0) markers_seen++;
           end
+          if (!bypass_mode) lp_parity_word(i, position, seen);
           if (!bypass_mode && position == MODEL_LINE_WORDS - 1) begin
             if (frame_bits[i] / 192 < fewest_frame_words) fewest_frame_words = frame_bits[i] / 192;
             complete_frames++;
@@ -398,6 +399,7 @@
       port_words++;
       read_slots += (!bypass_mode && position == MODEL_LINE_WORDS - 1) ? 2 : 3;
       buffer_fill = written_slots() - read_slots;
+      lp_fill_seen();
     end
   endfunction
 
@@ -495,6 +497,7 @@
       if (lanes[i] && period_cycle(i, chosen) > start_marker_cycle) start_marker_cycle = period_cycle(i, chosen);
     end
     check_start_latency(lanes);
+    lp_start(lanes);
   endfunction
 
   // Host cycles from the latest lane's marker at the host pins to word 0 at
@@ -529,6 +532,329 @@
   endfunction
 
   // ==========================================================================
+  // Low-power release: fill mark, buffer fill and staging
+  // ==========================================================================
+  // The release shortens the staging from six entries to LP_STAGE_ENTRIES,
+  // so pairs reach the elastic buffer a host cycle earlier for each entry
+  // taken out. The partition reports filled at LP_FILL_PAIRS pairs in the
+  // inner-FEC mode instead of 24 (25 at four entries, 26 at three). A group
+  // of five words gives four pairs, so the 25th and 26th pairs come two and
+  // three host cycles after the 24th: filled rises in the same host cycle as
+  // in release 1.3, word 0 leaves at the same time and the buffer runs
+  // fuller. Bypass does not pass through the staging and keeps its 32 words.
+  // The bench does not see the partition's filled report, so each check
+  // reads a count that the ports show.
+  localparam int LP_STAGE_ENTRIES = 3;
+  localparam int LP_FILL_PAIRS    = 24 + (6 - LP_STAGE_ENTRIES + 1) / 2;
+
+  // Start count: host cycles from the edge that samples the latest lane's
+  // marker to the host edge at which lane control raised its run request.
+  // The request crosses to clk_line at the first line edge after it, and
+  // word 0 reaches the line pins LP_START_LINE_CYCLES line cycles and half a
+  // line period after that edge (two synchronizer stages, the line half's
+  // start delay, sched_start and the read pipeline, all on clk_line), so the
+  // count follows from the time word 0 is seen, whatever the clocks' phase.
+  // It is the marker's way to the staging, the staging's entries, the
+  // encoder and write registers, the host cycles that write the pairs up to
+  // the fill mark, and lane control's registers: an entry more moves it by
+  // one, a pair more at the mark by one or two, a bypass word more by one.
+  // Release 1.3 (six entries, 24 pairs) counts 53, and 47 in bypass; the
+  // release keeps both, which is what makes word 0 leave at the same time.
+  // With the staging's entries from the flags below, the count gives the
+  // fill mark exactly.
+  localparam int LP_START_LINE_CYCLES = 13;
+  localparam int LP_START_FEC         = 53;
+  localparam int LP_START_BYPASS      = 47;
+
+  // Buffer fill: buffer_fill, the bench's slots written less slots read,
+  // differs from the buffer's own fill by a constant of the pipelines on
+  // either side of the buffer, the staging among them (3.2 slots a host
+  // cycle in the inner-FEC mode). The buffer errors measure it. With the
+  // line clock at 96% of its period the fill falls by about a slot in eight
+  // line words until the underflow flag stops the words; at 104% it rises to
+  // the overflow flag. The fill where the words stop is taken as the mean of
+  // the last LP_RECENT words before, which evens out the swing of a frame's
+  // steps (the pairs, the pad word) at the instant the flag rises; the
+  // drift over those words is alike at both flags and cancels in their mid
+  // point. From the two errors of a mode:
+  //   - margins: the run's lowest fill at the nominal ratio less the fill
+  //     where the underflow stopped the words, and the fill where the
+  //     overflow stopped them less the run's highest, the slots that the
+  //     buffer can drift before an error. Each is at least LP_MARGIN slots,
+  //     a quarter of the buffer, in both modes, in runs started after a
+  //     flush and a restart.
+  //   - fill mark: the runs' mean fill less the flags' mid point, which is
+  //     the buffer's own fill less that of the mid point between its marks,
+  //     the pipelines left out. It follows the writes before the first read:
+  //     over eleven seeds of the lock run 24 pairs (release 1.3) put it at
+  //     -2.0 to 0.1 slots, 25 pairs at 3.9 to 7.0 and 26 pairs at 7.2 to
+  //     9.2, so a window of 4 slots a pair above 24 pairs' tells the mark
+  //     within a pair; bypass at 32 words puts it at 0, 3 slots a word.
+  //   - staging: the flags' mid point, which holds the write pipeline and
+  //     not the fill mark: 201.0 to 201.6 slots at three entries, 204.1 to
+  //     205.4 at four, 207.2 to 208.6 at five and 210.5 to 211.8 at six,
+  //     3.3 slots an entry, judged within half an entry; bypass, which has
+  //     no staging, 183.
+  // The lock run and bypass's own have both errors, the resets run the
+  // underflow alone.
+  localparam int  LP_MARGIN           = 64;
+  localparam int  LP_RECENT           = 64;
+  localparam real LP_FEC_MARK_LOW     = 1.5 + 4.0 * real'(LP_FILL_PAIRS - 25);
+  localparam real LP_FEC_MARK_HIGH    = 8.5 + 4.0 * real'(LP_FILL_PAIRS - 25);
+  localparam real LP_FEC_FLAGS        = 204.7 - 3.3 * real'(4 - LP_STAGE_ENTRIES);
+  localparam real LP_FEC_FLAGS_SPREAD = 1.6;
+  localparam real LP_BYPASS_MARK      = 0.0;
+  localparam real LP_BYPASS_FLAGS     = 183.0;
+  localparam real LP_BYPASS_SPREAD    = 1.5;
+
+  longint      lp_line_nominal = 0;
+  longint      lp_fill_low = 0;
+  longint      lp_fill_high = 0;
+  longint      lp_fill_words = 0;
+  longint      lp_fill_sum = 0;
+  longint      lp_recent [LP_RECENT];
+  longint      lp_recent_count = 0;
+  int          lp_starts = 0;
+  real         lp_under_mean = 0.0;
+  real         lp_under_stop = 0.0;
+  real         lp_over_mean = 0.0;
+  real         lp_over_stop = 0.0;
+  bit          lp_under_seen = 1'b0;
+  bit          lp_over_seen = 1'b0;
+  bit          lp_mark_checked = 1'b0;
+  logic [6:0]  lp_check_table [15][256];
+  bit          lp_check_ready = 1'b0;
+  bit          lp_pending_valid [4] = '{default: 1'b0};
+  int          lp_pending_slot [4] = '{default: 0};
+  logic [63:0] lp_pending_data [4];
+  longint      lp_codewords = 0;
+
+  function automatic longint lp_time_fs(input realtime value);
+    return longint'(value * 1.0e6 + 0.5);
+  endfunction
+
+  // Host cycles from the marker's sampling edge to the host edge of the run
+  // request, from the time word 0 is seen at the line pins.
+  function automatic longint lp_start_count(input logic [3:0] lanes);
+    longint seen_fs;
+    longint marker_fs;
+    longint capture_fs;
+    seen_fs = 0;
+    for (int i = 0; i < 4; i++) if (lanes[i]) seen_fs = lp_time_fs(sync_time_ns[i]);
+    // the marker word is driven at a falling host edge and sampled at the next rising one
+    marker_fs  = lp_time_fs(host_edge_ns) - (host_cycle - start_marker_cycle) * host_period_fs
+               + (host_period_fs - host_period_fs / 2);
+    capture_fs = seen_fs - line_period_fs / 2 - longint'(LP_START_LINE_CYCLES) * line_period_fs;
+    return (capture_fs - marker_fs) / host_period_fs;
+  endfunction
+
+  function automatic void lp_start(input logic [3:0] lanes);
+    longint count;
+    longint expected;
+    string  mode;
+    string  reason;
+    count    = lp_start_count(lanes);
+    expected = bypass_mode ? LP_START_BYPASS : LP_START_FEC;
+    if (bypass_mode) begin
+      mode   = "bypass";
+      reason = "filled at 32 words";
+    end else begin
+      mode   = "inner-FEC mode";
+      reason = $sformatf("filled at %0d pairs behind %0d staging entries", LP_FILL_PAIRS, LP_STAGE_ENTRIES);
+    end
+    lp_starts++;
+    note($sformatf("LP start %0d in %s: run request %0d host cycles after the marker, expected %0d", lp_starts, mode,
+                   count, expected));
+    if (count != expected) begin
+      fail($sformatf("LP start count: the port started %0d host cycles after the marker in %s, expected %0d (%s)",
+                     count, mode, expected, reason));
+    end
+    lp_line_nominal = line_period_fs;
+    lp_fill_low     = longint'(1) << 40;
+    lp_fill_high    = -(longint'(1) << 40);
+    lp_fill_words   = 0;
+    lp_fill_sum     = 0;
+    lp_recent_count = 0;
+    for (int i = 0; i < 4; i++) lp_pending_valid[i] = 1'b0;
+  endfunction
+
+  // every word's fill, and the run's while the line clock keeps its ratio
+  function automatic void lp_fill_seen();
+    lp_recent[lp_recent_count % LP_RECENT] = buffer_fill;
+    lp_recent_count++;
+    if (line_period_fs != lp_line_nominal) return;
+    lp_fill_sum += buffer_fill;
+    lp_fill_words++;
+    if (buffer_fill < lp_fill_low) lp_fill_low = buffer_fill;
+    if (buffer_fill > lp_fill_high) lp_fill_high = buffer_fill;
+  endfunction
+
+  // After a buffer error: the margin on its side, and once both errors of a
+  // mode are known, the fill mark and the staging.
+  function automatic void lp_drain(input int percent, input longint fill);
+    string  mode;
+    string  side;
+    real    run_mean;
+    real    stop;
+    real    mark;
+    real    flags;
+    longint margin;
+    longint count;
+    if (bypass_mode) mode = "bypass";
+    else mode = "inner-FEC mode";
+    count = lp_recent_count < LP_RECENT ? lp_recent_count : LP_RECENT;
+    if (lp_fill_words < 24 || count < LP_RECENT) begin
+      fail($sformatf("LP margins: %0d line words at the nominal ratio and %0d after it before the error at %0d%% in %s",
+                     lp_fill_words, lp_recent_count - lp_fill_words, percent, mode));
+      return;
+    end
+    stop = 0.0;
+    for (int k = 0; k < LP_RECENT; k++) stop += real'(lp_recent[k]);
+    stop     = stop / real'(LP_RECENT);
+    run_mean = real'(lp_fill_sum) / real'(lp_fill_words);
+    if (percent < 100) begin
+      side          = "underflow";
+      margin        = lp_fill_low - fill;
+      lp_under_mean = run_mean;
+      lp_under_stop = stop;
+      lp_under_seen = lp_fill_words >= longint'(MODEL_LINE_WORDS);
+    end else begin
+      side         = "overflow";
+      margin       = fill - lp_fill_high;
+      lp_over_mean = run_mean;
+      lp_over_stop = stop;
+      lp_over_seen = lp_fill_words >= longint'(MODEL_LINE_WORDS);
+    end
+    note($sformatf("LP margin to %s in %s: fill %0d to %0d (mean %0.2f), words stop at %0d (mean of the last %0d %0.2f): %0d slots",
+                   side, mode, lp_fill_low, lp_fill_high, run_mean, fill, LP_RECENT,
+                   stop, margin));
+    if (margin < LP_MARGIN) begin
+      fail($sformatf("LP margin: the fill ran %0d slots from the %s point in %s, less than %0d",
+                     margin, side, mode, LP_MARGIN));
+    end
+    if (!(lp_under_seen && lp_over_seen)) return;
+    mark  = (lp_under_mean + lp_over_mean) / 2.0 - (lp_under_stop + lp_over_stop) / 2.0;
+    flags = (lp_under_stop + lp_over_stop) / 2.0;
+    lp_mark_checked = 1'b1;
+    lp_under_seen   = 1'b0;
+    lp_over_seen    = 1'b0;
+    note($sformatf("LP fill mark in %s: the fill runs %0.2f slots above the flags' mid point, which lies at %0.2f",
+                   mode, mark, flags));
+    if (bypass_mode) begin
+      if (mark < LP_BYPASS_MARK - LP_BYPASS_SPREAD || mark > LP_BYPASS_MARK + LP_BYPASS_SPREAD) begin
+        fail($sformatf("LP fill mark: the fill runs %0.2f slots above the flags' mid point in bypass, expected %0.1f +- %0.1f for filled at 32 words",
+                       mark, LP_BYPASS_MARK, LP_BYPASS_SPREAD));
+      end
+      if (flags < LP_BYPASS_FLAGS - LP_BYPASS_SPREAD || flags > LP_BYPASS_FLAGS + LP_BYPASS_SPREAD) begin
+        fail($sformatf("LP bypass path: the flags' mid point lies at %0.2f slots from the ports, expected %0.1f +- %0.1f",
+                       flags, LP_BYPASS_FLAGS, LP_BYPASS_SPREAD));
+      end
+    end else begin
+      if (mark < LP_FEC_MARK_LOW || mark > LP_FEC_MARK_HIGH) begin
+        fail($sformatf("LP fill mark: the fill runs %0.2f slots above the flags' mid point in inner-FEC mode, expected %0.1f to %0.1f for filled at %0d pairs",
+                       mark, LP_FEC_MARK_LOW, LP_FEC_MARK_HIGH, LP_FILL_PAIRS));
+      end
+      if (flags < LP_FEC_FLAGS - LP_FEC_FLAGS_SPREAD || flags > LP_FEC_FLAGS + LP_FEC_FLAGS_SPREAD) begin
+        fail($sformatf("LP staging: the flags' mid point lies at %0.2f slots from the ports, expected %0.1f +- %0.1f for %0d staging entries",
+                       flags, LP_FEC_FLAGS, LP_FEC_FLAGS_SPREAD, LP_STAGE_ENTRIES));
+      end
+    end
+  endfunction
+
+  // ==========================================================================
+  // Parity at the line pins
+  // ==========================================================================
+  // Every codeword that leaves in the inner-FEC mode must be one of the
+  // (128,120) code (specification 5.4): bits 126:120 the remainder of
+  // m(x) x^7 by g(x) = x^7 + x^3 + 1, bit 127 the even weight. The table is
+  // built by bit-serial division, apart from the model's columns, and
+  // checked against the specification's known answers. Codeword m of a
+  // frame is slots 2m and 2m+1, which line word k carries as slots 3k to
+  // 3k+2 (the pad in slot 2 of word 362).
+  function automatic logic [6:0] lp_remainder(input logic [119:0] info);
+    logic [6:0] r;
+    r = '0;
+    for (int i = 119; i >= 0; i--) begin
+      r = {r[5:0], 1'b0} ^ ((r[6] ^ info[i]) ? 7'b000_1001 : 7'b000_0000);
+    end
+    return r;
+  endfunction
+
+  function automatic void lp_build_check_table();
+    for (int b = 0; b < 15; b++) begin
+      for (int v = 0; v < 256; v++) lp_check_table[b][v] = lp_remainder(120'(v) << (8 * b));
+    end
+    lp_check_ready = 1'b1;
+    if ({^lp_remainder(120'd1) ^ 1'b1, lp_remainder(120'd1)} !== 8'h89 ||
+        {^lp_remainder(120'd1 << 119) ^ 1'b1, lp_remainder(120'd1 << 119)} !== 8'hC4) begin
+      fail("LP parity: the bench's own division misses the specification's known answers 89 and C4");
+    end
+  endfunction
+
+  function automatic void lp_check_codeword(input int lane, input int position, input int slot,
+                                            input logic [127:0] code);
+    logic [6:0] check;
+    string      weight;
+    if (!lp_check_ready) lp_build_check_table();
+    check = '0;
+    for (int b = 0; b < 15; b++) check ^= lp_check_table[b][code[8*b +: 8]];
+    lp_codewords++;
+    if (check !== code[126:120] || ^code !== 1'b0) begin
+      if (^code) weight = "odd";
+      else weight = "even";
+      fail($sformatf("LP parity: line lane %0d word %0d, codeword in slots %0d and %0d is no codeword: check bits %h, expected %h, weight %s",
+                     lane, position, slot - 1, slot, code[126:120], check, weight));
+    end
+  endfunction
+
+  function automatic void lp_parity_word(input int lane, input int position, input word_t seen);
+    int slot;
+    for (int j = 0; j < 3; j++) begin
+      if (position == MODEL_LINE_WORDS - 1 && j == 2) continue;
+      slot = 3 * position + j;
+      if (slot % 2 == 0) begin
+        lp_pending_valid[lane] = 1'b1;
+        lp_pending_slot[lane]  = slot;
+        lp_pending_data[lane]  = seen[64*j +: 64];
+      end else if (lp_pending_valid[lane] && lp_pending_slot[lane] == slot - 1) begin
+        lp_check_codeword(lane, position, slot, {seen[64*j +: 64], lp_pending_data[lane]});
+        lp_pending_valid[lane] = 1'b0;
+      end
+    end
+  endfunction
+
+  // ==========================================================================
+  // Bypass margins
+  // ==========================================================================
+  // After the bypass test's own checks, a line clock 4% fast and then 4%
+  // slow drive the bypass buffer to its two errors, from which the margins
+  // and the fill mark follow as in the inner-FEC mode.
+  task automatic lp_bypass_margins();
+    logic [31:0] data;
+    longint      restarts;
+    longint      fill;
+    deadline_ns = $realtime + 60000.0;
+    read_register(REG_RESTART_COUNT, data);
+    restarts = longint'(data[15:0]);
+    buffer_error(96, restarts + 1, 32'h0000_000F, fill);
+    buffer_error(104, restarts + 2, 32'h0000_00F0, fill);
+    if (!lp_mark_checked) fail("LP margins: the bypass buffer errors gave no fill mark");
+  endtask
+
+  // every run ends with what the checks saw
+  function automatic void lp_summary();
+    string judged;
+    judged = "";
+    if (lp_mark_checked) judged = ", fill mark and staging judged";
+    note($sformatf("LP checks: %0d starts counted, %0d codewords checked at the line pins%s", lp_starts, lp_codewords,
+                   judged));
+    if (test_name == "lock" && !lp_mark_checked) fail("LP checks: the lock test judged no fill mark");
+    if ((test_name == "workload" || test_name == "lock" || test_name == "skew") && lp_codewords == 0) begin
+      fail("LP checks: no codeword checked in the inner-FEC mode");
+    end
+  endfunction
+
+  // ==========================================================================
   // AXI4-Lite master
   // ==========================================================================
   // Inputs change a quarter period after the rising edge; handshakes are
@@ -1128,6 +1454,7 @@
     read_check(REG_CONTROL, 32'h10F);
     check_traffic(1200);
     read_check(REG_STATUS, STATUS_RUNNING | STATUS_DESKEWED | 32'hF, 32'h3F);
+    lp_bypass_margins();
   endtask
 
   // marker bit errors: three keep lock, three misses in a row drop it
@@ -1264,6 +1591,7 @@
     tolerate    = 1'b1;
     fill        = drain_fill;
     note($sformatf("line words stop at a fill of %0d slots from the ports, line clock at %0d%%", fill, percent));
+    lp_drain(percent, fill);
     read_check(REG_IRQ_STATUS, IRQ_BUFFER_ERROR, IRQ_BUFFER_ERROR | IRQ_LOCK_LOST | IRQ_SKEW_ERROR);
     wait_line(64);
     tolerate = 1'b0;
@@ -2283,6 +2611,7 @@
     endcase
     wait_line(8);
     note($sformatf("done, %0d host cycles, %0d line cycles, %0d port starts", host_cycle, line_cycle, port_starts));
+    lp_summary();
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", error_count);
     $finish;
