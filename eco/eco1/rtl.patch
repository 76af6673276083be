diff -ruN a/rtl/songea_wce.v b/rtl/songea_wce.v
--- a/rtl/songea_wce.v
+++ b/rtl/songea_wce.v
@@ -82,10 +82,11 @@
   wire         enable;
   wire         credit_load;
   wire         mbist_start;
-  wire [50:0]  status;
-  wire [50:0]  status_hold;
+  wire [51:0]  status;
+  wire [51:0]  status_hold;
   wire         status_request;
   wire         status_ack;
+  wire [3:0]   credit_error;
 
   // raw partition outputs
   wire         part0_blk_ready;
@@ -294,7 +295,8 @@
     .bist_bg      (bist_bg),
     .bist_fail    (buffer_fail[0]),
     .packer_idle  (packer_idle[0]),
-    .buffer_empty (buffer_empty[0])
+    .buffer_empty (buffer_empty[0]),
+    .credit_error (credit_error[0])
   );
 
   // partition 1
@@ -372,7 +374,8 @@
     .bist_bg      (bist_bg),
     .bist_fail    (buffer_fail[1]),
     .packer_idle  (packer_idle[1]),
-    .buffer_empty (buffer_empty[1])
+    .buffer_empty (buffer_empty[1]),
+    .credit_error (credit_error[1])
   );
 
   // partition 2
@@ -450,7 +453,8 @@
     .bist_bg      (bist_bg),
     .bist_fail    (buffer_fail[2]),
     .packer_idle  (packer_idle[2]),
-    .buffer_empty (buffer_empty[2])
+    .buffer_empty (buffer_empty[2]),
+    .credit_error (credit_error[2])
   );
 
   // partition 3
@@ -528,7 +532,8 @@
     .bist_bg      (bist_bg),
     .bist_fail    (buffer_fail[3]),
     .packer_idle  (packer_idle[3]),
-    .buffer_empty (buffer_empty[3])
+    .buffer_empty (buffer_empty[3]),
+    .credit_error (credit_error[3])
   );
 
   // write driver port
@@ -557,7 +562,7 @@
   );
 
   // configuration and status transfer
-  assign status = {commit_count, drop_count, config_valid, pwr_off_ack, clamp_open, mbist_fail, mbist_refused, mbist_pass, mbist_done, mbist_running};
+  assign status = {|credit_error, commit_count, drop_count, config_valid, pwr_off_ack, clamp_open, mbist_fail, mbist_refused, mbist_pass, mbist_done, mbist_running};
 
   wce_cfg u_cfg (
     .clk            (clk),
diff -ruN a/rtl/wce_cfg.v b/rtl/wce_cfg.v
--- a/rtl/wce_cfg.v
+++ b/rtl/wce_cfg.v
@@ -14,8 +14,8 @@
   output reg         enable,
   output reg         credit_load,
   output reg         mbist_start,
-  input  wire [50:0] status,
-  output reg  [50:0] status_hold,
+  input  wire [51:0] status,
+  output reg  [51:0] status_hold,
   output reg         status_request,
   input  wire        status_ack
 );
@@ -139,7 +139,7 @@
 
   always @(posedge status_clk) begin
     if (!rst_n) begin
-      status_hold <= 51'd0;
+      status_hold <= 52'd0;
     end else begin
       status_hold <= status;
     end
diff -ruN a/rtl/wce_lane.v b/rtl/wce_lane.v
--- a/rtl/wce_lane.v
+++ b/rtl/wce_lane.v
@@ -12,6 +12,7 @@
   output wire [4:0] read_word,
   output wire [2:0] read_byte,
   output wire       has_credit,
+  output wire       credit_drop,
   output reg        out_valid,
   output wire [7:0] out_data
 );
@@ -58,12 +59,15 @@
     end
   endgenerate
 
+  // a credit beyond 15 is dropped, and the count holds
+  assign credit_drop = (credit == 4'd15) & credit_return & ~grant & ~credit_load;
+
   always @(posedge clk) begin
     if (!rst_n) begin
       credit <= 4'd0;
     end else if (credit_load) begin
       credit <= credit_value;
-    end else begin
+    end else if (!credit_drop) begin
       credit <= credit_next;
     end
   end
diff -ruN a/rtl/wce_obuf.v b/rtl/wce_obuf.v
--- a/rtl/wce_obuf.v
+++ b/rtl/wce_obuf.v
@@ -20,7 +20,8 @@
   input  wire        bist_bg,
   output reg         bist_fail,
   output wire        packer_idle,
-  output wire        buffer_empty
+  output wire        buffer_empty,
+  output reg         credit_error
 );
 
   wire        pack_access;
@@ -34,6 +35,7 @@
   wire [7:0]  next_position;
   wire        byte_last;
   wire [7:0]  has_credit;
+  wire [7:0]  credit_drop;
   wire [39:0] lane_word;
   wire [23:0] lane_byte;
   wire [7:0]  sendable;
@@ -138,6 +140,7 @@
         .read_word     (lane_word[5*t+4:5*t]),
         .read_byte     (lane_byte[3*t+2:3*t]),
         .has_credit    (has_credit[t]),
+        .credit_drop   (credit_drop[t]),
         .out_valid     (out_valid[t]),
         .out_data      (out_data[8*t+7:8*t])
       );
@@ -145,6 +148,14 @@
     end
   endgenerate
 
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      credit_error <= 1'b0;
+    end else if (|credit_drop) begin
+      credit_error <= 1'b1;
+    end
+  end
+
   // buffer port
   assign test_active = (test_op != 2'b00);
   assign ce = test_active | pack_access | grant;
diff -ruN a/rtl/wce_ring.v b/rtl/wce_ring.v
--- a/rtl/wce_ring.v
+++ b/rtl/wce_ring.v
@@ -10,7 +10,7 @@
   output reg         config_request,
   input  wire        config_ack,
   input  wire        config_valid,
-  input  wire [50:0] status_hold,
+  input  wire [51:0] status_hold,
   input  wire        status_request,
   output reg         status_ack
 );
@@ -40,7 +40,7 @@
   reg        fresh;
   reg  [1:0] settle;
   wire       config_write;
-  reg  [50:0] status;
+  reg  [51:0] status;
   wire        send;
   wire        hold_clk;
   wire        status_clk;
@@ -110,6 +110,7 @@
       8'h0a: read_value = status[11:4];
       8'h0b: read_value = {4'b0, status[15:12]};
       8'h0c: read_value = {5'b0, status[18:16]};
+      8'h0d: read_value = {7'b0, status[51]};
       8'h10: read_value = status[26:19];
       8'h11: read_value = status[34:27];
       8'h12: read_value = status[42:35];
@@ -217,7 +218,7 @@
 
   always @(posedge status_clk) begin
     if (!reset_n) begin
-      status <= 51'd0;
+      status <= 52'd0;
     end else begin
       status <= status_hold;
     end
