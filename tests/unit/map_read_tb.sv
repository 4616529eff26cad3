`timescale 1ns / 1ps

// Map reads outside a hold, at the ports of the top.
//
// The code store holds the same words in all four segments and the samples repeat every 128, so
// every block gives the same map. With one block to a dwell each written block writes every cell
// with the value it already holds, and a cell reads the same at any time once the first written
// blocks have passed. While blocks stream, one map read is accepted in each block at an offset
// from the rising edge of clk that takes the block's completing sample, so that the accepts cover
// the idle cycles before the header, the header, the sample beats, the gap, the code passes and
// the idle cycles after them, with their edges. The offsets are run twice: one sample comes a
// cycle late between the two passes, so the accepts fall on even offsets in the first pass and on
// odd ones in the second, in both phases of axi_aclk. Each read must be answered OKAY, within a
// bound that follows from the block schedule, and with the value that the same cell reads under a
// hold at the end. Every stimulus and check is at the ports.
//
// Block schedule (specification, Block schedule): the header is built 5 cycles after the edge
// that takes the completing sample, then come 256 sample beats, a gap of 320 beats and 2,048 code
// beats. A map read waits for a broadcast cycle that carries no header, samples or code (interface
// manual, AXI transfers), and under a hold it is answered within 24 cycles of its accept. The
// bench takes a read to reach the broadcast REACH cycles after its accept, to be carried by the
// first cycle from then on that carries no header, samples or code, and to be answered within
// FREE_LATENCY - REACH cycles of that cycle. The bench counts a wait to the edge that raises
// axi_rvalid, one AXI cycle (two cycles of clk) before the edge that transfers the response, to
// which the manual counts.

module map_read_tb;

  localparam int SAMPLE_GAP = 21;
  localparam int HEADER_AFTER = 5;
  localparam int SAMPLE_BEATS = 256;
  localparam int GAP_BEATS = 320;
  localparam int CODE_BEATS = 2048;
  // first cycle of each part of a block's broadcast, counted from the completing sample's edge
  localparam int SAMPLES_FROM = HEADER_AFTER + 1;
  localparam int GAP_FROM = SAMPLES_FROM + SAMPLE_BEATS;
  localparam int CODE_FROM = GAP_FROM + GAP_BEATS;
  localparam int IDLE_FROM = CODE_FROM + CODE_BEATS;
  // accept to response for a read that finds the broadcast free (the hold's bound), and accept to
  // the broadcast cycle that can carry it
  localparam int FREE_LATENCY = 24;
  localparam int REACH = 2;
  // blocks before the first read: block 0 writes the map, blocks 1 to 3 settle, block 4 writes it
  // again, and its writes have ended well before block 8 completes
  localparam int FIRST_READ_BLOCK = 8;
  localparam int NO_ANSWER_CYCLES = 4000;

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

  always #0.5 clk = !clk;

  // rising edges of clk so far; read after an edge, it is that edge's number
  int cycle = 0;
  int failures = 0;
  int checks = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string what);
    failures++;
    $display("FAIL cycle %0d: %s", cycle, what);
  endtask

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition)
      fail(what);
  endtask

  task automatic finish_run();
    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0 && checks > 0)
      $display("PASS map_read");
    else
      $display("FAIL map_read");
    $finish;
  endtask

  // AXI master, driven a tenth of a cycle after each rising edge of axi_aclk
  task automatic axi_step();
    @(posedge axi_aclk);
    #0.1;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    axi_step();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'b1111;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    while (!axi_awready)
      axi_step();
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

  // The read is presented after the first AXI edge at or after `at` - 6. The slave raises
  // axi_arready on the AXI edge after the one that registers axi_arvalid, so an idle slave
  // accepts on the third AXI edge, at `at` or `at` + 1. accepted and answered are the edges of
  // the accept and of the first axi_rvalid; answered stays -1 when no response comes within
  // NO_ANSWER_CYCLES.
  task automatic axi_read(input logic [15:0] address, input int at, output logic [31:0] data,
                          output logic [1:0] response, output int accepted, output int answered);
    answered = -1;
    axi_step();
    while (cycle < at - 6)
      axi_step();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    while (!axi_arready)
      axi_step();
    axi_step();
    accepted = cycle;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    while (!axi_rvalid && cycle - accepted < NO_ANSWER_CYCLES)
      axi_step();
    if (axi_rvalid) begin
      answered = cycle;
      data = axi_rdata;
      response = axi_rresp;
      axi_step();
    end
    axi_rready = 1'b0;
  endtask

  // accept offsets from the block's completing sample edge, in the order of the reads
  localparam int READS = 40;
  int offsets [READS] = '{
    -60, -30, -12, -4, 0, 2, 4, 6, 8, 20,
    100, 200, 250, 256, 258, 260, 262, 264, 270, 300,
    400, 500, 540, 550, 556, 560, 564, 568, 572, 580,
    590, 1000, 1600, 2200, 2560, 2600, 2620, 2628, 2632, 2640
  };
  // samples: a table of 128 pairs, repeated, one sample every SAMPLE_GAP cycles from feed_from,
  // and SAMPLE_GAP + 1 cycles before sample LATE_SAMPLE (counted from 0), in the middle of the block
  // before the second pass
  localparam int SECOND_PASS_BLOCK = FIRST_READ_BLOCK + READS + 2;
  localparam int LATE_SAMPLE = 255 + 128 * (SECOND_PASS_BLOCK - 1) - 64;

  logic [15:0] sample_table [128];
  bit feeding = 1'b0;
  int feed_from = 0;
  int sample_number = 0;

  // the edge after which sample n is driven; the edge after it takes the sample
  function automatic int sample_drive(input int n);
    return feed_from + SAMPLE_GAP * n + (n >= LATE_SAMPLE ? 1 : 0);
  endfunction

  always @(negedge clk) begin
    sample_valid = 1'b0;
    if (feeding && cycle == sample_drive(sample_number)) begin
      {sample_q, sample_i} = sample_table[sample_number % 128];
      sample_valid = 1'b1;
      sample_number++;
    end
  end

  // the edge that takes the completing sample of block k (sample 256 + 128 k, counted from 1)
  function automatic int completion(input int k);
    return sample_drive(255 + 128 * k) + 1;
  endfunction

  // first cycle at or after `at` on which the broadcast carries no header, samples or code,
  // relative to a completion edge
  function automatic int first_free(input int at);
    if (at < SAMPLES_FROM)
      return at < HEADER_AFTER ? at : GAP_FROM;
    if (at < GAP_FROM)
      return GAP_FROM;
    if (at < CODE_FROM)
      return at;
    if (at < IDLE_FROM)
      return IDLE_FROM;
    return at;
  endfunction

  logic [15:0] read_address [2 * READS];
  logic [15:0] read_value [2 * READS];
  logic [15:0] reference [2 * READS];

  logic [31:0] value;
  logic [1:0]  response;
  int          accepted;
  int          answered;
  int          block;
  int          due;
  int          free;
  int          odd_accepts;
  int          longest;
  int          nonzero;
  int          distinct;
  logic [31:0] lfsr;

  initial begin
    // pattern tables from a fixed LFSR
    lfsr = 32'h1D0B_5EED;
    for (int n = 0; n < 128; n++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      sample_table[n] = lfsr[15:0];
    end
    for (int r = 0; r < 2 * READS; r++)
      read_address[r] = 16'h4000 + 16'(4 * (1024 * (r % 4) + 128 * ((3 * r) % 8) + (37 * r + 11) % 128));

    // power-on reset
    repeat (40) @(posedge clk);
    #0.2;
    por_n = 1'b1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // the same code words in all four segments, and one block to a dwell
    for (int k = 0; k < 256; k++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      for (int s = 0; s < 4; s++) begin
        axi_write(16'h1000 + 16'(1024 * s + 4 * k), {{4{lfsr[27]}}, lfsr[27:16], {4{lfsr[11]}}, lfsr[11:0]}, response);
        check(response == 2'b00, $sformatf("code store word %0d of segment %0d written OKAY", k, s));
      end
    end
    axi_write(16'h0008, 32'd0, response);
    check(response == 2'b00, "DWELL written OKAY");
    axi_write(16'h000C, 32'h0000_0000, response);
    check(response == 2'b00, "SCALE written OKAY");

    // samples, then one read in each block from block FIRST_READ_BLOCK on
    @(negedge clk);
    feed_from = cycle + 2;
    feeding = 1'b1;
    odd_accepts = 0;
    longest = 0;
    block = FIRST_READ_BLOCK;
    for (int r = 0; r < 2 * READS; r++) begin
      if (r == READS && block < SECOND_PASS_BLOCK)
        block = SECOND_PASS_BLOCK;
      while (completion(block) + offsets[r % READS] < cycle + 8)
        block++;
      axi_read(read_address[r], completion(block) + offsets[r % READS], value, response, accepted, answered);
      if (answered < 0) begin
        fail($sformatf("map read %0d at %04h, accepted %0d cycles from block %0d's completing sample, not answered in %0d cycles",
                       r, read_address[r], accepted - completion(block), block, NO_ANSWER_CYCLES));
        break;
      end
      free = first_free(accepted - completion(block) + REACH);
      due = completion(block) + free + FREE_LATENCY - REACH;
      $display("read %2d at %04h: accepted %5d from block %0d's completion, first free %5d, answered after %4d cycles, %s 0x%08x",
               r, read_address[r], accepted - completion(block), block, free, answered - accepted,
               response == 2'b00 ? "OKAY" : "not OKAY", value);
      check(response == 2'b00 && value[31:16] == 16'd0,
            $sformatf("map read %0d at %04h answered OKAY with 0 in bits 31:16", r, read_address[r]));
      check(answered <= due,
            $sformatf("map read %0d accepted %0d cycles from the completing sample answered %0d cycles late",
                      r, accepted - completion(block), answered - due));
      check(accepted - completion(block) - offsets[r % READS] inside {[0:2]},
            $sformatf("map read %0d accepted within 2 cycles of its offset %0d", r, offsets[r % READS]));
      if ((accepted - completion(block)) % 2 != 0)
        odd_accepts++;
      read_value[r] = value[15:0];
      if (answered - accepted > longest)
        longest = answered - accepted;
      block++;
    end
    // the AXI slave takes no other read while one waits
    if (answered < 0) begin
      finish_run();
      wait (0);
    end
    $display("info longest wait %0d cycles, %0d accepts on odd offsets", longest, odd_accepts);
    check(odd_accepts == READS, $sformatf("%0d of %0d accepts on odd offsets, the second pass's", odd_accepts, 2 * READS));

    // the reference: the same cells under a hold
    axi_write(16'h0004, 32'h0000_0A01, response);
    do begin
      repeat (200) @(posedge clk);
      axi_read(16'h0014, 0, value, response, accepted, answered);
    end while (!value[0] && answered >= 0 && cycle < completion(block + 4));
    check(value[0] == 1'b1, "STATUS.HELD set under the hold");
    nonzero = 0;
    distinct = 0;
    for (int r = 0; r < 2 * READS; r++) begin
      axi_read(read_address[r], 0, value, response, accepted, answered);
      check(answered >= 0 && answered - accepted <= FREE_LATENCY && response == 2'b00,
            $sformatf("map read %0d under the hold answered OKAY within %0d cycles", r, FREE_LATENCY));
      reference[r] = value[15:0];
      if (reference[r] != 16'd0)
        nonzero++;
      if (r > 0 && reference[r] != reference[0])
        distinct++;
      check(read_value[r] == reference[r],
            $sformatf("map read %0d at %04h returned 0x%04h, 0x%04h under the hold", r, read_address[r],
                      read_value[r], reference[r]));
    end
    // a map of zeros or of one value would let a read of the wrong cell pass
    check(nonzero >= 2 * READS - 8 && distinct >= READS,
          $sformatf("%0d of %0d cells read nonzero, %0d differ from the first", nonzero, 2 * READS, distinct));
    finish_run();
  end

  initial begin
    #400us;
    fail("watchdog: the run did not end in 400 us");
    finish_run();
  end

endmodule
