// The host stream enters through a port register and a one-word skid buffer,
// so host_in_ready comes straight from a flop. Each word is cut into its two
// granules at the rotated addresses (start_gran + t) mod total, and each
// granule is one 16-byte slot. The slots are handed to the write crossbar two
// a cycle in different banks.
module host_ingress
  import a2a_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic [2:0]         phase,
  input  logic [11:0]        total,
  input  logic [11:0]        start_gran,
  input  logic [9:0]         words,

  input  logic               host_in_valid,
  output logic               host_in_ready,
  input  logic [255:0]       host_in_data,

  output logic [1:0]         ing_valid,
  output logic [1:0][9:0]    ing_slot,
  output logic [1:0][127:0]  ing_data,
  output logic [1:0][1:0]    ing_gran,
  input  logic               ing_ready,
  output logic               ingress_done
);

  localparam int GW = GRANULE_WIDTH;
  localparam int WORD_G = WORD_GRANULES;
  localparam int EVENTS = 2;

  // Port register and skid buffer
  logic          ready_q;
  logic          host_take;
  logic          in_valid;
  logic [255:0]  in_data;
  logic          in_move;
  logic          skid_valid;
  logic          skid_next;
  logic [255:0]  skid_data;
  logic          work_load;
  logic          busy;
  logic [9:0]    words_left;
  logic [9:0]    words_base;
  logic [9:0]    words_left_next;
  logic          ready_next;

  assign host_in_ready = ready_q;
  assign host_take = host_in_valid && ready_q;
  assign in_move = in_valid && (work_load || !skid_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= host_take || (in_valid && !in_move);
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      in_data <= host_in_data;
    end
  end

  // The skid entry fills when the work stage is busy and empties into it.
  assign skid_next = work_load ? (skid_valid && in_valid) : (skid_valid || in_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (work_load == skid_valid) begin
      skid_data <= in_data;
    end
  end

  // Word count and ready
  assign words_base = busy ? words_left : words;
  assign words_left_next = words_base - {9'd0, host_take};
  assign ready_next = (phase == PHASE_INGRESS) && !skid_next && (words_left_next != 10'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ready_q <= 1'b0;
      busy <= 1'b0;
    end else begin
      ready_q <= ready_next;
      busy <= (busy || host_take) && (phase == PHASE_INGRESS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_left <= 10'd0;
    end else begin
      words_left <= words_left_next;
    end
  end

  // Granule address generator
  logic [11:0]  gen_addr;
  logic [11:0]  gen_until;
  logic [11:0]  gen_remain;
  logic [11:0]  total_less_word;

  logic [255:0] src_data;
  logic         src_valid;
  logic [GW-1:0] gran [WORD_G];
  logic [11:0]  lane_addr [WORD_G];
  logic [WORD_G-1:0] lane_valid;
  logic [WORD_G-1:0] lane_wrap;

  assign src_valid = skid_valid || in_valid;
  assign src_data = skid_valid ? skid_data : in_data;

  for (genvar k = 0; k < WORD_G; k++) begin : g_lane
    assign gran[k] = src_data[k*GW +: GW];
    assign lane_valid[k] = gen_remain > 12'(k);
    assign lane_wrap[k] = gen_until <= 12'(k);
    assign lane_addr[k] = lane_wrap[k] ? (12'(k) - gen_until) : (gen_addr + 12'(k));
  end

  always_ff @(posedge clk) begin
    if (!busy) begin
      gen_addr <= start_gran;
      gen_until <= total - start_gran;
      gen_remain <= total;
      total_less_word <= total - 12'(WORD_G);
    end else if (work_load) begin
      if (gen_until <= 12'(WORD_G)) begin
        gen_addr <= 12'(WORD_G) - gen_until;
        gen_until <= total_less_word + gen_until;
      end else begin
        gen_addr <= gen_addr + 12'(WORD_G);
        gen_until <= gen_until - 12'(WORD_G);
      end
      gen_remain <= gen_remain - 12'(WORD_G);
    end
  end

  // Slot candidates, one per lane
  logic [WORD_G-1:0] cand_valid;
  logic [9:0]        cand_slot [WORD_G];
  logic [127:0]      cand_data [WORD_G];
  logic [1:0]        cand_gran [WORD_G];
  logic [1:0]        cand_index [WORD_G];

  for (genvar k = 0; k < WORD_G; k++) begin : g_cand
    assign cand_valid[k] = lane_valid[k];
    assign cand_slot[k] = lane_addr[k][9:0];
    assign cand_gran[k] = 2'd1;
    assign cand_data[k] = gran[k];
  end

  always_comb begin
    cand_index[0] = 2'd0;
    for (int k = 1; k < WORD_G; k++) begin
      cand_index[k] = cand_index[k-1] + {1'b0, cand_valid[k-1]};
    end
  end

  // Compact the candidates into the event list
  logic [1:0]    new_count;
  logic [9:0]    new_slot [EVENTS];
  logic [127:0]  new_data [EVENTS];
  logic [1:0]    new_gran [EVENTS];

  always_comb begin
    new_count = 2'd0;
    for (int k = 0; k < WORD_G; k++) begin
      new_count = new_count + {1'b0, cand_valid[k]};
    end
  end

  always_comb begin
    for (int e = 0; e < EVENTS; e++) begin
      new_slot[e] = '0;
      new_data[e] = '0;
      new_gran[e] = '0;
      for (int k = 0; k < WORD_G; k++) begin
        if (cand_valid[k] && (cand_index[k] == 2'(e))) begin
          new_slot[e] = cand_slot[k];
          new_data[e] = cand_data[k];
          new_gran[e] = cand_gran[k];
        end
      end
    end
  end

  // Work stage: hand out up to two slots a cycle
  logic [1:0]    ev_count;
  logic [9:0]    ev_slot [EVENTS];
  logic [127:0]  ev_data [EVENTS];
  logic [1:0]    ev_gran [EVENTS];
  logic          work_last;
  logic          emit_first;
  logic          emit_second;
  logic [1:0]    emitted;
  logic [1:0]    count_after;

  assign emit_first = ev_count != 2'd0;
  assign emit_second = (ev_count >= 2'd2) && (ev_slot[1][1:0] != ev_slot[0][1:0]);
  assign emitted = ing_ready ? ({1'b0, emit_first} + {1'b0, emit_second}) : 2'd0;
  assign count_after = ev_count - emitted;
  assign work_load = src_valid && (count_after == 2'd0);

  assign ing_valid = {emit_second, emit_first};
  assign ing_slot[0] = ev_slot[0];
  assign ing_slot[1] = ev_slot[1];
  assign ing_data[0] = ev_data[0];
  assign ing_data[1] = ev_data[1];
  assign ing_gran[0] = ev_gran[0];
  assign ing_gran[1] = ev_gran[1];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ev_count <= 2'd0;
      work_last <= 1'b0;
      ingress_done <= 1'b0;
    end else begin
      ingress_done <= work_last && (count_after == 2'd0);
      if (work_load) begin
        ev_count <= new_count;
        work_last <= gen_remain <= 12'(WORD_G);
      end else begin
        ev_count <= count_after;
        if (count_after == 2'd0) begin
          work_last <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < EVENTS; e++) begin
      if (work_load) begin
        ev_slot[e] <= new_slot[e];
        ev_data[e] <= new_data[e];
        ev_gran[e] <= new_gran[e];
      end else if (e + int'(emitted) < EVENTS) begin
        ev_slot[e] <= ev_slot[e + int'(emitted)];
        ev_data[e] <= ev_data[e + int'(emitted)];
        ev_gran[e] <= ev_gran[e + int'(emitted)];
      end
    end
  end

endmodule
