module clk_div2 (
  input  logic clk,
  input  logic por_n,
  output logic enable,
  output logic axi_edge
);

  // The divider runs on for three cycles into power-on reset, so the axi domain takes its reset on
  // at least one edge of its own before its clock stops.
  logic [2:0] por_history;
  logic       divider_run;

  always_ff @(posedge clk) begin
    por_history <= {por_history[1:0], por_n};
  end

  assign divider_run = por_n || por_history != 3'b000;

  // power-on reset alone restarts the phase
  // axi_edge is a copy of the gate enable for the core logic, which keeps the load on the gate input small.
  always_ff @(posedge clk) begin
    if (!divider_run) begin
      enable <= 1'b0;
      axi_edge <= 1'b0;
    end else begin
      enable <= !enable;
      axi_edge <= !axi_edge;
    end
  end

endmodule
