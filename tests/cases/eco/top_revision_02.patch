--- a/rtl/top/ahb_slave.v
+++ b/rtl/top/ahb_slave.v
@@ -41,7 +41,7 @@
     // REVISION
     wire [7:0] revision;
 
-    revision_ties #(.VALUE(8'h01)) u_revision (
+    revision_ties #(.VALUE(8'h02)) u_revision (
         .revision (revision)
     );
 
