// Builds each round's message for the tx FIFO. The header beat is loaded in
// the cycle of advance from the next round's parameters, and the send stream
// is then packed into 256-bit words through a small granule stage, exactly
// D words with the last one flagged and zero-padded. The word register is the
// FIFO write data. A flush in mid-message finishes the message with zero
// words, so the network only ever sees whole messages.
module egress_packer
  import a2a_pkg::round_params_t;
  import a2a_pkg::FIFO_WIDTH;
  import a2a_pkg::LANES;
  import a2a_pkg::GRANULE_WIDTH;
  import a2a_pkg::WORD_GRANULES;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   flush,

  input  logic                   advance,
  input  logic                   next_round,
  input  round_params_t          next_params,
  input  logic [9:0]             rank,

  input  logic                   sd_valid,
  input  logic [3:0]             sd_count,
  input  logic [511:0]           sd_data,
  output logic                   sd_ready,

  output logic                   txf_wr_en,
  output logic [FIFO_WIDTH-1:0]  txf_wr_data,
  input  logic                   txf_full,

  output logic                   first_word,
  output logic                   send_done,
  output logic                   tx_idle
);

  localparam int L = LANES;
  localparam int GW = GRANULE_WIDTH;
  localparam int GW_SHIFT = $clog2(GRANULE_WIDTH);
  localparam int WORD_G = WORD_GRANULES;
  localparam int CAP = WORD_G + L - 1;

  logic          word_valid_q;
  logic          word_first_q;
  logic          word_final_q;
  logic          word_last_q;
  logic          word_header_q;
  logic [255:0]  word_data_q;

  logic          active_q;
  logic          draining_q;
  logic          first_due_q;
  logic [11:0]   gran_left_q;
  logic [8:0]    words_left_q;
  logic [3:0]    stage_count_q;
  logic [GW-1:0] stage_q [CAP];

  logic          begin_round;
  logic          can_load;
  logic          accept;
  logic [3:0]    in_count;
  logic [GW-1:0] in_lane [L];
  logic [GW-1:0] merged [CAP];
  logic [3:0]    merged_count;
  logic [11:0]   gran_left_next;
  logic          emit;
  logic          fill;
  logic          final_word;
  logic [255:0]  header;
  logic [255:0]  packed_word;
  logic          unused_fields;

  assign unused_fields = ^next_params;

  assign begin_round = advance && next_round;
  assign can_load = !word_valid_q || !txf_full;

  // Header beat
  always_comb begin
    header = '0;
    header[9:0] = next_params.dest_rank;
    header[25:16] = rank;
    header[35:32] = next_params.round;
    header[63:48] = next_params.coll_id;
    header[72:64] = next_params.beats;
  end

  // Granule stage followed by the incoming row
  assign sd_ready = active_q && !draining_q && (stage_count_q < 4'(WORD_G));
  assign accept = sd_valid && sd_ready;
  assign in_count = accept ? sd_count : 4'd0;
  assign merged_count = stage_count_q + in_count;
  assign gran_left_next = gran_left_q - 12'(in_count);

  for (genvar l = 0; l < L; l++) begin : g_lane
    assign in_lane[l] = sd_data[(l << GW_SHIFT) +: GW];
  end

  for (genvar j = 0; j < CAP; j++) begin : g_merge
    always_comb begin
      merged[j] = '0;
      if (4'(j) < stage_count_q) begin
        merged[j] = stage_q[j];
      end else if (accept) begin
        for (int s = 0; s < WORD_G; s++) begin
          if ((stage_count_q == 4'(s)) && (j >= s) && (j - s < L)) begin
            merged[j] = in_lane[(j - s) % L];
          end
        end
      end
    end
  end

  // A word leaves when it is full or holds the end of the message
  assign emit = active_q && !draining_q && can_load && ((merged_count >= 4'(WORD_G)) || ((gran_left_next == 12'd0) && (merged_count != 4'd0)));
  assign fill = draining_q && can_load;
  assign final_word = (words_left_q == 9'd1);

  always_comb begin
    for (int j = 0; j < WORD_G; j++) begin
      packed_word[(j << GW_SHIFT) +: GW] = merged[j];
    end
  end

  // Message control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      word_first_q <= 1'b0;
      word_final_q <= 1'b0;
      active_q <= 1'b0;
      draining_q <= 1'b0;
      first_due_q <= 1'b0;
      gran_left_q <= 12'd0;
      words_left_q <= 9'd0;
      stage_count_q <= 4'd0;
    end else begin
      if (txf_wr_en) begin
        word_valid_q <= 1'b0;
      end

      if (flush) begin
        draining_q <= active_q;
        stage_count_q <= 4'd0;
      end else if (begin_round) begin
        word_valid_q <= 1'b1;
        word_first_q <= 1'b0;
        word_final_q <= 1'b0;
        active_q <= 1'b1;
        first_due_q <= 1'b1;
        gran_left_q <= next_params.send_gran;
        words_left_q <= next_params.beats;
        stage_count_q <= 4'd0;
      end else if (emit) begin
        word_valid_q <= 1'b1;
        word_first_q <= first_due_q;
        word_final_q <= final_word;
        first_due_q <= 1'b0;
        gran_left_q <= gran_left_next;
        words_left_q <= words_left_q - 9'd1;
        active_q <= !final_word;
        stage_count_q <= (merged_count > 4'(WORD_G)) ? merged_count - 4'(WORD_G) : 4'd0;
      end else if (fill) begin
        word_valid_q <= 1'b1;
        word_first_q <= 1'b0;
        word_final_q <= 1'b0;
        words_left_q <= words_left_q - 9'd1;
        active_q <= !final_word;
        draining_q <= !final_word;
      end else if (active_q && !draining_q) begin
        gran_left_q <= gran_left_next;
        stage_count_q <= merged_count;
      end
    end
  end

  // Word register and granule stage
  always_ff @(posedge clk) begin
    if (!flush && begin_round) begin
      word_data_q <= header;
      word_header_q <= 1'b1;
      word_last_q <= 1'b0;
    end else if (!flush && emit) begin
      word_data_q <= packed_word;
      word_header_q <= 1'b0;
      word_last_q <= final_word;
    end else if (!flush && fill) begin
      word_data_q <= '0;
      word_header_q <= 1'b0;
      word_last_q <= final_word;
    end
  end

  for (genvar j = 0; j < CAP; j++) begin : g_stage
    if (j + WORD_G < CAP) begin : g_shift
      always_ff @(posedge clk) begin
        stage_q[j] <= emit ? merged[j + WORD_G] : merged[j];
      end
    end else begin : g_top
      always_ff @(posedge clk) begin
        stage_q[j] <= emit ? '0 : merged[j];
      end
    end
  end

  // FIFO write port
  assign txf_wr_en = word_valid_q && !txf_full;
  assign txf_wr_data = {word_last_q, word_header_q, word_data_q};
  assign first_word = txf_wr_en && word_first_q;
  assign send_done = txf_wr_en && word_final_q;
  assign tx_idle = !active_q && !word_valid_q && !draining_q;

endmodule
