// One bank of both halves: the half-0 and half-1 macros with their input
// registers and a read capture register. Requests are registered here, one
// cycle before the macro edge, and the half select sits in front of the
// capture register so that only one 128-bit bus leaves the pair. The granule
// counts of the write being held are given back to the write crossbar, which
// adds them on the macro write edge.
module bank_pair #(
  // Bank index set by the top level, not used inside
  /* verilator lint_off UNUSEDPARAM */
  parameter int BANK = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          rd_en,
  input  logic          rd_half,
  input  logic [7:0]    rd_row,
  output logic [127:0]  rd_data,

  input  logic          wr_en,
  input  logic          wr_half,
  input  logic [7:0]    wr_row,
  input  logic [127:0]  wr_data,
  input  logic [1:0]    wr_copy_gran,
  input  logic [1:0]    wr_arr_gran,
  output logic [1:0]    held_copy_gran,
  output logic [1:0]    held_arr_gran
);

  // Macro input registers
  logic [1:0]    ce_q;
  logic [1:0]    we_q;
  logic [7:0]    addr_q [2];
  logic [127:0]  wdata_q;
  logic [127:0]  rdata [2];
  logic          read_q1;
  logic          half_q1;
  logic          read_q2;
  logic          half_q2;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic write_here;
    logic read_here;

    assign write_here = wr_en && (wr_half == 1'(h));
    assign read_here = rd_en && (rd_half == 1'(h));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce_q[h] <= 1'b0;
        we_q[h] <= 1'b0;
      end else begin
        ce_q[h] <= write_here || read_here;
        we_q[h] <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      addr_q[h] <= write_here ? wr_row : rd_row;
    end

    sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce_q[h]),
      .we      (we_q[h]),
      .addr    (addr_q[h]),
      .wdata   (wdata_q),
      .rdata   (rdata[h])
    );
  end

  always_ff @(posedge clk) begin
    if (wr_en) begin
      wdata_q <= wr_data;
    end
  end

  // Write counts held with the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_copy_gran <= 2'd0;
      held_arr_gran <= 2'd0;
    end else begin
      held_copy_gran <= wr_en ? wr_copy_gran : 2'd0;
      held_arr_gran <= wr_en ? wr_arr_gran : 2'd0;
    end
  end

  // Read capture after the macro access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q1 <= 1'b0;
      read_q2 <= 1'b0;
    end else begin
      read_q1 <= rd_en;
      read_q2 <= read_q1;
    end
  end

  always_ff @(posedge clk) begin
    half_q1 <= rd_half;
    half_q2 <= half_q1;
  end

  always_ff @(posedge clk) begin
    if (read_q2) begin
      rd_data <= half_q2 ? rdata[1] : rdata[0];
    end
  end

  // A macro has one port, so a read and a write of the same half never meet.
  a_one_access: assert property (@(posedge clk) disable iff (!rst_n)
    !(rd_en && wr_en && (rd_half == wr_half)));

endmodule
