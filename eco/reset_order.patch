--- a/rtl/platypus_pal.sv
+++ b/rtl/platypus_pal.sv
@@ -208,6 +208,7 @@
     .control_rst  (control_rst),
     .core_clk     (clk_rise),
     .core_rst     (rst),
+    .control_rst_n (ctrl_rst_n),
     .reg_req      (reg_req),
     .reg_write    (reg_write),
     .reg_addr     (reg_addr),
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -3,6 +3,7 @@
   input  logic control_rst,
   input  logic core_clk,
   input  logic core_rst,
+  input  logic control_rst_n,
 
   input  logic reg_req,
   input  logic reg_write,
@@ -27,6 +28,8 @@
 
   // core side
   logic req_seen;
+  logic control_released;
+  logic req_live;
   logic core_ack;
   logic [31:0] core_rdata;
 
@@ -42,6 +45,13 @@
     .q   (req_seen)
   );
 
+  // control reset pin as the core sees it
+  sync_cell u_control_sync (
+    .clk (core_clk),
+    .d   (control_rst_n),
+    .q   (control_released)
+  );
+
   // request and acknowledge
   always_ff @(posedge control_clk) begin
     if (control_rst) begin
@@ -78,17 +88,20 @@
   end
 
   // core access
-  assign access = req_seen & ~core_ack & ~core_rst;
+  // a request counts only while the control reset pin is high, because until the control reset
+  // takes effect the request and the held fields keep their power-up values
+  assign req_live = req_seen & control_released;
+  assign access = req_live & ~core_ack & ~core_rst;
   assign access_write = held_write;
   assign access_addr = held_addr;
   assign access_wdata = held_wdata;
 
+  // a core reset leaves the acknowledge alone, so that an access already performed is not
+  // performed again while the control side samples its read data
   always_ff @(posedge core_clk) begin
-    if (core_rst) begin
-      core_ack <= 1'b0;
-    end else if (access) begin
+    if (access) begin
       core_ack <= 1'b1;
-    end else if (!req_seen) begin
+    end else if (!req_live) begin
       core_ack <= 1'b0;
     end
   end
