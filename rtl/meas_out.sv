module meas_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         measurement_busy,
  input  logic         measurement_valid,
  input  logic [117:0] measurement,
  output logic         meas_valid,
  output logic [127:0] meas_data,
  input  logic         meas_ready,
  output logic [31:0]  meas_count,
  output logic         meas_lost
);

  // sequence number and counters
  logic [15:0] formed;
  logic [15:0] lost;
  logic        losing;

  assign meas_count = {lost, formed};
  assign meas_lost = losing;

  // output and holding registers
  // The output register reloads only in a cycle after it has emptied, so meas_ready reaches meas_valid
  // alone and the port path stays short. A measurement that arrives while both registers are full is lost,
  // also in a cycle where the output leaves.
  logic         hold_valid;
  logic         output_full;
  logic [127:0] hold_data;
  logic [127:0] arriving;
  logic         output_free;
  logic         hold_moving;
  logic         hold_loading;

  assign arriving = {formed[9:0], measurement};
  assign output_free = !output_full;
  assign hold_moving = hold_valid && output_free;
  assign hold_loading = measurement_valid && (output_full != hold_valid);

  // handshake registers on the free clock, since meas_ready can end a transfer in any cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meas_valid <= 1'b0;
      output_full <= 1'b0;
    end else begin
      // output_full is meas_valid kept apart, so the port flop drives the pin alone
      if (output_free) begin
        meas_valid <= hold_valid || measurement_valid;
        output_full <= hold_valid || measurement_valid;
      end else if (meas_ready) begin
        meas_valid <= 1'b0;
        output_full <= 1'b0;
      end
    end
  end

  // register gate
  // The gate opens for the predictor's pipeline and measurement_valid, which cover every change of
  // the measurement and of the counts, and in each cycle after one with output_full, which covers
  // the cycle in which the output register has emptied and reloads.
  logic meas_gate_open;
  logic meas_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      meas_gate_open <= 1'b1;
    else
      meas_gate_open <= measurement_busy || measurement_valid || output_full;
  end

  clock_gate #(.DRIVE(1)) u_meas_clock_gate (
    .clk(clk),
    .enable(meas_gate_open || !rst_n),
    .test_enable(test_enable),
    .gated_clk(meas_clk)
  );

  always_ff @(posedge meas_clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      formed <= 16'd0;
      lost <= 16'd0;
      losing <= 1'b0;
    end else begin
      hold_valid <= (hold_valid && !hold_moving) || hold_loading;
      if (measurement_valid)
        formed <= formed + 16'd1;
      losing <= measurement_valid && output_full && hold_valid;
      if (losing && lost != 16'hFFFF)
        lost <= lost + 16'd1;
    end
  end

  // each register follows its source while it may take a new value
  always_ff @(posedge meas_clk) begin
    if (output_free)
      meas_data <= hold_valid ? hold_data : arriving;
    if (!(hold_valid && output_full))
      hold_data <= arriving;
  end

endmodule
