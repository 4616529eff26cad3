module meas_out_tb;

  localparam int LOST_MAX = 65535;
  localparam int MAX_MEAS = 90000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_enable = 1'b0;
  logic         next_valid = 1'b0;
  logic [117:0] next_measurement = '0;
  logic         measurement_busy;
  logic         measurement_valid = 1'b0;
  logic [117:0] measurement = '0;
  logic         meas_valid;
  logic [127:0] meas_data;
  logic         meas_ready = 1'b0;
  logic [31:0]  meas_count;
  logic         meas_lost;

  meas_out dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .measurement_busy(measurement_busy),
    .measurement_valid(measurement_valid),
    .measurement(measurement),
    .meas_valid(meas_valid),
    .meas_data(meas_data),
    .meas_ready(meas_ready),
    .meas_count(meas_count),
    .meas_lost(meas_lost)
  );

  always #5 clk = !clk;

  // A measurement reaches the unit a cycle after the bench forms it, with measurement_busy high in
  // that cycle before, as the predictor's pipeline is.
  assign measurement_busy = next_valid;

  always @(posedge clk) begin
    measurement_valid <= next_valid;
    measurement <= next_measurement;
  end

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    if (errors < 20) $display("FAIL cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // the measurement's own number in [31:0], a pattern of it above
  function automatic logic [117:0] payload(input int unsigned number);
    logic [117:0] word;
    logic [31:0] mix;
    mix = number * 32'h9E37_79B9 + 32'h7F4A_7C15;
    word = {mix[21:0], mix ^ 32'hA5A5_5A5A, ~mix, number};
    return word;
  endfunction

  // what the bench has sent and seen since the last reset
  int unsigned  sent = 0;
  int           last_taken = -1;
  int           taken = 0;
  longint       pulses = 0;
  longint       arrival [MAX_MEAS];
  longint       leaving [MAX_MEAS];
  bit           left [MAX_MEAS];
  bit           monitor_on = 1'b0;

  // previous cycle, for the cycle-to-cycle rules
  bit           have_previous = 1'b0;
  logic [31:0]  previous_count;
  logic         previous_lost;
  logic         previous_valid;
  logic         previous_ready;
  logic [127:0] previous_data;

  task automatic clear_run();
    sent = 0;
    last_taken = -1;
    taken = 0;
    pulses = 0;
    have_previous = 1'b0;
    for (int index = 0; index < MAX_MEAS; index++) begin
      left[index] = 1'b0;
      leaving[index] = -1;
      arrival[index] = -1;
    end
  endtask

  // Inputs change at the falling edge, and outputs are sampled just after it. The lost count takes
  // each loss pulse in the cycle after it, and stops at 65,535 while the pulses go on.
  always @(negedge clk) begin
    #1;
    if (monitor_on && rst_n) begin
      if ($isunknown({meas_valid, meas_lost, meas_count})) fail("unknown output");
      if (have_previous) begin
        if (meas_count[31:16] != ((previous_count[31:16] == 16'(LOST_MAX)) ? previous_count[31:16]
                                  : previous_count[31:16] + 16'(previous_lost))) begin
          fail($sformatf("lost count %0d after %0d with loss pulse %0d", meas_count[31:16],
                         previous_count[31:16], previous_lost));
        end
        if (meas_count[15:0] != previous_count[15:0] && meas_count[15:0] != previous_count[15:0] + 16'd1) begin
          fail($sformatf("formed count %0d after %0d", meas_count[15:0], previous_count[15:0]));
        end
        if (previous_valid && !previous_ready) begin
          if (!meas_valid) fail("meas_valid fell without a transfer");
          else if (meas_data !== previous_data) fail("meas_data changed while meas_valid was high");
        end
      end
      if (meas_lost) pulses++;
      if (meas_valid && meas_ready) take(meas_data);
      have_previous = 1'b1;
      previous_count = meas_count;
      previous_lost = meas_lost;
      previous_valid = meas_valid;
      previous_ready = meas_ready;
      previous_data = meas_data;
    end
  end

  task automatic take(input logic [127:0] data);
    int number;
    number = int'(data[31:0]);
    if (number < 0 || number >= int'(sent) || number >= MAX_MEAS) begin
      fail($sformatf("measurement %0d left, only %0d formed", number, sent));
      return;
    end
    if (number <= last_taken) begin
      fail($sformatf("measurement %0d left after %0d", number, last_taken));
      return;
    end
    if (data[117:0] !== payload(number)) fail($sformatf("measurement %0d left with other data", number));
    if (data[127:118] != 10'(number)) begin
      fail($sformatf("measurement %0d left with SEQ %0d, expected %0d", number, data[127:118], number % 1024));
    end
    left[number] = 1'b1;
    leaving[number] = cycle;
    last_taken = number;
    taken++;
  endtask

  // one measurement, reaching the unit in the next cycle
  task automatic form();
    next_valid = 1'b1;
    next_measurement = payload(sent);
    if (sent < MAX_MEAS) arrival[sent] = cycle + 1;
    sent++;
    @(negedge clk);
    next_valid = 1'b0;
    next_measurement = '0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic apply_reset();
    monitor_on = 1'b0;
    rst_n = 1'b0;
    next_valid = 1'b0;
    idle(4);
    rst_n = 1'b1;
    clear_run();
    #1;
    if (meas_valid !== 1'b0) fail("meas_valid high after reset");
    if (meas_count !== 32'd0) fail($sformatf("MEAS_COUNT %08h after reset", meas_count));
    monitor_on = 1'b1;
    idle(1);
  endtask

  task automatic expect_counts(input string where, input int unsigned formed, input int unsigned lost);
    int unsigned lost_count;
    lost_count = lost > LOST_MAX ? LOST_MAX : lost;
    if (meas_count[15:0] != 16'(formed)) begin
      fail($sformatf("%s: MEAS_COUNT[15:0] %0d, expected %0d", where, meas_count[15:0], formed & 32'hFFFF));
    end
    if (meas_count[31:16] != 16'(lost_count)) begin
      fail($sformatf("%s: MEAS_COUNT[31:16] %0d, expected %0d", where, meas_count[31:16], lost_count));
    end
    if (pulses != longint'(lost)) fail($sformatf("%s: %0d loss pulses for %0d lost measurements", where, pulses, lost));
  endtask

  // Run once every kept measurement has left. Each one that never left must have found both
  // registers full, and each kept one a free register. A measurement that leaves in the cycle of an
  // arrival may count as either.
  task automatic judge_losses(input string where);
    int unsigned lost;
    int stored_before;
    int stored_after;
    int recent [3];
    lost = 0;
    recent[0] = -1;
    recent[1] = -1;
    recent[2] = -1;
    for (int number = 0; number < int'(sent) && number < MAX_MEAS; number++) begin
      // the last three measurements kept before this one, the latest first
      stored_before = 0;
      stored_after = 0;
      for (int slot = 0; slot < 3; slot++) begin
        if (recent[slot] < 0 || leaving[recent[slot]] < arrival[number]) break;
        stored_before++;
        if (leaving[recent[slot]] > arrival[number]) stored_after++;
      end
      if (left[number]) begin
        recent[2] = recent[1];
        recent[1] = recent[0];
        recent[0] = number;
      end
      if (stored_before > 2) fail($sformatf("%s: more than two measurements held at measurement %0d", where, number));
      if (!left[number]) begin
        lost++;
        if (stored_before < 2) begin
          fail($sformatf("%s: measurement %0d lost with %0d held", where, number, stored_before));
        end
      end else if (stored_after >= 2) begin
        fail($sformatf("%s: measurement %0d kept with both registers full", where, number));
      end
    end
    expect_counts(where, sent, lost);
    $display("%s: %0d formed, %0d left, %0d lost", where, sent, taken, lost);
  endtask

  longint start_pulses;

  initial begin
    clear_run();
    idle(2);
    apply_reset();

    // always ready, none lost
    meas_ready = 1'b1;
    for (int index = 0; index < 6; index++) begin
      form();
      idle(5);
    end
    idle(4);
    judge_losses("ready");
    if (taken != 6) fail($sformatf("%0d of 6 measurements left", taken));

    // never ready, lost count saturating
    // Two are kept, and every later one is lost. meas_lost goes on pulsing once the count stops.
    meas_ready = 1'b0;
    for (int index = 0; index < 70000; index++) begin
      form();
      idle(2);
      if (index inside {1, 2, 1000, LOST_MAX + 1, LOST_MAX + 2}) begin
        idle(8);
        expect_counts($sformatf("measurement %0d not taken", index + 1), sent, index - 1);
      end
    end
    idle(4);
    expect_counts("70,000 not taken", sent, 70000 - 2);
    if (meas_count[15:0] != 16'((6 + 70000) % 65536)) fail("formed count did not wrap");
    if (!meas_valid) fail("meas_valid low with measurements held");
    else if (int'(meas_data[31:0]) != 6) fail($sformatf("measurement %0d offered, expected 6", meas_data[31:0]));

    // held ones released, gap in SEQ
    meas_ready = 1'b1;
    idle(10);
    if (taken != 8 || last_taken != 7) fail($sformatf("after the release %0d left, the last %0d", taken, last_taken));
    form();
    idle(6);
    if (last_taken != 70006) fail($sformatf("measurement %0d left, expected 70006", last_taken));
    judge_losses("held and released");

    // back-to-back losses, a pulse each
    meas_ready = 1'b0;
    start_pulses = pulses;
    form();
    idle(3);
    form();
    idle(3);
    for (int index = 0; index < 20; index++) form();
    idle(4);
    if (pulses != 70000 - 2 + 20) fail($sformatf("%0d loss pulses after 20 back-to-back losses", pulses));
    meas_ready = 1'b1;
    idle(10);
    judge_losses("back to back");

    // reset clears counts and SEQ
    apply_reset();
    meas_ready = 1'b1;
    form();
    idle(6);
    if (last_taken != 0) fail("no measurement 0 after the reset");
    judge_losses("after reset");

    // random readiness and spacing
    for (int index = 0; index < 4000; index++) begin
      if ($urandom_range(0, 9) == 0) meas_ready = !meas_ready;
      if ($urandom_range(0, 2) == 0) form();
      else idle(1);
    end
    meas_ready = 1'b1;
    idle(10);
    judge_losses("random");
    if (pulses == 0 || taken < 100) fail("the random run lost nothing or passed nothing");

    // reset while held and saturated
    meas_ready = 1'b0;
    start_pulses = pulses;
    for (int index = 0; index < LOST_MAX + 5; index++) form();
    idle(4);
    expect_counts("saturated again", sent, 32'(start_pulses) + LOST_MAX + 3);
    apply_reset();
    idle(4);
    if (meas_valid) fail("meas_valid high after a reset with measurements held");

    if (errors == 0) $display("PASS meas_out");
    else $display("meas_out: %0d errors", errors);
    $finish;
  end

endmodule
