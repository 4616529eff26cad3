diff --git a/rtl/dd_tracker.sv b/rtl/dd_tracker.sv
index 1c2a0d2..6005a3e 100644
--- a/rtl/dd_tracker.sv
+++ b/rtl/dd_tracker.sv
@@ -150,6 +150,7 @@ module dd_tracker
   logic         held;
   logic         sample_overrun_set;
   logic         block_overrun_set;
+  logic         meas_lost;
   logic [15:0]  block_count;
   logic [15:0]  held_count;
   logic [31:0]  meas_count;
@@ -202,6 +203,7 @@ module dd_tracker
     .held(held),
     .sample_overrun_set(sample_overrun_set),
     .block_overrun_set(block_overrun_set),
+    .meas_lost_set(meas_lost),
     .block_count(block_count),
     .held_count(held_count),
     .meas_count(meas_count),
@@ -639,7 +641,8 @@ module dd_tracker
     .meas_valid(meas_valid),
     .meas_data(meas_data),
     .meas_ready(meas_ready),
-    .meas_count(meas_count)
+    .meas_count(meas_count),
+    .meas_lost(meas_lost)
   );
 
   // scan, the top chains are stitched after placement
diff --git a/rtl/meas_out.sv b/rtl/meas_out.sv
index 2dc9d6b..543a2e5 100644
--- a/rtl/meas_out.sv
+++ b/rtl/meas_out.sv
@@ -6,7 +6,8 @@ module meas_out (
   output logic         meas_valid,
   output logic [127:0] meas_data,
   input  logic         meas_ready,
-  output logic [31:0]  meas_count
+  output logic [31:0]  meas_count,
+  output logic         meas_lost
 );
 
   // sequence number and counters
@@ -15,6 +16,7 @@ module meas_out (
   logic        losing;
 
   assign meas_count = {lost, formed};
+  assign meas_lost = losing;
 
   // output and holding registers
   // The output register reloads only in a cycle after it has emptied, so meas_ready reaches meas_valid
@@ -54,7 +56,7 @@ module meas_out (
       if (measurement_valid)
         formed <= formed + 16'd1;
       losing <= measurement_valid && output_full && hold_valid;
-      if (losing)
+      if (losing && lost != 16'hFFFF)
         lost <= lost + 16'd1;
     end
   end
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 3705128..1de566b 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -32,6 +32,7 @@ module reg_file (
   input  logic        held,
   input  logic        sample_overrun_set,
   input  logic        block_overrun_set,
+  input  logic        meas_lost_set,
   input  logic [15:0] block_count,
   input  logic [15:0] held_count,
   input  logic [31:0] meas_count,
@@ -152,6 +153,7 @@ module reg_file (
   // configuration registers
   logic status_sample_overrun;
   logic status_block_overrun;
+  logic status_meas_lost;
   logic status_clear;
 
   assign status_clear = register_write && write_slot_address[3:0] == 4'd5 && write_slot_strobe[0];
@@ -166,6 +168,7 @@ module reg_file (
       segment_offset <= 2'd0;
       status_sample_overrun <= 1'b0;
       status_block_overrun <= 1'b0;
+      status_meas_lost <= 1'b0;
     end else begin
       if (register_write) begin
         case (write_slot_address[3:0])
@@ -196,6 +199,7 @@ module reg_file (
       // a flag raised in the cycle of its clear stays set
       status_sample_overrun <= sample_overrun_set || (status_sample_overrun && !(status_clear && write_slot_data[1]));
       status_block_overrun <= block_overrun_set || (status_block_overrun && !(status_clear && write_slot_data[2]));
+      status_meas_lost <= meas_lost_set || (status_meas_lost && !(status_clear && write_slot_data[3]));
     end
   end
 
@@ -210,7 +214,7 @@ module reg_file (
       4'd2: register_value = {28'd0, dwell_m1};
       4'd3: register_value = {19'd0, mag_shift, 4'd0, prod_shift};
       4'd4: register_value = {30'd0, segment_offset};
-      4'd5: register_value = {29'd0, status_block_overrun, status_sample_overrun, held};
+      4'd5: register_value = {28'd0, status_meas_lost, status_block_overrun, status_sample_overrun, held};
       4'd6: register_value = {16'd0, block_count};
       4'd7: register_value = {16'd0, held_count};
       4'd8: register_value = meas_count;
