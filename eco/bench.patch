diff --git a/tb/dd_tracker_tb.sv b/tb/dd_tracker_tb.sv
index 359de9c..4ac4cda 100644
--- a/tb/dd_tracker_tb.sv
+++ b/tb/dd_tracker_tb.sv
@@ -31,6 +31,10 @@ module dd_tracker_tb;
   localparam int OP_RESET_AHEAD = 'h13;
   localparam int OP_AXI_MODE = 'h14;
   localparam int OP_CONVERGE = 'h15;
+  localparam int OP_SLIP = 'h16;
+  localparam int OP_LOSS_PROBE = 'h17;
+  localparam int OP_PROBE_CHECK = 'h18;
+  localparam int OP_SEEK = 'h19;
   localparam int OP_END = 'h1F;
 
   // expected responses
@@ -48,6 +52,9 @@ module dd_tracker_tb;
   localparam int RESET_RANDOM = 'h10;
   localparam int RESET_STREAM_OFF = 'h20;
 
+  localparam int REG_STATUS = 'h0014;
+  localparam int REG_MEAS_COUNT = 'h0020;
+
   // ports
   logic clk = 1'b0;
   logic por_n = 1'b0;
@@ -125,6 +132,7 @@ module dd_tracker_tb;
   // run state
   string test_name = "workload";
   string case_path = "";
+  string cases_root = "tests/cases/";
   int errors = 0;
   longint cycle = 0;
   longint watchdog_limit = 2000000;
@@ -935,6 +943,142 @@ module dd_tracker_tb;
     wait_idle(3);
   endtask
 
