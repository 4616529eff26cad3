module status_flag_tb;

  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CONTROL = 14'h0001;
  localparam logic [13:0] ADDR_DWELL = 14'h0002;
  localparam logic [13:0] ADDR_STATUS = 14'h0005;
  localparam logic [13:0] ADDR_MEAS_COUNT = 14'h0008;
  localparam logic [31:0] ID_VALUE = 32'h0DD7_0002;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_edge = 1'b0;
  logic        test_enable = 1'b0;
  logic        core_active;
  logic        write_accept = 1'b0;
  logic        write_request = 1'b0;
  logic [13:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strobe = '0;
  logic        write_epoch = 1'b0;
  logic        core_write_busy;
  logic        write_response;
  logic        write_error;
  logic        write_response_epoch;
  logic        read_accept = 1'b0;
  logic        read_request = 1'b0;
  logic [13:0] read_address = '0;
  logic        read_epoch = 1'b0;
  logic        core_read_busy;
  logic        read_response;
  logic        read_error;
  logic [31:0] read_response_data;
  logic        read_response_epoch;
  logic        map_hold;
  logic [3:0]  aiding_shift;
  logic [3:0]  dwell_m1;
  logic [3:0]  prod_shift;
  logic [4:0]  mag_shift;
  logic [1:0]  segment_offset;
  logic        held = 1'b0;
  logic        sample_overrun_set = 1'b0;
  logic        block_overrun_set = 1'b0;
  logic        meas_lost_set = 1'b0;
  logic        peak_sat_set = 1'b0;
  logic [31:0] meas_count = 32'h1234_5678;
  logic        code_access_valid;
  logic        code_access_write;
  logic [7:0]  code_access_bin;
  logic [1:0]  code_access_segment;
  logic [31:0] code_access_data;
  logic [3:0]  code_access_strobe;
  logic        map_read_request;
  logic [11:0] map_read_address;

  reg_file dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_edge(axi_edge),
    .test_enable(test_enable),
    .core_active(core_active),
    .write_accept(write_accept),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_epoch(write_epoch),
    .core_write_busy(core_write_busy),
    .write_response(write_response),
    .write_error(write_error),
    .write_response_epoch(write_response_epoch),
    .read_accept(read_accept),
    .read_request(read_request),
    .read_address(read_address),
    .read_epoch(read_epoch),
    .core_read_busy(core_read_busy),
    .read_response(read_response),
    .read_error(read_error),
    .read_response_data(read_response_data),
    .read_response_epoch(read_response_epoch),
    .map_hold(map_hold),
    .aiding_shift(aiding_shift),
    .dwell_m1(dwell_m1),
    .prod_shift(prod_shift),
    .mag_shift(mag_shift),
    .segment_offset(segment_offset),
    .held(held),
    .sample_overrun_set(sample_overrun_set),
    .block_overrun_set(block_overrun_set),
    .meas_lost_set(meas_lost_set),
    .peak_sat_set(peak_sat_set),
    .block_count(16'd0),
    .held_count(16'd0),
    .meas_count(meas_count),
    .map_count(16'd0),
    .carrier_in_force(32'd0),
    .code_phase_in_force(16'd0),
    .code_access_valid(code_access_valid),
    .code_access_write(code_access_write),
    .code_access_bin(code_access_bin),
    .code_access_segment(code_access_segment),
    .code_access_data(code_access_data),
    .code_access_strobe(code_access_strobe),
    .code_access_done(1'b0),
    .code_access_done_write(1'b0),
    .code_access_read_data(32'd0),
    .map_read_ahead(),
    .map_read_request(map_read_request),
    .map_read_address(map_read_address),
    .map_read_taken(1'b0),
    .map_read_valid(1'b0),
    .map_read_data(16'd0)
  );

  always #5 clk = !clk;

  // Cycle n runs from rising edge n to rising edge n + 1. Inputs change at the falling edge, and
  // outputs are sampled there. axi_edge is high in odd cycles, so the AXI domain launches at their
  // end and the core takes a request on the edge after.
  longint cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(negedge clk) axi_edge <= cycle[0];

  task automatic fail(input string text);
    if (errors < 30) $display("FAIL cycle %0d: %s", cycle, text);
    errors++;
  endtask

  task automatic next();
    @(negedge clk);
  endtask

  // to the falling edge of a cycle in which the core takes requests
  task automatic to_step();
    next();
    while (cycle[0] != 1'b0) next();
  endtask

  // to the falling edge of a cycle that takes requests, with the slave's ready high in the cycle
  // before, as axi_awready and axi_arready are an AXI cycle ahead of the request
  task automatic to_accepted_step(input logic write);
    next();
    while (cycle[0] != 1'b1) next();
    write_accept = write;
    read_accept = !write;
    next();
    write_accept = 1'b0;
    read_accept = 1'b0;
  endtask

  // A write is held over one AXI cycle from the falling edge of a cycle that takes requests, and is
  // taken at the end of that cycle. Addresses are word addresses.
  task automatic drive_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe);
    write_request = 1'b1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    next();
    next();
    write_request = 1'b0;
    write_epoch = !write_epoch;
  endtask

  task automatic start_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output longint taken);
    to_accepted_step(1'b1);
    taken = cycle;
    drive_write(address, data, strobe);
  endtask

  task automatic finish_write();
    int waited;
    waited = 0;
    while (!write_response) begin
      next();
      waited++;
      if (waited > 40) begin
        fail("no write response");
        return;
      end
    end
    if (write_error) fail("write answered with an error");
    next();
  endtask

  task automatic write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe);
    longint taken;
    start_write(address, data, strobe, taken);
    finish_write();
  endtask

  task automatic write_unmapped(input logic [13:0] address, input logic [31:0] data);
    longint taken;
    int waited;
    start_write(address, data, 4'hF, taken);
    waited = 0;
    while (!write_response) begin
      next();
      waited++;
      if (waited > 40) begin
        fail($sformatf("no write response at word %04h", address));
        return;
      end
    end
    if (!write_error) fail($sformatf("write at word %04h answered without an error", address));
    next();
  endtask

  task automatic read(input logic [13:0] address, output logic [31:0] data);
    int waited;
    to_accepted_step(1'b0);
    read_request = 1'b1;
    read_address = address;
    next();
    next();
    read_request = 1'b0;
    read_epoch = !read_epoch;
    waited = 0;
    while (!read_response) begin
      next();
      waited++;
      if (waited > 40) begin
        fail("no read response");
        data = 'x;
        return;
      end
    end
    if (read_error) fail("read answered with an error");
    data = read_response_data;
    next();
  endtask

  task automatic read_unmapped(input logic [13:0] address);
    int waited;
    to_accepted_step(1'b0);
    read_request = 1'b1;
    read_address = address;
    next();
    next();
    read_request = 1'b0;
    read_epoch = !read_epoch;
    waited = 0;
    while (!read_response) begin
      next();
      waited++;
      if (waited > 40) begin
        fail($sformatf("no read response at word %04h", address));
        return;
      end
    end
    if (!read_error) fail($sformatf("read at word %04h answered without an error", address));
    if (read_response_data !== 32'd0) fail($sformatf("read at word %04h gave %08h", address, read_response_data));
    next();
  endtask

  task automatic expect_status(input string where, input logic [4:0] flags);
    logic [31:0] data;
    read(ADDR_STATUS, data);
    if (data !== {27'd0, flags}) fail($sformatf("%s: STATUS %08h, expected %08h", where, data, {27'd0, flags}));
  endtask

  // one-cycle events in the cycle at hand, PEAK_SAT's highest
  task automatic pulse(input logic [3:0] which);
    {peak_sat_set, meas_lost_set, block_overrun_set, sample_overrun_set} = which;
    next();
    {peak_sat_set, meas_lost_set, block_overrun_set, sample_overrun_set} = 4'b0000;
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    repeat (4) next();
    rst_n = 1'b1;
    repeat (4) next();
  endtask

  // A write taken at the end of cycle t is served in cycle t + serve_after. It is learned from a
  // write of DWELL, whose dwell_m1 output changes at the end of the serving cycle. Writes of STATUS
  // are taken at the same phase of the AXI clock.
  longint serve_after = -1;

  task automatic learn_serving();
    longint taken;
    logic [3:0] old;
    old = dwell_m1;
    start_write(ADDR_DWELL, {28'd0, ~old}, 4'hF, taken);
    for (int count = 0; count < 40 && serve_after < 0; count++) begin
      if (dwell_m1 !== old) serve_after = cycle - 1 - taken;
      else next();
    end
    if (serve_after < 0) fail("DWELL write never took effect");
    finish_write();
    $display("a register write taken at the end of cycle t is served in cycle t + %0d", serve_after);
  endtask

  // clearing write against events
  // The events are pulsed at the given offset from the write's serving cycle, from the given flags.
  task automatic clear_against(input logic [4:0] start, input logic [31:0] data, input int offset,
                               input logic [3:0] which);
    longint taken;
    longint at;
    logic [4:0] expected;
    apply_reset();
    if (start[1]) pulse(4'b0001);
    if (start[2]) pulse(4'b0010);
    if (start[3]) pulse(4'b0100);
    if (start[4]) pulse(4'b1000);
    expect_status($sformatf("flags %b set", start[4:1]), start);
    to_step();
    taken = cycle + 8;
    at = taken + serve_after + longint'(offset);
    if (at <= cycle) begin
      fail($sformatf("offset %0d can't be placed", offset));
      return;
    end
    fork
      begin
        while (cycle < taken - 1) next();
        write_accept = 1'b1;
        next();
        write_accept = 1'b0;
        drive_write(ADDR_STATUS, data, 4'h1);
        finish_write();
      end
      begin
        while (cycle < at) next();
        pulse(which);
      end
    join
    // A flag is clear afterwards only if the write cleared it and no event came in or after the
    // write's cycle.
    for (int bit_index = 1; bit_index <= 4; bit_index++) begin
      expected[bit_index] = (start[bit_index] || which[bit_index - 1]) &&
                            !(data[bit_index] && !(which[bit_index - 1] && offset >= 0));
    end
    expected[0] = 1'b0;
    expect_status($sformatf("write %08h with events %b at offset %0d from flags %b", data, which, offset, start[4:1]),
                  expected);
  endtask

  logic [31:0] value;
  logic [13:0] UNMAPPED_WRITES [6] = '{14'h0010, 14'h0015, 14'h0025, 14'h0105, 14'h0805, 14'h2005};

  initial begin
    repeat (3) next();
    apply_reset();
    learn_serving();
    if (serve_after < 0) begin
      $display("status_flag: %0d errors", errors);
      $finish;
    end

    // reset value, each flag on its bit
    expect_status("after reset", 5'b00000);
    pulse(4'b0100);
    expect_status("MEAS_LOST set", 5'b01000);
    pulse(4'b0100);
    expect_status("MEAS_LOST set twice", 5'b01000);
    pulse(4'b0001);
    expect_status("SAMPLE_OVERRUN beside it", 5'b01010);
    held = 1'b1;
    repeat (2) next();
    expect_status("HELD beside them", 5'b01011);
    held = 1'b0;
    repeat (2) next();

    // writes that leave MEAS_LOST
    write(ADDR_STATUS, 32'h0000_0000, 4'hF);
    expect_status("write of 0", 5'b01010);
    write(ADDR_STATUS, 32'hFFFF_FFF7, 4'hF);
    expect_status("write of all but bit 3", 5'b01000);
    write(ADDR_STATUS, 32'h0000_0008, 4'hE);
    expect_status("bit 3 without strobe 0", 5'b01000);
    write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hE);
    expect_status("all bits without strobe 0", 5'b01000);
    write(ADDR_CONTROL, 32'h0000_0A08, 4'hF);
    write(ADDR_DWELL, 32'h0000_0008, 4'hF);
    write(ADDR_MEAS_COUNT, 32'h0000_0008, 4'hF);
    expect_status("bit 3 written to other registers", 5'b01000);
    read(ADDR_MEAS_COUNT, value);
    if (value !== meas_count) fail($sformatf("MEAS_COUNT read %08h, expected %08h", value, meas_count));

    // clearing writes, byte 0 and all bytes
    write(ADDR_STATUS, 32'h0000_0008, 4'h1);
    expect_status("clearing write", 5'b00000);
    pulse(4'b0111);
    expect_status("all three set", 5'b01110);
    write(ADDR_STATUS, 32'h0000_0008, 4'hF);
    expect_status("bit 3 cleared alone", 5'b00110);
    write(ADDR_STATUS, 32'h0000_0006, 4'hF);
    expect_status("bits 2 and 1 cleared", 5'b00000);

    // events across the serving cycle
    // SAMPLE_OVERRUN and BLOCK_OVERRUN follow the same rule and are checked beside MEAS_LOST.
    for (int offset = -3; offset <= 3; offset++) begin
      clear_against(5'b00000, 32'h0000_0008, offset, 4'b0100);
      clear_against(5'b01000, 32'h0000_0008, offset, 4'b0100);
      clear_against(5'b01110, 32'h0000_000E, offset, 4'b0111);
      clear_against(5'b01110, 32'h0000_0008, offset, 4'b0111);
      clear_against(5'b01000, 32'h0000_0006, offset, 4'b0100);
    end

    // set during another bit's clear
    clear_against(5'b00010, 32'h0000_0002, 0, 4'b0100);

    // core reset clears the flag
    apply_reset();
    pulse(4'b0100);
    expect_status("set before the reset", 5'b01000);
    rst_n = 1'b0;
    pulse(4'b0100);
    repeat (3) next();
    rst_n = 1'b1;
    repeat (4) next();
    expect_status("after a reset", 5'b00000);

    // release 2.1: ID and PEAK_SAT on bit 4
    read(ADDR_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID read %08h, expected %08h", value, ID_VALUE));
    apply_reset();
    pulse(4'b1000);
    expect_status("PEAK_SAT set", 5'b10000);
    pulse(4'b1000);
    expect_status("PEAK_SAT set twice", 5'b10000);

    // writes that leave PEAK_SAT
    write(ADDR_STATUS, 32'h0000_0000, 4'hF);
    expect_status("write of 0", 5'b10000);
    write(ADDR_STATUS, 32'hFFFF_FFEF, 4'hF);
    expect_status("write of all but bit 4", 5'b10000);
    write(ADDR_STATUS, 32'h0000_0010, 4'hE);
    expect_status("bit 4 without strobe 0", 5'b10000);
    write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hE);
    expect_status("all bits without strobe 0", 5'b10000);
    write(ADDR_CONTROL, 32'h0000_0A10, 4'hF);
    write(ADDR_DWELL, 32'h0000_0010, 4'hF);
    write(ADDR_MEAS_COUNT, 32'h0000_0010, 4'hF);
    write(ADDR_ID, 32'h0000_0010, 4'hF);
    expect_status("bit 4 written to other registers", 5'b10000);
    foreach (UNMAPPED_WRITES[index]) write_unmapped(UNMAPPED_WRITES[index], 32'hFFFF_FFFF);
    expect_status("bit 4 written outside the register region", 5'b10000);

    // every unmapped word reads 0 with an error while PEAK_SAT is set
    for (int word = 'h000C; word < 'h0400; word++) read_unmapped(word[13:0]);
    for (int word = 'h0800; word < 'h1000; word++) read_unmapped(word[13:0]);
    for (int word = 'h2000; word < 'h4000; word++) read_unmapped(word[13:0]);
    read(ADDR_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID read %08h after the unmapped reads", value));
    expect_status("after the unmapped reads", 5'b10000);

    // clearing writes, byte 0 and all bytes
    write(ADDR_STATUS, 32'h0000_0010, 4'h1);
    expect_status("PEAK_SAT cleared", 5'b00000);
    pulse(4'b1111);
    expect_status("all four set", 5'b11110);
    write(ADDR_STATUS, 32'h0000_0010, 4'hF);
    expect_status("bit 4 cleared alone", 5'b01110);
    write(ADDR_STATUS, 32'h0000_000E, 4'hF);
    expect_status("bits 3 to 1 cleared", 5'b00000);

    // events across the serving cycle
    for (int offset = -3; offset <= 3; offset++) begin
      clear_against(5'b00000, 32'h0000_0010, offset, 4'b1000);
      clear_against(5'b10000, 32'h0000_0010, offset, 4'b1000);
      clear_against(5'b11110, 32'h0000_001E, offset, 4'b1111);
      clear_against(5'b11110, 32'h0000_0010, offset, 4'b1111);
      clear_against(5'b11000, 32'h0000_0008, offset, 4'b1000);
      clear_against(5'b10000, 32'h0000_000E, offset, 4'b1000);
    end

    // core reset clears it, also with an event inside the reset
    apply_reset();
    pulse(4'b1000);
    expect_status("PEAK_SAT set before the reset", 5'b10000);
    rst_n = 1'b0;
    pulse(4'b1000);
    repeat (3) next();
    rst_n = 1'b1;
    repeat (4) next();
    expect_status("PEAK_SAT after a reset", 5'b00000);

    if (errors == 0) $display("PASS status_flag");
    else $display("status_flag: %0d errors", errors);
    $finish;
  end

endmodule
