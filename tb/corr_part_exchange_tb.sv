`timescale 1ns/1ps

module corr_part_exchange_tb;
  import dd_pkg::*;

  localparam int ERROR_LIMIT = 20;
  localparam int READ_TIMEOUT = 200;
  localparam int RECORD_TIMEOUT = 3000;
  localparam int DWELLS = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] part_id = 2'd0;
  logic [BEAT_WIDTH-1:0] bc_in_data = '0;
  logic [BEAT_WIDTH-1:0] bc_out_data;
  logic rc_out_valid;
  logic rc_out_kind;
  logic [RECORD_WIDTH-1:0] rc_out_data;
  logic [PART_CHAINS-1:0] scan_out;

  // neighbour ports, index 0 inner and 1 outer
  logic lag_out_valid [2];
  logic [6:0] lag_out [2];
  logic lag_in_valid [2] = '{1'b0, 1'b0};
  logic [6:0] lag_in [2] = '{7'd0, 7'd0};
  logic value_out_valid [2];
  logic [15:0] value_out [2];
  logic value_in_valid [2] = '{1'b0, 1'b0};
  logic [15:0] value_in [2] = '{16'd0, 16'd0};

  corr_part dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .part_id             (part_id),
    .scan_en             (1'b0),
    .scan_in             ('0),
    .scan_out            (scan_out),
    .bc_in_data          (bc_in_data),
    .bc_out_data         (bc_out_data),
    .rc_in_valid         (1'b0),
    .rc_in_kind          (1'b0),
    .rc_in_data          ('0),
    .rc_out_valid        (rc_out_valid),
    .rc_out_kind         (rc_out_kind),
    .rc_out_data         (rc_out_data),
    .nxi_lag_out_valid   (lag_out_valid[0]),
    .nxi_lag_out         (lag_out[0]),
    .nxi_lag_in_valid    (lag_in_valid[0]),
    .nxi_lag_in          (lag_in[0]),
    .nxi_value_out_valid (value_out_valid[0]),
    .nxi_value_out       (value_out[0]),
    .nxi_value_in_valid  (value_in_valid[0]),
    .nxi_value_in        (value_in[0]),
    .nxo_lag_out_valid   (lag_out_valid[1]),
    .nxo_lag_out         (lag_out[1]),
    .nxo_lag_in_valid    (lag_in_valid[1]),
    .nxo_lag_in          (lag_in[1]),
    .nxo_value_out_valid (value_out_valid[1]),
    .nxo_value_out       (value_out[1]),
    .nxo_value_in_valid  (value_in_valid[1]),
    .nxo_value_in        (value_in[1])
  );

  // run state
  int errors = 0;
  longint cycle = 0;
  real period_ns = 0.941;
  int high_ps = 470;
  int low_ps = 471;
  int seed = 1;
  int part = 0;
  bit checks_on = 1'b0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in partition %0d", errors, part);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endtask

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(low_ps / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (cycle > 400000) begin
      fail("watchdog: run still going after 400000 cycles");
      finish_run();
    end
  end

  // partitions 2 and 3 have the lower side inner, and 0 and 3 have no outer neighbour
  function automatic bit side_present(input int side);
    return side == 0 || part == 1 || part == 2;
  endfunction

  function automatic bit side_is_lower(input int side);
    return (part >= 2) ? side == 0 : side == 1;
  endfunction

  // The neighbours answer in the cycle after the partition's lag, as a neighbour that wrote its
  // last cell earlier may, so the exchange ends well before the partition's own neighbour reads.
  int answer_value [2];
  bit answer_due [2] = '{1'b0, 1'b0};
  int lag_count [2];
  int sent_lag [2];
  int asked_lag [2];
  int reply_count [2];
  int reply_value [2];
  int reply_lag [2];

  always @(negedge clk) begin
    for (int side = 0; side < 2; side++) begin
      value_in_valid[side] = 1'b0;
      if (checks_on && rst_n) begin
        if ($isunknown({lag_out_valid[side], value_out_valid[side]})) begin
          fail($sformatf("unknown exchange valid on side %0d", side));
        end else begin
          if (answer_due[side]) begin
            value_in_valid[side] = 1'b1;
            value_in[side] = 16'(answer_value[side]);
            answer_due[side] = 1'b0;
          end
          if (lag_out_valid[side]) begin
            lag_count[side]++;
            sent_lag[side] = int'(lag_out[side]);
            answer_due[side] = side_present(side);
          end
          if (value_out_valid[side]) begin
            reply_count[side]++;
            reply_value[side] = int'(value_out[side]);
            reply_lag[side] = asked_lag[side];
          end
        end
      end
    end
  end

  // return chain
  logic [RECORD_WIDTH-1:0] records [$];
  int read_answers [$];

  always @(negedge clk) begin
    if (checks_on && rst_n) begin
      if ($isunknown(rc_out_valid)) begin
        fail("rc_out_valid is unknown");
      end else if (rc_out_valid) begin
        if (rc_out_kind == RC_PEAK) begin
          records.push_back(rc_out_data);
        end else begin
          if (rc_out_data[RECORD_WIDTH-1:16] != '0) fail("read data with upper bits set");
          read_answers.push_back(int'(rc_out_data[15:0]));
        end
      end
      if (scan_out !== '0) fail("scan_out is not low in operation");
    end
  end

  // broadcast, driven a quarter period after the rising edge
  task automatic send(input logic [BEAT_WIDTH-1:0] beat);
    bc_in_data = beat;
    @(posedge clk);
    #(high_ps / 2000.0);
  endtask

  task automatic idle(input int count);
    repeat (count) send('0);
  endtask

  logic [7:0] sample_i [256];
  logic [7:0] sample_q [256];
  logic [15:0] code_real [256];
  logic [15:0] code_imag [256];

  task automatic send_block(input int number, input int prod_shift, input int mag_shift);
    send({BEAT_HEADER, 9'd0, 5'(mag_shift), 4'(prod_shift), 1'b1, 1'b1, 1'b1, 16'(number)});
    for (int n = 0; n < 256; n++) send({BEAT_SAMPLE, 21'd0, sample_q[n], sample_i[n]});
    idle(320);
    for (int c = 0; c < 2048; c++) send({BEAT_CODE, 5'd0, code_imag[c % 256], code_real[c % 256]});
  endtask

  task automatic read_cell(input int bin, input int lag, output int value);
    int waited;
    send({BEAT_READ, 25'd0, 2'(part), 3'(bin), 7'(lag)});
    waited = 0;
    while (read_answers.size() == 0 && waited < READ_TIMEOUT) begin
      send('0);
      waited++;
    end
    value = -1;
    if (read_answers.size() == 0) begin
      fail($sformatf("no answer to the read of bin %0d lag %0d", bin, lag));
    end else begin
      value = read_answers.pop_front();
      if (read_answers.size() != 0) fail("more than one read answer");
    end
  endtask

  function automatic string show(input logic [RECORD_WIDTH-1:0] record);
    return $sformatf("value %0d part %0d bin %0d lag %0d minus %0d plus %0d lower %0d higher %0d",
                     record[15:0], record[27:26], record[25:23], record[22:16],
                     record[43:28], record[59:44], record[75:60], record[91:76]);
  endfunction

  // record of one dwell against the map read back and the neighbours' answers
  int cells [8][128];

  task automatic check_dwell(input int dwell);
    logic [RECORD_WIDTH-1:0] want;
    int best_value;
    int best_bin;
    int best_lag;
    int minus;
    int plus;
    int lower;
    int higher;
    int distinct;
    for (int b = 0; b < 8; b++)
      for (int l = 0; l < 128; l++)
        read_cell(b, l, cells[b][l]);

    // peak of lowest bin, then lowest lag, among equal values
    best_value = -1;
    best_bin = 0;
    best_lag = 0;
    distinct = 0;
    for (int b = 0; b < 8; b++) begin
      for (int l = 0; l < 128; l++) begin
        if (cells[b][l] > best_value) begin
          best_value = cells[b][l];
          best_bin = b;
          best_lag = l;
        end
        if (cells[b][l] != cells[0][0]) distinct++;
      end
    end
    if (distinct == 0) fail($sformatf("dwell %0d: every cell holds %0d", dwell, cells[0][0]));
    minus = best_lag == 0 ? 0 : cells[best_bin][best_lag - 1];
    plus = best_lag == 127 ? 0 : cells[best_bin][best_lag + 1];
    if (best_bin > 0) lower = cells[best_bin - 1][best_lag];
    else lower = side_present(side_is_lower(0) ? 0 : 1) ? answer_value[side_is_lower(0) ? 0 : 1] : 0;
    if (best_bin < 7) higher = cells[best_bin + 1][best_lag];
    else higher = side_present(side_is_lower(0) ? 1 : 0) ? answer_value[side_is_lower(0) ? 1 : 0] : 0;
    want = {16'(higher), 16'(lower), 16'(plus), 16'(minus), 2'(part), 3'(best_bin), 7'(best_lag),
            16'(best_value)};

    if (records.size() != 1) begin
      fail($sformatf("dwell %0d: %0d peak records, expected 1", dwell, records.size()));
    end else if (records[0] !== want) begin
      fail($sformatf("dwell %0d: record\n  got  %s\n  want %s", dwell, show(records[0]), show(want)));
    end
    $display("dwell %0d: %s", dwell, show(want));

    // lags out on both sides, answers with the edge bin at the neighbour's lag
    for (int side = 0; side < 2; side++) begin
      if (lag_count[side] != 1 || sent_lag[side] != best_lag) begin
        fail($sformatf("dwell %0d: %0d lags sent on side %0d, last %0d, peak lag %0d", dwell,
                       lag_count[side], side, sent_lag[side], best_lag));
      end
      if (reply_count[side] != int'(side_present(side))) begin
        fail($sformatf("dwell %0d: %0d answers on side %0d", dwell, reply_count[side], side));
      end else if (side_present(side)
                   && reply_value[side] != cells[side_is_lower(side) ? 0 : 7][reply_lag[side]]) begin
        fail($sformatf("dwell %0d: answered %0d on side %0d for lag %0d, the edge bin holds %0d",
                       dwell, reply_value[side], side, reply_lag[side],
                       cells[side_is_lower(side) ? 0 : 7][reply_lag[side]]));
      end
    end
    records.delete();
    for (int side = 0; side < 2; side++) begin
      lag_count[side] = 0;
      reply_count[side] = 0;
    end
  endtask

  initial begin
    if ($value$plusargs("part=%d", part)) $display("partition %0d", part);
    if ($value$plusargs("seed=%d", seed)) $display("seed %0d", seed);
    void'($urandom(seed));
    part_id = 2'(part);
    for (int side = 0; side < 2; side++) begin
      lag_count[side] = 0;
      reply_count[side] = 0;
    end

    rst_n = 1'b0;
    repeat (40) @(posedge clk);
    #(high_ps / 2000.0);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #(high_ps / 2000.0);
    checks_on = 1'b1;

    for (int dwell = 0; dwell < DWELLS; dwell++) begin
      for (int n = 0; n < 256; n++) begin
        sample_i[n] = 8'($urandom_range(200) - 100);
        sample_q[n] = 8'($urandom_range(200) - 100);
        code_real[n] = 16'($urandom_range(8000) - 4000);
        code_imag[n] = 16'($urandom_range(8000) - 4000);
      end
      for (int side = 0; side < 2; side++) answer_value[side] = int'($urandom_range(65535));

      // the neighbours' own lags come while the block is still in its code passes
      fork
        send_block(dwell, 2, 4);
        begin
          repeat (2000) @(negedge clk);
          for (int side = 0; side < 2; side++) begin
            if (side_present(side)) begin
              asked_lag[side] = int'($urandom_range(127));
              lag_in[side] = 7'(asked_lag[side]);
              lag_in_valid[side] = 1'b1;
            end
          end
          @(negedge clk);
          lag_in_valid[0] = 1'b0;
          lag_in_valid[1] = 1'b0;
        end
      join
      for (int waited = 0; records.size() == 0 && waited < RECORD_TIMEOUT; waited++) send('0);
      idle(40);
      check_dwell(dwell);
    end
    finish_run();
  end

endmodule
