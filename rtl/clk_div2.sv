module clk_div2 (
  input  logic clk,
  input  logic por_n,
  output logic enable,
  output logic axi_edge
);

  // The divider runs in every cycle, power-on reset included, so that the axi domain takes its reset on edges
  // of its own whatever state the registers start in: no register has a known value at power-on until por_n
  // has reached it, so no decision to stop the clock can rest on one.
  // Power-on reset alone restarts the phase. In the release cycle, the first in which por_n is high, the gate
  // is shut by por_n itself, and the next edge is an axi edge, so axi_aclk first rises on the second rising
  // edge of clk after the release, with no pulse closer than two cycles to the one before it.
  logic por_seen;
  logic phase;
  logic release_cycle;

  assign release_cycle = por_n && !por_seen;

  always_ff @(posedge clk) begin
    por_seen <= por_n;
  end

  // axi_edge is a copy of the phase for the core logic, which keeps the load on the gate input small. It can
  // differ from the gate's enable only while por_n is low and in the release cycle, when its users, the core
  // and the axi reset stretch, are held by the reset; from the edge that ends the release cycle on they agree.
  always_ff @(posedge clk) begin
    if (release_cycle) begin
      phase <= 1'b1;
      axi_edge <= 1'b1;
    end else begin
      phase <= !phase;
      axi_edge <= !axi_edge;
    end
  end

  assign enable = phase && !release_cycle;

endmodule
