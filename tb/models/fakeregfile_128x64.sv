// ============================================================================
// fakeregfile_128x64.sv : behavioural model of the kit register file
// ============================================================================
// Ports follow the kit's LEF. A read of the row that is written at the same
// instant returns X, and +mem_stuck_name=PATH +mem_stuck_bit=N
// +mem_stuck_value=V holds one read-data bit of the instance whose path
// holds the parts of PATH in order (letters, digits and underscores
// compared). With
// +mem_stuck_row=R the bit is held in row R alone.
// +mem_fault=PATH:BIT:VALUE holds a bit in the same way, in every row, but
// the bench is not told of it and expects a clean BIST. Several faults are
// separated by commas.
module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:128-1];

  // last edges, for the same-row check
  realtime   write_time;
  reg [6:0]  write_row;
  reg        write_seen;
  realtime   read_time;
  reg [6:0]  read_row;
  reg        read_seen;

  // stuck bit
  string     stuck_name;
  integer    stuck_bit;
  integer    stuck_value;
  integer    stuck_row;
  reg        stuck_here;

  // unannounced fault
  string     fault_list;
  integer    fault_bit;
  integer    fault_value;
  reg        fault_here;

  function automatic string plain(input string text);
    string kept;
    kept = "";
    for (int i = 0; i < text.len(); i++) begin
      if ((text[i] >= "a" && text[i] <= "z") || (text[i] >= "A" && text[i] <= "Z") ||
          (text[i] >= "0" && text[i] <= "9") || text[i] == "_") begin
        kept = {kept, string'(text[i])};
      end
    end
    return kept;
  endfunction

  // Each dot-separated part of the name must end a part of the path, in
  // order, so that the wrappers and name prefixes of a netlist run do not
  // hide the instance.
  function automatic bit ends_with(input string text, input string tail);
    if (tail.len() > text.len()) return 1'b0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  function automatic bit contains(input string path, input string name);
    string parts [$];
    int    start;
    int    next;
    start = 0;
    for (int i = 0; i <= name.len(); i++) begin
      if (i == name.len() || name[i] == ".") begin
        if (i > start) parts.push_back(plain(name.substr(start, i - 1)));
        start = i + 1;
      end
    end
    if (parts.size() == 0) return 1'b0;
    next  = 0;
    start = 0;
    for (int i = 0; i <= path.len() && next < parts.size(); i++) begin
      if (i == path.len() || path[i] == ".") begin
        if (i > start && ends_with(plain(path.substr(start, i - 1)), parts[next])) next++;
        start = i + 1;
      end
    end
    return next == parts.size();
  endfunction

  initial begin
    write_seen  = 1'b0;
    read_seen   = 1'b0;
    write_time  = -1.0;
    read_time   = -1.0;
    stuck_here  = 1'b0;
    stuck_bit   = 0;
    stuck_value = 0;
    stuck_row   = -1;
    if ($value$plusargs("mem_stuck_name=%s", stuck_name)) begin
      void'($value$plusargs("mem_stuck_bit=%d", stuck_bit));
      void'($value$plusargs("mem_stuck_value=%d", stuck_value));
      void'($value$plusargs("mem_stuck_row=%d", stuck_row));
      stuck_here = contains($sformatf("%m"), stuck_name);
    end
  end

  // a decimal number, or -1
  function automatic int whole(input string text);
    if (text.len() == 0 || text.len() > 6) return -1;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9") return -1;
    end
    return text.atoi();
  endfunction

  initial begin
    string entries [$];
    string fields [$];
    int    start;
    fault_here  = 1'b0;
    fault_bit   = 0;
    fault_value = 0;
    if ($value$plusargs("mem_fault=%s", fault_list)) begin
      start = 0;
      for (int i = 0; i <= fault_list.len(); i++) begin
        if (i == fault_list.len() || fault_list[i] == ",") begin
          if (i > start) entries.push_back(fault_list.substr(start, i - 1));
          start = i + 1;
        end
      end
      foreach (entries[e]) begin
        fields.delete();
        start = 0;
        for (int i = 0; i <= entries[e].len(); i++) begin
          if (i == entries[e].len() || entries[e][i] == ":") begin
            fields.push_back(i > start ? entries[e].substr(start, i - 1) : "");
            start = i + 1;
          end
        end
        if (fields.size() != 3 || fields[0] == "" || whole(fields[1]) < 0 || whole(fields[1]) > 63 ||
            whole(fields[2]) < 0 || whole(fields[2]) > 1) begin
          $fatal(1, "mem_fault: '%s' is not PATH:BIT:VALUE with BIT 0 to 63 and VALUE 0 or 1", entries[e]);
        end
        if (contains($sformatf("%m"), fields[0])) begin
          fault_here  = 1'b1;
          fault_bit   = whole(fields[1]);
          fault_value = whole(fields[2]);
          $display("mem_fault: bit %0d of %m (128x64) held at %0d", fault_bit, fault_value);
        end
      end
    end
  end

  function automatic [63:0] stuck(input [63:0] word, input integer row);
    stuck = word;
    if (stuck_here && (stuck_row < 0 || stuck_row == row)) stuck[stuck_bit] = stuck_value[0];
    if (fault_here) stuck[fault_bit] = fault_value[0];
  endfunction

  // write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time    = $realtime;
      write_row     = waddr_in;
      write_seen    = 1'b1;
      if (read_seen && read_time == $realtime && read_row == waddr_in) rdata_out <= 64'bx;
    end else if (wen_in !== 1'b0) begin
      for (int i = 0; i < 128; i++) mem[i] <= 64'bx;
    end
  end

  // read port
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      read_time = $realtime;
      read_row  = raddr_in;
      read_seen = 1'b1;
      if (write_seen && write_time == $realtime && write_row == raddr_in) rdata_out <= 64'bx;
      else rdata_out <= stuck(mem[raddr_in], raddr_in);
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 64'bx;
    end
  end

endmodule
