// The write crossbar merges the slot streams onto the four banks of the half
// being written: host ingress slots, kept slots copied from the read side,
// arriving slots, and in round 0 with odd 8-byte block lengths the shared
// slots, each made of a kept tail granule and an arriving head granule that
// meet in a pair of FIFOs. Every stream is queued per bank and each bank takes
// one write a cycle, arrivals first, then pairs, then copies or ingress.
// Arrival addresses are generated here from the round's run length, one
// network beat a cycle, and the written granules are counted when the
// bank pair reports its write at the macro edge.
module write_xbar
  import a2a_pkg::*;
#(
  parameter int GRANULE_LANES = 8
) (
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
  input  logic [3:0]         cp_tail_en,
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

  localparam int L = GRANULE_LANES;
  localparam int GW = 512 / L;
  localparam int WORD_G = L / 2;
  localparam int AQ_DEPTH = 2;
  localparam int CQ_DEPTH = 4;
  localparam int AP = $clog2(AQ_DEPTH);
  localparam int CP = $clog2(CQ_DEPTH);
  localparam int TAIL_DEPTH = 32;
  localparam int HEAD_DEPTH = 8;
  localparam int TAIL_ROWS = TAIL_DEPTH / 4;
  localparam int HEAD_ROWS = HEAD_DEPTH / 4;
  localparam int TRB = $clog2(TAIL_ROWS);
  localparam int HRB = $clog2(HEAD_ROWS);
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

  assign unused_params = ^{params.round, params.total, params.beats, params.dest_rank, params.src_rank, params.coll_id};

  // Arrival address generator
  //
  // The stream fills runs of run_len granules starting at odd multiples of
  // run_len. ar_left counts the granules left in the current run, so a lane
  // past the end of the run jumps over one kept run. Runs shorter than a beat
  // (run_len 1 to 3) can be crossed more than once a beat and use a table.
  logic [11:0]       ar_addr;
  logic [11:0]       ar_left;
  logic              ar_left_full;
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
  logic [WORD_G:0]   lane_head;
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
        lane_head[k] = (k == 0) && ar_left_full;
      end else if (run_short) begin
        lane_left[k] = run_len - {10'd0, short_pos[k]};
        lane_head[k] = short_pos[k] == 2'd0;
      end else begin
        lane_left[k] = run_minus[lane_over[k][$clog2(WORD_G)-1:0]];
        lane_head[k] = lane_over[k] == 3'd0;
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
      ar_left_full <= 1'b1;
    end else if (ar_take) begin
      ar_addr <= lane_addr[ar_count[LANE_BITS-1:0]];
      ar_left <= lane_left[ar_count[LANE_BITS-1:0]];
      ar_left_full <= lane_head[ar_count[LANE_BITS-1:0]];
    end
  end

  // Arrival slots of one beat
  //
  // A beat gives at most two whole slots. In pair mode the first granule of
  // every block is a head granule and goes to the head FIFO instead.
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
  logic [2:0]        new_head_count;
  logic [63:0]       new_head [4];

  if (L == 8) begin : g_arr8
    logic              pair_mode;
    logic              lone_round;
    logic [11:0]       ar_remain;
    logic [GW-1:0]     ar_pend;
    logic [WORD_G-1:0] head_valid;
    logic [1:0]        head_index [WORD_G];

    // Outside pair mode the runs are slot aligned, so an odd arrival count
    // means that the last arriving granule sits alone at total - 1.
    always_ff @(posedge clk) begin
      if (round_start) begin
        pair_mode <= params.pair_mode;
        lone_round <= !params.pair_mode && params.send_gran[0];
      end
    end

    always_ff @(posedge clk) begin
      if (round_start) begin
        ar_remain <= params.send_gran;
      end else if (ar_take) begin
        ar_remain <= ar_remain - {9'd0, ar_count};
      end
    end

    for (genvar k = 0; k < WORD_G; k++) begin : g_cand
      logic          odd;
      logic          lone;
      logic [GW-1:0] prev;

      assign odd = ar_addr[0] ^ (lane_in_run[k] ? 1'(k) : jump_inc[k][0]);
      assign lone = lone_round && (ar_remain == 12'(k + 1));
      assign head_valid[k] = lane_valid[k] && pair_mode && lane_head[k];
      assign cand_valid[k] = lane_valid[k] && !head_valid[k] && (odd || lone);
      assign cand_slot[k] = lane_addr[k][10:1];
      assign cand_gran[k] = odd ? 2'd2 : 2'd1;
      if (k == 0) begin : g_first
        assign prev = ar_pend;
      end else begin : g_next
        assign prev = gran[k-1];
      end
      assign cand_data[k][63:0] = odd ? prev : gran[k];
      assign cand_data[k][127:64] = odd ? gran[k] : '0;
    end

    always_ff @(posedge clk) begin
      if (ar_take) begin
        ar_pend <= gran[ar_count[1:0] - 2'd1];
      end
    end

    always_comb begin
      head_index[0] = 2'd0;
      for (int k = 1; k < WORD_G; k++) begin
        head_index[k] = head_index[k-1] + {1'b0, head_valid[k-1]};
      end
    end

    always_comb begin
      new_head_count = 3'd0;
      for (int k = 0; k < WORD_G; k++) begin
        new_head_count = new_head_count + {2'd0, head_valid[k]};
      end
      for (int h = 0; h < 4; h++) begin
        new_head[h] = '0;
        for (int k = 0; k < WORD_G; k++) begin
          if (head_valid[k] && (head_index[k] == 2'(h))) begin
            new_head[h] = gran[k];
          end
        end
      end
    end
  end else begin : g_arr4
    for (genvar k = 0; k < WORD_G; k++) begin : g_cand
      assign cand_valid[k] = lane_valid[k];
      assign cand_slot[k] = lane_addr[k][9:0];
      assign cand_gran[k] = 2'd1;
      assign cand_data[k] = gran[k];
    end

    assign new_head_count = 3'd0;
    for (genvar h = 0; h < 4; h++) begin : g_head
      assign new_head[h] = '0;
    end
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
  logic [2:0]    s_head_count;
  logic [63:0]   s_head [4];
  logic          s_advance;
  logic [3:0]    arr_room;
  logic          head_room;

  assign ar_ready = !s_valid || s_advance;
  assign ar_take = ar_valid && ar_ready;
  assign s_hold = s_final && arrival_hold && (arrival_wait || !copies_issued);
  assign s_advance = s_valid && (&arr_room) && head_room && !s_hold;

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
      s_head_count <= new_head_count;
      for (int s = 0; s < 2; s++) begin
        s_slot[s] <= new_slot[s];
        s_data[s] <= new_data[s];
        s_gran[s] <= new_gran[s];
      end
      for (int h = 0; h < 4; h++) begin
        s_head[h] <= new_head[h];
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
  logic [3:0]    pair_sel;
  logic [3:0]    copy_sel;
  logic [3:0]    copy_space;
  logic          tail_room;
  logic          cp_take;
  logic [7:0]    pair_row [4];
  logic [127:0]  pair_data [4];

  assign cp_ready = (&copy_space) && tail_room;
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

    assign copy_sel[b] = !arr_sel[b] && !pair_sel[b] && (cq_count[b] != 3'd0);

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
      bw_en[b] = (arr_sel[b] || pair_sel[b] || copy_sel[b]) && !flush;
      bw_half[b] = dst_half;
      if (arr_sel[b]) begin
        bw_row[b] = aq_row[b][aq_head[b]];
        bw_copy_gran[b] = 2'd0;
        bw_arr_gran[b] = aq_gran[b][aq_head[b]];
      end else if (pair_sel[b]) begin
        bw_row[b] = pair_row[b];
        bw_copy_gran[b] = 2'd1;
        bw_arr_gran[b] = 2'd1;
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
        end else if (pair_sel[b]) begin
          slice_data = pair_data[b][s*SW +: SW];
        end else begin
          slice_data = slice_copy_data;
        end
      end

      assign bw_data[b][s*SW +: SW] = slice_data;
    end
  end

  // Round-0 pairing buffer
  //
  // Tail granules come from the copy rows, head granules from the arrival
  // stage, both in shared-slot order, so entry j of both FIFOs fills slot j.
  // Each FIFO is interleaved over four banks, so four pushes and four pops a
  // cycle need one write port and one read port per bank. Both FIFOs pop
  // together and share the read pointer. Consecutive shared slots lie n slots
  // apart with n odd, so four pairs never meet in one bank.
  //
  // The tail FIFO holds 32 entries because with 8-byte blocks every sent
  // granule has a tail, and the peer's message starts only once 8 beats
  // (32 granules) are queued. A smaller FIFO would stall our own read side
  // before that point, and every rank would wait for the others. Heads
  // normally arrive after their tails, so the head FIFO is shallower.
  logic [5:0]  tail_count;
  logic [5:0]  head_count;
  logic [3:0]  pair_hit [4];

  if (L == 8) begin : g_pair
    logic [63:0]  tail_mem [4][TAIL_ROWS];
    logic [63:0]  head_mem [4][HEAD_ROWS];
    logic [4:0]   tail_wp;
    logic [4:0]   head_wp;
    logic [4:0]   pair_rp;
    logic [9:0]   pair_slot;
    logic [9:0]   pair_step [5];
    logic [9:0]   pslot [5];
    logic [1:0]   pbank [4];
    logic [3:0]   pair_ok;
    logic [3:0]   pair_go;
    logic [2:0]   pair_pops;
    logic [1:0]   tail_pos [4];
    logic [2:0]   tail_push;
    logic [63:0]  tail_read [4];
    logic [63:0]  head_read [4];
    logic [1:0]   pair_index [4];

    assign tail_room = tail_count <= 6'(TAIL_DEPTH - 4);
    assign head_room = head_count + {3'd0, s_head_count} <= 6'(HEAD_DEPTH);

    // Shared slot addresses
    always_ff @(posedge clk) begin
      if (round_start) begin
        pair_step[0] <= 10'd0;
        pair_step[1] <= params.run_len[9:0];
        pair_step[2] <= {params.run_len[8:0], 1'b0};
        pair_step[3] <= params.run_len[9:0] + {params.run_len[8:0], 1'b0};
        pair_step[4] <= {params.run_len[7:0], 2'b00};
      end
    end

    for (genvar j = 0; j < 5; j++) begin : g_pslot
      assign pslot[j] = pair_slot + pair_step[j];
    end

    for (genvar j = 0; j < 4; j++) begin : g_pgo
      assign pbank[j] = pair_slot[1:0] + pair_step[j][1:0];
      assign pair_ok[j] = (tail_count > 6'(j)) && (head_count > 6'(j)) && !arr_sel[pbank[j]];
      if (j == 0) begin : g_first
        assign pair_go[j] = pair_ok[j];
      end else begin : g_next
        assign pair_go[j] = pair_go[j-1] && pair_ok[j];
      end
    end

    assign pair_pops = {2'd0, pair_go[0]} + {2'd0, pair_go[1]} + {2'd0, pair_go[2]} + {2'd0, pair_go[3]};

    // Tail pushes from the copy row
    always_comb begin
      tail_pos[0] = 2'd0;
      for (int b = 1; b < 4; b++) begin
        tail_pos[b] = tail_pos[b-1] + {1'b0, cp_tail_en[b-1]};
      end
      tail_push = 3'd0;
      if (cp_take) begin
        for (int b = 0; b < 4; b++) begin
          tail_push = tail_push + {2'd0, cp_tail_en[b]};
        end
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_fifo_bank
      logic [1:0]  tail_slot;
      logic [1:0]  head_slot;
      logic [TRB-1:0] tail_row;
      logic [HRB-1:0] head_row;
      logic [TRB-1:0] tail_read_row;
      logic [HRB-1:0] head_read_row;
      logic [63:0] tail_in;

      assign tail_slot = 2'(i) - tail_wp[1:0];
      assign head_slot = 2'(i) - head_wp[1:0];
      assign tail_row = TRB'((tail_wp + {3'd0, tail_slot}) >> 2);
      assign head_row = HRB'((head_wp + {3'd0, head_slot}) >> 2);
      assign tail_read_row = TRB'((pair_rp + {3'd0, 2'(i) - pair_rp[1:0]}) >> 2);
      assign head_read_row = tail_read_row[HRB-1:0];

      always_comb begin
        tail_in = '0;
        for (int b = 0; b < 4; b++) begin
          if (cp_tail_en[b] && (tail_pos[b] == tail_slot)) begin
            tail_in = cp_data[b*128 +: 64];
          end
        end
      end

      always_ff @(posedge clk) begin
        for (int e = 0; e < TAIL_ROWS; e++) begin
          if ((3'(tail_slot) < tail_push) && (tail_row == TRB'(e))) begin
            tail_mem[i][e] <= tail_in;
          end
        end
        for (int e = 0; e < HEAD_ROWS; e++) begin
          if (s_advance && (3'(head_slot) < s_head_count) && (head_row == HRB'(e))) begin
            head_mem[i][e] <= s_head[head_slot];
          end
        end
      end

      assign tail_read[i] = tail_mem[i][tail_read_row];
      assign head_read[i] = head_mem[i][head_read_row];
    end

    // Pair data per bank
    for (genvar b = 0; b < 4; b++) begin : g_pair_out
      logic [1:0] fifo_bank;

      for (genvar j = 0; j < 4; j++) begin : g_hit
        assign pair_hit[b][j] = pair_go[j] && (pbank[j] == 2'(b));
      end

      always_comb begin
        pair_index[b] = 2'd0;
        for (int j = 0; j < 4; j++) begin
          if (pbank[j] == 2'(b)) begin
            pair_index[b] = 2'(j);
          end
        end
      end

      assign pair_sel[b] = |pair_hit[b];
      assign fifo_bank = pair_rp[1:0] + pair_index[b];
      assign pair_row[b] = pslot[{1'b0, pair_index[b]}][9:2];
      assign pair_data[b] = {head_read[fifo_bank], tail_read[fifo_bank]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush || round_start) begin
        tail_wp <= 5'd0;
        head_wp <= 5'd0;
        pair_rp <= 5'd0;
        tail_count <= 6'd0;
        head_count <= 6'd0;
      end else begin
        tail_wp <= tail_wp + {2'd0, tail_push};
        head_wp <= head_wp + (s_advance ? {2'd0, s_head_count} : 5'd0);
        pair_rp <= pair_rp + {2'd0, pair_pops};
        tail_count <= tail_count + {3'd0, tail_push} - {3'd0, pair_pops};
        head_count <= head_count + (s_advance ? {3'd0, s_head_count} : 6'd0) - {3'd0, pair_pops};
      end
    end

    always_ff @(posedge clk) begin
      if (round_start) begin
        pair_slot <= 10'((params.run_len - 12'd1) >> 1);
      end else begin
        pair_slot <= pslot[pair_pops];
      end
    end
  end else begin : g_no_pair
    logic unused_pair;

    assign unused_pair = ^{params.send_gran, params.pair_mode, cp_tail_en, s_head_count, s_head[0], s_head[1], s_head[2], s_head[3], lane_head};
    assign tail_room = 1'b1;
    assign head_room = 1'b1;
    assign tail_count = 6'd0;
    assign head_count = 6'd0;
    for (genvar b = 0; b < 4; b++) begin : g_pair_out
      assign pair_hit[b] = 4'd0;
      assign pair_sel[b] = 1'b0;
      assign pair_row[b] = '0;
      assign pair_data[b] = '0;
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
    queues_empty = !s_valid && (tail_count == 6'd0) && (head_count == 6'd0);
    for (int b = 0; b < 4; b++) begin
      if ((aq_count[b] != 3'd0) || (cq_count[b] != 3'd0)) begin
        queues_empty = 1'b0;
      end
    end
  end

  assign wr_idle = queues_empty && (copy_sum == 4'd0) && (arr_sum == 4'd0);

  // One write per bank and cycle
  for (genvar b = 0; b < 4; b++) begin : g_check
    logic [5:0] writers;

    assign writers = {arr_sel[b], pair_hit[b], copy_sel[b]};

    a_one_writer: assert property (@(posedge clk) disable iff (!rst_n)
      (writers & (writers - 6'd1)) == 6'd0);
  end

  a_two_slots: assert property (@(posedge clk) disable iff (!rst_n)
    !(ar_take && (cand_count > 3'd2)));

endmodule
