diff --git a/model/tue_model_pkg.sv b/model/tue_model_pkg.sv
index 9a90b06..6b2bb3c 100644
--- a/model/tue_model_pkg.sv
+++ b/model/tue_model_pkg.sv
@@ -17,8 +17,8 @@ package tue_model_pkg;
   localparam bit [31:0] RESET_CTRL   = 32'h0000_0000;
   localparam bit [31:0] RESET_MU     = 32'h0000_2000;
   localparam bit [31:0] RESET_LEAK   = 32'h0000_0000;
-  localparam bit [31:0] RESET_STATUS = 32'h0000_00F0;
-  localparam bit [31:0] ID_VALUE     = 32'h5455_4501;
+  localparam bit [31:0] RESET_STATUS = 32'h0000_07F0;
+  localparam bit [31:0] ID_VALUE     = 32'h5455_4502;
 
   localparam bit [31:0] MASK_CTRL = 32'h0000_0001;
   localparam bit [31:0] MASK_MU   = 32'h0000_FFFF;
@@ -355,12 +355,16 @@ package tue_model_pkg;
   // Edges are clk edges. An error bit is set by a transfer at edge s and lands
   // within three edges. A W1C write acts somewhere between its address
   // handshake and its response, and a read somewhere in its own window.
+  // UPDATE holds the whole count. A read must return the count of a pair with
+  // k = 0 that left the capture stage before its address was taken, and may
+  // return that of a pair accepted before its response.
   class tue_status_model;
     int        set_edge [2][$];
     int        clear_start [2];
     int        clear_end [2];
     int        update_edge [$];
-    bit [3:0]  update_value [$];
+    int        update_left [$];
+    bit [6:0]  update_value [$];
 
     function new();
       reset(0);
@@ -373,9 +377,11 @@ package tue_model_pkg;
         clear_end[b]   = -1;
       end
       update_edge.delete();
+      update_left.delete();
       update_value.delete();
       update_edge.push_back(at_edge - 8);
