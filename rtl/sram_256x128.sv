// 256 x 128 single-port SRAM macro wrapper
module sram_256x128 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [127:0]  wdata,
  output logic [127:0]  rdata
);

  logic macro_clk;

  // The macro draws its clock energy on every edge, enabled or not, so its clock stops while it is not selected.
  // The macro ignores an edge with ce low, so the gate changes no access.
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (ce),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule
