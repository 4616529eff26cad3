module meas_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         measurement_valid,
  input  logic [117:0] measurement,
  output logic         meas_valid,
  output logic [127:0] meas_data,
  input  logic         meas_ready,
  output logic [31:0]  meas_count
);

  // sequence number and counters
  logic [15:0] formed;
  logic [15:0] lost;

  assign meas_count = {lost, formed};

  // output and holding registers
  // A transfer in the same cycle frees a register, so a measurement arriving then is not lost.
  logic         hold_valid;
  logic [127:0] hold_data;
  logic [127:0] arriving;
  logic         leaving;
  logic         output_free;
  logic         hold_free;

  assign arriving = {formed[9:0], measurement};
  assign leaving = meas_valid && meas_ready;
  assign output_free = !meas_valid || leaving;
  assign hold_free = !hold_valid || output_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meas_valid <= 1'b0;
      hold_valid <= 1'b0;
      formed <= 16'd0;
      lost <= 16'd0;
    end else begin
      if (output_free)
        meas_valid <= hold_valid || measurement_valid;
      if (output_free)
        hold_valid <= hold_valid && measurement_valid;
      else if (measurement_valid)
        hold_valid <= 1'b1;
      if (measurement_valid)
        formed <= formed + 16'd1;
      if (measurement_valid && !hold_free)
        lost <= lost + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && (hold_valid || measurement_valid))
      meas_data <= hold_valid ? hold_data : arriving;
    if (measurement_valid && (output_free ? hold_valid : !hold_valid))
      hold_data <= arriving;
  end

endmodule
