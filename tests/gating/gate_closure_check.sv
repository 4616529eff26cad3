// Bound into every clock gate cell by the top's extra bench and the bench script. A gate whose enable is
// held true changes only power, so the bench's own checks pass it; this check fails the workload run if a
// gate never closes in it, and any run in which a gate's clock rises away from a rising edge of the
// bench's clk. It binds to the cells, since the sign-off simulates its mutants on a flat netlist, where
// the gate wrapper no longer stands. Shorter runs may keep a gate open throughout, so only the workload
// run counts closures.
module gate_closure_check (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  bit closed;
  int unsigned out_of_reset;

  // closures count once the core reset has been released for 64 cycles, since a gate that closes in
  // reset and stays open after it is as wrong as one that never closes
  always @(posedge dd_tracker_tb.clk) begin
    if (dd_tracker_tb.rst_n !== 1'b1 || dd_tracker_tb.por_n !== 1'b1)
      out_of_reset <= 0;
    else if (out_of_reset < 64)
      out_of_reset <= out_of_reset + 1;
    if (out_of_reset == 64 && ENA === 1'b0 && SE === 1'b0)
      closed <= 1'b1;
  end

  always @(posedge GCLK) begin
    if (dd_tracker_tb.clk !== 1'b1)
      $error("%m: the gated clock rose while clk was low");
  end

  final begin
    if (!closed && $test$plusargs("test=workload"))
      $error("%m: the gate never closed in the workload");
  end

endmodule

bind ICGx1_ASAP7_75t_R gate_closure_check u_gate_closure_check (
  .CLK  (CLK),
  .ENA  (ENA),
  .SE   (SE),
  .GCLK (GCLK)
);

bind ICGx4_ASAP7_75t_R gate_closure_check u_gate_closure_check (
  .CLK  (CLK),
  .ENA  (ENA),
  .SE   (SE),
  .GCLK (GCLK)
);
