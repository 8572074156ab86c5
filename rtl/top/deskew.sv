// ============================================================================
// deskew.sv : lane delay lines, skew measurement and common release
// ============================================================================
module deskew
  import hase_pkg::*;
(
  input  logic                                clk,
  input  logic [LANES-1:0]                    lane_clk,
  input  logic                                rst_n,
  input  logic                                run,
  input  logic [LANES-1:0]                    lane_mask,

  // aligned lanes
  input  logic [LANES-1:0][WORD_BITS-1:0]     aligned_word,
  input  logic [LANES-1:0]                    marker_mark,

  // deskewed lanes toward the partitions
  output logic [LANES-1:0][WORD_BITS-1:0]     host_word,
  output logic [LANES-1:0]                    host_frame,
  output logic [LANES-1:0]                    host_valid,

  // status
  output logic                                deskewed,
  output logic                                released,
  output logic                                skew_error,
  output logic [LANES-1:0][6:0]               delay,

  // memory BIST
  input  logic                                bist_sel,
  input  logic                                bist_wen,
  input  logic [5:0]                          bist_waddr,
  input  logic [SLOT_BITS-1:0]                bist_wdata,
  input  logic                                bist_ren,
  input  logic [5:0]                          bist_raddr,
  input  logic                                bist_expect_inverted,
  output logic [LANES*SLOTS_PER_WORD-1:0]     bist_mismatch
);

  localparam int DELAY_BITS = 7;
  localparam int COUNT_BITS = 11;
  localparam int FRAMES     = MARKER_PERIOD / FRAME_HOST_WORDS;

  localparam logic [SLOT_BITS-1:0] BIST_PATTERN = {(SLOT_BITS/2){2'b01}};

  typedef enum logic [2:0] {
    WAIT_MARKER,
    WINDOW,
    PAIR_MAXIMUM,
    LATEST,
    SET_DELAYS,
    FILLING,
    RELEASED
  } deskew_state_t;

  // ==========================================================================
  // Skew measurement
  // ==========================================================================

  deskew_state_t             state_q;
  logic [LANES-1:0]          marks;
  logic [DELAY_BITS-1:0]     window_q;
  logic [LANES-1:0]          arrived_q;
  logic [DELAY_BITS-1:0]     arrival_q [LANES];
  logic [DELAY_BITS-1:0]     pair_maximum_q [2];
  logic [DELAY_BITS-1:0]     latest_q;
  logic [DELAY_BITS-1:0]     delay_q [LANES];
  logic                      failed_once_q;
  logic                      skew_error_q;
  logic [COUNT_BITS-1:0]     since_open_q;
  logic [DELAY_BITS-1:0]     target_q;
  logic [DELAY_BITS-1:0]     filled_words_q;
  logic                      delays_set_q;
  logic                      open_q;
  logic                      frame_open_q;
  logic [COUNT_BITS-1:0]     frame_position_q;
  logic                      window_complete;
  logic                      frame_due;

  // Reset and the end of a run clear the deskew one cycle late, through one
  // register, to keep the wide clear off the reset synchronizer's path.
  // The lane mask is taken through a register as well, to stay in step.
  logic             clear_q;
  logic [LANES-1:0] lane_mask_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q     <= 1'b1;
      lane_mask_q <= '0;
    end else begin
      clear_q     <= !run;
      lane_mask_q <= lane_mask;
    end
  end

  assign marks           = marker_mark & lane_mask_q;
  assign window_complete = &(arrived_q | marks | ~lane_mask_q);

  always_ff @(posedge clk) begin
    if (clear_q) begin
      state_q        <= WAIT_MARKER;
      window_q       <= '0;
      arrived_q      <= '0;
      pair_maximum_q <= '{default: '0};
      latest_q       <= '0;
      failed_once_q  <= 1'b0;
      skew_error_q   <= 1'b0;
      target_q       <= '0;
      filled_words_q <= '0;
      delays_set_q   <= 1'b0;
      open_q         <= 1'b0;
      for (int l = 0; l < LANES; l++) begin
        arrival_q[l] <= '0;
        delay_q[l]   <= '0;
      end
    end else begin
      case (state_q)
        WAIT_MARKER: begin
          if (marks != '0) begin
            state_q   <= WINDOW;
            window_q  <= DELAY_BITS'(1);
            arrived_q <= marks;
            for (int l = 0; l < LANES; l++) begin
              arrival_q[l] <= '0;
            end
          end
        end

        WINDOW: begin
          window_q <= window_q + 1'b1;
          for (int l = 0; l < LANES; l++) begin
            if (marks[l] && !arrived_q[l]) begin
              arrived_q[l] <= 1'b1;
              arrival_q[l] <= window_q;
            end
          end
          if (window_q == DELAY_BITS'(MAX_SKEW)) begin
            if (window_complete) begin
              state_q <= PAIR_MAXIMUM;
            end else begin
              state_q       <= WAIT_MARKER;
              failed_once_q <= 1'b1;
              if (failed_once_q) begin
                skew_error_q <= 1'b1;
              end
            end
          end
        end

        PAIR_MAXIMUM: begin
          pair_maximum_q[0] <= (arrival_q[0] > arrival_q[1]) ? arrival_q[0] : arrival_q[1];
          pair_maximum_q[1] <= (arrival_q[2] > arrival_q[3]) ? arrival_q[2] : arrival_q[3];
          state_q           <= LATEST;
        end

        LATEST: begin
          latest_q <= (pair_maximum_q[0] > pair_maximum_q[1]) ? pair_maximum_q[0] : pair_maximum_q[1];
          state_q  <= SET_DELAYS;
        end

        SET_DELAYS: begin
          for (int l = 0; l < LANES; l++) begin
            delay_q[l] <= lane_mask_q[l] ? latest_q - arrival_q[l] : '0;
          end
          target_q     <= latest_q + DELAY_BITS'(1);
          delays_set_q <= 1'b1;
          state_q      <= FILLING;
        end

        FILLING: begin
          if (filled_words_q != DELAY_BITS'(MAX_SKEW)) begin
            filled_words_q <= filled_words_q + 1'b1;
          end else if (since_open_q == COUNT_BITS'(target_q)) begin
            open_q  <= 1'b1;
            state_q <= RELEASED;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Word position in the marker period, counted from the window's first
  // word. Lane markers leave the delay lines together at position M + 3.
  always_ff @(posedge clk) begin
    if (clear_q) begin
      since_open_q <= '0;
    end else if (state_q == WAIT_MARKER) begin
      since_open_q <= (marks != '0) ? COUNT_BITS'(1) : '0;
    end else if (since_open_q == COUNT_BITS'(MARKER_PERIOD - 1)) begin
      since_open_q <= '0;
    end else begin
      since_open_q <= since_open_q + 1'b1;
    end
  end

  // frame starts after release
  always_comb begin
    frame_due = 1'b0;
    for (int f = 0; f < FRAMES; f++) begin
      if (frame_position_q == COUNT_BITS'((f * FRAME_HOST_WORDS + MARKER_PERIOD - 1) % MARKER_PERIOD)) begin
        frame_due = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_q) begin
      frame_position_q <= '0;
      frame_open_q     <= 1'b0;
    end else if (!open_q) begin
      frame_position_q <= '0;
      frame_open_q     <= (state_q == FILLING) && (filled_words_q == DELAY_BITS'(MAX_SKEW)) &&
                          (since_open_q == COUNT_BITS'(target_q));
    end else begin
      if (frame_position_q == COUNT_BITS'(MARKER_PERIOD - 1)) begin
        frame_position_q <= '0;
      end else begin
        frame_position_q <= frame_position_q + 1'b1;
      end
      frame_open_q <= frame_due;
    end
  end

  assign deskewed   = delays_set_q;
  assign released   = open_q;
  assign skew_error = skew_error_q;

  // ==========================================================================
  // Delay lines
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [5:0]           write_row_q;
    logic [5:0]           read_row_q;
    logic                 write_enable_q;
    logic                 read_enable_q;
    logic                 zero_delay_q;
    logic                 from_memory_q;
    logic [5:0]           read_lag;
    logic [WORD_BITS-1:0] read_word;
    logic [WORD_BITS-1:0] bypass_q;
    logic [WORD_BITS-1:0] memory_q;
    logic [WORD_BITS-1:0] extra_q;
    logic [WORD_BITS-1:0] word_q;
    logic                 valid_q;
    logic                 frame_q;
    logic [SLOT_BITS-1:0] expected;
    logic [SLOTS_PER_WORD-1:0] mismatch_q;

    // delay 64 reads at 63 and adds the extra register
    assign read_lag = delay_q[l][6] ? 6'd63 : delay_q[l][5:0];

    always_ff @(posedge lane_clk[l]) begin
      if (clear_q || !delays_set_q || !lane_mask_q[l]) begin
        write_enable_q <= 1'b0;
        read_enable_q  <= 1'b0;
        write_row_q    <= '0;
        read_row_q     <= '0;
        zero_delay_q   <= 1'b0;
        from_memory_q  <= 1'b0;
      end else if (!write_enable_q) begin
        write_enable_q <= 1'b1;
        read_enable_q  <= (delay_q[l] != '0);
        write_row_q    <= '0;
        read_row_q     <= 6'd0 - read_lag;
        zero_delay_q   <= (delay_q[l] == '0);
        from_memory_q  <= (delay_q[l] != '0) && !delay_q[l][6];
      end else begin
        write_row_q <= write_row_q + 6'd1;
        read_row_q  <= read_row_q + 6'd1;
      end
    end

    for (genvar s = 0; s < SLOTS_PER_WORD; s++) begin : g_slot
      ram_64x64 u_ram (
        .wclk       (lane_clk[l]),
        .rclk       (lane_clk[l]),
        .wen        (write_enable_q),
        .waddr      (write_row_q),
        .wdata      (aligned_word[l][SLOT_BITS*s +: SLOT_BITS]),
        .ren        (read_enable_q),
        .raddr      (read_row_q),
        .rdata      (read_word[SLOT_BITS*s +: SLOT_BITS]),
        .bist_sel   (bist_sel),
        .bist_wen   (bist_wen),
        .bist_waddr (bist_waddr),
        .bist_wdata (bist_wdata),
        .bist_ren   (bist_ren),
        .bist_raddr (bist_raddr)
      );
    end

    // data path, same latency for every delay
    always_ff @(posedge lane_clk[l]) begin
      bypass_q <= aligned_word[l];
      memory_q <= read_word;
      extra_q  <= zero_delay_q ? bypass_q : memory_q;
    end

    // open_q is low in reset and outside the run, so the word needs no reset
    always_ff @(posedge lane_clk[l]) begin
      if (!open_q) begin
        word_q <= '0;
      end else if (from_memory_q) begin
        word_q <= memory_q;
      end else begin
        word_q <= extra_q;
      end
    end

    always_ff @(posedge lane_clk[l]) begin
      if (clear_q || !lane_mask_q[l]) begin
        valid_q <= 1'b0;
        frame_q <= 1'b0;
      end else begin
        valid_q <= open_q;
        frame_q <= frame_open_q;
      end
    end

    assign host_word[l]  = word_q;
    assign host_valid[l] = valid_q;
    assign host_frame[l] = frame_q;
    assign delay[l]      = delay_q[l];

    // read check of the BIST passes
    assign expected = BIST_PATTERN ^ {SLOT_BITS{bist_expect_inverted}};

    always_ff @(posedge lane_clk[l]) begin
      for (int s = 0; s < SLOTS_PER_WORD; s++) begin
        mismatch_q[s] <= |(memory_q[SLOT_BITS*s +: SLOT_BITS] ^ expected);
      end
    end

    assign bist_mismatch[SLOTS_PER_WORD*l +: SLOTS_PER_WORD] = mismatch_q;
  end

endmodule
