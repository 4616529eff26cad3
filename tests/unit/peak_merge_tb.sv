module peak_merge_tb;

  localparam int DWELLS = 3000;
  localparam int MERGE_LATENCY = 2;
  localparam int CHAIN_LATENCY = 14;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_enable = 1'b0;
  logic        west_valid = 1'b0;
  logic        west_kind = 1'b0;
  logic [91:0] west_data = '0;
  logic        east_valid = 1'b0;
  logic        east_kind = 1'b0;
  logic [91:0] east_data = '0;
  logic        peak_ahead;
  logic        peak_valid;
  logic [91:0] peak_record;
  logic        read_valid;
  logic [15:0] read_data;

  peak_merge dut (.*);

  // the rest of the chain, for its latency
  logic              result_ahead;
  logic              result_valid;
  logic [15:0]       peak_value;
  logic [6:0]        peak_lag;
  logic [4:0]        peak_bin;
  logic signed [8:0] lag_offset;
  logic signed [8:0] bin_offset;
  logic              lag_flag;
  logic              bin_flag;
  logic              peak_saturated;
  logic              nco_valid;
  logic [31:0]       nco_carrier_freq;
  logic [31:0]       nco_code_freq;
  logic [15:0]       nco_code_phase;
  logic [31:0]       carrier_in_force;
  logic [15:0]       code_phase_in_force;
  logic              measurement_busy;
  logic              measurement_valid;
  logic [117:0]      measurement;

  peak_interp u_interp (.*);

  track_predict u_predict (
    .dwell_block(16'd7),
    .dwell_carrier(32'h12345678),
    .dwell_code_phase(16'h4321),
    .dwell_m1(4'd3),
    .aiding_shift(4'd10),
    .*
  );

  always #5 clk = !clk;

  logic [91:0] expected_peaks [$];
  int          expected_peak_cycles [$];
  int          expected_nco_cycles [$];
  logic [15:0] expected_reads [$];
  int          cycle = 0;
  int          peaks = 0;
  int          reads = 0;
  int          ties = 0;
  int          errors = 0;

  task automatic fail(input string text);
    if (errors < 20) begin
      $display("FAIL cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && peak_valid) begin
      if (expected_peaks.size() == 0) begin
        fail("unexpected peak");
      end else begin
        logic [91:0] want;
        int          due;
        want = expected_peaks.pop_front();
        due = expected_peak_cycles.pop_front();
        if (peak_record !== want) begin
          fail($sformatf("record %h, expected %h", peak_record, want));
        end
        if (cycle != due) begin
          fail($sformatf("peak at %0d, expected at %0d", cycle, due));
        end
        peaks++;
      end
    end
    if (rst_n && nco_valid) begin
      if (expected_nco_cycles.size() == 0 || expected_nco_cycles.pop_front() != cycle) begin
        fail("nco_valid not 14 cycles after the later record");
      end
    end
    if (rst_n && read_valid) begin
      if (expected_reads.size() == 0) begin
        fail("unexpected read data");
      end else begin
        logic [15:0] want;
        want = expected_reads.pop_front();
        if (read_data !== want) begin
          fail($sformatf("read data %h, expected %h", read_data, want));
        end
        reads++;
      end
    end
  end

  function automatic logic [91:0] random_record(input logic [1:0] partition);
    logic [91:0] record;
    record = 92'({$urandom, $urandom, $urandom});
    record[27:26] = partition;
    if ($urandom_range(0, 3) == 0) begin
      record[15:0] = 16'd1000;
    end
    return record;
  endfunction

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int dwell = 0; dwell < DWELLS; dwell++) begin
      logic [91:0] west_record;
      logic [91:0] east_record;
      logic [91:0] winner;
      int          west_time;
      int          east_time;
      int          last_time;
      int          start;

      // partitions out of the usual order now and then
      if (dwell % 50 == 49) begin
        west_record = random_record(2'd2);
        east_record = random_record(2'd1);
        west_record[15:0] = east_record[15:0];
      end else begin
        west_record = random_record({1'b0, 1'($urandom)});
        east_record = random_record({1'b1, 1'($urandom)});
      end
      if (west_record[15:0] > east_record[15:0]
          || (west_record[15:0] == east_record[15:0] && west_record[27:26] < east_record[27:26])) begin
        winner = west_record;
      end else begin
        winner = east_record;
      end
      if (west_record[15:0] == east_record[15:0]) begin
        ties++;
      end

      west_time = $urandom_range(0, 12);
      east_time = $urandom_range(0, 12);
      last_time = west_time > east_time ? west_time : east_time;
      start = cycle;
      expected_peaks.push_back(winner);
      expected_peak_cycles.push_back(start + last_time + MERGE_LATENCY);
      expected_nco_cycles.push_back(start + last_time + CHAIN_LATENCY);

      // records, and read beats on the free cycles
      for (int step = 0; step <= last_time + 1; step++) begin
        west_valid = 1'b0;
        east_valid = 1'b0;
        west_data = {92{1'($urandom)}};
        east_data = {92{1'($urandom)}};
        west_kind = 1'($urandom);
        east_kind = 1'($urandom);
        if (step == west_time) begin
          west_valid = 1'b1;
          west_kind = 1'b0;
          west_data = west_record;
        end else if (step == east_time && $urandom_range(0, 3) == 0) begin
          west_valid = 1'b1;
          west_kind = 1'b1;
          west_data = {76'd0, 16'($urandom)};
          expected_reads.push_back(west_data[15:0]);
        end
        if (step == east_time) begin
          east_valid = 1'b1;
          east_kind = 1'b0;
          east_data = east_record;
        end else if (!west_valid && $urandom_range(0, 3) == 0) begin
          east_valid = 1'b1;
          east_kind = 1'b1;
          east_data = {76'd0, 16'($urandom)};
          expected_reads.push_back(east_data[15:0]);
        end
        @(negedge clk);
      end
      west_valid = 1'b0;
      east_valid = 1'b0;
      repeat (CHAIN_LATENCY + $urandom_range(0, 4)) @(negedge clk);
    end

    repeat (CHAIN_LATENCY + 4) @(negedge clk);
    if (peaks != DWELLS || expected_reads.size() != 0 || expected_nco_cycles.size() != 0) begin
      fail($sformatf("%0d peaks for %0d dwells, %0d reads missing", peaks, DWELLS, expected_reads.size()));
    end
    if (errors == 0) begin
      $display("PASS peak_merge: %0d dwells (%0d ties), %0d reads, merge latency %0d, chain latency %0d",
               DWELLS, ties, reads, MERGE_LATENCY, CHAIN_LATENCY);
    end else begin
      $display("FAIL peak_merge: %0d errors", errors);
    end
    $finish;
  end

endmodule
