diff -ruN a/rtl/mdet.sv b/rtl/mdet.sv
--- a/rtl/mdet.sv	2026-12-24 03:38:05.270284487 +0000
+++ b/rtl/mdet.sv	2026-12-24 03:38:08.008490310 +0000
@@ -53,6 +53,8 @@
   logic         configured_status;
   logic         busy_status;
   logic         core_reset_status;
+  logic         batch_done;
+  logic         done_event;
   logic         commit_start;
   logic         register_enable;
   logic [1:0]   register_layers;
@@ -174,6 +176,7 @@
     .configured   (configured_status),
     .busy         (busy_status),
     .core_reset   (core_reset_status),
+    .done_event   (done_event),
     .commit_start (commit_start),
     .enable       (register_enable),
     .layers       (register_layers),
@@ -202,6 +205,8 @@
     .busy_status       (busy_status),
     .core_reset_status (core_reset_status),
     .busy              (busy),
+    .batch_done        (batch_done),
+    .done_event        (done_event),
     .core_reset        (reset[0]),
     .configured_next   (configured_next),
     .enable_next       (enable_next),
@@ -231,6 +236,7 @@
     .input_ready_next     (input_ready_next),
     .input_index          (input_index),
     .busy                 (busy),
+    .batch_done           (batch_done),
     .batch_passes         (batch_passes),
     .batch_length         (batch_length),
     .read_next            (read_next),
diff -ruN a/rtl/mdet_config_sync.sv b/rtl/mdet_config_sync.sv
--- a/rtl/mdet_config_sync.sv	2026-12-24 03:38:05.268212342 +0000
+++ b/rtl/mdet_config_sync.sv	2026-12-24 03:38:13.230227178 +0000
@@ -17,6 +17,8 @@
   output logic       busy_status,
   output logic       core_reset_status,
   input  logic       busy,
+  input  logic       batch_done,
+  output logic       done_event,
   input  logic       core_reset,
   output logic       configured_next,
   output logic       enable_next,
@@ -49,6 +51,11 @@
   logic [1:0] held_passes;
   logic [7:0] held_length;
   logic       held_sign;
+  logic       done_pending;
+  logic       done_request;
+  logic       done_seen;
+  logic       done_seen_last;
+  logic       done_acknowledge;
 
   // fabric side
   // the commit register has no reset and loads only when no commit is
@@ -166,4 +173,40 @@
     end
   end
 
+  // batch completion
+  // a four-phase handshake, so that batches that end a few cycles apart are
+  // never lost between two fabric edges. A completion that meets a request in
+  // flight waits in done_pending. The synchronizers and done_seen_last have no
+  // reset: a reset of either side then never makes an edge, and they settle
+  // from the core's request, which the core reset clears.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      done_pending <= 1'b0;
+      done_request <= 1'b0;
+    end else begin
+      done_pending <= (batch_done | done_pending) & (done_request | done_acknowledge);
+      done_request <= !done_acknowledge & (done_request | batch_done | done_pending);
+    end
+  end
+
+  mdet_sync u_done_sync (
+    .clk      (hclk),
+    .rst      (1'b0),
+    .data_in  (done_request),
+    .data_out (done_seen)
+  );
+
+  always_ff @(posedge hclk) begin
+    done_seen_last <= done_seen;
+  end
+
+  assign done_event = done_seen & !done_seen_last;
+
+  mdet_sync u_done_acknowledge_sync (
+    .clk      (clk),
+    .rst      (1'b0),
+    .data_in  (done_seen),
+    .data_out (done_acknowledge)
+  );
+
 endmodule
diff -ruN a/rtl/mdet_pass_control.sv b/rtl/mdet_pass_control.sv
--- a/rtl/mdet_pass_control.sv	2026-12-24 03:38:05.269566130 +0000
+++ b/rtl/mdet_pass_control.sv	2026-12-24 03:38:08.008803679 +0000
@@ -16,6 +16,7 @@
   output logic       input_ready_next,
   output logic [7:0] input_index,
   output logic       busy,
+  output logic       batch_done,
   output logic [1:0] batch_passes,
   output logic [7:0] batch_length,
   output logic       read_next,
@@ -122,6 +123,10 @@
   assign pass_next = second_beat ? pass_beat : pass_read;
   assign index_next = second_beat ? index_beat : index_read;
 
+  // the batch ends with its last read, or a one-pass batch with its last
+  // second beat
+  assign batch_done = (read_issue & final_read) | (second_beat & last_index & (batch_passes == 2'd1));
+
   // input acceptance, with the beat of this cycle as the last select
   assign accept_now = !busy | (pass == 2'd1) | (read_issue & final_read);
   assign accept_after_second = !last_index | (batch_passes == 2'd1);
diff -ruN a/rtl/mdet_regfile.sv b/rtl/mdet_regfile.sv
--- a/rtl/mdet_regfile.sv	2026-12-24 03:38:05.270380240 +0000
+++ b/rtl/mdet_regfile.sv	2026-12-24 03:38:13.230449735 +0000
@@ -16,6 +16,7 @@
   input  logic        configured,
   input  logic        busy,
   input  logic        core_reset,
+  input  logic        done_event,
   output logic        commit_start,
   output logic        enable,
   output logic [1:0]  layers,
@@ -49,6 +50,8 @@
   logic        error;
   logic        perform;
   logic [31:0] read_value;
+  logic        status_read;
+  logic        done;
 
   assign address_phase = hsel & htrans[1] & hready;
 
@@ -104,12 +107,12 @@
       read_value[23:16] = length;
     end
     if (select_status) begin
-      read_value[3:0] = {core_reset, busy, configured, pending};
+      read_value[4:0] = {done, core_reset, busy, configured, pending};
     end
     // bits 15 to 0 come from tie cells of their own in the layout, each with
     // a tie of the other value beside it, so a metal change can set them
     if (select_revision) begin
-      read_value = 32'h00000102;
+      read_value = 32'h00000103;
     end
   end
 
@@ -159,6 +162,21 @@
     end
   end
 
+  // batch completion
+  // a completion in the cycle of the read that clears DONE wins, so that the
+  // next read still sees it
+  assign status_read = perform && !request_write && select_status;
+
+  always_ff @(posedge hclk) begin
+    if (hreset) begin
+      done <= 1'b0;
+    end else if (done_event) begin
+      done <= 1'b1;
+    end else if (status_read) begin
+      done <= 1'b0;
+    end
+  end
+
   // registers
   always_ff @(posedge hclk) begin
     if (hreset) begin
