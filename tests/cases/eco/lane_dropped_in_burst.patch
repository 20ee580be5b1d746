--- a/rtl/lane/lane_context.v
+++ b/rtl/lane/lane_context.v
@@ -109,7 +109,7 @@
                 status_active <= 1'b1;
             else if (burst_end_q)
                 status_active <= 1'b0;
-            status_dropped <= block_dropped;
+            status_dropped <= block_dropped & status_active;
         end
     end
 
