module peak_interp_tb;

  localparam int MAXIMUM_CASES = 8192;
  localparam int LATENCY = 7;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              test_enable = 1'b0;
  logic              peak_ahead = 1'b0;
  logic [91:0]       record_ahead = '0;
  logic              peak_valid = 1'b0;
  logic [91:0]       peak_record = '0;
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

  peak_interp dut (.*);

  always #5 clk = !clk;

  // the record and its valid come a cycle after peak_ahead, as from the merge
  always @(posedge clk) begin
    peak_valid <= peak_ahead;
    peak_record <= record_ahead;
  end

  logic [159:0] cases [MAXIMUM_CASES];
  logic [48:0]  expected [$];
  int           issued [$];
  int           case_count = 0;
  int           checked = 0;
  int           errors = 0;
  int           cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && peak_valid) begin
      issued.push_back(cycle);
    end
  end

  // compare in order of issue
  always @(posedge clk) begin
    if (rst_n && result_valid) begin
      logic [48:0] want;
      logic [48:0] got;
      int          sent;
      if (expected.size() == 0) begin
        $display("FAIL unexpected result at cycle %0d", cycle);
        errors++;
      end else begin
        want = expected.pop_front();
        sent = issued.pop_front();
        got = {peak_saturated, bin_flag, lag_flag, bin_offset, lag_offset, peak_bin, peak_lag, peak_value};
        if (cycle - sent != LATENCY) begin
          $display("FAIL latency %0d, expected %0d", cycle - sent, LATENCY);
          errors++;
        end
        if (got !== want) begin
          if (errors < 20) begin
            $display("FAIL case %0d: value %0d lag %0d bin %0d lag_offset %0d bin_offset %0d flags %b%b sat %b",
                     checked, peak_value, peak_lag, peak_bin, lag_offset, bin_offset, lag_flag, bin_flag,
                     peak_saturated);
            $display("     expected value %0d lag %0d bin %0d lag_offset %0d bin_offset %0d flags %b%b sat %b",
                     want[15:0], want[22:16], want[27:23], $signed(want[36:28]), $signed(want[45:37]),
                     want[46], want[47], want[48]);
          end
          errors++;
        end
        checked++;
      end
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/peak_interp/cases.hex";
    end
    $readmemh(path, cases);
    while (case_count < MAXIMUM_CASES && cases[case_count][159:156] === 4'h1) begin
      case_count++;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // back to back in the first pass, with random gaps in the second, and in the third with gaps
    // that let the pipeline's clock gate close between records
    for (int pass = 0; pass < 3; pass++) begin
      for (int index = 0; index < case_count; index++) begin
        peak_ahead = 1'b1;
        record_ahead = cases[index][155:64];
        expected.push_back(cases[index][48:0]);
        @(negedge clk);
        peak_ahead = 1'b0;
        record_ahead = {92{pass[0]}};
        if (pass == 1) begin
          repeat ($urandom_range(0, 3)) @(negedge clk);
        end else if (pass == 2) begin
          repeat ($urandom_range(0, 12)) @(negedge clk);
        end
      end
    end

    repeat (LATENCY + 5) @(negedge clk);
    if (case_count == 0 || checked != 3 * case_count || expected.size() != 0) begin
      $display("FAIL %0d results for %0d cases", checked, 3 * case_count);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS peak_interp: %0d cases, three passes, %0d results, latency %0d, %0d cycles", case_count, checked, LATENCY, cycle);
    end else begin
      $display("FAIL peak_interp: %0d errors in %0d results", errors, checked);
    end
    $finish;
  end

endmodule
