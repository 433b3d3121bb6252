// Asynchronous FIFO with flip-flop storage.
// Each entry is written through its own clock gate on the write clock, and
// the read side sees the head word without a pop (show-ahead). The write
// and read pointers cross as Gray codes through two-flop synchronizers, so
// full and empty are conservative and each count is the local side's view.
module async_fifo #(
  parameter int WIDTH = 258,
  parameter int DEPTH = 16,
  parameter int WR_STEP_MAX = 1,
  parameter int RD_STEP_MAX = 1
) (
  input  logic                   wr_clk,
  input  logic                   wr_rst_n,
  input  logic                   wr_en,
  input  logic [WIDTH-1:0]       wr_data,
  output logic                   wr_full,
  output logic [$clog2(DEPTH):0] wr_count,

  input  logic                   rd_clk,
  input  logic                   rd_rst_n,
  input  logic                   rd_en,
  output logic [WIDTH-1:0]       rd_data,
  output logic                   rd_empty,
  output logic [$clog2(DEPTH):0] rd_count,

  input  logic                   scan_en
);

  localparam int ADDR = $clog2(DEPTH);
  localparam int SW = 32;
  localparam int SLICES = (WIDTH + SW - 1) / SW;

  function automatic logic [ADDR:0] gray_to_binary(input logic [ADDR:0] gray);
    logic [ADDR:0] binary;
    binary[ADDR] = gray[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [ADDR:0] wr_binary;
  logic [ADDR:0] wr_binary_next;
  logic [ADDR:0] wr_gray;
  logic [ADDR:0] rd_gray_synced;
  logic          wr_push;

  logic [ADDR:0] rd_binary;
  logic [ADDR:0] rd_binary_next;
  logic [ADDR:0] rd_gray;
  logic [ADDR:0] wr_gray_synced;
  logic          rd_pop;

  logic [WIDTH-1:0] entry_word [DEPTH];

  // Write pointer
  assign wr_full = wr_gray == {~rd_gray_synced[ADDR:ADDR-1], rd_gray_synced[ADDR-2:0]};
  assign wr_push = wr_en & ~wr_full;
  assign wr_binary_next = wr_binary + 1'b1;
  assign wr_count = wr_binary - gray_to_binary(rd_gray_synced);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Storage, one gated clock per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk       (wr_clk),
      .enable    (wr_push && wr_binary[ADDR-1:0] == ADDR'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign entry_word[entry] = word;
  end

  // Read pointer
  assign rd_empty = rd_gray == wr_gray_synced;
  assign rd_pop = rd_en & ~rd_empty;
  assign rd_binary_next = rd_binary + 1'b1;
  assign rd_count = gray_to_binary(wr_gray_synced) - rd_binary;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // Read select, one pointer copy per 32-bit slice
  // A single pointer drove the whole read multiplexer through a chain of
  // placement buffers, so each slice reads with its own copy.
  logic [ADDR-1:0] rd_select_next;

  assign rd_select_next = !rd_rst_n ? '0 : (rd_pop ? rd_binary_next[ADDR-1:0] : rd_binary[ADDR-1:0]);

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LO = s * SW;
    localparam int HI = (LO + SW > WIDTH) ? WIDTH : LO + SW;

    logic [ADDR-1:0] slice_select;

    register_copy #(
      .WIDTH (ADDR)
    ) u_select (
      .clk (rd_clk),
      .d   (rd_select_next),
      .q   (slice_select)
    );

    assign rd_data[HI-1:LO] = entry_word[slice_select][HI-1:LO];
  end

  // Pointer synchronizers
  for (genvar bit_index = 0; bit_index <= ADDR; bit_index++) begin : g_sync
    sync_bit u_wr_pointer (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[bit_index]),
      .q     (wr_gray_synced[bit_index])
    );

    sync_bit u_rd_pointer (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[bit_index]),
      .q     (rd_gray_synced[bit_index])
    );
  end

  // Each synchronized pointer must advance by whole Gray steps, at most
  // STEP_MAX per destination clock (2 where the source clock is faster). A
  // bit of one step arriving ahead of a bit of the step before shows up as
  // a backward or oversized move.
  wr_pointer_step: assert property (
    @(posedge rd_clk) disable iff (!rd_rst_n)
    gray_to_binary(wr_gray_synced) - gray_to_binary($past(wr_gray_synced)) <= (ADDR + 1)'(WR_STEP_MAX)
  );

  rd_pointer_step: assert property (
    @(posedge wr_clk) disable iff (!wr_rst_n)
    gray_to_binary(rd_gray_synced) - gray_to_binary($past(rd_gray_synced)) <= (ADDR + 1)'(RD_STEP_MAX)
  );

endmodule
