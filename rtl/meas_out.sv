module meas_out (
  input  logic         clk,
  input  logic         rst_n,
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meas_valid <= 1'b0;
      output_full <= 1'b0;
      hold_valid <= 1'b0;
      formed <= 16'd0;
      lost <= 16'd0;
      losing <= 1'b0;
    end else begin
      // output_full is meas_valid kept apart, so the port flop drives the pin alone
      if (output_free) begin
        meas_valid <= hold_valid || measurement_valid;
        output_full <= hold_valid || measurement_valid;
      end else if (meas_ready) begin
        meas_valid <= 1'b0;
        output_full <= 1'b0;
      end
      hold_valid <= (hold_valid && !hold_moving) || hold_loading;
      if (measurement_valid)
        formed <= formed + 16'd1;
      losing <= measurement_valid && output_full && hold_valid;
      if (losing && lost != 16'hFFFF)
        lost <= lost + 16'd1;
    end
  end

  // each register follows its source while it may take a new value
  always_ff @(posedge clk) begin
    if (output_free)
      meas_data <= hold_valid ? hold_data : arriving;
    if (!(hold_valid && output_full))
      hold_data <= arriving;
  end

endmodule
