diff --git a/tests/unit/meas_out_tb.sv b/tests/unit/meas_out_tb.sv
new file mode 100644
index 0000000..928e964
--- /dev/null
+++ b/tests/unit/meas_out_tb.sv
@@ -0,0 +1,317 @@
+// Unit bench of meas_out, the measurement port of release 1.1, written from the interface manual
+// (sections Measurement and Register map). Every expected value comes from these rules:
+// - the port has an output register and one holding register; a measurement that finds both full
+//   is lost, and measurements leave in the order formed;
+// - meas_data is the 118 measurement bits with SEQ in [127:118], the measurement's number since
+//   reset, lost ones included, modulo 1,024; it is stable while meas_valid is high;
+// - meas_count[15:0] counts measurements formed and wraps; meas_count[31:16] counts lost ones and
+//   stops at 65,535 until a reset;
+// - meas_lost, which sets STATUS.MEAS_LOST, is high for one cycle for each lost measurement, also
+//   once the count has stopped, and the count takes the loss in that cycle: the count of the next
+//   cycle is the count plus the pulse, up to 65,535.
+// Inputs are driven, and outputs sampled, at the falling edge. Each measurement carries its own
+// number in bits [31:0] and a pattern of that number above, so the bench knows every measurement
+// that leaves and every one that does not.
+module meas_out_tb;
+
+  localparam int LOST_MAX = 65535;
+  localparam int MAX_MEAS = 90000;
+
+  logic         clk = 1'b0;
+  logic         rst_n = 1'b0;
+  logic         measurement_valid = 1'b0;
+  logic [117:0] measurement = '0;
+  logic         meas_valid;
+  logic [127:0] meas_data;
+  logic         meas_ready = 1'b0;
+  logic [31:0]  meas_count;
+  logic         meas_lost;
+
+  meas_out dut (
+    .clk(clk),
+    .rst_n(rst_n),
+    .measurement_valid(measurement_valid),
+    .measurement(measurement),
+    .meas_valid(meas_valid),
+    .meas_data(meas_data),
+    .meas_ready(meas_ready),
+    .meas_count(meas_count),
+    .meas_lost(meas_lost)
+  );
+
+  always #5 clk = !clk;
+
+  int errors = 0;
+  longint cycle = 0;
+
+  always @(posedge clk) cycle <= cycle + 1;
+
+  task automatic fail(input string text);
+    if (errors < 20) $display("FAIL cycle %0d: %s", cycle, text);
+    errors++;
+  endtask
+
+  function automatic logic [117:0] payload(input int unsigned number);
+    logic [117:0] word;
+    logic [31:0] mix;
+    mix = number * 32'h9E37_79B9 + 32'h7F4A_7C15;
+    word = {mix[21:0], mix ^ 32'hA5A5_5A5A, ~mix, number};
+    return word;
+  endfunction
+
+  // what the bench has sent and seen since the last reset
+  int unsigned  sent = 0;
+  int           last_taken = -1;
+  int           taken = 0;
+  longint       pulses = 0;
+  longint       arrival [MAX_MEAS];
+  longint       leaving [MAX_MEAS];
+  bit           left [MAX_MEAS];
+  bit           monitor_on = 1'b0;
+
+  // previous cycle, for the cycle-to-cycle rules
+  bit           have_previous = 1'b0;
+  logic [31:0]  previous_count;
+  logic         previous_lost;
+  logic         previous_valid;
+  logic         previous_ready;
+  logic [127:0] previous_data;
+
+  task automatic clear_run();
+    sent = 0;
+    last_taken = -1;
+    taken = 0;
+    pulses = 0;
+    have_previous = 1'b0;
+    for (int index = 0; index < MAX_MEAS; index++) begin
+      left[index] = 1'b0;
+      leaving[index] = -1;
+      arrival[index] = -1;
+    end
+  endtask
+
+  // monitor, after the inputs of the cycle are set
+  always @(negedge clk) begin
+    #1;
+    if (monitor_on && rst_n) begin
+      if ($isunknown({meas_valid, meas_lost, meas_count})) fail("unknown output");
+      if (have_previous) begin
+        if (meas_count[31:16] != ((previous_count[31:16] == 16'(LOST_MAX)) ? previous_count[31:16]
+                                  : previous_count[31:16] + 16'(previous_lost))) begin
+          fail($sformatf("lost count %0d after %0d with loss pulse %0d", meas_count[31:16],
+                         previous_count[31:16], previous_lost));
+        end
+        if (meas_count[15:0] != previous_count[15:0] && meas_count[15:0] != previous_count[15:0] + 16'd1) begin
+          fail($sformatf("formed count %0d after %0d", meas_count[15:0], previous_count[15:0]));
+        end
+        if (previous_valid && !previous_ready) begin
+          if (!meas_valid) fail("meas_valid fell without a transfer");
+          else if (meas_data !== previous_data) fail("meas_data changed while meas_valid was high");
+        end
+      end
+      if (meas_lost) pulses++;
+      if (meas_valid && meas_ready) take(meas_data);
+      have_previous = 1'b1;
+      previous_count = meas_count;
+      previous_lost = meas_lost;
+      previous_valid = meas_valid;
+      previous_ready = meas_ready;
+      previous_data = meas_data;
+    end
+  end
+
+  task automatic take(input logic [127:0] data);
+    int number;
+    number = int'(data[31:0]);
+    if (number < 0 || number >= int'(sent) || number >= MAX_MEAS) begin
+      fail($sformatf("measurement %0d left, only %0d formed", number, sent));
+      return;
+    end
+    if (number <= last_taken) begin
+      fail($sformatf("measurement %0d left after %0d", number, last_taken));
+      return;
+    end
+    if (data[117:0] !== payload(number)) fail($sformatf("measurement %0d left with other data", number));
+    if (data[127:118] != 10'(number)) begin
+      fail($sformatf("measurement %0d left with SEQ %0d, expected %0d", number, data[127:118], number % 1024));
+    end
+    left[number] = 1'b1;
+    leaving[number] = cycle;
+    last_taken = number;
+    taken++;
+  endtask
+
+  // one measurement in this cycle
+  task automatic form();
+    measurement_valid = 1'b1;
+    measurement = payload(sent);
+    if (sent < MAX_MEAS) arrival[sent] = cycle;
+    sent++;
+    @(negedge clk);
+    measurement_valid = 1'b0;
+    measurement = '0;
+  endtask
+
+  task automatic idle(input int cycles);
+    repeat (cycles) @(negedge clk);
+  endtask
+
+  task automatic apply_reset();
+    monitor_on = 1'b0;
+    rst_n = 1'b0;
+    measurement_valid = 1'b0;
+    idle(4);
+    rst_n = 1'b1;
+    clear_run();
+    #1;
+    if (meas_valid !== 1'b0) fail("meas_valid high after reset");
+    if (meas_count !== 32'd0) fail($sformatf("MEAS_COUNT %08h after reset", meas_count));
+    monitor_on = 1'b1;
+    idle(1);
+  endtask
+
+  task automatic expect_counts(input string where, input int unsigned formed, input int unsigned lost);
+    int unsigned lost_count;
+    lost_count = lost > LOST_MAX ? LOST_MAX : lost;
+    if (meas_count[15:0] != 16'(formed)) begin
+      fail($sformatf("%s: MEAS_COUNT[15:0] %0d, expected %0d", where, meas_count[15:0], formed & 32'hFFFF));
+    end
+    if (meas_count[31:16] != 16'(lost_count)) begin
+      fail($sformatf("%s: MEAS_COUNT[31:16] %0d, expected %0d", where, meas_count[31:16], lost_count));
+    end
+    if (pulses != longint'(lost)) fail($sformatf("%s: %0d loss pulses for %0d lost measurements", where, pulses, lost));
+  endtask
+
+  // Once every kept measurement has left: those that did not leave were lost, and each was lost
+  // with both registers full, and each kept one found a free register. A measurement that leaves
+  // in the cycle of an arrival may count as either.
+  task automatic judge_losses(input string where);
+    int unsigned lost;
+    int stored_before;
+    int stored_after;
+    int recent [3];
+    lost = 0;
+    recent[0] = -1;
+    recent[1] = -1;
+    recent[2] = -1;
+    for (int number = 0; number < int'(sent) && number < MAX_MEAS; number++) begin
+      // the last three measurements kept before this one, the latest first
+      stored_before = 0;
+      stored_after = 0;
+      for (int slot = 0; slot < 3; slot++) begin
+        if (recent[slot] < 0 || leaving[recent[slot]] < arrival[number]) break;
+        stored_before++;
+        if (leaving[recent[slot]] > arrival[number]) stored_after++;
+      end
+      if (left[number]) begin
+        recent[2] = recent[1];
+        recent[1] = recent[0];
+        recent[0] = number;
+      end
+      if (stored_before > 2) fail($sformatf("%s: more than two measurements held at measurement %0d", where, number));
+      if (!left[number]) begin
+        lost++;
+        if (stored_before < 2) begin
+          fail($sformatf("%s: measurement %0d lost with %0d held", where, number, stored_before));
+        end
+      end else if (stored_after >= 2) begin
+        fail($sformatf("%s: measurement %0d kept with both registers full", where, number));
+      end
+    end
+    expect_counts(where, sent, lost);
+    $display("%s: %0d formed, %0d left, %0d lost", where, sent, taken, lost);
+  endtask
+
+  longint start_pulses;
+
+  initial begin
+    clear_run();
+    idle(2);
+    apply_reset();
+
+    // ready: every measurement leaves, in order, none is lost
+    meas_ready = 1'b1;
+    for (int index = 0; index < 6; index++) begin
+      form();
+      idle(5);
+    end
+    idle(4);
+    judge_losses("ready");
+    if (taken != 6) fail($sformatf("%0d of 6 measurements left", taken));
+
+    // not ready: two are kept, every later one is lost and counted up to 65,535, and goes on
+    // pulsing meas_lost after that
+    meas_ready = 1'b0;
+    for (int index = 0; index < 70000; index++) begin
+      form();
+      idle(2);
+      if (index inside {1, 2, 1000, LOST_MAX + 1, LOST_MAX + 2}) begin
+        idle(8);
+        expect_counts($sformatf("measurement %0d not taken", index + 1), sent, index - 1);
+      end
+    end
+    idle(4);
+    expect_counts("70,000 not taken", sent, 70000 - 2);
+    if (meas_count[15:0] != 16'((6 + 70000) % 65536)) fail("formed count did not wrap");
+    if (!meas_valid) fail("meas_valid low with measurements held");
+    else if (int'(meas_data[31:0]) != 6) fail($sformatf("measurement %0d offered, expected 6", meas_data[31:0]));
+
+    // the two held ones leave, then the next shows the gap in SEQ
+    meas_ready = 1'b1;
+    idle(10);
+    if (taken != 8 || last_taken != 7) fail($sformatf("after the release %0d left, the last %0d", taken, last_taken));
+    form();
+    idle(6);
+    if (last_taken != 70006) fail($sformatf("measurement %0d left, expected 70006", last_taken));
+    judge_losses("held and released");
+
+    // a loss in every arriving cycle once both are full: one pulse each
+    meas_ready = 1'b0;
+    start_pulses = pulses;
+    form();
+    idle(3);
+    form();
+    idle(3);
+    for (int index = 0; index < 20; index++) form();
+    idle(4);
+    if (pulses != 70000 - 2 + 20) fail($sformatf("%0d loss pulses after 20 back-to-back losses", pulses));
+    meas_ready = 1'b1;
+    idle(10);
+    judge_losses("back to back");
+
+    // the reset clears both counts and restarts SEQ
+    apply_reset();
+    meas_ready = 1'b1;
+    form();
+    idle(6);
+    if (last_taken != 0) fail("no measurement 0 after the reset");
+    judge_losses("after reset");
+
+    // readiness that comes and goes, measurements at any spacing: order, data, SEQ, and losses
+    // only with both registers full
+    for (int index = 0; index < 4000; index++) begin
+      if ($urandom_range(0, 9) == 0) meas_ready = !meas_ready;
+      if ($urandom_range(0, 2) == 0) form();
+      else idle(1);
+    end
+    meas_ready = 1'b1;
+    idle(10);
+    judge_losses("random");
+    if (pulses == 0 || taken < 100) fail("the random run lost nothing or passed nothing");
+
+    // and a reset with measurements held and the count stopped
+    meas_ready = 1'b0;
+    start_pulses = pulses;
+    for (int index = 0; index < LOST_MAX + 5; index++) form();
+    idle(4);
+    expect_counts("saturated again", sent, 32'(start_pulses) + LOST_MAX + 3);
+    apply_reset();
+    idle(4);
+    if (meas_valid) fail("meas_valid high after a reset with measurements held");
+
+    if (errors == 0) $display("PASS meas_out");
+    else $display("meas_out: %0d errors", errors);
+    $finish;
+  end
+
+endmodule
diff --git a/tests/unit/run_meas_out.sh b/tests/unit/run_meas_out.sh
new file mode 100755
index 0000000..a76de16
--- /dev/null
+++ b/tests/unit/run_meas_out.sh
@@ -0,0 +1,28 @@
+#!/usr/bin/env bash
+# Release 1.1 unit bench of meas_out, run from the project's root on the ECO's patched copy:
+#   ECO_SRC=build/eco1 bash build/eco1/tests/unit/run_meas_out.sh
+# ECO_SRC (default build/eco1) is the patched copy, relative to the root; BUILD_DIR takes the build.
+set -euo pipefail
+
+root=${ROOT:-$(pwd)}
+src=$root/${ECO_SRC:-build/eco1}
+out=${BUILD_DIR:-$root/build/eco1_unit}/meas_out
+if [ ! -f "$src/rtl/meas_out.sv" ] || [ ! -f "$src/tests/unit/meas_out_tb.sv" ]; then
+  echo "FAIL meas_out: no patched copy at $src (run make eco-src from the project's root)"
+  exit 1
+fi
+mkdir -p "$out"
+
+if ! verilator --binary --timing --assert -j 4 --top-module meas_out_tb -Mdir "$out" \
+    "$src/rtl/meas_out.sv" "$src/tests/unit/meas_out_tb.sv" \
+    > "$out/build.log" 2>&1; then
+  tail -20 "$out/build.log"
+  echo "FAIL meas_out: build"
+  exit 1
+fi
+
+"$out/Vmeas_out_tb" +verilator+seed+${SEED:-1} | tee "$out/run.log"
+if ! grep -q "^PASS" "$out/run.log"; then
+  echo "FAIL meas_out"
+  exit 1
+fi
diff --git a/tests/unit/run_status_flag.sh b/tests/unit/run_status_flag.sh
new file mode 100755
index 0000000..1c1c8e4
--- /dev/null
+++ b/tests/unit/run_status_flag.sh
@@ -0,0 +1,28 @@
+#!/usr/bin/env bash
+# Release 1.1 unit bench of the STATUS flags in reg_file, run from the project's root on the ECO's patched copy:
+#   ECO_SRC=build/eco1 bash build/eco1/tests/unit/run_status_flag.sh
+# ECO_SRC (default build/eco1) is the patched copy, relative to the root; BUILD_DIR takes the build.
+set -euo pipefail
+
+root=${ROOT:-$(pwd)}
+src=$root/${ECO_SRC:-build/eco1}
+out=${BUILD_DIR:-$root/build/eco1_unit}/status_flag
+if [ ! -f "$src/rtl/reg_file.sv" ] || [ ! -f "$src/tests/unit/status_flag_tb.sv" ]; then
+  echo "FAIL status_flag: no patched copy at $src (run make eco-src from the project's root)"
+  exit 1
+fi
+mkdir -p "$out"
+
+if ! verilator --binary --timing --assert -j 4 --top-module status_flag_tb -Mdir "$out" \
+    "$src/rtl/reg_file.sv" "$src/tests/unit/status_flag_tb.sv" \
+    > "$out/build.log" 2>&1; then
+  tail -20 "$out/build.log"
+  echo "FAIL status_flag: build"
+  exit 1
+fi
+
+"$out/Vstatus_flag_tb" +verilator+seed+${SEED:-1} | tee "$out/run.log"
+if ! grep -q "^PASS" "$out/run.log"; then
+  echo "FAIL status_flag"
+  exit 1
+fi
diff --git a/tests/unit/status_flag_tb.sv b/tests/unit/status_flag_tb.sv
new file mode 100644
index 0000000..5dd063a
--- /dev/null
+++ b/tests/unit/status_flag_tb.sv
@@ -0,0 +1,363 @@
+// Unit bench of STATUS.MEAS_LOST in reg_file, release 1.1, written from the interface manual
+// (Register map: STATUS and the paragraph on STATUS[3:1]). Every expected value comes from these rules:
+// - STATUS is {28'd0, MEAS_LOST, BLOCK_OVERRUN, SAMPLE_OVERRUN, HELD}, reset 0;
+// - each flag is set by its event (here the one-cycle inputs meas_lost_set, sample_overrun_set and
+//   block_overrun_set) and cleared by a write to STATUS with axi_wstrb[0] high and a 1 in its bit;
+// - the write takes effect in the core cycle in which the core serves it, and an event in that
+//   cycle leaves its flag set; writing 0 to a bit leaves it; writes elsewhere leave it;
+// - the core reset clears the flags.
+// The serving cycle of a write is found from a write of DWELL, whose DWELL_M1 output changes at the
+// end of the cycle that serves it; writes of STATUS are taken at the same phase of the AXI clock.
+// The released flags STATUS[2:1] follow the same rule and are checked beside MEAS_LOST.
+// The request side follows reg_file's ports: the AXI domain launches on the edges where axi_edge is
+// high, and the core takes a request on the edge after; addresses are word addresses.
+module status_flag_tb;
+
+  localparam logic [13:0] ADDR_CONTROL = 14'h0001;
+  localparam logic [13:0] ADDR_DWELL = 14'h0002;
+  localparam logic [13:0] ADDR_STATUS = 14'h0005;
+  localparam logic [13:0] ADDR_MEAS_COUNT = 14'h0008;
+
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic        axi_edge = 1'b0;
+  logic        core_active;
+  logic        write_request = 1'b0;
+  logic [13:0] write_address = '0;
+  logic [31:0] write_data = '0;
+  logic [3:0]  write_strobe = '0;
+  logic        write_epoch = 1'b0;
+  logic        core_write_busy;
+  logic        write_response;
+  logic        write_error;
+  logic        write_response_epoch;
+  logic        read_request = 1'b0;
+  logic [13:0] read_address = '0;
+  logic        read_epoch = 1'b0;
+  logic        core_read_busy;
+  logic        read_response;
+  logic        read_error;
+  logic [31:0] read_response_data;
+  logic        read_response_epoch;
+  logic        map_hold;
+  logic [3:0]  aiding_shift;
+  logic [3:0]  dwell_m1;
+  logic [3:0]  prod_shift;
+  logic [4:0]  mag_shift;
+  logic [1:0]  segment_offset;
+  logic        held = 1'b0;
+  logic        sample_overrun_set = 1'b0;
+  logic        block_overrun_set = 1'b0;
+  logic        meas_lost_set = 1'b0;
+  logic [31:0] meas_count = 32'h1234_5678;
+  logic        code_access_valid;
+  logic        code_access_write;
+  logic [7:0]  code_access_bin;
+  logic [1:0]  code_access_segment;
+  logic [31:0] code_access_data;
+  logic [3:0]  code_access_strobe;
+  logic        map_read_request;
+  logic [11:0] map_read_address;
+
+  reg_file dut (
+    .clk(clk),
+    .rst_n(rst_n),
+    .axi_edge(axi_edge),
+    .core_active(core_active),
+    .write_request(write_request),
+    .write_address(write_address),
+    .write_data(write_data),
+    .write_strobe(write_strobe),
+    .write_epoch(write_epoch),
+    .core_write_busy(core_write_busy),
+    .write_response(write_response),
+    .write_error(write_error),
+    .write_response_epoch(write_response_epoch),
+    .read_request(read_request),
+    .read_address(read_address),
+    .read_epoch(read_epoch),
+    .core_read_busy(core_read_busy),
+    .read_response(read_response),
+    .read_error(read_error),
+    .read_response_data(read_response_data),
+    .read_response_epoch(read_response_epoch),
+    .map_hold(map_hold),
+    .aiding_shift(aiding_shift),
+    .dwell_m1(dwell_m1),
+    .prod_shift(prod_shift),
+    .mag_shift(mag_shift),
+    .segment_offset(segment_offset),
+    .held(held),
+    .sample_overrun_set(sample_overrun_set),
+    .block_overrun_set(block_overrun_set),
+    .meas_lost_set(meas_lost_set),
+    .block_count(16'd0),
+    .held_count(16'd0),
+    .meas_count(meas_count),
+    .map_count(16'd0),
+    .carrier_in_force(32'd0),
+    .code_phase_in_force(16'd0),
+    .code_access_valid(code_access_valid),
+    .code_access_write(code_access_write),
+    .code_access_bin(code_access_bin),
+    .code_access_segment(code_access_segment),
+    .code_access_data(code_access_data),
+    .code_access_strobe(code_access_strobe),
+    .code_access_done(1'b0),
+    .code_access_done_write(1'b0),
+    .code_access_read_data(32'd0),
+    .map_read_request(map_read_request),
+    .map_read_address(map_read_address),
+    .map_read_taken(1'b0),
+    .map_read_valid(1'b0),
+    .map_read_data(16'd0)
+  );
+
+  always #5 clk = !clk;
+
+  // Cycle n runs from rising edge n to rising edge n + 1. Inputs change at the falling edge, and
+  // outputs are sampled there. axi_edge is high in odd cycles: the AXI domain launches at their end.
+  longint cycle = 0;
+  int errors = 0;
+
+  always @(posedge clk) cycle <= cycle + 1;
+  always @(negedge clk) axi_edge <= cycle[0];
+
+  task automatic fail(input string text);
+    if (errors < 30) $display("FAIL cycle %0d: %s", cycle, text);
+    errors++;
+  endtask
+
+  task automatic next();
+    @(negedge clk);
+  endtask
+
+  // to the falling edge of a cycle in which the core takes requests
+  task automatic to_step();
+    next();
+    while (cycle[0] != 1'b0) next();
+  endtask
+
+  // A write held over one AXI cycle from the falling edge of a cycle that takes requests, so that
+  // it is taken at the end of that cycle.
+  task automatic drive_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe);
+    write_request = 1'b1;
+    write_address = address;
+    write_data = data;
+    write_strobe = strobe;
+    next();
+    next();
+    write_request = 1'b0;
+    write_epoch = !write_epoch;
+  endtask
+
+  task automatic start_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                             output longint taken);
+    to_step();
+    taken = cycle;
+    drive_write(address, data, strobe);
+  endtask
+
+  task automatic finish_write();
+    int waited;
+    waited = 0;
+    while (!write_response) begin
+      next();
+      waited++;
+      if (waited > 40) begin
+        fail("no write response");
+        return;
+      end
+    end
+    if (write_error) fail("write answered with an error");
+    next();
+  endtask
+
+  task automatic write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe);
+    longint taken;
+    start_write(address, data, strobe, taken);
+    finish_write();
+  endtask
+
+  task automatic read(input logic [13:0] address, output logic [31:0] data);
+    int waited;
+    to_step();
+    read_request = 1'b1;
+    read_address = address;
+    next();
+    next();
+    read_request = 1'b0;
+    read_epoch = !read_epoch;
+    waited = 0;
+    while (!read_response) begin
+      next();
+      waited++;
+      if (waited > 40) begin
+        fail("no read response");
+        data = 'x;
+        return;
+      end
+    end
+    if (read_error) fail("read answered with an error");
+    data = read_response_data;
+    next();
+  endtask
+
+  task automatic expect_status(input string where, input logic [3:0] flags);
+    logic [31:0] data;
+    read(ADDR_STATUS, data);
+    if (data !== {28'd0, flags}) fail($sformatf("%s: STATUS %08h, expected %08h", where, data, {28'd0, flags}));
+  endtask
+
+  // one-cycle events in the cycle at hand
+  task automatic pulse(input logic [2:0] which);
+    {meas_lost_set, block_overrun_set, sample_overrun_set} = which;
+    next();
+    {meas_lost_set, block_overrun_set, sample_overrun_set} = 3'b000;
+  endtask
+
+  task automatic apply_reset();
+    rst_n = 1'b0;
+    repeat (4) next();
+    rst_n = 1'b1;
+    repeat (4) next();
+  endtask
+
+  // the cycle that serves a write taken at the end of cycle t is t + serve_after
+  longint serve_after = -1;
+
+  task automatic learn_serving();
+    longint taken;
+    logic [3:0] old;
+    old = dwell_m1;
+    start_write(ADDR_DWELL, {28'd0, ~old}, 4'hF, taken);
+    for (int count = 0; count < 40 && serve_after < 0; count++) begin
+      if (dwell_m1 !== old) serve_after = cycle - 1 - taken;
+      else next();
+    end
+    if (serve_after < 0) fail("DWELL write never took effect");
+    finish_write();
+    $display("a register write taken at the end of cycle t is served in cycle t + %0d", serve_after);
+  endtask
+
+  // A clearing write of STATUS with the given data, and the events pulsed in the cycle at offset
+  // from the write's serving cycle. Before it, the flags are as given.
+  task automatic clear_against(input logic [3:0] start, input logic [31:0] data, input int offset,
+                               input logic [2:0] which);
+    longint taken;
+    longint at;
+    logic [3:0] expected;
+    apply_reset();
+    if (start[1]) pulse(3'b001);
+    if (start[2]) pulse(3'b010);
+    if (start[3]) pulse(3'b100);
+    expect_status($sformatf("flags %b set", start[3:1]), start);
+    to_step();
+    taken = cycle + 8;
+    at = taken + serve_after + longint'(offset);
+    if (at <= cycle) begin
+      fail($sformatf("offset %0d can't be placed", offset));
+      return;
+    end
+    fork
+      begin
+        while (cycle < taken) next();
+        drive_write(ADDR_STATUS, data, 4'h1);
+        finish_write();
+      end
+      begin
+        while (cycle < at) next();
+        pulse(which);
+      end
+    join
+    // a flag is clear afterwards only if the write cleared it and no event came in or after
+    // the write's cycle
+    for (int bit_index = 1; bit_index <= 3; bit_index++) begin
+      expected[bit_index] = (start[bit_index] || which[bit_index - 1]) &&
+                            !(data[bit_index] && !(which[bit_index - 1] && offset >= 0));
+    end
+    expected[0] = 1'b0;
+    expect_status($sformatf("write %08h with events %b at offset %0d from flags %b", data, which, offset, start[3:1]),
+                  expected);
+  endtask
+
+  logic [31:0] value;
+
+  initial begin
+    repeat (3) next();
+    apply_reset();
+    learn_serving();
+    if (serve_after < 0) begin
+      $display("status_flag: %0d errors", errors);
+      $finish;
+    end
+
+    // reset value, and the set of each flag alone on its own bit
+    expect_status("after reset", 4'b0000);
+    pulse(3'b100);
+    expect_status("MEAS_LOST set", 4'b1000);
+    pulse(3'b100);
+    expect_status("MEAS_LOST set twice", 4'b1000);
+    pulse(3'b001);
+    expect_status("SAMPLE_OVERRUN beside it", 4'b1010);
+    held = 1'b1;
+    repeat (2) next();
+    expect_status("HELD beside them", 4'b1011);
+    held = 1'b0;
+    repeat (2) next();
+
+    // writes that leave MEAS_LOST
+    write(ADDR_STATUS, 32'h0000_0000, 4'hF);
+    expect_status("write of 0", 4'b1010);
+    write(ADDR_STATUS, 32'hFFFF_FFF7, 4'hF);
+    expect_status("write of all but bit 3", 4'b1000);
+    write(ADDR_STATUS, 32'h0000_0008, 4'hE);
+    expect_status("bit 3 without strobe 0", 4'b1000);
+    write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hE);
+    expect_status("all bits without strobe 0", 4'b1000);
+    write(ADDR_CONTROL, 32'h0000_0A08, 4'hF);
+    write(ADDR_DWELL, 32'h0000_0008, 4'hF);
+    write(ADDR_MEAS_COUNT, 32'h0000_0008, 4'hF);
+    expect_status("bit 3 written to other registers", 4'b1000);
+    read(ADDR_MEAS_COUNT, value);
+    if (value !== meas_count) fail($sformatf("MEAS_COUNT read %08h, expected %08h", value, meas_count));
+
+    // the write that clears it, with the strobe of byte 0 alone and with all
+    write(ADDR_STATUS, 32'h0000_0008, 4'h1);
+    expect_status("clearing write", 4'b0000);
+    pulse(3'b111);
+    expect_status("all three set", 4'b1110);
+    write(ADDR_STATUS, 32'h0000_0008, 4'hF);
+    expect_status("bit 3 cleared alone", 4'b0110);
+    write(ADDR_STATUS, 32'h0000_0006, 4'hF);
+    expect_status("bits 2 and 1 cleared", 4'b0000);
+
+    // events against the clearing write, one cycle apart across its serving cycle
+    for (int offset = -3; offset <= 3; offset++) begin
+      clear_against(4'b0000, 32'h0000_0008, offset, 3'b100);
+      clear_against(4'b1000, 32'h0000_0008, offset, 3'b100);
+      clear_against(4'b1110, 32'h0000_000E, offset, 3'b111);
+      clear_against(4'b1110, 32'h0000_0008, offset, 3'b111);
+      clear_against(4'b1000, 32'h0000_0006, offset, 3'b100);
+    end
+
+    // a flag set in the cycle of the clear of another bit is kept, the other bit cleared
+    clear_against(4'b0010, 32'h0000_0002, 0, 3'b100);
+
+    // the core reset clears the flag
+    apply_reset();
+    pulse(3'b100);
+    expect_status("set before the reset", 4'b1000);
+    rst_n = 1'b0;
+    pulse(3'b100);
+    repeat (3) next();
+    rst_n = 1'b1;
+    repeat (4) next();
+    expect_status("after a reset", 4'b0000);
+
+    if (errors == 0) $display("PASS status_flag");
+    else $display("status_flag: %0d errors", errors);
+    $finish;
+  end
+
+endmodule
