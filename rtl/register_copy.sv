// Copy of a register for a share of its loads
module register_copy #(
  parameter int WIDTH = 1,
  parameter int DRIVE = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Synthesis merges equal registers, which would bring the whole fanout
  // back onto one flop, so each bit is a kit flop that it keeps as it is.
  // The flop stores the inverse and its inverting output gives d back.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    if (DRIVE >= 3) begin : g_x3
      DFFHQNx3_ASAP7_75t_L u_flop (
        .CLK (clk),
        .D   (~d[i]),
        .QN  (q[i])
      );
    end else if (DRIVE == 2) begin : g_x2
      DFFHQNx2_ASAP7_75t_L u_flop (
        .CLK (clk),
        .D   (~d[i]),
        .QN  (q[i])
      );
    end else begin : g_x1
      DFFHQNx1_ASAP7_75t_L u_flop (
        .CLK (clk),
        .D   (~d[i]),
        .QN  (q[i])
      );
    end
  end

endmodule
