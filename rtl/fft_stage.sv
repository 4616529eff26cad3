module fft_stage #(
  parameter int WIDTH = dd_pkg::WORD_WIDTH,
  parameter int STAGE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic in_start_ahead,
  input  logic in_start,
  input  logic signed [WIDTH-1:0] in_real,
  input  logic signed [WIDTH-1:0] in_imag,
  output logic out_start_ahead,
  output logic out_start,
  output logic signed [WIDTH-1:0] out_real,
  output logic signed [WIDTH-1:0] out_imag
);

  localparam int SHIFT = 7 - 2 * STAGE;
  localparam bit TWIDDLE = STAGE < 3;
  localparam int LATENCY = (1 << SHIFT) + (1 << (SHIFT - 1)) + (TWIDDLE ? 5 : 2);
  localparam int OPEN_CYCLES = LATENCY + 257;
  localparam int COUNT_WIDTH = $clog2(OPEN_CYCLES);

  // pair clock gate
  // Open from the frame start through the cycle after the pair's last output. The delay
  // lines and position counters stop with the clock, so a frame sees consecutive cycles.
  // The last pair holds too few flops to pay for a gate and its count, and runs free.
  logic pair_clk;

  if (STAGE < 3) begin : gated
    logic [COUNT_WIDTH-1:0] pair_remaining;
    logic pair_gate_open;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_remaining <= '0;
        pair_gate_open <= 1'b0;
      end else if (in_start_ahead) begin
        pair_remaining <= COUNT_WIDTH'(OPEN_CYCLES - 1);
        pair_gate_open <= 1'b1;
      end else begin
        pair_gate_open <= pair_remaining != '0;
        if (pair_remaining != '0)
          pair_remaining <= pair_remaining - 1'b1;
      end
    end

    clock_gate #(.DRIVE(1)) u_pair_clock_gate (
      .clk(clk),
      .enable(pair_gate_open || !rst_n),
      .test_enable(test_enable),
      .gated_clk(pair_clk)
    );
  end else begin : free
    assign pair_clk = clk;
  end

  logic first_start;
  logic signed [WIDTH-1:0] first_real;
  logic signed [WIDTH-1:0] first_imag;
  logic second_start_ahead;
  logic second_start;
  logic signed [WIDTH-1:0] second_real;
  logic signed [WIDTH-1:0] second_imag;

  fft_butterfly #(
    .WIDTH(WIDTH),
    .SHIFT(SHIFT),
    .ROTATE(1'b0),
    .LEAD(0)
  ) first (
    .clk(pair_clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .in_start(in_start),
    .in_real(in_real),
    .in_imag(in_imag),
    .out_start_ahead(),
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
    .clk(pair_clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .in_start(first_start),
    .in_real(first_real),
    .in_imag(first_imag),
    .out_start_ahead(second_start_ahead),
    .out_start(second_start),
    .out_real(second_real),
    .out_imag(second_imag)
  );

  if (TWIDDLE) begin : twiddle
    fft_twiddle_multiply #(
      .WIDTH(WIDTH),
      .STAGE(STAGE)
    ) multiply (
      .clk(pair_clk),
      .rst_n(rst_n),
      .lead_start(second_start),
      .in_real(second_real),
      .in_imag(second_imag),
      .out_start_ahead(out_start_ahead),
      .out_start(out_start),
      .out_real(out_real),
      .out_imag(out_imag)
    );
  end else begin : direct
    assign out_start_ahead = second_start_ahead;
    assign out_start = second_start;
    assign out_real = second_real;
    assign out_imag = second_imag;
  end

endmodule
