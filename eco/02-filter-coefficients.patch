diff --git a/rtl/l3_filter.sv b/rtl/l3_filter.sv
index 1325fd5..0e8100a 100644
--- a/rtl/l3_filter.sv
+++ b/rtl/l3_filter.sv
@@ -62,12 +62,17 @@ module l3_filter (
 
   localparam logic [2047:0] LOG_TABLE = build_log_table();
 
-  // a = c[k & 3] / 2^15 before the shift by k >> 2
+  // a = c[code & 3] / 2^15 before the shift by code >> 2
   localparam logic [15:0] COEF_0 = 16'd32768;
   localparam logic [15:0] COEF_1 = 16'd27554;
   localparam logic [15:0] COEF_2 = 16'd23170;
   localparam logic [15:0] COEF_3 = 16'd19484;
 
+  // Codes 12 and 14 carry k = 17 and 19. Both c[1] and c[3] are even, so
+  // c / 2 with the shift of codes 12 to 15 gives exactly the shift by 4 more.
+  localparam logic [15:0] COEF_17 = 16'd13777;
+  localparam logic [15:0] COEF_19 = 16'd9742;
+
   function automatic logic signed [15:0] sat16(input logic signed [17:0] value);
     if (value > 18'sd32767)
       return 16'sh7fff;
@@ -168,17 +173,23 @@ module l3_filter (
   assign log_result = (norm == 56'd0) ? 14'd0 : {6'd55 - shift_count, LOG_TABLE[8*mantissa +: 8]};
 
   always_comb begin
-    case (filter_k[1:0])
-      2'd0: coefficient = COEF_0;
-      2'd1: coefficient = COEF_1;
-      2'd2: coefficient = COEF_2;
-      default: coefficient = COEF_3;
+    case (filter_k)
+      4'd12: coefficient = COEF_17;
+      4'd14: coefficient = COEF_19;
+      default: begin
+        case (filter_k[1:0])
+          2'd0: coefficient = COEF_0;
+          2'd1: coefficient = COEF_1;
+          2'd2: coefficient = COEF_2;
+          default: coefficient = COEF_3;
+        endcase
+      end
     endcase
   end
 
   assign db_result = sat16(18'(db_sum >>> 8));
 
-  // rnd(product, n) with n = 15 + (k >> 2), taken as (product >>> n) plus bit n-1
+  // rnd(product, n) with n = 15 + (code >> 2), taken as (product >>> n) plus bit n-1
   always_comb begin
     case (filter_k[3:2])
       2'd0: begin
