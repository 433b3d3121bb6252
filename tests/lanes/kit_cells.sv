// Functional models of the ASAP7 LVT cells that the RTL instantiates, taken
// from the cell functions in the kit's Liberty. The kit's own Verilog clocks
// its flops through specify-block signals, which Verilator ignores.

// A set or reset that is already low at time 0 has no edge, so the flop also
// evaluates once at start-up.
module DFFASRHQNx1_ASAP7_75t_L (output wire QN, input wire CLK, input wire D, input wire RESETN, input wire SETN);
  logic state;
  logic powered = 1'b0;
  initial powered = 1'b1;
  always @(posedge CLK or negedge SETN or negedge RESETN or posedge powered) begin
    if (!SETN) state <= 1'b1;
    else if (!RESETN) state <= 1'b0;
    else state <= D;
  end
  assign QN = ~state;
endmodule

module DFFHQNx1_ASAP7_75t_L (output wire QN, input wire CLK, input wire D);
  logic state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule

module DFFHQNx2_ASAP7_75t_L (output wire QN, input wire CLK, input wire D);
  logic state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule

module DFFHQNx3_ASAP7_75t_L (output wire QN, input wire CLK, input wire D);
  logic state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule

module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module INVx1_ASAP7_75t_L (output wire Y, input wire A);
  assign Y = ~A;
endmodule

module INVx4_ASAP7_75t_L (output wire Y, input wire A);
  assign Y = ~A;
endmodule

module INVx8_ASAP7_75t_L (output wire Y, input wire A);
  assign Y = ~A;
endmodule

module NAND2x2_ASAP7_75t_L (output wire Y, input wire A, input wire B);
  assign Y = ~(A & B);
endmodule

module OR2x2_ASAP7_75t_L (output wire Y, input wire A, input wire B);
  assign Y = A | B;
endmodule

module AND2x2_ASAP7_75t_L (output wire Y, input wire A, input wire B);
  assign Y = A & B;
endmodule
