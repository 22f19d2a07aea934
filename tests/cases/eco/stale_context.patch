Deliberate test patch: its context names a count of 5 bits, which the
frozen tue_capture does not hold, so it must not apply.
diff --git a/rtl/tue_capture.sv b/rtl/tue_capture.sv
--- a/rtl/tue_capture.sv
+++ b/rtl/tue_capture.sv
@@ -49,5 +49,5 @@
 
-  logic [4:0]            update_q;
+  logic [6:0]            update_q;
 
