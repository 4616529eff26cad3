`timescale 1ns / 1ps

module dd_tracker_smoke_tb;

  logic         clk = 1'b0;
  logic         por_n = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic [7:0]   sample_i = 8'd0;
  logic [7:0]   sample_q = 8'd0;
  logic         sample_valid = 1'b0;
  logic [31:0]  nco_carrier_freq;
  logic [31:0]  nco_code_freq;
  logic [15:0]  nco_code_phase;
  logic         nco_valid;
  logic [127:0] meas_data;
  logic         meas_valid;
  logic         meas_ready = 1'b1;
  logic         axi_aclk;
  logic [15:0]  axi_awaddr = 16'd0;
  logic [15:0]  axi_araddr = 16'd0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_wdata = 32'd0;
  logic [3:0]   axi_wstrb = 4'd0;
  logic [1:0]   axi_bresp;
  logic [1:0]   axi_rresp;
  logic [31:0]  axi_rdata;
  logic [55:0]  scan_in = 56'd0;
  logic [55:0]  scan_out;

  dd_tracker u_dut (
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
    .axi_araddr(axi_araddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bresp(axi_bresp),
    .axi_rresp(axi_rresp),
    .axi_rdata(axi_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = !clk;

  // cycle counter and failure count
  int cycle = 0;
  int failures = 0;
  int checks = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0d: %s", cycle, what);
    end else begin
      $display("ok   %s", what);
    end
  endtask

  // axi master, driven one step after each axi edge
  task automatic axi_step();
    @(posedge axi_aclk);
    #1;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    axi_step();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    while (!axi_awready)
      axi_step();
    check(axi_wready, "wready rises with awready");
    axi_step();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    while (!axi_bvalid)
      axi_step();
    response = axi_bresp;
    axi_step();
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_step();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    while (!axi_arready)
      axi_step();
    axi_step();
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    while (!axi_rvalid)
      axi_step();
    data = axi_rdata;
    response = axi_rresp;
    axi_step();
    axi_rready = 1'b0;
  endtask

  // samples, one every 21 cycles once started
  bit feeding = 1'b0;
  int sample_number = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (feeding && cycle % 21 == 0) begin
        #1;
        sample_i = 8'(sample_number * 3);
        sample_q = 8'(sample_number * 5 + 1);
        sample_valid = 1'b1;
        sample_number++;
        @(posedge clk);
        #1;
        sample_valid = 1'b0;
      end
    end
  end

  // block completion to header, seen at the inner partitions
  // A block's header reaches the west inner partition a fixed number of cycles after the sample
  // that completed the block, since the ring is never read when a block completes.
  localparam int SAMPLE_TO_HEADER = 9;

  int completion_cycle = -1;
  int header_delay = -1;
  int sample_cycle = -1;
  int headers_timed = 0;
  int headers_late = 0;
  int nco_pulses = 0;
  int measurements = 0;

  always @(posedge clk) begin
    if (u_dut.u_sample_intake.completes)
      completion_cycle <= cycle;
    if (u_dut.bc_in[1][39:37] == 3'd1 && completion_cycle >= 0 && header_delay < 0)
      header_delay <= cycle - completion_cycle;
    if (sample_valid)
      sample_cycle <= cycle;
    if (u_dut.bc_in[1][39:37] == 3'd1 && sample_cycle >= 0) begin
      headers_timed <= headers_timed + 1;
      if (cycle - sample_cycle != SAMPLE_TO_HEADER) begin
        headers_late <= headers_late + 1;
        $display("info header %0d cycles after the last sample at cycle %0d", cycle - sample_cycle, cycle);
      end
    end
    if (nco_valid)
      nco_pulses <= nco_pulses + 1;
    if (meas_valid && meas_ready)
      measurements <= measurements + 1;
  end

  // block shape at the west inner partition
  int beat_index = -1;
  int block_seen = 0;
  int shape_errors = 0;
  int window_first = 0;
  logic [39:0] west;

  assign west = u_dut.bc_in[1];

  always @(posedge clk) begin
    if (west[39:37] == 3'd1) begin
      if (beat_index >= 0 && beat_index < 2624)
        shape_errors++;
      beat_index <= 0;
      block_seen <= block_seen + 1;
      window_first <= 128 * int'(west[15:0]);
    end else if (beat_index >= 0) begin
      beat_index <= beat_index + 1;
      if (beat_index < 256) begin
        if (west[39:37] != 3'd2 || west[15:0] != {8'(5 * (window_first + beat_index) + 1), 8'(3 * (window_first + beat_index))})
          shape_errors++;
      end else if (beat_index < 576) begin
        if (west[39:37] != 3'd0 && west[39:37] != 3'd4)
          shape_errors++;
      end else if (beat_index < 2624) begin
        if (west[39:37] != 3'd3)
          shape_errors++;
      end else if (west[39:37] == 3'd2 || west[39:37] == 3'd3) begin
        shape_errors++;
      end
    end
  end

  logic [31:0] value;
  logic [1:0]  response;
  int          start;
  int          awready_delay;

  initial begin
    // power-on reset
    repeat (40) @(posedge clk);
    #1;
    por_n = 1'b1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    start = cycle;
    @(posedge axi_aclk);
    check(cycle - start == 1, $sformatf("first axi_aclk edge on clk edge %0d after por_n rises", cycle - start + 1));
    repeat (20) @(posedge clk);
    check(!$isunknown({nco_valid, meas_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, scan_out}),
          "control outputs known after reset");
    check({nco_carrier_freq, nco_code_freq, nco_code_phase} == 80'd0, "nco words 0 after reset");
    check(u_dut.bc_in[1] == 40'd0 && u_dut.bc_in[2] == 40'd0, "idle beats after reset");

    // registers
    axi_read(16'h0000, value, response);
    check(value == 32'h0DD7_0002 && response == 2'b00, $sformatf("ID reads 0x%08x", value));
    axi_read(16'h0004, value, response);
    check(value == 32'h0000_0A00 && response == 2'b00, $sformatf("CONTROL resets to 0x%08x", value));
    axi_write(16'h0004, 32'h0000_0501, 4'b0010, response);
    check(response == 2'b00, "CONTROL write answered OKAY");
    axi_read(16'h0004, value, response);
    check(value == 32'h0000_0500, $sformatf("CONTROL byte 1 written alone, reads 0x%08x", value));
    axi_write(16'h0004, 32'h0000_0A00, 4'b1111, response);
    axi_read(16'h000C, value, response);
    check(value == 32'h0000_0807, $sformatf("SCALE resets to 0x%08x", value));

    // errors
    axi_read(16'h0030, value, response);
    check(response == 2'b10 && value == 32'd0, "read of an unmapped address answered SLVERR with 0");
    axi_write(16'h4000, 32'h1234_5678, 4'b1111, response);
    check(response == 2'b10, "write to the map answered SLVERR");

    // code store, read-modify-write of one lane
    axi_write(16'h1000 + 16'd1024 * 2 + 16'd4 * 17, 32'hCAFE_1234, 4'b1111, response);
    check(response == 2'b00, "code store write answered OKAY");
    axi_write(16'h1000 + 16'd1024 * 3 + 16'd4 * 17, 32'h5555_AAAA, 4'b1111, response);
    axi_write(16'h1000 + 16'd1024 * 2 + 16'd4 * 17, 32'h00BE_0000, 4'b0100, response);
    axi_read(16'h1000 + 16'd1024 * 2 + 16'd4 * 17, value, response);
    check(value == 32'hCABE_1234 && response == 2'b00, $sformatf("code store word read back 0x%08x", value));
    axi_read(16'h1000 + 16'd1024 * 3 + 16'd4 * 17, value, response);
    check(value == 32'h5555_AAAA, $sformatf("neighbouring segment kept 0x%08x", value));

    // one dwell of two blocks
    axi_write(16'h0008, 32'd1, 4'b0001, response);

    // samples until a few maps
    feeding = 1'b1;
    start = cycle;
    do begin
      repeat (500) @(posedge clk);
      axi_read(16'h0024, value, response);
    end while (value < 32'd4 && cycle - start < 20000);
    check(value >= 32'd4, $sformatf("MAP_COUNT advanced to %0d", value));
    $display("info header %0d cycles after the completing ring write", header_delay);
    axi_read(16'h0018, value, response);
    check(value >= 32'd4, $sformatf("BLOCK_COUNT is %0d", value));
    axi_read(16'h0014, value, response);
    check(value[2:1] == 2'b00, $sformatf("no overrun flagged, STATUS 0x%08x", value));
    check(block_seen >= 4 && shape_errors == 0, $sformatf("%0d blocks with header, 256 samples, 320 gap and 2048 code beats, %0d errors", block_seen, shape_errors));
    check(headers_timed >= 4 && headers_late == 0,
          $sformatf("%0d headers %0d cycles after their block's last sample, %0d others", headers_timed - headers_late,
                    SAMPLE_TO_HEADER, headers_late));

    // hold and a map read under it
    axi_write(16'h0004, 32'h0000_0A01, 4'b0001, response);
    start = cycle;
    do begin
      repeat (200) @(posedge clk);
      axi_read(16'h0014, value, response);
    end while (!value[0] && cycle - start < 30000);
    check(value[0], $sformatf("STATUS.HELD set after %0d cycles", cycle - start));
    check(nco_pulses > 0, $sformatf("%0d nco_valid pulses", nco_pulses));
    check(measurements > 0, $sformatf("%0d measurements taken", measurements));
    // the first read can wait for the code passes of a settling block that started before the hold
    start = cycle;
    axi_read(16'h4000 + 16'd4 * (16'd1024 * 2 + 16'd128 * 3 + 16'd5), value, response);
    check(response == 2'b00, $sformatf("first map read under hold answered in %0d cycles, 0x%08x", cycle - start, value));
    start = cycle;
    axi_read(16'h4000 + 16'd4 * (16'd1024 * 3 + 16'd128 * 7 + 16'd127), value, response);
    check(response == 2'b00, $sformatf("second map read under hold answered in %0d cycles, 0x%08x", cycle - start, value));
    check(cycle - start < 60, "second map read under hold within 60 cycles");
    axi_read(16'h001C, value, response);
    start = int'(value);
    repeat (6000) @(posedge clk);
    axi_read(16'h001C, value, response);
    check(int'(value) > start, $sformatf("HELD_COUNT advanced from %0d to %0d", start, value));

    // release the hold
    axi_write(16'h0004, 32'h0000_0A00, 4'b0001, response);
    axi_read(16'h0024, value, response);
    start = int'(value);
    repeat (9000) @(posedge clk);
    axi_read(16'h0024, value, response);
    check(int'(value) > start, $sformatf("MAP_COUNT advanced after the hold, %0d to %0d", start, value));

    // axi reset with a map read waiting in the core, then a read of its own
    wait (u_dut.u_bcast_seq.phase == 3'd4);
    axi_step();
    axi_araddr = 16'h4000 + 16'd4 * 16'd1030;
    axi_arvalid = 1'b1;
    while (!axi_arready)
      axi_step();
    axi_step();
    axi_arvalid = 1'b0;
    @(posedge clk);
    #1;
    axi_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #1;
    axi_rst_n = 1'b1;
    check(!axi_rvalid && !axi_arready, "axi reset clears rvalid and arready");
    start = cycle;
    axi_read(16'h0000, value, response);
    check(value == 32'h0DD7_0002 && response == 2'b00, $sformatf("read after the axi reset gets its own data 0x%08x after %0d cycles", value, cycle - start));

    // core reset with a map read waiting
    wait (u_dut.u_bcast_seq.phase == 3'd4);
    axi_step();
    axi_araddr = 16'h4000 + 16'd4 * 16'd1031;
    axi_arvalid = 1'b1;
    while (!axi_arready)
      axi_step();
    axi_step();
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    while (!axi_rvalid)
      axi_step();
    check(axi_rresp == 2'b10 && axi_rdata == 32'd0, "read caught by the core reset answered SLVERR with 0");
    axi_step();
    axi_rready = 1'b0;
    check(!axi_arready && !axi_awready, "readies low during the core reset");
    repeat (40) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // core reset with a write waiting, then the first write after it
    feeding = 1'b0;
    axi_step();
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (32) @(posedge clk);
    #1;
    axi_awaddr = 16'h0008;
    axi_wdata = 32'd3;
    axi_wstrb = 4'b1111;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    rst_n = 1'b1;
    start = cycle;
    while (!axi_awready)
      @(posedge clk);
    awready_delay = cycle - start;
    $display("info awready %0d cycles after rst_n rises", awready_delay);
    check(awready_delay <= 8, "awready within 8 cycles of the core reset");
    axi_step();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    while (!axi_bvalid)
      axi_step();
    check(axi_bresp == 2'b00, "first write after the core reset answered OKAY");
    axi_step();
    axi_bready = 1'b0;
    axi_read(16'h0018, value, response);
    check(value == 32'd0, "BLOCK_COUNT cleared by the core reset");

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1, "smoke test failed");
    $finish;
  end

  initial begin
    #3ms;
    $display("0 passed, 1 failed");
    $fatal(1, "timeout");
  end

endmodule
