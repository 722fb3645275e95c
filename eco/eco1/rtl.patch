--- a/rtl/che_top.sv
+++ b/rtl/che_top.sv
@@ -401,8 +401,13 @@
       .gated_clk   (output_clock)
     );
 
+    // cleared by the compute reset, so that est_data reads 0 until the first estimate
     always_ff @(posedge output_clock) begin
-      output_data <= feed_data;
+      if (!compute_rst_n) begin
+        output_data <= 32'd0;
+      end else begin
+        output_data <= feed_data;
+      end
     end
 
     assign est_data[32*t +: 32] = output_data;
