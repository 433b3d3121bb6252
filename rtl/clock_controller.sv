// On-block clock controller for one fast domain.
// In func the PLL clock passes, in shift scan_clk passes, and in capture
// the first scan_clk rise after scan_en falls is carried into the PLL
// domain, where the selected controller opens its gate for exactly two PLL
// periods. The two gates hand over break before make, each opening only
// after the other is seen closed through at least two falling-edge
// flip-flops of its own clock. The flip-flops are reset from the pin into
// the func state and are kept off the scan chains.
module clock_controller #(
  parameter logic CAPTURE_SELECT = 1'b0
) (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_capture_sel,
  output logic clk_out
);

  logic pll_clk_n;
  logic scan_clk_n;

  logic pll_mode1;
  logic pll_mode2;
  logic pll_trigger1;
  logic pll_trigger2;
  logic pll_trigger_seen;
  logic pll_second;
  logic pll_scan_closed1;
  logic pll_scan_closed;
  logic pll_enable;
  logic pll_start;

  logic scan_mode1;
  logic scan_mode2;
  logic scan_pll_closed;
  logic scan_enable;
  logic scan_shifting;
  logic scan_trigger;

  logic pll_gated_n;
  logic scan_gated_n;
  logic clk_merged;
  logic clk_merged_n;

  // Falling-edge clocks
  INVx1_ASAP7_75t_L u_pll_inv (
    .A (pll_clk),
    .Y (pll_clk_n)
  );

  INVx1_ASAP7_75t_L u_scan_inv (
    .A (scan_clk),
    .Y (scan_clk_n)
  );

  // PLL side: test_mode synchronizer
  DFFASRHQNx1_ASAP7_75t_L u_pll_mode1 (
    .CLK    (pll_clk_n),
    .D      (~test_mode),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (pll_mode1)
  );

  DFFASRHQNx1_ASAP7_75t_L u_pll_mode2 (
    .CLK    (pll_clk_n),
    .D      (~pll_mode1),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (pll_mode2)
  );

  // PLL side: capture trigger synchronizer and edge
  DFFASRHQNx1_ASAP7_75t_L u_pll_trigger1 (
    .CLK    (pll_clk_n),
    .D      (~scan_trigger),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (pll_trigger1)
  );

  DFFASRHQNx1_ASAP7_75t_L u_pll_trigger2 (
    .CLK    (pll_clk_n),
    .D      (~pll_trigger1),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (pll_trigger2)
  );

  // A trigger is taken only once the scan gate is seen closed, so that it
  // is never lost to the handover.
  DFFASRHQNx1_ASAP7_75t_L u_pll_trigger_seen (
    .CLK    (pll_clk_n),
    .D      (~(pll_trigger2 & (pll_trigger_seen | pll_scan_closed))),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (pll_trigger_seen)
  );

  assign pll_start = pll_trigger2
                   & ~pll_trigger_seen
                   & pll_scan_closed
                   & (scan_capture_sel == CAPTURE_SELECT);

  // Second period of the capture burst
  DFFASRHQNx1_ASAP7_75t_L u_pll_second (
    .CLK    (pll_clk_n),
    .D      (~pll_start),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (pll_second)
  );

  // PLL side: gate handshake
  DFFASRHQNx1_ASAP7_75t_L u_pll_scan_closed1 (
    .CLK    (pll_clk_n),
    .D      (scan_enable),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (pll_scan_closed1)
  );

  DFFASRHQNx1_ASAP7_75t_L u_pll_scan_closed (
    .CLK    (pll_clk_n),
    .D      (~pll_scan_closed1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (pll_scan_closed)
  );

  DFFASRHQNx1_ASAP7_75t_L u_pll_enable (
    .CLK    (pll_clk_n),
    .D      (~(pll_scan_closed & (~pll_mode2 | pll_start | pll_second))),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (pll_enable)
  );

  // Scan side: test_mode synchronizer
  DFFASRHQNx1_ASAP7_75t_L u_scan_mode1 (
    .CLK    (scan_clk_n),
    .D      (~test_mode),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (scan_mode1)
  );

  DFFASRHQNx1_ASAP7_75t_L u_scan_mode2 (
    .CLK    (scan_clk_n),
    .D      (~scan_mode1),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (scan_mode2)
  );

  // Scan side: gate handshake
  // scan_en is timed to scan_clk, so it closes the gate at the first
  // falling edge after it drops and no scan pulse reaches the capture.
  DFFASRHQNx1_ASAP7_75t_L u_scan_pll_closed (
    .CLK    (scan_clk_n),
    .D      (pll_enable),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (scan_pll_closed)
  );

  DFFASRHQNx1_ASAP7_75t_L u_scan_enable (
    .CLK    (scan_clk_n),
    .D      (~(scan_mode2 & scan_en & scan_pll_closed)),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (scan_enable)
  );

  // Scan side: capture trigger on the first rise after scan_en falls
  DFFASRHQNx1_ASAP7_75t_L u_scan_shifting (
    .CLK    (scan_clk),
    .D      (~(scan_mode2 & scan_en)),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (scan_shifting)
  );

  DFFASRHQNx1_ASAP7_75t_L u_scan_trigger (
    .CLK    (scan_clk),
    .D      (~(scan_mode2 & ~scan_en & (scan_trigger | scan_shifting))),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (scan_trigger)
  );

  // Gates and join
  // AND2 into OR2 rose faster than it fell in both cells, which cut every
  // low pulse short (controller_pulse_width). Inverting stages in pairs
  // cancel each other's rise and fall difference instead. The clocks enter
  // the gates on B and the PLL side enters the merge on B, the inputs whose
  // differences cancel best at both corners. The last inverter keeps the
  // name u_join, by which the flow finds the tree root.
  NAND2x2_ASAP7_75t_L u_gate_pll (
    .A (pll_enable),
    .B (pll_clk),
    .Y (pll_gated_n)
  );

  NAND2x2_ASAP7_75t_L u_gate_scan (
    .A (scan_enable),
    .B (scan_clk),
    .Y (scan_gated_n)
  );

  NAND2x2_ASAP7_75t_L u_merge (
    .A (scan_gated_n),
    .B (pll_gated_n),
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
