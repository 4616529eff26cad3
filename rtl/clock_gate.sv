module clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // An SRAM macro's clock pin (25 fF) takes the strong cell, which the small one drives too slowly.
  if (DRIVE == 4) begin : strong_cell
    ICGx4_ASAP7_75t_R u_cell (
      .CLK(clk),
      .ENA(enable),
      .SE(test_enable),
      .GCLK(gated_clk)
    );
  end else if (DRIVE == 1) begin : small_cell
    ICGx1_ASAP7_75t_R u_cell (
      .CLK(clk),
      .ENA(enable),
      .SE(test_enable),
      .GCLK(gated_clk)
    );
  end else begin : unsupported
    $error("clock_gate: DRIVE must be 1 or 4");
  end

endmodule
