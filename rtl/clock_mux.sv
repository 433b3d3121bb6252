// Glitch-free clock multiplexer, break before make.
// Each side opens its gate only after it has seen the other gate closed
// through two flip-flops on the falling edge of its own clock, and the
// gates change only while their clocks are low. Both clocks must run
// while the select changes. Reset selects clk0.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  input  logic rst_n,
  output logic clk_out
);

  logic clk0_n;
  logic clk1_n;
  logic arm0;
  logic arm1;
  logic enable0;
  logic enable1;
  logic gated0_n;
  logic gated1_n;
  logic clk_merged;
  logic clk_merged_n;

  // Falling-edge clocks
  INVx1_ASAP7_75t_L u_clk0_inv (
    .A (clk0),
    .Y (clk0_n)
  );

  INVx1_ASAP7_75t_L u_clk1_inv (
    .A (clk1),
    .Y (clk1_n)
  );

  // Side 0 handshake
  DFFASRHQNx1_ASAP7_75t_L u_arm0 (
    .CLK    (clk0_n),
    .D      (select | enable1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (arm0)
  );

  DFFASRHQNx1_ASAP7_75t_L u_enable0 (
    .CLK    (clk0_n),
    .D      (~arm0),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (enable0)
  );

  // Side 1 handshake
  DFFASRHQNx1_ASAP7_75t_L u_arm1 (
    .CLK    (clk1_n),
    .D      (~select | enable0),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (arm1)
  );

  DFFASRHQNx1_ASAP7_75t_L u_enable1 (
    .CLK    (clk1_n),
    .D      (~arm1),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (enable1)
  );

  // Gates and join
  // Inverting stages in pairs, so that their rise and fall differences
  // cancel (controller_pulse_width). The pins are used as in the clock
  // controller, and the last inverter keeps the name u_join.
  NAND2x2_ASAP7_75t_L u_gate0 (
    .A (enable0),
    .B (clk0),
    .Y (gated0_n)
  );

  NAND2x2_ASAP7_75t_L u_gate1 (
    .A (enable1),
    .B (clk1),
    .Y (gated1_n)
  );

  NAND2x2_ASAP7_75t_L u_merge (
    .A (gated1_n),
    .B (gated0_n),
    .Y (clk_merged)
  );

  INVx4_ASAP7_75t_L u_drive (
    .A (clk_merged),
    .Y (clk_merged_n)
  );

  INVx8_ASAP7_75t_L u_join (
    .A (clk_merged_n),
    .Y (clk_out)
  );

endmodule
