module reset_ctrl (
  input  logic       clk,
  input  logic       axi_clk,
  input  logic       por_n,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  input  logic       axi_edge,
  output logic       core_rst_n,
  output logic [3:0] part_rst_n,
  output logic       axi_domain_rst_n,
  output logic       axi_epoch
);

  // pin stages
  logic core_pin_stage;
  logic axi_pin_stage;
  logic por_stage;

  always_ff @(posedge clk) begin
    core_pin_stage <= por_n && rst_n;
    por_stage <= por_n;
  end

  // The fabric drives the axi reset from axi_aclk, so its pin stage is on the axi clock.
  always_ff @(posedge axi_clk) begin
    axi_pin_stage <= axi_rst_n;
  end

  logic axi_reset_request;

  assign axi_reset_request = !por_stage || !axi_pin_stage;

  // core reset
  always_ff @(posedge clk) begin
    core_rst_n <= core_pin_stage;
  end

  // partition resets, one stage more for the outer partitions
  always_ff @(posedge clk) begin
    part_rst_n[1] <= core_rst_n;
    part_rst_n[2] <= core_rst_n;
    part_rst_n[0] <= part_rst_n[1];
    part_rst_n[3] <= part_rst_n[2];
  end

  // axi reset, stretched over four edges of the axi clock
  // The count runs only on edges that reach the axi domain, so the domain sees four edges in reset.
  logic [1:0] axi_edges_seen;
  logic       axi_release;

  assign axi_release = !axi_reset_request && !axi_domain_rst_n && axi_edge && axi_edges_seen == 2'd3;

  always_ff @(posedge clk) begin
    if (axi_reset_request) begin
      axi_domain_rst_n <= 1'b0;
      axi_edges_seen <= 2'd0;
    end else if (!axi_domain_rst_n && axi_edge) begin
      axi_edges_seen <= axi_edges_seen + 2'd1;
      axi_domain_rst_n <= axi_release;
    end
  end

  // request epoch, changed at each axi reset release
  always_ff @(posedge clk) begin
    if (!por_stage)
      axi_epoch <= 1'b0;
    else if (axi_release)
      axi_epoch <= !axi_epoch;
  end

endmodule
