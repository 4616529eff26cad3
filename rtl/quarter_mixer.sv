module quarter_mixer
  import dd_pkg::*;
#(
  parameter int INPUT_DELAY = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  logic [1:0]                   part_id,
  input  logic                         sample_ahead,
  input  logic                         sample_valid,
  input  logic                         sample_first,
  input  logic signed [7:0]            sample_i,
  input  logic signed [7:0]            sample_q,
  output logic                         mixed_valid,
  output logic                         mixed_first,
  output logic signed [WORD_WIDTH-1:0] mixed_real,
  output logic signed [WORD_WIDTH-1:0] mixed_imag
);

  localparam int W = WORD_WIDTH;
  localparam int STAGES = INPUT_DELAY + 1;

  // clock gate
  // Open from the first sample through the cycle after the last mixed output.
  logic mixer_busy;
  logic mixer_gate_open;
  logic mixer_clk;

  clock_gate #(.DRIVE(1)) u_mixer_clock_gate (
    .clk         (clk),
    .enable      (mixer_gate_open || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (mixer_clk)
  );

  logic              valid_pipe [STAGES];
  logic              first_pipe [STAGES];
  logic signed [7:0] i_pipe [STAGES];
  logic signed [7:0] q_pipe [STAGES];

  // input delay and twiddle stage
  always_ff @(posedge mixer_clk) begin
    for (int s = 0; s < STAGES; s++) begin
      if (!rst_n)
        valid_pipe[s] <= 1'b0;
      else if (s == 0)
        valid_pipe[s] <= sample_valid;
      else
        valid_pipe[s] <= valid_pipe[s-1];
    end
  end

  always_ff @(posedge mixer_clk) begin
    for (int s = 0; s < STAGES; s++) begin
      if (s == 0) begin
        first_pipe[s] <= sample_first;
        i_pipe[s] <= sample_i;
        q_pipe[s] <= sample_q;
      end else begin
        first_pipe[s] <= first_pipe[s-1];
        i_pipe[s] <= i_pipe[s-1];
        q_pipe[s] <= q_pipe[s-1];
      end
    end
  end

  // twiddle index (m n) mod 256
  logic       index_valid;
  logic       index_first;
  logic [7:0] phase;
  logic [7:0] step;
  logic [7:0] index;

  generate
    if (INPUT_DELAY == 0) begin : g_direct
      assign index_valid = sample_valid;
      assign index_first = sample_first;
    end else begin : g_delayed
      assign index_valid = valid_pipe[STAGES-2];
      assign index_first = first_pipe[STAGES-2];
    end
  endgenerate

  assign step = {3'b000, part_id, 3'b000} - 8'd12;
  assign index = index_first ? 8'd0 : phase;

  always_ff @(posedge mixer_clk)
    if (index_valid)
      phase <= index + step;

  logic signed [W-1:0] twiddle_real;
  logic signed [W-1:0] twiddle_imag;

  twiddle_rom u_twiddle (
    .clk       (mixer_clk),
    .index     (index),
    .real_part (twiddle_real),
    .imag_part (twiddle_imag)
  );

  // products
  logic                  product_valid;
  logic                  product_first;
  logic signed [W+7:0]   i_real;
  logic signed [W+7:0]   q_imag;
  logic signed [W+7:0]   i_imag;
  logic signed [W+7:0]   q_real;

  always_ff @(posedge mixer_clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= valid_pipe[STAGES-1];
  end

  always_ff @(posedge mixer_clk) begin
    product_first <= first_pipe[STAGES-1];
    i_real <= i_pipe[STAGES-1] * twiddle_real;
    q_imag <= q_pipe[STAGES-1] * twiddle_imag;
    i_imag <= i_pipe[STAGES-1] * twiddle_imag;
    q_real <= q_pipe[STAGES-1] * twiddle_real;
  end

  // sums rounded by 7 bits
  localparam logic signed [W+8:0] HALF = 64;

  logic signed [W+8:0] sum_real;
  logic signed [W+8:0] sum_imag;

  assign sum_real = i_real - q_imag + HALF;
  assign sum_imag = i_imag + q_real + HALF;

  always_ff @(posedge mixer_clk) begin
    if (!rst_n)
      mixed_valid <= 1'b0;
    else
      mixed_valid <= product_valid;
  end

  always_ff @(posedge mixer_clk) begin
    mixed_first <= product_first;
    mixed_real <= sum_real[W+6:7];
    mixed_imag <= sum_imag[W+6:7];
  end

  // gate enable from the valid pipeline
  always_comb begin
    mixer_busy = sample_ahead || sample_valid || product_valid || mixed_valid;
    for (int s = 0; s < STAGES; s++)
      mixer_busy = mixer_busy || valid_pipe[s];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      mixer_gate_open <= 1'b0;
    else
      mixer_gate_open <= mixer_busy;
  end

endmodule
