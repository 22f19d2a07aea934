diff --git a/rtl/tue_capture.sv b/rtl/tue_capture.sv
index e2adb0d..f4207e6 100644
--- a/rtl/tue_capture.sv
+++ b/rtl/tue_capture.sv
@@ -18,6 +18,7 @@ module tue_capture
   input  logic                  enable,
   input  logic [15:0]           mu,
   input  logic [3:0]            leak_shift,
+  input  logic [1:0]            leak_interval,
   output logic [3:0]            update,
   output logic                  lane_error,
   output logic                  pair_error,
@@ -48,7 +49,7 @@ module tue_capture
   logic                  pair_last_q;
   logic                  k6_last_q;
 
-  logic [3:0]            update_q;
+  logic [6:0]            update_q;
   logic [15:0]           mu_q;
   logic [3:0]            shift_q;
   logic                  leak_q;
@@ -66,6 +67,7 @@ module tue_capture
   logic                  first_pair;
   logic [15:0]           mu_fresh;
   logic [3:0]            shift_fresh;
+  logic [2:0]            interval_bits;
   logic                  leak_fresh;
   logic [3:0]            shift_now;
   logic                  leak_now;
@@ -144,23 +146,35 @@ module tue_capture
   assign first_pair  = candidate_k == 7'd0;
   assign mu_fresh    = enable ? mu : 16'd0;
   assign shift_fresh = enable ? leak_shift : 4'd0;
-  assign leak_fresh  = (update_q == 4'd15) & (shift_fresh != 4'd0);
+
+  // An update leaks when the low 4 + INTERVAL bits of its count are zero,
+  // that is when they are all ones before the count steps.
+  always_comb begin
+    case (leak_interval)
+      2'd0:    interval_bits = 3'b000;
+      2'd1:    interval_bits = 3'b001;
+      2'd2:    interval_bits = 3'b011;
+      default: interval_bits = 3'b111;
+    endcase
+  end
+
+  assign leak_fresh = (&update_q[3:0]) & (&(update_q[6:4] | ~interval_bits)) & (shift_fresh != 4'd0);
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      update_q <= 4'd15;
+      update_q <= 7'd127;
       mu_q     <= '0;
       shift_q  <= '0;
       leak_q   <= 1'b0;
     end else if (pair_issue & first_pair) begin
-      update_q <= update_q + 4'd1;
+      update_q <= update_q + 7'd1;
       mu_q     <= mu_fresh;
       shift_q  <= shift_fresh;
       leak_q   <= leak_fresh;
     end
   end
 
-  assign update = update_q;
+  assign update = update_q[3:0];
 
   // Normalizer inputs
   assign shift_now  = first_pair ? shift_fresh : shift_q;
diff --git a/rtl/tue_regs.sv b/rtl/tue_regs.sv
index dc0c55c..5d1110a 100644
--- a/rtl/tue_regs.sv
+++ b/rtl/tue_regs.sv
@@ -21,6 +21,7 @@ module tue_regs (
   output logic        enable,
   output logic [15:0] mu,
   output logic [3:0]  leak_shift,
+  output logic [1:0]  leak_interval,
   input  logic [3:0]  update,
   input  logic        lane_error,
   input  logic        pair_error,
@@ -42,6 +43,7 @@ module tue_regs (
   logic        enable_q;
   logic [15:0] mu_q;
   logic [3:0]  leak_shift_q;
+  logic [1:0]  leak_interval_q;
   logic [1:0]  status_error_q;
 
   logic        new_request;
@@ -125,7 +127,8 @@ module tue_regs (
     if (rst) begin
       enable_q     <= 1'b0;
       mu_q         <= 16'h2000;
-      leak_shift_q <= 4'd0;
+      leak_shift_q    <= 4'd0;
+      leak_interval_q <= 2'd0;
     end else begin
       if (register_write & ctrl_hit & request_wstrb[0]) begin
         enable_q <= request_wdata[0];
@@ -137,14 +140,16 @@ module tue_regs (
         mu_q[15:8] <= request_wdata[15:8];
       end
       if (register_write & leak_hit & request_wstrb[0]) begin
-        leak_shift_q <= request_wdata[3:0];
+        leak_shift_q    <= request_wdata[3:0];
+        leak_interval_q <= request_wdata[5:4];
       end
     end
   end
 
-  assign enable     = enable_q;
-  assign mu         = mu_q;
-  assign leak_shift = leak_shift_q;
+  assign enable        = enable_q;
+  assign mu            = mu_q;
+  assign leak_shift    = leak_shift_q;
+  assign leak_interval = leak_interval_q;
 
   // Status error bits
   // A new error wins over a clear in the same cycle.
@@ -168,7 +173,7 @@ module tue_regs (
       read_value[15:0] = mu_q;
     end
     if (leak_hit) begin
-      read_value[3:0] = leak_shift_q;
+      read_value[5:0] = {leak_interval_q, leak_shift_q};
     end
     if (status_hit) begin
       read_value[7:0] = {update, 2'b00, status_error_q};
diff --git a/rtl/tue_top.sv b/rtl/tue_top.sv
index 33dc6ac..4ef4743 100644
--- a/rtl/tue_top.sv
+++ b/rtl/tue_top.sv
@@ -61,6 +61,7 @@ module tue_top
   logic                  enable;
   logic [15:0]           mu;
   logic [3:0]            leak_shift;
+  logic [1:0]            leak_interval;
   logic [3:0]            update;
   logic                  lane_error;
   logic                  pair_error;
@@ -139,29 +140,30 @@ module tue_top
 
   // Capture and issue
   tue_capture u_capture (
-    .clk         (clk),
-    .rst         (core_reset),
-    .core_ready  (core_ready),
-    .cap_valid   (cap_valid),
-    .cap_ready   (cap_ready),
-    .cap_bin     (cap_bin),
-    .cap_x       (cap_x),
-    .cap_err     (cap_err),
-    .enable      (enable),
-    .mu          (mu),
-    .leak_shift  (leak_shift),
-    .update      (update),
-    .lane_error  (lane_error),
-    .pair_error  (pair_error),
-    .tap_request (tap_request),
-    .tap_bank    (request_address[13:12]),
-    .tap_issue   (tap_issue),
-    .norm_valid  (in_valid),
-    .norm_k      (in_k),
-    .norm_x      (in_x),
-    .norm_err    (in_err),
-    .norm_mu     (in_mu),
-    .norm_tag    (in_tag)
+    .clk           (clk),
+    .rst           (core_reset),
+    .core_ready    (core_ready),
+    .cap_valid     (cap_valid),
+    .cap_ready     (cap_ready),
+    .cap_bin       (cap_bin),
+    .cap_x         (cap_x),
+    .cap_err       (cap_err),
+    .enable        (enable),
+    .mu            (mu),
+    .leak_shift    (leak_shift),
+    .leak_interval (leak_interval),
+    .update        (update),
+    .lane_error    (lane_error),
+    .pair_error    (pair_error),
+    .tap_request   (tap_request),
+    .tap_bank      (request_address[13:12]),
+    .tap_issue     (tap_issue),
+    .norm_valid    (in_valid),
+    .norm_k        (in_k),
+    .norm_x        (in_x),
+    .norm_err      (in_err),
+    .norm_mu       (in_mu),
+    .norm_tag      (in_tag)
   );
 
   // Step normalizer
@@ -316,6 +318,7 @@ module tue_top
     .enable          (enable),
     .mu              (mu),
     .leak_shift      (leak_shift),
+    .leak_interval   (leak_interval),
     .update          (update),
     .lane_error      (lane_error),
     .pair_error      (pair_error),
