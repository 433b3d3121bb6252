// The write crossbar merges the slot streams onto the four banks of the half
// being written: host ingress slots, kept slots copied from the read side and
// arriving slots. Every stream is queued per bank and each bank takes one
// write a cycle, arrivals first, then copies or ingress. Arrival addresses are
// generated here from the round's run length, one network beat a cycle, and
// the written granules are counted when the bank pair reports its write at
// the macro edge.
module write_xbar
  import a2a_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic [2:0]         phase,
  input  round_params_t      params,
  input  logic               round_start,
  input  logic               arrival_hold,
  input  logic               arrival_wait,

  input  logic [1:0]         ing_valid,
  input  logic [1:0][9:0]    ing_slot,
  input  logic [1:0][127:0]  ing_data,
  input  logic [1:0][1:0]    ing_gran,
  output logic               ing_ready,

  input  logic               cp_valid,
  input  logic [7:0]         cp_row,
  input  logic [3:0]         cp_en,
  input  logic [511:0]       cp_data,
  input  logic [3:0][1:0]    cp_gran,
  output logic               cp_ready,

  input  logic               ar_valid,
  input  logic [2:0]         ar_count,
  input  logic [255:0]       ar_data,
  input  logic               ar_final,
  output logic               ar_ready,

  output logic [3:0]         bw_en,
  output logic [3:0]         bw_half,
  output logic [3:0][7:0]    bw_row,
  output logic [3:0][127:0]  bw_data,
  output logic [3:0][1:0]    bw_copy_gran,
  output logic [3:0][1:0]    bw_arr_gran,
  input  logic [3:0][1:0]    bp_copy_gran,
  input  logic [3:0][1:0]    bp_arr_gran,

  output logic [11:0]        copy_written,
  output logic [11:0]        arr_written,
  output logic [11:0]        ing_written,
  output logic               wr_idle
);

  localparam int GW = GRANULE_WIDTH;
  localparam int WORD_G = WORD_GRANULES;
  localparam int AQ_DEPTH = 2;
  localparam int CQ_DEPTH = 4;
  localparam int AP = $clog2(AQ_DEPTH);
  localparam int CP = $clog2(CQ_DEPTH);
  localparam int LANE_BITS = $clog2(WORD_G + 1);
  localparam int SLICES = 8;
  localparam int SW = 128 / SLICES;

  // Round constants
  logic [11:0]  run_len;
  logic         run_short;
  logic [11:0]  run_plus [WORD_G+1];
  logic [11:0]  run_minus [WORD_G];
  logic         dst_half;

  always_ff @(posedge clk) begin
    if (round_start) begin
      run_len <= params.run_len;
      run_short <= params.run_len < 12'(WORD_G);
      for (int k = 0; k <= WORD_G; k++) begin
        run_plus[k] <= params.run_len + 12'(k);
      end
      for (int d = 0; d < WORD_G; d++) begin
        run_minus[d] <= params.run_len - 12'(d);
      end
    end
  end

  assign dst_half = (phase == PHASE_ROUNDS) && !params.src_half;

  logic unused_params;

  assign unused_params = ^{params.round, params.total, params.send_gran, params.beats, params.dest_rank, params.src_rank, params.coll_id};

  // Arrival address generator
  //
  // The stream fills runs of run_len granules starting at odd multiples of
  // run_len. ar_left counts the granules left in the current run, so a lane
  // past the end of the run jumps over one kept run. Runs shorter than a beat
  // can be crossed more than once a beat and use a table.
  logic [11:0]       ar_addr;
  logic [11:0]       ar_left;
  logic              ar_take;
  logic [WORD_G:0]   lane_in_run;
  logic [2:0]        lane_over [WORD_G+1];
  logic [3:0]        short_inc [WORD_G+1];
  logic [1:0]        short_pos [WORD_G+1];
  logic [11:0]       jump_inc [WORD_G+1];
  logic [11:0]       stay_addr [WORD_G+1];
  logic [11:0]       jump_addr [WORD_G+1];
  logic [11:0]       lane_addr [WORD_G+1];
  logic [11:0]       lane_left [WORD_G+1];
  logic [GW-1:0]     gran [WORD_G];
  logic [WORD_G-1:0] lane_valid;

  for (genvar k = 0; k <= WORD_G; k++) begin : g_gen
    assign lane_in_run[k] = ar_left > 12'(k);
    assign lane_over[k] = 3'(k) - ar_left[2:0];

    always_comb begin
      short_pos[k] = 2'd0;
      short_inc[k] = 4'(k) + 4'd1 + {1'b0, lane_over[k]};
      if (run_len[1:0] == 2'd2) begin
        short_pos[k] = {1'b0, lane_over[k][0]};
        short_inc[k] = lane_over[k][1] ? 4'(k + 4) : 4'(k + 2);
      end else if (run_len[1:0] == 2'd3) begin
        short_pos[k] = (lane_over[k] >= 3'd3) ? 2'(lane_over[k] - 3'd3) : lane_over[k][1:0];
        short_inc[k] = (lane_over[k] >= 3'd3) ? 4'(k + 6) : 4'(k + 3);
      end
    end

    // We form both addresses first and let the run check select, which keeps
    // the compare off the adder path.
    assign jump_inc[k] = run_short ? {8'd0, short_inc[k]} : run_plus[k];
    assign stay_addr[k] = ar_addr + 12'(k);
    assign jump_addr[k] = ar_addr + jump_inc[k];
    assign lane_addr[k] = lane_in_run[k] ? stay_addr[k] : jump_addr[k];

    always_comb begin
      if (lane_in_run[k]) begin
        lane_left[k] = ar_left - 12'(k);
      end else if (run_short) begin
        lane_left[k] = run_len - {10'd0, short_pos[k]};
      end else begin
        lane_left[k] = run_minus[lane_over[k][$clog2(WORD_G)-1:0]];
      end
    end
  end

  for (genvar k = 0; k < WORD_G; k++) begin : g_gran
    assign gran[k] = ar_data[k*GW +: GW];
    assign lane_valid[k] = ar_count > 3'(k);
  end

  always_ff @(posedge clk) begin
    if (round_start) begin
      ar_addr <= params.run_len;
      ar_left <= params.run_len;
    end else if (ar_take) begin
      ar_addr <= lane_addr[ar_count[LANE_BITS-1:0]];
      ar_left <= lane_left[ar_count[LANE_BITS-1:0]];
    end
  end

  // Arrival slots of one beat, one granule each
  logic [WORD_G-1:0] cand_valid;
  logic [9:0]        cand_slot [WORD_G];
  logic [127:0]      cand_data [WORD_G];
  logic [1:0]        cand_gran [WORD_G];
  logic [1:0]        cand_index [WORD_G];
  logic [2:0]        cand_count;
  logic [1:0]        new_slot_valid;
  logic [9:0]        new_slot [2];
  logic [127:0]      new_data [2];
  logic [1:0]        new_gran [2];

  for (genvar k = 0; k < WORD_G; k++) begin : g_cand
    assign cand_valid[k] = lane_valid[k];
    assign cand_slot[k] = lane_addr[k][9:0];
    assign cand_gran[k] = 2'd1;
    assign cand_data[k] = gran[k];
  end

  always_comb begin
    cand_index[0] = 2'd0;
    cand_count = {2'd0, cand_valid[0]};
    for (int k = 1; k < WORD_G; k++) begin
      cand_index[k] = cand_index[k-1] + {1'b0, cand_valid[k-1]};
      cand_count = cand_count + {2'd0, cand_valid[k]};
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      new_slot_valid[s] = cand_count > 3'(s);
      new_slot[s] = '0;
      new_data[s] = '0;
      new_gran[s] = '0;
      for (int k = 0; k < WORD_G; k++) begin
        if (cand_valid[k] && (cand_index[k] == 2'(s))) begin
          new_slot[s] = cand_slot[k];
          new_data[s] = cand_data[k];
          new_gran[s] = cand_gran[k];
        end
      end
    end
  end

  // Arrival stage register
  // The beat that ends the message stays here until every copy of the
  // round has been issued to the banks and the round engine lets it go.
  logic          s_valid;
  logic          s_final;
  logic          s_hold;
  logic          copies_issued;
  logic [1:0]    s_slot_valid;
  logic [9:0]    s_slot [2];
  logic [127:0]  s_data [2];
  logic [1:0]    s_gran [2];
  logic          s_advance;
  logic [3:0]    arr_room;

  assign ar_ready = !s_valid || s_advance;
  assign ar_take = ar_valid && ar_ready;
  assign s_hold = s_final && arrival_hold && (arrival_wait || !copies_issued);
  assign s_advance = s_valid && (&arr_room) && !s_hold;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= ar_take || (s_valid && !s_advance);
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take) begin
      s_final <= ar_final;
      s_slot_valid <= new_slot_valid;
      for (int s = 0; s < 2; s++) begin
        s_slot[s] <= new_slot[s];
        s_data[s] <= new_data[s];
        s_gran[s] <= new_gran[s];
      end
    end
  end

  // Per-bank queues
  logic [7:0]    aq_row [4][AQ_DEPTH];
  logic [127:0]  aq_data [4][AQ_DEPTH];
  logic [1:0]    aq_gran [4][AQ_DEPTH];
  logic [AP-1:0] aq_head [4];
  logic [AP-1:0] aq_tail [4];
  logic [2:0]    aq_count [4];
  logic [7:0]    cq_row [4][CQ_DEPTH];
  logic [127:0]  cq_data [4][CQ_DEPTH];
  logic [1:0]    cq_gran [4][CQ_DEPTH];
  logic [CP-1:0] cq_head [4];
  logic [CP-1:0] cq_tail [4];
  logic [2:0]    cq_count [4];
  logic [3:0]    arr_sel;
  logic [3:0]    copy_sel;
  logic [3:0]    copy_space;
  logic          cp_take;

  assign cp_ready = &copy_space;
  assign ing_ready = &copy_space;
  assign cp_take = cp_valid && cp_ready;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0]   arr_push;
    logic         first_from_second;
    logic [7:0]   first_row;
    logic [127:0] first_data;
    logic [1:0]   first_gran;
    logic [2:0]   arr_keep;
    logic [1:0]   ing_hit;
    logic         copy_push;
    logic [7:0]   copy_row;
    logic [127:0] copy_data;
    logic [1:0]   copy_gran;
    logic [AP-1:0] aq_head_next;
    logic [2:0]   aq_count_next;
    logic [CP-1:0] cq_head_next;

    // Arrival queue, two pushes a cycle
    assign first_from_second = !(s_slot_valid[0] && (s_slot[0][1:0] == 2'(b)));
    assign arr_push[0] = s_slot_valid[0] && (s_slot[0][1:0] == 2'(b));
    assign arr_push[1] = s_slot_valid[1] && (s_slot[1][1:0] == 2'(b));
    assign first_row = first_from_second ? s_slot[1][9:2] : s_slot[0][9:2];
    assign first_data = first_from_second ? s_data[1] : s_data[0];
    assign first_gran = first_from_second ? s_gran[1] : s_gran[0];
    assign arr_sel[b] = aq_count[b] != 3'd0;
    assign arr_keep = aq_count[b] - {2'd0, arr_sel[b]};
    assign arr_room[b] = (arr_keep + {2'd0, arr_push[0]} + {2'd0, arr_push[1]}) <= 3'(AQ_DEPTH);

    always_comb begin
      if (!rst_n || flush) begin
        aq_head_next = '0;
        aq_count_next = 3'd0;
      end else begin
        aq_head_next = aq_head[b] + AP'(arr_sel[b]);
        if (s_advance) begin
          aq_count_next = arr_keep + {2'd0, arr_push[0]} + {2'd0, arr_push[1]};
        end else begin
          aq_count_next = arr_keep;
        end
      end
    end

    always_ff @(posedge clk) begin
      aq_head[b] <= aq_head_next;
      aq_count[b] <= aq_count_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        aq_tail[b] <= '0;
      end else if (s_advance) begin
        aq_tail[b] <= aq_tail[b] + AP'(arr_push[0]) + AP'(arr_push[1]);
      end
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < AQ_DEPTH; e++) begin
        if (s_advance && (arr_push != 2'd0) && (aq_tail[b] == AP'(e))) begin
          aq_row[b][e] <= first_row;
          aq_data[b][e] <= first_data;
          aq_gran[b][e] <= first_gran;
        end else if (s_advance && (&arr_push) && (aq_tail[b] + AP'(1) == AP'(e))) begin
          aq_row[b][e] <= s_slot[1][9:2];
          aq_data[b][e] <= s_data[1];
          aq_gran[b][e] <= s_gran[1];
        end
      end
    end

    // Copy queue, shared with ingress
    assign ing_hit[0] = ing_valid[0] && (ing_slot[0][1:0] == 2'(b));
    assign ing_hit[1] = ing_valid[1] && (ing_slot[1][1:0] == 2'(b));
    assign copy_push = (ing_ready && (ing_hit != 2'd0)) || (cp_take && cp_en[b]);
    assign copy_space[b] = cq_count[b] != 3'(CQ_DEPTH);

    always_comb begin
      if (ing_hit[0]) begin
        copy_row = ing_slot[0][9:2];
        copy_data = ing_data[0];
        copy_gran = ing_gran[0];
      end else if (ing_hit[1]) begin
        copy_row = ing_slot[1][9:2];
        copy_data = ing_data[1];
        copy_gran = ing_gran[1];
      end else begin
        copy_row = cp_row;
        copy_data = cp_data[b*128 +: 128];
        copy_gran = cp_gran[b];
      end
    end

    assign copy_sel[b] = !arr_sel[b] && (cq_count[b] != 3'd0);

    assign cq_head_next = (!rst_n || flush) ? '0 : cq_head[b] + CP'(copy_sel[b]);

    always_ff @(posedge clk) begin
      cq_head[b] <= cq_head_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        cq_tail[b] <= '0;
        cq_count[b] <= 3'd0;
      end else begin
        cq_tail[b] <= cq_tail[b] + CP'(copy_push);
        cq_count[b] <= cq_count[b] + {2'd0, copy_push} - {2'd0, copy_sel[b]};
      end
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < CQ_DEPTH; e++) begin
        if (copy_push && (cq_tail[b] == CP'(e))) begin
          cq_row[b][e] <= copy_row;
          cq_data[b][e] <= copy_data;
          cq_gran[b][e] <= copy_gran;
        end
      end
    end

    // Bank write select
    // No write leaves in the flush cycle. The phase is already idle then, so
    // a queued round write would land in the half being read.
    always_comb begin
      bw_en[b] = (arr_sel[b] || copy_sel[b]) && !flush;
      bw_half[b] = dst_half;
      if (arr_sel[b]) begin
        bw_row[b] = aq_row[b][aq_head[b]];
        bw_copy_gran[b] = 2'd0;
        bw_arr_gran[b] = aq_gran[b][aq_head[b]];
      end else begin
        bw_row[b] = cq_row[b][cq_head[b]];
        bw_copy_gran[b] = copy_sel[b] ? cq_gran[b][cq_head[b]] : 2'd0;
        bw_arr_gran[b] = 2'd0;
      end
    end

    // Write data select, one register copy per slice
    // Binary queue heads fed about 128 gates per copy through a chain of
    // five buffers. Each 16-bit slice now takes one-hot picks of the heads
    // from flops of its own, so every pick drives one gate per data bit.
    logic [AQ_DEPTH-1:0] arr_pick_next;
    logic [CQ_DEPTH-1:0] copy_pick_next;

    for (genvar e = 0; e < AQ_DEPTH; e++) begin : g_arr_pick
      assign arr_pick_next[e] = aq_head_next == AP'(e);
    end

    for (genvar e = 0; e < CQ_DEPTH; e++) begin : g_copy_pick
      assign copy_pick_next[e] = cq_head_next == CP'(e);
    end

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      logic [AQ_DEPTH-1:0] slice_arr_pick;
      logic [CQ_DEPTH-1:0] slice_copy_pick;
      logic                slice_arr_sel;
      logic [SW-1:0]       slice_arr_data;
      logic [SW-1:0]       slice_copy_data;
      logic [SW-1:0]       slice_data;

      register_copy #(
        .WIDTH (AQ_DEPTH + CQ_DEPTH + 1),
        .DRIVE (2)
      ) u_select (
        .clk (clk),
        .d   ({arr_pick_next, copy_pick_next, aq_count_next != 3'd0}),
        .q   ({slice_arr_pick, slice_copy_pick, slice_arr_sel})
      );

      always_comb begin
        slice_arr_data = '0;
        for (int e = 0; e < AQ_DEPTH; e++) begin
          slice_arr_data = slice_arr_data | ({SW{slice_arr_pick[e]}} & aq_data[b][e][s*SW +: SW]);
        end
        slice_copy_data = '0;
        for (int e = 0; e < CQ_DEPTH; e++) begin
          slice_copy_data = slice_copy_data | ({SW{slice_copy_pick[e]}} & cq_data[b][e][s*SW +: SW]);
        end
      end

      always_comb begin
        if (slice_arr_sel) begin
          slice_data = slice_arr_data;
        end else begin
          slice_data = slice_copy_data;
        end
      end

      assign bw_data[b][s*SW +: SW] = slice_data;
    end
  end

  // Written granule counters
  logic [3:0] copy_sum;
  logic [3:0] arr_sum;

  always_comb begin
    copy_sum = 4'd0;
    arr_sum = 4'd0;
    for (int b = 0; b < 4; b++) begin
      copy_sum = copy_sum + {2'd0, bp_copy_gran[b]};
      arr_sum = arr_sum + {2'd0, bp_arr_gran[b]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      copy_written <= 12'd0;
      arr_written <= 12'd0;
      ing_written <= 12'd0;
    end else begin
      copy_written <= (round_start ? 12'd0 : copy_written) + {8'd0, copy_sum};
      arr_written <= (round_start ? 12'd0 : arr_written) + {8'd0, arr_sum};
      if (phase == PHASE_INGRESS) begin
        ing_written <= ing_written + {8'd0, copy_sum};
      end else if ((phase == PHASE_IDLE) || (phase == PHASE_SETUP)) begin
        ing_written <= 12'd0;
      end
    end
  end

  // Copies issued to the banks this round
  logic [3:0]  issue_sum;
  logic [11:0] issued_next;
  logic [11:0] issued;

  always_comb begin
    issue_sum = 4'd0;
    for (int b = 0; b < 4; b++) begin
      issue_sum = issue_sum + (bw_en[b] ? {2'd0, bw_copy_gran[b]} : 4'd0);
    end
  end

  assign issued_next = (round_start ? 12'd0 : issued) + {8'd0, issue_sum};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      issued <= 12'd0;
      copies_issued <= 1'b0;
    end else begin
      issued <= issued_next;
      copies_issued <= (issued_next == params.keep_gran);
    end
  end

  // Idle when nothing is queued or held in a bank pair
  logic queues_empty;

  always_comb begin
    queues_empty = !s_valid;
    for (int b = 0; b < 4; b++) begin
      if ((aq_count[b] != 3'd0) || (cq_count[b] != 3'd0)) begin
        queues_empty = 1'b0;
      end
    end
  end

  assign wr_idle = queues_empty && (copy_sum == 4'd0) && (arr_sum == 4'd0);

endmodule
