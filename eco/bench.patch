diff --git a/tb/dd_tracker_tb.sv b/tb/dd_tracker_tb.sv
index 4ac4cda..b4924d2 100644
--- a/tb/dd_tracker_tb.sv
+++ b/tb/dd_tracker_tb.sv
@@ -35,6 +35,7 @@ module dd_tracker_tb;
   localparam int OP_LOSS_PROBE = 'h17;
   localparam int OP_PROBE_CHECK = 'h18;
   localparam int OP_SEEK = 'h19;
+  localparam int OP_SAT_PROBE = 'h1A;
   localparam int OP_END = 'h1F;
 
   // expected responses
@@ -950,6 +951,9 @@ module dd_tracker_tb;
   // apart, the correct flag gives such a probe between those that come before the loss and those that
   // clear it after it; a clear that wins over the loss in its own cycle gives none when the read is
   // served in the cycle after the write.
+  // The same probes place clearing writes of PEAK_SAT around a saturated measurement, with the
+  // formed count of MEAS_COUNT in place of the lost count. A series is judged and emptied by its
+  // check, so a run can place more than one.
   // The probes run in a process of their own, which the command process starts and waits for.
   longint probe_eff [$];
   int probe_class [$];
@@ -959,11 +963,14 @@ module dd_tracker_tb;
   int unsigned probe_b = 0;
   int unsigned probe_c = 0;
   int unsigned probe_d = 0;
+  string probe_event = "loss";
+  string probe_flag = "MEAS_LOST";
 
   initial begin
     forever begin
       wait (probe_request != 0);
