// ============================================================================
// lane_bist.sv : memory BIST for the lane's seven memories
// ============================================================================
module lane_bist
  import hase_pkg::*;
(
  input  logic                                      clk_host,
  input  logic                                      rst_host_n,
  input  logic                                      clk_line,
  input  logic                                      rst_line_n,

  // control and result, host domain
  input  logic                                      start,
  output logic                                      done,
  output logic [6:0]                                fail,

  // memory access, one select for each wrapper in the order of fail
  output logic [6:0]                                select,
  output logic [SLOT_BITS-1:0]                      pattern,
  output logic [6:0]                                row,

  // interleaver memories, host domain
  output logic                                      interleave_write,
  output logic                                      interleave_read,
  input  logic [SLOTS_PER_WORD-1:0][SLOT_BITS-1:0]  interleave_data,

  // elastic buffer writes, host domain
  output logic                                      buffer_write,

  // elastic buffer reads, line domain
  output logic                                      buffer_read,
  output logic [5:0]                                buffer_row,
  input  logic [EB_BANKS-1:0][SLOT_BITS-1:0]        buffer_data
);

  localparam int BRANCHES = SLOTS_PER_WORD;

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ,
    WAIT,
    DONE
  } state_t;

  // ==========================================================================
  // Host engine
  // ==========================================================================
  state_t                 state_q;
  logic [6:0]             select_q;
  logic                   inverse_q;
  logic [6:0]             row_q;
  logic [1:0]             pattern_q;
  logic                   interleave_write_q;
  logic                   interleave_read_q;
  logic                   buffer_write_q;
  logic                   request_q;
  logic                   acknowledge_sync;
  logic [1:0]             check_q;
  logic [1:0]             expect_odd_q;
  logic                   done_q;
  logic [6:0]             fail_q;
  logic [BRANCHES-1:0]    interleave_mismatch;
  logic [BRANCHES-1:0]    interleave_mismatch_q;
  logic                   last_row;

  // line checker state read by the host engine
  logic                   request_sync;
  logic                   acknowledge_q;
  logic [EB_BANKS-1:0]    line_fail_q;

  // Even rows get 5555... and odd rows AAAA..., swapped in the inverse pass.
  // The pattern register holds bits 1 and 0 of the row being written.
  assign last_row = (row_q == 7'd127);

  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      state_q            <= IDLE;
      select_q           <= '0;
      inverse_q          <= 1'b0;
      row_q              <= 7'd0;
      pattern_q          <= 2'b01;
      interleave_write_q <= 1'b0;
      interleave_read_q  <= 1'b0;
      buffer_write_q     <= 1'b0;
      request_q          <= 1'b0;
      done_q             <= 1'b0;
      fail_q             <= 7'd0;
    end else if (!start) begin
      state_q            <= IDLE;
      select_q           <= '0;
      inverse_q          <= 1'b0;
      row_q              <= 7'd0;
      pattern_q          <= 2'b01;
      interleave_write_q <= 1'b0;
      interleave_read_q  <= 1'b0;
      buffer_write_q     <= 1'b0;
      done_q             <= 1'b0;
    end else begin
      fail_q[BRANCHES-1:0] <= fail_q[BRANCHES-1:0] | interleave_mismatch_q;
      case (state_q)
        IDLE: begin
          state_q            <= WRITE;
          select_q           <= '1;
          fail_q             <= 7'd0;
          interleave_write_q <= 1'b1;
          buffer_write_q     <= 1'b1;
        end
        WRITE: begin
          row_q          <= row_q + 7'd1;
          pattern_q      <= (~row_q[0] ^ inverse_q) ? 2'b10 : 2'b01;
          buffer_write_q <= (row_q < 7'd63);
          if (last_row) begin
            state_q            <= READ;
            interleave_write_q <= 1'b0;
            interleave_read_q  <= 1'b1;
            request_q          <= ~request_q;
          end
        end
        READ: begin
          row_q <= row_q + 7'd1;
          if (last_row) begin
            state_q           <= WAIT;
            interleave_read_q <= 1'b0;
          end
        end
        WAIT: begin
          // the line side has read all four banks once its acknowledge
          // matches the request, and its result is held from then on
          if (acknowledge_sync == request_q) begin
            fail_q[6:BRANCHES] <= fail_q[6:BRANCHES] | line_fail_q;
            if (inverse_q) begin
              state_q <= DONE;
              done_q  <= 1'b1;
            end else begin
              state_q            <= WRITE;
              inverse_q          <= 1'b1;
              pattern_q          <= 2'b10;
              interleave_write_q <= 1'b1;
              buffer_write_q     <= 1'b1;
            end
          end
        end
        default: begin
          state_q <= DONE;
        end
      endcase
    end
  end

  // interleaver read check, two cycles behind the read register
  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      check_q               <= 2'b00;
      expect_odd_q          <= 2'b00;
      interleave_mismatch_q <= '0;
    end else begin
      check_q               <= {check_q[0], interleave_read_q};
      expect_odd_q          <= {expect_odd_q[0], row_q[0] ^ inverse_q};
      interleave_mismatch_q <= interleave_mismatch;
    end
  end

  always_comb begin
    for (int k = 0; k < BRANCHES; k++) begin
      interleave_mismatch[k] = check_q[1] & (interleave_data[k] != {(SLOT_BITS/2){expect_odd_q[1], ~expect_odd_q[1]}});
    end
  end

  assign done             = done_q;
  assign fail             = fail_q;
  assign select           = select_q;
  assign pattern          = {(SLOT_BITS/2){pattern_q}};
  assign row              = row_q;
  assign interleave_write = interleave_write_q;
  assign interleave_read  = interleave_read_q;
  assign buffer_write     = buffer_write_q;

  // ==========================================================================
  // Request and acknowledge synchronizers
  // ==========================================================================
  sync_bit u_request_sync (
    .clk   (clk_line),
    .rst_n (rst_line_n),
    .d     (request_q),
    .q     (request_sync)
  );

  sync_bit u_acknowledge_sync (
    .clk   (clk_host),
    .rst_n (rst_host_n),
    .d     (acknowledge_q),
    .q     (acknowledge_sync)
  );

  // ==========================================================================
  // Line checker
  // ==========================================================================
  logic                  taken_q;
  logic                  reading_q;
  logic                  line_inverse_q;
  logic [5:0]            line_row_q;
  logic [2:0]            line_check_q;
  logic [1:0]            line_expect_odd_q;
  logic [EB_BANKS-1:0]   buffer_mismatch;
  logic [EB_BANKS-1:0]   buffer_mismatch_q;
  logic                  line_idle;

  assign line_idle = ~reading_q & (line_check_q == 3'b000);

  // The inverse flag is held by the host engine while the request is open,
  // so it is taken here only when a new request is seen.
  always_ff @(posedge clk_line) begin
    if (!rst_line_n) begin
      taken_q        <= 1'b0;
      reading_q      <= 1'b0;
      line_inverse_q <= 1'b0;
      line_row_q     <= 6'd0;
      line_fail_q    <= '0;
      acknowledge_q  <= 1'b0;
    end else begin
      if (line_idle) begin
        acknowledge_q <= taken_q;
      end
      if (line_idle && (request_sync != taken_q)) begin
        taken_q        <= request_sync;
        reading_q      <= 1'b1;
        line_inverse_q <= inverse_q;
        line_row_q     <= 6'd0;
        line_fail_q    <= '0;
      end else begin
        line_fail_q <= line_fail_q | buffer_mismatch_q;
        if (reading_q) begin
          line_row_q <= line_row_q + 6'd1;
          reading_q  <= (line_row_q != 6'd63);
        end
      end
    end
  end

  always_ff @(posedge clk_line) begin
    if (!rst_line_n) begin
      line_check_q      <= 3'b000;
      line_expect_odd_q <= 2'b00;
      buffer_mismatch_q <= '0;
    end else begin
      line_check_q      <= {line_check_q[1:0], reading_q};
      line_expect_odd_q <= {line_expect_odd_q[0], line_row_q[0] ^ line_inverse_q};
      buffer_mismatch_q <= buffer_mismatch;
    end
  end

  always_comb begin
    for (int b = 0; b < EB_BANKS; b++) begin
      buffer_mismatch[b] = line_check_q[1] & (buffer_data[b] != {(SLOT_BITS/2){line_expect_odd_q[1], ~line_expect_odd_q[1]}});
    end
  end

  assign buffer_read = reading_q;
  assign buffer_row  = line_row_q;

endmodule
