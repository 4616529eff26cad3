`timescale 1ns / 1ps

module por_reset_tb;

  localparam int POR_CYCLES = 32;
  localparam int CORE_CYCLES = 32;
  localparam int AXI_CYCLES = 16;
  localparam int QUIET_AFTER = 16;
  localparam int IDLE_AXI_EDGES = 24;
  localparam int TRANSFER_AXI_EDGES = 200;

  logic         clk = 1'b0;
  logic         por_n = 1'b0;
  logic         rst_n = 1'b1;
  logic         axi_rst_n = 1'b1;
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

  // run settings
  // Every variable of the bench gets a value before its first use, since the run starts all variables at
  // random values.
  int seed = 0;
  int reset_mode = 0;

  // failures, the first of each kind shown
  typedef enum int {
    CLOCK_PULSE,
    CLOCK_IN_RESET,
    CLOCK_AFTER_RELEASE,
    OUTPUT_IN_RESET,
    OUTPUT_AFTER_RELEASE,
    STIMULUS,
    KINDS
  } check_kind_t;

  int errors = 0;
  int kind_errors [KINDS] = '{default: 0};
  int cycle = 0;

  task automatic fail(input check_kind_t kind, input string text);
    if (kind_errors[kind] == 0) $display("FAIL cycle %0d seed %0d: %s", cycle, seed, text);
    kind_errors[kind]++;
    errors++;
  endtask

  task automatic verdict();
    string names [KINDS];
    names = '{"axi_aclk pulses", "axi_aclk in reset", "axi_aclk after the release", "AXI outputs in reset",
              "AXI outputs after the release", "stimulus"};
    for (int kind = 0; kind < KINDS; kind++) begin
      if (kind_errors[kind] > 0) begin
        $display("FAIL seed %0d: %0d failures of %s", seed, kind_errors[kind], names[kind]);
      end
    end
    if (errors == 0) begin
      $display("PASS seed %0d", seed);
    end else begin
      $display("FAIL seed %0d: %0d errors", seed, errors);
    end
  endtask

  function automatic logic [4:0] axi_outputs();
    return {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};
  endfunction

  function automatic string output_names(input logic [4:0] value);
    string names [5];
    string text;
    names = '{"axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid"};
    text = "";
    for (int index = 0; index < 5; index++) begin
      if (value[4 - index] !== 1'b0) text = $sformatf("%s %s=%b", text, names[index], value[4 - index]);
    end
    return text;
  endfunction

  // clock, with the values just before each rising edge
  realtime    clk_rise_time = 0.0;
  realtime    clk_fall_time = 0.0;
  logic [4:0] outputs_before = 5'd0;
  logic       por_before = 1'b0;
  logic       awvalid_before = 1'b0;
  logic       wvalid_before = 1'b0;
  logic       bready_before = 1'b0;
  logic       arvalid_before = 1'b0;
  logic       rready_before = 1'b0;

  initial begin
    forever begin
      #0.3;
      outputs_before = axi_outputs();
      por_before = por_n;
      awvalid_before = axi_awvalid;
      wvalid_before = axi_wvalid;
      bready_before = axi_bready;
      arvalid_before = axi_arvalid;
      rready_before = axi_rready;
      #0.1;
      cycle = cycle + 1;
      clk_rise_time = $realtime;
      clk = 1'b1;
      #0.4;
      clk_fall_time = $realtime;
      clk = 1'b0;
    end
  end

  // axi clock pulses
  int      axi_rise_cycle = 0;
  realtime axi_rise_time = 0.0;

  always @(posedge axi_aclk) begin
    if (cycle > 0) begin
      if (clk !== 1'b1 || $realtime != clk_rise_time) begin
        fail(CLOCK_PULSE, $sformatf("axi_aclk rose at %0.3f ns, away from a rising edge of clk", $realtime));
      end else if (axi_rise_cycle > 0 && cycle - axi_rise_cycle < 2) begin
        fail(CLOCK_PULSE, $sformatf("axi_aclk rose %0d clk cycle after its rise at cycle %0d",
                                    cycle - axi_rise_cycle, axi_rise_cycle));
      end
      axi_rise_cycle = cycle;
      axi_rise_time = $realtime;
    end
  end

  always @(negedge axi_aclk) begin
    if (cycle > 0 && (clk !== 1'b0 || $realtime != clk_fall_time || axi_rise_time != clk_rise_time)) begin
      fail(CLOCK_PULSE, $sformatf("axi_aclk fell at %0.3f ns, not at the end of the clk high phase it rose in",
                                  $realtime));
    end
  end

  // reset and response checks, after each rising edge of clk
  int low_edges = 0;
  int release_cycle = 0;
  bit released = 1'b0;
  bit quiet = 1'b0;
  bit previous_rise = 1'b0;
  int axi_edges_after_release = 0;
  int write_addresses = 0;
  int write_data_beats = 0;
  int write_answers = 0;
  int read_addresses = 0;
  int read_answers = 0;
  int write_address_cycle = 0;
  int write_data_cycle = 0;
  int read_address_cycle = 0;
  int writes_open;
  int reads_open;
  bit edge_rise;
  bit rise_expected;

  always @(posedge clk) begin
    #0.1;
    edge_rise = axi_rise_cycle == cycle;
    writes_open = (write_addresses < write_data_beats ? write_addresses : write_data_beats) - write_answers;
    reads_open = read_addresses - read_answers;

    if (!por_before) begin
      if (low_edges >= QUIET_AFTER && outputs_before != 5'd0) begin
        fail(OUTPUT_IN_RESET, $sformatf("AXI output high after %0d cycles of por_n low:%s", low_edges,
                                        output_names(outputs_before)));
      end
      if (low_edges >= 1 && edge_rise == previous_rise) begin
        fail(CLOCK_IN_RESET, $sformatf("axi_aclk %s on two rising edges of clk in a row while por_n is low",
                                       edge_rise ? "rose" : "did not rise"));
      end
      low_edges++;
      released = 1'b0;
      axi_edges_after_release = 0;
      write_addresses = 0;
      write_data_beats = 0;
      write_answers = 0;
      read_addresses = 0;
      read_answers = 0;
    end else begin
      if (low_edges > 0) begin
        if (low_edges >= QUIET_AFTER && outputs_before != 5'd0) begin
          fail(OUTPUT_IN_RESET, $sformatf("AXI output high just before the release edge:%s",
                                          output_names(outputs_before)));
        end
        low_edges = 0;
        release_cycle = cycle;
        released = 1'b1;
        axi_edges_after_release = 0;
      end

      if (released) begin
        rise_expected = (cycle - release_cycle) % 2 == 1;
        if (edge_rise != rise_expected) begin
          fail(CLOCK_AFTER_RELEASE, $sformatf("axi_aclk %s on rising edge %0d of clk after the release",
                                              edge_rise ? "rose" : "did not rise", cycle - release_cycle + 1));
        end
      end

      // the master's view at this axi edge
      if (released && edge_rise) begin
        axi_edges_after_release++;
        if (outputs_before[4] && !awvalid_before) begin
          fail(OUTPUT_AFTER_RELEASE, "axi_awready high with no write address offered");
        end
        if (outputs_before[3] && !wvalid_before) begin
          fail(OUTPUT_AFTER_RELEASE, "axi_wready high with no write data offered");
        end
        if (outputs_before[2] && writes_open <= 0) begin
          fail(OUTPUT_AFTER_RELEASE, "axi_bvalid high with no write accepted since the reset");
        end
        if (outputs_before[1] && !arvalid_before) begin
          fail(OUTPUT_AFTER_RELEASE, "axi_arready high with no read address offered");
        end
        if (outputs_before[0] && reads_open <= 0) begin
          fail(OUTPUT_AFTER_RELEASE, "axi_rvalid high with no read accepted since the reset");
        end
        if (awvalid_before && outputs_before[4]) begin
          write_addresses++;
          write_address_cycle = cycle;
        end
        if (wvalid_before && outputs_before[3]) begin
          write_data_beats++;
          write_data_cycle = cycle;
        end
        if (outputs_before[2] && bready_before) write_answers++;
        if (arvalid_before && outputs_before[1]) begin
          read_addresses++;
          read_address_cycle = cycle;
        end
        if (outputs_before[0] && rready_before) read_answers++;
      end
    end

    quiet = low_edges >= QUIET_AFTER;
    previous_rise = edge_rise;
  end

  // outputs between samples, in the quiet part of a reset
  always @(axi_awready or axi_wready or axi_bvalid or axi_arready or axi_rvalid) begin
    if (quiet && axi_outputs() != 5'd0) begin
      fail(OUTPUT_IN_RESET, $sformatf("AXI output rose while por_n is low:%s", output_names(axi_outputs())));
    end
  end

  // stimulus steps
  task automatic next_cycle();
    @(posedge clk);
    #0.2;
  endtask

  task automatic next_axi_cycle();
    int waited;
    waited = 0;
    do begin
      next_cycle();
      waited++;
    end while (axi_rise_cycle != cycle && waited < 8);
    if (axi_rise_cycle != cycle) fail(CLOCK_AFTER_RELEASE, "axi_aclk stopped after the release");
  endtask

  // power-on reset of 32 cycles, with rst_n and axi_rst_n either held high or low for their own lengths
  // axi_rst_n is synchronous to axi_aclk, so it falls and rises just after a rising edge of axi_aclk. Where no
  // AXI edge comes in the reset, it rises with por_n.
  task automatic power_on_reset(input bit together, input bit at_power_on);
    int axi_low_cycle;
    axi_low_cycle = -1;
    por_n = 1'b0;
    if (together) rst_n = 1'b0;
    if (together && (at_power_on || axi_rise_cycle == cycle)) begin
      axi_rst_n = 1'b0;
      axi_low_cycle = cycle;
    end
    for (int count = 1; count <= POR_CYCLES; count++) begin
      next_cycle();
      if (together && axi_low_cycle < 0 && axi_rise_cycle == cycle) begin
        axi_rst_n = 1'b0;
        axi_low_cycle = cycle;
      end else if (together && axi_low_cycle >= 0 && !axi_rst_n && cycle - axi_low_cycle >= AXI_CYCLES &&
                   axi_rise_cycle == cycle) begin
        axi_rst_n = 1'b1;
      end
      if (count == CORE_CYCLES) rst_n = 1'b1;
      if (count == POR_CYCLES) begin
        por_n = 1'b1;
        axi_rst_n = 1'b1;
      end
    end
  endtask

  // idle AXI edges after a release
  task automatic idle_after_release(input string which);
    int waited;
    waited = 0;
    while (axi_edges_after_release < IDLE_AXI_EDGES && waited < 4 * IDLE_AXI_EDGES) begin
      next_cycle();
      waited++;
    end
    if (axi_edges_after_release < IDLE_AXI_EDGES) begin
      fail(CLOCK_AFTER_RELEASE, $sformatf("%0d rising edges of axi_aclk in %0d cycles after the %s release",
                                          axi_edges_after_release, waited, which));
    end else begin
      $display("%s release at cycle %0d: %0d rising edges of axi_aclk checked idle", which, release_cycle,
               axi_edges_after_release);
    end
  endtask

  // a write and a read left waiting for their responses
  // The write goes to the read-only ID register, so it changes nothing. bready and rready stay low, so
  // axi_bvalid and axi_rvalid stay high into the next reset.
  task automatic transfers_left_open();
    int waited;
    next_axi_cycle();
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = 16'h0000;
    axi_wdata = 32'h5A5A_A5A5;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_araddr = 16'h0000;
    axi_arvalid = 1'b1;
    waited = 0;
    while (!(axi_bvalid && axi_rvalid) && waited < TRANSFER_AXI_EDGES) begin
      next_axi_cycle();
      waited++;
      if (write_address_cycle == cycle) axi_awvalid = 1'b0;
      if (write_data_cycle == cycle) axi_wvalid = 1'b0;
      if (read_address_cycle == cycle) axi_arvalid = 1'b0;
    end
    if (!(axi_bvalid && axi_rvalid)) begin
      fail(STIMULUS, $sformatf("write and read not both answered in %0d AXI cycles: bvalid %b rvalid %b", waited,
                               axi_bvalid, axi_rvalid));
    end else begin
      $display("write and read answered and left open at cycle %0d", cycle);
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
  endtask

  // run
  int offset;
  string first_mode;
  string second_mode;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      $display("FAIL cycle 0 seed 0: no +seed given");
      $finish;
    end
    if (!$value$plusargs("reset_mode=%d", reset_mode)) begin
      $display("FAIL cycle 0 seed %0d: no +reset_mode given", seed);
      $finish;
    end
    axi_bready = 1'($urandom);
    axi_rready = 1'($urandom);
    first_mode = reset_mode[0] ? "with rst_n and axi_rst_n" : "alone";
    second_mode = reset_mode[1] ? "with rst_n and axi_rst_n" : "alone";
    $display("seed %0d: first reset %s, second reset %s, bready %b rready %b", seed, first_mode, second_mode,
             axi_bready, axi_rready);

    power_on_reset(reset_mode[0], 1'b1);
    idle_after_release("first");

    transfers_left_open();
    offset = $urandom_range(0, 7);
    repeat (offset) next_cycle();
    axi_bready = 1'($urandom);
    axi_rready = 1'($urandom);
    power_on_reset(reset_mode[1], 1'b0);
    idle_after_release("second");

    verdict();
    $finish;
  end

  // time-out
  initial begin
    #2000.0;
    fail(STIMULUS, "time-out");
    verdict();
    $finish;
  end

endmodule
