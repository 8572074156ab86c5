// ============================================================================
// lane_align.sv : realignment shifter, marker compare and lock
// ============================================================================
module lane_align
  import hase_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run,
  input  logic                 clear_offset,

  input  logic [WORD_BITS-1:0] host_data,

  output logic [WORD_BITS-1:0] aligned_word,
  output logic                 marker_mark,
  output logic                 frame_mark,
  output logic                 locked
);

  localparam int COARSE_BITS    = WORD_BITS + SLOT_BITS;
  localparam int COUNT_BITS     = 11;
  localparam int GROUPS         = SLOT_BITS / 8;
  localparam int SETTLE_WORDS   = 6;
  localparam int FRAMES         = MARKER_PERIOD / FRAME_HOST_WORDS;

  // The marks leave with the aligned word, three compare stages and one
  // output register ahead of the lock counter that they are taken from.
  localparam int MARK_LEAD      = 4;

  localparam logic [SLOT_BITS-1:0] LANE_MARKER = MARKER[LANE];

  typedef enum logic [1:0] {
    SEARCH,
    CANDIDATE,
    LOCKED
  } lock_state_t;

  // ==========================================================================
  // Realignment
  // ==========================================================================

  logic [WORD_BITS-1:0]   input_q;
  logic [WORD_BITS-1:0]   previous_q;
  logic [COARSE_BITS-1:0] coarse_q;
  logic [WORD_BITS-1:0]   fine_q;
  logic [2:0]             offset_coarse_q;
  logic [5:0]             offset_fine_q;

  logic [2*WORD_BITS-1:0] word_pair;
  logic [COARSE_BITS-1:0] coarse_next;
  logic [COARSE_BITS-1:0] fine_shifted;

  assign word_pair = {input_q, previous_q};

  // coarse stage, whole slots, selected by a one-hot slot offset
  assign coarse_next = ({COARSE_BITS{offset_coarse_q[0]}} & word_pair[0 +: COARSE_BITS]) |
                       ({COARSE_BITS{offset_coarse_q[1]}} & word_pair[SLOT_BITS +: COARSE_BITS]) |
                       ({COARSE_BITS{offset_coarse_q[2]}} & word_pair[2*SLOT_BITS +: COARSE_BITS]);

  // fine stage, bits within a slot
  assign fine_shifted = coarse_q >> offset_fine_q;

  always_ff @(posedge clk) begin
    input_q    <= host_data;
    previous_q <= input_q;
    coarse_q   <= coarse_next;
    fine_q     <= fine_shifted[WORD_BITS-1:0];
  end

  assign aligned_word = fine_q;

  // ==========================================================================
  // Marker compare within Hamming distance 3
  // ==========================================================================

  logic [SLOT_BITS-1:0] difference;
  logic [2:0]           group_count [GROUPS];
  logic [2:0]           group_count_q [GROUPS];
  logic [2:0]           half_count [2];
  logic [2:0]           half_count_q [2];
  logic [3:0]           total_count;
  logic                 match_q;

  assign difference = fine_q[SLOT_BITS-1:0] ^ LANE_MARKER;

  // byte counts, held at four
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [3:0] ones;
      ones = '0;
      for (int b = 0; b < 8; b++) begin
        ones = ones + 4'(difference[8*g+b]);
      end
      group_count[g] = (ones > 4'd4) ? 3'd4 : ones[2:0];
    end
  end

  // half-slot counts, held at four
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [4:0] ones;
      ones = '0;
      for (int g = 0; g < GROUPS/2; g++) begin
        ones = ones + 5'(group_count_q[GROUPS/2*h+g]);
      end
      half_count[h] = (ones > 5'd4) ? 3'd4 : ones[2:0];
    end
  end

  assign total_count = 4'(half_count_q[0]) + 4'(half_count_q[1]);

  always_ff @(posedge clk) begin
    group_count_q <= group_count;
    half_count_q  <= half_count;
    match_q       <= (total_count <= 4'(MARKER_TOLERANCE));
  end

  // ==========================================================================
  // Lock state machine
  // ==========================================================================

  lock_state_t          state_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [1:0]           miss_q;
  logic [2:0]           settle_q;
  logic                 slip;
  logic                 marker_mark_q;
  logic                 frame_mark_q;
  logic                 frame_due;

  // Reset and the end of a run clear the lock one cycle late, through one
  // register, to keep the clear off the reset synchronizer's path.
  logic clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b1;
    end else begin
      clear_q <= !run;
    end
  end

  // Each slip leaves stale words in the shifter and compare pipeline, which
  // are skipped before the search window restarts.
  assign slip = !clear_q && (settle_q == '0) && (state_q == SEARCH) && !match_q &&
                (count_q == COUNT_BITS'(MARKER_PERIOD - 1));

  // bit offset, kept over restarts and cleared while the lane is out of the port
  always_ff @(posedge clk) begin
    if (!rst_n || clear_offset) begin
      offset_coarse_q <= 3'b001;
      offset_fine_q   <= '0;
    end else if (slip) begin
      offset_fine_q <= offset_fine_q + 6'd1;
      if (offset_fine_q == 6'd63) begin
        offset_coarse_q <= {offset_coarse_q[1:0], offset_coarse_q[2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_q) begin
      state_q  <= SEARCH;
      count_q  <= '0;
      miss_q   <= '0;
      settle_q <= 3'(SETTLE_WORDS);
    end else if (settle_q != '0) begin
      settle_q <= settle_q - 3'd1;
    end else begin
      case (state_q)
        SEARCH: begin
          if (match_q) begin
            state_q <= CANDIDATE;
            count_q <= COUNT_BITS'(1);
          end else if (slip) begin
            count_q  <= '0;
            settle_q <= 3'(SETTLE_WORDS);
          end else begin
            count_q <= count_q + 1'b1;
          end
        end

        CANDIDATE: begin
          if (count_q == COUNT_BITS'(MARKER_PERIOD)) begin
            if (match_q) begin
              state_q <= LOCKED;
              count_q <= COUNT_BITS'(1);
              miss_q  <= '0;
            end else begin
              state_q <= SEARCH;
              count_q <= '0;
            end
          end else begin
            count_q <= count_q + 1'b1;
          end
        end

        LOCKED: begin
          if (count_q == COUNT_BITS'(MARKER_PERIOD - 1)) begin
            count_q <= '0;
          end else begin
            count_q <= count_q + 1'b1;
          end
          if (count_q == '0) begin
            if (match_q) begin
              miss_q <= '0;
            end else if (miss_q == 2'(LOCK_MISS_LIMIT - 1)) begin
              state_q <= SEARCH;
              count_q <= '0;
              miss_q  <= '0;
            end else begin
              miss_q <= miss_q + 2'd1;
            end
          end
        end

        default: begin
          state_q <= SEARCH;
          count_q <= '0;
        end
      endcase
    end
  end

  // expected marker and frame starts
  always_comb begin
    frame_due = 1'b0;
    for (int f = 0; f < FRAMES; f++) begin
      if (count_q == COUNT_BITS'((f * FRAME_HOST_WORDS + MARKER_PERIOD - MARK_LEAD) % MARKER_PERIOD)) begin
        frame_due = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_q) begin
      marker_mark_q <= 1'b0;
      frame_mark_q  <= 1'b0;
    end else begin
      marker_mark_q <= (state_q == LOCKED) &&
                       (count_q == COUNT_BITS'(MARKER_PERIOD - MARK_LEAD));
      frame_mark_q  <= (state_q == LOCKED) && frame_due;
    end
  end

  assign marker_mark = marker_mark_q;
  assign frame_mark  = frame_mark_q;
  assign locked      = (state_q == LOCKED);

endmodule
