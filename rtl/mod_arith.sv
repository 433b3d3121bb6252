// At setup this unit checks the descriptor and forms the granule counts, the
// ingress start granule and the round count, and on each request it forms the
// parameters of one round. Every product has the block size n as one factor
// and is built by shift and add, one partial product a cycle. The modulo-P
// rank sums use a carry-select pair of prefix adders, so no cycle holds more
// than one adder pair and a select.
module mod_arith
  import a2a_pkg::round_params_t;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          setup_start,
  input  logic [10:0]   peers,
  input  logic [9:0]    rank,
  input  logic [13:0]   block_bytes,
  input  logic [15:0]   coll_id,

  output logic          setup_done,
  output logic          desc_ok,
  output logic [10:0]   gran_per_block,
  output logic [11:0]   total,
  output logic [11:0]   rank_gran,
  output logic [11:0]   start_gran,
  output logic [3:0]    rounds,
  output logic [9:0]    words,

  input  logic          round_req,
  input  logic [3:0]    round_index,
  output logic          round_ack,
  output round_params_t round_out
);

  localparam int GRANULE_SHIFT = 4;
  localparam int WORD_SHIFT = 1;
  localparam logic [11:0] WORD_ROUND = 12'd1;
  localparam logic [22:0] MAX_TOTAL = 23'd1024;

  // The adders follow the lecture notes "Sumadores (continuación)", section
  // "Lookahead tree adder" for the (G, P) prefix tree and section
  // "Carry-select adder" for forming both results and selecting one.
  function automatic logic [12:0] tree_add(
    input logic [11:0] a,
    input logic [11:0] b,
    input logic        carry_in
  );
    logic [11:0] gen;
    logic [11:0] prop;
    logic [11:0] half_sum;
    logic [12:0] carry;
    gen = a & b;
    prop = a ^ b;
    half_sum = prop;
    gen[0] = gen[0] | (prop[0] & carry_in);
    for (int level = 0; level < 4; level++) begin
      for (int i = 11; i >= (1 << level); i--) begin
        gen[i] = gen[i] | (prop[i] & gen[i - (1 << level)]);
        prop[i] = prop[i] & prop[i - (1 << level)];
      end
    end
    carry = {gen, carry_in};
    return {carry[12], half_sum ^ carry[11:0]};
  endfunction

  // x + y - m as one carry-save row in front of the tree
  function automatic logic [11:0] tree_add3(
    input logic [11:0] x,
    input logic [11:0] y,
    input logic [11:0] z,
    input logic        carry_in
  );
    logic [11:0] save_sum;
    logic [11:0] save_carry;
    save_sum = x ^ y ^ z;
    save_carry = ((x & y) | (x & z) | (y & z)) << 1;
    return 12'(tree_add(save_sum, save_carry, carry_in));
  endfunction

  // (x + y) mod m for x, y < m <= 2048
  function automatic logic [11:0] mod_add(
    input logic [11:0] x,
    input logic [11:0] y,
    input logic [11:0] m
  );
    logic [11:0] plain;
    logic [11:0] reduced;
    plain = 12'(tree_add(x, y, 1'b0));
    reduced = tree_add3(x, y, ~m, 1'b1);
    return reduced[11] ? plain : reduced;
  endfunction

  // (x - y) mod m for x, y < m <= 2048
  function automatic logic [11:0] mod_sub(
    input logic [11:0] x,
    input logic [11:0] y,
    input logic [11:0] m
  );
    logic [11:0] plain;
    logic [11:0] wrapped;
    plain = 12'(tree_add(x, ~y, 1'b1));
    wrapped = tree_add3(x, ~y, m, 1'b1);
    return plain[11] ? wrapped : plain;
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    SETUP_MUL,
    SETUP_END,
    ROUND_MUL,
    ROUND_END
  } state_t;

  state_t        state_q;
  logic [3:0]    step_q;
  logic [10:0]   multiplier_q;
  logic [11:0]   operand_a_q;
  logic [11:0]   operand_b_q;
  logic [11:0]   high_a_q;
  logic [11:0]   high_b_q;
  logic [10:0]   low_a_q;
  logic [10:0]   low_b_q;
  logic [3:0]    round_q;

  logic [10:0]   block_gran;
  logic [12:0]   partial_a;
  logic [12:0]   partial_b;
  logic [22:0]   product_a;
  logic [22:0]   product_b;
  logic [11:0]   round_peers;
  logic [11:0]   peers_minus_one;
  logic [3:0]    round_count;
  logic          peers_ok;
  logic          rank_ok;
  logic          bytes_ok;
  logic [12:0]   rank_diff;
  logic [12:0]   words_sum;
  logic [12:0]   beats_sum;
  logic [11:0]   step_size;
  logic [11:0]   send_gran;
  logic [12:0]   peers_sum;
  logic [12:0]   keep_sum;
  logic          unused_bits;
  logic [11:0]   dest_sum;
  logic [11:0]   src_sum;

  assign block_gran = 11'(block_bytes >> GRANULE_SHIFT);

  // Shift-and-add step
  assign partial_a = tree_add(high_a_q, multiplier_q[0] ? operand_a_q : 12'd0, 1'b0);
  assign partial_b = tree_add(high_b_q, multiplier_q[0] ? operand_b_q : 12'd0, 1'b0);
  assign product_a = {high_a_q, low_a_q};
  assign product_b = {high_b_q, low_b_q};

  // Blocks sent in round k: P with bit k taken out
  always_comb begin
    round_peers = 12'd0;
    for (int i = 0; i < 11; i++) begin
      if (i < int'(round_index)) begin
        round_peers[i] = peers[round_index] & peers[i];
      end else if (i + 1 < 11) begin
        round_peers[i] = peers[i + 1];
      end
    end
  end

  // Descriptor checks
  assign peers_sum = tree_add({1'b0, peers}, 12'hfff, 1'b0);
  assign peers_minus_one = peers_sum[11:0];
  assign peers_ok = (peers >= 11'd2) && (peers <= 11'd1024);
  assign rank_diff = tree_add({2'b0, rank}, ~{1'b0, peers}, 1'b1);
  assign rank_ok = !rank_diff[12];
  assign bytes_ok = (block_bytes != 14'd0) && (block_bytes[GRANULE_SHIFT-1:0] == '0);

  always_comb begin
    round_count = 4'd0;
    for (int i = 0; i < 11; i++) begin
      if (peers_minus_one[i]) begin
        round_count = 4'(i + 1);
      end
    end
  end

  // Results of the last step
  assign words_sum = tree_add(product_a[11:0], WORD_ROUND, 1'b0);
  assign send_gran = product_a[11:0];
  assign beats_sum = tree_add(send_gran, WORD_ROUND, 1'b0);
  assign keep_sum = tree_add(total, ~send_gran, 1'b1);
  assign step_size = 12'd1 << round_q;
  assign dest_sum = mod_add({2'b0, rank}, step_size, {1'b0, peers});
  assign src_sum = mod_sub({2'b0, rank}, step_size, {1'b0, peers});

  assign unused_bits = ^{product_b[22:12], rank_diff[11:0], words_sum, beats_sum, peers_sum[12], keep_sum[12], dest_sum[11:10], src_sum[11:10]};

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      step_q <= 4'd0;
      setup_done <= 1'b0;
      round_ack <= 1'b0;
    end else begin
      setup_done <= 1'b0;
      round_ack <= 1'b0;
      if (setup_start) begin
        state_q <= SETUP_MUL;
        step_q <= 4'd0;
      end else begin
        case (state_q)
          SETUP_MUL: begin
            step_q <= step_q + 4'd1;
            if (step_q == 4'd10) begin
              state_q <= SETUP_END;
            end
          end
          SETUP_END: begin
            state_q <= IDLE;
            setup_done <= 1'b1;
          end
          ROUND_MUL: begin
            step_q <= step_q + 4'd1;
            if (step_q == 4'd10) begin
              state_q <= ROUND_END;
            end
          end
          ROUND_END: begin
            state_q <= IDLE;
            round_ack <= 1'b1;
          end
          default: begin
            if (round_req) begin
              state_q <= ROUND_MUL;
              step_q <= 4'd0;
            end
          end
        endcase
      end
    end
  end

  // Multiplier registers
  always_ff @(posedge clk) begin
    if (setup_start) begin
      multiplier_q <= block_gran;
      operand_a_q <= {1'b0, peers};
      operand_b_q <= {2'b0, rank};
      high_a_q <= 12'd0;
      high_b_q <= 12'd0;
    end else if ((state_q == IDLE) && round_req) begin
      multiplier_q <= gran_per_block;
      operand_a_q <= round_peers;
      high_a_q <= 12'd0;
      round_q <= round_index;
    end else if ((state_q == SETUP_MUL) || (state_q == ROUND_MUL)) begin
      multiplier_q <= multiplier_q >> 1;
      high_a_q <= partial_a[12:1];
      low_a_q <= {partial_a[0], low_a_q[10:1]};
      high_b_q <= partial_b[12:1];
      low_b_q <= {partial_b[0], low_b_q[10:1]};
    end
  end

  // Setup results
  always_ff @(posedge clk) begin
    if (state_q == SETUP_END) begin
      desc_ok <= peers_ok && rank_ok && bytes_ok && (product_a <= MAX_TOTAL);
      gran_per_block <= block_gran;
      total <= product_a[11:0];
      rank_gran <= product_b[11:0];
      start_gran <= mod_sub(12'd0, product_b[11:0], product_a[11:0]);
      rounds <= round_count;
      words <= words_sum[WORD_SHIFT +: 10];
    end
  end

  // Round results
  always_ff @(posedge clk) begin
    if (state_q == ROUND_END) begin
      round_out.round <= round_q;
      round_out.run_len <= 12'({1'b0, gran_per_block} << round_q);
      round_out.total <= total;
      round_out.send_gran <= send_gran;
      round_out.keep_gran <= keep_sum[11:0];
      round_out.beats <= beats_sum[WORD_SHIFT +: 9];
      round_out.src_half <= round_q[0];
      round_out.dest_rank <= dest_sum[9:0];
      round_out.src_rank <= src_sum[9:0];
      round_out.coll_id <= coll_id;
    end
  end

endmodule
