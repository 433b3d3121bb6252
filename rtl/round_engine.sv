// Runs the phases of a collective from setup through ingress and the rounds
// to egress, and holds the parameters of the current and the next round. A
// round completes when its message is in the tx FIFO and the write counters
// reach the kept and sent granule counts, and advance is then raised from
// registered state alone, so that the next round's first read and header
// leave in the same cycle. An error, an abort or a reset seen on the hclk side
// ends the collective with a one-cycle flush to every unit.
module round_engine
  import a2a_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic          abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic          hclk_reset_seen,

  output logic          setup_start,
  input  logic          setup_done,
  input  logic          desc_ok,
  input  logic [3:0]    rounds,
  output logic          round_req,
  output logic [3:0]    round_index,
  input  logic          round_ack,
  input  round_params_t round_out,

  input  logic          ingress_done,
  input  logic          wr_idle,
  input  logic [11:0]   copy_written,
  input  logic [11:0]   arr_written,
  input  logic          send_done,
  input  logic          first_word,
  input  logic          tx_idle,
  input  logic [1:0]    rx_error,
  input  logic          egress_done,

  output logic [2:0]    phase,
  output round_params_t params,
  output round_params_t next_params,
  output logic          advance,
  output logic          next_round,
  output logic          round_start,
  output logic          egress_start,
  output logic          flush,
  output logic          arrival_hold,
  output logic          arrival_wait,

  output logic          status_busy,
  output logic          status_done,
  output logic [7:0]    status_error,
  output logic [3:0]    status_round,
  output logic [1:0]    status_phase,
  output logic [7:0]    turnaround_max,

  output logic          rx_win_valid,
  output logic [3:0]    rx_win_round,
  output logic [15:0]   rx_win_coll,
  output logic          rx_win_toggle
);

  localparam logic [2:0] WINDOW_HOLD = 3'd7;

  logic          next_ready_q;
  logic [1:0]    ack_delay_q;
  logic          next_is_last_q;
  logic          last_round_q;
  logic          sent_q;
  logic          ingress_seen_q;
  logic          busy;
  logic          fail;
  logic [7:0]    fail_code;
  logic          copies_complete;
  logic          arrivals_complete;
  logic          advance_ingress;
  logic          advance_rounds;

  logic          count_active_q;
  logic          count_armed_q;
  logic          count_seen_q;
  logic [7:0]    count_q;
  logic [7:0]    count_end;

  logic          want_valid_q;
  logic [3:0]    want_round_q;
  logic [15:0]   want_coll_q;
  logic          want_dirty_q;
  logic          toggle_due_q;
  logic [2:0]    hold_q;

  assign busy = (phase != PHASE_IDLE);

  // Stop causes, highest priority first
  always_comb begin
    fail = busy;
    fail_code = ERR_RESET;
    if (hclk_reset_seen) begin
      fail_code = ERR_RESET;
    end else if (abort) begin
      fail_code = ERR_ABORTED;
    end else if (rx_error[0]) begin
      fail_code = ERR_BAD_HEADER;
    end else if (rx_error[1]) begin
      fail_code = ERR_BAD_LENGTH;
    end else begin
      fail = 1'b0;
    end
  end

  // Round complete, from registered inputs only
  assign copies_complete = (copy_written == params.keep_gran);
  assign arrivals_complete = (arr_written == params.send_gran);

  assign advance_ingress = (phase == PHASE_INGRESS) && ingress_seen_q && wr_idle && next_ready_q && tx_idle;
  assign advance_rounds = (phase == PHASE_ROUNDS) && !round_start && sent_q && (next_ready_q || last_round_q) && copies_complete && arrivals_complete;
  assign advance = advance_ingress || advance_rounds;
  assign next_round = (phase == PHASE_INGRESS) || !last_round_q;

  // The last arrival of a round is held back while anything else that the
  // round needs is still due, so that it is the write that decides the
  // round and the turnaround is counted from it. The last round is not held.
  assign arrival_hold = (phase == PHASE_ROUNDS) && !last_round_q;
  assign arrival_wait = !(sent_q && next_ready_q);

  // Phase and round sequence. The next round counts as ready two cycles
  // after its parameters are loaded, because the read scheduler prepares its
  // first read from them in two register stages.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      flush <= 1'b0;
      setup_start <= 1'b0;
      round_req <= 1'b0;
      round_start <= 1'b0;
      egress_start <= 1'b0;
      next_ready_q <= 1'b0;
      ack_delay_q <= 2'd0;
      next_is_last_q <= 1'b0;
      last_round_q <= 1'b0;
      sent_q <= 1'b0;
      ingress_seen_q <= 1'b0;
      status_done <= 1'b0;
      status_error <= ERR_NONE;
      status_round <= 4'd0;
    end else begin
      flush <= 1'b0;
      setup_start <= 1'b0;
      round_req <= 1'b0;
      round_start <= 1'b0;
      egress_start <= 1'b0;
      status_done <= 1'b0;

      if (send_done) begin
        sent_q <= 1'b1;
      end
      if (ingress_done) begin
        ingress_seen_q <= 1'b1;
      end
      ack_delay_q <= {ack_delay_q[0], round_ack && ((phase == PHASE_INGRESS) || (phase == PHASE_ROUNDS))};
      if (ack_delay_q[1]) begin
        next_ready_q <= 1'b1;
      end
      if (round_ack) begin
        next_is_last_q <= ((round_out.round + 4'd1) == rounds);
      end

      if (fail) begin
        phase <= PHASE_IDLE;
        flush <= 1'b1;
        status_error <= fail_code;
      end else begin
        case (phase)
          PHASE_IDLE: begin
            if (start && !hclk_reset_seen) begin
              phase <= PHASE_SETUP;
              setup_start <= 1'b1;
              status_error <= ERR_NONE;
              status_round <= 4'd0;
              next_ready_q <= 1'b0;
              last_round_q <= 1'b0;
              sent_q <= 1'b0;
              ingress_seen_q <= 1'b0;
            end
          end
          PHASE_SETUP: begin
            if (setup_done) begin
              if (desc_ok) begin
                phase <= PHASE_INGRESS;
                round_req <= 1'b1;
              end else begin
                phase <= PHASE_IDLE;
                status_error <= ERR_BAD_DESCRIPTOR;
              end
            end
          end
          PHASE_INGRESS, PHASE_ROUNDS: begin
            if (advance && next_round) begin
              phase <= PHASE_ROUNDS;
              round_start <= 1'b1;
              round_req <= !next_is_last_q;
              next_ready_q <= 1'b0;
              last_round_q <= next_is_last_q;
              sent_q <= 1'b0;
              status_round <= next_params.round;
            end else if (advance) begin
              phase <= PHASE_EGRESS;
              egress_start <= 1'b1;
            end
          end
          PHASE_EGRESS: begin
            if (egress_done) begin
              phase <= PHASE_IDLE;
              status_done <= 1'b1;
            end
          end
          default: begin
            phase <= PHASE_IDLE;
          end
        endcase
      end
    end
  end

  // Round parameters
  always_ff @(posedge clk) begin
    if (advance && next_round) begin
      params <= next_params;
    end
    if (round_ack) begin
      next_params <= round_out;
    end
  end

  always_ff @(posedge clk) begin
    if ((phase == PHASE_SETUP) && setup_done) begin
      round_index <= 4'd0;
    end else if (advance && next_round) begin
      round_index <= next_params.round + 4'd1;
    end
  end

  // Status
  assign status_busy = busy;

  always_comb begin
    case (phase)
      PHASE_SETUP: status_phase = 2'd1;
      PHASE_INGRESS: status_phase = 2'd1;
      PHASE_ROUNDS: status_phase = 2'd2;
      PHASE_EGRESS: status_phase = 2'd3;
      default: status_phase = 2'd0;
    endcase
  end

  // Turnaround, from the cycle after the last arrival is written to the cycle
  // in which the next round's first data word is written into the tx FIFO
  assign count_end = (count_q == 8'hff) ? count_q : count_q + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_active_q <= 1'b0;
      count_armed_q <= 1'b0;
      count_seen_q <= 1'b0;
      count_q <= 8'd0;
      turnaround_max <= 8'd0;
    end else begin
      if (count_active_q) begin
        count_q <= count_end;
      end
      if (advance) begin
        count_seen_q <= 1'b0;
      end
      if (round_start && count_active_q) begin
        count_armed_q <= 1'b1;
      end

      if (fail || (phase == PHASE_IDLE)) begin
        count_active_q <= 1'b0;
        count_armed_q <= 1'b0;
        count_seen_q <= 1'b0;
        if (start && !busy && !hclk_reset_seen) begin
          turnaround_max <= 8'd0;
        end
      end else if ((phase == PHASE_ROUNDS) && !round_start && !last_round_q && !count_active_q && !count_seen_q && arrivals_complete) begin
        // A count that starts in the cycle of advance belongs to the round
        // that ends, so the next round must still find its own start.
        count_active_q <= 1'b1;
        count_seen_q <= !advance;
        count_q <= 8'd1;
      end else if (count_armed_q && first_word) begin
        count_active_q <= 1'b0;
        count_armed_q <= 1'b0;
        if (count_end > turnaround_max) begin
          turnaround_max <= count_end;
        end
      end else if ((phase == PHASE_EGRESS) && count_active_q) begin
        count_active_q <= 1'b0;
        count_armed_q <= 1'b0;
      end
    end
  end

  // Receive window, written first and then announced by the toggle. The
  // window is held for a few cycles after every toggle so that the clk_net
  // side, which samples on the toggle, never misses a change.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      want_valid_q <= 1'b0;
      want_round_q <= 4'd0;
      want_coll_q <= 16'd0;
      want_dirty_q <= 1'b0;
    end else if (fail || (advance && !next_round)) begin
      want_valid_q <= 1'b0;
      want_dirty_q <= 1'b1;
    end else if (advance) begin
      want_valid_q <= 1'b1;
      want_round_q <= next_params.round;
      want_coll_q <= next_params.coll_id;
      want_dirty_q <= 1'b1;
    end else if (want_dirty_q && !toggle_due_q && (hold_q == 3'd0)) begin
      want_dirty_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_win_valid <= 1'b0;
      rx_win_round <= 4'd0;
      rx_win_coll <= 16'd0;
      rx_win_toggle <= 1'b0;
      toggle_due_q <= 1'b0;
      hold_q <= 3'd0;
    end else begin
      toggle_due_q <= 1'b0;
      if (hold_q != 3'd0) begin
        hold_q <= hold_q - 3'd1;
      end
      if (toggle_due_q) begin
        rx_win_toggle <= !rx_win_toggle;
        hold_q <= WINDOW_HOLD;
      end else if (want_dirty_q && (hold_q == 3'd0)) begin
        rx_win_valid <= want_valid_q;
        rx_win_round <= want_round_q;
        rx_win_coll <= want_coll_q;
        toggle_due_q <= 1'b1;
      end
    end
  end

endmodule
