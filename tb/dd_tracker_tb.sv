`timescale 1ns/1ps

module dd_tracker_tb;

  localparam int SAMPLE_DEPTH = 32768;
  localparam int MEAS_DEPTH = 64;
  localparam int NCO_DEPTH = 64;
  localparam int ERROR_LIMIT = 20;
  localparam int AXI_TIMEOUT = 6000;

  // script operations
  localparam int OP_HEADER = 'h00;
  localparam int OP_WAIT_SAMPLES = 'h01;
  localparam int OP_WAIT_CYCLES = 'h02;
  localparam int OP_WRITE = 'h03;
  localparam int OP_READ = 'h04;
  localparam int OP_WRITE_NB = 'h05;
  localparam int OP_READ_NB = 'h06;
  localparam int OP_SYNC = 'h07;
  localparam int OP_STREAM = 'h08;
  localparam int OP_RESET = 'h09;
  localparam int OP_POLL = 'h0A;
  localparam int OP_MEAS_READY = 'h0B;
  localparam int OP_FIGURE = 'h0C;
  localparam int OP_EXPECT_PENDING = 'h0D;
  localparam int OP_SWEEP = 'h0E;
  localparam int OP_READ_ANY = 'h0F;
  localparam int OP_CHECK_BEFORE = 'h10;
  localparam int OP_CHECK_ACCEPT = 'h11;
  localparam int OP_LEARN = 'h12;
  localparam int OP_RESET_AHEAD = 'h13;
  localparam int OP_AXI_MODE = 'h14;
  localparam int OP_CONVERGE = 'h15;
  localparam int OP_SLIP = 'h16;
  localparam int OP_LOSS_PROBE = 'h17;
  localparam int OP_PROBE_CHECK = 'h18;
  localparam int OP_SEEK = 'h19;
  localparam int OP_SAT_PROBE = 'h1A;
  localparam int OP_END = 'h1F;

  // expected responses
  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_EITHER = 4;
  localparam int RESP_DROPPED = 5;
  localparam int RESP_ANY = 6;
  localparam int RESP_PAIRED = 7;
  localparam int RESP_ONE_OF = 8;

  localparam int RESET_POR = 'h01;
  localparam int RESET_CORE = 'h02;
  localparam int RESET_AXI = 'h04;
  localparam int RESET_RANDOM = 'h10;
  localparam int RESET_STREAM_OFF = 'h20;

  localparam int REG_STATUS = 'h0014;
  localparam int REG_MEAS_COUNT = 'h0020;

  // ports
  logic clk = 1'b0;
  logic por_n = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [7:0] sample_i = '0;
  logic [7:0] sample_q = '0;
  logic sample_valid = 1'b0;
  logic [31:0] nco_carrier_freq;
  logic [31:0] nco_code_freq;
  logic [15:0] nco_code_phase;
  logic nco_valid;
  logic [127:0] meas_data;
  logic meas_valid;
  logic meas_ready = 1'b1;
  logic axi_aclk;
  logic [15:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [15:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [55:0] scan_out;

  dd_tracker dut (
    .clk(clk),
    .por_n(por_n),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .sample_valid(sample_valid),
    .nco_carrier_freq(nco_carrier_freq),
    .nco_code_freq(nco_code_freq),
    .nco_code_phase(nco_code_phase),
    .nco_valid(nco_valid),
    .meas_data(meas_data),
    .meas_valid(meas_valid),
    .meas_ready(meas_ready),
    .axi_aclk(axi_aclk),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(56'd0),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "workload";
  string case_path = "";
  string cases_root = "tests/cases/";
  int errors = 0;
  longint cycle = 0;
  longint watchdog_limit = 2000000;
  real period_ns = 0.941;
  int high_ps = 470;
  int low_ps = 471;
  int seed = 1;

  // expected data
  logic [15:0] samples [0:SAMPLE_DEPTH-1];
  longint sample_cycle [0:SAMPLE_DEPTH-1];
  logic [127:0] expected_meas [0:MEAS_DEPTH-1];
  logic [127:0] received_meas [0:MEAS_DEPTH-1];
  logic [95:0] expected_nco [0:NCO_DEPTH-1];
  int unsigned script_op [$];
  int unsigned script_a [$];
  int unsigned script_b [$];
  int unsigned script_c [$];
  int unsigned script_d [$];
  int unsigned script_line [$];
  int sample_total = 0;
  int meas_total = 0;
  int nco_total = 0;
  int current_line = 0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d, script line %0d: %s", cycle, current_line, message);
    end
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endtask

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(low_ps / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // a quarter period after the rising edge: stimulus of the command process
  task automatic next_cycle();
    @(posedge clk);
    #(high_ps / 2000.0);
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      finish_run();
    end
  end

  // sample stream
  bit stream_on = 1'b0;
  bit stream_hold = 1'b0;
  int stream_gap = 21;
  int gap_count = 0;
  int sample_index = 0;
  int local_count = 0;

  always @(negedge clk) begin
    sample_valid = 1'b0;
    if (stream_on && !stream_hold && sample_index < sample_total) begin
      if (gap_count == 0) begin
        sample_valid = 1'b1;
        {sample_q, sample_i} = samples[sample_index];
        sample_cycle[sample_index] = cycle;
        sample_index++;
        local_count++;
        gap_count = stream_gap - 1;
      end else begin
        gap_count--;
      end
    end
  end

  // reset state seen by the monitors
  bit checks_on = 1'b0;
  bit core_in_reset = 1'b0;
  longint core_reset_cycle = 0;
  longint axi_reset_from = -1;
  longint axi_reset_until = -1;
  longint core_reset_from = -1;
  longint core_reset_until = -1;
  longint release_cycle = 0;

  // measurement port
  int meas_seen = 0;
  bit meas_waiting = 1'b0;
  logic [127:0] meas_held = '0;

  function automatic string field_diff(input logic [127:0] expected, input logic [127:0] actual);
    string text;
    text = "";
    if (expected[15:0] != actual[15:0]) text = {text, $sformatf(" BLOCK %0d/%0d", expected[15:0], actual[15:0])};
    if (expected[31:16] != actual[31:16]) text = {text, $sformatf(" PEAK %0d/%0d", expected[31:16], actual[31:16])};
    if (expected[38:32] != actual[38:32]) text = {text, $sformatf(" LAG %0d/%0d", expected[38:32], actual[38:32])};
    if (expected[43:39] != actual[43:39]) text = {text, $sformatf(" BIN %0d/%0d", expected[43:39], actual[43:39])};
    if (expected[52:44] != actual[52:44]) text = {text, $sformatf(" LAG_OFFSET %0d/%0d", $signed(expected[52:44]), $signed(actual[52:44]))};
    if (expected[61:53] != actual[61:53]) text = {text, $sformatf(" BIN_OFFSET %0d/%0d", $signed(expected[61:53]), $signed(actual[61:53]))};
    if (expected[62] != actual[62]) text = {text, $sformatf(" LAG_FLAG %0d/%0d", expected[62], actual[62])};
    if (expected[63] != actual[63]) text = {text, $sformatf(" BIN_FLAG %0d/%0d", expected[63], actual[63])};
    if (expected[95:64] != actual[95:64]) text = {text, $sformatf(" CARRIER %08h/%08h", expected[95:64], actual[95:64])};
    if (expected[111:96] != actual[111:96]) text = {text, $sformatf(" CODE_PHASE %04h/%04h", expected[111:96], actual[111:96])};
    if (expected[115:112] != actual[115:112]) text = {text, $sformatf(" DWELL_M1 %0d/%0d", expected[115:112], actual[115:112])};
    if (expected[116] != actual[116]) text = {text, $sformatf(" PEAK_SAT %0d/%0d", expected[116], actual[116])};
    if (expected[117] != actual[117]) text = {text, $sformatf(" RESTART %0d/%0d", expected[117], actual[117])};
    if (expected[127:118] != actual[127:118]) text = {text, $sformatf(" SEQ %0d/%0d", expected[127:118], actual[127:118])};
    return text;
  endfunction

  always @(negedge clk) begin
    if (checks_on && !core_in_reset) begin
      if ($isunknown(meas_valid)) begin
        fail("meas_valid is unknown");
      end else begin
        if (meas_waiting) begin
          if (!meas_valid) begin
            fail("meas_valid fell without a transfer");
          end else if (meas_data !== meas_held) begin
            fail("meas_data changed while meas_valid was high");
          end
        end
        if (meas_valid && meas_ready) begin
          if (meas_seen >= meas_total) begin
            fail($sformatf("unexpected measurement %032h", meas_data));
          end else if (meas_data !== expected_meas[meas_seen]) begin
            fail($sformatf("measurement %0d differs (field expected/actual):%s",
                           meas_seen, field_diff(expected_meas[meas_seen], meas_data)));
          end
          if (meas_seen < MEAS_DEPTH) received_meas[meas_seen] = meas_data;
          meas_seen++;
        end
        meas_waiting = meas_valid && !meas_ready;
        meas_held = meas_data;
      end
    end else begin
      meas_waiting = 1'b0;
    end
  end

  // NCO port
  int nco_seen = 0;
  logic [79:0] nco_last = '0;
  longint nco_cycle = -1;
  longint nco_delay = -1;

  always @(negedge clk) begin
    if (checks_on && !core_in_reset) begin
      if ($isunknown(nco_valid)) begin
        fail("nco_valid is unknown");
      end else if (nco_valid) begin
        if (nco_seen >= nco_total) begin
          fail($sformatf("unexpected NCO words %08h %08h %04h",
                         nco_carrier_freq, nco_code_freq, nco_code_phase));
        end else begin
          if ({nco_carrier_freq, nco_code_freq, nco_code_phase} !== expected_nco[nco_seen][79:0]) begin
            fail($sformatf("NCO words %0d: expected %08h %08h %04h, got %08h %08h %04h", nco_seen,
                           expected_nco[nco_seen][79:48], expected_nco[nco_seen][47:16],
                           expected_nco[nco_seen][15:0], nco_carrier_freq, nco_code_freq,
                           nco_code_phase));
          end

          // the update must come before the fourth block after the dwell starts its window
          if (local_count > 128 * (int'(expected_nco[nco_seen][95:80]) + 4)) begin
            fail($sformatf("NCO words of block %0d came after sample %0d",
                           expected_nco[nco_seen][95:80], local_count));
          end
        end
        nco_seen++;
        nco_cycle = cycle;
        nco_last = {nco_carrier_freq, nco_code_freq, nco_code_phase};
      end else if ({nco_carrier_freq, nco_code_freq, nco_code_phase} !== nco_last) begin
        fail("NCO words changed without nco_valid");
        nco_last = {nco_carrier_freq, nco_code_freq, nco_code_phase};
      end
      if (scan_out !== '0) begin
        fail("scan_out is not low in operation");
      end
    end
  end

  // outputs held low through a core reset
  always @(negedge clk) begin
    if (core_in_reset && cycle > core_reset_cycle + 8) begin
      if (meas_valid !== 1'b0 || nco_valid !== 1'b0) begin
        fail("meas_valid or nco_valid high during the core reset");
      end
    end
  end

  // AXI master, driven after each rising edge of axi_aclk and sampled before it
  typedef struct {
    int kind;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [3:0] strobe;
    int mode;
    logic [31:0] other;
    int line;
  } request_t;

  request_t write_queue [$];
  request_t read_queue [$];
  request_t write_current;
  request_t read_current;
  request_t write_next;
  request_t read_next;
  bit write_overlap = 1'b0;
  bit read_overlap = 1'b0;
  bit write_early = 1'b0;
  bit read_early = 1'b0;
  int bready_delay = 0;
  int rready_delay = 0;
  int bvalid_count = 0;
  int rvalid_count = 0;
  int write_state = 0;
  int read_state = 0;
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  int issued = 0;
  longint aw_fire_cycle = -1;
  longint ar_fire_cycle = -1;
  longint first_aw_cycle = -1;
  longint first_ar_cycle = -1;
  logic [31:0] read_result = '0;
  bit axi_edge_seen = 1'b0;
  int axi_quiet = 0;
  bit drop_pending = 1'b0;
  bit capture_awready = 1'b0;
  bit capture_wready = 1'b0;
  bit capture_bvalid = 1'b0;
  bit capture_arready = 1'b0;
  bit capture_rvalid = 1'b0;
  logic [1:0] capture_bresp = '0;
  logic [1:0] capture_rresp = '0;
  logic [31:0] capture_rdata = '0;

  function automatic bit in_window(input longint at, input longint window_start,
                                   input longint window_end, input int settle);
    return window_start >= 0 && at >= window_start + settle && (window_end < 0 || at < window_end);
  endfunction

  task automatic check_response(input request_t request, input logic [1:0] response,
                                input logic [31:0] data);
    string what;
    string direction;
    bit read;
    read = request.kind == 1;
    direction = read ? "read" : "write";
    what = $sformatf("%s %04h (line %0d)", direction, request.address, request.line);
    if ($isunknown(response) || (read && $isunknown(data))) begin
      fail($sformatf("%s: unknown response or data", what));
      return;
    end
    case (request.mode)
      RESP_OKAY, RESP_SLVERR: begin
        if (response != request.mode[1:0]) begin
          fail($sformatf("%s: response %0d, expected %0d", what, response, request.mode));
        end else if (read && response == 2'b10 && data != 0) begin
          fail($sformatf("%s: SLVERR with data %08h", what, data));
        end else if (read && (data & request.mask) != request.data) begin
          fail($sformatf("%s: data %08h, expected %08h (mask %08h)", what, data,
                         request.data, request.mask));
        end
      end
      RESP_EITHER: begin
        if (response == 2'b00) begin
          if (read && (data & request.mask) != request.data) begin
            fail($sformatf("%s: data %08h, expected %08h", what, data, request.data));
          end
        end else if (response == 2'b10) begin
          if (read && data != 0) fail($sformatf("%s: SLVERR with data %08h", what, data));
        end else begin
          fail($sformatf("%s: response %0d", what, response));
        end
      end
      RESP_DROPPED: begin
        fail($sformatf("%s: answered (%0d) before the reset that should drop it", what, response));
      end
      RESP_ANY: begin
        if (response != 2'b00 && response != 2'b10) begin
          fail($sformatf("%s: response %0d", what, response));
        end
      end
      RESP_PAIRED: begin
        if (response != 2'b00) begin
          fail($sformatf("%s: response %0d", what, response));
        end else if (ar_fire_cycle == aw_fire_cycle) begin
          if (data != request.data) begin
            fail($sformatf("%s taken with a write: data %08h, expected the new %08h",
                           what, data, request.data));
          end
        end else begin
          $display("note: %s was not taken in the write's cycle", what);
          if (data != request.data && data != request.other) begin
            fail($sformatf("%s: data %08h, expected %08h or %08h", what, data,
                           request.data, request.other));
          end
        end
      end
      RESP_ONE_OF: begin
        if (response != 2'b00) begin
          fail($sformatf("%s: response %0d", what, response));
        end else if ((data & request.mask) != (request.data & request.mask)
                     && (data & request.mask) != (request.other & request.mask)) begin
          fail($sformatf("%s: data %08h, expected %08h or %08h", what, data,
                         request.data, request.other));
        end
      end
      default: fail($sformatf("%s: bad expected mode %0d", what, request.mode));
    endcase
  endtask

  task automatic abandon(input request_t request);
    if (request.mode != RESP_DROPPED && request.mode != RESP_ANY && request.mode != RESP_EITHER) begin
      fail($sformatf("transfer to %04h (line %0d) lost in an AXI reset", request.address,
                     request.line));
    end
  endtask

  task automatic drop_transfers();
    if (write_state != 0) abandon(write_current);
    if (read_state != 0) abandon(read_current);
    if (write_early) abandon(write_next);
    if (read_early) abandon(read_next);
    write_state = 0;
    read_state = 0;
    write_early = 1'b0;
    read_early = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  task automatic axi_edge();
    longint edge_cycle;
    bit dropping;
    edge_cycle = cycle;
    dropping = in_window(edge_cycle, axi_reset_from, axi_reset_until, 0);

    // ready and valid low in the resets
    if (in_window(edge_cycle, axi_reset_from, axi_reset_until, 4)) begin
      if (capture_awready || capture_wready || capture_bvalid || capture_arready || capture_rvalid) begin
        fail("AXI ready or valid high during the AXI reset");
      end
    end
    if (in_window(edge_cycle, core_reset_from, core_reset_until, 4)) begin
      if (capture_awready || capture_arready) begin
        fail("axi_awready or axi_arready high during the core reset");
      end
    end

    if (dropping) begin
      drop_transfers();
      return;
    end

    // write channel
    if (write_state == 1) begin
      if (axi_awvalid && capture_awready) begin
        aw_done = 1'b1;
        aw_fire_cycle = edge_cycle;
        if (first_aw_cycle < 0) first_aw_cycle = edge_cycle;
        axi_awvalid = 1'b0;
      end
      if (axi_wvalid && capture_wready) begin
        w_done = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (capture_bvalid) begin
        fail($sformatf("write response before the write to %04h was taken", write_current.address));
      end
      if (aw_done && w_done) begin
        write_state = 2;
        bvalid_count = 0;
        axi_bready = bready_delay == 0;
      end
    end else if (write_state == 2) begin
      if (write_early && (capture_awready || capture_wready)) begin
        fail($sformatf("axi_awready or axi_wready high before the response to the write of %04h was taken",
                       write_current.address));
      end
      if (capture_bvalid && axi_bready) begin
        check_response(write_current, capture_bresp, '0);
        axi_bready = 1'b0;
        write_state = 0;
      end else if (capture_bvalid) begin
        bvalid_count++;
        if (bvalid_count >= bready_delay) axi_bready = 1'b1;
      end else if (bvalid_count > 0) begin
        fail("axi_bvalid fell before axi_bready");
      end
    end else if (capture_bvalid) begin
      fail("write response with no write in progress");
    end

    // a write presented early is already on the bus when the response is taken
    if (write_state == 0 && write_early) begin
      write_current = write_next;
      write_early = 1'b0;
      aw_done = 1'b0;
      w_done = 1'b0;
      write_state = 1;
    end
    if (write_state == 2 && write_overlap && !write_early && write_queue.size() > 0) begin
      write_next = write_queue.pop_front();
      axi_awaddr = write_next.address;
      axi_wdata = write_next.data;
      axi_wstrb = write_next.strobe;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      write_early = 1'b1;
      issued++;
    end
    if (write_state == 0 && write_queue.size() > 0) begin
      write_current = write_queue.pop_front();
      axi_awaddr = write_current.address;
      axi_wdata = write_current.data;
      axi_wstrb = write_current.strobe;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      aw_done = 1'b0;
      w_done = 1'b0;
      write_state = 1;
      issued++;
    end

    // read channel
    if (read_state == 1) begin
      if (capture_rvalid) begin
        fail($sformatf("read data before the read of %04h was taken", read_current.address));
      end
      if (axi_arvalid && capture_arready) begin
        ar_fire_cycle = edge_cycle;
        if (first_ar_cycle < 0) first_ar_cycle = edge_cycle;
        axi_arvalid = 1'b0;
        rvalid_count = 0;
        axi_rready = rready_delay == 0;
        read_state = 2;
      end
    end else if (read_state == 2) begin
      if (read_early && capture_arready) begin
        fail($sformatf("axi_arready high before the data of the read of %04h was taken",
                       read_current.address));
      end
      if (capture_rvalid && axi_rready) begin
        read_result = capture_rdata;
        check_response(read_current, capture_rresp, capture_rdata);
        axi_rready = 1'b0;
        read_state = 0;
      end else if (capture_rvalid) begin
        rvalid_count++;
        if (rvalid_count >= rready_delay) axi_rready = 1'b1;
      end else if (rvalid_count > 0) begin
        fail("axi_rvalid fell before axi_rready");
      end
    end else if (capture_rvalid) begin
      fail("read data with no read in progress");
    end

    if (read_state == 0 && read_early) begin
      read_current = read_next;
      read_early = 1'b0;
      read_state = 1;
    end
    if (read_state == 2 && read_overlap && !read_early && read_queue.size() > 0) begin
      read_next = read_queue.pop_front();
      axi_araddr = read_next.address;
      axi_arvalid = 1'b1;
      read_early = 1'b1;
      issued++;
    end
    if (read_state == 0 && read_queue.size() > 0) begin
      read_current = read_queue.pop_front();
      axi_araddr = read_current.address;
      axi_arvalid = 1'b1;
      read_state = 1;
      issued++;
    end
  endtask

  // axi_aclk can be a short pulse, so its edges are caught as events and the
  // outputs are captured at every falling edge of clk, before the next AXI edge
  always @(posedge axi_aclk) begin
    axi_edge_seen = 1'b1;
  end

  // nothing is judged before the first power-on reset has acted, since the
  // netlist runs start from random states
  always @(negedge clk) begin
    if (axi_edge_seen) begin
      axi_edge_seen = 1'b0;
      axi_quiet = 0;
      if (checks_on) axi_edge();
    end

    // the master is reset with the AXI domain, after any handshake of the last edge
    if (drop_pending) begin
      drop_pending = 1'b0;
      drop_transfers();
    end

    capture_awready = axi_awready === 1'b1;
    capture_wready = axi_wready === 1'b1;
    capture_bvalid = axi_bvalid === 1'b1;
    capture_arready = axi_arready === 1'b1;
    capture_rvalid = axi_rvalid === 1'b1;
    capture_bresp = axi_bresp;
    capture_rresp = axi_rresp;
    capture_rdata = axi_rdata;

    if (!checks_on || por_n !== 1'b1) begin
      axi_quiet = 0;
    end else begin
      axi_quiet++;
      if (axi_quiet == 6) begin
        fail("axi_aclk is not toggling");
        finish_run();
      end
    end
  end

  function automatic request_t make_request(input int kind, input int unsigned address,
                                            input int unsigned data, input int unsigned mask,
                                            input int unsigned strobe, input int mode,
                                            input int unsigned other);
    request_t request;
    request.kind = kind;
    request.address = address[15:0];
    request.data = data;
    request.mask = mask;
    request.strobe = strobe[3:0];
    request.mode = mode;
    request.other = other;
    request.line = current_line;
    return request;
  endfunction

  function automatic bit axi_idle(input int channels);
    bit idle;
    idle = 1'b1;
    if ((channels & 1) != 0 && (write_state != 0 || write_queue.size() != 0)) idle = 1'b0;
    if ((channels & 2) != 0 && (read_state != 0 || read_queue.size() != 0)) idle = 1'b0;
    return idle;
  endfunction

  task automatic wait_idle(input int channels);
    longint start;
    start = cycle;
    while (!axi_idle(channels)) begin
      @(negedge clk);
      if (cycle - start > longint'(AXI_TIMEOUT)) begin
        fail($sformatf("AXI transfer not answered within %0d cycles", AXI_TIMEOUT));
        write_queue.delete();
        read_queue.delete();
        write_state = 0;
        read_state = 0;
        write_early = 1'b0;
        read_early = 1'b0;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        axi_bready = 1'b0;
        axi_rready = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_write(input int unsigned address, input int unsigned data,
                           input int unsigned strobe, input int mode, input bit blocking);
    write_queue.push_back(make_request(0, address, data, 32'hFFFF_FFFF, strobe, mode, 0));
    if (blocking) wait_idle(1);
  endtask

  task automatic axi_read(input int unsigned address, input int unsigned data,
                          input int unsigned mask, input int mode, input int unsigned other,
                          input bit blocking);
    read_queue.push_back(make_request(1, address, data, mask, 'hF, mode, other));
    if (blocking) wait_idle(2);
  endtask

  // resets, asserted together and each released after its own length
  task automatic apply_reset(input int mask, input int por_length, input int core_length,
                             input int axi_length);
    bit core;
    bit axi;
    int longest;
    int delay;
    core = (mask & (RESET_POR | RESET_CORE)) != 0;
    axi = (mask & (RESET_POR | RESET_AXI)) != 0;
    next_cycle();
    if (core) stream_hold = 1'b1;
    if ((mask & RESET_RANDOM) != 0 && stream_gap > 3) begin
      delay = $urandom_range(stream_gap - 3, 0);
      repeat (delay) next_cycle();
    end
    if (core) begin
      core_in_reset = 1'b1;
      core_reset_cycle = cycle;
      core_reset_from = cycle + 1;
      core_reset_until = -1;
    end
    if (axi) begin
      axi_reset_from = cycle + 1;
      axi_reset_until = -1;
      drop_pending = 1'b1;
    end
    if ((mask & RESET_POR) != 0) por_n = 1'b0;
    if ((mask & RESET_CORE) != 0) rst_n = 1'b0;
    if ((mask & RESET_AXI) != 0) axi_rst_n = 1'b0;
    longest = 0;
    if ((mask & RESET_POR) != 0 && por_length > longest) longest = por_length;
    if ((mask & RESET_CORE) != 0 && core_length > longest) longest = core_length;
    if ((mask & RESET_AXI) != 0 && axi_length > longest) longest = axi_length;
    for (int count = 1; count <= longest; count++) begin
      next_cycle();
      if (count == por_length && (mask & RESET_POR) != 0) por_n = 1'b1;
      if (count == core_length && (mask & RESET_CORE) != 0) rst_n = 1'b1;
      if (count == axi_length && (mask & RESET_AXI) != 0) axi_rst_n = 1'b1;
    end
    release_cycle = cycle + 1;
    first_aw_cycle = -1;
    first_ar_cycle = -1;
    if (axi) axi_reset_until = cycle + 1;
    if (core) begin
      core_reset_until = cycle + 1;
      local_count = 0;
      gap_count = 0;
      if ((mask & RESET_STREAM_OFF) != 0) stream_on = 1'b0;
    end

    // first rising edge of clk after the release
    next_cycle();
    if ((mask & RESET_POR) != 0 && axi_aclk !== 1'b0) begin
      fail("axi_aclk rose on the first clk edge after por_n");
    end
    if (core) begin
      core_in_reset = 1'b0;
      stream_hold = 1'b0;
      nco_last = '0;
      if ({nco_carrier_freq, nco_code_freq, nco_code_phase} !== '0) begin
        fail("NCO words not zero after the core reset");
      end
    end
    if ((mask & RESET_POR) != 0) begin
      next_cycle();
      if (axi_aclk !== 1'b1) begin
        fail("axi_aclk did not rise on the second clk edge after por_n");
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic wait_samples(input int target);
    while (sample_index < target) begin
      @(negedge clk);
    end
  endtask

  longint figure_cycles = 0;
  longint figure_maps = 0;
  realtime figure_from_ns = -1.0;
  realtime figure_to_ns = 0.0;

  task automatic run_figure(input int unsigned address, input int unsigned target);
    longint first_cycle;
    longint last_cycle;
    int first_value;
    int last_value;
    int value;
    int previous;
    if (figure_from_ns < 0.0) figure_from_ns = $realtime;
    first_cycle = -1;
    last_cycle = -1;
    first_value = 0;
    last_value = 0;
    previous = -1;
    forever begin
      axi_read(address, 0, 0, RESP_ANY, 0, 1'b1);
      value = int'(read_result[15:0]);
      if (previous >= 0 && value != previous) begin
        if (first_cycle < 0) begin
          first_cycle = cycle;
          first_value = value;
        end
        last_cycle = cycle;
        last_value = value;
      end
      previous = value;
      if (value >= int'(target)) break;
    end
    if (last_value <= first_value) begin
      fail("too few maps to measure the block interval");
    end else begin
      figure_cycles += last_cycle - first_cycle;
      figure_maps += last_value - first_value;
    end
    figure_to_ns = $realtime;
  endtask

  // loop convergence, judged on the measurements received against the signal's truth
  int unsigned converge_a [$];
  int unsigned converge_b [$];
  int unsigned converge_c [$];
  int unsigned converge_d [$];

  task automatic check_convergence();
    logic [127:0] meas;
    int index;
    int bin_limit;
    int lag_limit;
    int carrier_error;
    int phase_error;
    int bin_offset;
    int lag_offset;
    string place;
    for (int entry = 0; entry < converge_a.size(); entry++) begin
      index = int'(converge_a[entry]);
      bin_limit = int'(converge_d[entry][23:16]);
      lag_limit = int'(converge_d[entry][31:24]);
      if (index >= meas_seen || index >= MEAS_DEPTH) begin
        fail($sformatf("measurement %0d never came to judge the loop", index));
        continue;
      end
      meas = received_meas[index];
      carrier_error = int'($signed(meas[95:64] - converge_c[entry]));
      phase_error = int'($signed(meas[111:96] - converge_d[entry][15:0]));
      bin_offset = int'($signed(meas[61:53]));
      lag_offset = int'($signed(meas[52:44]));
      if (meas[43:39] != converge_b[entry][4:0] || meas[38:32] != converge_b[entry][14:8]
          || bin_offset > bin_limit || -bin_offset > bin_limit
          || lag_offset > lag_limit || -lag_offset > lag_limit
          || carrier_error > (bin_limit << 16) || -carrier_error > (bin_limit << 16)
          || phase_error > lag_limit || -phase_error > lag_limit) begin
        place = $sformatf("bin %0d offset %0d, lag %0d offset %0d", meas[43:39], bin_offset,
                          meas[38:32], lag_offset);
        fail($sformatf("loop not converged at measurement %0d: %s, words %0d/256 bin and %0d/256 lag off the signal",
                       index, place, carrier_error >>> 16, phase_error));
      end
    end
    if (converge_a.size() > 0) begin
      $display("loop judged over measurements %0d to %0d", converge_a[0], converge_a[$]);
    end
  endtask

  task automatic report_figure();
    real mean;
    if (figure_maps > 0) begin
      mean = real'(figure_cycles) / real'(figure_maps);
      $display("FIGURE block_cycles %0d", $rtoi(mean + 0.5));
      $display("FIGURE steady_from_ns %0d", $rtoi(figure_from_ns));
      $display("FIGURE steady_to_ns %0d", $rtoi(figure_to_ns));
      if (mean > 2700.0) fail($sformatf("%0.1f cycles between maps, above 2700", mean));
    end
  endtask

  task automatic run_sweep(input int unsigned a, input int unsigned offset, input int unsigned data);
    int mask;
    int kind;
    int unsigned address;
    int issued_before;
    mask = a & 'hFF;
    kind = (a >> 8) & 'hFF;
    address = a >> 16;
    issued_before = issued;
    if (kind == 0) begin
      axi_write(address, data, 'hF, RESP_EITHER, 1'b0);
    end else begin
      axi_read(address, data, 32'hFFFF_FFFF, RESP_EITHER, 0, 1'b0);
    end
    while (issued == issued_before) @(negedge clk);
    repeat (offset) next_cycle();
    apply_reset(mask, 32, 32, 16);
    wait_idle(3);
  endtask

  // Clearing writes to STATUS placed around a lost measurement. Each probe takes a write of
  // MEAS_LOST's bit and a read of MEAS_COUNT in one AXI cycle, so the core serves the write first
  // and the read after it. A read that already counts the loss with MEAS_LOST still set afterwards
  // shows a loss that came in or after the write's cycle and before the read's. Over probes one cycle
  // apart, the correct flag gives such a probe between those that come before the loss and those that
  // clear it after it; a clear that wins over the loss in its own cycle gives none when the read is
  // served in the cycle after the write.
  // The same probes place clearing writes of PEAK_SAT around a saturated measurement, with the
  // formed count of MEAS_COUNT in place of the lost count. A series is judged and emptied by its
  // check, so a run can place more than one.
  // The probes run in a process of their own, which the command process starts and waits for.
  longint probe_eff [$];
  int probe_class [$];
  int probe_lines [$];
  int probe_request = 0;
  int unsigned probe_a = 0;
  int unsigned probe_b = 0;
  int unsigned probe_c = 0;
  int unsigned probe_d = 0;
  string probe_event = "loss";
  string probe_flag = "MEAS_LOST";

  initial begin
    forever begin
      wait (probe_request != 0);
      if (probe_request == OP_LOSS_PROBE) run_loss_probe(1'b0, probe_a, probe_b, probe_c, probe_d);
      else if (probe_request == OP_SAT_PROBE) run_loss_probe(1'b1, probe_a, probe_b, probe_c, probe_d);
      else check_probes(int'(probe_a));
      probe_request = 0;
    end
  end

  task automatic start_probe(input int op, input int unsigned a, input int unsigned b, input int unsigned c,
                             input int unsigned d);
    probe_a = a;
    probe_b = b;
    probe_c = c;
    probe_d = d;
    probe_request = op;
    wait (probe_request == 0);
  endtask

  task automatic run_loss_probe(input bit saturated, input int unsigned a, input int unsigned b,
                                input int unsigned c, input int unsigned d);
    longint target;
    longint eff;
    int offset;
    int probe_class_now;
    logic [15:0] lost_seen;
    logic [15:0] formed_seen;
    bit flag;
    bit earlier;
    int flag_bit;
    flag_bit = saturated ? 4 : 3;
    probe_event = saturated ? "saturated measurement" : "loss";
    probe_flag = saturated ? "PEAK_SAT" : "MEAS_LOST";
    offset = int'(b);
    if (nco_delay < 0) begin
      fail({probe_event, " probe with no NCO delay learned"});
      return;
    end
    wait_idle(3);
    wait_samples(int'(a) + 1);
    target = sample_cycle[a] + nco_delay + longint'(offset);
    if (cycle + 4 >= target) begin
      fail($sformatf("%s probe %0d cycles from the NCO update of sample %0d comes too late", probe_event, offset, a));
      return;
    end
    while (cycle < target) next_cycle();
    aw_fire_cycle = -1;
    ar_fire_cycle = -2;
    axi_write(REG_STATUS, 32'h1 << flag_bit, 'hF, RESP_OKAY, 1'b0);
    axi_read(REG_MEAS_COUNT, 0, 0, RESP_ANY, 0, 1'b0);
    wait_idle(3);
    if (aw_fire_cycle != ar_fire_cycle) begin
      fail("the probe's write and read were not taken in one AXI cycle");
      return;
    end
    eff = aw_fire_cycle - sample_cycle[a];
    lost_seen = read_result[31:16];
    formed_seen = read_result[15:0];
    if (lost_seen != c[15:0] && lost_seen != c[31:16]) begin
      fail($sformatf("probe read MEAS_COUNT[31:16] = %0d, expected %0d or %0d", lost_seen, c[15:0], c[31:16]));
    end
    if (formed_seen != d[15:0] && formed_seen != d[31:16]) begin
      fail($sformatf("probe read MEAS_COUNT[15:0] = %0d, expected %0d or %0d", formed_seen, d[15:0], d[31:16]));
    end

    // the loss has come by now
    wait_cycles(200);
    axi_read(REG_MEAS_COUNT, {c[31:16], d[31:16]}, 32'hFFFF_FFFF, RESP_OKAY, 0, 1'b1);
    axi_read(REG_STATUS, 0, 0, RESP_ANY, 0, 1'b1);
    flag = read_result[flag_bit];
    earlier = saturated ? formed_seen == d[15:0] : lost_seen == c[15:0];
    if (earlier) begin
      probe_class_now = 0;
      if (!flag) fail($sformatf("a %s after a clearing write of STATUS left %s clear", probe_event, probe_flag));
    end else begin
      probe_class_now = flag ? 1 : 2;
    end
    $display("%s probe, line %0d: write taken %0d cycles after sample %0d, read counts %0d lost %0d formed, then %s %0d",
             probe_event, current_line, eff, a, lost_seen, formed_seen, probe_flag, flag);
    probe_eff.push_back(eff);
    probe_class.push_back(probe_class_now);
    probe_lines.push_back(current_line);
  endtask

  task automatic check_probes(input int expected);
    bit seen [3];
    longint last_before;
    longint first_after;
    bit found;
    seen[0] = 1'b0;
    seen[1] = 1'b0;
    seen[2] = 1'b0;
    last_before = -1000000;
    first_after = 1000000;
    if (probe_eff.size() != expected) begin
      fail($sformatf("%0d %s probes ran, expected %0d", probe_eff.size(), probe_event, expected));
    end
    for (int i = 0; i < probe_eff.size(); i++) begin
      seen[probe_class[i]] = 1'b1;
      if (probe_class[i] == 0 && probe_eff[i] > last_before) last_before = probe_eff[i];
      if (probe_class[i] == 2 && probe_eff[i] < first_after) first_after = probe_eff[i];
      for (int j = 0; j < probe_eff.size(); j++) begin
        if (probe_eff[i] <= probe_eff[j] && probe_class[i] > probe_class[j]) begin
          fail($sformatf("%s probes of lines %0d and %0d (writes %0d and %0d cycles after their samples) are out of order",
                         probe_event, probe_lines[i], probe_lines[j], probe_eff[i], probe_eff[j]));
        end
      end
    end
    if (!seen[0] || !seen[2]) begin
      fail({"the ", probe_event, " probes do not reach both sides of the ", probe_event});
    end else begin
      for (longint at = last_before + 1; at < first_after; at++) begin
        found = 1'b0;
        for (int i = 0; i < probe_eff.size(); i++) if (probe_eff[i] == at) found = 1'b1;
        if (!found) fail($sformatf("no %s probe has its write %0d cycles after its sample", probe_event, at));
      end
      if (!seen[1]) begin
        fail($sformatf("no clearing write left %s set with the %s counted before the read (writes up to %0d cycles come before the %s, from %0d clear it)",
                       probe_flag, probe_event, last_before, probe_event, first_after));
      end
    end
    $display("%s probes: writes up to %0d cycles after the sample come before the %s, from %0d after it clear %s",
             probe_event, last_before, probe_event, first_after, probe_flag);
    probe_eff.delete();
    probe_class.delete();
    probe_lines.delete();
  endtask

  task automatic read_script();
    int fd;
    int count;
    int line_number;
    int unsigned op;
    int unsigned a;
    int unsigned b;
    int unsigned c;
    int unsigned d;
    string line;
    fd = $fopen({case_path, "script.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_path, "script.txt"});
      finish_run();
    end
    line_number = 0;
    while (!$feof(fd)) begin
      line = "";
      count = $fgets(line, fd);
      if (count == 0) break;
      line_number++;
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      count = $sscanf(line, "%h %h %h %h %h", op, a, b, c, d);
      if (count != 5) begin
        fail($sformatf("script line %0d unreadable", line_number));
        continue;
      end
      script_op.push_back(op);
      script_a.push_back(a);
      script_b.push_back(b);
      script_c.push_back(c);
      script_d.push_back(d);
      script_line.push_back(line_number);
    end
    $fclose(fd);
    // a statement after $fclose, so that Verilator ends the generated function with a brace of
    // its own line, which signoff's split of long processes needs to keep the declarations after it
    fd = 0;
  endtask

  task automatic run_command(input int unsigned op, input int unsigned a, input int unsigned b,
                             input int unsigned c, input int unsigned d);
    longint start;
    case (op)
      OP_HEADER: begin
        sample_total = int'(a);
        meas_total = int'(b);
        nco_total = int'(c);
      end
      OP_WAIT_SAMPLES: wait_samples(int'(a));
      OP_WAIT_CYCLES: wait_cycles(int'(a));
      OP_WRITE: axi_write(a, b, c, int'(d), 1'b1);
      OP_WRITE_NB: axi_write(a, b, c, int'(d), 1'b0);
      OP_READ: axi_read(a, b, c, int'(d), 0, 1'b1);
      OP_READ_NB: begin
        if (d == RESP_PAIRED) axi_read(a, b, 32'hFFFF_FFFF, RESP_PAIRED, c, 1'b0);
        else axi_read(a, b, c, int'(d), 0, 1'b0);
      end
      OP_READ_ANY: axi_read(a, b, d, RESP_ONE_OF, c, 1'b1);
      OP_SYNC: wait_idle(3);
      OP_STREAM: begin
        next_cycle();
        stream_on = a != 0;
        stream_gap = int'(b);
        gap_count = 0;
      end
      OP_RESET: apply_reset(int'(a), int'(b), int'(c), int'(d));
      OP_POLL: begin
        for (int count = 0; count <= int'(d); count++) begin
          if (count == int'(d)) begin
            fail($sformatf("register %04h never read %08h under mask %08h", a, b, c));
            break;
          end
          axi_read(a, 0, 0, RESP_ANY, 0, 1'b1);
          if ((read_result & c) == b) break;
        end
      end
      OP_MEAS_READY: begin
        next_cycle();
        meas_ready = a[0];
      end
      OP_FIGURE: run_figure(a, c);
      OP_EXPECT_PENDING: begin
        if ((a & 1) != 0 && write_state != 2) fail("the write is not waiting for its response");
        if ((a & 2) != 0 && read_state != 2) fail("the read is not waiting for its data");
      end
      OP_SWEEP: run_sweep(a, b, c);
      OP_CHECK_BEFORE: begin
        if (sample_index >= int'(a)) begin
          fail($sformatf("accesses still running at sample %0d, due before %0d", sample_index, a));
        end
      end
      OP_CHECK_ACCEPT: begin
        start = cycle;
        while ((first_aw_cycle < 0 || first_ar_cycle < 0) && cycle - start < 1000) @(negedge clk);
        if (first_aw_cycle < 0 || first_ar_cycle < 0
            || first_aw_cycle - release_cycle > longint'(a)
            || first_ar_cycle - release_cycle > longint'(a)) begin
          fail($sformatf("first accesses after the reset taken at cycles %0d and %0d, reset ended at %0d",
                         first_aw_cycle, first_ar_cycle, release_cycle));
        end
      end
      OP_LEARN: begin
        if (nco_cycle < sample_cycle[a]) begin
          fail($sformatf("no NCO update after sample %0d", a));
        end else begin
          nco_delay = nco_cycle - sample_cycle[a];
        end
      end
      OP_RESET_AHEAD: begin
        if (nco_delay < 0 || cycle >= sample_cycle[a] + nco_delay - longint'(b)) begin
          fail($sformatf("reset %0d cycles ahead of the NCO update of sample %0d comes too late", b, a));
        end
        while (cycle < sample_cycle[a] + nco_delay - longint'(b)) next_cycle();
        apply_reset(int'(c), 32, 32, 16);
      end
      OP_AXI_MODE: begin
        wait_idle(3);
        write_overlap = a[0];
        read_overlap = a[1];
        bready_delay = int'(b);
        rready_delay = int'(c);
      end
      OP_SLIP: begin
        next_cycle();
        gap_count += int'(a);
      end
      OP_LOSS_PROBE, OP_SAT_PROBE, OP_PROBE_CHECK: start_probe(int'(op), a, b, c, d);
      OP_SEEK: begin
        // samples sent after the last one waited for, while blocking accesses ran, are
        // taken back once a core reset has emptied the ring
        if (stream_on) fail("stream seek while the stream is on");
        sample_index = int'(a);
      end
      OP_CONVERGE: begin
        converge_a.push_back(a);
        converge_b.push_back(b);
        converge_c.push_back(c);
        converge_d.push_back(d);
      end
      OP_END: begin
        start = cycle;
        while ((meas_seen < meas_total || nco_seen < nco_total) && cycle - start < 20000) begin
          @(negedge clk);
        end
        wait_idle(3);
        wait_cycles(2000);
        if (meas_seen != meas_total) begin
          fail($sformatf("%0d measurements, expected %0d", meas_seen, meas_total));
        end
        if (nco_seen != nco_total) begin
          fail($sformatf("%0d NCO updates, expected %0d", nco_seen, nco_total));
        end
      end
      default: fail($sformatf("unknown script operation %0h", op));
    endcase
  endtask

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
      $display("test %s", test_name);
    end
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    if ($value$plusargs("cases=%s", cases_root)) begin
      if (cases_root.len() == 0) cases_root = "./";
      if (cases_root.substr(cases_root.len() - 1, cases_root.len() - 1) != "/") cases_root = {cases_root, "/"};
      $display("cases from %s", cases_root);
    end
    case_path = {cases_root, test_name, "/"};
    for (int index = 0; index < SAMPLE_DEPTH; index++) samples[index] = '0;
    for (int index = 0; index < MEAS_DEPTH; index++) expected_meas[index] = '0;
    for (int index = 0; index < NCO_DEPTH; index++) expected_nco[index] = '0;
    $readmemh({case_path, "samples.hex"}, samples);
    $readmemh({case_path, "meas.hex"}, expected_meas);
    $readmemh({case_path, "nco.hex"}, expected_nco);
    read_script();
    if (script_op.size() == 0 || script_op[0] != OP_HEADER) begin
      fail("script has no header");
      finish_run();
    end
    watchdog_limit = 2 * (30000 + 21 * longint'(script_a[0]) + 40 * longint'(script_op.size()));

    // power-on reset of all domains
    por_n = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (40) next_cycle();
    por_n = 1'b1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) next_cycle();
    checks_on = 1'b1;

    for (int index = 0; index < script_op.size(); index++) begin
      current_line = int'(script_line[index]);
      run_command(script_op[index], script_a[index], script_b[index], script_c[index],
                  script_d[index]);
    end
    $display("test %s: %0d samples, %0d measurements, %0d NCO updates, %0d cycles", test_name,
             sample_index, meas_seen, nco_seen, cycle);
    check_convergence();
    report_figure();
    finish_run();
  end

endmodule
