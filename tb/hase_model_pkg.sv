// ============================================================================
// hase_model_pkg.sv : reference model and host stream generator
// ============================================================================
package hase_model_pkg;

  // ==========================================================================
  // Framing constants
  // ==========================================================================
  localparam int MODEL_LANES        = 4;
  localparam int MODEL_FRAME_WORDS  = 340;
  localparam int MODEL_LINE_WORDS   = 363;
  localparam int MODEL_FRAME_SLOTS  = 1088;
  localparam int MODEL_MARKER_GAP   = 1360;
  localparam int MODEL_INTERLEAVE_D = 32;

  localparam logic [63:0] MODEL_PAD_SLOT = 64'h5A5A_C3C3_A5A5_3C3C;

  localparam logic [63:0] MODEL_MARKER [MODEL_LANES] = '{
    64'hC168_21F4_3E97_DE0B,
    64'h9D71_8E8E_628E_7171,
    64'h594B_E8A6_B4A7_1759,
    64'hD57C_BEA5_2A83_415A
  };

  typedef logic [191:0] word_t;
  typedef logic [63:0]  slot_t;

  // ==========================================================================
  // Inner code
  // ==========================================================================

  // Column h(i) = x^(i+7) mod (x^7 + x^3 + 1), stepped from x^7 = x^3 + 1
  function automatic logic [6:0] hamming_column(input int index);
    logic [6:0] column;
    column = 7'b000_1001;
    for (int i = 0; i < index; i++) begin
      column = {column[5:0], 1'b0} ^ (column[6] ? 7'b000_1001 : 7'b000_0000);
    end
    return column;
  endfunction

  // byte-wise parity tables, built once
  logic [6:0] parity_table [15][256];
  bit         parity_table_ready = 1'b0;

  function automatic void build_parity_table();
    logic [6:0] column [120];
    logic [6:0] sum;
    for (int i = 0; i < 120; i++) column[i] = hamming_column(i);
    for (int b = 0; b < 15; b++) begin
      for (int v = 0; v < 256; v++) begin
        sum = '0;
        for (int k = 0; k < 8; k++) begin
          if (v[k]) sum ^= column[8*b + k];
        end
        parity_table[b][v] = sum;
      end
    end
    parity_table_ready = 1'b1;
  endfunction

  // (128,120) extended Hamming codeword of one info block
  function automatic logic [127:0] encode_block(input logic [119:0] info);
    logic [6:0] parity;
    logic       overall;
    if (!parity_table_ready) build_parity_table();
    parity = '0;
    for (int b = 0; b < 15; b++) parity ^= parity_table[b][info[8*b +: 8]];
    overall = (^info) ^ (^parity);
    return {overall, parity, info};
  endfunction

  // ==========================================================================
  // Interleaver
  // ==========================================================================

  // Output word t from input words t, t-32 and t-64; slots before release are zero.
  function automatic word_t interleave_word(input word_t word_now, input word_t word_d,
                                            input word_t word_2d, input longint t);
    word_t result;
    result[63:0]    = word_now[63:0];
    result[127:64]  = (t >= longint'(MODEL_INTERLEAVE_D))     ? word_d[127:64]   : 64'd0;
    result[191:128] = (t >= longint'(2 * MODEL_INTERLEAVE_D)) ? word_2d[191:128] : 64'd0;
    return result;
  endfunction

  // ==========================================================================
  // Repacker, encoder and line framing of one frame
  // ==========================================================================

  // 340 interleaved words give 1,088 coded slots, then the pad slot
  function automatic void encode_frame(input word_t words [MODEL_FRAME_WORDS],
                                       ref slot_t slots [MODEL_FRAME_SLOTS + 1]);
    logic [959:0] group;
    logic [239:0] pair;
    logic [127:0] code0;
    logic [127:0] code1;
    int           p;
    for (int g = 0; g < MODEL_FRAME_WORDS / 5; g++) begin
      group = {words[5*g+4], words[5*g+3], words[5*g+2], words[5*g+1], words[5*g]};
      for (int q = 0; q < 4; q++) begin
        p = 4 * g + q;
        pair = group[240*q +: 240];
        code0 = encode_block(pair[119:0]);
        code1 = encode_block(pair[239:120]);
        slots[4*p]     = code0[63:0];
        slots[4*p + 1] = code0[127:64];
        slots[4*p + 2] = code1[63:0];
        slots[4*p + 3] = code1[127:64];
      end
    end
    slots[MODEL_FRAME_SLOTS] = MODEL_PAD_SLOT;
  endfunction

  // line word k of a frame: slots 3k to 3k+2, the pad sitting in word 362 slot 2
  function automatic word_t frame_line_word(ref slot_t slots [MODEL_FRAME_SLOTS + 1], input int k);
    return {slots[3*k + 2], slots[3*k + 1], slots[3*k]};
  endfunction

  // info bits that a line word carries, for the throughput figure
  function automatic int line_word_info_bits(input int k);
    int bits;
    bits = 0;
    for (int s = 3 * k; s < 3 * k + 3; s++) begin
      if (s < MODEL_FRAME_SLOTS) bits += (s % 2 == 0) ? 64 : 56;
    end
    return bits;
  endfunction

  // ==========================================================================
  // Line reference of one lane after release
  // ==========================================================================
  // The caller pushes the aligned host words from the release on, and pulls
  // one expected line word per line cycle.
  class lane_reference;
    bit      bypass;
    longint  pushed;
    word_t   history [128];
    word_t   pending [$];
    word_t   frame_words [MODEL_FRAME_WORDS];
    slot_t   frame_slots [MODEL_FRAME_SLOTS + 1];
    int      line_index;
    longint  frame_count;

    function new(input bit bypass_mode);
      bypass      = bypass_mode;
      pushed      = 0;
      line_index  = MODEL_LINE_WORDS;
      frame_count = 0;
      for (int i = 0; i < 128; i++) history[i] = '0;
    endfunction

    // aligned words still needed before the next line word can be formed
    function int words_needed();
      if (bypass) return (pending.size() == 0) ? 1 : 0;
      if (line_index < MODEL_LINE_WORDS) return 0;
      return MODEL_FRAME_WORDS - pending.size();
    endfunction

    function void push(input word_t aligned);
      word_t result;
      logic [6:0] row;
      row = pushed[6:0];
      history[row] = aligned;
      result = interleave_word(aligned, history[row - 7'(MODEL_INTERLEAVE_D)],
                               history[row - 7'(2 * MODEL_INTERLEAVE_D)], pushed);
      pending.push_back(result);
      pushed++;
    endfunction

    // position of the next line word within its frame (0 to 362), FEC mode only
    function int next_position();
      return (line_index < MODEL_LINE_WORDS) ? line_index : 0;
    endfunction

    function word_t pull();
      word_t result;
      if (bypass) return pending.pop_front();
      if (line_index >= MODEL_LINE_WORDS) begin
        for (int i = 0; i < MODEL_FRAME_WORDS; i++) frame_words[i] = pending.pop_front();
        encode_frame(frame_words, frame_slots);
        line_index = 0;
        frame_count++;
      end
      result = frame_line_word(frame_slots, line_index);
      line_index++;
      return result;
    endfunction
  endclass

  // ==========================================================================
  // Host stream generation
  // ==========================================================================

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // mask with exactly count bits set, positions drawn from key
  function automatic logic [63:0] error_mask(input logic [63:0] key, input int count);
    logic [63:0] mask;
    logic [63:0] state;
    int          placed;
    mask   = '0;
    state  = key;
    placed = 0;
    while (placed < count && placed < 64) begin
      state = mix64(state);
      if (!mask[state[5:0]]) begin
        mask[state[5:0]] = 1'b1;
        placed++;
      end
    end
    return mask;
  endfunction

  // Received word n at bit offset s: bit b is aligned bit 192n + b - s.
  function automatic word_t offset_word(input word_t aligned_now, input word_t aligned_before,
                                        input int offset);
    if (offset == 0) return aligned_now;
    return (aligned_now << offset) | (aligned_before >> (192 - offset));
  endfunction

  // Power-virus pattern, read once from the payload file. The bench runs
  // from the repository's root, as for the code's known answers.
  localparam string VIRUS_PAYLOAD_FILE = "tests/cases/virus_payload.hex";

  word_t virus_payload_pattern;
  bit    virus_payload_ready = 1'b0;

  function automatic word_t virus_pattern();
    int    file;
    int    found;
    string line;
    word_t value;
    if (virus_payload_ready) return virus_payload_pattern;
    file = $fopen(VIRUS_PAYLOAD_FILE, "r");
    if (file == 0) $fatal(1, "%s cannot be read, so the virus payload is unknown", VIRUS_PAYLOAD_FILE);
    found = 0;
    while ($fgets(line, file)) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line.substr(0, 1) == "//") continue;
      if (line.len() != 48 || $sscanf(line, "%h", value) != 1) begin
        $fatal(1, "%s: line '%s' is not one 192-bit pattern in hex", VIRUS_PAYLOAD_FILE, line);
      end
      found++;
    end
    $fclose(file);
    if (found != 1) $fatal(1, "%s holds %0d patterns, not one", VIRUS_PAYLOAD_FILE, found);
    virus_payload_pattern = value;
    virus_payload_ready   = 1'b1;
    return value;
  endfunction

  // One lane's aligned stream: payload with a marker in slot 0 of every
  // 1,360th word. The error mask of each marker is fixed when the marker is
  // first formed, so that later look-ups see the same word.
  class host_lane_source;
    int               lane;
    logic [63:0]      seed;
    bit               virus;
    int               offset;
    int               skew;
    int               default_errors;
    int               planned_errors [longint];
    logic [63:0]      sent_mask [longint];

    function new(input int lane_number, input logic [63:0] stream_seed);
      lane           = lane_number;
      seed           = mix64(stream_seed ^ (64'(lane_number) << 56));
      virus          = 1'b0;
      offset         = 0;
      skew           = 0;
      default_errors = 0;
    endfunction

    function word_t payload(input longint n);
      if (virus) return n[0] ? ~virus_pattern() : virus_pattern();
      return {mix64(seed ^ (64'(n) * 3 + 2)), mix64(seed ^ (64'(n) * 3 + 1)),
              mix64(seed ^ (64'(n) * 3))};
    endfunction

    function bit is_marker(input longint n);
      return (n >= 0) && (n % longint'(MODEL_MARKER_GAP) == 0);
    endfunction

    function logic [63:0] marker_mask(input longint period);
      int count;
      if (!sent_mask.exists(period)) begin
        count = planned_errors.exists(period) ? planned_errors[period] : default_errors;
        sent_mask[period] = error_mask(seed ^ mix64(64'(period) + 64'h5A), count);
      end
      return sent_mask[period];
    endfunction

    function word_t aligned(input longint n);
      word_t word;
      word = payload(n);
      if (is_marker(n)) word[63:0] = MODEL_MARKER[lane] ^ marker_mask(n / longint'(MODEL_MARKER_GAP));
      return word;
    endfunction

    function word_t received(input longint n);
      return offset_word(aligned(n), aligned(n - 1), offset);
    endfunction

    // word on the lane at a position of the common timeline, skew words late
    function word_t sent(input longint position);
      return received(position - longint'(skew));
    endfunction
  endclass

endpackage
