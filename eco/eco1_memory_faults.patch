--- a/tb/models/fakeregfile_64x64.sv
+++ b/tb/models/fakeregfile_64x64.sv
@@ -9,7 +9,11 @@
 // +mem_stuck_row=R the bit is held in row R alone.
 // +mem_fault=PATH:BIT:VALUE holds a bit in the same way, in every row, but
 // the bench is not told of it and expects a clean BIST. Several faults are
-// separated by commas.
+// separated by commas, and each entry may also be PATH:join:ROW:ROW (two
+// rows share one content), PATH:alias:ROW:ROW (a write of the first row
+// also writes the second, and reads are unaffected), PATH:rise:ROW:BIT (a cell that holds 0 keeps 0
+// when 1 is written) or PATH:fall:ROW:BIT (a cell that holds 1 keeps 1).
+// A cell that holds X takes the first write of either value.
 module fakeregfile_64x64 (
   input  wire        wclk,
   input  wire        rclk,
@@ -22,6 +26,8 @@
   output reg  [63:0] rdata_out
 );
 
+  localparam int ROWS = 64;
+
   reg [63:0] mem [0:64-1];
 
   // last edges, for the same-row check
@@ -39,11 +45,17 @@
   integer    stuck_row;
   reg        stuck_here;
 
-  // unannounced fault
+  // unannounced faults
   string     fault_list;
-  integer    fault_bit;
-  integer    fault_value;
-  reg        fault_here;
+  reg [63:0] fault_ones;
+  reg [63:0] fault_zeros;
+  reg        fault_join;
+  reg        fault_alias;
+  integer    fault_alias_to [0:ROWS-1];
+  reg [5:0]  fault_row [0:ROWS-1];
+  reg        fault_transition;
+  reg [63:0] fault_no_rise [0:ROWS-1];
+  reg [63:0] fault_no_fall [0:ROWS-1];
 
   function automatic string plain(input string text);
     string kept;
@@ -114,13 +126,50 @@
     return text.atoi();
   endfunction
 
+  // Rows up to 127 pass here, since an entry may name the larger model. The
+  // memory that the path names checks the row against its own size.
+  function automatic bit well_formed(input string fields [$]);
+    if (fields.size() == 3) begin
+      return fields[0] != "" && whole(fields[1]) >= 0 && whole(fields[1]) <= 63 &&
+             whole(fields[2]) >= 0 && whole(fields[2]) <= 1;
+    end
+    if (fields.size() != 4 || fields[0] == "" || whole(fields[2]) < 0 || whole(fields[2]) > 127) return 1'b0;
+    if (fields[1] == "join" || fields[1] == "alias") begin
+      return whole(fields[3]) >= 0 && whole(fields[3]) <= 127 && whole(fields[3]) != whole(fields[2]);
+    end
+    if (fields[1] == "rise" || fields[1] == "fall") return whole(fields[3]) >= 0 && whole(fields[3]) <= 63;
+    return 1'b0;
+  endfunction
+
+  // the groups of both rows become one
+  function automatic void join_rows(input int first, input int second);
+    reg [5:0] kept;
+    reg [5:0] moved;
+    kept  = fault_row[first];
+    moved = fault_row[second];
+    for (int r = 0; r < ROWS; r++) begin
+      if (fault_row[r] == moved) fault_row[r] = kept;
+    end
+  endfunction
+
   initial begin
     string entries [$];
     string fields [$];
     int    start;
-    fault_here  = 1'b0;
-    fault_bit   = 0;
-    fault_value = 0;
+    int    row;
+    int    other;
+    int    position;
+    fault_ones       = '0;
+    fault_zeros      = '0;
+    fault_join       = 1'b0;
+    fault_alias      = 1'b0;
+    fault_transition = 1'b0;
+    for (int r = 0; r < ROWS; r++) begin
+      fault_row[r]     = r[5:0];
+      fault_alias_to[r] = -1;
+      fault_no_rise[r] = '0;
+      fault_no_fall[r] = '0;
+    end
     if ($value$plusargs("mem_fault=%s", fault_list)) begin
       start = 0;
       for (int i = 0; i <= fault_list.len(); i++) begin
