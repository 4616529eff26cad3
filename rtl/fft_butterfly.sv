module fft_butterfly #(
  parameter int WIDTH = dd_pkg::WORD_WIDTH,
  parameter int SHIFT = 7,
  parameter bit ROTATE = 1'b0,
  parameter int LEAD = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic in_start,
  input  logic signed [WIDTH-1:0] in_real,
  input  logic signed [WIDTH-1:0] in_imag,
  output logic out_start_ahead,
  output logic out_start,
  output logic signed [WIDTH-1:0] out_real,
  output logic signed [WIDTH-1:0] out_imag
);

  localparam int LENGTH = 1 << SHIFT;
  localparam int COUNT_WIDTH = SHIFT + 2;
  localparam logic [COUNT_WIDTH-1:0] FIRE_POSITION = COUNT_WIDTH'(LENGTH - LEAD);

  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] position;
  logic armed;
  logic fire;
  logic upper;
  logic rotate;
  logic signed [WIDTH-1:0] delayed_real;
  logic signed [WIDTH-1:0] delayed_imag;
  logic signed [WIDTH-1:0] operand_real;
  logic signed [WIDTH-1:0] operand_imag;
  logic [WIDTH:0] plus_real;
  logic [WIDTH:0] minus_real;
  logic [WIDTH:0] plus_imag;
  logic [WIDTH:0] minus_imag;
  logic signed [WIDTH-1:0] sum_real;
  logic signed [WIDTH-1:0] sum_imag;
  logic signed [WIDTH-1:0] difference_real;
  logic signed [WIDTH-1:0] difference_imag;
  logic [2*WIDTH-1:0] line_in;
  logic [2*WIDTH-1:0] line_out;

  // block position, restarted by every frame marker
  assign position = in_start ? '0 : count;
  assign fire = (position == FIRE_POSITION) && (armed || in_start);
  assign out_start_ahead = fire;

  // out_start comes LEAD cycles ahead of the first output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      armed <= 1'b0;
      out_start <= 1'b0;
    end else begin
      count <= position + 1'b1;
      armed <= (armed || in_start) && !fire;
      out_start <= fire;
    end
  end

  // butterfly phase and -j
  // the -j swaps the parts of the lower input and exchanges the imaginary sum and difference, so no part is negated
  assign upper = position[SHIFT];
  assign rotate = ROTATE && position[SHIFT+1] && position[SHIFT];

  assign operand_real = rotate ? in_imag : in_real;
  assign operand_imag = rotate ? in_real : in_imag;

  // halved sum and difference, kept to WIDTH bits
  assign plus_real = (WIDTH+1)'(delayed_real) + (WIDTH+1)'(operand_real) + 1'b1;
  assign minus_real = (WIDTH+1)'(delayed_real) - (WIDTH+1)'(operand_real) + 1'b1;
  assign plus_imag = (WIDTH+1)'(delayed_imag) + (WIDTH+1)'(operand_imag) + 1'b1;
  assign minus_imag = (WIDTH+1)'(delayed_imag) - (WIDTH+1)'(operand_imag) + 1'b1;

  assign sum_real = plus_real[WIDTH:1];
  assign difference_real = minus_real[WIDTH:1];
  assign sum_imag = rotate ? minus_imag[WIDTH:1] : plus_imag[WIDTH:1];
  assign difference_imag = rotate ? plus_imag[WIDTH:1] : minus_imag[WIDTH:1];

  // feedback line
  assign line_in = upper ? {difference_real, difference_imag} : {in_real, in_imag};
  assign delayed_real = line_out[2*WIDTH-1:WIDTH];
  assign delayed_imag = line_out[WIDTH-1:0];

  if (SHIFT == 7) begin : line_paired
    fft_delay_sram_paired #(
      .WIDTH(2*WIDTH)
    ) line (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .in_data(line_in),
      .out_data(line_out)
    );
  end else if (SHIFT == 6) begin : line_sram
    fft_delay_sram #(
      .WIDTH(2*WIDTH)
    ) line (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .in_data(line_in),
      .out_data(line_out)
    );
  end else begin : line_flops
    fft_delay_line #(
      .WIDTH(2*WIDTH),
      .LENGTH(LENGTH)
    ) line (
      .clk(clk),
      .in_data(line_in),
      .out_data(line_out)
    );
  end

  // output register
  always_ff @(posedge clk) begin
    out_real <= upper ? sum_real : delayed_real;
    out_imag <= upper ? sum_imag : delayed_imag;
  end

endmodule