-      update_value.push_back(4'd15);
+      update_left.push_back(at_edge - 8);
+      update_value.push_back(7'd127);
     endfunction
 
     function void set_bit(int b, int at_edge);
@@ -390,18 +396,20 @@ package tue_model_pkg;
         end
     endfunction
 
-    function void log_update(int at_edge, bit [3:0] value);
+    // at_edge: acceptance of the pair with k = 0, left_edge: its issue
+    function void log_update(int at_edge, int left_edge, bit [6:0] value);
       update_edge.push_back(at_edge);
+      update_left.push_back(left_edge);
       update_value.push_back(value);
     endfunction
 
     // Returns 1 when the read value is one that the window allows
     function bit check(bit [31:0] value, int start, int stop, output string why);
-      bit [3:0] first_update;
+      bit [6:0] first_update;
       bit       update_ok = 0;
       why = "";
 
-      if (value[31:8] != 0 || value[3:2] != 0) begin
+      if (value[31:11] != 0 || value[3:2] != 0) begin
         why = "reserved bits set";
         return 0;
       end
@@ -428,13 +436,13 @@ package tue_model_pkg;
 
       first_update = update_value[0];
       foreach (update_edge[n]) begin
-        if (update_edge[n] + 4 <= start) first_update = update_value[n];
-        else if (update_edge[n] < stop && update_value[n] == value[7:4]) update_ok = 1;
+        if (update_left[n] < start) first_update = update_value[n];
+        else if (update_edge[n] < stop && update_value[n] == value[10:4]) update_ok = 1;
       end
-      if (first_update == value[7:4]) update_ok = 1;
+      if (first_update == value[10:4]) update_ok = 1;
       if (!update_ok) begin
         why = $sformatf("UPDATE reads %0d, expected %0d or a later count in the window",
-                        value[7:4], first_update);
+                        value[10:4], first_update);
         return 0;
       end
       return 1;
@@ -773,11 +781,13 @@ package tue_model_pkg;
   // Hand-computed cases
   // ==========================================================================
   function automatic int self_check();
-    int           failures = 0;
-    int           s, z;
-    bin_taps_t    taps;
-    bit [63:0]    x, e;
-    tue_reg_model regs;
+    int              failures = 0;
+    int              s, z;
+    bin_taps_t       taps;
+    bit [63:0]       x, e;
+    tue_reg_model    regs;
+    tue_status_model status;
+    string           why;
 
     // reciprocal table ends
     if (recip(0) != 65535) failures++;
@@ -844,6 +854,30 @@ package tue_model_pkg;
     if (regs.read(ADDR_LEAK) != 32'h0000_003F) failures++;
     regs.write(ADDR_LEAK, 32'h0000_0000, 4'hE);
     if (regs.read(ADDR_LEAK) != 32'h0000_003F) failures++;
+    if (regs.read(ADDR_ID) != 32'h5455_4502) failures++;
+
+    // STATUS reset value and reserved bits
+    status = new();
+    if (!status.check(32'h0000_07F0, 10, 20, why)) failures++;
+    if (status.check(32'h0000_00F0, 10, 20, why)) failures++;
+    if (status.check(32'h0000_0FF0, 10, 20, why) || status.check(32'h0000_07F4, 10, 20, why))
+      failures++;
+
+    // count 127 to 0 by a pair accepted at edge 40 that leaves at edge 41
+    status.log_update(40, 41, 7'd0);
+    if (!status.check(32'h0000_07F0, 30, 40, why) || status.check(32'h0000_0000, 30, 40, why))
+      failures++;
+    if (!status.check(32'h0000_07F0, 30, 41, why) || !status.check(32'h0000_0000, 30, 41, why))
+      failures++;
+    if (!status.check(32'h0000_07F0, 41, 50, why) || !status.check(32'h0000_0000, 41, 50, why))
+      failures++;
+    if (status.check(32'h0000_07F0, 42, 50, why) || !status.check(32'h0000_0000, 42, 50, why))
+      failures++;
+
+    // count 15 to 16
+    status.log_update(60, 61, 7'd16);
+    if (!status.check(32'h0000_0100, 70, 80, why) || status.check(32'h0000_0000, 70, 80, why))
+      failures++;
 
     // lane rules
     if (lane_outcome(2'b01, 16'h8005) != CAP_LANE_ERR) failures++;
diff --git a/tb/tue_tb.sv b/tb/tue_tb.sv
index 59d4746..0a16677 100644
--- a/tb/tue_tb.sv
+++ b/tb/tue_tb.sv
@@ -362,7 +362,7 @@ module tue_tb;
     end
 
     if (k == 0) begin
-      status.log_update(cyc, norm.update[3:0]);
+      status.log_update(cyc, issue, norm.update);
       k0_edges.push_back(cyc);
       last_k0_edge = cyc;
       k0_presented = 1'b0;
@@ -1953,7 +1953,7 @@ module tue_tb;
     reg_read(ADDR_STATUS, data);
     reg_write(ADDR_STATUS, 32'h0000_0001);
     reg_read(ADDR_STATUS, data);
-    reg_write(ADDR_STATUS, 32'h0000_00F2);
+    reg_write(ADDR_STATUS, 32'h0000_07F2);
     reg_read(ADDR_STATUS, data);
 
     // both, cleared by one write
@@ -1994,6 +1994,62 @@ module tue_tb;
     end
     drain();
     reg_read(ADDR_STATUS, data);
+
+    // UPDATE across the count's wraps
+    reg_write(ADDR_STATUS, 32'h0000_0003);
+    count_wrap(7'd15);
+    count_wrap(7'd127);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Update count read around a wrap of UPDATE
+  // --------------------------------------------------------------------------
+  // Lone pairs with k = 0 step the count. With the stream stopped, STATUS
+  // must read exactly each count from one below the wrap to two above it.
+  // Then the pair that wraps the count is sent up to 15 edges after a read
+  // is posted, so that the reads meet it on both sides and in between.
+  localparam int WRAP_LEADS = 16;
+
+  task automatic step_count(bit [6:0] target);
+    for (int n = int'(7'(target - norm.update)); n > 0; n--)
+      push_pair(7'd0, DATA_FULL, DATA_SMALL, 0);
+    wait_stream();
+    wait_clk(6);
+  endtask
+
+  task automatic read_count(bit [6:0] count);
+    bit [31:0] data;
+    reg_read(ADDR_STATUS, data);
+    if (data != {21'd0, count, 4'd0})
+      fail($sformatf("STATUS reads %08h at count %0d, expected %08h", data, count,
+                     {21'd0, count, 4'd0}));
+  endtask
+
+  task automatic count_wrap(bit [6:0] last);
+    int     seen [2] = '{0, 0};
+    axi_cmd cmd;
+
+    for (int n = -1; n <= 2; n++) begin
+      step_count(7'(last + n));
+      read_count(7'(last + n));
+    end
+
+    for (int lead = 0; lead < WRAP_LEADS; lead++) begin
+      step_count(last);
+      @(posedge aclk);
+      push_pair(7'd0, DATA_FULL, DATA_SMALL, lead);
+      cmd = post(CMD_READ, 16'h0, 32'h0, ADDR_STATUS);
+      wait_cmd(cmd);
+      wait_stream();
+      if (cmd.rdata[10:4] == last) seen[0]++;
+      else if (cmd.rdata[10:4] == 7'(last + 1)) seen[1]++;
+    end
+    drain();
+    $display("STATUS reads against the pair that takes the count from %0d to %0d: old %0d, new %0d",
+             last, 7'(last + 1), seen[0], seen[1]);
+    if (seen[0] == 0 || seen[1] == 0)
+      fail($sformatf("count %0d to %0d: reads did not meet both sides of the pair", last,
+                     7'(last + 1)));
   endtask
 
   // --------------------------------------------------------------------------
