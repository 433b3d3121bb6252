// Two-flop synchronizer with a late resolution, for the reset_status run
module sync_bit (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first;
  logic second;
  logic third;
  bit   slow = 1'b0;
  int   percent = 0;

  // +sync_slow=N gives a change an extra destination cycle with N percent
  // chance, drawn while the output is settled so that q never steps back.
  initial if (!$value$plusargs("sync_slow=%d", percent)) percent = 0;

  always @(posedge clk) begin
    first <= d & rst_n;
    second <= first;
    third <= second;
    if (second == third) slow <= int'($urandom % 100) < percent;
  end

  assign q = slow ? third : second;

endmodule
