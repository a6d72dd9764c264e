diff -ruN a/rtl/mdet.sv b/rtl/mdet.sv
--- a/rtl/mdet.sv	2026-12-23 15:18:18.142977067 +0000
+++ b/rtl/mdet.sv	2026-12-23 15:53:18.586840433 +0000
@@ -48,6 +48,7 @@
   logic [1:0]   config_modulation;
   logic [1:0]   config_passes;
   logic [7:0]   config_length;
+  logic         config_sign;
   logic         pending;
   logic         configured_status;
   logic         busy_status;
@@ -58,6 +59,7 @@
   logic [1:0]   register_modulation;
   logic [1:0]   register_passes;
   logic [7:0]   register_length;
+  logic         register_sign;
 
   logic         first_beat;
   logic         second_beat;
@@ -75,6 +77,7 @@
   logic [1:0]   transport_layers;
   logic [1:0]   transport_modulation;
   logic [1:0]   transport_pass;
+  logic         transport_sign;
 
   logic         buffer_write;
   logic [7:0]   buffer_address;
@@ -93,12 +96,14 @@
   logic [7:0]   apriori_address;
   logic [191:0] apriori_write_data;
   logic [191:0] apriori_read_data;
+  logic [191:0] apriori_signed_data;
 
   logic         detector_in_valid;
   logic [1:0]   detector_in_layers;
   logic [1:0]   detector_in_modulation;
   logic [1:0]   detector_in_pass;
   logic         detector_in_last;
+  logic         detector_in_sign;
   logic [255:0] lane_gain;
   logic [31:0]  lane_noise;
   logic [95:0]  lane_symbol;
@@ -108,9 +113,11 @@
   logic [1:0]   detector_out_modulation;
   logic [1:0]   detector_out_pass;
   logic         detector_out_last;
+  logic         detector_out_sign;
   logic [191:0] detector_out_llr;
   logic         row_valid;
   logic         row_last;
+  logic         row_sign;
   logic [191:0] row;
 
   assign scan_out = 32'd0;
@@ -172,7 +179,8 @@
     .layers       (register_layers),
     .modulation   (register_modulation),
     .passes       (register_passes),
-    .length       (register_length)
+    .length       (register_length),
+    .sign         (register_sign)
   );
 
   mdet_config_sync u_config_sync (
@@ -188,6 +196,7 @@
     .commit_modulation (register_modulation),
     .commit_passes     (register_passes),
     .commit_length     (register_length),
+    .commit_sign       (register_sign),
     .pending           (pending),
     .configured_status (configured_status),
     .busy_status       (busy_status),
@@ -199,7 +208,8 @@
     .layers            (config_layers),
     .modulation        (config_modulation),
     .passes            (config_passes),
-    .length            (config_length)
+    .length            (config_length),
+    .sign              (config_sign)
   );
 
   // sequencing
@@ -214,6 +224,7 @@
     .config_modulation    (config_modulation),
     .config_passes        (config_passes),
     .config_length        (config_length),
+    .config_sign          (config_sign),
     .first_beat           (first_beat),
     .second_beat          (second_beat),
     .apriori_write        (apriori_write_notice),
@@ -231,11 +242,13 @@
     .transport_layers     (transport_layers),
     .transport_modulation (transport_modulation),
     .transport_pass       (transport_pass),
+    .transport_sign       (transport_sign),
     .detector_valid       (detector_in_valid),
     .detector_layers      (detector_in_layers),
     .detector_modulation  (detector_in_modulation),
     .detector_pass        (detector_in_pass),
-    .detector_last        (detector_in_last)
+    .detector_last        (detector_in_last),
+    .detector_sign        (detector_in_sign)
   );
 
   // west side
@@ -390,6 +403,14 @@
     .read_data     (apriori_read_data[191:128])
   );
 
+  // sign convention of the RE's batch, applied between the read registers and
+  // the reorder, so that the lanes always see the release 1.0 convention
+  for (genvar position = 0; position < 24; position++) begin : g_apriori_sign
+    logic [7:0] value;
+    assign value = apriori_read_data[8 * position +: 8];
+    assign apriori_signed_data[8 * position +: 8] = !transport_sign ? value : ((value == 8'h80) ? 8'h7F : -value);
+  end
+
   mdet_reorder_in u_reorder_in (
     .clk        (clk),
     .scan_en    (scan_en),
@@ -398,7 +419,7 @@
     .layers     (transport_layers),
     .modulation (transport_modulation),
     .pass       (transport_pass),
-    .bank_data  (apriori_read_data),
+    .bank_data  (apriori_signed_data),
     .apriori    (lane_apriori)
   );
 
@@ -415,6 +436,7 @@
     .in_mod      (detector_in_modulation),
     .in_pass     (detector_in_pass),
     .in_last     (detector_in_last),
+    .in_sign     (detector_in_sign),
     .in_gain     (lane_gain),
     .in_noise    (lane_noise),
     .in_symbol   (lane_symbol),
@@ -424,6 +446,7 @@
     .out_mod     (detector_out_modulation),
     .out_pass    (detector_out_pass),
     .out_last    (detector_out_last),
+    .out_sign    (detector_out_sign),
     .out_llr     (detector_out_llr)
   );
 
