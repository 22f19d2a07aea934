diff --git a/rtl/tue_capture.sv b/rtl/tue_capture.sv
index f4207e6..813c781 100644
--- a/rtl/tue_capture.sv
+++ b/rtl/tue_capture.sv
@@ -19,7 +19,7 @@ module tue_capture
   input  logic [15:0]           mu,
   input  logic [3:0]            leak_shift,
   input  logic [1:0]            leak_interval,
-  output logic [3:0]            update,
+  output logic [6:0]            update,
   output logic                  lane_error,
   output logic                  pair_error,
 
@@ -174,7 +174,7 @@ module tue_capture
     end
   end
 
-  assign update = update_q[3:0];
+  assign update = update_q;
 
   // Normalizer inputs
   assign shift_now  = first_pair ? shift_fresh : shift_q;
diff --git a/rtl/tue_regs.sv b/rtl/tue_regs.sv
index 5d1110a..5b2d09d 100644
--- a/rtl/tue_regs.sv
+++ b/rtl/tue_regs.sv
@@ -22,7 +22,7 @@ module tue_regs (
   output logic [15:0] mu,
   output logic [3:0]  leak_shift,
   output logic [1:0]  leak_interval,
-  input  logic [3:0]  update,
+  input  logic [6:0]  update,
   input  logic        lane_error,
   input  logic        pair_error,
 
@@ -32,7 +32,7 @@ module tue_regs (
   input  logic [31:0] tap_rdata
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h5455_4501;
+  localparam logic [31:0] IDENTIFIER = 32'h5455_4502;
 
   logic        request_seen_q;
   logic        response_toggle_q;
@@ -176,7 +176,7 @@ module tue_regs (
       read_value[5:0] = {leak_interval_q, leak_shift_q};
     end
     if (status_hit) begin
-      read_value[7:0] = {update, 2'b00, status_error_q};
+      read_value[10:0] = {update, 2'b00, status_error_q};
     end
     if (id_hit) begin
       read_value = IDENTIFIER;
diff --git a/rtl/tue_top.sv b/rtl/tue_top.sv
index 4ef4743..4ec9b4a 100644
--- a/rtl/tue_top.sv
+++ b/rtl/tue_top.sv
@@ -62,7 +62,7 @@ module tue_top
   logic [15:0]           mu;
   logic [3:0]            leak_shift;
   logic [1:0]            leak_interval;
-  logic [3:0]            update;
+  logic [6:0]            update;
   logic                  lane_error;
   logic                  pair_error;
   logic                  tap_request;
