--- a/rtl/cfr_canceller.sv
+++ b/rtl/cfr_canceller.sv
@@ -23,6 +23,7 @@
   input  logic [7:0]                  pulse_address,
   input  logic [31:0]                 pulse_data,
   input  logic [2:0]                  pulse_select,
+  input  logic [1:0]                  bypass,
   output logic                        out_slot,          // ten cycles after the token
   output logic                        out_valid,
   output logic [63:0]                 out_data
@@ -111,6 +112,7 @@
     .token_slot      (token_slot),
     .next_index      (next_index),
     .pulse_select    (pulse_select),
+    .bypass          (bypass),
     .coef_valid      (coef_valid),
     .coef_antenna    (coef_antenna),
     .coef_window     (coef_window),
--- a/rtl/cfr_coef_queue.sv
+++ b/rtl/cfr_coef_queue.sv
@@ -10,6 +10,7 @@
   input  logic [2:0]                        token_slot,
   input  logic [INDEX_WIDTH-1:0]            next_index,        // index of the next valid delayed sample
   input  logic [2:0]                        pulse_select,
+  input  logic [1:0]                        bypass,            // read at the arming token
   input  logic                              coef_valid,
   input  logic                              coef_antenna,
   input  logic [WINDOW_TAG_WIDTH-1:0]       coef_window,
@@ -100,7 +101,7 @@
       arm <= '0;
     end else begin
       entry_valid <= (entry_valid & ~retire) | written;
-      arm <= found & {2{arming}};
+      arm <= found & ~bypass & {2{arming}};
     end
   end
 
--- a/rtl/cfr_lane.sv
+++ b/rtl/cfr_lane.sv
@@ -85,6 +85,8 @@
   logic [7:0]                  write_address;
   logic [47:0]                 write_data;
   logic [2:0]                  pulse_select;
+  logic [1:0]                  bypass;
+  logic [1:0]                  record_bypass;    // bypass as it stood at the token closing the window
   logic [1:0][15:0]            threshold;
   logic [1:0][31:0]            threshold_square;
 
@@ -231,6 +233,7 @@
     .write_address    (write_address),
     .write_data       (write_data),
     .pulse_select     (pulse_select),
+    .bypass           (bypass),
     .threshold        (threshold),
     .threshold_square (threshold_square)
   );
@@ -276,6 +279,17 @@
   );
 
   // PEAK PATH
+  // The records of window w are sent a few cycles after token 8w+8, so the bypass bits are
+  // taken with that token. A write in a later slot then never reaches them, however long
+  // backpressure holds the tokens apart.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      record_bypass <= '0;
+    end else if (in_token & (in_slot[2:0] == '0)) begin
+      record_bypass <= bypass;
+    end
+  end
+
   cfr_peak_detector u_peak_detector (
     .clk              (clk),
     .reset            (reset),
@@ -287,6 +301,7 @@
     .pair             (result_pair),
     .threshold        (threshold),
     .threshold_square (threshold_square),
+    .bypass           (record_bypass),
     .record_valid     (record_valid),
     .record_antenna   (record_antenna),
     .record_hit       (record_hit),
@@ -372,6 +387,7 @@
     .pulse_address  (write_address),
     .pulse_data     (write_data[31:0]),
     .pulse_select   (pulse_select),
+    .bypass         (bypass),
     .out_slot       (cancel_slot),
     .out_valid      (cancel_valid),
     .out_data       (cancel_data)
--- a/rtl/cfr_lane_config.sv
+++ b/rtl/cfr_lane_config.sv
@@ -17,6 +17,7 @@
   output logic [7:0]       write_address,
   output logic [47:0]      write_data,
   output logic [2:0]       pulse_select,
+  output logic [1:0]       bypass,             // cancellation off, antenna 2k in bit 0
   output logic [1:0][15:0] threshold,
   output logic [1:0][31:0] threshold_square
 );
@@ -41,6 +42,7 @@
       pulse_write <= 1'b0;
       threshold_delay <= '0;
       pulse_select <= '0;
+      bypass <= '0;
     end else begin
       weight_write <= take & (target == TARGET_WEIGHT[1:0]);
       pulse_write <= take & (target == TARGET_PULSE[1:0]);
@@ -49,6 +51,9 @@
       if (register_write & (address == REGISTER_PULSE_SELECT)) begin
         pulse_select <= data[2:0];
       end
+      if (register_write & (address == REGISTER_BYPASS)) begin
+        bypass <= data[1:0];
+      end
     end
   end
 
--- a/rtl/cfr_peak_detector.sv
+++ b/rtl/cfr_peak_detector.sv
@@ -12,6 +12,7 @@
   input  logic [63:0]                 pair,
   input  logic [1:0][15:0]            threshold,         // registers that match the slot from strobe to strobe + 2
   input  logic [1:0][31:0]            threshold_square,
+  input  logic [1:0]                  bypass,            // the window's antennas report no peak
   output logic                        record_valid,      // antenna 2k, then 2k+1 in the next cycle
   output logic                        record_antenna,
   output logic                        record_hit,
@@ -156,7 +157,7 @@
   // RECORDS
   // The window's best holds for three cycles after closing, until slot 8w + 8 is decided.
   assign record_antenna = second_record;
-  assign record_hit = best_valid[second_record];
+  assign record_hit = best_valid[second_record] & !bypass[second_record];
   assign record_window = window_count;
   assign record_index = best_index[second_record] & {INDEX_WIDTH{record_hit}};
   assign record_set = best_set[second_record] & {SET_WIDTH{record_hit}};
--- a/rtl/cfr_pkg.sv
+++ b/rtl/cfr_pkg.sv
@@ -39,6 +39,7 @@
   localparam logic [7:0] REGISTER_THRESHOLD0 = 8'd0;
   localparam logic [7:0] REGISTER_THRESHOLD1 = 8'd1;
   localparam logic [7:0] REGISTER_PULSE_SELECT = 8'd2;
+  localparam logic [7:0] REGISTER_BYPASS = 8'd3;
   localparam logic [15:0] THRESHOLD_RESET = 16'hffff;
 
 endpackage
