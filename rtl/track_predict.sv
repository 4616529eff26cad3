module track_predict (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               result_ahead,
  input  logic               result_valid,
  input  logic [15:0]        peak_value,
  input  logic [6:0]         peak_lag,
  input  logic [4:0]         peak_bin,
  input  logic signed [8:0]  lag_offset,
  input  logic signed [8:0]  bin_offset,
  input  logic               lag_flag,
  input  logic               bin_flag,
  input  logic               peak_saturated,
  input  logic [15:0]        dwell_block,
  input  logic [31:0]        dwell_carrier,
  input  logic [15:0]        dwell_code_phase,
  input  logic [3:0]         dwell_m1,
  input  logic [3:0]         aiding_shift,
  output logic               nco_valid,
  output logic [31:0]        nco_carrier_freq,
  output logic [31:0]        nco_code_freq,
  output logic [15:0]        nco_code_phase,
  output logic [31:0]        carrier_in_force,
  output logic [15:0]        code_phase_in_force,
  output logic               measurement_busy,
  output logic               measurement_valid,
  output logic [117:0]       measurement
);

  // predictor gate, open from result_valid until nco_valid falls
  logic predict_gate_open;
  logic predict_clk;
  logic measured_valid;
  logic stepped_valid;
  logic rated_valid;
  logic predicted_valid;

  assign measurement_busy = result_valid || measured_valid || stepped_valid || rated_valid || predicted_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      predict_gate_open <= 1'b1;
    else
      predict_gate_open <= result_ahead || measurement_busy;
  end

  clock_gate #(.DRIVE(1)) u_predict_clock_gate (
    .clk(clk),
    .enable(predict_gate_open || !rst_n),
    .test_enable(test_enable),
    .gated_clk(predict_clk)
  );

  // measured carrier and code phase
  // 256 (BIN - 16) and 256 (LAG - 64) are the index with its top bit inverted, read as signed and moved up a byte.
  logic [15:0] bin_term;
  logic [15:0] lag_term;
  logic [31:0] measured_carrier;
  logic [15:0] measured_code;
  logic [15:0] measured_block;

  assign bin_term = {{3{!peak_bin[4]}}, !peak_bin[4], peak_bin[3:0], 8'd0} + {{7{bin_offset[8]}}, bin_offset};
  assign lag_term = {!peak_lag[6], !peak_lag[6], peak_lag[5:0], 8'd0} + {{7{lag_offset[8]}}, lag_offset};

  always_ff @(posedge predict_clk) begin
    if (!rst_n) begin
      measured_valid <= 1'b0;
    end else begin
      measured_valid <= result_valid;
    end
  end

  always_ff @(posedge predict_clk) begin
    if (result_valid) begin
      measured_carrier <= {dwell_carrier[31:16] + bin_term, dwell_carrier[15:0]};
      measured_code <= dwell_code_phase + lag_term;
      measured_block <= dwell_block;
    end
  end

  // measurement fields
  // Results come at most once per dwell, so the fields are held from the result until the next one
  // rather than piped alongside the predictor.
  logic restart;

  always_ff @(posedge predict_clk) begin
    if (result_valid) begin
      measurement[15:0] <= dwell_block;
      measurement[31:16] <= peak_value;
      measurement[38:32] <= peak_lag;
      measurement[43:39] <= peak_bin;
      measurement[52:44] <= lag_offset;
      measurement[61:53] <= bin_offset;
      measurement[62] <= lag_flag;
      measurement[63] <= bin_flag;
      measurement[95:64] <= dwell_carrier;
      measurement[111:96] <= dwell_code_phase;
      measurement[115:112] <= dwell_m1;
      measurement[116] <= peak_saturated;
    end
  end

  assign measurement[117] = restart;

  // Held fields need results five cycles apart. Checks start eight cycles after the reset, since a
  // start state before it can hold any valid pattern.
  result_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    result_valid && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
      && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) && $past(rst_n, 8)
      |-> !$past(result_valid, 1) && !$past(result_valid, 2) && !$past(result_valid, 3) && !$past(result_valid, 4));

  // history of the last entry, its step and interval
  logic [1:0]  history_count;
  logic [31:0] last_carrier;
  logic [31:0] last_carrier_step;
  logic [15:0] last_code;
  logic [15:0] last_code_step;
  logic [15:0] last_block;
  logic [15:0] last_interval;
  logic [31:0] carrier_step;
  logic [15:0] code_step;
  logic [15:0] interval;
  logic        spaced;

  assign carrier_step = measured_carrier - last_carrier;
  assign code_step = measured_code - last_code;
  assign interval = measured_block - last_block;
  assign spaced = history_count[1] && interval == last_interval;

  always_ff @(posedge predict_clk) begin
    if (!rst_n) begin
      history_count <= 2'd0;
    end else if (measured_valid) begin
      if (!history_count[1]) begin
        history_count <= history_count + 2'd1;
      end else begin
        history_count <= spaced ? 2'd3 : 2'd1;
      end
    end
  end

  always_ff @(posedge predict_clk) begin
    if (measured_valid) begin
      last_carrier <= measured_carrier;
      last_carrier_step <= carrier_step;
      last_code <= measured_code;
      last_code_step <= code_step;
      last_block <= measured_block;
      last_interval <= interval;
    end
  end

  // rate inputs
  logic        stepped_spaced;
  logic [31:0] stepped_carrier;
  logic [30:0] stepped_carrier_step;
  logic [31:0] previous_carrier_step;
  logic [15:0] stepped_code;
  logic [14:0] stepped_code_step;
  logic [15:0] previous_code_step;

  always_ff @(posedge predict_clk) begin
    if (!rst_n) begin
      stepped_valid <= 1'b0;
    end else begin
      stepped_valid <= measured_valid;
    end
  end

  always_ff @(posedge predict_clk) begin
    if (measured_valid) begin
      stepped_spaced <= spaced;
      restart <= !spaced;
      stepped_carrier <= measured_carrier;
      stepped_carrier_step <= carrier_step[30:0];
      previous_carrier_step <= last_carrier_step;
      stepped_code <= measured_code;
      stepped_code_step <= code_step[14:0];
      previous_code_step <= last_code_step;
    end
  end

  // held rates
  // With three entries A' - A2 = 2 (A2 - A1) - (A1 - A0), and A' = A2 + rate in either case.
  logic [31:0] rated_carrier;
  logic [15:0] rated_code;
  logic [31:0] carrier_rate;
  logic [15:0] code_rate;

  always_ff @(posedge predict_clk) begin
    if (!rst_n) begin
      rated_valid <= 1'b0;
      carrier_rate <= '0;
      code_rate <= '0;
    end else begin
      rated_valid <= stepped_valid;
      if (stepped_valid && stepped_spaced) begin
        carrier_rate <= {stepped_carrier_step, 1'b0} - previous_carrier_step;
        code_rate <= {stepped_code_step, 1'b0} - previous_code_step;
      end
    end
  end

  always_ff @(posedge predict_clk) begin
    if (stepped_valid) begin
      rated_carrier <= stepped_carrier;
      rated_code <= stepped_code;
    end
  end

  // prediction
  logic [31:0] predicted_carrier;
  logic [15:0] predicted_code;

  always_ff @(posedge predict_clk) begin
    if (!rst_n) begin
      predicted_valid <= 1'b0;
    end else begin
      predicted_valid <= rated_valid;
    end
  end

  always_ff @(posedge predict_clk) begin
    if (rated_valid) begin
      predicted_carrier <= rated_carrier + carrier_rate;
      predicted_code <= rated_code + code_rate;
    end
  end

  // nco words
  always_ff @(posedge predict_clk) begin
    if (!rst_n) begin
      nco_valid <= 1'b0;
      measurement_valid <= 1'b0;
      nco_carrier_freq <= '0;
      nco_code_freq <= '0;
      nco_code_phase <= '0;
    end else begin
      nco_valid <= predicted_valid;
      measurement_valid <= predicted_valid;
      if (predicted_valid) begin
        nco_carrier_freq <= predicted_carrier;
        nco_code_freq <= $signed(predicted_carrier) >>> aiding_shift;
        nco_code_phase <= predicted_code;
      end
    end
  end

  assign carrier_in_force = nco_carrier_freq;
  assign code_phase_in_force = nco_code_phase;

endmodule
