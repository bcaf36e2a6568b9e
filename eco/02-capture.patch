diff -ruN a/rtl/canceller.sv b/rtl/canceller.sv
--- a/rtl/canceller.sv
+++ b/rtl/canceller.sv
@@ -30,6 +30,7 @@
   input  logic         capture_valid,
   input  logic [7:0]   capture_tap,
   input  logic [47:0]  capture_data,
+  input  logic         capture_live,
   input  logic         tap_read,
   input  logic [7:0]   tap_address,
   output logic         tap_read_done,
@@ -215,6 +216,22 @@
 
   assign read_start = tap_read & ~read_pending & ~tap_read_done & ~capture_valid;
 
+  // Taps of a live pass. The last taps of a pass arrive after the next resource
+  // has started, so a pass stopped by a CAPTURE write stays closed even when a
+  // capture of that next resource starts before they are through.
+  logic capture_open;
+  logic capture_store;
+
+  assign capture_store = capture_valid & capture_live & (capture_open | (capture_tap == 8'd0));
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      capture_open <= 1'b0;
+    end else begin
+      capture_open <= capture_live & (capture_open | (capture_valid & (capture_tap == 8'd0)));
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       tap_ce         <= 1'b0;
@@ -224,8 +241,8 @@
       read_returning <= 1'b0;
       tap_read_done  <= 1'b0;
     end else begin
-      tap_ce         <= capture_valid | read_start;
-      tap_we         <= capture_valid;
+      tap_ce         <= capture_store | read_start;
+      tap_we         <= capture_store;
       read_issued    <= read_start;
       read_returning <= read_issued;
       tap_read_done  <= read_returning;
diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -57,6 +57,7 @@
   input  logic        cancel_idle,
   input  logic        result_valid,
   input  logic [15:0] result_tag,
+  output logic        capture_live,
 
   output logic        tap_read,
   output logic [7:0]  tap_address,
@@ -507,9 +508,9 @@
       capture_full     <= 1'b0;
     end else if (capture_write) begin
       capture_resource <= capture_wdata[6:0];
+      capture_started  <= 1'b0;
       if (capture_wdata[8]) begin
         capture_armed   <= 1'b1;
-        capture_started <= 1'b0;
         capture_full    <= 1'b0;
       end
     end else begin
@@ -523,6 +524,10 @@
     end
   end
 
+  // A CAPTURE write stops the pass that runs or starts in its cycle, so the
+  // canceller drops the taps already in that cycle.
+  assign capture_live = capture_started && !capture_write;
+
   // Occasion number of each half, written into the half that ingress took
   always_ff @(posedge clk) begin
     if (occasion_accepted)
diff -ruN a/rtl/wildebeest_meas.sv b/rtl/wildebeest_meas.sv
--- a/rtl/wildebeest_meas.sv
+++ b/rtl/wildebeest_meas.sv
@@ -164,6 +164,7 @@
   logic         capture_valid;
   logic [7:0]   capture_tap;
   logic [47:0]  capture_data;
+  logic         capture_live;
   logic         cancel_idle;
 
   // Tap store reads
@@ -319,6 +320,7 @@
     .capture_valid  (capture_valid),
     .capture_tap    (capture_tap),
     .capture_data   (capture_data),
+    .capture_live   (capture_live),
     .tap_read       (tap_read),
     .tap_address    (tap_address),
     .tap_read_done  (tap_read_done),
@@ -412,6 +414,7 @@
     .cancel_idle           (cancel_idle),
     .result_valid          (result_valid),
     .result_tag            (result_tag),
+    .capture_live          (capture_live),
     .tap_read              (tap_read),
     .tap_address           (tap_address),
     .tap_read_done         (tap_read_done),
