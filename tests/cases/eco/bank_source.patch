diff --git a/rtl/tue_regs.sv b/rtl/tue_regs.sv
--- a/rtl/tue_regs.sv
+++ b/rtl/tue_regs.sv
@@ -1,1 +1,1 @@
-// placeholder line of the register block
+// placeholder line of the register block, changed
diff --git a/rtl/tue_bank.sv b/rtl/tue_bank.sv
--- a/rtl/tue_bank.sv
+++ b/rtl/tue_bank.sv
@@ -1,1 +1,1 @@
-// placeholder line of the tap bank
+// placeholder line of the tap bank, changed