+  // Clearing writes to STATUS placed around a lost measurement. Each probe takes a write of
+  // MEAS_LOST's bit and a read of MEAS_COUNT in one AXI cycle, so the core serves the write first
+  // and the read after it. A read that already counts the loss with MEAS_LOST still set afterwards
+  // shows a loss that came in or after the write's cycle and before the read's. Over probes one cycle
+  // apart, the correct flag gives such a probe between those that come before the loss and those that
+  // clear it after it; a clear that wins over the loss in its own cycle gives none when the read is
+  // served in the cycle after the write.
+  // The probes run in a process of their own, which the command process starts and waits for.
+  longint probe_eff [$];
+  int probe_class [$];
+  int probe_lines [$];
+  int probe_request = 0;
+  int unsigned probe_a = 0;
+  int unsigned probe_b = 0;
+  int unsigned probe_c = 0;
+  int unsigned probe_d = 0;
+
+  initial begin
+    forever begin
+      wait (probe_request != 0);
+      if (probe_request == OP_LOSS_PROBE) run_loss_probe(probe_a, probe_b, probe_c, probe_d);
+      else check_probes(int'(probe_a));
+      probe_request = 0;
+    end
+  end
+
+  task automatic start_probe(input int op, input int unsigned a, input int unsigned b, input int unsigned c,
+                             input int unsigned d);
+    probe_a = a;
+    probe_b = b;
+    probe_c = c;
+    probe_d = d;
+    probe_request = op;
+    wait (probe_request == 0);
+  endtask
+
+  task automatic run_loss_probe(input int unsigned a, input int unsigned b, input int unsigned c,
+                                input int unsigned d);
+    longint target;
+    longint eff;
+    int offset;
+    int probe_class_now;
+    logic [15:0] lost_seen;
+    logic [15:0] formed_seen;
+    bit flag;
+    offset = int'(b);
+    if (nco_delay < 0) begin
+      fail("loss probe with no NCO delay learned");
+      return;
+    end
+    wait_idle(3);
+    wait_samples(int'(a) + 1);
+    target = sample_cycle[a] + nco_delay + longint'(offset);
+    if (cycle + 4 >= target) begin
+      fail($sformatf("loss probe %0d cycles from the NCO update of sample %0d comes too late", offset, a));
+      return;
+    end
+    while (cycle < target) next_cycle();
+    aw_fire_cycle = -1;
+    ar_fire_cycle = -2;
+    axi_write(REG_STATUS, 32'h0000_0008, 'hF, RESP_OKAY, 1'b0);
+    axi_read(REG_MEAS_COUNT, 0, 0, RESP_ANY, 0, 1'b0);
+    wait_idle(3);
+    if (aw_fire_cycle != ar_fire_cycle) begin
+      fail("the probe's write and read were not taken in one AXI cycle");
+      return;
+    end
+    eff = aw_fire_cycle - sample_cycle[a];
+    lost_seen = read_result[31:16];
+    formed_seen = read_result[15:0];
+    if (lost_seen != c[15:0] && lost_seen != c[31:16]) begin
+      fail($sformatf("probe read MEAS_COUNT[31:16] = %0d, expected %0d or %0d", lost_seen, c[15:0], c[31:16]));
+    end
+    if (formed_seen != d[15:0] && formed_seen != d[31:16]) begin
+      fail($sformatf("probe read MEAS_COUNT[15:0] = %0d, expected %0d or %0d", formed_seen, d[15:0], d[31:16]));
+    end
+
+    // the loss has come by now
+    wait_cycles(200);
+    axi_read(REG_MEAS_COUNT, {c[31:16], d[31:16]}, 32'hFFFF_FFFF, RESP_OKAY, 0, 1'b1);
+    axi_read(REG_STATUS, 0, 0, RESP_ANY, 0, 1'b1);
+    flag = read_result[3];
+    if (lost_seen == c[15:0]) begin
+      probe_class_now = 0;
+      if (!flag) fail("a loss after a clearing write of STATUS left MEAS_LOST clear");
+    end else begin
+      probe_class_now = flag ? 1 : 2;
+    end
+    $display("loss probe, line %0d: write taken %0d cycles after sample %0d, read lost count %0d, then MEAS_LOST %0d",
+             current_line, eff, a, lost_seen, flag);
+    probe_eff.push_back(eff);
+    probe_class.push_back(probe_class_now);
+    probe_lines.push_back(current_line);
+  endtask
+
+  task automatic check_probes(input int expected);
+    bit seen [3];
+    longint last_before;
+    longint first_after;
+    bit found;
+    seen[0] = 1'b0;
+    seen[1] = 1'b0;
+    seen[2] = 1'b0;
+    last_before = -1000000;
+    first_after = 1000000;
+    if (probe_eff.size() != expected) begin
+      fail($sformatf("%0d loss probes ran, expected %0d", probe_eff.size(), expected));
+    end
+    for (int i = 0; i < probe_eff.size(); i++) begin
+      seen[probe_class[i]] = 1'b1;
+      if (probe_class[i] == 0 && probe_eff[i] > last_before) last_before = probe_eff[i];
+      if (probe_class[i] == 2 && probe_eff[i] < first_after) first_after = probe_eff[i];
+      for (int j = 0; j < probe_eff.size(); j++) begin
+        if (probe_eff[i] <= probe_eff[j] && probe_class[i] > probe_class[j]) begin
+          fail($sformatf("loss probes of lines %0d and %0d (writes %0d and %0d cycles after their samples) are out of order",
+                         probe_lines[i], probe_lines[j], probe_eff[i], probe_eff[j]));
+        end
+      end
+    end
+    if (!seen[0] || !seen[2]) begin
+      fail("the loss probes do not reach both sides of the loss");
+    end else begin
+      for (longint at = last_before + 1; at < first_after; at++) begin
+        found = 1'b0;
+        for (int i = 0; i < probe_eff.size(); i++) if (probe_eff[i] == at) found = 1'b1;
+        if (!found) fail($sformatf("no loss probe has its write %0d cycles after its sample", at));
+      end
+      if (!seen[1]) begin
+        fail($sformatf("no clearing write left MEAS_LOST set with the loss counted before the read (writes up to %0d cycles come before the loss, from %0d clear it)",
+                       last_before, first_after));
+      end
+    end
+    $display("loss probes: writes up to %0d cycles after the sample come before the loss, from %0d after it clear MEAS_LOST",
+             last_before, first_after);
+  endtask
+
   task automatic read_script();
     int fd;
     int count;
@@ -970,6 +1114,9 @@ module dd_tracker_tb;
       script_line.push_back(line_number);
     end
     $fclose(fd);
+    // a statement after $fclose, so that Verilator ends the generated function with a brace of
+    // its own line, which signoff's split of long processes needs to keep the declarations after it
+    fd = 0;
   endtask
 
   task automatic run_command(input int unsigned op, input int unsigned a, input int unsigned b,
@@ -1055,6 +1202,17 @@ module dd_tracker_tb;
         bready_delay = int'(b);
         rready_delay = int'(c);
       end
+      OP_SLIP: begin
+        next_cycle();
+        gap_count += int'(a);
+      end
+      OP_LOSS_PROBE, OP_PROBE_CHECK: start_probe(int'(op), a, b, c, d);
+      OP_SEEK: begin
+        // samples sent after the last one waited for, while blocking accesses ran, are
+        // taken back once a core reset has emptied the ring
+        if (stream_on) fail("stream seek while the stream is on");
+        sample_index = int'(a);
+      end
       OP_CONVERGE: begin
         converge_a.push_back(a);
         converge_b.push_back(b);
@@ -1087,7 +1245,12 @@ module dd_tracker_tb;
       $display("seed %0d", seed);
     end
     void'($urandom(seed));
-    case_path = {"tests/cases/", test_name, "/"};
+    if ($value$plusargs("cases=%s", cases_root)) begin
+      if (cases_root.len() == 0) cases_root = "./";
+      if (cases_root.substr(cases_root.len() - 1, cases_root.len() - 1) != "/") cases_root = {cases_root, "/"};
+      $display("cases from %s", cases_root);
+    end
+    case_path = {cases_root, test_name, "/"};
     for (int index = 0; index < SAMPLE_DEPTH; index++) samples[index] = '0;
     for (int index = 0; index < MEAS_DEPTH; index++) expected_meas[index] = '0;
     for (int index = 0; index < NCO_DEPTH; index++) expected_nco[index] = '0;
