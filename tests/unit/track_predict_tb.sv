module track_predict_tb;

  localparam int MAXIMUM_STEPS = 4096;
  localparam int LATENCY = 5;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               test_enable = 1'b0;
  logic               result_ahead = 1'b0;
  logic               result_valid = 1'b0;
  logic [15:0]        peak_value = '0;
  logic [6:0]         peak_lag = '0;
  logic [4:0]         peak_bin = '0;
  logic signed [8:0]  lag_offset = '0;
  logic signed [8:0]  bin_offset = '0;
  logic               lag_flag = 1'b0;
  logic               bin_flag = 1'b0;
  logic               peak_saturated = 1'b0;
  logic [15:0]        dwell_block = '0;
  logic [31:0]        dwell_carrier = '0;
  logic [15:0]        dwell_code_phase = '0;
  logic [3:0]         dwell_m1 = '0;
  logic [3:0]         aiding_shift = '0;
  logic               nco_valid;
  logic [31:0]        nco_carrier_freq;
  logic [31:0]        nco_code_freq;
  logic [15:0]        nco_code_phase;
  logic [31:0]        carrier_in_force;
  logic [15:0]        code_phase_in_force;
  logic               measurement_busy;
  logic               measurement_valid;
  logic [117:0]       measurement;

  track_predict dut (.*);

  always #5 clk = !clk;

  logic [143:0] inputs [MAXIMUM_STEPS];
  logic [199:0] outputs [MAXIMUM_STEPS];
  int           step_count = 0;
  int           checked = 0;
  int           errors = 0;
  int           cycle = 0;
  int           issued = -1;
  int           current = 0;
  logic [79:0]  held_words = '0;
  logic         running = 1'b0;

  task automatic fail(input string text);
    if (errors < 20) begin
      $display("FAIL step %0d: %s", current, text);
    end
    errors++;
  endtask

  // outputs against the expected words
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && result_valid) begin
      issued = cycle;
    end
    if (rst_n && nco_valid) begin
      logic [199:0] want;
      want = outputs[current];
      if (issued < 0 || cycle - issued != LATENCY) begin
        fail($sformatf("nco_valid %0d cycles after the result", cycle - issued));
      end
      issued = -1;
      if (!measurement_valid) begin
        fail("measurement_valid not with nco_valid");
      end
      if (nco_carrier_freq !== want[31:0]) begin
        fail($sformatf("carrier %h, expected %h", nco_carrier_freq, want[31:0]));
      end
      if (nco_code_freq !== want[63:32]) begin
        fail($sformatf("code frequency %h, expected %h (shift %0d)", nco_code_freq, want[63:32], aiding_shift));
      end
      if (nco_code_phase !== want[79:64]) begin
        fail($sformatf("code phase %h, expected %h", nco_code_phase, want[79:64]));
      end
      if (measurement !== want[197:80]) begin
        fail($sformatf("measurement %h, expected %h", measurement, want[197:80]));
      end
      checked++;
    end else if (rst_n && measurement_valid) begin
      fail("measurement_valid without nco_valid");
    end
  end

  // words hold between pulses and match the words in force
  always @(posedge clk) begin
    if (carrier_in_force !== nco_carrier_freq || code_phase_in_force !== nco_code_phase) begin
      fail("words in force differ from the last issued words");
    end
    if (running && !nco_valid && {nco_carrier_freq, nco_code_freq, nco_code_phase} !== held_words) begin
      fail("words changed without nco_valid");
    end
    held_words <= {nco_carrier_freq, nco_code_freq, nco_code_phase};
    running <= rst_n;
  end

  initial begin
    string path;
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/track_predict";
    end
    $readmemh({path, "/inputs.hex"}, inputs);
    $readmemh({path, "/expected.hex"}, outputs);
    while (step_count < MAXIMUM_STEPS && inputs[step_count][128] === 1'b1) begin
      step_count++;
    end

    for (int index = 0; index < step_count; index++) begin
      logic       reset_before;
      logic [5:0] gap;
      current = index;
      {reset_before, gap, aiding_shift, dwell_m1, dwell_code_phase, dwell_carrier, dwell_block,
       peak_value, peak_lag, peak_bin, lag_offset, bin_offset, lag_flag, bin_flag, peak_saturated}
          = inputs[index][127:0];

      // reset with random inputs, then words of 0
      if (reset_before) begin
        @(negedge clk);
        rst_n = 1'b0;
        result_ahead = 1'b1;
        result_valid = 1'b1;
        repeat (3) @(negedge clk);
        result_ahead = 1'b0;
        result_valid = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        if (nco_valid || measurement_valid || nco_carrier_freq != 0 || nco_code_freq != 0 || nco_code_phase != 0) begin
          fail("outputs not cleared by reset");
        end
      end

      // result_ahead leads the result by a cycle, as from the interpolator
      result_ahead = 1'b1;
      @(negedge clk);
      result_ahead = 1'b0;
      result_valid = 1'b1;
      @(negedge clk);
      result_valid = 1'b0;
      peak_value = 16'hdead;
      lag_offset = '1;
      repeat (int'(gap)) @(negedge clk);
      if (issued >= 0) begin
        repeat (LATENCY) @(negedge clk);
      end
    end

    repeat (LATENCY + 4) @(negedge clk);
    if (step_count == 0 || checked != step_count) begin
      $display("FAIL %0d results for %0d steps", checked, step_count);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS track_predict: %0d steps, latency %0d, %0d cycles", step_count, LATENCY, cycle);
    end else begin
      $display("FAIL track_predict: %0d errors in %0d steps", errors, checked);
    end
    $finish;
  end

endmodule
