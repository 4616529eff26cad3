module fft_twiddle_multiply #(
  parameter int WIDTH = dd_pkg::WORD_WIDTH,
  parameter int STAGE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic lead_start,
  input  logic signed [WIDTH-1:0] in_real,
  input  logic signed [WIDTH-1:0] in_imag,
  output logic out_start_ahead,
  output logic out_start,
  output logic signed [WIDTH-1:0] out_real,
  output logic signed [WIDTH-1:0] out_imag
);

  localparam int SHIFT = 6 - 2 * STAGE;
  localparam int LOW = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;
  localparam int HIGH_PRODUCT = WIDTH + HIGH;
  localparam int LOW_PRODUCT = WIDTH + LOW + 1;
  localparam int TOTAL = 2 * WIDTH + 2;
  localparam logic signed [LOW_PRODUCT:0] ROUNDING = (LOW_PRODUCT+1)'(1) <<< (WIDTH - 3);

  logic [SHIFT+1:0] count;
  logic [SHIFT+1:0] position;
  logic [SHIFT-1:0] element;
  logic [7:0] multiple;
  logic [7:0] index;
  logic [4:0] marker_shift;
  logic signed [WIDTH-1:0] twiddle_real;
  logic signed [WIDTH-1:0] twiddle_imag;

  // position within the block, two cycles ahead of the data
  assign position = lead_start ? '0 : count;
  assign element = position[SHIFT-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      marker_shift <= '0;
    end else begin
      count <= position + 1'b1;
      marker_shift <= {marker_shift[3:0], lead_start};
    end
  end

  assign out_start_ahead = marker_shift[3];
  assign out_start = marker_shift[4];

  // twiddle index n r_g 4^s, r = (0, 2, 1, 3)
  always_comb begin
    case (position[SHIFT+1:SHIFT])
      2'd0: multiple = 8'd0;
      2'd1: multiple = 8'(element) << 1;
      2'd2: multiple = 8'(element);
      default: multiple = 8'(element) + (8'(element) << 1);
    endcase
  end

  always_ff @(posedge clk) begin
    index <= multiple << (2 * STAGE);
  end

  twiddle_rom #(
    .WIDTH(WIDTH)
  ) rom (
    .clk(clk),
    .index(index),
    .real_part(twiddle_real),
    .imag_part(twiddle_imag)
  );

  // twiddle split into a signed upper and an unsigned lower part
  logic signed [HIGH-1:0] real_high;
  logic signed [HIGH-1:0] imag_high;
  logic signed [LOW:0] real_low;
  logic signed [LOW:0] imag_low;

  assign real_high = twiddle_real[WIDTH-1:LOW];
  assign imag_high = twiddle_imag[WIDTH-1:LOW];
  assign real_low = {1'b0, twiddle_real[LOW-1:0]};
  assign imag_low = {1'b0, twiddle_imag[LOW-1:0]};

  // partial products
  logic signed [HIGH_PRODUCT-1:0] real_real_high;
  logic signed [HIGH_PRODUCT-1:0] imag_imag_high;
  logic signed [HIGH_PRODUCT-1:0] real_imag_high;
  logic signed [HIGH_PRODUCT-1:0] imag_real_high;
  logic signed [LOW_PRODUCT-1:0] real_real_low;
  logic signed [LOW_PRODUCT-1:0] imag_imag_low;
  logic signed [LOW_PRODUCT-1:0] real_imag_low;
  logic signed [LOW_PRODUCT-1:0] imag_real_low;

  always_ff @(posedge clk) begin
    real_real_high <= in_real * real_high;
    imag_imag_high <= in_imag * imag_high;
    real_imag_high <= in_real * imag_high;
    imag_real_high <= in_imag * real_high;
    real_real_low <= in_real * real_low;
    imag_imag_low <= in_imag * imag_low;
    real_imag_low <= in_real * imag_low;
    imag_real_low <= in_imag * real_low;
  end

  // partial sums, rounding constant on the lower part
  logic signed [HIGH_PRODUCT:0] sum_real_high;
  logic signed [HIGH_PRODUCT:0] sum_imag_high;
  logic signed [LOW_PRODUCT:0] sum_real_low;
  logic signed [LOW_PRODUCT:0] sum_imag_low;

  always_ff @(posedge clk) begin
    sum_real_high <= real_real_high - imag_imag_high;
    sum_imag_high <= real_imag_high + imag_real_high;
    sum_real_low <= real_real_low - imag_imag_low + ROUNDING;
    sum_imag_low <= real_imag_low + imag_real_low + ROUNDING;
  end

  // final sum and rounding shift
  logic signed [TOTAL-1:0] total_real;
  logic signed [TOTAL-1:0] total_imag;

  assign total_real = (TOTAL'(sum_real_high) <<< LOW) + TOTAL'(sum_real_low);
  assign total_imag = (TOTAL'(sum_imag_high) <<< LOW) + TOTAL'(sum_imag_low);

  always_ff @(posedge clk) begin
    out_real <= total_real[2*WIDTH-3:WIDTH-2];
    out_imag <= total_imag[2*WIDTH-3:WIDTH-2];
  end

endmodule