@@ -138,15 +187,51 @@
             start = i + 1;
           end
         end
-        if (fields.size() != 3 || fields[0] == "" || whole(fields[1]) < 0 || whole(fields[1]) > 63 ||
-            whole(fields[2]) < 0 || whole(fields[2]) > 1) begin
-          $fatal(1, "mem_fault: '%s' is not PATH:BIT:VALUE with BIT 0 to 63 and VALUE 0 or 1", entries[e]);
-        end
-        if (contains($sformatf("%m"), fields[0])) begin
-          fault_here  = 1'b1;
-          fault_bit   = whole(fields[1]);
-          fault_value = whole(fields[2]);
-          $display("mem_fault: bit %0d of %m (64x64) held at %0d", fault_bit, fault_value);
+        if (!well_formed(fields)) begin
+          $fatal(1, "mem_fault: '%s' is not %s, with BIT 0 to 63, VALUE 0 or 1, ROW 0 to 127 and two rows that differ",
+                 entries[e], "PATH:BIT:VALUE, PATH:join:ROW:ROW, PATH:alias:ROW:ROW, PATH:rise:ROW:BIT or PATH:fall:ROW:BIT");
+        end
+        if (!contains($sformatf("%m"), fields[0])) continue;
+
+        // stuck read-data bit
+        if (fields.size() == 3) begin
+          position = whole(fields[1]);
+          fault_ones[position]  = whole(fields[2]) == 1;
+          fault_zeros[position] = whole(fields[2]) == 0;
+          $display("mem_fault: bit %0d of %m (64x64) held at %0d", position, whole(fields[2]));
+          continue;
+        end
+
+        row      = whole(fields[2]);
+        other    = whole(fields[3]);
+        position = whole(fields[3]);
+        if (row >= ROWS || ((fields[1] == "join" || fields[1] == "alias") && other >= ROWS)) begin
+          $fatal(1, "mem_fault: '%s' names a row beyond %m (64x64)", entries[e]);
+        end
+        if (fields[1] == "join") begin
+          fault_join = 1'b1;
+          join_rows(row, other);
+          $display("mem_fault: rows %0d and %0d of %m (64x64) joined", row, other);
+        end else if (fields[1] == "alias") begin
+          fault_alias         = 1'b1;
+          fault_alias_to[row] = other;
+          $display("mem_fault: row %0d written into row %0d of %m (64x64) aliased", row, other);
+        end else if (fields[1] == "rise") begin
+          fault_transition             = 1'b1;
+          fault_no_rise[row][position] = 1'b1;
+          $display("mem_fault: row %0d bit %0d of %m (64x64) cannot rise", row, position);
+        end else begin
+          fault_transition             = 1'b1;
+          fault_no_fall[row][position] = 1'b1;
+          $display("mem_fault: row %0d bit %0d of %m (64x64) cannot fall", row, position);
+        end
+      end
+
+      // A transition fault in a joined row stays with the shared content.
+      for (int r = 0; r < ROWS; r++) begin
+        if (fault_row[r] != r[5:0]) begin
+          fault_no_rise[fault_row[r]] = fault_no_rise[fault_row[r]] | fault_no_rise[r];
+          fault_no_fall[fault_row[r]] = fault_no_fall[fault_row[r]] | fault_no_fall[r];
         end
       end
     end
@@ -155,13 +240,32 @@
   function automatic [63:0] stuck(input [63:0] word, input integer row);
     stuck = word;
     if (stuck_here && (stuck_row < 0 || stuck_row == row)) stuck[stuck_bit] = stuck_value[0];
