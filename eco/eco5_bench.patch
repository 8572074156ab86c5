--- a/tb/hase_gbx_tb.sv
+++ b/tb/hase_gbx_tb.sv
@@ -1560,6 +1560,15 @@
     read_check(REG_IRQ_ENABLE, IRQ_PORT_UP);
 
     start_before_first_snapshot();
+    reset_axi_at_event();
+
+    // short resets in traffic
+    expect_quiet = 1'b0;
+    enable_port(4'hF, 1'b0);
+    wait_port_up("short resets", bring_up_limit());
+    reset_axi_held();
+    reset_host_pulse();
+    reset_line_pulse();
   endtask
 
   // The host domain leaves reset at the third clk_host edge after the
@@ -1832,6 +1841,9 @@
     enable_port(4'hF, 1'b0);
     wait_port_up("after BIST", bring_up_limit());
     check_traffic(MODEL_LINE_WORDS + 10);
+
+    // CONTROL to zero and back in traffic
+    control_toggle();
   endtask
 
   // a second address waits for the response of the first
@@ -2193,6 +2205,533 @@
   endtask
 
   // ==========================================================================
+  // Short resets and CONTROL changes in traffic
+  // ==========================================================================
+  real  host_rise_ns = 0.0;
+  real  line_rise_ns = 0.0;
+  bit   zero_watch   = 1'b0;
+  event control_performed;
+
+  always @(posedge clk_host) host_rise_ns = $realtime;
+  always @(posedge clk_line) line_rise_ns = $realtime;
+
+  // fixed draws from the run's seed
+  function automatic real drawn(input int index, input real low, input real high);
+    return low + (high - low) * real'(mix64(seed ^ (64'h5EED_0000 + 64'(index))) % 64'd10000) / 10000.0;
+  endfunction
+
+  function automatic int drawn_count(input int index, input int count);
+    return int'(mix64(seed ^ (64'h5EED_8000 + 64'(index))) % 64'(count));
+  endfunction
+
+  // A pulse that starts at a phase of its clock and is released at least
+  // 5% of a period away from a rising edge, where the synchronizer would
+  // race the release.
+  function automatic real pulse_phase(input int index, input real width);
+    real phase;
+    real release_phase;
+    for (int attempt = 0; attempt < 64; attempt++) begin
+      phase = drawn(100 * index + attempt, 0.05, 0.95);
+      release_phase = phase + width - real'(int'($floor(phase + width)));
+      if (release_phase >= 0.05 && release_phase <= 0.95) return phase;
+    end
+    return 0.5;
+  endfunction
+
+  // At an edge the time of that edge may not be stored yet, so a whole
+  // period counts as phase zero.
+  function automatic real clock_phase(input real rise_ns, input longint period_fs);
+    real phase;
+    phase = ($realtime - rise_ns) / fs(period_fs);
+    phase = phase - $floor(phase);
+    return phase > 0.995 ? 0.0 : phase;
+  endfunction
+
+  function automatic string clock_phases();
+    return $sformatf("phase host %0.2f line %0.2f axi %0.2f", clock_phase(host_rise_ns, host_period_fs),
+                     clock_phase(line_rise_ns, line_period_fs), clock_phase(axi_edge_ns, axi_period_fs));
+  endfunction
+
+  // Every line lane must be zero from a number of rising clk_line edges on,
+  // for a number of cycles or until zero_watch is cleared. The cycles in
+  // which some lane sends a word are counted and reported once.
+  task automatic watch_line_zero(input int edges, input int cycles, input string what, output int busy);
+    int    first_edge;
+    int    first_lane;
+    word_t first_word;
+    busy = 0;
+    first_edge = 0;
+    first_lane = 0;
+    first_word = '0;
+    repeat (edges) @(posedge clk_line);
+    for (int edge_number = edges; edge_number < edges + cycles && zero_watch; edge_number++) begin
+      @(negedge clk_line);
+      for (int i = 0; i < 4; i++) begin
+        if (line_data[i] !== '0) begin
+          if (busy == 0) begin
+            first_edge = edge_number;
+            first_lane = i;
+            first_word = line_data[i];
+          end
+          busy++;
+          break;
+        end
+      end
+      @(posedge clk_line);
+    end
+    if (busy > 0) begin
+      fail($sformatf("%s: line lanes send words in %0d cycles from rising clk_line edge %0d on, first lane %0d %h after edge %0d",
+                     what, busy, edges, first_lane, first_word, first_edge));
+    end
+  endtask
+
+  // LOCK_LOST, BUFFER_ERROR and PORT_UP against the expected events, with
+  // axi_irq from the enabled ones, then cleared
+  task automatic check_events(input logic [31:0] expected, input logic [31:0] enabled, input string what);
+    logic [31:0] irq_status;
+    string       names [3];
+    logic [31:0] bits [3];
+    bit          irq_expected;
+    names = '{"LOCK_LOST", "BUFFER_ERROR", "PORT_UP"};
+    bits  = '{IRQ_LOCK_LOST, IRQ_BUFFER_ERROR, IRQ_PORT_UP};
+    read_register(REG_IRQ_STATUS, irq_status);
+    for (int b = 0; b < 3; b++) begin
+      if ((expected & bits[b]) != 0 && (irq_status & bits[b]) == 0) begin
+        fail($sformatf("%s not set in IRQ_STATUS (%h) %s", names[b], irq_status, what));
+      end
+      if ((expected & bits[b]) == 0 && (irq_status & bits[b]) != 0) begin
+        fail($sformatf("%s set in IRQ_STATUS (%h) %s", names[b], irq_status, what));
+      end
+    end
+    irq_expected = (expected & enabled) != 0;
+    if (axi_irq !== irq_expected) begin
+      fail($sformatf("axi_irq %b with IRQ_STATUS %h and IRQ_ENABLE %h %s", axi_irq, irq_status, enabled, what));
+    end
+    write_check(REG_IRQ_STATUS, 32'h1F, OKAY);
+    wait_axi(2);
+    if (axi_irq !== 1'b0) fail($sformatf("axi_irq high after IRQ_STATUS was cleared %s", what));
+  endtask
+
+  // ==========================================================================
+  // AXI reset held in traffic
+  // ==========================================================================
+  // CONTROL clears at the first clk_axi edge in reset, so the line lanes
+  // must be zero 40 line cycles later and stay zero up to the release. Each
+  // reset starts and ends with the port up.
+  localparam int AXI_HELD_PHASES     = 8;
+  localparam int AXI_HELD_CYCLES     = 300;
+  localparam int AXI_HELD_LINE_EDGES = 40;
+
+  task automatic reset_axi_held();
+    real   offset;
+    string what;
+    int    busy;
+    deadline_ns = $realtime + AXI_HELD_PHASES * 9000.0;
+    for (int k = 0; k < AXI_HELD_PHASES; k++) begin
+      check_traffic(40);
+
+      // The assertion takes either half of the clk_axi period in turn and
+      // stays 5% of a period off both edges, since the monitors sample at
+      // the falling one.
+      wait_host(drawn_count(k, 97));
+      offset = drawn(k, 0.05, 0.45) + (k % 2 == 1 ? 0.5 : 0.0);
+      tolerate = 1'b1;
+      @(posedge clk_axi);
+      #(offset * fs(axi_period_fs));
+      what = $sformatf("AXI reset %0d at %s", k, clock_phases());
+      note(what);
+      zero_watch = 1'b1;
+      rst_axi_n  = 1'b0;
+      fork
+        begin
+          @(posedge clk_axi);
+          watch_line_zero(AXI_HELD_LINE_EDGES, 1 << 30, what, busy);
+        end
+        begin
+          wait_axi(AXI_HELD_CYCLES);
+          #(fs(axi_period_fs / 3));
+          zero_watch = 1'b0;
+          rst_axi_n  = 1'b1;
+        end
+      join
+
+      // CONTROL and STATUS are trusted once the first snapshot is in
+      control_value = 32'h0;
+      wait_axi(40);
+      read_check(REG_CONTROL, 32'h0);
+      poll_register(REG_STATUS, 32'h3F, 32'h0, 4000, $sformatf("lanes down after %s", what));
+      wait_line(64);
+      expect_lanes = '0;
+      tolerate     = 1'b0;
+      enable_port(4'hF, 1'b0);
+      wait_port_up($sformatf("after AXI reset %0d", k), bring_up_limit());
+    end
+  endtask
+
+  task automatic test_reset_axi_held();
+    set_offsets(0, 1, 0, 2);
+    set_skews(2, 0, 7, 3);
+    power_on_reset();
+    enable_port(4'hF, 1'b0);
+    wait_port_up("AXI resets", bring_up_limit());
+    reset_axi_held();
+  endtask
+
+  // ==========================================================================
+  // Short host reset
+  // ==========================================================================
+  // After each pulse the port comes back up from DOWN, then lane 0 loses
+  // lock and the last pulses also meet a buffer error. Every event must set
+  // its IRQ_STATUS bit and raise axi_irq.
+  localparam int  HOST_PULSES = 8;
+  localparam real HOST_PULSE_WIDTHS [4] = '{0.3, 1.0, 1.8, 2.5};
+
+  task automatic reset_host_pulse();
+    real         width;
+    real         phase;
+    string       what;
+    longint      fill;
+    logic [31:0] enabled;
+    deadline_ns = $realtime + 20000.0 + HOST_PULSES * 20000.0;
+    enabled = IRQ_LOCK_LOST | IRQ_SKEW_ERROR | IRQ_BUFFER_ERROR;
+    write_check(REG_IRQ_ENABLE, enabled, OKAY);
+
+    // registers while rst_host_n is held
+    host_reset(0.40, 1'b1, 7);
+    read_check(REG_RESTART_COUNT, 32'h0);
+
+    for (int k = 0; k < HOST_PULSES; k++) begin
+      width = HOST_PULSE_WIDTHS[k % 4];
+      phase = pulse_phase(k, width);
+      write_check(REG_IRQ_STATUS, 32'h1F, OKAY);
+      wait_host(drawn_count(k, 53));
+      tolerate = 1'b1;
+      @(posedge clk_host);
+      #(phase * fs(host_period_fs));
+      what = $sformatf("after host reset %0d of %0.1f cycles at %s", k, width, clock_phases());
+      note(what);
+      rst_host_n = 1'b0;
+      #(width * fs(host_period_fs));
+      rst_host_n = 1'b1;
+      wait_port_down($sformatf("host reset %0d", k), 4'hF);
+      wait_port_up($sformatf("host reset %0d", k), bring_up_limit() + longint'(MODEL_MARKER_GAP));
+      read_check(REG_RESTART_COUNT, 32'h0);
+      check_events(IRQ_PORT_UP, enabled, $sformatf("on the bring-up %s", what));
+
+      lose_lock(0, 0);
+      check_events(IRQ_LOCK_LOST | IRQ_PORT_UP, enabled, $sformatf("on the loss of lock %s", what));
+      if (k >= HOST_PULSES - 2) begin
+        buffer_error(96, 2, 32'h0000_000F, fill);
+        check_events(IRQ_BUFFER_ERROR | IRQ_PORT_UP, enabled, $sformatf("on the buffer error %s", what));
+      end
+    end
+  endtask
+
+  task automatic test_reset_host_pulse();
+    set_offsets(0, 0, 1, 0);
+    set_skews(4, 0, 9, 2);
+    power_on_reset();
+    enable_port(4'hF, 1'b0);
+    wait_port_up("host pulses", bring_up_limit());
+    reset_host_pulse();
+  endtask
+
+  // ==========================================================================
+  // Short line reset
+  // ==========================================================================
+  // The line lanes must be zero from the second rising clk_line edge after
+  // the assertion. The watch covers the first 200 cycles, after which the
+  // line checker takes every word up to the new start of the restart.
+  localparam real LINE_PULSE_WIDTHS [5] = '{0.1, 0.5, 1.0, 1.5, 1.8};
+  localparam int  LINE_PULSE_WATCH      = 200;
+
+  task automatic reset_line_pulse();
+    real         width;
+    real         phase;
+    string       what;
+    int          busy;
+    logic [31:0] data;
+    longint      restarts;
+    deadline_ns = $realtime + $size(LINE_PULSE_WIDTHS) * 9000.0;
+    for (int k = 0; k < $size(LINE_PULSE_WIDTHS); k++) begin
+      check_traffic(40);
+      read_register(REG_RESTART_COUNT, data);
+      restarts = longint'(data[15:0]);
+      width = LINE_PULSE_WIDTHS[k];
+      phase = pulse_phase(k, width);
+      wait_line(drawn_count(k, 61));
+      tolerate = 1'b1;
+      @(posedge clk_line);
+      #(phase * fs(line_period_fs));
+      what = $sformatf("line reset %0d of %0.1f cycles at %s", k, width, clock_phases());
+      note(what);
+      zero_watch = 1'b1;
+      fork
+        watch_line_zero(2, LINE_PULSE_WATCH, what, busy);
+        begin
+          rst_line_n = 1'b0;
+          #(width * fs(line_period_fs));
+          rst_line_n = 1'b1;
+        end
+      join
+      tolerate = 1'b0;
+      wait_port_up($sformatf("after %s", what), bring_up_limit() + longint'(MODEL_MARKER_GAP));
+      read_check(REG_RESTART_COUNT, 32'(restarts + 1), 32'hFFFF);
+    end
+  endtask
+
+  task automatic test_reset_line_pulse();
+    set_offsets(1, 0, 0, 2);
+    set_skews(0, 6, 3, 11);
+    power_on_reset();
+    enable_port(4'hF, 1'b0);
+    wait_port_up("line pulses", bring_up_limit());
+    reset_line_pulse();
+  endtask
+
+  // ==========================================================================
+  // CONTROL to zero and back
+  // ==========================================================================
+  // E0 takes both handshakes of a write of zero to CONTROL, which is
+  // performed at E1. The write of 4'hF is presented hold edges after E1,
+  // so with hold 0 its valids are already up when the readies rise at E2,
+  // and the slave performs it when it is ready. The lanes must fall to
+  // DOWN whatever the spacing.
+  localparam int TOGGLE_TRIES      = 8;
+  localparam int TOGGLE_LINE_EDGES = 30;
+  localparam int TOGGLE_WATCH      = 200;
+  localparam int TOGGLE_TIMEOUT    = 64;
+
+  task automatic control_change(input int hold, input string what, output int busy);
+    logic [1:0] first_response;
+    logic [1:0] second_response;
+    bit         address_done;
+    bit         data_done;
+    bit         address_shake;
+    bit         data_shake;
+    bit         response_seen;
+    int         edge_number;
+    int         taken_edge;
+    int         waited;
+    busy          = 0;
+    zero_watch    = 1'b1;
+    response_seen = 1'b0;
+    fork
+      begin
+        @(control_performed);
+        watch_line_zero(TOGGLE_LINE_EDGES, TOGGLE_WATCH, what, busy);
+      end
+      begin
+        // E0: write of zero
+        axi_drive_point();
+        axi_bready  = 1'b1;
+        axi_awvalid = 1'b1;
+        axi_awaddr  = REG_CONTROL;
+        axi_wvalid  = 1'b1;
+        axi_wdata   = 32'h0;
+        axi_wstrb   = 4'b0001;
+        @(negedge clk_axi);
+        if (axi_awready !== 1'b1 || axi_wready !== 1'b1) begin
+          fail($sformatf("%s: awready %b wready %b ahead of E0 with no write held", what, axi_awready, axi_wready));
+        end
+        @(posedge clk_axi);
+        #(fs(axi_period_fs / 4));
+        axi_awvalid = 1'b0;
+        axi_wvalid  = 1'b0;
+
+        // E1: performed, and the next write follows hold edges later
+        @(posedge clk_axi);
+        -> control_performed;
+        edge_number = 1;
+        #(fs(axi_period_fs / 4));
+        if (axi_bvalid !== 1'b1) fail($sformatf("%s: no write response at E1", what));
+        first_response = axi_bresp;
+        repeat (hold) begin
+          @(posedge clk_axi);
+          edge_number++;
+          #(fs(axi_period_fs / 4));
+        end
+        axi_awvalid = 1'b1;
+        axi_awaddr  = REG_CONTROL;
+        axi_wvalid  = 1'b1;
+        axi_wdata   = 32'h0000_000F;
+        axi_wstrb   = 4'b0001;
+
+        // second write, at whatever edges the slave takes it
+        address_done = 1'b0;
+        data_done    = 1'b0;
+        waited       = 0;
+        while (!(address_done && data_done) && waited < TOGGLE_TIMEOUT) begin
+          @(negedge clk_axi);
+          address_shake = axi_awvalid && axi_awready;
+          data_shake    = axi_wvalid && axi_wready;
+          axi_drive_point();
+          edge_number++;
+          if (address_shake) begin
+            axi_awvalid  = 1'b0;
+            address_done = 1'b1;
+          end
+          if (data_shake) begin
+            axi_wvalid = 1'b0;
+            data_done  = 1'b1;
+          end
+          waited++;
+        end
+        taken_edge = edge_number;
+        if (!(address_done && data_done)) begin
+          fail($sformatf("%s: write of 4'hF not taken in %0d clk_axi cycles", what, TOGGLE_TIMEOUT));
+          axi_awvalid = 1'b0;
+          axi_wvalid  = 1'b0;
+        end
+        waited = 0;
+        while (!response_seen && waited < TOGGLE_TIMEOUT) begin
+          @(negedge clk_axi);
+          response_seen   = axi_bvalid === 1'b1;
+          second_response = axi_bresp;
+          if (!response_seen) begin
+            @(posedge clk_axi);
+            edge_number++;
+          end
+          waited++;
+        end
+        @(posedge clk_axi);
+        if (!response_seen) fail($sformatf("%s: no response to the write of 4'hF in %0d clk_axi cycles", what, TOGGLE_TIMEOUT));
+        if (first_response !== OKAY || (response_seen && second_response !== OKAY)) begin
+          fail($sformatf("%s: responses %b and %b, expected OKAY", what, first_response, second_response));
+        end
+        note($sformatf("CONTROL written to zero at E1 and to 4'hF at E%0d, handshakes at E%0d", edge_number, taken_edge));
+      end
+    join
+  endtask
+
+  task automatic control_toggle();
+    int          hold;
+    int          busy;
+    string       what;
+    logic [31:0] data;
+    longint      restarts;
+    deadline_ns = $realtime + (TOGGLE_TRIES + 2) * 10000.0;
+
+    // tight tries, then two with the writes four and seven cycles apart
+    for (int k = 0; k < TOGGLE_TRIES + 2; k++) begin
+      hold = k < TOGGLE_TRIES ? 0 : k == TOGGLE_TRIES ? 2 : 5;
+      check_traffic(40);
+      write_check(REG_IRQ_STATUS, 32'h1F, OKAY);
+      read_register(REG_RESTART_COUNT, data);
+      restarts = longint'(data[15:0]);
+      wait_axi(drawn_count(k, 29));
+      what = $sformatf("CONTROL change %0d, second write presented %0d edges after E1, %s", k, hold, clock_phases());
+      note(what);
+      tolerate = 1'b1;
+      control_change(hold, what, busy);
+
+      // a port that never fell is taken down for the next try
+      if (busy > 0) begin
+        take_down();
+        enable_port(4'hF, 1'b0);
+        wait_port_up($sformatf("after %s", what), bring_up_limit());
+        continue;
+      end
+      tolerate = 1'b0;
+      wait_port_up($sformatf("after %s", what), bring_up_limit() + longint'(MODEL_MARKER_GAP));
+      read_check(REG_IRQ_STATUS, IRQ_PORT_UP, IRQ_PORT_UP | IRQ_LOCK_LOST | IRQ_BUFFER_ERROR);
+      read_check(REG_RESTART_COUNT, 32'(restarts), 32'hFFFF);
+    end
+  endtask
+
+  task automatic test_control_toggle();
+    set_offsets(2, 0, 1, 0);
+    set_skews(5, 1, 0, 8);
+    power_on_reset();
+    enable_port(4'hF, 1'b0);
+    wait_port_up("CONTROL changes", bring_up_limit());
+    control_toggle();
+  endtask
+
+  // ==========================================================================
+  // AXI reset around an event
+  // ==========================================================================
+  // BIST_DONE is raised a fixed number of host cycles after the START
+  // response for given clock phases (3,628 measured, within a cycle). Each
+  // test of the sweep asserts rst_axi_n at an offset from that time. An
+  // event raised less than five host cycles before the assertion, or later,
+  // must set its bit with the first snapshot after the release, so the bit
+  // is required below that offset less the spread of the estimate. The
+  // first test checks the estimate against axi_irq, which follows the event
+  // by at least three clk_axi cycles.
+  localparam int EVENT_CYCLES      = 3628;
+  localparam int EVENT_SPREAD      = 2;
+  localparam int EVENT_IRQ_DELAY   = 6;
+  localparam int EVENT_KEPT_BEFORE = 5;
+  localparam int EVENT_FIRST       = -4;
+  localparam int EVENT_LAST        = 8;
+
+  task automatic reset_axi_at_event();
+    longint      start;
+    longint      target;
+    real         offset;
+    string       what;
+    logic [31:0] irq_status;
+    logic [31:0] data;
+    deadline_ns = $realtime + (EVENT_LAST - EVENT_FIRST + 2) * 5000.0;
+
+    // event time as seen on axi_irq
+    write_check(REG_IRQ_ENABLE, IRQ_BIST_DONE, OKAY);
+    write_check(REG_IRQ_STATUS, 32'h1F, OKAY);
+    start_bist("ahead of the event sweep");
+    start = host_cycle;
+    wait_interrupt(4000, "BIST_DONE ahead of the event sweep");
+    note($sformatf("BIST_DONE on axi_irq %0d host cycles after the START response", host_cycle - start));
+    if (host_cycle - start < EVENT_CYCLES - EVENT_SPREAD + EVENT_IRQ_DELAY) begin
+      fail($sformatf("BIST_DONE on axi_irq %0d host cycles after the START response, expected no earlier than %0d",
+                     host_cycle - start, EVENT_CYCLES - EVENT_SPREAD + EVENT_IRQ_DELAY));
+    end
+    write_check(REG_IRQ_ENABLE, 32'h0, OKAY);
+
+    for (int offset_cycles = EVENT_FIRST; offset_cycles <= EVENT_LAST; offset_cycles++) begin
+      write_check(REG_IRQ_STATUS, 32'h1F, OKAY);
+      wait_host(drawn_count(offset_cycles + 16, 23));
+      start_bist($sformatf("for the AXI reset %0d cycles after the event", offset_cycles));
+      start  = host_cycle;
+      target = start + EVENT_CYCLES + offset_cycles;
+      while (host_cycle < target) @(posedge clk_host);
+
+      // off the falling clk_axi edge, where the monitors sample
+      @(posedge clk_axi);
+      #(fs(axi_period_fs / 3));
+      offset = real'(host_cycle - start - EVENT_CYCLES) + ($realtime - host_edge_ns) / fs(host_period_fs);
+      what = $sformatf("AXI reset %0.1f host cycles after the expected BIST_DONE event", offset);
+      note(what);
+      rst_axi_n = 1'b0;
+      wait_axi(3);
+      #(fs(axi_period_fs / 3));
+      rst_axi_n = 1'b1;
+
+      // first snapshot with the test ended
+      start = host_cycle;
+      forever begin
+        read_register(REG_STATUS, data);
+        if ((data & (STATUS_BIST_DONE | STATUS_BIST_BUSY)) == STATUS_BIST_DONE) break;
+        if (host_cycle - start > 400) fatal($sformatf("BIST not ended 400 host cycles after the %s", what));
+        wait_axi(2);
+      end
+      read_register(REG_IRQ_STATUS, irq_status);
+      note($sformatf("IRQ_STATUS %h after the %s", irq_status, what));
+      if (offset + EVENT_SPREAD < real'(EVENT_KEPT_BEFORE) && (irq_status & IRQ_BIST_DONE) == 0) begin
+        fail($sformatf("BIST_DONE not set in IRQ_STATUS (%h) after the %s", irq_status, what));
+      end
+    end
+    write_check(REG_IRQ_STATUS, 32'h1F, OKAY);
+  endtask
+
+  task automatic test_reset_axi_event();
+    set_offsets(0, 1, 0, 0);
+    set_skews(3, 0, 5, 1);
+    power_on_reset();
+    reset_axi_at_event();
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
   initial begin : main
@@ -2271,15 +2810,20 @@
     streams_on = 1'b1;
     clocks_on  = 1'b1;
     case (test_name)
-      "workload": test_workload();
-      "bypass":   test_bypass();
-      "lock":     test_lock();
-      "skew":     test_skew();
-      "resets":   test_resets();
-      "axi":      test_axi();
-      "bist":     test_bist();
-      "idle":     test_idle();
-      default:    fail($sformatf("unknown test %s", test_name));
+      "workload":         test_workload();
+      "bypass":           test_bypass();
+      "lock":             test_lock();
+      "skew":             test_skew();
+      "resets":           test_resets();
+      "axi":              test_axi();
+      "bist":             test_bist();
+      "idle":             test_idle();
+      "reset_axi_held":   test_reset_axi_held();
+      "reset_host_pulse": test_reset_host_pulse();
+      "reset_line_pulse": test_reset_line_pulse();
+      "control_toggle":   test_control_toggle();
+      "reset_axi_event":  test_reset_axi_event();
+      default:            fail($sformatf("unknown test %s", test_name));
     endcase
     wait_line(8);
     note($sformatf("done, %0d host cycles, %0d line cycles, %0d port starts", host_cycle, line_cycle, port_starts));