@@ -436,9 +459,11 @@
     .valid     (detector_out_valid),
     .layers    (detector_out_layers),
     .last      (detector_out_last),
+    .sign      (detector_out_sign),
     .llr       (detector_out_llr),
     .row_valid (row_valid),
     .row_last  (row_last),
+    .row_sign  (row_sign),
     .row       (row)
   );
 
@@ -450,6 +475,7 @@
     .scan_en     (scan_en),
     .row_valid   (row_valid),
     .row_last    (row_last),
+    .row_sign    (row_sign),
     .row         (row),
     .llr_valid   (llr_valid),
     .llr_ready   (llr_ready),
diff -ruN a/rtl/mdet_config_sync.sv b/rtl/mdet_config_sync.sv
--- a/rtl/mdet_config_sync.sv	2026-12-23 15:18:18.144071619 +0000
+++ b/rtl/mdet_config_sync.sv	2026-12-23 15:18:31.761369854 +0000
@@ -11,6 +11,7 @@
   input  logic [1:0] commit_modulation,
   input  logic [1:0] commit_passes,
   input  logic [7:0] commit_length,
+  input  logic       commit_sign,
   output logic       pending,
   output logic       configured_status,
   output logic       busy_status,
@@ -22,7 +23,8 @@
   output logic [1:0] layers,
   output logic [1:0] modulation,
   output logic [1:0] passes,
-  output logic [7:0] length
+  output logic [7:0] length,
+  output logic       sign
 );
 
   logic       request;
@@ -39,12 +41,14 @@
   logic [1:0] captured_modulation;
   logic [1:0] captured_passes;
   logic [7:0] captured_length;
+  logic       captured_sign;
   logic       commit_clock;
   logic       held_enable;
   logic [1:0] held_layers;
   logic [1:0] held_modulation;
   logic [1:0] held_passes;
   logic [7:0] held_length;
+  logic       held_sign;
 
   // fabric side
   // the commit register has no reset and loads only when no commit is
@@ -62,6 +66,7 @@
     held_modulation <= commit_modulation;
     held_passes <= commit_passes;
     held_length <= commit_length;
+    held_sign <= commit_sign;
   end
 
   always_ff @(posedge hclk) begin
@@ -129,6 +134,7 @@
     captured_modulation <= held_modulation;
     captured_passes <= held_passes;
     captured_length <= held_length;
+    captured_sign <= held_sign;
   end
 
   assign configured_next = !rst & (configured | apply);
@@ -144,6 +150,7 @@
       modulation <= 2'd0;
       passes <= 2'd1;
       length <= 8'd0;
+      sign <= 1'b0;
     end else begin
       acknowledge <= request_seen;
       apply <= copy;
@@ -154,6 +161,7 @@
         modulation <= captured_modulation;
         passes <= captured_passes;
         length <= captured_length;
+        sign <= captured_sign;
       end
     end
   end
diff -ruN a/rtl/mdet_detector.sv b/rtl/mdet_detector.sv
--- a/rtl/mdet_detector.sv	2026-12-23 15:18:18.144335173 +0000
+++ b/rtl/mdet_detector.sv	2026-12-23 15:18:31.761809398 +0000
@@ -10,6 +10,7 @@
   input  logic [1:0]   in_mod,
   input  logic [1:0]   in_pass,
   input  logic         in_last,
+  input  logic         in_sign,
   input  logic [255:0] in_gain,
   input  logic [31:0]  in_noise,
   input  logic [95:0]  in_symbol,
@@ -19,6 +20,7 @@
   output logic [1:0]   out_mod,
   output logic [1:0]   out_pass,
   output logic         out_last,
+  output logic         out_sign,
   output logic [191:0] out_llr
 );
 
@@ -101,10 +103,10 @@
     .gated_clk (sideband_clock)
   );
 
-  logic [4:0] tag [3:14];
+  logic [5:0] tag [3:14];
 
   always_ff @(posedge sideband_clock) begin
-    tag[3] <= {in_layers, in_pass, in_last};
+    tag[3] <= {in_sign, in_layers, in_pass, in_last};
     for (int stage = 4; stage <= 14; stage++) begin
       tag[stage] <= tag[stage - 1];
     end
@@ -129,11 +131,13 @@
       out_mod <= 2'd0;
       out_pass <= 2'd0;
       out_last <= 1'b0;
