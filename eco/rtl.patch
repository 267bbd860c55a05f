diff -ruN a/rtl/bdet_refine.sv b/rtl/bdet_refine.sv
--- a/rtl/bdet_refine.sv
+++ b/rtl/bdet_refine.sv
@@ -41,6 +41,7 @@
   localparam logic [1:0] SEAM_NONE = 2'd0;
   localparam logic [1:0] SEAM_REPORTED = 2'd1;
   localparam logic [1:0] SEAM_DEFERRED = 2'd2;
+  localparam logic [1:0] SEAM_HELD = 2'd3;
 
   // Decision steps, counted from map_done
   // Map reads are issued in steps 2 to 5, presented in 3 to 6 and return in
@@ -118,6 +119,7 @@
   logic [15:0]         floor_base;
   logic signed [20:0]  floor_step;
   logic [19:0]         floor_next;
+  logic                floor_hold;
   logic [19:0]         level_product;
   logic [19:0]         map_level_product;
   logic [16:0]         level_low;
@@ -364,6 +366,8 @@
       seam_next <= SEAM_DEFERRED;
     end else if (sending && at_last_delay) begin
       seam_next <= SEAM_REPORTED;
+    end else if (detected) begin
+      seam_next <= SEAM_HELD;
     end else begin
       seam_next <= SEAM_NONE;
     end
@@ -432,13 +436,20 @@
 
   assign hop_decided_ctx = ctx_select;
 
+  // Hold the floor over a detected hop and the hop after it
+  // Below a PEAK_MEAN of 32 a rise of the noise passes the map-mean test, and a
+  // held floor would never move again, so the hold needs bits 7 to 5.
+  assign floor_hold = floor_valid_now && (|peak_mean[7:5]) && (detected || (seam_now != SEAM_NONE));
+
   // Write back the carrier state
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       floor_load <= '0;
       seam_load <= '0;
     end else if (step == STEP_LOAD_ENABLE) begin
-      floor_load <= eligible ? carrier_select : '0;
+      for (int c = 0; c < CARRIERS; c++) begin
+        floor_load[c] <= eligible && carrier_select[c] && !floor_hold;
+      end
       seam_load <= (seam_next == SEAM_DEFERRED) ? carrier_select : '0;
     end else begin
       floor_load <= '0;
