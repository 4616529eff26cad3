module split_multiplier #(
  parameter int A_WIDTH = 14,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW_WIDTH = A_WIDTH / 2;
  localparam int HIGH_WIDTH = A_WIDTH - LOW_WIDTH;
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  logic signed [LOW_WIDTH:0]             a_low;
  logic signed [HIGH_WIDTH-1:0]          a_high;
  logic signed [LOW_WIDTH+B_WIDTH:0]     low_part;
  logic signed [HIGH_WIDTH+B_WIDTH-1:0]  high_part;
  logic signed [WIDTH-1:0]               low_wide;
  logic signed [WIDTH-1:0]               high_wide;

  // partial products of the two halves of a
  assign a_low = {1'b0, a[LOW_WIDTH-1:0]};
  assign a_high = a[A_WIDTH-1:LOW_WIDTH];

  always_ff @(posedge clk) begin
    low_part <= a_low * b;
    high_part <= a_high * b;
  end

  // recombine
  assign low_wide = WIDTH'(low_part);
  assign high_wide = WIDTH'(high_part) <<< LOW_WIDTH;

  always_ff @(posedge clk)
    product <= high_wide + low_wide;

endmodule
