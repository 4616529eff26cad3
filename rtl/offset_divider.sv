module offset_divider #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [24:0]          dividend,
  input  logic [17:0]          divisor,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic                 busy,
  output logic [7:0]           quotient,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // two quotient bits per stage, four stages
  localparam int STAGES = 4;

  logic [STAGES:0]    valid;
  logic [17:0]        remainder [STAGES+1];
  logic [7:0]         rest [STAGES+1];
  logic [17:0]        denominator [STAGES+1];
  logic [7:0]         partial [STAGES+1];
  logic [TAG_WIDTH-1:0] tag [STAGES+1];

  // stage inputs
  // The dividend's upper part must be below the divisor, which holds because the quotient is at most 128.
  assign valid[0] = in_valid;
  assign remainder[0] = {1'b0, dividend[24:8]};
  assign rest[0] = dividend[7:0];
  assign denominator[0] = divisor;
  assign partial[0] = '0;
  assign tag[0] = in_tag;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [18:0] first_trial;
    logic [19:0] first_difference;
    logic        first_bit;
    logic [17:0] first_remainder;
    logic [18:0] second_trial;
    logic [19:0] second_difference;
    logic        second_bit;
    logic [17:0] second_remainder;

    // upper quotient bit
    assign first_trial = {remainder[s], rest[s][7]};
    assign first_difference = {1'b0, first_trial} - {2'b00, denominator[s]};
    assign first_bit = !first_difference[19];
    assign first_remainder = first_bit ? first_difference[17:0] : first_trial[17:0];

    // lower quotient bit
    assign second_trial = {first_remainder, rest[s][6]};
    assign second_difference = {1'b0, second_trial} - {2'b00, denominator[s]};
    assign second_bit = !second_difference[19];
    assign second_remainder = second_bit ? second_difference[17:0] : second_trial[17:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[s+1] <= 1'b0;
      end else begin
        valid[s+1] <= valid[s];
      end
    end

    always_ff @(posedge clk) begin
      remainder[s+1] <= second_remainder;
      rest[s+1] <= {rest[s][5:0], 2'b00};
      denominator[s+1] <= denominator[s];
      partial[s+1] <= {partial[s][5:0], first_bit, second_bit};
      tag[s+1] <= tag[s];
    end
  end

  assign out_valid = valid[STAGES];
  assign busy = |valid[STAGES:1];
  assign quotient = partial[STAGES];
  assign out_tag = tag[STAGES];

endmodule