-    if (fault_here) stuck[fault_bit] = fault_value[0];
+    stuck = (stuck & ~fault_zeros) | fault_ones;
+  endfunction
+
+  // row that holds the content of an address
+  function automatic [5:0] shared(input [5:0] row);
+    if (!fault_join || $isunknown(row)) return row;
+    return fault_row[row];
+  endfunction
+
+  function automatic [63:0] written(input [63:0] old, input [63:0] data, input [63:0] mask, input [5:0] row);
+    written = (old & ~mask) | (data & mask);
+    if (!fault_transition || $isunknown(row)) return written;
+    for (int i = 0; i < 64; i++) begin
+      if (fault_no_rise[row][i] && old[i] === 1'b0) written[i] = 1'b0;
+      if (fault_no_fall[row][i] && old[i] === 1'b1) written[i] = 1'b1;
+    end
   endfunction
 
   // write port
   always @(posedge wclk) begin
     if (wen_in === 1'b1) begin
-      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
+      mem[shared(waddr_in)] <= written(mem[shared(waddr_in)], wdata_in, wmask_in, shared(waddr_in));
+      if (fault_alias && !$isunknown(waddr_in) && fault_alias_to[waddr_in] >= 0) begin
+        mem[fault_alias_to[waddr_in]] <= written(mem[fault_alias_to[waddr_in]], wdata_in, wmask_in,
+                                                 6'(fault_alias_to[waddr_in]));
+      end
       write_time    = $realtime;
       write_row     = waddr_in;
       write_seen    = 1'b1;
@@ -178,7 +282,7 @@
       read_row  = raddr_in;
       read_seen = 1'b1;
       if (write_seen && write_time == $realtime && write_row == raddr_in) rdata_out <= 64'bx;
-      else rdata_out <= stuck(mem[raddr_in], raddr_in);
+      else rdata_out <= stuck(mem[shared(raddr_in)], raddr_in);
     end else if (ren_in !== 1'b0) begin
       rdata_out <= 64'bx;
     end
--- a/tb/models/fakeregfile_128x64.sv
+++ b/tb/models/fakeregfile_128x64.sv
@@ -9,7 +9,11 @@
 // +mem_stuck_row=R the bit is held in row R alone.
 // +mem_fault=PATH:BIT:VALUE holds a bit in the same way, in every row, but
 // the bench is not told of it and expects a clean BIST. Several faults are
-// separated by commas.
+// separated by commas, and each entry may also be PATH:join:ROW:ROW (two
+// rows share one content), PATH:alias:ROW:ROW (a write of the first row
+// also writes the second, and reads are unaffected), PATH:rise:ROW:BIT (a cell that holds 0 keeps 0
+// when 1 is written) or PATH:fall:ROW:BIT (a cell that holds 1 keeps 1).
+// A cell that holds X takes the first write of either value.
 module fakeregfile_128x64 (
   input  wire        wclk,
   input  wire        rclk,
@@ -22,6 +26,8 @@
   output reg  [63:0] rdata_out
 );
 
+  localparam int ROWS = 128;
+
   reg [63:0] mem [0:128-1];
 
   // last edges, for the same-row check
@@ -39,11 +45,17 @@
   integer    stuck_row;
   reg        stuck_here;
 
-  // unannounced fault
+  // unannounced faults
   string     fault_list;
-  integer    fault_bit;
-  integer    fault_value;
-  reg        fault_here;
+  reg [63:0] fault_ones;
+  reg [63:0] fault_zeros;
+  reg        fault_join;
+  reg        fault_alias;
+  integer    fault_alias_to [0:ROWS-1];
+  reg [6:0]  fault_row [0:ROWS-1];
+  reg        fault_transition;
+  reg [63:0] fault_no_rise [0:ROWS-1];
+  reg [63:0] fault_no_fall [0:ROWS-1];
 
   function automatic string plain(input string text);
     string kept;
@@ -114,13 +126,50 @@
     return text.atoi();
   endfunction
 
+  // Rows up to 127 pass here, since an entry may name the larger model. The
+  // memory that the path names checks the row against its own size.
+  function automatic bit well_formed(input string fields [$]);
+    if (fields.size() == 3) begin
+      return fields[0] != "" && whole(fields[1]) >= 0 && whole(fields[1]) <= 63 &&
+             whole(fields[2]) >= 0 && whole(fields[2]) <= 1;
+    end
+    if (fields.size() != 4 || fields[0] == "" || whole(fields[2]) < 0 || whole(fields[2]) > 127) return 1'b0;
+    if (fields[1] == "join" || fields[1] == "alias") begin
+      return whole(fields[3]) >= 0 && whole(fields[3]) <= 127 && whole(fields[3]) != whole(fields[2]);
+    end
+    if (fields[1] == "rise" || fields[1] == "fall") return whole(fields[3]) >= 0 && whole(fields[3]) <= 63;
+    return 1'b0;
+  endfunction
+
+  // the groups of both rows become one
+  function automatic void join_rows(input int first, input int second);
+    reg [6:0] kept;
+    reg [6:0] moved;
+    kept  = fault_row[first];
+    moved = fault_row[second];
+    for (int r = 0; r < ROWS; r++) begin
+      if (fault_row[r] == moved) fault_row[r] = kept;
+    end
+  endfunction
+
   initial begin
     string entries [$];
     string fields [$];
     int    start;
-    fault_here  = 1'b0;
-    fault_bit   = 0;
-    fault_value = 0;
+    int    row;
+    int    other;
+    int    position;
+    fault_ones       = '0;
+    fault_zeros      = '0;
+    fault_join       = 1'b0;
+    fault_alias      = 1'b0;
+    fault_transition = 1'b0;
+    for (int r = 0; r < ROWS; r++) begin
+      fault_row[r]     = r[6:0];
+      fault_alias_to[r] = -1;
+      fault_no_rise[r] = '0;
+      fault_no_fall[r] = '0;
+    end
     if ($value$plusargs("mem_fault=%s", fault_list)) begin
       start = 0;
       for (int i = 0; i <= fault_list.len(); i++) begin
@@ -138,15 +187,51 @@
             start = i + 1;
           end
         end
-        if (fields.size() != 3 || fields[0] == "" || whole(fields[1]) < 0 || whole(fields[1]) > 63 ||
-            whole(fields[2]) < 0 || whole(fields[2]) > 1) begin
-          $fatal(1, "mem_fault: '%s' is not PATH:BIT:VALUE with BIT 0 to 63 and VALUE 0 or 1", entries[e]);
-        end
-        if (contains($sformatf("%m"), fields[0])) begin
-          fault_here  = 1'b1;
-          fault_bit   = whole(fields[1]);
-          fault_value = whole(fields[2]);
-          $display("mem_fault: bit %0d of %m (128x64) held at %0d", fault_bit, fault_value);
+        if (!well_formed(fields)) begin
+          $fatal(1, "mem_fault: '%s' is not %s, with BIT 0 to 63, VALUE 0 or 1, ROW 0 to 127 and two rows that differ",
+                 entries[e], "PATH:BIT:VALUE, PATH:join:ROW:ROW, PATH:alias:ROW:ROW, PATH:rise:ROW:BIT or PATH:fall:ROW:BIT");
+        end
+        if (!contains($sformatf("%m"), fields[0])) continue;
+
+        // stuck read-data bit
+        if (fields.size() == 3) begin
+          position = whole(fields[1]);
+          fault_ones[position]  = whole(fields[2]) == 1;
+          fault_zeros[position] = whole(fields[2]) == 0;
+          $display("mem_fault: bit %0d of %m (128x64) held at %0d", position, whole(fields[2]));
+          continue;
+        end
+
+        row      = whole(fields[2]);
+        other    = whole(fields[3]);
+        position = whole(fields[3]);
+        if (row >= ROWS || ((fields[1] == "join" || fields[1] == "alias") && other >= ROWS)) begin
+          $fatal(1, "mem_fault: '%s' names a row beyond %m (128x64)", entries[e]);
+        end
+        if (fields[1] == "join") begin
+          fault_join = 1'b1;
+          join_rows(row, other);
+          $display("mem_fault: rows %0d and %0d of %m (128x64) joined", row, other);
+        end else if (fields[1] == "alias") begin
+          fault_alias         = 1'b1;
+          fault_alias_to[row] = other;
+          $display("mem_fault: row %0d written into row %0d of %m (128x64) aliased", row, other);
+        end else if (fields[1] == "rise") begin
+          fault_transition             = 1'b1;
+          fault_no_rise[row][position] = 1'b1;
+          $display("mem_fault: row %0d bit %0d of %m (128x64) cannot rise", row, position);
+        end else begin
+          fault_transition             = 1'b1;
+          fault_no_fall[row][position] = 1'b1;
+          $display("mem_fault: row %0d bit %0d of %m (128x64) cannot fall", row, position);
+        end
+      end
+
+      // A transition fault in a joined row stays with the shared content.
+      for (int r = 0; r < ROWS; r++) begin
+        if (fault_row[r] != r[6:0]) begin
+          fault_no_rise[fault_row[r]] = fault_no_rise[fault_row[r]] | fault_no_rise[r];
+          fault_no_fall[fault_row[r]] = fault_no_fall[fault_row[r]] | fault_no_fall[r];
         end
       end
     end
@@ -155,13 +240,32 @@
   function automatic [63:0] stuck(input [63:0] word, input integer row);
     stuck = word;
     if (stuck_here && (stuck_row < 0 || stuck_row == row)) stuck[stuck_bit] = stuck_value[0];
-    if (fault_here) stuck[fault_bit] = fault_value[0];
+    stuck = (stuck & ~fault_zeros) | fault_ones;
+  endfunction
+
+  // row that holds the content of an address
+  function automatic [6:0] shared(input [6:0] row);
+    if (!fault_join || $isunknown(row)) return row;
+    return fault_row[row];
+  endfunction
+
+  function automatic [63:0] written(input [63:0] old, input [63:0] data, input [63:0] mask, input [6:0] row);
+    written = (old & ~mask) | (data & mask);
+    if (!fault_transition || $isunknown(row)) return written;
+    for (int i = 0; i < 64; i++) begin
+      if (fault_no_rise[row][i] && old[i] === 1'b0) written[i] = 1'b0;
+      if (fault_no_fall[row][i] && old[i] === 1'b1) written[i] = 1'b1;
+    end
   endfunction
 
   // write port
   always @(posedge wclk) begin
     if (wen_in === 1'b1) begin
-      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
+      mem[shared(waddr_in)] <= written(mem[shared(waddr_in)], wdata_in, wmask_in, shared(waddr_in));
+      if (fault_alias && !$isunknown(waddr_in) && fault_alias_to[waddr_in] >= 0) begin
+        mem[fault_alias_to[waddr_in]] <= written(mem[fault_alias_to[waddr_in]], wdata_in, wmask_in,
+                                                 7'(fault_alias_to[waddr_in]));
+      end
       write_time    = $realtime;
       write_row     = waddr_in;
       write_seen    = 1'b1;
@@ -178,7 +282,7 @@
       read_row  = raddr_in;
       read_seen = 1'b1;
       if (write_seen && write_time == $realtime && write_row == raddr_in) rdata_out <= 64'bx;
-      else rdata_out <= stuck(mem[raddr_in], raddr_in);
+      else rdata_out <= stuck(mem[shared(raddr_in)], raddr_in);
     end else if (ren_in !== 1'b0) begin
       rdata_out <= 64'bx;
     end
