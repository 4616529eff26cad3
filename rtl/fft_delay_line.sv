module fft_delay_line #(
  parameter int WIDTH = 28,
  parameter int LENGTH = 32
) (
  input  logic clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] taps [LENGTH];

  always_ff @(posedge clk) begin
    taps[0] <= in_data;
    for (int i = 1; i < LENGTH; i++) begin
      taps[i] <= taps[i-1];
    end
  end

  assign out_data = taps[LENGTH-1];

endmodule
