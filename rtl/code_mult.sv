module code_mult
  import dd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  logic                         code_ahead,
  input  logic                         code_valid,
  input  logic [2:0]                   code_pass,
  input  logic [7:0]                   code_bin,
  input  logic signed [15:0]           code_real,
  input  logic signed [15:0]           code_imag,
  input  logic [3:0]                   code_shift,
  output logic                         spectrum_read,
  output logic [7:0]                   spectrum_address,
  input  logic signed [WORD_WIDTH-1:0] spectrum_real,
  input  logic signed [WORD_WIDTH-1:0] spectrum_imag,
  output logic                         product_valid,
  output logic                         product_first,
  output logic [2:0]                   product_pass,
  output logic signed [WORD_WIDTH-1:0] product_real,
  output logic signed [WORD_WIDTH-1:0] product_imag
);

  localparam int W = WORD_WIDTH;
  localparam int PRODUCT_WIDTH = W + 16;
  localparam int SUM_WIDTH = W + 17;
  localparam int SHIFTED_WIDTH = SUM_WIDTH - 7;
  localparam int READ_DELAY = 3;
  localparam int DEPTH = READ_DELAY + 4;
  localparam logic signed [SHIFTED_WIDTH:0] LIMIT = (SHIFTED_WIDTH+1)'(CLAMP_LIMIT);
  localparam logic signed [SHIFTED_WIDTH:0] ONE = 1;

  // clock gate
  // Open from the first code beat through the cycle after the last product.
  logic product_busy;
  logic product_gate_open;
  logic product_clk;

  clock_gate #(.DRIVE(1)) u_product_clock_gate (
    .clk         (clk),
    .enable      (product_gate_open || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  // spectrum bin (k + d - 4) mod 256
  assign spectrum_read = code_valid;
  assign spectrum_address = code_bin + {5'd0, code_pass} - 8'd4;

  // control and code word alignment
  logic              valid_pipe [DEPTH];
  logic              first_pipe [DEPTH];
  logic [2:0]        pass_pipe [DEPTH];
  logic [3:0]        shift_pipe [DEPTH];
  logic signed [15:0] code_real_pipe [READ_DELAY];
  logic signed [15:0] code_imag_pipe [READ_DELAY];

  always_ff @(posedge product_clk) begin
    for (int s = 0; s < DEPTH; s++) begin
      if (!rst_n)
        valid_pipe[s] <= 1'b0;
      else if (s == 0)
        valid_pipe[s] <= code_valid;
      else
        valid_pipe[s] <= valid_pipe[s-1];
    end
  end

  always_ff @(posedge product_clk) begin
    for (int s = 0; s < DEPTH; s++) begin
      if (s == 0) begin
        first_pipe[s] <= code_bin == 8'd0;
        pass_pipe[s] <= code_pass;
        shift_pipe[s] <= code_shift;
      end else begin
        first_pipe[s] <= first_pipe[s-1];
        pass_pipe[s] <= pass_pipe[s-1];
        shift_pipe[s] <= shift_pipe[s-1];
      end
    end
  end

  always_ff @(posedge product_clk) begin
    for (int s = 0; s < READ_DELAY; s++) begin
      if (s == 0) begin
        code_real_pipe[s] <= code_real;
        code_imag_pipe[s] <= code_imag;
      end else begin
        code_real_pipe[s] <= code_real_pipe[s-1];
        code_imag_pipe[s] <= code_imag_pipe[s-1];
      end
    end
  end

  // four products, two stages
  logic signed [PRODUCT_WIDTH-1:0] real_real;
  logic signed [PRODUCT_WIDTH-1:0] imag_imag;
  logic signed [PRODUCT_WIDTH-1:0] real_imag;
  logic signed [PRODUCT_WIDTH-1:0] imag_real;

  split_multiplier #(.A_WIDTH(W), .B_WIDTH(16)) u_real_real (
    .clk     (product_clk),
    .a       (spectrum_real),
    .b       (code_real_pipe[READ_DELAY-1]),
    .product (real_real)
  );

  split_multiplier #(.A_WIDTH(W), .B_WIDTH(16)) u_imag_imag (
    .clk     (product_clk),
    .a       (spectrum_imag),
    .b       (code_imag_pipe[READ_DELAY-1]),
    .product (imag_imag)
  );

  split_multiplier #(.A_WIDTH(W), .B_WIDTH(16)) u_real_imag (
    .clk     (product_clk),
    .a       (spectrum_real),
    .b       (code_imag_pipe[READ_DELAY-1]),
    .product (real_imag)
  );

  split_multiplier #(.A_WIDTH(W), .B_WIDTH(16)) u_imag_real (
    .clk     (product_clk),
    .a       (spectrum_imag),
    .b       (code_real_pipe[READ_DELAY-1]),
    .product (imag_real)
  );

  // complex sum
  logic signed [SUM_WIDTH-1:0] sum_real;
  logic signed [SUM_WIDTH-1:0] sum_imag;

  always_ff @(posedge product_clk) begin
    sum_real <= SUM_WIDTH'(real_real) - SUM_WIDTH'(imag_imag);
    sum_imag <= SUM_WIDTH'(real_imag) + SUM_WIDTH'(imag_real);
  end

  // rnd(v, 8 + PROD_SHIFT) is done as ((v >>> (7 + PROD_SHIFT)) + 1) >>> 1
  logic signed [SHIFTED_WIDTH-1:0] shifted_real;
  logic signed [SHIFTED_WIDTH-1:0] shifted_imag;

  always_ff @(posedge product_clk) begin
    shifted_real <= SHIFTED_WIDTH'(sum_real >>> (7 + shift_pipe[READ_DELAY+2]));
    shifted_imag <= SHIFTED_WIDTH'(sum_imag >>> (7 + shift_pipe[READ_DELAY+2]));
  end

  logic signed [SHIFTED_WIDTH:0] rounded_real;
  logic signed [SHIFTED_WIDTH:0] rounded_imag;
  logic signed [SHIFTED_WIDTH:0] incremented_real;
  logic signed [SHIFTED_WIDTH:0] incremented_imag;

  assign incremented_real = (SHIFTED_WIDTH+1)'(shifted_real) + ONE;
  assign incremented_imag = (SHIFTED_WIDTH+1)'(shifted_imag) + ONE;
  assign rounded_real = incremented_real >>> 1;
  assign rounded_imag = incremented_imag >>> 1;

  // clamp and conjugate
  logic signed [W-1:0] clamped_real;
  logic signed [W-1:0] clamped_imag;

  always_comb begin
    if (rounded_real > LIMIT)
      clamped_real = W'(LIMIT);
    else if (rounded_real < -LIMIT)
      clamped_real = W'(-LIMIT);
    else
      clamped_real = W'(rounded_real);

    if (rounded_imag > LIMIT)
      clamped_imag = W'(LIMIT);
    else if (rounded_imag < -LIMIT)
      clamped_imag = W'(-LIMIT);
    else
      clamped_imag = W'(rounded_imag);
  end

  always_ff @(posedge product_clk) begin
    product_first <= first_pipe[DEPTH-1];
    product_pass <= pass_pipe[DEPTH-1];
    product_real <= clamped_real;
    product_imag <= -clamped_imag;
  end

  always_ff @(posedge product_clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= valid_pipe[DEPTH-1];
  end

  // gate enable from the valid pipeline
  always_comb begin
    product_busy = code_ahead || code_valid || product_valid;
    for (int s = 0; s < DEPTH; s++)
      product_busy = product_busy || valid_pipe[s];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_gate_open <= 1'b0;
    else
      product_gate_open <= product_busy;
  end

endmodule
