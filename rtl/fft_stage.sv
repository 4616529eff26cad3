module fft_stage #(
  parameter int WIDTH = dd_pkg::WORD_WIDTH,
  parameter int STAGE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_start,
  input  logic signed [WIDTH-1:0] in_real,
  input  logic signed [WIDTH-1:0] in_imag,
  output logic out_start,
  output logic signed [WIDTH-1:0] out_real,
  output logic signed [WIDTH-1:0] out_imag
);

  localparam int SHIFT = 7 - 2 * STAGE;
  localparam bit TWIDDLE = STAGE < 3;

  logic first_start;
  logic signed [WIDTH-1:0] first_real;
  logic signed [WIDTH-1:0] first_imag;
  logic second_start;
  logic signed [WIDTH-1:0] second_real;
  logic signed [WIDTH-1:0] second_imag;

  fft_butterfly #(
    .WIDTH(WIDTH),
    .SHIFT(SHIFT),
    .ROTATE(1'b0),
    .LEAD(0)
  ) first (
    .clk(clk),
    .rst_n(rst_n),
    .in_start(in_start),
    .in_real(in_real),
    .in_imag(in_imag),
    .out_start(first_start),
    .out_real(first_real),
    .out_imag(first_imag)
  );

  // ahead of the data by two cycles for the twiddle index
  fft_butterfly #(
    .WIDTH(WIDTH),
    .SHIFT(SHIFT - 1),
    .ROTATE(1'b1),
    .LEAD(TWIDDLE ? 2 : 0)
  ) second (
    .clk(clk),
    .rst_n(rst_n),
    .in_start(first_start),
    .in_real(first_real),
    .in_imag(first_imag),
    .out_start(second_start),
    .out_real(second_real),
    .out_imag(second_imag)
  );

  if (TWIDDLE) begin : twiddle
    fft_twiddle_multiply #(
      .WIDTH(WIDTH),
      .STAGE(STAGE)
    ) multiply (
      .clk(clk),
      .rst_n(rst_n),
      .lead_start(second_start),
      .in_real(second_real),
      .in_imag(second_imag),
      .out_start(out_start),
      .out_real(out_real),
      .out_imag(out_imag)
    );
  end else begin : direct
    assign out_start = second_start;
    assign out_real = second_real;
    assign out_imag = second_imag;
  end

endmodule
