// ============================================================================
// hase_pkg.sv : shared sizes and framing constants
// ============================================================================
package hase_pkg;

  // word and slot sizes
  localparam int WORD_BITS      = 192;
  localparam int SLOT_BITS      = 64;
  localparam int SLOTS_PER_WORD = 3;
  localparam int LANES          = 4;

  // framing
  localparam int FRAME_HOST_WORDS  = 340;
  localparam int FRAME_LINE_WORDS  = 363;
  localparam int FRAME_CODEWORDS   = 544;
  localparam int FRAME_DATA_SLOTS  = 1088;
  localparam int MARKER_PERIOD     = 1360;
  localparam int MARKER_BITS       = 64;
  localparam int MARKER_TOLERANCE  = 3;
  localparam int LOCK_MISS_LIMIT   = 3;

  // inner code
  localparam int INFO_BITS     = 120;
  localparam int PARITY_BITS   = 8;
  localparam int CODEWORD_BITS = 128;
  localparam int PAIR_BITS     = 256;
  localparam int INFO_PAIR_BITS = 240;

  // interleaver and staging
  localparam int INTERLEAVE_D = 32;
  localparam int STAGE_DEPTH  = 6;

  // deskew
  localparam int MAX_SKEW = 64;

  // elastic buffer
  localparam int EB_BANKS     = 4;
  localparam int EB_ROWS      = 64;
  localparam int EB_SLOTS     = EB_BANKS * EB_ROWS;
  localparam int EB_FILL_MARK = 96;

  // lane bring-up
  localparam int LANE_RESET_CYCLES = 4;

  // pad slot contents
  localparam logic [SLOT_BITS-1:0] PAD_SLOT = 64'h5A5A_C3C3_A5A5_3C3C;

  // alignment markers, one per lane
  localparam logic [MARKER_BITS-1:0] MARKER [LANES] = '{
    64'hC168_21F4_3E97_DE0B,
    64'h9D71_8E8E_628E_7171,
    64'h594B_E8A6_B4A7_1759,
    64'hD57C_BEA5_2A83_415A
  };

endpackage
