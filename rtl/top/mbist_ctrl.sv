// ============================================================================
// mbist_ctrl.sv : deskew memory BIST and partition BIST collection
// ============================================================================
module mbist_ctrl
  import hase_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // lane control
  input  logic                               go,
  output logic                               finished,
  output logic                               done,
  output logic [LANES*SLOTS_PER_WORD-1:0]    fail_top,
  output logic [LANES*7-1:0]                 fail_lane,

  // deskew memories
  output logic                               bist_sel,
  output logic                               bist_wen,
  output logic [5:0]                         bist_waddr,
  output logic [SLOT_BITS-1:0]               bist_wdata,
  output logic                               bist_ren,
  output logic [5:0]                         bist_raddr,
  output logic                               bist_expect_inverted,
  input  logic [LANES*SLOTS_PER_WORD-1:0]    bist_mismatch,

  // partitions
  output logic [LANES-1:0]                   lane_bist_start,
  input  logic [LANES-1:0]                   lane_bist_done,
  input  logic [LANES*7-1:0]                 lane_bist_fail
);

  localparam int DRAIN_CYCLES = 4;

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ,
    DRAIN,
    WAIT_LANES,
    FINISH
  } bist_state_t;

  bist_state_t                          state_q;
  logic                                 inverse_pass_q;
  logic [5:0]                           row_q;
  logic [2:0]                           drain_q;
  logic                                 write_q;
  logic                                 read_q;
  logic [5:0]                           address_q;
  logic                                 pattern_inverted_q;
  logic [1:0]                           expect_pipe_q;
  logic [2:0]                           check_pipe_q;
  logic                                 select_q;
  logic                                 done_q;
  logic                                 finished_q;
  logic [LANES*SLOTS_PER_WORD-1:0]      fail_top_q;
  logic [LANES*7-1:0]                   fail_lane_q;
  logic [LANES-1:0]                     start_q;
  logic [LANES-1:0]                     lane_done_q;
  logic [LANES*7-1:0]                   lane_fail_q;
  logic                                 row_inverted;

  // pattern 5555 on even rows, inverted on odd rows and in the second pass
  assign row_inverted = row_q[0] ^ inverse_pass_q;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q            <= IDLE;
      inverse_pass_q     <= 1'b0;
      row_q              <= '0;
      drain_q            <= '0;
      write_q            <= 1'b0;
      read_q             <= 1'b0;
      address_q          <= '0;
      pattern_inverted_q <= 1'b0;
      start_q            <= '0;
      select_q           <= 1'b0;
      done_q             <= 1'b0;
      finished_q         <= 1'b0;
      fail_lane_q        <= '0;
    end else begin
      finished_q <= 1'b0;
      write_q    <= 1'b0;
      read_q     <= 1'b0;

      // Lane control withdraws go when the line side is reset mid-test. The
      // lanes that have not answered are then reported as failed.
      if (state_q != IDLE && state_q != FINISH && !go) begin
        state_q     <= FINISH;
        start_q     <= '0;
        select_q    <= 1'b0;
        done_q      <= 1'b1;
        finished_q  <= 1'b1;
        for (int l = 0; l < LANES; l++) begin
          fail_lane_q[7*l +: 7] <= lane_done_q[l] ? lane_fail_q[7*l +: 7] : 7'h7F;
        end
      end else begin
        case (state_q)
          IDLE: begin
            if (go) begin
              state_q        <= WRITE;
              inverse_pass_q <= 1'b0;
              row_q          <= '0;
              start_q        <= '1;
              select_q       <= 1'b1;
              done_q         <= 1'b0;
              fail_lane_q    <= '0;
            end
          end

          WRITE: begin
            write_q            <= 1'b1;
            address_q          <= row_q;
            pattern_inverted_q <= row_inverted;
            row_q              <= row_q + 6'd1;
            if (row_q == 6'd63) begin
              state_q <= READ;
            end
          end

          READ: begin
            read_q             <= 1'b1;
            address_q          <= row_q;
            pattern_inverted_q <= row_inverted;
            row_q              <= row_q + 6'd1;
            if (row_q == 6'd63) begin
              state_q <= DRAIN;
              drain_q <= '0;
            end
          end

          DRAIN: begin
            drain_q <= drain_q + 3'd1;
            if (drain_q == 3'(DRAIN_CYCLES - 1)) begin
              if (inverse_pass_q) begin
                state_q <= WAIT_LANES;
              end else begin
                state_q        <= WRITE;
                inverse_pass_q <= 1'b1;
              end
            end
          end

          WAIT_LANES: begin
            if (&lane_done_q) begin
              state_q     <= FINISH;
              start_q     <= '0;
              select_q    <= 1'b0;
              done_q      <= 1'b1;
              finished_q  <= 1'b1;
              fail_lane_q <= lane_fail_q;
            end
          end

          FINISH: begin
            if (!go) begin
              state_q <= IDLE;
            end
          end

          default: begin
            state_q <= IDLE;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Read check
  // ==========================================================================

  // The deskew side compares its registered read data two cycles after the
  // read address and returns the result one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_pipe_q <= '0;
      check_pipe_q  <= '0;
      fail_top_q    <= '0;
    end else begin
      expect_pipe_q <= {expect_pipe_q[0], pattern_inverted_q};
      check_pipe_q  <= {check_pipe_q[1:0], read_q};
      if (state_q == IDLE && go) begin
        fail_top_q <= '0;
      end else if (check_pipe_q[2]) begin
        fail_top_q <= fail_top_q | bist_mismatch;
      end
    end
  end

  // partition results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_done_q <= '0;
      lane_fail_q <= '0;
    end else begin
      lane_done_q <= lane_bist_done;
      lane_fail_q <= lane_bist_fail;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign bist_sel             = select_q;
  assign bist_wen             = write_q;
  assign bist_ren             = read_q;
  assign bist_waddr           = address_q;
  assign bist_raddr           = address_q;
  assign bist_wdata           = {(SLOT_BITS/2){pattern_inverted_q, ~pattern_inverted_q}};
  assign bist_expect_inverted = expect_pipe_q[1];

  assign lane_bist_start = start_q;
  assign finished        = finished_q;
  assign done            = done_q;
  assign fail_top        = fail_top_q;
  assign fail_lane       = fail_lane_q;

endmodule
