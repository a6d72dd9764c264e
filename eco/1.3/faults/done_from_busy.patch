deliberate test bug: DONE is set from the falling edge of the synchronized BUSY
(u_config_sync.busy_status) instead of from the completion handshake, which
loses batches that follow each other with no gap or that are too short for
the fabric to see BUSY.

--- a/build/r13/release/src/rtl/mdet_regfile.sv	2026-12-24 04:01:19.458915936 +0000
+++ b/build/r13/release/src/rtl/mdet_regfile.sv	2026-12-24 04:01:19.467536360 +0000
@@ -52,6 +52,8 @@
   logic [31:0] read_value;
   logic        status_read;
   logic        done;
+  logic        busy_last;
+  logic        busy_fall;
 
   assign address_phase = hsel & htrans[1] & hready;
 
@@ -167,10 +169,21 @@
   // next read still sees it
   assign status_read = perform && !request_write && select_status;
 
+  // a batch has ended when the synchronized busy falls
+  always_ff @(posedge hclk) begin
+    if (hreset) begin
+      busy_last <= 1'b0;
+    end else begin
+      busy_last <= busy;
+    end
+  end
+
+  assign busy_fall = busy_last & !busy;
+
   always_ff @(posedge hclk) begin
     if (hreset) begin
       done <= 1'b0;
-    end else if (done_event) begin
+    end else if (busy_fall) begin
       done <= 1'b1;
     end else if (status_read) begin
       done <= 1'b0;
