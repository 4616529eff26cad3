module beat_decoder
  import dd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [BEAT_WIDTH-1:0] beat,

  output logic                  block_write,
  output logic                  block_first,
  output logic                  block_last,
  output logic [4:0]            block_mag_shift,

  output logic                  sample_ahead,
  output logic                  sample_valid,
  output logic                  sample_first,
  output logic [7:0]            sample_i,
  output logic [7:0]            sample_q,

  output logic                  code_ahead,
  output logic                  code_valid,
  output logic [2:0]            code_pass,
  output logic [7:0]            code_bin,
  output logic [15:0]           code_real,
  output logic [15:0]           code_imag,
  output logic [3:0]            code_shift,

  output logic                  read_valid,
  output logic [6:0]            read_lag,
  output logic [2:0]            read_bin,
  output logic [1:0]            read_part
);

  logic [2:0]  beat_type;
  logic [36:0] payload;
  logic        is_header;
  logic        is_sample;
  logic        is_code;
  logic        is_read;
  logic [7:0]  sample_count;
  logic [10:0] code_count;
  logic [3:0]  prod_shift;

  assign beat_type = beat[39:37];
  assign payload = beat[36:0];
  assign is_header = beat_type == BEAT_HEADER;
  assign is_sample = beat_type == BEAT_SAMPLE;
  assign is_code = beat_type == BEAT_CODE;
  assign is_read = beat_type == BEAT_READ;

  // block flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_write <= 1'b0;
      block_first <= 1'b0;
      block_last <= 1'b0;
      prod_shift <= 4'd0;
      block_mag_shift <= 5'd0;
    end else if (is_header) begin
      block_write <= payload[16];
      block_first <= payload[17];
      block_last <= payload[18];
      prod_shift <= payload[22:19];
      block_mag_shift <= payload[27:23];
    end
  end

  // beat counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_count <= 8'd0;
      code_count <= 11'd0;
    end else if (is_header) begin
      sample_count <= 8'd0;
      code_count <= 11'd0;
    end else begin
      if (is_sample)
        sample_count <= sample_count + 8'd1;
      if (is_code)
        code_count <= code_count + 11'd1;
    end
  end

  // decoded beat
  assign sample_ahead = is_sample;
  assign code_ahead = is_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      code_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      sample_valid <= is_sample;
      code_valid <= is_code;
      read_valid <= is_read;
    end
  end

  always_ff @(posedge clk) begin
    sample_first <= sample_count == 8'd0;
    sample_i <= payload[7:0];
    sample_q <= payload[15:8];
    code_pass <= code_count[10:8];
    code_bin <= code_count[7:0];
    code_real <= payload[15:0];
    code_imag <= payload[31:16];
    code_shift <= prod_shift;
    read_lag <= payload[6:0];
    read_bin <= payload[9:7];
    read_part <= payload[11:10];
  end

endmodule
