diff -ruN a/rtl/mdet_config_sync.sv b/rtl/mdet_config_sync.sv
--- a/rtl/mdet_config_sync.sv
+++ b/rtl/mdet_config_sync.sv
@@ -31,6 +31,9 @@
   logic       acknowledge;
   logic       acknowledge_seen;
   logic       request_seen;
+  logic       request_sample;
+  logic       fabric_running;
+  logic       fabric_seen;
   logic       copy;
   logic       apply;
   logic       capture_clock;
@@ -105,13 +108,33 @@
   );
 
   // core side
+  // after its own reset the core copies nothing until it has seen the fabric
+  // out of reset, since a request from before the register file's reset may
+  // still be high
+  mdet_sync u_fabric_running_sync (
+    .clk      (clk),
+    .rst      (rst),
+    .data_in  (!hreset),
+    .data_out (fabric_running)
+  );
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      fabric_seen <= 1'b0;
+    end else begin
+      fabric_seen <= fabric_seen | fabric_running;
+    end
+  end
+
   mdet_sync u_request_sync (
     .clk      (clk),
     .rst      (rst),
     .data_in  (request),
-    .data_out (request_seen)
+    .data_out (request_sample)
   );
 
+  assign request_seen = request_sample & (fabric_seen | fabric_running);
+
   // the copy lands in a capture register first, so that no logic of the
   // core sees the fabric registers other than through it
   assign copy = request_seen & !acknowledge;
