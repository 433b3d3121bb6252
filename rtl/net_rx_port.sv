// Network ingress port.
// The round engine publishes a receive window (valid, round, collective ID)
// and flips a toggle once it is stable, and we load it after synchronizing
// the toggle. net_rx_expect is high from the window load until the last
// beat of the expected message, and ready follows it with a FIFO margin,
// except that a message already begun is always taken up to its last beat.
// After a reset, data beats are dropped until the first header, because the
// NIC may still hold the rest of a message that the reset cut off.
module net_rx_port (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         net_rx_valid,
  output logic         net_rx_ready,
  input  logic [255:0] net_rx_data,
  input  logic         net_rx_header,
  input  logic         net_rx_last,
  output logic         net_rx_expect,
  output logic [3:0]   net_rx_round,
  output logic [15:0]  net_rx_coll_id,

  input  logic         rx_win_valid,
  input  logic [3:0]   rx_win_round,
  input  logic [15:0]  rx_win_coll,
  input  logic         rx_win_toggle,

  output logic         rxf_wr_en,
  output logic [257:0] rxf_wr_data,
  input  logic [4:0]   rxf_count
);

  localparam logic [5:0] FIFO_DEPTH = 6'd16;

  logic         accept;
  logic         keep;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_header;
  logic         beat_last;

  logic         window_toggle;
  logic         window_seen;
  logic         window_load;
  logic         window_valid;
  logic         consumed;
  logic         consumed_next;
  logic         in_message;
  logic         in_message_next;
  logic         owned;
  logic         owned_next;
  logic         window_begin;
  logic         discarding;
  logic         expect_next;
  logic [5:0]   fifo_used;
  logic         fifo_room;

  assign accept = net_rx_valid & net_rx_ready;
  assign keep = accept & (net_rx_header | ~discarding);

  // Port input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= keep;
    end
  end

  // Remnant discard, from reset to the first header taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarding <= 1'b1;
    end else if (accept & net_rx_header) begin
      discarding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= net_rx_data;
      beat_header <= net_rx_header;
      beat_last <= net_rx_last;
    end
  end

  assign rxf_wr_en = beat_valid;
  assign rxf_wr_data = {beat_last, beat_header, beat_data};

  // Window crossing from the core
  sync_bit u_window_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_win_toggle),
    .q     (window_toggle)
  );

  assign window_load = window_toggle ^ window_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_seen <= 1'b0;
      window_valid <= 1'b0;
      net_rx_round <= '0;
      net_rx_coll_id <= '0;
    end else begin
      window_seen <= window_toggle;
      if (window_load) begin
        window_valid <= rx_win_valid;
        net_rx_round <= rx_win_round;
        net_rx_coll_id <= rx_win_coll;
      end
    end
  end

  // Message tracking
  // Only a message that began under the window marks it used, so the tail
  // of a drained message never closes a later window.
  assign window_begin = keep & ~in_message & net_rx_expect;
  assign owned_next = ~window_load & (accept ? ~net_rx_last & (owned | window_begin) : owned);
  assign consumed_next = ~window_load & (consumed | (accept & net_rx_last & (owned | window_begin)));
  assign in_message_next = keep ? ~net_rx_last : in_message;

  // The expect output drops for the cycle in which round and ID change.
  assign expect_next = window_load ? 1'b0 : window_valid & ~consumed_next;

  // Ready is registered, so it must leave room for the beat in the input
  // register and the one accepted now.
  assign fifo_used = {1'b0, rxf_count} + {5'd0, beat_valid} + {5'd0, accept};
  assign fifo_room = fifo_used < FIFO_DEPTH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consumed <= 1'b0;
      in_message <= 1'b0;
      owned <= 1'b0;
      net_rx_expect <= 1'b0;
      net_rx_ready <= 1'b0;
    end else begin
      consumed <= consumed_next;
      in_message <= in_message_next;
      owned <= owned_next;
      net_rx_expect <= expect_next;
      net_rx_ready <= (expect_next | in_message_next) & fifo_room;
    end
  end

endmodule
