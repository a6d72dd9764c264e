deliberate test bug: DONE is set from the falling edge of the synchronized BUSY
(u_config_sync.busy_status) instead of from the completion handshake, which
loses batches that follow each other with no gap or that are too short for
the fabric to see BUSY.

--- a/build/r21/release/src/rtl/mdet_regfile.sv	2026-12-24 10:38:08.905154795 +0000
+++ b/build/r21/release/src/rtl/mdet_regfile.sv	2026-12-24 10:38:08.916815291 +0000
@@ -55,6 +55,8 @@
   logic [31:0] read_next;
   logic        status_read;
   logic        done;
+  logic        busy_last;
+  logic        busy_fall;
 
   // REVISION of release 2.0; bits 15 to 0 come from the tie pairs below
   localparam logic [31:0] REVISION = 32'h00000200;
@@ -185,10 +187,21 @@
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