+      out_sign <= 1'b0;
     end else begin
       out_layers <= tag[14][4:3];
       out_mod <= llr_mod[0];
       out_pass <= tag[14][2:1];
       out_last <= tag[14][0];
+      out_sign <= tag[14][5];
     end
   end
 
diff -ruN a/rtl/mdet_llr_port.sv b/rtl/mdet_llr_port.sv
--- a/rtl/mdet_llr_port.sv	2026-12-23 15:18:18.144844859 +0000
+++ b/rtl/mdet_llr_port.sv	2026-12-23 15:18:31.762129649 +0000
@@ -6,6 +6,7 @@
   input  logic                    scan_en,
   input  logic                    row_valid,
   input  logic                    row_last,
+  input  logic                    row_sign,
   input  logic [191:0]            row,
   output logic                    llr_valid,
   input  logic                    llr_ready,
@@ -33,14 +34,19 @@
   logic        valid_next;
   logic [95:0] head_data;
   logic        head_last;
+  logic        head_sign;
   logic [95:0] tail_data;
   logic        tail_last;
+  logic        tail_sign;
   logic        head_load;
   logic        tail_load;
   logic        output_load;
   logic        head_clock;
   logic        tail_clock;
   logic        output_clock;
+  logic [95:0] output_data;
+  logic        output_sign;
+  logic [95:0] signed_data;
 
   // beats from the row, first half then second half
   assign emit_first = row_valid & !stall_local;
