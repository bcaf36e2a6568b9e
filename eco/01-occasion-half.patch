diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -28,6 +28,7 @@
   output logic [1:0]  half_release,
   output logic        ingress_enable,
   input  logic        occasion_accepted,
+  input  logic        accepted_half,
   input  logic        occasion_overrun,
   input  logic        occasion_frame_error,
   input  logic        stall_cycle,
@@ -152,8 +153,6 @@
   logic [7:0]  occasion_slot;
   logic [3:0]  occasion_symbol;
   logic [3:0]  occasion_number;
-  logic        low_filling_last;
-  logic        taken_half;
   logic [3:0]  half_number [2];
   logic        occasion_start;
   logic        start_half;
@@ -524,22 +523,10 @@
     end
   end
 
-  // Occasion number of each half. Ingress takes the lower free half, so the
-  // half taken is the lower one that was neither filling nor full in the
-  // cycle of the take. The acceptance pulse comes one cycle later, with the
-  // abandoned half of a frame error already free.
-  assign taken_half = half_full[0] || (low_filling_last && !occasion_frame_error);
-
-  always_ff @(posedge clk) begin
-    if (rst)
-      low_filling_last <= 1'b0;
-    else
-      low_filling_last <= half_filling[0];
-  end
-
+  // Occasion number of each half, written into the half that ingress took
   always_ff @(posedge clk) begin
     if (occasion_accepted)
-      half_number[taken_half] <= occasion_count[3:0];
+      half_number[accepted_half] <= occasion_count[3:0];
   end
 
   // Status counters
diff -ruN a/rtl/tone_ingress.sv b/rtl/tone_ingress.sv
--- a/rtl/tone_ingress.sv
+++ b/rtl/tone_ingress.sv
@@ -20,6 +20,7 @@
   output logic [15:0]  half_slot,
   output logic [7:0]   half_symbol,
   output logic         occasion_accepted,
+  output logic         accepted_half,
   output logic         occasion_overrun,
   output logic         occasion_frame_error,
 
@@ -147,6 +148,11 @@
     end
   end
 
+  // Half taken, beside occasion_accepted
+  always_ff @(posedge clk) begin
+    accepted_half <= take_half;
+  end
+
   // Written per half, because Yosys's SystemVerilog reader put a part-select based
   // on the one-bit half number at the wrong offset
   always_ff @(posedge clk) begin
diff -ruN a/rtl/wildebeest_meas.sv b/rtl/wildebeest_meas.sv
--- a/rtl/wildebeest_meas.sv
+++ b/rtl/wildebeest_meas.sv
@@ -105,6 +105,7 @@
   logic [7:0]  half_symbol;
   logic [1:0]  half_release;
   logic        occasion_accepted;
+  logic        accepted_half;
   logic        occasion_overrun;
   logic        occasion_frame_error;
   logic        stall_cycle;
@@ -208,6 +209,7 @@
     .half_symbol          (half_symbol),
     .half_release         (half_release),
     .occasion_accepted    (occasion_accepted),
+    .accepted_half        (accepted_half),
     .occasion_overrun     (occasion_overrun),
     .occasion_frame_error (occasion_frame_error),
     .tone_bus_write       (tone_bus_write),
@@ -383,6 +385,7 @@
     .half_release          (half_release),
     .ingress_enable        (ingress_enable),
     .occasion_accepted     (occasion_accepted),
+    .accepted_half         (accepted_half),
     .occasion_overrun      (occasion_overrun),
     .occasion_frame_error  (occasion_frame_error),
     .stall_cycle           (stall_cycle),
