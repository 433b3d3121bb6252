// One net's delay from its driver to one load pin, annotated from the SDF's INTERCONNECT line
`timescale 1ns/1fs
module net_delay (Y, A);
  output Y;
  input A;

  buf (Y, A);

  specify
    (A => Y) = 0;
  endspecify
endmodule
