// Bound into every clock gate by the sign-off's extra bench. A gate whose enable is held true changes
// only power, so the locked bench passes it; this check fails a run in which a gate never closes after
// reset, or in which its clock rises away from a rising edge of clk.
module gate_closure_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  bit closed;

  always @(posedge clk) begin
    if (enable === 1'b0 && test_enable === 1'b0)
      closed <= 1'b1;
  end

  always @(posedge gated_clk) begin
    if (clk !== 1'b1)
      $error("%m: the gated clock rose while clk was low");
  end

  final begin
    if (!closed)
      $error("%m: the gate never closed");
  end

endmodule

bind clock_gate gate_closure_check u_gate_closure_check (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
