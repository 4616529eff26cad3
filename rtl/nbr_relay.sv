module nbr_relay (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        west_lag_valid,
  input  logic [6:0]  west_lag,
  input  logic        west_value_valid,
  input  logic [15:0] west_value,
  output logic        to_east_lag_valid,
  output logic [6:0]  to_east_lag,
  output logic        to_east_value_valid,
  output logic [15:0] to_east_value,

  input  logic        east_lag_valid,
  input  logic [6:0]  east_lag,
  input  logic        east_value_valid,
  input  logic [15:0] east_value,
  output logic        to_west_lag_valid,
  output logic [6:0]  to_west_lag,
  output logic        to_west_value_valid,
  output logic [15:0] to_west_value
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      to_east_lag_valid <= 1'b0;
      to_east_value_valid <= 1'b0;
      to_west_lag_valid <= 1'b0;
      to_west_value_valid <= 1'b0;
    end else begin
      to_east_lag_valid <= west_lag_valid;
      to_east_value_valid <= west_value_valid;
      to_west_lag_valid <= east_lag_valid;
      to_west_value_valid <= east_value_valid;
    end
  end

  always_ff @(posedge clk) begin
    to_east_lag <= west_lag;
    to_east_value <= west_value;
    to_west_lag <= east_lag;
    to_west_value <= east_value;
  end

endmodule
