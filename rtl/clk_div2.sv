module clk_div2 (
  input  logic clk,
  input  logic por_n,
  output logic enable,
  output logic axi_edge
);

  // power-on reset alone restarts the phase
  // axi_edge is a copy of the gate enable for the core logic, which keeps the load on the gate input small.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      enable <= 1'b0;
      axi_edge <= 1'b0;
    end else begin
      enable <= !enable;
      axi_edge <= !axi_edge;
    end
  end

endmodule
