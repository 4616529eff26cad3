`timescale 1ns/1ps

module latency_tb;

  localparam int BROADCAST_LIMIT = 5;
  localparam int MAP_TO_NCO_LIMIT = 40;
  localparam int SAMPLE_DEPTH = 32768;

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
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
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
    .meas_ready(1'b1),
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
    .axi_araddr(16'd0),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(56'd0),
    .scan_out(scan_out)
  );

  string case_path = "tests/cases/workload/";
  int blocks = 7;
  longint cycle = 0;
  int errors = 0;

  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // broadcast: header beats from the launch registers to the outer partitions' input registers
  localparam logic [2:0] BEAT_HEADER = 3'd1;

  longint west_launch [int];
  longint east_launch [int];
  int broadcast_worst = -1;
  int broadcast_count = 0;

  task automatic arrival(input string side, input logic [39:0] beat, ref longint launched [int]);
    int block;
    int delay;
    if (beat[39:37] != BEAT_HEADER) return;
    block = int'(beat[15:0]);
    if (!launched.exists(block)) begin
      errors++;
      $display("ERROR cycle %0d: header of block %0d reached %s with no launch seen", cycle, block, side);
      return;
    end
    delay = int'(cycle - launched[block]);
    broadcast_count++;
    if (delay > broadcast_worst) broadcast_worst = delay;
    $display("block %0d header: launch to %s %0d cycles", block, side, delay);
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      if (dut.west_beat[39:37] == BEAT_HEADER) west_launch[int'(dut.west_beat[15:0])] = cycle;
      if (dut.east_beat[39:37] == BEAT_HEADER) east_launch[int'(dut.east_beat[15:0])] = cycle;
      arrival("u_corr0", dut.u_corr0.u_bcast_relay.beat, west_launch);
      arrival("u_corr3", dut.u_corr3.u_bcast_relay.beat, east_launch);
    end
  end

  // last map write of a LAST block in any partition, to nco_valid at the port
  longint last_write = -1;
  int map_worst = -1;
  int nco_count = 0;

  function automatic bit last_block_write(input logic write_low, input logic write_high, input logic block_last);
    return (write_low || write_high) && block_last;
  endfunction

  always @(negedge clk) begin
    if (last_block_write(dut.u_corr0.u_map_accum.write_low, dut.u_corr0.u_map_accum.write_high,
                         dut.u_corr0.u_map_accum.write_block_last)
        || last_block_write(dut.u_corr1.u_map_accum.write_low, dut.u_corr1.u_map_accum.write_high,
                            dut.u_corr1.u_map_accum.write_block_last)
        || last_block_write(dut.u_corr2.u_map_accum.write_low, dut.u_corr2.u_map_accum.write_high,
                            dut.u_corr2.u_map_accum.write_block_last)
        || last_block_write(dut.u_corr3.u_map_accum.write_low, dut.u_corr3.u_map_accum.write_high,
                            dut.u_corr3.u_map_accum.write_block_last)) begin
      last_write = cycle;
    end
    if (rst_n && nco_valid) begin
      nco_count++;
      if (last_write < 0) begin
        errors++;
        $display("ERROR cycle %0d: nco_valid with no map write of a last block before it", cycle);
      end else begin
        $display("dwell %0d: last map write to nco_valid %0d cycles", nco_count, int'(cycle - last_write));
        if (int'(cycle - last_write) > map_worst) map_worst = int'(cycle - last_write);
      end
      last_write = -1;
    end
  end

  // stimulus
  task automatic next_cycle();
    @(posedge clk);
    #0.2;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int waited;
    @(posedge axi_aclk);
    #0.2;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_aclk);
      waited++;
    end while (!axi_awready && waited < 5000);
    #0.2;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (!axi_bvalid && waited < 5000) begin
      @(posedge axi_aclk);
      waited++;
    end
    #0.2;
    axi_bready = 1'b0;
    if (waited >= 5000) begin
      errors++;
      $display("ERROR: write of %04h not answered", address);
    end
  endtask

  // register and code store writes of the case's script
  task automatic configure();
    int fd;
    int count;
    int unsigned op;
    int unsigned a;
    int unsigned b;
    int unsigned c;
    int unsigned d;
    string line;
    fd = $fopen({case_path, "script.txt"}, "r");
    if (fd == 0) begin
      $display("latency FAIL: cannot open %sscript.txt", case_path);
      $finish;
    end
    while (!$feof(fd)) begin
      line = "";
      count = $fgets(line, fd);
      if (count == 0) break;
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      count = $sscanf(line, "%h %h %h %h %h", op, a, b, c, d);
      if (count == 5 && op == 'h03) axi_write(a[15:0], b, c[3:0]);
    end
    $fclose(fd);
  endtask

  logic [15:0] samples [0:SAMPLE_DEPTH-1];

  initial begin
    int sample_count;
    void'($value$plusargs("blocks=%d", blocks));
    void'($value$plusargs("case=%s", case_path));
    $readmemh({case_path, "samples.hex"}, samples);
    sample_count = 256 + 128 * (blocks - 1);

    repeat (40) next_cycle();
    por_n = 1'b1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (20) next_cycle();
    configure();

    // one sample every 21 cycles
    for (int index = 0; index < sample_count; index++) begin
      {sample_q, sample_i} = samples[index];
      sample_valid = 1'b1;
      next_cycle();
      sample_valid = 1'b0;
      repeat (20) next_cycle();
    end
    repeat (3500) next_cycle();

    $display("latency broadcast %0d cycles", broadcast_worst);
    $display("latency map_to_nco %0d cycles", map_worst);
    if (broadcast_count == 0) begin
      errors++;
      $display("ERROR: no header reached an outer partition");
    end
    if (nco_count == 0) begin
      errors++;
      $display("ERROR: no nco_valid in %0d blocks", blocks);
    end
    if (broadcast_worst > BROADCAST_LIMIT) begin
      errors++;
      $display("ERROR: broadcast latency %0d cycles, above %0d", broadcast_worst, BROADCAST_LIMIT);
    end
    if (map_worst > MAP_TO_NCO_LIMIT) begin
      errors++;
      $display("ERROR: map_to_nco latency %0d cycles, above %0d", map_worst, MAP_TO_NCO_LIMIT);
    end
    if (errors == 0) begin
      $display("latency PASS: %0d headers, %0d NCO updates", broadcast_count, nco_count);
    end else begin
      $display("latency FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
