module peak_interp (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              peak_ahead,
  input  logic              peak_valid,
  input  logic [91:0]       peak_record,
  output logic              result_ahead,
  output logic              result_valid,
  output logic [15:0]       peak_value,
  output logic [6:0]        peak_lag,
  output logic [4:0]        peak_bin,
  output logic signed [8:0] lag_offset,
  output logic signed [8:0] bin_offset,
  output logic              lag_flag,
  output logic              bin_flag,
  output logic              peak_saturated
);

  localparam logic [15:0] FULL_SCALE = 16'hffff;

  // pipeline gate, open from peak_valid until result_valid falls
  logic interp_gate_open;
  logic interp_clk;
  logic first_valid;
  logic second_valid;
  logic divider_busy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      interp_gate_open <= 1'b1;
    else
      interp_gate_open <= peak_ahead || peak_valid || first_valid || second_valid || divider_busy;
  end

  clock_gate #(.DRIVE(1)) u_interp_clock_gate (
    .clk(clk),
    .enable(interp_gate_open || !rst_n),
    .test_enable(test_enable),
    .gated_clk(interp_clk)
  );

  // record fields
  logic [15:0] centre;
  logic [6:0]  lag;
  logic [4:0]  bin;
  logic [15:0] lag_lower;
  logic [15:0] lag_higher;
  logic [15:0] bin_lower;
  logic [15:0] bin_higher;

  assign centre = peak_record[15:0];
  assign lag = peak_record[22:16];
  assign bin = {peak_record[27:26], peak_record[25:23]};
  assign lag_lower = peak_record[43:28];
  assign lag_higher = peak_record[59:44];
  assign bin_lower = peak_record[75:60];
  assign bin_higher = peak_record[91:76];

  // absent and saturated cells
  logic centre_saturated;
  logic lag_skip;
  logic bin_skip;

  assign centre_saturated = centre == FULL_SCALE;
  assign lag_skip = centre_saturated || lag_lower == FULL_SCALE || lag_higher == FULL_SCALE
                    || lag == 7'd0 || lag == 7'd127;
  assign bin_skip = centre_saturated || bin_lower == FULL_SCALE || bin_higher == FULL_SCALE
                    || bin == 5'd0 || bin == 5'd31;

  // first stage: differences and curvature
  // The peak is the largest cell of the map, so the curvature is never negative and fits 17 bits.
  logic        lag_negative;
  logic [15:0] lag_difference;
  logic [16:0] lag_curvature;
  logic        bin_negative;
  logic [15:0] bin_difference;
  logic [16:0] bin_curvature;
  logic        first_lag_skip;
  logic        first_bin_skip;
  logic [15:0] first_value;
  logic [6:0]  first_lag;
  logic [4:0]  first_bin;
  logic        first_saturated;

  always_ff @(posedge interp_clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= peak_valid;
    end
  end

  always_ff @(posedge interp_clk) begin
    lag_negative <= lag_lower > lag_higher;
    lag_difference <= lag_lower > lag_higher ? lag_lower - lag_higher : lag_higher - lag_lower;
    lag_curvature <= {centre, 1'b0} - {1'b0, lag_lower} - {1'b0, lag_higher};
    bin_negative <= bin_lower > bin_higher;
    bin_difference <= bin_lower > bin_higher ? bin_lower - bin_higher : bin_higher - bin_lower;
    bin_curvature <= {centre, 1'b0} - {1'b0, bin_lower} - {1'b0, bin_higher};
    first_lag_skip <= lag_skip;
    first_bin_skip <= bin_skip;
    first_value <= centre;
    first_lag <= lag;
    first_bin <= bin;
    first_saturated <= centre_saturated;
  end

  // second stage: dividend 256 |R - L| + D over divisor 2 D
  logic [24:0] lag_dividend;
  logic [17:0] lag_divisor;
  logic [24:0] bin_dividend;
  logic [17:0] bin_divisor;
  logic        second_lag_negative;
  logic        second_lag_skip;
  logic        second_bin_negative;
  logic        second_bin_skip;
  logic [15:0] second_value;
  logic [6:0]  second_lag;
  logic [4:0]  second_bin;
  logic        second_saturated;

  always_ff @(posedge interp_clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge interp_clk) begin
    lag_dividend <= {1'b0, lag_difference, 8'd0} + {8'd0, lag_curvature};
    lag_divisor <= {lag_curvature, 1'b0};
    bin_dividend <= {1'b0, bin_difference, 8'd0} + {8'd0, bin_curvature};
    bin_divisor <= {bin_curvature, 1'b0};
    second_lag_negative <= lag_negative;
    second_lag_skip <= first_lag_skip || lag_curvature == 17'd0;
    second_bin_negative <= bin_negative;
    second_bin_skip <= first_bin_skip || bin_curvature == 17'd0;
    second_value <= first_value;
    second_lag <= first_lag;
    second_bin <= first_bin;
    second_saturated <= first_saturated;
  end

  // dividers
  localparam int TAG_WIDTH = 16 + 7 + 5 + 1 + 2;

  logic                 divided_valid;
  logic [7:0]           lag_quotient;
  logic [7:0]           bin_quotient;
  logic [TAG_WIDTH-1:0] lag_tag;
  logic [1:0]           bin_tag;

  offset_divider #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_lag_divider (
    .clk(interp_clk),
    .rst_n(rst_n),
    .in_valid(second_valid),
    .dividend(lag_dividend),
    .divisor(lag_divisor),
    .in_tag({second_value, second_lag, second_bin, second_saturated, second_lag_negative, second_lag_skip}),
    .out_valid(divided_valid),
    .busy(divider_busy),
    .quotient(lag_quotient),
    .out_tag(lag_tag)
  );

  offset_divider #(
    .TAG_WIDTH(2)
  ) u_bin_divider (
    .clk(interp_clk),
    .rst_n(rst_n),
    .in_valid(second_valid),
    .dividend(bin_dividend),
    .divisor(bin_divisor),
    .in_tag({second_bin_negative, second_bin_skip}),
    .out_valid(),
    .busy(),
    .quotient(bin_quotient),
    .out_tag(bin_tag)
  );

  // signed offsets
  logic [15:0] divided_value;
  logic [6:0]  divided_lag;
  logic [4:0]  divided_bin;
  logic        divided_saturated;
  logic        divided_lag_negative;
  logic        divided_lag_skip;
  logic        divided_bin_negative;
  logic        divided_bin_skip;
  logic [8:0]  lag_magnitude;
  logic [8:0]  bin_magnitude;

  assign {divided_value, divided_lag, divided_bin, divided_saturated, divided_lag_negative, divided_lag_skip} = lag_tag;
  assign {divided_bin_negative, divided_bin_skip} = bin_tag;
  assign lag_magnitude = divided_lag_skip ? 9'd0 : {1'b0, lag_quotient};
  assign bin_magnitude = divided_bin_skip ? 9'd0 : {1'b0, bin_quotient};

  assign result_ahead = divided_valid;

  always_ff @(posedge interp_clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= divided_valid;
    end
  end

  always_ff @(posedge interp_clk) begin
    peak_value <= divided_value;
    peak_lag <= divided_lag;
    peak_bin <= divided_bin;
    peak_saturated <= divided_saturated;
    lag_offset <= divided_lag_negative ? -lag_magnitude : lag_magnitude;
    bin_offset <= divided_bin_negative ? -bin_magnitude : bin_magnitude;
    lag_flag <= divided_lag_skip;
    bin_flag <= divided_bin_skip;
  end

endmodule
