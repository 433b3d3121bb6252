// Splits each row read in the rounds by granule fate. Sent granules are
// compacted in lane order onto the send stream with a prefix count and one
// mux per output lane, and kept granules go whole to the copy stream. Rows
// that arrive while an output is still occupied wait in a small buffer, whose
// free rows are the read scheduler's credits.
module read_xbar
  import a2a_pkg::READ_CREDITS;
  import a2a_pkg::LANES;
  import a2a_pkg::GRANULE_WIDTH;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      flush,

  input  logic [511:0]              rd_data,
  input  logic                      md_en,
  input  logic [LANES-1:0]          md_valid,
  input  logic [LANES-1:0]          md_fate,
  input  logic [7:0]                md_row,
  output logic                      row_credit,

  output logic                      sd_valid,
  output logic [3:0]                sd_count,
  output logic [511:0]              sd_data,
  input  logic                      sd_ready,

  output logic                      cp_valid,
  output logic [7:0]                cp_row,
  output logic [3:0]                cp_en,
  output logic [511:0]              cp_data,
  output logic [3:0][1:0]           cp_gran,
  input  logic                      cp_ready
);

  localparam int L = LANES;
  localparam int GW = GRANULE_WIDTH;
  localparam int GW_SHIFT = $clog2(GRANULE_WIDTH);
  localparam int DEPTH = READ_CREDITS;
  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam int SLICES = 16;
  localparam int SW = 128 / SLICES;

  // Row buffer
  logic [511:0]  buf_data_q [DEPTH];
  logic [L-1:0]  buf_valid_q [DEPTH];
  logic [L-1:0]  buf_fate_q [DEPTH];
  logic [7:0]    buf_row_q [DEPTH];
  logic [L-1:0]  read_valid [4];
  logic [L-1:0]  read_fate [4];
  logic [7:0]    read_row [4];
  logic [1:0]    head_q;
  logic [1:0]    tail_q;
  logic [1:0]    count_q;
  logic [1:0]    head_next;
  logic [1:0]    count_next;

  logic          buffered;
  logic          present;
  logic [511:0]  row_data;
  logic [L-1:0]  row_valid;
  logic [L-1:0]  row_fate;
  logic [7:0]    row_number;

  logic [L-1:0]  send;
  logic [L-1:0]  keep;
  logic [3:0]    rank [L];
  logic [3:0]    send_count;
  logic [COUNT_BITS-1:0] sd_count_q;
  logic [511:0]  packed_data;
  logic [3:0]    copy_en;
  logic [3:0][1:0] copy_gran;
  logic          has_send;
  logic          has_copy;
  logic          send_free;
  logic          copy_free;
  logic          pop;
  logic          push;

  assign buffered = (count_q != 2'd0);
  assign present = buffered || md_en;

  // The buffer has DEPTH rows behind a two-bit pointer. Its control reads go
  // through a copy with a row for every pointer value, in which the values
  // past the last row repeat the last row, so that no multiplexer input is
  // undriven.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      read_valid[e] = buf_valid_q[(e < DEPTH) ? e : DEPTH - 1];
      read_fate[e] = buf_fate_q[(e < DEPTH) ? e : DEPTH - 1];
      read_row[e] = buf_row_q[(e < DEPTH) ? e : DEPTH - 1];
    end
  end

  // Oldest row first
  always_comb begin
    if (buffered) begin
      row_valid = read_valid[head_q];
      row_fate = read_fate[head_q];
      row_number = read_row[head_q];
    end else begin
      row_valid = md_valid;
      row_fate = md_fate;
      row_number = md_row;
    end
  end

  // Row data select, one register copy per slice
  // A binary head and a buffered flag per bank fed 128 multiplexers each,
  // which the placement repair buffered in trees of fanout 32 with slews near
  // 200 ps. Each 8-bit slice now takes one-hot picks of the live row and of
  // every buffer row from flops of its own, so every pick drives one gate
  // per data bit.
  logic [DEPTH:0] pick_next;

  for (genvar e = 0; e < DEPTH; e++) begin : g_pick
    assign pick_next[e] = (count_next != 2'd0) && (head_next == 2'(e));
  end

  assign pick_next[DEPTH] = (count_next == 2'd0);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      logic [DEPTH:0] slice_pick;
      logic [SW-1:0]  slice_data;

      register_copy #(
        .WIDTH (DEPTH + 1),
        .DRIVE (2)
      ) u_select (
        .clk (clk),
        .d   (pick_next),
        .q   (slice_pick)
      );

      always_comb begin
        slice_data = {SW{slice_pick[DEPTH]}} & rd_data[b*128 + s*SW +: SW];
        for (int e = 0; e < DEPTH; e++) begin
          slice_data = slice_data | ({SW{slice_pick[e]}} & buf_data_q[e][b*128 + s*SW +: SW]);
        end
      end

      assign row_data[b*128 + s*SW +: SW] = slice_data;
    end
  end

  assign send = row_valid & row_fate;
  assign sd_count = 4'(sd_count_q);
  assign keep = row_valid & ~row_fate;

  // Prefix count of the send mask
  always_comb begin
    rank[0] = 4'd0;
    for (int l = 1; l < L; l++) begin
      rank[l] = rank[l-1] + 4'(send[l-1]);
    end
    send_count = rank[L-1] + 4'(send[L-1]);
  end

  // Output lane j takes the input lane whose prefix count is j
  always_comb begin
    packed_data = '0;
    for (int j = 0; j < L; j++) begin
      for (int l = j; l < L; l++) begin
        if (send[l] && (rank[l] == 4'(j))) begin
          packed_data[(j << GW_SHIFT) +: GW] = packed_data[(j << GW_SHIFT) +: GW] | row_data[(l << GW_SHIFT) +: GW];
        end
      end
    end
  end

  // Copy slots
  for (genvar b = 0; b < 4; b++) begin : g_slot
    assign copy_en[b] = keep[b];
    assign copy_gran[b] = 2'(keep[b]);
  end

  assign has_send = (send != '0);
  assign has_copy = (copy_en != 4'd0);

  // A row leaves when each output that it uses is free
  assign send_free = !sd_valid || sd_ready;
  assign copy_free = !cp_valid || cp_ready;
  assign pop = present && (!has_send || send_free) && (!has_copy || copy_free);
  assign push = md_en && (buffered || !pop);
  assign row_credit = pop;

  always_comb begin
    head_next = head_q;
    count_next = count_q + 2'(push) - 2'(pop && buffered);
    if (pop && buffered) begin
      head_next = (head_q == 2'(DEPTH - 1)) ? 2'd0 : head_q + 2'd1;
    end
    if (!rst_n || flush) begin
      head_next = 2'd0;
      count_next = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    head_q <= head_next;
    count_q <= count_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tail_q <= 2'd0;
    end else if (push) begin
      tail_q <= (tail_q == 2'(DEPTH - 1)) ? 2'd0 : tail_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && (tail_q == 2'(e))) begin
        buf_data_q[e] <= rd_data;
        buf_valid_q[e] <= md_valid;
        buf_fate_q[e] <= md_fate;
        buf_row_q[e] <= md_row;
      end
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      sd_valid <= 1'b0;
      cp_valid <= 1'b0;
    end else begin
      if (pop && has_send) begin
        sd_valid <= 1'b1;
      end else if (sd_ready) begin
        sd_valid <= 1'b0;
      end
      if (pop && has_copy) begin
        cp_valid <= 1'b1;
      end else if (cp_ready) begin
        cp_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && has_send) begin
      sd_data <= packed_data;
      sd_count_q <= COUNT_BITS'(send_count);
    end
    if (pop && has_copy) begin
      cp_data <= row_data;
      cp_row <= row_number;
      cp_en <= copy_en;
      cp_gran <= copy_gran;
    end
  end

endmodule
