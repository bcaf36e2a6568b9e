diff -ruN a/rtl/tone_buffer.sv b/rtl/tone_buffer.sv
--- a/rtl/tone_buffer.sv
+++ b/rtl/tone_buffer.sv
@@ -99,18 +99,14 @@
   // Bank status from the channels. Bank x is entry x / 4 of channel x % 4.
   logic [3:0][1:0]       channel_load_free;
   logic [3:0][1:0]       channel_rmw_free;
-  logic [3:0]            channel_ingress_next;
-  logic [3:0]            channel_write_blocked;
   logic [3:0]            channel_wb_idle;
   logic [3:0][1:0]       channel_load_done;
   logic [3:0][1:0][1:0]  channel_load_done_slot;
   logic [3:0][1:0][31:0] channel_load_done_tone;
-  logic [7:0]            busy_next;
   logic [7:0]            rmw_free;
 
   always_comb begin
     for (int x = 0; x < 8; x++) begin
-      busy_next[x] = channel_ingress_next[x % 4];
       load_free[x] = channel_load_free[x % 4][x / 4];
       rmw_free[x]  = channel_rmw_free[x % 4][x / 4];
     end
@@ -180,19 +176,14 @@
   // Write-back acceptance
   logic [3:0][2:0] wb_lane_bank;
   logic            wb_take;
-  logic            wb_blocked;
 
   always_comb begin
-    wb_take    = wb_valid;
-    wb_blocked = 1'b0;
+    wb_take = wb_valid;
     for (int e = 0; e < 4; e++) begin
       wb_lane_bank[e] = {wb_tone[11*e+4] ^ wb_tone[11*e+1] ^ wb_tone[11*e+9], wb_tone[11*e+3 -: 2]};
       if (wb_mask[e] && !rmw_free[wb_lane_bank[e]]) begin
         wb_take = 1'b0;
       end
-      if (wb_mask[e] && busy_next[wb_lane_bank[e]]) begin
-        wb_blocked = 1'b1;
-      end
     end
   end
 
@@ -253,8 +244,6 @@
       .wb_mask        (wb_mask),
       .wb_corr        (wb_corr),
       .rmw_free       (channel_rmw_free[p]),
-      .ingress_next   (channel_ingress_next[p]),
-      .write_blocked  (channel_write_blocked[p]),
       .wb_idle        (channel_wb_idle[p])
     );
   end
@@ -349,14 +338,26 @@
   // desc_tones, so it is given the group that leaves next.
   assign desc_group = out_group;
 
-  // Stall count
+  // Stall count. After its last group with words is taken, a write-back without ingress still
+  // needs four cycles to write it, so only the cycles after those count.
+  logic       wb_words;
+  logic [2:0] tail_cycles;
+
+  assign wb_words = wb_valid & (|wb_mask);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       stall_cycle <= 1'b0;
+      tail_cycles <= 3'd0;
     end else begin
       stall_cycle <= (w0_valid & ~w0_done)
-                   | (|channel_write_blocked)
-                   | (wb_valid & ~wb_take & wb_blocked);
+                   | (wb_words & ~wb_take)
+                   | (~wb_words & ~wb_idle & (tail_cycles == 3'd4));
+      if (wb_words & wb_take) begin
+        tail_cycles <= 3'd0;
+      end else if (tail_cycles != 3'd4) begin
+        tail_cycles <= tail_cycles + 3'd1;
+      end
     end
   end
 
diff -ruN a/rtl/tone_channel.sv b/rtl/tone_channel.sv
--- a/rtl/tone_channel.sv
+++ b/rtl/tone_channel.sv
@@ -33,8 +33,6 @@
   input  logic [3:0]       wb_mask,
   input  logic [135:0]     wb_corr,
   output logic [1:0]       rmw_free,
-  output logic             ingress_next,
-  output logic             write_blocked,
   output logic             wb_idle
 );
 
@@ -74,8 +72,6 @@
     station_row  <= tone_bus_beat[8:3];
   end
 
-  assign ingress_next = station_valid;
-
   // Bank write register. Bank CHANNEL takes word b[2] ^ b[7] of the beat, its partner the other.
   logic             write_valid;
   logic             write_half;
@@ -288,6 +284,4 @@
     end
   end
 
-  assign write_blocked = write_valid & (|(access_valid & access_write));
-
 endmodule
