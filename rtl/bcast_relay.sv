module bcast_relay
  import dd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [BEAT_WIDTH-1:0] bc_in_data,
  output logic [BEAT_WIDTH-1:0] beat,
  output logic [BEAT_WIDTH-1:0] bc_out_data
);

  // inner edge capture
  always_ff @(posedge clk) begin
    beat[36:0] <= bc_in_data[36:0];
    if (!rst_n)
      beat[39:37] <= BEAT_IDLE;
    else
      beat[39:37] <= bc_in_data[39:37];
  end

  // outer edge launch
  always_ff @(posedge clk) begin
    bc_out_data[36:0] <= beat[36:0];
    if (!rst_n)
      bc_out_data[39:37] <= BEAT_IDLE;
    else
      bc_out_data[39:37] <= beat[39:37];
  end

endmodule
