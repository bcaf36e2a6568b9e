diff -ruN a/rtl/reg_if.sv b/rtl/reg_if.sv
--- a/rtl/reg_if.sv
+++ b/rtl/reg_if.sv
@@ -6,6 +6,7 @@
 module reg_if (
   input  logic        ctrl_clk,
   input  logic        rst,
+  input  logic        rst_early,
 
   input  logic        reg_req,
   input  logic        reg_we,
@@ -128,6 +129,13 @@
           state <= IDLE;
         end
       endcase
+
+      // No acknowledge once the first release flop has seen the reset, one
+      // edge before rst clears the port.
+      if (rst_early) begin
+        reg_ack   <= 1'b0;
+        reg_rdata <= 32'b0;
+      end
     end
   end
 
diff -ruN a/rtl/reset_sync.sv b/rtl/reset_sync.sv
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -1,8 +1,9 @@
-// Reset synchronizer followed by two release flops, active-high output
+// Reset synchronizer followed by two release flops, active-high outputs
 module reset_sync (
   input  logic clk,
   input  logic rst_n_in,
-  output logic rst
+  output logic rst,
+  output logic rst_early
 );
 
   logic [1:0] sync_stage;
@@ -18,10 +19,12 @@
   end
 
   // Two ordinary flops keep the asynchronous assertion away from every
-  // functional D input.
+  // functional D input. The first one also stops the register port's
+  // acknowledge, an edge ahead of rst.
   always_ff @(posedge clk)
     release_stage <= {release_stage[0], sync_stage[1]};
 
-  assign rst = ~release_stage[1];
+  assign rst       = ~release_stage[1];
+  assign rst_early = ~release_stage[0];
 
 endmodule
diff -ruN a/rtl/wildebeest_meas.sv b/rtl/wildebeest_meas.sv
--- a/rtl/wildebeest_meas.sv
+++ b/rtl/wildebeest_meas.sv
@@ -33,24 +33,28 @@
   // Resets
   logic rst;
   logic ctrl_rst;
+  logic ctrl_rst_early;
   logic handshake_rst;
 
   reset_sync u_rst_core (
-    .clk      (clk),
-    .rst_n_in (rst_n),
-    .rst      (rst)
+    .clk       (clk),
+    .rst_n_in  (rst_n),
+    .rst       (rst),
+    .rst_early ()
   );
 
   reset_sync u_rst_ctrl (
-    .clk      (ctrl_clk),
-    .rst_n_in (ctrl_rst_n),
-    .rst      (ctrl_rst)
+    .clk       (ctrl_clk),
+    .rst_n_in  (ctrl_rst_n),
+    .rst       (ctrl_rst),
+    .rst_early (ctrl_rst_early)
   );
 
   reset_sync u_rst_handshake (
-    .clk      (clk),
-    .rst_n_in (ctrl_rst_n),
-    .rst      (handshake_rst)
+    .clk       (clk),
+    .rst_n_in  (ctrl_rst_n),
+    .rst       (handshake_rst),
+    .rst_early ()
   );
 
   // Clock gates
@@ -445,6 +449,7 @@
   reg_if u_reg_if (
     .ctrl_clk    (ctrl_clk),
     .rst         (ctrl_rst),
+    .rst_early   (ctrl_rst_early),
     .reg_req     (reg_req),
     .reg_we      (reg_we),
     .reg_addr    (reg_addr),