-      if (probe_request == OP_LOSS_PROBE) run_loss_probe(probe_a, probe_b, probe_c, probe_d);
+      if (probe_request == OP_LOSS_PROBE) run_loss_probe(1'b0, probe_a, probe_b, probe_c, probe_d);
+      else if (probe_request == OP_SAT_PROBE) run_loss_probe(1'b1, probe_a, probe_b, probe_c, probe_d);
       else check_probes(int'(probe_a));
       probe_request = 0;
     end
@@ -979,8 +986,8 @@ module dd_tracker_tb;
     wait (probe_request == 0);
   endtask
 
-  task automatic run_loss_probe(input int unsigned a, input int unsigned b, input int unsigned c,
-                                input int unsigned d);
+  task automatic run_loss_probe(input bit saturated, input int unsigned a, input int unsigned b,
+                                input int unsigned c, input int unsigned d);
     longint target;
     longint eff;
     int offset;
@@ -988,22 +995,27 @@ module dd_tracker_tb;
     logic [15:0] lost_seen;
     logic [15:0] formed_seen;
     bit flag;
+    bit earlier;
+    int flag_bit;
+    flag_bit = saturated ? 4 : 3;
+    probe_event = saturated ? "saturated measurement" : "loss";
+    probe_flag = saturated ? "PEAK_SAT" : "MEAS_LOST";
     offset = int'(b);
     if (nco_delay < 0) begin
-      fail("loss probe with no NCO delay learned");
+      fail({probe_event, " probe with no NCO delay learned"});
       return;
     end
     wait_idle(3);
     wait_samples(int'(a) + 1);
     target = sample_cycle[a] + nco_delay + longint'(offset);
     if (cycle + 4 >= target) begin
-      fail($sformatf("loss probe %0d cycles from the NCO update of sample %0d comes too late", offset, a));
+      fail($sformatf("%s probe %0d cycles from the NCO update of sample %0d comes too late", probe_event, offset, a));
       return;
     end
     while (cycle < target) next_cycle();
     aw_fire_cycle = -1;
     ar_fire_cycle = -2;
-    axi_write(REG_STATUS, 32'h0000_0008, 'hF, RESP_OKAY, 1'b0);
+    axi_write(REG_STATUS, 32'h1 << flag_bit, 'hF, RESP_OKAY, 1'b0);
     axi_read(REG_MEAS_COUNT, 0, 0, RESP_ANY, 0, 1'b0);
     wait_idle(3);
     if (aw_fire_cycle != ar_fire_cycle) begin
@@ -1024,15 +1036,16 @@ module dd_tracker_tb;
     wait_cycles(200);
     axi_read(REG_MEAS_COUNT, {c[31:16], d[31:16]}, 32'hFFFF_FFFF, RESP_OKAY, 0, 1'b1);
     axi_read(REG_STATUS, 0, 0, RESP_ANY, 0, 1'b1);
-    flag = read_result[3];
-    if (lost_seen == c[15:0]) begin
+    flag = read_result[flag_bit];
+    earlier = saturated ? formed_seen == d[15:0] : lost_seen == c[15:0];
+    if (earlier) begin
       probe_class_now = 0;
-      if (!flag) fail("a loss after a clearing write of STATUS left MEAS_LOST clear");
+      if (!flag) fail($sformatf("a %s after a clearing write of STATUS left %s clear", probe_event, probe_flag));
     end else begin
       probe_class_now = flag ? 1 : 2;
     end
-    $display("loss probe, line %0d: write taken %0d cycles after sample %0d, read lost count %0d, then MEAS_LOST %0d",
-             current_line, eff, a, lost_seen, flag);
+    $display("%s probe, line %0d: write taken %0d cycles after sample %0d, read counts %0d lost %0d formed, then %s %0d",
+             probe_event, current_line, eff, a, lost_seen, formed_seen, probe_flag, flag);
     probe_eff.push_back(eff);
     probe_class.push_back(probe_class_now);
     probe_lines.push_back(current_line);
@@ -1049,7 +1062,7 @@ module dd_tracker_tb;
     last_before = -1000000;
     first_after = 1000000;
     if (probe_eff.size() != expected) begin
-      fail($sformatf("%0d loss probes ran, expected %0d", probe_eff.size(), expected));
+      fail($sformatf("%0d %s probes ran, expected %0d", probe_eff.size(), probe_event, expected));
     end
     for (int i = 0; i < probe_eff.size(); i++) begin
       seen[probe_class[i]] = 1'b1;
@@ -1057,26 +1070,29 @@ module dd_tracker_tb;
       if (probe_class[i] == 2 && probe_eff[i] < first_after) first_after = probe_eff[i];
       for (int j = 0; j < probe_eff.size(); j++) begin
         if (probe_eff[i] <= probe_eff[j] && probe_class[i] > probe_class[j]) begin
-          fail($sformatf("loss probes of lines %0d and %0d (writes %0d and %0d cycles after their samples) are out of order",
-                         probe_lines[i], probe_lines[j], probe_eff[i], probe_eff[j]));
+          fail($sformatf("%s probes of lines %0d and %0d (writes %0d and %0d cycles after their samples) are out of order",
+                         probe_event, probe_lines[i], probe_lines[j], probe_eff[i], probe_eff[j]));
         end
       end
     end
     if (!seen[0] || !seen[2]) begin
-      fail("the loss probes do not reach both sides of the loss");
+      fail({"the ", probe_event, " probes do not reach both sides of the ", probe_event});
     end else begin
       for (longint at = last_before + 1; at < first_after; at++) begin
         found = 1'b0;
         for (int i = 0; i < probe_eff.size(); i++) if (probe_eff[i] == at) found = 1'b1;
-        if (!found) fail($sformatf("no loss probe has its write %0d cycles after its sample", at));
+        if (!found) fail($sformatf("no %s probe has its write %0d cycles after its sample", probe_event, at));
       end
       if (!seen[1]) begin
-        fail($sformatf("no clearing write left MEAS_LOST set with the loss counted before the read (writes up to %0d cycles come before the loss, from %0d clear it)",
-                       last_before, first_after));
+        fail($sformatf("no clearing write left %s set with the %s counted before the read (writes up to %0d cycles come before the %s, from %0d clear it)",
+                       probe_flag, probe_event, last_before, probe_event, first_after));
       end
     end
-    $display("loss probes: writes up to %0d cycles after the sample come before the loss, from %0d after it clear MEAS_LOST",
-             last_before, first_after);
+    $display("%s probes: writes up to %0d cycles after the sample come before the %s, from %0d after it clear %s",
+             probe_event, last_before, probe_event, first_after, probe_flag);
+    probe_eff.delete();
+    probe_class.delete();
+    probe_lines.delete();
   endtask
 
   task automatic read_script();
@@ -1206,7 +1222,7 @@ module dd_tracker_tb;
         next_cycle();
         gap_count += int'(a);
       end
-      OP_LOSS_PROBE, OP_PROBE_CHECK: start_probe(int'(op), a, b, c, d);
+      OP_LOSS_PROBE, OP_SAT_PROBE, OP_PROBE_CHECK: start_probe(int'(op), a, b, c, d);
       OP_SEEK: begin
         // samples sent after the last one waited for, while blocking accesses ran, are
         // taken back once a core reset has emptied the ring
