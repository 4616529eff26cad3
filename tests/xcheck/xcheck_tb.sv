`timescale 1ns/1ps

module xcheck_tb;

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

  int por_cycles = 32;
  int core_cycles = 32;
  int axi_cycles = 16;
  int idle_cycles = 300;
  int cycle = 0;
  int checked = 0;
  int unknown = 0;
  int errors = 0;
  bit watching = 1'b0;
  bit in_reset = 1'b1;

  always #0.4705 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  // control outputs, judged just before each rising edge
  always @(negedge clk) begin
    if (watching && !in_reset) begin
      checked++;
      if ($isunknown({nco_valid, meas_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
                      axi_aclk})) begin
        unknown++;
        if (unknown <= 10) begin
          $display("ERROR cycle %0d: unknown control output: nco_valid %b meas_valid %b awready %b wready %b bvalid %b arready %b rvalid %b axi_aclk %b",
                   cycle, nco_valid, meas_valid, axi_awready, axi_wready, axi_bvalid, axi_arready,
                   axi_rvalid, axi_aclk);
        end
      end
      if (scan_out !== '0) begin
        unknown++;
        if (unknown <= 10) $display("ERROR cycle %0d: scan_out %h in functional mode", cycle, scan_out);
      end
    end
  end

  task automatic next_cycle();
    @(posedge clk);
    #0.2;
  endtask

  task automatic axi_wait_edge();
    @(posedge axi_aclk);
    #0.2;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // resets asserted together, each released after its own length
  task automatic reset(input bit por, input bit core, input bit axi);
    int longest;
    next_cycle();
    in_reset = 1'b1;
    if (por) por_n = 1'b0;
    if (core) rst_n = 1'b0;
    if (axi) axi_rst_n = 1'b0;
    longest = 0;
    if (por && por_cycles > longest) longest = por_cycles;
    if (core && core_cycles > longest) longest = core_cycles;
    if (axi && axi_cycles > longest) longest = axi_cycles;
    for (int count = 1; count <= longest; count++) begin
      next_cycle();
      if (count == por_cycles) por_n = 1'b1;
      if (count == core_cycles) rst_n = 1'b1;
      if (count == axi_cycles) axi_rst_n = 1'b1;
    end
    por_n = 1'b1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    in_reset = 1'b0;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    axi_wait_edge();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_aclk);
      waited++;
    end while (axi_awready !== 1'b1 && waited < 200);
    #0.2;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    waited = 0;
    while (axi_bvalid !== 1'b1 && waited < 200) begin
      @(posedge axi_aclk);
      waited++;
    end
    #0.2;
    axi_bready = 1'b0;
    if (waited >= 200) fail($sformatf("no response to the write of %04h", address));
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    axi_wait_edge();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_aclk);
      waited++;
    end while (axi_arready !== 1'b1 && waited < 200);
    #0.2;
    axi_arvalid = 1'b0;
    waited = 0;
    while (axi_rvalid !== 1'b1 && waited < 400) begin
      @(posedge axi_aclk);
      waited++;
    end
    data = axi_rdata;
    #0.2;
    axi_rready = 1'b0;
    if (waited >= 400) fail($sformatf("no data for the read of %04h", address));
  endtask

  task automatic samples(input int count);
    for (int index = 0; index < count; index++) begin
      next_cycle();
      sample_i = 8'(index * 7);
      sample_q = 8'(-index * 3);
      sample_valid = 1'b1;
      next_cycle();
      sample_valid = 1'b0;
      repeat (19) next_cycle();
    end
  endtask

  logic [31:0] value;

  initial begin
    void'($value$plusargs("por_cycles=%d", por_cycles));
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("axi_cycles=%d", axi_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));

    // from the unknown power-up state
    reset(1'b1, 1'b1, 1'b1);
    watching = 1'b1;
    repeat (idle_cycles) next_cycle();

    // a little traffic
    axi_read(16'h0000, value);
    if (value !== 32'h0DD7_0002) fail($sformatf("ID read %h", value));
    axi_write(16'h0008, 32'd1);
    axi_write(16'h1004, 32'h0001_0002);
    axi_read(16'h0008, value);
    if (value !== 32'd1) fail($sformatf("DWELL read %h", value));
    axi_read(16'h0014, value);
    samples(40);
    axi_read(16'h0018, value);

    // each reset alone
    reset(1'b0, 1'b1, 1'b0);
    repeat (idle_cycles / 2) next_cycle();
    axi_read(16'h0004, value);
    reset(1'b0, 1'b0, 1'b1);
    repeat (idle_cycles / 2) next_cycle();
    axi_read(16'h0004, value);
    if (value !== 32'h0000_0A00) fail($sformatf("CONTROL read %h after the resets", value));
    repeat (20) next_cycle();

    if (unknown == 0 && errors == 0 && checked > 0) begin
      $display("x-check PASS: control outputs known in all %0d cycles after reset", checked);
    end else begin
      $display("x-check FAIL: %0d cycles with an unknown control output, %0d other errors, of %0d",
               unknown, errors, checked);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("x-check FAIL: watchdog");
    $finish;
  end

endmodule
