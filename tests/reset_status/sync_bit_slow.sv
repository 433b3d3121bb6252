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
  bit    slow = 1'b0;
  int    percent = 0;
  string ideal;
  string scope;

  function automatic bit name_has(string name, string part);
    for (int i = 0; i + part.len() <= name.len(); i++) begin
      if (name.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // +sync_slow=N gives a change an extra destination cycle with N percent
  // chance, drawn while the output is settled so that q never steps back.
  // +sync_ideal=PART keeps every instance whose path contains PART at its
  // first-cycle resolution, so that two synchronizers can resolve apart.
  // +sync_scope=PART leaves every other instance ideal, so that a random
  // draw can reach the control crossing without reordering a Gray pointer.
  initial begin
    if (!$value$plusargs("sync_slow=%d", percent)) percent = 0;
    if ($value$plusargs("sync_ideal=%s", ideal) && name_has($sformatf("%m"), ideal)) begin
      percent = 0;
      $display("- %m resolves in its first cycle");
    end
    if ($value$plusargs("sync_scope=%s", scope) && !name_has($sformatf("%m"), scope)) percent = 0;
  end

  always @(posedge clk) begin
    first <= d & rst_n;
    second <= first;
    third <= second;
    if (second == third) slow <= int'($urandom % 100) < percent;
  end

  assign q = slow ? third : second;

endmodule
