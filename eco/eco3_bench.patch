--- a/tb/hase_gbx_tb.sv
+++ b/tb/hase_gbx_tb.sv
@@ -773,6 +773,143 @@
   end
 
   // ==========================================================================
+  // Synchronized AXI reset
+  // ==========================================================================
+  // A copy of the design's two-stage reset synchronizer, cleared by
+  // rst_axi_n unless scan_mode is set. The bench moves rst_axi_n away from
+  // the clk_axi edges, so the copy is low in exactly the cycles in which the
+  // design's synchronized reset is.
+  logic axi_reset_raw_n;
+  logic axi_sync_first;
+  logic axi_sync_n;
+
+  assign axi_reset_raw_n = rst_axi_n || scan_mode;
+
+  always @(posedge clk_axi or negedge axi_reset_raw_n) begin
+    if (!axi_reset_raw_n) begin
+      axi_sync_first <= 1'b0;
+      axi_sync_n     <= 1'b0;
+    end else begin
+      axi_sync_first <= 1'b1;
+      axi_sync_n     <= axi_sync_first;
+    end
+  end
+
+  // Judged from the first rising edge on, since a random start can bring a
+  // falling edge at time zero, before the reset has acted.
+  always @(negedge clk_axi) begin
+    if (axi_cycle > 0 && axi_sync_n === 1'b0 && (axi_awready !== 1'b0 || axi_wready !== 1'b0 ||
+                                                 axi_arready !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)) begin
+      fail($sformatf("AXI ready or valid high while the synchronized AXI reset is asserted: aw %b w %b b %b ar %b r %b",
+                     axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid));
+    end
+  end
+
+  // ==========================================================================
+  // AXI reset release
+  // ==========================================================================
+  // E1, E2 and E3 are the first three rising clk_axi edges after rst_axi_n
+  // rises. The readies are judged at the falling edge ahead of each, low
+  // ahead of E1 and E2 and high ahead of E3, and a write and a read presented
+  // before E3 must be taken at E3.
+  function automatic void present_request(input logic [11:0] write_address, input logic [31:0] write_data,
+                                          input logic [11:0] read_address);
+    axi_bready  = 1'b1;
+    axi_rready  = 1'b1;
+    axi_awvalid = 1'b1;
+    axi_awaddr  = write_address;
+    axi_wvalid  = 1'b1;
+    axi_wdata   = write_data;
+    axi_wstrb   = 4'hF;
+    axi_arvalid = 1'b1;
+    axi_araddr  = read_address;
+  endfunction
+
+  // present: 0 a cycle ahead of the release, 1 with it, 2 after E2
+  task automatic axi_release(input int present, input longint release_fs, input logic [11:0] write_address,
+                             input logic [31:0] write_data, input logic [11:0] read_address,
+                             input logic [31:0] read_expected);
+    string       when;
+    logic [2:0]  readies;
+    logic [2:0]  expected;
+    logic [1:0]  write_response;
+    logic [1:0]  read_response;
+    logic [31:0] read_data;
+    bit          write_done;
+    bit          read_done;
+    int          waited;
+    int          errors_before;
+    errors_before = error_count;
+    when = present == 0 ? "in reset" : present == 1 ? "with the release" : "after E2";
+    if (present == 0) begin
+      axi_drive_point();
+      present_request(write_address, write_data, read_address);
+    end
+    @(posedge clk_axi);
+    #(fs(release_fs));
+    rst_axi_n = 1'b1;
+    if (present == 1) present_request(write_address, write_data, read_address);
+
+    // readies ahead of E1, E2 and E3
+    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
+      if (present == 2 && edge_number == 3) begin
+        #(fs(axi_period_fs / 4));
+        present_request(write_address, write_data, read_address);
+      end
+      @(negedge clk_axi);
+      readies  = {axi_awready, axi_wready, axi_arready};
+      expected = edge_number < 3 ? 3'b000 : 3'b111;
+      if (readies !== expected) begin
+        fail($sformatf("AXI release, request %s: awready wready arready %b ahead of E%0d, expected %b",
+                       when, readies, edge_number, expected));
+      end
+      if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
+        fail($sformatf("AXI release, request %s: bvalid %b rvalid %b ahead of E%0d",
+                       when, axi_bvalid, axi_rvalid, edge_number));
+      end
+      @(posedge clk_axi);
+    end
+
+    // taken at E3, so the readies are low until the responses
+    #(fs(axi_period_fs / 4));
+    axi_awvalid = 1'b0;
+    axi_wvalid  = 1'b0;
+    axi_arvalid = 1'b0;
+    write_done  = 1'b0;
+    read_done   = 1'b0;
+    waited      = 0;
+    while (!(write_done && read_done) && waited < 8) begin
+      @(negedge clk_axi);
+      if (waited == 0 && {axi_awready, axi_wready, axi_arready} !== 3'b000) begin
+        fail($sformatf("AXI release, request %s: awready wready arready %b after E3, the request was not taken there",
+                       when, {axi_awready, axi_wready, axi_arready}));
+      end
+      if (axi_bvalid === 1'b1 && !write_done) begin
+        write_response = axi_bresp;
+        write_done     = 1'b1;
+      end
+      if (axi_rvalid === 1'b1 && !read_done) begin
+        read_data     = axi_rdata;
+        read_response = axi_rresp;
+        read_done     = 1'b1;
+      end
+      waited++;
+    end
+    @(posedge clk_axi);
+    if (!write_done || write_response !== OKAY) begin
+      fail($sformatf("AXI release, request %s: write %h to %h %s", when, write_data, write_address,
+                     write_done ? $sformatf("response %b", write_response) : "without a response"));
+    end
+    if (!read_done || read_response !== OKAY || read_data !== read_expected) begin
+      fail($sformatf("AXI release, request %s: read %h %s, expected %h", when, read_address,
+                     read_done ? $sformatf("%h response %b", read_data, read_response) : "without data", read_expected));
+    end
+    if (error_count == errors_before) begin
+      note($sformatf("AXI release: write %h and read %h presented %s, taken at E3", write_address, read_address, when));
+    end
+  endtask
+
+  // ==========================================================================
   // Port sequences
   // ==========================================================================
   logic [31:0] control_value;
@@ -1362,15 +1499,16 @@
     read_check(REG_RESTART_COUNT, 32'h0);
     host_reset(0.50, 1'b0);
 
-    // AXI reset disables the lanes, and the port stays down
+    // AXI reset disables the lanes, and the port stays down. It asserts a
+    // third of a period after the rising edge, not half, since the monitors
+    // sample at the falling edge and would race it there.
     tolerate = 1'b1;
     monitor_on = 1'b1;
     @(posedge clk_axi);
-    #(fs(axi_period_fs / 2));
-    rst_axi_n = 1'b0;
-    wait_axi(4);
     #(fs(axi_period_fs / 3));
-    rst_axi_n = 1'b1;
+    rst_axi_n = 1'b0;
+    wait_axi(3);
+    axi_release(1, axi_period_fs / 3, REG_IRQ_ENABLE, 32'h15, REG_CONTROL, 32'h0);
     write_check(REG_IRQ_ENABLE, 32'h15, OKAY);
     read_check(REG_IRQ_ENABLE, 32'h15);
     read_check(REG_CONTROL, 32'h0);
@@ -1413,6 +1551,14 @@
     // reset asserted just before an edge with every valid high
     reset_at_handshake();
 
+    // a request presented while rst_axi_n is low also waits for E3
+    @(posedge clk_axi);
+    #(fs(axi_period_fs / 3));
+    rst_axi_n = 1'b0;
+    wait_axi(2);
+    axi_release(0, axi_period_fs / 5, REG_IRQ_ENABLE, IRQ_PORT_UP, REG_ID, ID_VALUE);
+    read_check(REG_IRQ_ENABLE, IRQ_PORT_UP);
+
     start_before_first_snapshot();
   endtask
 
@@ -1525,10 +1671,9 @@
     axi_awvalid = 1'b0;
     axi_wvalid  = 1'b0;
     axi_arvalid = 1'b0;
-    wait_axi(5);
-    #(fs(axi_period_fs / 7));
-    rst_axi_n  = 1'b1;
+    wait_axi(4);
     monitor_on = 1'b1;
+    axi_release(2, axi_period_fs / 7, REG_IRQ_STATUS, 32'h1F, REG_IRQ_ENABLE, 32'h0);
     read_check(REG_IRQ_ENABLE, 32'h0);
     read_check(REG_ID, ID_VALUE);
     wait_axi(20);
@@ -1923,8 +2068,10 @@
   // release must be refused, and the test goes on.
   task automatic axi_reset_in_bist();
     poll_register(REG_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY, 400, "BIST busy before the AXI reset");
+
+    // off the falling edge, where the monitors sample
     @(posedge clk_axi);
-    #(fs(axi_period_fs / 2));
+    #(fs(axi_period_fs / 3));
     rst_axi_n = 1'b0;
     wait_axi(3);
     #(fs(axi_period_fs / 3));
