// The unpacker reads the rx FIFO, checks each message header against the
// round and turns the data beats into arrival granules for the write crossbar.
// A header that does not match, or a message whose last beat is not beat D,
// raises an error pulse, and the rest of that message is read and discarded up
// to its last beat. The same happens to a message cut short by a flush and to
// anything found in the FIFO outside the rounds phase.
module ingress_unpacker
  import a2a_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           flush,
  input  logic [2:0]     phase,
  input  logic           round_start,
  input  round_params_t  params,
  input  logic [9:0]     rank,

  input  logic           rxf_empty,
  output logic           rxf_rd_en,
  input  logic [257:0]   rxf_rd_data,

  output logic           ar_valid,
  output logic [2:0]     ar_count,
  output logic [255:0]   ar_data,
  output logic           ar_final,
  input  logic           ar_ready,

  output logic [1:0]     rx_error
);

  localparam int WORD_G = WORD_GRANULES;
  localparam int COUNT_BITS = $clog2(WORD_G + 1);

  typedef enum logic [1:0] {
    HEADER,
    DATA,
    DRAIN,
    WAIT
  } state_t;

  state_t        state;
  state_t        state_next;
  logic [11:0]   remaining;
  logic          beat_valid;
  logic          beat_last;
  logic          beat_header;
  logic          header_match;
  logic          final_beat;
  logic          out_free;
  logic          pop;
  logic          load_out;
  logic          header_error;
  logic          length_error;
  logic [COUNT_BITS-1:0] ar_count_q;

  assign beat_valid = !rxf_empty;
  assign beat_last = rxf_rd_data[257];
  assign beat_header = rxf_rd_data[256];
  assign final_beat = remaining <= 12'(WORD_G);
  assign out_free = !ar_valid || ar_ready;

  // Header fields: destination, source, round, collective ID, beat count
  assign header_match = (rxf_rd_data[9:0] == rank)
                     && (rxf_rd_data[25:16] == params.src_rank)
                     && (rxf_rd_data[35:32] == params.round)
                     && (rxf_rd_data[63:48] == params.coll_id)
                     && (rxf_rd_data[79:64] == {7'd0, params.beats});

  always_comb begin
    state_next = state;
    pop = 1'b0;
    load_out = 1'b0;
    header_error = 1'b0;
    length_error = 1'b0;
    if (flush) begin
      if (state == DATA) begin
        state_next = DRAIN;
      end else if (state == WAIT) begin
        state_next = HEADER;
      end
    end else if (state == WAIT) begin
      if (round_start) begin
        state_next = HEADER;
      end
    end else if (beat_valid) begin
      case (state)
        HEADER: begin
          pop = 1'b1;
          if (phase != PHASE_ROUNDS) begin
            if (beat_header && !beat_last) begin
              state_next = DRAIN;
            end
          end else if (!beat_header) begin
            length_error = 1'b1;
            if (!beat_last) begin
              state_next = DRAIN;
            end
          end else begin
            header_error = !header_match;
            length_error = beat_last;
            if (beat_last) begin
              state_next = HEADER;
            end else if (header_match) begin
              state_next = DATA;
            end else begin
              state_next = DRAIN;
            end
          end
        end
        DATA: begin
          if (beat_header || (beat_last != final_beat)) begin
            pop = 1'b1;
            length_error = 1'b1;
            if (beat_last) begin
              state_next = HEADER;
            end else begin
              state_next = DRAIN;
            end
          end else if (out_free) begin
            pop = 1'b1;
            load_out = 1'b1;
            if (beat_last) begin
              state_next = WAIT;
            end
          end
        end
        default: begin
          pop = 1'b1;
          if (beat_last) begin
            state_next = HEADER;
          end
        end
      endcase
    end
  end

  assign rxf_rd_en = pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      rx_error <= 2'b00;
    end else begin
      state <= state_next;
      rx_error <= {length_error, header_error};
    end
  end

  // Granules left in the message
  always_ff @(posedge clk) begin
    if ((state == HEADER) && pop) begin
      remaining <= params.send_gran;
    end else if (load_out) begin
      remaining <= remaining - 12'(WORD_G);
    end
  end

  // Arrival output register
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ar_valid <= 1'b0;
    end else if (out_free) begin
      ar_valid <= load_out;
    end
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      ar_count_q <= final_beat ? COUNT_BITS'(remaining) : COUNT_BITS'(WORD_G);
      ar_data <= rxf_rd_data[255:0];
      ar_final <= final_beat;
    end
  end

  assign ar_count = 3'(ar_count_q);

  logic unused_fields;

  assign unused_fields = ^{params.run_len, params.total, params.keep_gran, params.src_half, params.dest_rank};

endmodule
