Deliberate test patch: a correct hunk under a wrong line number, which
applies only with an offset and so must be refused.
diff --git a/rtl/tue_capture.sv b/rtl/tue_capture.sv
--- a/rtl/tue_capture.sv
+++ b/rtl/tue_capture.sv
@@ -40,3 +40,3 @@
 
-  logic [3:0]            update_q;
+  logic [3:0]            update_q;  // count of updates
   logic [15:0]           mu_q;