@@ -88,15 +94,25 @@
   always_ff @(posedge head_clock) begin
     head_data <= (count == 2'd2) ? tail_data : beat_data;
     head_last <= (count == 2'd2) ? tail_last : beat_last;
+    head_sign <= (count == 2'd2) ? tail_sign : row_sign;
   end
 
   always_ff @(posedge tail_clock) begin
     tail_data <= beat_data;
     tail_last <= beat_last;
+    tail_sign <= row_sign;
+  end
+
+  // sign convention of the batch, applied ahead of the output register
+  assign output_data = queued ? head_data : beat_data;
+  assign output_sign = queued ? head_sign : row_sign;
+
+  for (genvar position = 0; position < 12; position++) begin : g_sign
+    assign signed_data[8 * position +: 8] = output_sign ? -output_data[8 * position +: 8] : output_data[8 * position +: 8];
   end
 
   always_ff @(posedge output_clock) begin
-    llr_data <= queued ? head_data : beat_data;
+    llr_data <= signed_data;
   end
 
   // stall
diff -ruN a/rtl/mdet_pass_control.sv b/rtl/mdet_pass_control.sv
--- a/rtl/mdet_pass_control.sv	2026-12-23 15:18:18.145057418 +0000
+++ b/rtl/mdet_pass_control.sv	2026-12-23 15:53:18.587569490 +0000
@@ -9,6 +9,7 @@
   input  logic [1:0] config_modulation,
   input  logic [1:0] config_passes,
   input  logic [7:0] config_length,
+  input  logic       config_sign,
   input  logic       first_beat,
   input  logic       second_beat,
   input  logic       apriori_write,
@@ -26,11 +27,13 @@
   output logic [1:0] transport_layers,
   output logic [1:0] transport_modulation,
   output logic [1:0] transport_pass,
+  output logic       transport_sign,
   output logic       detector_valid,
   output logic [1:0] detector_layers,
   output logic [1:0] detector_modulation,
   output logic [1:0] detector_pass,
-  output logic       detector_last
+  output logic       detector_last,
+  output logic       detector_sign
 );
 
   logic [1:0] batch_layers;
@@ -69,6 +72,8 @@
   logic [1:0] access_modulation;
   logic [1:0] access_pass;
   logic       access_last;
+  logic       access_sign;
+  logic       batch_sign;
   logic       transport_last;
 
   assign last_index = index == batch_length;
@@ -152,11 +157,13 @@
       batch_modulation <= 2'd0;
       batch_passes <= 2'd1;
       batch_length <= 8'd0;
+      batch_sign <= 1'b0;
     end else if (!busy) begin
       batch_layers <= config_layers;
       batch_modulation <= config_modulation;
       batch_passes <= config_passes;
       batch_length <= config_length;
+      batch_sign <= config_sign;
     end
   end
 
@@ -195,32 +202,38 @@
       access_modulation <= 2'd0;
       access_pass <= 2'd1;
       access_last <= 1'b0;
+      access_sign <= 1'b0;
       transport_valid <= 1'b0;
       transport_layers <= 2'd0;
       transport_modulation <= 2'd0;
       transport_pass <= 2'd1;
       transport_last <= 1'b0;
+      transport_sign <= 1'b0;
       detector_valid <= 1'b0;
       detector_layers <= 2'd0;
       detector_modulation <= 2'd0;
       detector_pass <= 2'd1;
       detector_last <= 1'b0;
+      detector_sign <= 1'b0;
     end else if (!stall) begin
       access_valid <= issue_valid;
       access_layers <= batch_layers;
       access_modulation <= batch_modulation;
       access_pass <= issue_pass;
       access_last <= issue_last;
+      access_sign <= batch_sign;
       transport_valid <= access_valid;
       transport_layers <= access_layers;
       transport_modulation <= access_modulation;
       transport_pass <= access_pass;
       transport_last <= access_last;
+      transport_sign <= access_sign;
       detector_valid <= transport_valid;
       detector_layers <= transport_layers;
       detector_modulation <= transport_modulation;
       detector_pass <= transport_pass;
       detector_last <= transport_last;
+      detector_sign <= transport_sign;
     end
   end
 
diff -ruN a/rtl/mdet_regfile.sv b/rtl/mdet_regfile.sv
--- a/rtl/mdet_regfile.sv	2026-12-23 15:18:18.145302627 +0000
+++ b/rtl/mdet_regfile.sv	2026-12-23 15:18:31.761085861 +0000
@@ -21,7 +21,8 @@
   output logic [1:0]  layers,
   output logic [1:0]  modulation,
   output logic [1:0]  passes,
-  output logic [7:0]  length
+  output logic [7:0]  length,
+  output logic        sign
 );
 
   typedef enum logic [1:0] {
@@ -42,6 +43,7 @@
   logic        select_config;
   logic        select_commit;
   logic        select_status;
+  logic        select_revision;
   logic        bad_config;
   logic        bad_commit;
   logic        error;
@@ -71,6 +73,7 @@
   assign select_config = legal && (request_address[4:2] == 3'd2);
   assign select_commit = legal && (request_address[4:2] == 3'd3);
   assign select_status = legal && (request_address[4:2] == 3'd4);
+  assign select_revision = legal && (request_address[4:2] == 3'd5);
   assign bad_config = (hwdata[5:4] == 2'd3) || (hwdata[9:8] == 2'd0);
   assign bad_commit = hwdata[0] && pending;
 
@@ -78,7 +81,7 @@
     if (request_write) begin
       error = !(select_ctrl || (select_config && !bad_config) || (select_commit && !bad_commit));
     end else begin
-      error = !(select_id || select_ctrl || select_config || select_commit || select_status);
+      error = !(select_id || select_ctrl || select_config || select_commit || select_status || select_revision);
     end
   end
 
@@ -97,11 +100,15 @@
       read_value[1:0] = layers;
       read_value[5:4] = modulation;
       read_value[9:8] = passes;
+      read_value[12] = sign;
       read_value[23:16] = length;
     end
     if (select_status) begin
       read_value[3:0] = {core_reset, busy, configured, pending};
     end
+    if (select_revision) begin
+      read_value = 32'h00000101;
+    end
   end
 
   // response
@@ -158,6 +165,7 @@
       modulation <= 2'd2;
       passes <= 2'd3;
       length <= 8'hFF;
+      sign <= 1'b0;
     end else if (perform && request_write) begin
       if (select_ctrl) begin
         enable <= hwdata[0];
@@ -167,6 +175,7 @@
         modulation <= hwdata[5:4];
         passes <= hwdata[9:8];
         length <= hwdata[23:16];
+        sign <= hwdata[12];
       end
     end
   end
diff -ruN a/rtl/mdet_reorder_out.sv b/rtl/mdet_reorder_out.sv
--- a/rtl/mdet_reorder_out.sv	2026-12-23 15:18:18.145528882 +0000
+++ b/rtl/mdet_reorder_out.sv	2026-12-23 15:18:31.761976101 +0000
@@ -6,9 +6,11 @@
   input  logic         valid,
   input  logic [1:0]   layers,
   input  logic         last,
+  input  logic         sign,
   input  logic [191:0] llr,
   output logic         row_valid,
   output logic         row_last,
+  output logic         row_sign,
   output logic [191:0] row
 );
 
@@ -16,6 +18,7 @@
   logic [191:0] permuted;
   logic         permuted_valid;
   logic         permuted_last;
+  logic         permuted_sign;
   logic         permute_load;
   logic         permute_clock;
   logic         row_load;
@@ -62,16 +65,20 @@
     if (rst) begin
       permuted_valid <= 1'b0;
       permuted_last <= 1'b0;
+      permuted_sign <= 1'b0;
       row_valid <= 1'b0;
       row_last <= 1'b0;
+      row_sign <= 1'b0;
     end else if (!stall) begin
       permuted_valid <= valid;
       row_valid <= permuted_valid;
       if (valid) begin
         permuted_last <= last;
+        permuted_sign <= sign;
       end
       if (permuted_valid) begin
         row_last <= permuted_last;
+        row_sign <= permuted_sign;
       end
     end
   end
