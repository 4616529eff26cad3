module clk_div2 (
  input  logic clk,
  input  logic por_n,
  output logic enable
);

  // power-on reset alone restarts the phase
  always_ff @(posedge clk) begin
    if (!por_n)
      enable <= 1'b0;
    else
      enable <= !enable;
  end

endmodule
