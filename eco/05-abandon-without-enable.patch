diff -ruN a/rtl/tone_ingress.sv b/rtl/tone_ingress.sv
--- a/rtl/tone_ingress.sv
+++ b/rtl/tone_ingress.sv
@@ -71,7 +71,7 @@
   always_comb begin
     start_beat = port_valid & port_tag[15] & ingress_enable;
     data_beat  = port_valid & ~port_tag[15] & open;
-    abandon    = start_beat & open;
+    abandon    = port_valid & port_tag[15] & open;
     free_half  = ~owned | half_release;
     if (abandon) begin
       free_half[open_half] = 1'b1;
@@ -118,8 +118,11 @@
         end
       end
 
+      // A start beat abandons the open occasion also while the enable is clear. It then
+      // opens nothing, so the beats after it are ignored.
       if (abandon) begin
         owned[open_half] <= 1'b0;
+        open             <= 1'b0;
       end
 
       if (take) begin
