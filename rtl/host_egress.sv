// Reads the final half back to the host by source rank s = 0 to P - 1, that
// is block index (R - s) mod P, each block in ascending granule order. A
// command generator walks the granule addresses and issues one row read per
// command, taking up to a word of granules that share the row; with one
// granule per block the blocks descend through memory, so a command then
// takes a descending run. The granules gathered three cycles later are packed
// into host_out words, one every other cycle at most, so that host_out_ready
// only steers the valid flop.
module host_egress
  import a2a_pkg::LANES;
  import a2a_pkg::GRANULE_WIDTH;
  import a2a_pkg::WORD_GRANULES;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          flush,

  input  logic          egress_start,
  input  logic          read_half,
  input  logic [10:0]   gran_per_block,
  input  logic [11:0]   total,
  input  logic [11:0]   rank_gran,
  input  logic [9:0]    words,

  output logic          rd_en,
  output logic          rd_half,
  output logic [7:0]    rd_row,
  input  logic [511:0]  rd_data,

  output logic          host_out_valid,
  input  logic          host_out_ready,
  output logic [255:0]  host_out_data,
  output logic          host_out_last,
  output logic          egress_done
);

  localparam int L = LANES;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int GW = GRANULE_WIDTH;
  localparam int GW_SHIFT = $clog2(GRANULE_WIDTH);
  localparam int WORD_G = WORD_GRANULES;
  localparam int TAKE_BITS = $clog2(WORD_G + 1);
  localparam int CAP = WORD_G + WORD_G + WORD_G + WORD_G;
  localparam logic [4:0] ROOM = 5'(CAP);

  // Command generator
  logic          gen_active_q;
  logic [11:0]   gran_left_q;
  logic [11:0]   addr_q;
  logic [10:0]   block_left_q;
  logic [11:0]   next_start_q;
  logic [4:0]    room_q;

  logic          single_q;
  logic [LANE_BITS-1:0] lane;
  logic [3:0]    limit_row;
  logic [3:0]    limit_block;
  logic [3:0]    limit_total;
  logic [3:0]    take;
  logic          issue;
  logic          block_end;
  logic [11:0]   addr_down;
  logic [12:0]   start_back;
  logic [12:0]   first_back;

  // Command pipeline to the capture register
  logic [2:0]    cmd_en_q;
  logic [LANE_BITS-1:0] cmd_lane_q [3];
  logic [TAKE_BITS-1:0] cmd_take_q [3];
  logic [2:0]    cmd_down_q;

  // Granule stage and output
  logic [GW-1:0] stage_q [CAP];
  logic [4:0]    stage_count_q;
  logic [11:0]   fill_left_q;
  logic [9:0]    words_left_q;
  logic [GW-1:0] gathered [WORD_G];
  logic [3:0]    in_count;
  logic          emit;
  logic [4:0]    taken;
  logic [4:0]    base;
  logic [GW-1:0] stage_next [CAP];

  assign lane = addr_q[LANE_BITS-1:0];

  // Granules in this command
  always_comb begin
    if (single_q) begin
      limit_row = 4'(lane) + 4'd1;
    end else begin
      limit_row = 4'(L) - 4'(lane);
    end
    limit_block = (block_left_q < 11'(WORD_G)) ? 4'(block_left_q) : 4'(WORD_G);
    if (single_q) begin
      limit_block = 4'(WORD_G);
    end
    limit_total = (gran_left_q < 12'(WORD_G)) ? 4'(gran_left_q) : 4'(WORD_G);
    take = limit_row;
    if (limit_block < take) begin
      take = limit_block;
    end
    if (limit_total < take) begin
      take = limit_total;
    end
  end

  assign issue = gen_active_q && (room_q >= 5'(take));
  assign block_end = (11'(take) == block_left_q);
  assign addr_down = (addr_q < 12'(take)) ? total - 12'd1 : addr_q - 12'(take);
  assign start_back = {1'b0, next_start_q} - {2'b0, gran_per_block};
  assign first_back = {1'b0, rank_gran} - {2'b0, gran_per_block};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      gen_active_q <= 1'b0;
      room_q <= ROOM;
    end else begin
      room_q <= room_q - (issue ? 5'(take) : 5'd0) + taken;
      if (egress_start) begin
        gen_active_q <= 1'b1;
        room_q <= ROOM;
      end else if (issue) begin
        gen_active_q <= (gran_left_q != 12'(take));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (egress_start) begin
      single_q <= (gran_per_block == 11'd1);
      gran_left_q <= total;
      addr_q <= rank_gran;
      block_left_q <= gran_per_block;
      next_start_q <= first_back[12] ? first_back[11:0] + total : first_back[11:0];
    end else if (issue) begin
      gran_left_q <= gran_left_q - 12'(take);
      if (single_q) begin
        addr_q <= addr_down;
      end else if (block_end) begin
        addr_q <= next_start_q;
        block_left_q <= gran_per_block;
        next_start_q <= start_back[12] ? start_back[11:0] + total : start_back[11:0];
      end else begin
        addr_q <= addr_q + 12'(take);
        block_left_q <= block_left_q - 11'(take);
      end
    end
  end

  // Row read
  assign rd_en = issue;
  assign rd_half = read_half;
  assign rd_row = 8'(addr_q >> LANE_BITS);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      cmd_en_q <= 3'd0;
    end else begin
      cmd_en_q <= {cmd_en_q[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    cmd_lane_q[0] <= lane;
    cmd_take_q[0] <= TAKE_BITS'(take);
    cmd_down_q[0] <= single_q;
    for (int s = 1; s < 3; s++) begin
      cmd_lane_q[s] <= cmd_lane_q[s-1];
      cmd_take_q[s] <= cmd_take_q[s-1];
      cmd_down_q[s] <= cmd_down_q[s-1];
    end
  end

  // Gather from the captured row
  always_comb begin
    for (int m = 0; m < WORD_G; m++) begin
      gathered[m] = '0;
      for (int l = 0; l < L; l++) begin
        if ((4'(m) < 4'(cmd_take_q[2])) && (cmd_down_q[2] ? (4'(cmd_lane_q[2]) == 4'(l + m)) : (4'(l) == 4'(cmd_lane_q[2]) + 4'(m)))) begin
          gathered[m] = rd_data[(l << GW_SHIFT) +: GW];
        end
      end
    end
  end

  assign in_count = cmd_en_q[2] ? 4'(cmd_take_q[2]) : 4'd0;

  // Stage: a word leaves only into an empty output register
  assign emit = !host_out_valid && ((stage_count_q >= 5'(WORD_G)) || ((fill_left_q == 12'd0) && (stage_count_q != 5'd0)));
  assign taken = !emit ? 5'd0 : (stage_count_q >= 5'(WORD_G)) ? 5'(WORD_G) : stage_count_q;
  assign base = stage_count_q - taken;

  for (genvar j = 0; j < CAP; j++) begin : g_stage
    always_comb begin
      stage_next[j] = '0;
      if (5'(j) < base) begin
        if (!emit) begin
          stage_next[j] = stage_q[j];
        end else if (j + WORD_G < CAP) begin
          stage_next[j] = stage_q[(j + WORD_G) % CAP];
        end
      end else begin
        for (int b = 0; b <= j; b++) begin
          if ((base == 5'(b)) && (j - b < WORD_G)) begin
            stage_next[j] = gathered[(j - b) % WORD_G];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      stage_q[j] <= stage_next[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage_count_q <= 5'd0;
      fill_left_q <= 12'd0;
      words_left_q <= 10'd0;
      host_out_valid <= 1'b0;
      host_out_last <= 1'b0;
      egress_done <= 1'b0;
    end else begin
      egress_done <= host_out_valid && host_out_ready && host_out_last;
      if (egress_start) begin
        stage_count_q <= 5'd0;
        fill_left_q <= total;
        words_left_q <= words;
      end else begin
        stage_count_q <= base + 5'(in_count);
        fill_left_q <= fill_left_q - 12'(in_count);
        if (emit) begin
          words_left_q <= words_left_q - 10'd1;
        end
      end
      if (emit) begin
        host_out_valid <= 1'b1;
        host_out_last <= (words_left_q == 10'd1);
      end else if (host_out_ready) begin
        host_out_valid <= 1'b0;
      end
    end
  end

  // Output word, zero past the stage count
  always_ff @(posedge clk) begin
    if (emit) begin
      for (int m = 0; m < WORD_G; m++) begin
        host_out_data[(m << GW_SHIFT) +: GW] <= (5'(m) < stage_count_q) ? stage_q[m] : '0;
      end
    end
  end

endmodule
