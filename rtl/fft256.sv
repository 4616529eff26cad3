module fft256 #(
  parameter int WIDTH = dd_pkg::WORD_WIDTH
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic in_start,
  input  logic signed [WIDTH-1:0] in_real,
  input  logic signed [WIDTH-1:0] in_imag,
  output logic out_start,
  output logic signed [WIDTH-1:0] out_real,
  output logic signed [WIDTH-1:0] out_imag
);

  logic start_ahead [5];
  logic start [5];
  logic signed [WIDTH-1:0] data_real [5];
  logic signed [WIDTH-1:0] data_imag [5];

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start[0] <= 1'b0;
    end else begin
      start[0] <= in_start;
    end
  end

  always_ff @(posedge clk) begin
    data_real[0] <= in_real;
    data_imag[0] <= in_imag;
  end

  assign start_ahead[0] = in_start;

  // stage pairs
  for (genvar s = 0; s < 4; s++) begin : pair
    fft_stage #(
      .WIDTH(WIDTH),
      .STAGE(s)
    ) stage (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .in_start_ahead(start_ahead[s]),
      .in_start(start[s]),
      .in_real(data_real[s]),
      .in_imag(data_imag[s]),
      .out_start_ahead(start_ahead[s+1]),
      .out_start(start[s+1]),
      .out_real(data_real[s+1]),
      .out_imag(data_imag[s+1])
    );
  end

  assign out_start = start[4];
  assign out_real = data_real[4];
  assign out_imag = data_imag[4];

endmodule
