// Row reads of the source half during the rounds. When a fate run is at least
// a row long, two pointers walk the half: one over the rows that hold a sent
// granule, in index order, and one over the rows that are wholly kept, and
// reads alternate between them so that the send stream and the copies finish
// together. Shorter runs leave every row mixed, and the rows are then read in
// order. The first row of the next round is prepared ahead of time and issued
// in the cycle of advance, and every read carries its valid and fate masks to
// meet the data three cycles later.
module read_sched
  import a2a_pkg::round_params_t;
  import a2a_pkg::READ_CREDITS;
  import a2a_pkg::LANES;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      flush,

  input  logic                      advance,
  input  logic                      next_round,
  input  round_params_t             params,
  input  round_params_t             next_params,
  input  logic                      row_credit,

  output logic                      rd_en,
  output logic                      rd_half,
  output logic [7:0]                rd_row,

  output logic                      md_en,
  output logic [LANES-1:0]          md_valid,
  output logic [LANES-1:0]          md_fate,
  output logic [7:0]                md_row
);

  localparam int L = LANES;
  localparam int LANE_BITS = $clog2(LANES);
  localparam logic [12:0] ROW_GRAN = 13'(LANES);
  localparam logic [1:0] CREDITS = 2'(READ_CREDITS);
  localparam int SUM_BITS = LANE_BITS + 1;

  typedef struct packed {
    logic        active;
    logic [9:0]  row;
    logic [9:0]  first;
    logic [9:0]  last;
    logic [LANE_BITS-1:0] low;
    logic [LANE_BITS:0]   high;
    logic [12:0] next;
  } send_ptr_t;

  // Lane 0 of a run shorter than a row: its place in the run and the run's fate
  typedef struct packed {
    logic [LANE_BITS-1:0] pos;
    logic                 fate;
  } short_ptr_t;

  typedef struct packed {
    logic        active;
    logic [9:0]  row;
    logic [9:0]  last;
    logic [12:0] next;
  } keep_ptr_t;

  typedef struct packed {
    logic        linear;
    logic [9:0]  last_row;
    logic [LANE_BITS:0] tail;
  } shape_t;

  // Lane fates of a row when runs are shorter than a row. Lane l flips the
  // fate of lane 0 when floor((pos + l) / run_len) is odd, and pos + l is at
  // most 13 here.
  function automatic logic [L-1:0] short_fates(
    input logic [2:0] pos,
    input logic       fate,
    input logic [2:0] run_len
  );
    logic [L-1:0] result;
    logic [3:0]   offset;
    logic         odd;
    for (int l = 0; l < L; l++) begin
      offset = 4'(pos) + 4'(l);
      case (run_len)
        3'd1: odd = offset[0];
        3'd2: odd = offset[1];
        3'd3: odd = ((offset >= 4'd3) && (offset <= 4'd5)) || ((offset >= 4'd9) && (offset <= 4'd11));
        3'd4: odd = offset[2];
        3'd5: odd = (offset >= 4'd5) && (offset <= 4'd9);
        3'd6: odd = (offset >= 4'd6) && (offset <= 4'd11);
        default: odd = (offset >= 4'd7);
      endcase
      result[l] = fate ^ odd;
    end
    return result;
  endfunction

  // Lane 0 run position one row further on, runs shorter than a row.
  // Such a run is under L granules, so pos stays below L and the remainder
  // of a row below L / 2.
  function automatic short_ptr_t short_step(
    input short_ptr_t  ptr,
    input logic [11:0] run_len
  );
    short_ptr_t          result;
    logic [SUM_BITS-1:0] remainder;
    logic                odd_runs;
    logic [SUM_BITS-1:0] moved;
    remainder = '0;
    odd_runs = 1'b0;
    for (int r = 1; r < L; r++) begin
      if (run_len[2:0] == 3'(r)) begin
        remainder = SUM_BITS'(L % r);
        odd_runs = 1'((L / r) % 2);
      end
    end
    moved = {1'b0, ptr.pos} + remainder;
    result.fate = ptr.fate ^ odd_runs;
    result.pos = LANE_BITS'(moved);
    if (12'(moved) >= run_len) begin
      result.fate = !result.fate;
      result.pos = LANE_BITS'(moved - SUM_BITS'(run_len));
    end
    return result;
  endfunction

  // Lane fates of a row of a sent run at least a row long
  function automatic logic [L-1:0] run_fates(
    input logic [9:0]           row,
    input logic [9:0]           first,
    input logic [9:0]           last,
    input logic [LANE_BITS-1:0] low,
    input logic [LANE_BITS:0]   high
  );
    logic [L-1:0] result;
    for (int l = 0; l < L; l++) begin
      result[l] = ((row != first) || (l >= int'(low))) && ((row != last) || (l < int'(high)));
    end
    return result;
  endfunction

  function automatic logic [L-1:0] row_valid(
    input logic [9:0]         row,
    input logic [9:0]         last_row,
    input logic [LANE_BITS:0] tail
  );
    logic [L-1:0] result;
    for (int l = 0; l < L; l++) begin
      result[l] = (row != last_row) || (l < int'(tail));
    end
    return result;
  endfunction

  // Sent run starting at granule x
  function automatic send_ptr_t send_load(
    input send_ptr_t   ptr,
    input logic [12:0] x,
    input logic [11:0] run_len,
    input logic [11:0] total
  );
    send_ptr_t   result;
    logic [12:0] run_end;
    result = ptr;
    run_end = x + 13'(run_len) - 13'd1;
    result.active = (x < 13'(total));
    result.row = 10'(x >> LANE_BITS);
    result.first = 10'(x >> LANE_BITS);
    result.last = 10'(run_end >> LANE_BITS);
    result.low = x[LANE_BITS-1:0];
    result.high = {1'b0, run_end[LANE_BITS-1:0]} + 1'b1;
    result.next = x + {run_len, 1'b0};
    return result;
  endfunction

  // Send pointer after one read
  function automatic send_ptr_t send_step(
    input send_ptr_t   ptr,
    input logic [11:0] run_len,
    input logic [11:0] total,
    input logic        linear,
    input logic [9:0]  last_row
  );
    send_ptr_t   result;
    result = ptr;
    if (linear) begin
      result.active = (ptr.row != last_row);
      result.row = ptr.row + 10'd1;
    end else if ((ptr.row == ptr.last) || (ptr.row == last_row)) begin
      result = send_load(ptr, ptr.next, run_len, total);
    end else begin
      result.row = ptr.row + 10'd1;
    end
    return result;
  endfunction

  // Kept run starting at granule x, whole rows only
  function automatic keep_ptr_t keep_load(
    input logic [12:0] x,
    input logic [11:0] run_len,
    input logic [11:0] total,
    input logic [9:0]  last_row
  );
    keep_ptr_t   result;
    logic [12:0] run_end;
    run_end = x + 13'(run_len);
    result.active = (x < 13'(total));
    result.row = 10'((x + ROW_GRAN - 13'd1) >> LANE_BITS);
    result.last = (run_end >= 13'(total)) ? last_row : 10'(run_end >> LANE_BITS) - 10'd1;
    result.next = x + {run_len, 1'b0};
    return result;
  endfunction

  // Round shape and pointers before the first read
  shape_t        first_shape_q;
  send_ptr_t     first_send_q;
  keep_ptr_t     first_keep_q;
  logic [11:0]   first_run_q;
  logic [11:0]   first_total_q;

  // Ready for advance: first read and the pointers after it
  logic [7:0]    start_row_q;
  logic [L-1:0]  start_valid_q;
  logic [L-1:0]  start_fate_q;
  send_ptr_t     start_send_q;
  logic [LANE_BITS-2:0] start_short_pos_q;
  logic          start_short_fate_q;

  // Running round
  shape_t        shape_q;
  send_ptr_t     send_q;
  short_ptr_t    short_q;
  keep_ptr_t     keep_q;
  logic          prefer_keep_q;
  logic [1:0]    credit_q;

  logic          begin_round;
  logic          send_has;
  logic          keep_has;
  logic          take_keep;
  logic          issue;
  logic [9:0]    issue_row;
  logic [L-1:0]  issue_valid;
  logic [L-1:0]  issue_fate;
  send_ptr_t     send_after;
  short_ptr_t    short_after;
  short_ptr_t    start_short;
  keep_ptr_t     keep_after;
  shape_t        next_shape;
  send_ptr_t     next_send;
  logic [12:0]   last_granule;
  logic [L-1:0]  first_run_fate;
  logic [L-1:0]  send_run_fate;
  logic          unused_fields;

  logic [2:0]    stage_en_q;
  logic [L-1:0]  stage_valid_q [3];
  logic [L-1:0]  stage_fate_q [3];
  logic [7:0]    stage_row_q [3];

  assign unused_fields = ^{params, next_params};

  // Next round, first stage: shape and the first runs
  assign last_granule = 13'(next_params.total) - 13'd1;

  always_comb begin
    next_shape.linear = (next_params.run_len < 12'(L));
    next_shape.last_row = 10'(last_granule >> LANE_BITS);
    next_shape.tail = {1'b0, last_granule[LANE_BITS-1:0]} + 1'b1;
    next_send = '0;
    if (next_shape.linear) begin
      next_send.active = 1'b1;
    end else begin
      next_send = send_load(next_send, 13'(next_params.run_len), next_params.run_len, next_params.total);
    end
  end

  always_ff @(posedge clk) begin
    first_shape_q <= next_shape;
    first_send_q <= next_send;
    first_keep_q <= keep_load(13'd0, next_params.run_len, next_params.total, next_shape.last_row);
    first_keep_q.active <= !next_shape.linear;
    first_run_q <= next_params.run_len;
    first_total_q <= next_params.total;
  end

  // Next round, second stage: the first read and the send pointer after it
  assign first_run_fate = run_fates(first_send_q.row, first_send_q.first, first_send_q.last, first_send_q.low, first_send_q.high);
  assign start_short = first_shape_q.linear ? short_step('0, first_run_q) : '0;

  // A row from position 0 leaves lane 0 at L mod run_len, which is below L / 2,
  // so the start position register is one bit narrower than the pointer.
  always_ff @(posedge clk) begin
    start_row_q <= 8'(first_send_q.row);
    start_valid_q <= row_valid(first_send_q.row, first_shape_q.last_row, first_shape_q.tail);
    start_fate_q <= first_shape_q.linear ? short_fates(3'd0, 1'b0, first_run_q[2:0]) : first_run_fate;
    start_send_q <= send_step(first_send_q, first_run_q, first_total_q, first_shape_q.linear, first_shape_q.last_row);
    start_short_pos_q <= start_short.pos[LANE_BITS-2:0];
    start_short_fate_q <= start_short.fate;
  end

  // Pointer choice: rows of the two pointers alternate, the send pointer first
  assign begin_round = advance && next_round;
  assign send_has = send_q.active;
  assign keep_has = keep_q.active && (keep_q.row <= keep_q.last);
  assign take_keep = keep_has && (!send_has || prefer_keep_q);
  assign issue = (send_has || keep_has) && ((credit_q != 2'd0) || row_credit);

  assign issue_row = take_keep ? keep_q.row : send_q.row;
  assign issue_valid = row_valid(issue_row, shape_q.last_row, shape_q.tail);
  assign send_run_fate = run_fates(send_q.row, send_q.first, send_q.last, send_q.low, send_q.high);
  assign issue_fate = take_keep ? '0 : (shape_q.linear ? short_fates(3'(short_q.pos), short_q.fate, params.run_len[2:0]) : send_run_fate);

  assign send_after = send_step(send_q, params.run_len, params.total, shape_q.linear, shape_q.last_row);
  assign short_after = shape_q.linear ? short_step(short_q, params.run_len) : short_q;

  always_comb begin
    keep_after = keep_q;
    if (issue && take_keep && (keep_q.row != keep_q.last)) begin
      keep_after.row = keep_q.row + 10'd1;
    end else if (keep_q.active && (!keep_has || (issue && take_keep))) begin
      keep_after = keep_load(keep_q.next, params.run_len, params.total, shape_q.last_row);
    end
  end

  // Read request
  assign rd_en = begin_round || issue;
  assign rd_half = begin_round ? next_params.src_half : params.src_half;
  assign rd_row = begin_round ? start_row_q : 8'(issue_row);

  // Pointer state
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      send_q.active <= 1'b0;
      keep_q.active <= 1'b0;
      prefer_keep_q <= 1'b0;
      credit_q <= CREDITS;
    end else begin
      credit_q <= credit_q - 2'(rd_en) + 2'(row_credit);
      if (begin_round) begin
        send_q.active <= start_send_q.active;
        keep_q.active <= first_keep_q.active;
        prefer_keep_q <= 1'b0;
      end else begin
        keep_q.active <= keep_after.active;
        if (issue && !take_keep) begin
          send_q.active <= send_after.active;
          prefer_keep_q <= 1'b1;
        end else if (issue) begin
          prefer_keep_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_round) begin
      shape_q <= first_shape_q;
      {send_q.row, send_q.first, send_q.last, send_q.low, send_q.high, send_q.next} <=
        {start_send_q.row, start_send_q.first, start_send_q.last, start_send_q.low, start_send_q.high, start_send_q.next};
      short_q <= {1'b0, start_short_pos_q, start_short_fate_q};
      {keep_q.row, keep_q.last, keep_q.next} <= {first_keep_q.row, first_keep_q.last, first_keep_q.next};
    end else begin
      if (issue && !take_keep) begin
        {send_q.row, send_q.first, send_q.last, send_q.low, send_q.high, send_q.next} <=
          {send_after.row, send_after.first, send_after.last, send_after.low, send_after.high, send_after.next};
        short_q <= short_after;
      end
      {keep_q.row, keep_q.last, keep_q.next} <= {keep_after.row, keep_after.last, keep_after.next};
    end
  end

  // Metadata, three stages to meet the capture register
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage_en_q <= 3'd0;
    end else begin
      stage_en_q <= {stage_en_q[1:0], rd_en};
    end
  end

  always_ff @(posedge clk) begin
    stage_valid_q[0] <= begin_round ? start_valid_q : issue_valid;
    stage_fate_q[0] <= begin_round ? start_fate_q : issue_fate;
    stage_row_q[0] <= rd_row;
    for (int s = 1; s < 3; s++) begin
      stage_valid_q[s] <= stage_valid_q[s-1];
      stage_fate_q[s] <= stage_fate_q[s-1];
      stage_row_q[s] <= stage_row_q[s-1];
    end
  end

  assign md_en = stage_en_q[2];
  assign md_valid = stage_valid_q[2];
  assign md_fate = stage_fate_q[2];
  assign md_row = stage_row_q[2];

endmodule
