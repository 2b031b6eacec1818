--- a/rtl/top/ofa_egress.v
+++ b/rtl/top/ofa_egress.v
@@ -15,7 +15,7 @@
 
   // The queue head stays in its core register until this stage reports it
   // taken, so it serves as the skid register. eg_ready reaches only the load
-  // enable of the output register and the taken flag.
+  // enable of the output register, the taken flag and the sent flag.
   wire advance;
   wire accept;
 
@@ -26,16 +26,22 @@
     if (rst_div) begin
       eg_valid <= 1'b0;
       taken <= 1'b0;
-      sent <= 1'b0;
     end else begin
       if (advance) begin
         eg_valid <= head_valid;
       end
       taken <= accept;
-      sent <= eg_valid & eg_ready;
     end
   end
 
+  // A word moves at every edge at which eg_valid and eg_ready are high, the
+  // edge that takes rst_div included, so sent follows the pins without a
+  // reset of its own. It is low from the second edge in reset, since
+  // eg_valid is.
+  always @(posedge clk_d2) begin
+    sent <= eg_valid & eg_ready;
+  end
+
   // output register
   always @(posedge clk_d2) begin
     if (accept) begin
