--- a/rtl/dd_tracker.sv
+++ b/rtl/dd_tracker.sv
@@ -151,6 +151,7 @@
   logic         sample_overrun_set;
   logic         block_overrun_set;
   logic         meas_lost;
+  logic         peak_sat_set;
   logic [15:0]  block_count;
   logic [15:0]  held_count;
   logic [31:0]  meas_count;
@@ -204,6 +205,7 @@
     .sample_overrun_set(sample_overrun_set),
     .block_overrun_set(block_overrun_set),
     .meas_lost_set(meas_lost),
+    .peak_sat_set(peak_sat_set),
     .block_count(block_count),
     .held_count(held_count),
     .meas_count(meas_count),
@@ -297,6 +299,9 @@
   logic [15:0]  dwell_code_phase;
   logic [3:0]   dwell_length_m1;
 
+  // a measurement formed with its peak cell saturated
+  assign peak_sat_set = measurement_valid && measurement[116];
+
   bcast_seq u_bcast_seq (
     .clk(clk),
     .rst_n(core_rst_n),
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -33,6 +33,7 @@
   input  logic        sample_overrun_set,
   input  logic        block_overrun_set,
   input  logic        meas_lost_set,
+  input  logic        peak_sat_set,
   input  logic [15:0] block_count,
   input  logic [15:0] held_count,
   input  logic [31:0] meas_count,
@@ -57,7 +58,7 @@
   input  logic [15:0] map_read_data
 );
 
-  localparam logic [31:0] DESIGN_ID = 32'h0DD7_0001;
+  localparam logic [31:0] DESIGN_ID = 32'h0DD7_0002;
 
   // The axi domain launches on the edges where axi_edge is high. Requests are taken on the edge after,
   // and responses change only there too, so every crossing is a single-cycle path with a stable value.
@@ -154,6 +155,7 @@
   logic status_sample_overrun;
   logic status_block_overrun;
   logic status_meas_lost;
+  logic status_peak_sat;
   logic status_clear;
 
   assign status_clear = register_write && write_slot_address[3:0] == 4'd5 && write_slot_strobe[0];
@@ -169,6 +171,7 @@
       status_sample_overrun <= 1'b0;
       status_block_overrun <= 1'b0;
       status_meas_lost <= 1'b0;
+      status_peak_sat <= 1'b0;
     end else begin
       if (register_write) begin
         case (write_slot_address[3:0])
@@ -200,6 +203,7 @@
       status_sample_overrun <= sample_overrun_set || (status_sample_overrun && !(status_clear && write_slot_data[1]));
       status_block_overrun <= block_overrun_set || (status_block_overrun && !(status_clear && write_slot_data[2]));
       status_meas_lost <= meas_lost_set || (status_meas_lost && !(status_clear && write_slot_data[3]));
+      status_peak_sat <= peak_sat_set || (status_peak_sat && !(status_clear && write_slot_data[4]));
     end
   end
 
@@ -214,7 +218,7 @@
       4'd2: register_value = {28'd0, dwell_m1};
       4'd3: register_value = {19'd0, mag_shift, 4'd0, prod_shift};
       4'd4: register_value = {30'd0, segment_offset};
-      4'd5: register_value = {28'd0, status_meas_lost, status_block_overrun, status_sample_overrun, held};
+      4'd5: register_value = {27'd0, status_peak_sat, status_meas_lost, status_block_overrun, status_sample_overrun, held};
       4'd6: register_value = {16'd0, block_count};
       4'd7: register_value = {16'd0, held_count};
       4'd8: register_value = meas_count;
