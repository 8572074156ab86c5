// ============================================================================
// hase_gbx_tb.sv : self-checking top-level testbench
// ============================================================================
module hase_gbx_tb;
  import hase_model_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CONTROL        = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h010;
  localparam logic [11:0] REG_DESKEW         = 12'h014;
  localparam logic [11:0] REG_LANE_ERRORS    = 12'h018;
  localparam logic [11:0] REG_RESTART_COUNT  = 12'h01C;
  localparam logic [11:0] REG_BIST_CONTROL   = 12'h020;
  localparam logic [11:0] REG_BIST_FAIL_TOP  = 12'h024;
  localparam logic [11:0] REG_BIST_FAIL_LANE = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h4853_0001;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // STATUS fields
  localparam logic [31:0] STATUS_DESKEWED    = 32'h0000_0010;
  localparam logic [31:0] STATUS_RUNNING     = 32'h0000_0020;
  localparam logic [31:0] STATUS_BIST_BUSY   = 32'h0000_0100;
  localparam logic [31:0] STATUS_BIST_DONE   = 32'h0000_0200;
  localparam logic [31:0] STATUS_BIST_FAILED = 32'h0000_0400;

  // IRQ_STATUS fields
  localparam logic [31:0] IRQ_LOCK_LOST    = 32'h01;
  localparam logic [31:0] IRQ_SKEW_ERROR   = 32'h02;
  localparam logic [31:0] IRQ_BUFFER_ERROR = 32'h04;
  localparam logic [31:0] IRQ_BIST_DONE    = 32'h08;
  localparam logic [31:0] IRQ_PORT_UP      = 32'h10;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        clk_host;
  logic        clk_line;
  logic        clk_axi;
  logic        rst_host_n;
  logic        rst_line_n;
  logic        rst_axi_n;
  word_t       host_data [4];
  word_t       line_data [4];
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_irq;
  logic        scan_en;
  logic        scan_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  hase_gbx dut (
    .clk_host    (clk_host),
    .rst_host_n  (rst_host_n),
    .clk_line    (clk_line),
    .rst_line_n  (rst_line_n),
    .clk_axi     (clk_axi),
    .rst_axi_n   (rst_axi_n),
    .host_data_0 (host_data[0]),
    .host_data_1 (host_data[1]),
    .host_data_2 (host_data[2]),
    .host_data_3 (host_data[3]),
    .line_data_0 (line_data[0]),
    .line_data_1 (line_data[1]),
    .line_data_2 (line_data[2]),
    .line_data_3 (line_data[3]),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_irq     (axi_irq),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run settings and failure reporting
  // ==========================================================================
  string       test_name;
  real         period_ns;
  logic [63:0] seed;
  int          error_count = 0;
  real         deadline_ns = 20000.0;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // a timeout leaves nothing worth checking, so the run ends at once
  function automatic void fatal(input string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL: stopped after %0d errors", error_count);
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk_host : clk_line is exactly 363 : 340, both whole femtoseconds.
  longint host_period_fs;
  longint line_period_fs;
  longint axi_period_fs;
  longint line_phase_fs;
  longint axi_phase_fs;
  bit     clocks_on = 1'b0;

  function automatic real fs(input longint value);
    return real'(value) / 1.0e6;
  endfunction

  initial begin : host_clock
    clk_host = 1'b0;
    wait (clocks_on);
    forever begin
      #(fs(host_period_fs - host_period_fs / 2));
      clk_host = 1'b1;
      #(fs(host_period_fs / 2));
      clk_host = 1'b0;
    end
  end

  initial begin : line_clock
    clk_line = 1'b0;
    wait (clocks_on);
    #(fs(line_phase_fs));
    forever begin
      #(fs(line_period_fs - line_period_fs / 2));
      clk_line = 1'b1;
      #(fs(line_period_fs / 2));
      clk_line = 1'b0;
    end
  end

  initial begin : axi_clock
    clk_axi = 1'b0;
    wait (clocks_on);
    #(fs(axi_phase_fs));
    forever begin
      #(fs(axi_period_fs - axi_period_fs / 2));
      clk_axi = 1'b1;
      #(fs(axi_period_fs / 2));
      clk_axi = 1'b0;
    end
  end

  // watchdog
  initial begin : watchdog
    wait (clocks_on);
    forever begin
      #100.0;
      if ($realtime > deadline_ns) begin
        $display("BENCH FAIL: watchdog at %0.3f ns in test %s", $realtime, test_name);
        $finish;
      end
    end
  end

  task automatic wait_host(input int cycles);
    repeat (cycles) @(posedge clk_host);
  endtask

  task automatic wait_line(input int cycles);
    repeat (cycles) @(posedge clk_line);
  endtask

  task automatic wait_axi(input int cycles);
    repeat (cycles) @(posedge clk_axi);
  endtask

  // ==========================================================================
  // Host lanes
  // ==========================================================================
  // Lane i sends word host_cycle + stream_shift - skew of its aligned
  // stream, received at its bit offset.
  host_lane_source source [4];
  bit              streams_on = 1'b0;
  longint          host_cycle = 0;
  real             host_edge_ns = 0.0;
  longint          stream_shift;

  // aligned words of a lane whose slot 0 carries an exact marker outside
  // the marker period, before any release
  bit              false_marker [4][longint];

  function automatic word_t lane_word(input int lane, input longint index);
    word_t word;
    word = source[lane].aligned(index);
    if (false_marker[lane].exists(index)) word[63:0] = MODEL_MARKER[lane];
    return word;
  endfunction

  function automatic word_t lane_sent(input int lane, input longint position);
    longint index;
    index = position - longint'(source[lane].skew);
    if (false_marker[lane].num() == 0) return source[lane].sent(position);
    return offset_word(lane_word(lane, index), lane_word(lane, index - 1), source[lane].offset);
  endfunction

  always @(negedge clk_host) begin
    if (streams_on) begin
      host_cycle++;
      host_edge_ns = $realtime;
      for (int i = 0; i < 4; i++) begin
        host_data[i] = lane_sent(i, host_cycle + stream_shift);
      end
    end
  end

  function automatic longint lane_index(input int lane);
    return host_cycle + stream_shift - longint'(source[lane].skew);
  endfunction

  // marker period whose marker lane sends next, with a few cycles of margin
  function automatic longint next_period(input int lane);
    longint index;
    index = lane_index(lane) + 8;
    if (index < 0) return 0;
    return index / longint'(MODEL_MARKER_GAP) + 1;
  endfunction

  // host cycle at which lane sends the marker of a period
  function automatic longint period_cycle(input int lane, input longint period);
    return period * longint'(MODEL_MARKER_GAP) - stream_shift + longint'(source[lane].skew);
  endfunction

  // Jump the streams forward so that the earliest lane sends a marker
  // lead cycles from now. Only done while the port is down.
  task automatic rephase(input int lead);
    int     earliest;
    longint index;
    longint gap;
    earliest = source[0].skew;
    for (int i = 1; i < 4; i++) if (source[i].skew < earliest) earliest = source[i].skew;
    index = host_cycle + longint'(lead) + stream_shift - longint'(earliest);
    gap = (longint'(MODEL_MARKER_GAP) - (index % longint'(MODEL_MARKER_GAP))) % longint'(MODEL_MARKER_GAP);
    stream_shift += gap;
  endtask

  // ==========================================================================
  // Line checker
  // ==========================================================================
  // Each enabled lane waits for its first nonzero word, which must be word 0
  // of a frame that starts at a marker, in the same line cycle in every
  // enabled lane. The marker period is found from the first two words, and
  // every later word is compared with the model.
  typedef enum int {LANE_WAIT, LANE_SYNC, LANE_RUN} lane_state_e;

  lane_state_e   lane_state [4];
  lane_reference lane_model [4];
  longint        model_next [4];
  word_t         sync_first [4];
  real           sync_time_ns [4];
  bit            check_on = 1'b0;
  bit            tolerate = 1'b0;
  bit            expect_quiet = 1'b0;
  bit            bypass_mode;
  logic [3:0]    expect_lanes;
  longint        line_cycle = 0;
  longint        port_words;
  int            port_starts;
  int            frame_bits [4];
  int            fewest_frame_words;
  int            complete_frames;
  int            markers_seen;

  // buffer fill seen from the ports, and the watch over a buffer error
  longint        start_marker_cycle;
  longint        read_slots;
  longint        buffer_fill;
  bit            drain_watch = 1'b0;
  bit            drain_seen;
  longint        drain_fill;

  always @(negedge clk_line) begin
    line_cycle++;
    if (check_on) check_line();
  end

  function automatic void check_line();
    logic [3:0] started;
    logic [3:0] syncing;
    logic [3:0] running;
    word_t      seen;
    word_t      expected;
    int         position;
    longint     frame;
    started = '0;
    syncing = '0;
    running = '0;
    if (drain_watch) begin
      for (int i = 0; i < 4; i++) begin
        if (expect_lanes[i] && lane_state[i] == LANE_RUN && line_data[i] === '0) drain_seen = 1'b1;
      end
      if (drain_seen) begin
        drain_fill  = buffer_fill;
        drain_watch = 1'b0;
        tolerate    = 1'b1;
      end
    end
    if (tolerate) begin
      for (int i = 0; i < 4; i++) lane_state[i] = LANE_WAIT;
      return;
    end
    for (int i = 0; i < 4; i++) begin
      seen = line_data[i];
      if (!expect_lanes[i]) begin
        if (seen !== '0) fail($sformatf("line lane %0d is disabled but sends %h", i, seen));
        continue;
      end
      case (lane_state[i])
        LANE_WAIT: begin
          if (seen !== '0) begin
            if (expect_quiet) fail($sformatf("line lane %0d sends %h while the port must stay down", i, seen));
            sync_first[i] = seen;
            sync_time_ns[i] = $realtime;
            lane_state[i] = LANE_SYNC;
            started[i]    = 1'b1;
          end
        end
        LANE_SYNC: syncing[i] = 1'b1;
        default: begin
          running[i] = 1'b1;
          position = lane_model[i].next_position();
          while (lane_model[i].words_needed() > 0) begin
            lane_model[i].push(source[i].aligned(model_next[i]));
            model_next[i]++;
          end
          expected = lane_model[i].pull();
          frame    = lane_model[i].frame_count - 1;
          if (seen !== expected) begin
            fail($sformatf("line lane %0d frame %0d word %0d: expected %h seen %h",
                           i, frame, bypass_mode ? int'(port_words) : position, expected, seen));
          end else if (seen === expected && !bypass_mode) begin
            frame_bits[i] += line_word_info_bits(position);
            if (position == 0 && frame % 4 == 0) markers_seen++;
          end
          if (!bypass_mode && position == MODEL_LINE_WORDS - 1) begin
            if (frame_bits[i] / 192 < fewest_frame_words) fewest_frame_words = frame_bits[i] / 192;
            complete_frames++;
            frame_bits[i] = 0;
          end
        end
      endcase
    end
    if (started != '0 && started != expect_lanes) begin
      fail($sformatf("lanes %b start while lanes %b are enabled", started, expect_lanes));
    end
    if (syncing != '0) resolve_start(syncing);
    if (running != '0) begin
      port_words++;
      read_slots += (!bypass_mode && position == MODEL_LINE_WORDS - 1) ? 2 : 3;
      buffer_fill = written_slots() - read_slots;
    end
  endfunction

  // Slots written since the start, less a constant of the pipeline. Every
  // five host words from the start marker give four pairs, one after each
  // word but the first, and a bypass word gives three slots.
  function automatic longint written_slots();
    longint words;
    words = host_cycle - start_marker_cycle + 1;
    if (words <= 0) return 0;
    if (bypass_mode) return 3 * words;
    return 4 * (4 * (words / 5) + ((words % 5) > 0 ? (words % 5) - 1 : 0));
  endfunction

  // expected first two words of a start at a marker period
  function automatic void start_words(input int lane, input longint period, output word_t first,
                                      output word_t second);
    lane_reference trial;
    longint        index;
    trial = new(bypass_mode);
    index = period * longint'(MODEL_MARKER_GAP);
    for (int w = 0; w < 2; w++) begin
      while (trial.words_needed() > 0) begin
        trial.push(source[lane].aligned(index));
        index++;
      end
      if (w == 0) first = trial.pull();
      else second = trial.pull();
    end
  endfunction

  function automatic void resolve_start(input logic [3:0] lanes);
    int     votes [longint];
    int     needed;
    int     tried;
    longint period;
    longint chosen;
    word_t  first;
    word_t  second;
    bit     found;
    needed = 0;
    for (int i = 0; i < 4; i++) begin
      if (!lanes[i]) continue;
      needed++;
      tried = 0;
      if (source[i].sent_mask.last(period)) begin
        do begin
          start_words(i, period, first, second);
          if (first === sync_first[i] && second === line_data[i]) begin
            votes[period] = votes.exists(period) ? votes[period] + 1 : 1;
          end
          tried++;
        end while (tried < 12 && source[i].sent_mask.prev(period));
      end
    end
    found = 1'b0;
    chosen = 0;
    if (votes.last(period)) begin
      do begin
        if (votes[period] == needed) begin
          chosen = period;
          found  = 1'b1;
        end
      end while (!found && votes.prev(period));
    end
    if (!found) begin
      for (int i = 0; i < 4; i++) begin
        if (lanes[i]) fail($sformatf("line lane %0d starts with %h %h, which is no marker start common to the lanes",
                                     i, sync_first[i], line_data[i]));
      end
      for (int i = 0; i < 4; i++) if (lanes[i]) lane_state[i] = LANE_WAIT;
      return;
    end
    for (int i = 0; i < 4; i++) begin
      if (!lanes[i]) continue;
      lane_model[i] = new(bypass_mode);
      model_next[i] = chosen * longint'(MODEL_MARKER_GAP);
      for (int w = 0; w < 2; w++) begin
        while (lane_model[i].words_needed() > 0) begin
          lane_model[i].push(source[i].aligned(model_next[i]));
          model_next[i]++;
        end
        void'(lane_model[i].pull());
      end
      frame_bits[i] = line_word_info_bits(0) + line_word_info_bits(1);
      lane_state[i] = LANE_RUN;
    end
    markers_seen += needed;
    port_words   = 2;
    read_slots   = 6;
    port_starts++;
    note($sformatf("lanes %b start at marker period %0d", lanes, chosen));
    start_marker_cycle = 0;
    for (int i = 0; i < 4; i++) begin
      if (lanes[i] && period_cycle(i, chosen) > start_marker_cycle) start_marker_cycle = period_cycle(i, chosen);
    end
    check_start_latency(lanes);
  endfunction

  // Host cycles from the latest lane's marker at the host pins to word 0 at
  // the line pins. Most of it is the time to write the 96 slots ahead of the
  // first read, so the window holds the fill mark to about two pairs or
  // words. Its width allows for the phases of the clock crossings.
  localparam real LATENCY_FEC    = 66.6;
  localparam real LATENCY_BYPASS = 61.5;
  localparam real LATENCY_SPREAD = 1.5;

  function automatic void check_start_latency(input logic [3:0] lanes);
    real marker_ns;
    real first_ns;
    real latency;
    first_ns = 0.0;
    for (int i = 0; i < 4; i++) if (lanes[i]) first_ns = sync_time_ns[i];
    marker_ns = host_edge_ns - real'(host_cycle - start_marker_cycle) * fs(host_period_fs);
    latency   = (first_ns - marker_ns) / fs(host_period_fs);
    note($sformatf("word 0 leaves %0.2f host cycles after the marker", latency));
    if (latency < (bypass_mode ? LATENCY_BYPASS : LATENCY_FEC) - LATENCY_SPREAD ||
        latency > (bypass_mode ? LATENCY_BYPASS : LATENCY_FEC) + LATENCY_SPREAD) begin
      fail($sformatf("word 0 leaves %0.2f host cycles after the marker, expected %0.1f +- %0.1f",
                     latency, bypass_mode ? LATENCY_BYPASS : LATENCY_FEC, LATENCY_SPREAD));
    end
  endfunction

  function automatic bit port_up();
    for (int i = 0; i < 4; i++) begin
      if (expect_lanes[i] && lane_state[i] != LANE_RUN) return 1'b0;
    end
    return expect_lanes != '0;
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // Inputs change a quarter period after the rising edge; handshakes are
  // judged from values sampled at the falling edge, which hold to the next
  // rising edge.
  longint axi_cycle = 0;
  longint last_aw_cycle;
  longint last_w_cycle;
  longint last_ar_cycle;
  longint last_b_cycle;

  real    axi_edge_ns = 0.0;

  always @(posedge clk_axi) begin
    axi_cycle++;
    axi_edge_ns = $realtime;
  end

  task automatic axi_drive_point();
    @(posedge clk_axi);
    #(fs(axi_period_fs / 4));
  endtask

  // order: 0 address and data together, 1 address three cycles ahead, 2 data three cycles ahead
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input int order = 0);
    bit address_done;
    bit data_done;
    bit address_shake;
    bit data_shake;
    bit response_shake;
    int waited;
    address_done = 1'b0;
    data_done    = 1'b0;
    axi_drive_point();
    axi_bready = 1'b1;
    if (order != 2) begin
      axi_awvalid = 1'b1;
      axi_awaddr  = address;
    end
    if (order != 1) begin
      axi_wvalid = 1'b1;
      axi_wdata  = data;
      axi_wstrb  = strobe;
    end
    waited = 0;
    while (!(address_done && data_done)) begin
      @(negedge clk_axi);
      address_shake = axi_awvalid && axi_awready;
      data_shake    = axi_wvalid && axi_wready;
      if (axi_bvalid) fail($sformatf("write response before the write to %h was accepted", address));
      axi_drive_point();
      if (address_shake) begin
        axi_awvalid   = 1'b0;
        address_done  = 1'b1;
        last_aw_cycle = axi_cycle;
      end
      if (data_shake) begin
        axi_wvalid   = 1'b0;
        data_done    = 1'b1;
        last_w_cycle = axi_cycle;
      end
      waited++;
      if (order == 1 && waited == 3) begin
        axi_wvalid = 1'b1;
        axi_wdata  = data;
        axi_wstrb  = strobe;
      end
      if (order == 2 && waited == 3) begin
        axi_awvalid = 1'b1;
        axi_awaddr  = address;
      end
      if (waited > 200) begin
        fail($sformatf("write to %h not accepted", address));
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        response = 2'bxx;
        return;
      end
    end
    waited = 0;
    response_shake = 1'b0;
    while (!response_shake) begin
      @(negedge clk_axi);
      response_shake = axi_bvalid && axi_bready;
      response       = axi_bresp;
      waited++;
      if (waited > 200) begin
        fail($sformatf("no write response from %h", address));
        return;
      end
    end
    @(posedge clk_axi);
    last_b_cycle = axi_cycle;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_shake;
    bit data_shake;
    int waited;
    axi_drive_point();
    axi_rready  = 1'b1;
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    waited = 0;
    address_shake = 1'b0;
    while (!address_shake) begin
      @(negedge clk_axi);
      address_shake = axi_arvalid && axi_arready;
      if (axi_rvalid) fail($sformatf("read data before the read of %h was accepted", address));
      axi_drive_point();
      waited++;
      if (waited > 200) begin
        fail($sformatf("read of %h not accepted", address));
        axi_arvalid = 1'b0;
        data = 'x;
        response = 2'bxx;
        return;
      end
    end
    axi_arvalid   = 1'b0;
    last_ar_cycle = axi_cycle;
    waited = 0;
    data_shake = 1'b0;
    while (!data_shake) begin
      @(negedge clk_axi);
      data_shake = axi_rvalid && axi_rready;
      data       = axi_rdata;
      response   = axi_rresp;
      waited++;
      if (waited > 200) begin
        fail($sformatf("no read data from %h", address));
        return;
      end
    end
    @(posedge clk_axi);
  endtask

  task automatic write_check(input logic [11:0] address, input logic [31:0] data,
                             input logic [1:0] expected_response, input logic [3:0] strobe = 4'hF,
                             input int order = 0);
    logic [1:0] response;
    axi_write(address, data, strobe, response, order);
    if (response !== expected_response) begin
      fail($sformatf("write %h to %h strobe %b: response %b, expected %b",
                     data, address, strobe, response, expected_response));
    end
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== expected_response || (data & mask) !== (expected & mask)) begin
      fail($sformatf("read %h: %h response %b, expected %h (mask %h) response %b",
                     address, data, response, expected, mask, expected_response));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) fail($sformatf("read %h: response %b", address, response));
  endtask

  // poll until (register & mask) == value
  task automatic poll_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                               input longint timeout_host, input string what);
    logic [31:0] data;
    longint      start;
    start = host_cycle;
    forever begin
      read_register(address, data);
      if ((data & mask) === value) return;
      if (host_cycle - start > timeout_host) begin
        fatal($sformatf("%s: register %h is %h after %0d host cycles", what, address, data, timeout_host));
        return;
      end
      wait_axi(16);
    end
  endtask

  // ==========================================================================
  // AXI protocol monitor
  // ==========================================================================
  bit         monitor_on = 1'b0;
  int         writes_open;
  int         reads_open;
  int         aw_seen;
  int         w_seen;
  logic       held_bvalid;
  logic [1:0] held_bresp;
  logic       held_rvalid;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;

  bit axi_trace = 1'b0;

  always @(negedge clk_axi) begin
    if (axi_trace) begin
      $display("[%0.3f ns] axi rst %b aw %b%b %h w %b%b %h %b b %b%b %b ar %b%b %h r %b%b %h %b irq %b",
               $realtime, rst_axi_n, axi_awvalid, axi_awready, axi_awaddr, axi_wvalid, axi_wready, axi_wdata,
               axi_wstrb, axi_bvalid, axi_bready, axi_bresp, axi_arvalid, axi_arready, axi_araddr, axi_rvalid,
               axi_rready, axi_rdata, axi_rresp, axi_irq);
    end
    if (!rst_axi_n) begin
      writes_open = 0;
      reads_open  = 0;
      aw_seen     = 0;
      w_seen      = 0;
      held_bvalid = 1'b0;
      held_rvalid = 1'b0;
      if (monitor_on && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
                         axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)) begin
        fail("AXI ready or valid high while rst_axi_n is asserted");
      end
    end else if (monitor_on) begin
      if (held_bvalid && (axi_bvalid !== 1'b1 || axi_bresp !== held_bresp)) fail("bvalid or bresp changed before bready");
      if (held_rvalid && (axi_rvalid !== 1'b1 || axi_rdata !== held_rdata || axi_rresp !== held_rresp)) begin
        fail("rvalid or read data changed before rready");
      end
      if (axi_bvalid === 1'b1 && writes_open == 0) fail("bvalid with no write outstanding");
      if (axi_rvalid === 1'b1 && reads_open == 0) fail("rvalid with no read outstanding");
      if (axi_awvalid && axi_awready) aw_seen++;
      if (axi_wvalid && axi_wready) w_seen++;
      while (aw_seen > 0 && w_seen > 0) begin
        aw_seen--;
        w_seen--;
        writes_open++;
      end
      if (axi_arvalid && axi_arready) reads_open++;
      if (axi_bvalid && axi_bready) writes_open--;
      if (axi_rvalid && axi_rready) reads_open--;
      if (writes_open > 1 || reads_open > 1) fail("more than one write or read outstanding");
      held_bvalid = axi_bvalid && !axi_bready;
      held_bresp  = axi_bresp;
      held_rvalid = axi_rvalid && !axi_rready;
      held_rdata  = axi_rdata;
      held_rresp  = axi_rresp;
    end
  end

  // ==========================================================================
  // Port sequences
  // ==========================================================================
  logic [31:0] control_value;

  task automatic set_control(input logic [31:0] value);
    write_check(REG_CONTROL, value, OKAY);
    control_value = value;
  endtask

  // expected DESKEW register from the lane skews
  function automatic logic [31:0] expected_deskew(input logic [3:0] lanes);
    int          latest;
    logic [31:0] value;
    latest = -1;
    for (int i = 0; i < 4; i++) if (lanes[i] && source[i].skew > latest) latest = source[i].skew;
    value = '0;
    for (int i = 0; i < 4; i++) if (lanes[i]) value[8*i +: 7] = 7'(latest - source[i].skew);
    return value;
  endfunction

  function automatic logic [31:0] deskew_mask(input logic [3:0] lanes);
    logic [31:0] mask;
    mask = '0;
    for (int i = 0; i < 4; i++) if (lanes[i]) mask[8*i +: 7] = 7'h7F;
    return mask;
  endfunction

  // enable lanes from DOWN with the first marker shortly after the gates open
  task automatic enable_port(input logic [3:0] lanes, input bit bypass);
    rephase(250);
    bypass_mode  = bypass;
    expect_lanes = lanes;
    set_control({23'd0, bypass, 4'd0, lanes});
  endtask

  // wait for a common start and some checked words, then check the registers
  task automatic wait_port_up(input string what, input longint timeout_host, input bit errors_clear = 1'b1);
    longint      start;
    logic [31:0] status;
    start = host_cycle;
    while (!(port_up() && port_words >= 24)) begin
      @(posedge clk_host);
      if (host_cycle - start > timeout_host) begin
        fatal($sformatf("%s: port not up after %0d host cycles", what, timeout_host));
        return;
      end
    end
    note($sformatf("%s: port up after %0d host cycles", what, host_cycle - start));
    read_register(REG_STATUS, status);
    if ((status & 32'h3F) !== (STATUS_RUNNING | STATUS_DESKEWED | 32'(expect_lanes))) begin
      fail($sformatf("%s: STATUS %h with the port up, lanes %b", what, status, expect_lanes));
    end
    read_check(REG_DESKEW, expected_deskew(expect_lanes), deskew_mask(expect_lanes));
    if (errors_clear) read_check(REG_LANE_ERRORS, 32'h0);
  endtask

  // let the checker follow the port for a number of line words
  task automatic check_traffic(input int words);
    longint target;
    target = port_words + longint'(words);
    while (port_words < target) begin
      @(posedge clk_line);
      if (!port_up()) begin
        fail("port dropped during checked traffic");
        return;
      end
    end
  endtask

  // after a disruption: wait until the port reports down, then expect zeros
  task automatic wait_port_down(input string what, input logic [3:0] lanes_after);
    poll_register(REG_STATUS, STATUS_RUNNING, 32'h0, 4000, what);
    wait_line(64);
    expect_lanes = lanes_after;
    tolerate     = 1'b0;
  endtask

  task automatic take_down();
    tolerate = 1'b1;
    set_control(control_value & 32'h100);
    poll_register(REG_STATUS, STATUS_RUNNING | STATUS_DESKEWED | 32'hF, 32'h0, 4000, "lanes disabled");
    wait_line(64);
    expect_lanes = '0;
    tolerate     = 1'b0;
  endtask

  function automatic longint bring_up_limit();
    int largest;
    largest = 0;
    for (int i = 0; i < 4; i++) if (source[i].offset > largest) largest = source[i].offset;
    return longint'(largest + 6) * longint'(MODEL_MARKER_GAP);
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================
  task automatic power_on_reset();
    rst_host_n = 1'b0;
    rst_line_n = 1'b0;
    rst_axi_n  = 1'b0;
    wait_line(24);
    check_on   = 1'b1;
    monitor_on = 1'b1;
    wait_axi(4);
    #(fs(host_period_fs / 3));
    rst_line_n = 1'b1;
    #(fs(host_period_fs));
    rst_host_n = 1'b1;
    #(fs(axi_period_fs / 3));
    rst_axi_n = 1'b1;
    wait_axi(8);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic set_offsets(input int o0, input int o1, input int o2, input int o3);
    source[0].offset = o0;
    source[1].offset = o1;
    source[2].offset = o2;
    source[3].offset = o3;
  endtask

  task automatic set_skews(input int s0, input int s1, input int s2, input int s3);
    source[0].skew = s0;
    source[1].skew = s1;
    source[2].skew = s2;
    source[3].skew = s3;
  endtask

  // known answers of the inner code
  task automatic check_code_answers();
    logic [127:0] code;
    int           file;
    int           lines;
    string        line;
    logic [119:0] info;
    logic [7:0]   parity;
    code = encode_block(120'd1);
    if (code[127:120] !== 8'h89) fail($sformatf("model: bit 0 gives %h, not 89", code[127:120]));
    code = encode_block(120'd1 << 119);
    if (code[127:120] !== 8'hC4) fail($sformatf("model: bit 119 gives %h, not C4", code[127:120]));
    file = $fopen("tests/cases/codeword_kat.txt", "r");
    if (file == 0) begin
      fail("tests/cases/codeword_kat.txt cannot be read");
      return;
    end
    lines = 0;
    while ($fgets(line, file)) begin
      if (line.len() < 4 || line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%h %h", info, parity) != 2) continue;
      code = encode_block(info);
      if (code[127:120] !== parity) fail($sformatf("model: %h gives %h, not %h", info, code[127:120], parity));
      lines++;
    end
    $fclose(file);
    if (lines == 0) fail("no known answers read");
    note($sformatf("model matches %0d known answers", lines));
  endtask

  // power virus on four lanes, FEC mode, or random payload with +payload=random
  task automatic test_workload();
    logic [31:0] irq_status;
    real         traffic_from_ns;
    real         traffic_to_ns;
    string       payload;
    check_code_answers();
    if (!$value$plusargs("payload=%s", payload)) payload = "virus";
    if (payload != "virus" && payload != "random") fail($sformatf("unknown payload %s", payload));
    for (int i = 0; i < 4; i++) source[i].virus = (payload != "random");
    note($sformatf("%s payload on every lane", payload));
    set_offsets(3, 0, 2, 4);
    set_skews(0, 5, 17, 9);
    deadline_ns = 20000.0;
    power_on_reset();
    enable_port(4'hF, 1'b0);
    wait_port_up("workload", bring_up_limit());
    read_register(REG_IRQ_STATUS, irq_status);
    if (irq_status !== IRQ_PORT_UP) fail($sformatf("IRQ_STATUS %h after bring-up, expected PORT_UP alone", irq_status));
    write_check(REG_IRQ_ENABLE, IRQ_PORT_UP, OKAY);
    wait_axi(2);
    if (axi_irq !== 1'b1) fail("axi_irq low with PORT_UP set and enabled");
    write_check(REG_IRQ_STATUS, IRQ_PORT_UP, OKAY);
    wait_axi(2);
    if (axi_irq !== 1'b0) fail("axi_irq high after PORT_UP was cleared");
    read_check(REG_IRQ_STATUS, 32'h0);
    fewest_frame_words = 1 << 30;
    complete_frames    = 0;
    traffic_from_ns    = $realtime;
    check_traffic(8 * MODEL_LINE_WORDS);
    traffic_to_ns      = $realtime;
    if (complete_frames < 4 * 7) fail($sformatf("only %0d complete frames checked", complete_frames));
    $display("FIGURE host_words_per_frame %0d", fewest_frame_words);
    $display("FIGURE virus_from_ns %0d", longint'(traffic_from_ns));
    $display("FIGURE virus_to_ns %0d", longint'(traffic_to_ns));
    note($sformatf("%0d frames of 363 line words checked over four lanes, %0d marker words",
                   complete_frames, markers_seen));
  endtask

  // bypass: interleaved host words at the host rate
  task automatic test_bypass();
    line_period_fs = host_period_fs;
    set_offsets(127, 126, 125, 123);
    set_skews(7, 0, 30, 12);
    deadline_ns = 200000.0;
    power_on_reset();
    write_check(REG_CONTROL, 32'h10F, SLVERR);
    read_check(REG_CONTROL, 32'h0);
    set_control(32'h100);
    read_check(REG_CONTROL, 32'h100);
    enable_port(4'hF, 1'b1);
    wait_port_up("bypass", bring_up_limit());
    check_traffic(400);
    write_check(REG_CONTROL, 32'h00F, SLVERR);
    write_check(REG_CONTROL, 32'h000, SLVERR, 4'b0010);
    read_check(REG_CONTROL, 32'h10F);
    check_traffic(1200);
    read_check(REG_STATUS, STATUS_RUNNING | STATUS_DESKEWED | 32'hF, 32'h3F);
  endtask

  // marker bit errors: three keep lock, three misses in a row drop it
  task automatic test_lock();
    longint      restarts;
    longint      underflow_fill;
    longint      overflow_fill;
    logic [31:0] data;
    deadline_ns = 130000.0;
    set_offsets(0, 1, 0, 2);
    set_skews(3, 0, 11, 6);
    for (int i = 0; i < 4; i++) source[i].default_errors = 3;
    power_on_reset();
    enable_port(4'hF, 1'b0);
    false_candidate(2);
    wait_port_up("lock with three errors in every marker", bring_up_limit());
    read_register(REG_RESTART_COUNT, data);
    restarts = longint'(data[15:0]);

    // each lane in turn loses lock
    lose_lock(1, restarts);
    lose_lock(3, restarts + 1);
    lose_lock(0, restarts + 2);
    lose_lock(2, restarts + 3);

    // a line clock 4% fast drains the buffers, 4% slow fills them
    buffer_error(96, restarts + 5, 32'h0000_000F, underflow_fill);
    buffer_error(104, restarts + 6, 32'h0000_00F0, overflow_fill);
    check_flag_span(overflow_fill - underflow_fill);

    // word slips: a repeated or a lost word moves the lane's markers
    word_slip(0, 1, restarts + 7);
    word_slip(1, -1, restarts + 8);
    word_slip(2, 2, restarts + 9);
    word_slip(3, -1, restarts + 10);
  endtask

  // An exact marker 60 words ahead of the lane's first marker starts a
  // candidate that is not confirmed. The search tracks one candidate at a
  // time, so the true marker inside that window is passed over and the lane
  // locks one marker period later than a lane at the same offset. The lane
  // must be at offset 0, and its search must already run.
  task automatic false_candidate(input int lane);
    longint      period;
    logic [31:0] status;
    period = next_period(lane);
    false_marker[lane][period * longint'(MODEL_MARKER_GAP) - 60] = 1'b1;
    while (host_cycle < period_cycle(lane, period + 1) + 200) @(posedge clk_host);
    read_register(REG_STATUS, status);
    if (status[lane] !== 1'b0 || status[0] !== 1'b1) begin
      fail($sformatf("STATUS %h one period after a false marker on lane %0d: lane 0 must be locked, lane %0d not",
                     status, lane, lane));
    end
    while (host_cycle < period_cycle(lane, period + 2) + 200) @(posedge clk_host);
    read_register(REG_STATUS, status);
    if (status[lane] !== 1'b1) fail($sformatf("lane %0d not locked two periods after a false marker", lane));
    note($sformatf("lane %0d passed over its marker after a false candidate and locked a period later", lane));
  endtask

  // The slipped lane misses its markers where they are due, loses lock,
  // and the port comes back with the new delays.
  task automatic word_slip(input int lane, input int words, input longint restarts);
    write_check(REG_IRQ_STATUS, 32'h1F, OKAY);
    tolerate = 1'b1;
    source[lane].skew += words;
    poll_register(REG_STATUS, STATUS_RUNNING, 32'h0, 5 * MODEL_MARKER_GAP, $sformatf("word slip on lane %0d", lane));
    wait_line(64);
    tolerate = 1'b0;
    wait_port_up($sformatf("after a slip of %0d words on lane %0d", words, lane),
                 bring_up_limit() + longint'(MODEL_MARKER_GAP));
    check_traffic(MODEL_LINE_WORDS + 10);
    read_check(REG_RESTART_COUNT, 32'(restarts), 32'hFFFF);
    read_check(REG_IRQ_STATUS, IRQ_LOCK_LOST | IRQ_PORT_UP, IRQ_LOCK_LOST | IRQ_PORT_UP | IRQ_SKEW_ERROR | IRQ_BUFFER_ERROR);
  endtask

  // One lane misses three markers in a row and drops lock. Before that,
  // every other lane misses two in a row, and some once more after a hit,
  // which must not drop it.
  task automatic lose_lock(input int lane, input longint restarts);
    longint period;
    longint drop_cycle;
    int     stagger;
    write_check(REG_IRQ_STATUS, 32'h1F, OKAY);
    period = 0;
    for (int i = 0; i < 4; i++) if (next_period(i) > period) period = next_period(i);
    for (int i = 0; i < 4; i++) begin
      if (i == lane) continue;
      stagger = (i + 4 - lane) % 4;
      source[i].planned_errors[period + stagger - 1] = 4 + i;
      source[i].planned_errors[period + stagger]     = 6 + 3 * i;
      if (stagger == 1) source[i].planned_errors[period + 3] = 5;
    end
    source[lane].planned_errors[period + 2] = 4;
    source[lane].planned_errors[period + 3] = 17;
    source[lane].planned_errors[period + 4] = 64;
    drop_cycle = period_cycle(lane, period + 4);
    while (host_cycle < drop_cycle - 2) begin
      @(posedge clk_host);
      if (!port_up()) begin
        fail("port dropped before three markers in a row were missed");
        break;
      end
    end
    read_check(REG_RESTART_COUNT, 32'(restarts), 32'hFFFF);
    read_check(REG_IRQ_STATUS, 32'h0, IRQ_LOCK_LOST);
    tolerate = 1'b1;
    wait_port_down($sformatf("lock lost on lane %0d", lane), 4'hF);
    wait_port_up($sformatf("relock after lane %0d", lane), bring_up_limit());
    check_traffic(MODEL_LINE_WORDS + 10);
    read_check(REG_RESTART_COUNT, 32'(restarts + 1), 32'hFFFF);
    read_check(REG_IRQ_STATUS, IRQ_LOCK_LOST | IRQ_PORT_UP, IRQ_LOCK_LOST | IRQ_PORT_UP | IRQ_SKEW_ERROR | IRQ_BUFFER_ERROR);
  endtask

  // Run the line clock off its ratio until a buffer error restarts the port,
  // and return the fill seen from the ports when the line words stop. Both
  // flags rise before any slot is read that was not yet written or already
  // overtaken, so every line word is checked up to the first zero word.
  task automatic buffer_error(input int percent, input longint restarts, input logic [31:0] clear_bits,
                              output longint fill);
    longint      nominal;
    logic [31:0] errors;
    write_check(REG_IRQ_STATUS, 32'h1F, OKAY);
    nominal     = line_period_fs;
    drain_seen  = 1'b0;
    drain_fill  = 0;
    drain_watch = 1'b1;
    line_period_fs = (nominal * longint'(percent) + 50) / 100;
    poll_register(REG_STATUS, STATUS_RUNNING, 32'h0, 8 * MODEL_MARKER_GAP,
                  $sformatf("line clock at %0d%% of its period", percent));
    line_period_fs = nominal;
    wait_line(16);
    if (!drain_seen) fail($sformatf("line words go on after the buffer error at %0d%%", percent));
    drain_watch = 1'b0;
    tolerate    = 1'b1;
    fill        = drain_fill;
    note($sformatf("line words stop at a fill of %0d slots from the ports, line clock at %0d%%", fill, percent));
    read_check(REG_IRQ_STATUS, IRQ_BUFFER_ERROR, IRQ_BUFFER_ERROR | IRQ_LOCK_LOST | IRQ_SKEW_ERROR);
    wait_line(64);
    tolerate = 1'b0;
    wait_port_up($sformatf("after buffer error at %0d%%", percent), bring_up_limit() + longint'(MODEL_MARKER_GAP),
                 1'b0);
    check_traffic(MODEL_LINE_WORDS + 10);
    read_check(REG_RESTART_COUNT, 32'(restarts), 32'hFFFF);
    read_register(REG_LANE_ERRORS, errors);
    if ((errors & clear_bits) != 0) fail($sformatf("LANE_ERRORS %h with the line clock at %0d%%", errors, percent));
    note($sformatf("LANE_ERRORS %h after the restart", errors));
  endtask

  // The overflow flag rises at a fill of 236 slots and the underflow flag at
  // 3, below the mark of 4, so they lie 233 slots apart. The view lags the
  // writes alike at both, and the words stop a few cycles after either flag
  // while the fill moves by about a slot in eight line cycles, so only the
  // swing of the fill within a frame remains.
  localparam int FLAG_SPAN       = 233;
  localparam int FLAG_SPAN_SWING = 8;

  function automatic void check_flag_span(input longint span);
    note($sformatf("the fill from the ports spans %0d slots between the two buffer errors", span));
    if (span < FLAG_SPAN - FLAG_SPAN_SWING || span > FLAG_SPAN + FLAG_SPAN_SWING) begin
      fail($sformatf("the fill spans %0d slots between the buffer errors, expected %0d +- %0d",
                     span, FLAG_SPAN, FLAG_SPAN_SWING));
    end
  endfunction

  // deskew at the limits
  task automatic skew_case(input int s0, input int s1, input int s2, input int s3, input logic [3:0] lanes);
    take_down();
    set_skews(s0, s1, s2, s3);
    write_check(REG_IRQ_STATUS, 32'h1F, OKAY);
    enable_port(lanes, 1'b0);
    wait_port_up($sformatf("skews %0d %0d %0d %0d lanes %b", s0, s1, s2, s3, lanes), bring_up_limit());
    check_traffic(MODEL_LINE_WORDS + 10);
    read_check(REG_IRQ_STATUS, 32'h0, IRQ_SKEW_ERROR);
  endtask

  // change the enables while the port runs: every lane restarts
  task automatic enable_change(input int s0, input int s1, input int s2, input int s3, input logic [3:0] lanes);
    logic [31:0] data;
    longint      restarts;
    read_register(REG_RESTART_COUNT, data);
    restarts = longint'(data[15:0]);
    write_check(REG_IRQ_STATUS, 32'h1F, OKAY);
    tolerate = 1'b1;
    set_control({23'd0, bypass_mode, 4'd0, lanes});
    set_skews(s0, s1, s2, s3);
    wait_port_down("enable change", lanes);
    wait_port_up($sformatf("skews %0d %0d %0d %0d lanes %b", s0, s1, s2, s3, lanes),
                 bring_up_limit() + longint'(MODEL_MARKER_GAP));
    check_traffic(MODEL_LINE_WORDS + 10);
    read_check(REG_IRQ_STATUS, 32'h0, IRQ_SKEW_ERROR);
    read_check(REG_RESTART_COUNT, 32'(restarts + 1), 32'hFFFF);
  endtask

  task automatic test_skew();
    logic [31:0] data;
    longint      restarts;
    longint      period;
    deadline_ns = 260000.0;
    set_offsets(0, 0, 0, 0);
    set_skews(0, 0, 0, 0);
    power_on_reset();
    enable_port(4'hF, 1'b0);
    poll_register(REG_STATUS, 32'hF, 32'hF, 2 * MODEL_MARKER_GAP + 300, "lock from the right offset");
    wait_port_up("skews 0 0 0 0", bring_up_limit());
    check_traffic(MODEL_LINE_WORDS + 10);
    skew_case( 0, 64, 21, 40, 4'hF);
    skew_case(35,  0, 63, 20, 4'hF);
    skew_case(12, 47,  0, 64, 4'hF);
    skew_case(63, 30,  9,  0, 4'hF);
    enable_change(0, 0, 64, 0, 4'b0101);

    // 65 words: skew error and no release
    take_down();
    set_skews(0, 65, 30, 50);
    write_check(REG_IRQ_STATUS, 32'h1F, OKAY);
    expect_quiet = 1'b1;
    enable_port(4'hF, 1'b0);
    poll_register(REG_STATUS, 32'hF, 32'hF, bring_up_limit(), "lock with 65 words of skew");
    wait_host(3 * MODEL_MARKER_GAP + 200);
    read_check(REG_IRQ_STATUS, IRQ_SKEW_ERROR, IRQ_SKEW_ERROR | IRQ_PORT_UP);
    read_check(REG_STATUS, 32'hF, 32'h3F);

    // lock lost while deskew keeps failing still restarts the lanes
    read_register(REG_RESTART_COUNT, data);
    restarts = longint'(data[15:0]);
    write_check(REG_IRQ_STATUS, 32'h1F, OKAY);
    period = next_period(1);
    for (int k = 0; k < 3; k++) source[1].planned_errors[period + k] = 5 + k;
    while (host_cycle < period_cycle(1, period + 2) + 200) @(posedge clk_host);
    read_check(REG_IRQ_STATUS, IRQ_LOCK_LOST, IRQ_LOCK_LOST | IRQ_PORT_UP);
    read_check(REG_RESTART_COUNT, 32'(restarts + 1), 32'hFFFF);
    expect_quiet = 1'b0;

    // large bit offsets, then a new start searches again from offset 0
    take_down();
    set_skews(9, 0, 33, 17);
    set_offsets(129, 130, 132, 136);
    enable_port(4'hF, 1'b0);
    wait_port_up("bit offsets 129 to 136", bring_up_limit());
    check_traffic(MODEL_LINE_WORDS + 10);
    take_down();
    set_offsets(0, 0, 0, 0);
    enable_port(4'hF, 1'b0);
    poll_register(REG_STATUS, 32'hF, 32'hF, 2 * MODEL_MARKER_GAP + 300,
                  "lanes enabled again at bit offset 0 after running at 129 to 136: lock");
    wait_port_up("bit offset 0 again", bring_up_limit());
    check_traffic(MODEL_LINE_WORDS + 10);
  endtask

  // each reset alone in mid-traffic, held for six host cycles or while the
  // registers are checked
  task automatic host_reset(input real phase, input bit held, input int delay = 0);
    tolerate = 1'b1;
    wait_host(delay);
    if (held) begin
      host_reset_registers(phase, 32'h000);
    end else begin
      @(posedge clk_host);
      #(fs(longint'(phase * real'(host_period_fs))));
      rst_host_n = 1'b0;
      wait_host(6);
      #(fs(host_period_fs / 5));
      rst_host_n = 1'b1;
    end
    read_check(REG_ID, ID_VALUE);
    wait_port_down($sformatf("host reset at phase %0.2f", phase), 4'hF);
    wait_port_up("after host reset", bring_up_limit() + longint'(MODEL_MARKER_GAP));
    check_traffic(200);
  endtask

  // Host reset held while the registers are checked. The register block
  // sees it through a synchronizer, so the first read is accepted no earlier
  // than three AXI cycles after the assertion. Every register that the
  // snapshot fills reads zero and START is refused until the release, while
  // CONTROL is written as usual and restored before the release.
  task automatic host_reset_registers(input real phase, input logic [31:0] control_during);
    @(posedge clk_host);
    #(fs(longint'(phase * real'(host_period_fs))));
    rst_host_n = 1'b0;
    host_reset_checks(control_during);
  endtask

  task automatic host_reset_checks(input logic [31:0] control_during);
    logic [31:0] control_before;
    control_before = control_value;
    wait_axi(2);
    read_check(REG_STATUS, 32'h0);
    read_check(REG_DESKEW, 32'h0);
    read_check(REG_LANE_ERRORS, 32'h0);
    read_check(REG_RESTART_COUNT, 32'h0);
    read_check(REG_BIST_FAIL_TOP, 32'h0);
    read_check(REG_BIST_FAIL_LANE, 32'h0);
    write_check(REG_BIST_CONTROL, 32'h1, SLVERR);
    set_control(control_during);
    read_check(REG_CONTROL, control_during);
    write_check(REG_BIST_CONTROL, 32'h1, SLVERR);
    set_control(control_before);
    read_check(REG_CONTROL, control_before);
    read_check(REG_STATUS, 32'h0);
    #(fs(host_period_fs / 5));
    rst_host_n = 1'b1;
  endtask

  // A snapshot round trip takes about four AXI cycles each way, 15 host
  // cycles in all, and one more covers the drift between the clocks.
  localparam int STATUS_HANDSHAKE_CYCLES = 16;

  task automatic wait_interrupt(input longint timeout_host, input string what);
    longint start;
    start = host_cycle;
    while (axi_irq !== 1'b1) begin
      @(negedge clk_axi);
      if (host_cycle - start > timeout_host) begin
        fatal($sformatf("%s: axi_irq low after %0d host cycles", what, timeout_host));
        return;
      end
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    longint      restarts;
    longint      fill;
    deadline_ns = 80000.0;
    set_offsets(0, 0, 1, 0);
    set_skews(4, 0, 9, 2);
    power_on_reset();

    // BIST results from an abandoned test stand ahead of the first host reset.
    // The waits ahead of the two held resets place them where the status
    // handshake is at rest, and the sweep with the port down further on
    // meets every other phase.
    start_bist("after power-on");
    abandon_bist(32'h0);
    enable_port(4'hF, 1'b0);
    wait_port_up("resets", bring_up_limit());
    check_traffic(200);
    read_check(REG_BIST_FAIL_LANE, 32'h0FFF_FFFF);
    host_reset(0.15, 1'b1, 10);
    read_check(REG_BIST_FAIL_LANE, 32'h0);

    // line reset
    read_register(REG_RESTART_COUNT, data);
    restarts = longint'(data[15:0]);
    tolerate = 1'b1;
    @(posedge clk_line);
    #(fs(line_period_fs / 2));
    rst_line_n = 1'b0;
    wait_line(2);
    for (int c = 0; c < 4; c++) begin
      @(negedge clk_line);
      for (int i = 0; i < 4; i++) begin
        if (line_data[i] !== '0) fail($sformatf("line lane %0d sends %h while rst_line_n is asserted", i, line_data[i]));
      end
    end
    #(fs(line_period_fs / 3));
    rst_line_n = 1'b1;
    read_check(REG_ID, ID_VALUE);
    wait_port_down("line reset", 4'hF);
    wait_port_up("after line reset", bring_up_limit() + longint'(MODEL_MARKER_GAP));
    check_traffic(200);
    read_register(REG_RESTART_COUNT, data);
    if (longint'(data[15:0]) <= restarts) fail($sformatf("RESTART_COUNT %0d did not count the line reset", data[15:0]));

    // a restart count and buffer flags stand ahead of the next host reset
    buffer_error(96, longint'(data[15:0]) + 1, 32'h0000_000F, fill);
    read_check(REG_LANE_ERRORS, 32'h0000_00F0);
    host_reset(0.85, 1'b1, 2);
    read_check(REG_RESTART_COUNT, 32'h0);
    host_reset(0.50, 1'b0);

    // AXI reset disables the lanes, and the port stays down
    tolerate = 1'b1;
    monitor_on = 1'b1;
    @(posedge clk_axi);
    #(fs(axi_period_fs / 2));
    rst_axi_n = 1'b0;
    wait_axi(4);
    #(fs(axi_period_fs / 3));
    rst_axi_n = 1'b1;
    write_check(REG_IRQ_ENABLE, 32'h15, OKAY);
    read_check(REG_IRQ_ENABLE, 32'h15);
    read_check(REG_CONTROL, 32'h0);
    control_value = 32'h0;
    poll_register(REG_STATUS, 32'h3F, 32'h0, 4000, "AXI reset takes the lanes down");
    wait_line(64);
    expect_lanes = '0;
    tolerate     = 1'b0;
    expect_quiet = 1'b1;
    wait_host(2000);
    read_check(REG_STATUS, 32'h0, 32'h3F);

    // Host resets with the port down after an abandoned BIST, where a stale
    // snapshot would show the BIST results and let a START through. The
    // BIST_DONE interrupt rises a fixed two AXI cycles after the register
    // block takes a snapshot, and the resets follow it one host cycle apart,
    // so together they meet every phase of the status handshake.
    write_check(REG_IRQ_ENABLE, IRQ_BIST_DONE, OKAY);
    for (int k = 0; k < STATUS_HANDSHAKE_CYCLES; k++) begin
      write_check(REG_IRQ_STATUS, 32'h1F, OKAY);
      start_bist("with the port down");
      wait_host(200);
      @(posedge clk_line);
      #(fs(line_period_fs / 3));
      rst_line_n = 1'b0;
      wait_line(4);
      #(fs(line_period_fs / 2));
      rst_line_n = 1'b1;
      wait_interrupt(2000, "BIST_DONE after a line reset with the port down");
      wait_host(k);
      #(fs(host_period_fs / 4));
      rst_host_n = 1'b0;
      note($sformatf("host reset %0d host cycles after a snapshot", k));
      host_reset_checks(32'h100);
      wait_host(400);
      read_check(REG_STATUS, 32'h0, 32'h7FF);
      read_check(REG_BIST_FAIL_LANE, 32'h0);
    end

    // reset asserted just before an edge with every valid high
    reset_at_handshake();

    start_before_first_snapshot();
  endtask

  // The host domain leaves reset at the third clk_host edge after the
  // release, and its first snapshot crosses a two-stage synchronizer, so the
  // register block takes it no earlier than the third clk_axi edge after
  // that. A START performed at that edge must still be refused. The release
  // is placed so that a clk_axi edge falls between the second and the third
  // host edge, where a host domain released a cycle early would let the
  // snapshot in an AXI cycle early.
  task automatic start_before_first_snapshot();
    real         host_ns;
    real         axi_ns;
    real         margin;
    real         next_axi;
    bit          placed;
    int          waited;
    logic [1:0]  response;
    longint      start;
    host_ns = fs(host_period_fs);
    axi_ns  = fs(axi_period_fs);
    margin  = host_ns / 4.0;
    rst_host_n = 1'b0;
    wait_host(8);
    placed = 1'b0;
    while (!placed) begin
      @(posedge clk_host);
      next_axi = axi_edge_ns;
      while (next_axi <= $realtime + 2.0 * host_ns + margin) next_axi += axi_ns;
      placed = next_axi < $realtime + 3.0 * host_ns - margin;
    end
    #(host_ns / 4.0);
    rst_host_n = 1'b1;
    wait_host(3);

    // address and data taken at the second clk_axi edge, performed at the third
    @(posedge clk_axi);
    #(axi_ns / 4.0);
    axi_bready  = 1'b1;
    axi_awvalid = 1'b1;
    axi_awaddr  = REG_BIST_CONTROL;
    axi_wvalid  = 1'b1;
    axi_wdata   = 32'h1;
    axi_wstrb   = 4'hF;
    @(negedge clk_axi);
    if (axi_awready !== 1'b1 || axi_wready !== 1'b1) fail("START not taken at the second clk_axi edge after the host release");
    axi_drive_point();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_axi);
      waited++;
    end while (axi_bvalid !== 1'b1 && waited < 20);
    response = axi_bresp;
    @(posedge clk_axi);
    if (response !== SLVERR) begin
      fail($sformatf("START performed at the third clk_axi edge after the host domain left reset: response %b, expected SLVERR",
                     response));
    end

    // a later START runs a whole test
    start_bist("after the first snapshot");
    start = host_cycle;
    poll_register(REG_STATUS, STATUS_BIST_DONE | STATUS_BIST_BUSY, STATUS_BIST_DONE, 4000, "BIST after the host release");
    check_bist_time(host_cycle - start);
    read_check(REG_BIST_FAIL_LANE, 32'h0);
  endtask

  task automatic reset_at_handshake();
    bit ready_seen;
    monitor_on = 1'b0;
    axi_drive_point();
    axi_awvalid = 1'b1;
    axi_awaddr  = REG_IRQ_ENABLE;
    axi_wvalid  = 1'b1;
    axi_wdata   = 32'h0A;
    axi_wstrb   = 4'hF;
    axi_arvalid = 1'b1;
    axi_araddr  = REG_IRQ_ENABLE;
    axi_bready  = 1'b1;
    axi_rready  = 1'b1;
    ready_seen  = 1'b0;
    for (int c = 0; c < 16 && !ready_seen; c++) begin
      @(negedge clk_axi);
      ready_seen = axi_awready || axi_wready || axi_arready;
    end
    if (!ready_seen) fail("no ready rose for the reset-at-handshake case");
    #(fs(axi_period_fs - axi_period_fs / 2 - 50000));
    rst_axi_n = 1'b0;
    #(fs(1000));
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
        axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
      fail("AXI ready or valid still high after rst_axi_n asserted");
    end
    @(posedge clk_axi);
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) begin
      fail("AXI handshake at the edge where rst_axi_n was asserted");
    end
    #(fs(axi_period_fs / 4));
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    wait_axi(5);
    #(fs(axi_period_fs / 7));
    rst_axi_n  = 1'b1;
    monitor_on = 1'b1;
    read_check(REG_IRQ_ENABLE, 32'h0);
    read_check(REG_ID, ID_VALUE);
    wait_axi(20);
  endtask

  // register block
  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] read_value;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    bit          busy_seen;
    longint      start;
    deadline_ns = 16000.0;
    power_on_reset();

    // reset values
    read_check(REG_ID, ID_VALUE);
    read_check(REG_CONTROL, 32'h0);
    read_check(REG_STATUS, 32'h0);
    read_check(REG_IRQ_STATUS, 32'h0);
    read_check(REG_IRQ_ENABLE, 32'h0);
    read_check(REG_DESKEW, 32'h0);
    read_check(REG_LANE_ERRORS, 32'h0);
    read_check(REG_RESTART_COUNT, 32'h0);
    read_check(REG_BIST_CONTROL, 32'h0);
    read_check(REG_BIST_FAIL_TOP, 32'h0);
    read_check(REG_BIST_FAIL_LANE, 32'h0);
    if (axi_irq !== 1'b0) fail("axi_irq high after reset");

    // unmapped and low address bits
    read_check(12'h02C, 32'h0, 32'hFFFF_FFFF, SLVERR);
    read_check(12'h100, 32'h0, 32'hFFFF_FFFF, SLVERR);
    read_check(12'hFFC, 32'h0, 32'hFFFF_FFFF, SLVERR);
    read_check(12'h003, ID_VALUE);
    write_check(12'h02C, 32'hFFFF_FFFF, SLVERR);
    write_check(12'h800, 32'hFFFF_FFFF, SLVERR);

    // read-only registers
    write_check(REG_ID, 32'h0, SLVERR);
    write_check(REG_STATUS, 32'hFFFF_FFFF, SLVERR);
    write_check(REG_DESKEW, 32'hFFFF_FFFF, SLVERR);
    write_check(REG_LANE_ERRORS, 32'hFFFF_FFFF, SLVERR);
    write_check(REG_RESTART_COUNT, 32'hFFFF_FFFF, SLVERR);
    write_check(REG_BIST_FAIL_TOP, 32'hFFFF_FFFF, SLVERR);
    write_check(REG_BIST_FAIL_LANE, 32'hFFFF_FFFF, SLVERR);
    read_check(REG_ID, ID_VALUE);
    read_check(REG_STATUS, 32'h0);
    read_check(REG_DESKEW, 32'h0);
    read_check(REG_RESTART_COUNT, 32'h0);

    // read-write fields and strobes
    write_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, OKAY);
    read_check(REG_IRQ_ENABLE, 32'h1F);
    write_check(REG_IRQ_ENABLE, 32'h0, OKAY, 4'b0000);
    write_check(REG_IRQ_ENABLE, 32'h0, OKAY, 4'b1110);
    read_check(REG_IRQ_ENABLE, 32'h1F);
    write_check(REG_IRQ_ENABLE, 32'h05, OKAY, 4'b0001);
    read_check(REG_IRQ_ENABLE, 32'h05);
    write_check(12'h012, 32'h06, OKAY);
    read_check(REG_IRQ_ENABLE, 32'h06);
    write_check(REG_IRQ_ENABLE, 32'h11, OKAY, 4'hF, 1);
    read_check(REG_IRQ_ENABLE, 32'h11);
    write_check(REG_IRQ_ENABLE, 32'h0E, OKAY, 4'hF, 2);
    read_check(REG_IRQ_ENABLE, 32'h0E);
    write_check(REG_CONTROL, 32'h100, OKAY);
    read_check(REG_CONTROL, 32'h100);
    write_check(REG_CONTROL, 32'h0, OKAY, 4'b0001);
    read_check(REG_CONTROL, 32'h100);
    write_check(REG_CONTROL, 32'h0, OKAY, 4'b0010);
    read_check(REG_CONTROL, 32'h0);
    write_check(REG_CONTROL, 32'hFFFF_FE00, OKAY);
    read_check(REG_CONTROL, 32'h0);
    write_check(REG_IRQ_STATUS, 32'hFFFF_FFFF, OKAY);
    read_check(REG_IRQ_STATUS, 32'h0);
    write_check(REG_BIST_CONTROL, 32'h0, OKAY);
    read_check(REG_BIST_CONTROL, 32'h0);

    // write and read of one register in the same cycle
    fork
      axi_write(REG_IRQ_ENABLE, 32'h1B, 4'hF, write_response);
      axi_read(REG_IRQ_ENABLE, read_value, read_response);
    join
    if (write_response !== OKAY || read_response !== OKAY) fail("same-cycle write and read not OKAY");
    if (last_ar_cycle <= last_aw_cycle && last_ar_cycle <= last_w_cycle) begin
      if (read_value !== 32'h0E) fail($sformatf("read in the cycle of the write returns %h, not the old 0E", read_value));
    end else if (last_ar_cycle > last_b_cycle) begin
      if (read_value !== 32'h1B) fail($sformatf("read after the write response returns %h, not 1B", read_value));
    end else if (read_value !== 32'h0E && read_value !== 32'h1B) begin
      fail($sformatf("read beside a write returns %h", read_value));
    end
    note($sformatf("same-cycle access: aw %0d w %0d ar %0d, read %h",
                   last_aw_cycle, last_w_cycle, last_ar_cycle, read_value));
    read_check(REG_IRQ_ENABLE, 32'h1B);

    // one write and one read outstanding
    outstanding_limits();

    // CONTROL rules
    write_check(REG_CONTROL, 32'h10F, SLVERR);
    read_check(REG_CONTROL, 32'h0);
    write_check(REG_CONTROL, 32'h003, OKAY);
    write_check(REG_CONTROL, 32'h103, SLVERR);
    write_check(REG_CONTROL, 32'h100, SLVERR, 4'b0010);
    read_check(REG_CONTROL, 32'h003);
    write_check(REG_BIST_CONTROL, 32'h1, SLVERR);
    write_check(REG_CONTROL, 32'h000, OKAY);
    wait_host(400);

    // BIST with no fault, BIST_DONE interrupt
    write_check(REG_IRQ_ENABLE, IRQ_BIST_DONE, OKAY);
    write_check(REG_BIST_CONTROL, 32'h1, OKAY);
    start = host_cycle;
    write_check(REG_CONTROL, 32'h001, SLVERR);
    write_check(REG_BIST_CONTROL, 32'h1, SLVERR);
    read_check(REG_CONTROL, 32'h0);
    busy_seen = 1'b0;
    forever begin
      read_register(REG_STATUS, data);
      if (data & STATUS_BIST_BUSY) busy_seen = 1'b1;
      if (data & STATUS_BIST_DONE) break;
      if (host_cycle - start > 40000) begin
        fail("BIST does not finish");
        break;
      end
      wait_axi(8);
    end
    if (!busy_seen) fail("BIST_BUSY never seen while BIST ran");
    check_bist_time(host_cycle - start);
    read_check(REG_STATUS, STATUS_BIST_DONE, 32'h7FF);
    read_check(REG_BIST_FAIL_TOP, 32'h0);
    read_check(REG_BIST_FAIL_LANE, 32'h0);
    read_check(REG_IRQ_STATUS, IRQ_BIST_DONE);
    wait_axi(2);
    if (axi_irq !== 1'b1) fail("axi_irq low with BIST_DONE set and enabled");
    write_check(REG_IRQ_ENABLE, IRQ_PORT_UP, OKAY);
    wait_axi(2);
    if (axi_irq !== 1'b0) fail("axi_irq high with BIST_DONE disabled");
    write_check(REG_IRQ_ENABLE, 32'h1F, OKAY);
    wait_axi(2);
    if (axi_irq !== 1'b1) fail("axi_irq low with BIST_DONE enabled again");
    write_check(REG_IRQ_STATUS, IRQ_BIST_DONE, OKAY);
    wait_axi(2);
    if (axi_irq !== 1'b0) fail("axi_irq high after BIST_DONE was cleared");
    read_check(REG_IRQ_STATUS, 32'h0);
    write_check(REG_CONTROL, 32'h100, OKAY);
    read_check(REG_CONTROL, 32'h100);
    read_check(REG_ID, ID_VALUE);

    // the data path works after BIST
    set_control(32'h0);
    set_skews(2, 0, 5, 1);
    enable_port(4'hF, 1'b0);
    wait_port_up("after BIST", bring_up_limit());
    check_traffic(MODEL_LINE_WORDS + 10);
  endtask

  // a second address waits for the response of the first
  task automatic outstanding_limits();
    bit address_shake;
    bit data_shake;
    int waited;

    // first write, response held back
    axi_drive_point();
    axi_bready  = 1'b0;
    axi_awvalid = 1'b1;
    axi_awaddr  = REG_IRQ_ENABLE;
    axi_wvalid  = 1'b1;
    axi_wdata   = 32'h03;
    axi_wstrb   = 4'hF;
    waited = 0;
    while ((axi_awvalid || axi_wvalid) && waited < 40) begin
      @(negedge clk_axi);
      address_shake = axi_awvalid && axi_awready;
      data_shake    = axi_wvalid && axi_wready;
      axi_drive_point();
      if (address_shake) axi_awvalid = 1'b0;
      if (data_shake) axi_wvalid = 1'b0;
      waited++;
    end
    wait_axi(4);

    // second address waits while bvalid is not taken
    axi_awvalid = 1'b1;
    axi_awaddr  = REG_IRQ_ENABLE;
    for (int c = 0; c < 8; c++) begin
      @(negedge clk_axi);
      if (axi_bvalid !== 1'b1) fail("write response not held while bready is low");
      if (axi_awready) fail("second write address accepted before the first response was taken");
    end
    axi_drive_point();
    axi_bready = 1'b1;
    waited = 0;
    while (axi_awvalid && waited < 40) begin
      @(negedge clk_axi);
      address_shake = axi_awvalid && axi_awready;
      axi_drive_point();
      if (address_shake) axi_awvalid = 1'b0;
      waited++;
    end
    axi_wvalid = 1'b1;
    axi_wdata  = 32'h0C;
    waited = 0;
    while (axi_wvalid && waited < 40) begin
      @(negedge clk_axi);
      data_shake = axi_wvalid && axi_wready;
      axi_drive_point();
      if (data_shake) axi_wvalid = 1'b0;
      waited++;
    end
    wait_axi(6);
    if (axi_awvalid || axi_wvalid) fail("second write never accepted");
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    read_check(REG_IRQ_ENABLE, 32'h0C);

    // first read, data held back
    axi_drive_point();
    axi_rready  = 1'b0;
    axi_arvalid = 1'b1;
    axi_araddr  = REG_IRQ_ENABLE;
    waited = 0;
    while (axi_arvalid && waited < 40) begin
      @(negedge clk_axi);
      address_shake = axi_arvalid && axi_arready;
      axi_drive_point();
      if (address_shake) axi_arvalid = 1'b0;
      waited++;
    end
    wait_axi(4);

    // second address waits while rvalid is not taken
    axi_arvalid = 1'b1;
    axi_araddr  = REG_ID;
    for (int c = 0; c < 8; c++) begin
      @(negedge clk_axi);
      if (axi_rvalid !== 1'b1 || axi_rdata !== 32'h0C) fail("read data not held while rready is low");
      if (axi_arready) fail("second read address accepted before the first data was taken");
    end
    axi_drive_point();
    axi_rready = 1'b1;
    waited = 0;
    while (axi_arvalid && waited < 40) begin
      @(negedge clk_axi);
      address_shake = axi_arvalid && axi_arready;
      if (axi_rvalid && axi_rready && axi_rdata !== 32'h0C) fail("first read returns wrong data");
      axi_drive_point();
      if (address_shake) axi_arvalid = 1'b0;
      waited++;
    end
    waited = 0;
    data_shake = 1'b0;
    while (!data_shake && waited < 40) begin
      @(negedge clk_axi);
      data_shake = axi_rvalid && axi_rready;
      if (data_shake && axi_rdata !== ID_VALUE) fail($sformatf("second read returns %h, not the ID", axi_rdata));
      waited++;
    end
    if (!data_shake) fail("second read never returned");
    axi_arvalid = 1'b0;
    wait_axi(4);
  endtask

  // memory BIST with one stuck read bit
  // The memory model sticks the bit in every memory whose path contains the
  // given name (letters, digits and underscores compared), in every row or
  // in the one given, so the expected fail bits come from the same match
  // over the 40 memory paths.
  function automatic string plain_text(input string text);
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

  function automatic bit text_contains(input string text, input string part);
    if (part.len() == 0 || part.len() > text.len()) return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Every partition's own test takes 516 host cycles from its start, so
  // BIST_DONE can show no earlier after START.
  function automatic void check_bist_time(input longint cycles);
    if (cycles < 516) fail($sformatf("BIST_DONE %0d host cycles after START, before the partitions can finish", cycles));
  endfunction

  // START is refused until a snapshot shows the port down
  task automatic start_bist(input string what);
    logic [1:0] response;
    int         tries;
    tries = 0;
    do begin
      axi_write(REG_BIST_CONTROL, 32'h1, 4'hF, response);
      tries++;
      if (response !== OKAY) wait_host(200);
    end while (response !== OKAY && tries < 10);
    if (response !== OKAY) fatal($sformatf("START refused %s", what));
  endtask

  // A line reset abandons the running test. Every partition that has not
  // answered is reported as failed.
  task automatic abandon_bist(input logic [31:0] fail_top);
    logic [31:0] data;
    longint      start;
    wait_host(200);
    @(posedge clk_line);
    #(fs(line_period_fs / 3));
    rst_line_n = 1'b0;
    wait_line(4);
    #(fs(line_period_fs / 2));
    rst_line_n = 1'b1;
    start = host_cycle;
    forever begin
      read_register(REG_STATUS, data);
      if ((data & (STATUS_BIST_DONE | STATUS_BIST_BUSY)) == STATUS_BIST_DONE) break;
      if (host_cycle - start > 4000) fatal("BIST not ended by a line reset");
      wait_axi(8);
    end
    read_check(REG_STATUS, STATUS_BIST_DONE | STATUS_BIST_FAILED, 32'h7FF);
    read_check(REG_BIST_FAIL_LANE, 32'h0FFF_FFFF);
    read_register(REG_BIST_FAIL_TOP, data);
    if ((data & ~fail_top) != 0) fail($sformatf("BIST_FAIL_TOP %h after the abandoned test, at most %h", data, fail_top));
    read_check(REG_IRQ_STATUS, IRQ_BIST_DONE, IRQ_BIST_DONE);
  endtask

  // An AXI reset while BIST runs. Until the first snapshot the register
  // block cannot tell that BIST runs, so a write to CONTROL right after the
  // release must be refused, and the test goes on.
  task automatic axi_reset_in_bist();
    poll_register(REG_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY, 400, "BIST busy before the AXI reset");
    @(posedge clk_axi);
    #(fs(axi_period_fs / 2));
    rst_axi_n = 1'b0;
    wait_axi(3);
    #(fs(axi_period_fs / 3));
    rst_axi_n = 1'b1;
    write_check(REG_CONTROL, 32'h00F, SLVERR);
    read_check(REG_CONTROL, 32'h0);
    write_check(REG_BIST_CONTROL, 32'h1, SLVERR);
    poll_register(REG_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY, 400, "BIST busy after the AXI reset");
    write_check(REG_CONTROL, 32'h00F, SLVERR);
    read_check(REG_CONTROL, 32'h0);
    note("AXI reset during BIST checked");
  endtask

  task automatic test_bist();
    string       name;
    string       pattern;
    string       path;
    int          stuck_bit;
    int          stuck_row;
    logic [31:0] fail_top;
    logic [31:0] fail_lane;
    logic [31:0] data;
    longint      start;
    bit          busy_seen;
    deadline_ns = 16000.0;
    fail_top  = '0;
    fail_lane = '0;
    if ($value$plusargs("mem_stuck_name=%s", name)) begin
      pattern = plain_text(name);
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < 3; k++) begin
          path = $sformatf("hase_gbx_tb.dut.u_deskew.g_lane[%0d].g_slot[%0d].u_ram.u_macro", l, k);
          if (text_contains(plain_text(path), pattern)) fail_top[3*l + k] = 1'b1;
          path = $sformatf("hase_gbx_tb.dut.u_lane%0d.u_interleaver.g_branch[%0d].u_ram.u_macro", l, k);
          if (text_contains(plain_text(path), pattern)) fail_lane[7*l + k] = 1'b1;
        end
        for (int b = 0; b < 4; b++) begin
          path = $sformatf("hase_gbx_tb.dut.u_lane%0d.g_eb_bank[%0d].u_ram.u_macro", l, b);
          if (text_contains(plain_text(path), pattern)) fail_lane[7*l + 3 + b] = 1'b1;
        end
      end
      stuck_bit = 0;
      stuck_row = -1;
      void'($value$plusargs("mem_stuck_bit=%d", stuck_bit));
      void'($value$plusargs("mem_stuck_row=%d", stuck_row));
      note($sformatf("stuck bit %0d in %s%s: expect BIST_FAIL_TOP %h BIST_FAIL_LANE %h",
                     stuck_bit, name, stuck_row < 0 ? "" : $sformatf(" row %0d", stuck_row), fail_top, fail_lane));
      if ((fail_top | fail_lane) == 0) fail($sformatf("%s names no memory", name));
    end
    power_on_reset();

    // refused with lanes enabled
    write_check(REG_CONTROL, 32'h00F, OKAY);
    wait_host(100);
    write_check(REG_BIST_CONTROL, 32'h1, SLVERR);
    read_check(REG_STATUS, 32'h0, STATUS_BIST_BUSY | STATUS_BIST_DONE);
    write_check(REG_CONTROL, 32'h000, OKAY);
    wait_host(300);

    start_bist("with every lane disabled");

    // twice, so that the second run starts from the state the first left
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        write_check(REG_IRQ_STATUS, 32'h1F, OKAY);
        write_check(REG_BIST_CONTROL, 32'h1, OKAY);
      end
      start = host_cycle;
      busy_seen = 1'b0;
      forever begin
        read_register(REG_STATUS, data);
        if (data & STATUS_BIST_BUSY) busy_seen = 1'b1;
        if (busy_seen && (data & STATUS_BIST_DONE) && !(data & STATUS_BIST_BUSY)) break;
        if (host_cycle - start > 40000) fatal($sformatf("BIST run %0d does not finish", pass + 1));
        wait_axi(8);
      end
      note($sformatf("BIST run %0d done after %0d host cycles", pass + 1, host_cycle - start));
      check_bist_time(host_cycle - start);
      read_check(REG_STATUS, STATUS_BIST_DONE | ((fail_top | fail_lane) != 0 ? STATUS_BIST_FAILED : 32'h0), 32'h7FF);
      read_check(REG_BIST_FAIL_TOP, fail_top);
      read_check(REG_BIST_FAIL_LANE, fail_lane);
      read_check(REG_IRQ_STATUS, IRQ_BIST_DONE, IRQ_BIST_DONE);
    end

    // abandoned by a line reset, then a full test across an AXI reset
    write_check(REG_IRQ_STATUS, 32'h1F, OKAY);
    write_check(REG_BIST_CONTROL, 32'h1, OKAY);
    abandon_bist(fail_top);
    write_check(REG_IRQ_STATUS, 32'h1F, OKAY);
    start_bist("after the line reset");
    start = host_cycle;
    axi_reset_in_bist();
    busy_seen = 1'b0;
    forever begin
      read_register(REG_STATUS, data);
      if (data & STATUS_BIST_BUSY) busy_seen = 1'b1;
      if (busy_seen && (data & (STATUS_BIST_DONE | STATUS_BIST_BUSY)) == STATUS_BIST_DONE) break;
      if (host_cycle - start > 40000) fatal("BIST after the line reset does not finish");
      wait_axi(8);
    end
    note($sformatf("BIST after the line reset done after %0d host cycles", host_cycle - start));
    check_bist_time(host_cycle - start);
    read_check(REG_STATUS, STATUS_BIST_DONE | ((fail_top | fail_lane) != 0 ? STATUS_BIST_FAILED : 32'h0), 32'h7FF);
    read_check(REG_BIST_FAIL_TOP, fail_top);
    read_check(REG_BIST_FAIL_LANE, fail_lane);
  endtask

  // every lane disabled, clocks running
  task automatic test_idle();
    deadline_ns = 10000.0;
    expect_quiet = 1'b1;
    power_on_reset();
    wait_host(6000);
    if (axi_irq !== 1'b0) fail("axi_irq high while idle");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    longint unit;
    error_count   = 0;
    deadline_ns   = 20000.0;
    clocks_on     = 1'b0;
    streams_on    = 1'b0;
    stream_shift  = 0;
    check_on      = 1'b0;
    tolerate      = 1'b0;
    expect_quiet  = 1'b0;
    bypass_mode   = 1'b0;
    expect_lanes  = '0;
    port_words    = 0;
    port_starts   = 0;
    markers_seen  = 0;
    complete_frames    = 0;
    fewest_frame_words = 1 << 30;
    monitor_on    = 1'b0;
    writes_open   = 0;
    reads_open    = 0;
    aw_seen       = 0;
    w_seen        = 0;
    held_bvalid   = 1'b0;
    held_rvalid   = 1'b0;
    held_bresp    = '0;
    held_rdata    = '0;
    held_rresp    = '0;
    last_aw_cycle = 0;
    last_w_cycle  = 0;
    last_ar_cycle = 0;
    last_b_cycle  = 0;
    control_value = '0;
    for (int i = 0; i < 4; i++) begin
      lane_state[i] = LANE_WAIT;
      model_next[i] = 0;
      frame_bits[i] = 0;
      sync_first[i] = '0;
      host_data[i]  = '0;
    end
    rst_host_n  = 1'b0;
    rst_line_n  = 1'b0;
    rst_axi_n   = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;

    axi_trace = $test$plusargs("axi_trace");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9035;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 64'h4853_0001;
      for (int i = 0; i < test_name.len(); i++) seed = mix64(seed ^ 64'(test_name[i]));
    end

    // 363 x unit and 340 x unit femtoseconds
    unit           = longint'(period_ns * 1.0e6 / 363.0 + 0.5);
    host_period_fs = 363 * unit;
    line_period_fs = 340 * unit;
    axi_period_fs  = longint'(period_ns * 1.0e6 * (1.6924 / 0.9035) + 0.5);
    line_phase_fs  = longint'(mix64(seed ^ 64'h11) % 64'(line_period_fs));
    axi_phase_fs   = longint'(mix64(seed ^ 64'h22) % 64'(axi_period_fs));
    for (int i = 0; i < 4; i++) source[i] = new(i, seed);
    note($sformatf("clk_host %0d fs, clk_line %0d fs, clk_axi %0d fs", host_period_fs, line_period_fs, axi_period_fs));

    streams_on = 1'b1;
    clocks_on  = 1'b1;
    case (test_name)
      "workload": test_workload();
      "bypass":   test_bypass();
      "lock":     test_lock();
      "skew":     test_skew();
      "resets":   test_resets();
      "axi":      test_axi();
      "bist":     test_bist();
      "idle":     test_idle();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    wait_line(8);
    note($sformatf("done, %0d host cycles, %0d line cycles, %0d port starts", host_cycle, line_cycle, port_starts));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
