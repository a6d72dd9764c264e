--- a/rtl/mdet.sv
+++ b/rtl/mdet.sv
@@ -419,6 +419,7 @@
 
   mdet_reorder_in u_reorder_in (
     .clk        (clk),
+    .rst        (reset[6]),
     .scan_en    (scan_en),
     .stall      (stall[3]),
     .valid      (transport_valid),
--- a/rtl/mdet_demapper.sv
+++ b/rtl/mdet_demapper.sv
@@ -2,10 +2,13 @@
   input  logic               step_clock,
   input  logic               metric_clock,
   input  logic               minimum_clock,
+  input  logic               prior_clock,
+  input  logic               late_clock,
   input  logic [17:0]        gain_scaled,
   input  logic signed [23:0] scaled_i,
   input  logic signed [23:0] scaled_q,
   input  logic [47:0]        apriori,
+  input  logic [47:0]        late_apriori,
   input  logic [1:0]         mod,
   input  logic [1:0]         late_mod,
   input  logic               late_active,
@@ -60,6 +63,9 @@
     step_low_held <= step_low;
     step_above_held <= step_above;
     step_below_held <= step_below;
+  end
+
+  always_ff @(posedge prior_clock) begin
     apriori_step <= apriori;
   end
 
@@ -109,11 +115,9 @@
   end
 
   logic signed [16:0] metric_held [2][8];
-  logic [47:0]        apriori_held;
 
   always_ff @(posedge metric_clock) begin
     metric_held <= metric;
-    apriori_held <= apriori_step;
   end
 
   // minimum over each half of every bit
@@ -146,7 +150,10 @@
 
   always_ff @(posedge minimum_clock) begin
     minimum_held <= minimum;
-    apriori_late <= apriori_held;
+  end
+
+  always_ff @(posedge late_clock) begin
+    apriori_late <= late_apriori;
   end
 
   // extrinsic LLR, saturated, unused bits zero
--- a/rtl/mdet_lane.sv
+++ b/rtl/mdet_lane.sv
@@ -92,11 +92,37 @@
     hold_gain <= reorder(second_gain, LANE + 2);
     hold_noise <= second_noise;
     hold_symbol <= second_symbol;
-    hold_apriori <= second_apriori;
     hold_mod <= in_mod;
     hold_active <= in_layers >= 2'(LANE + 2);
   end
 
+  // zero a-priori words over zero ones are skipped, here and below: a flag
+  // notes that the last load was zero, and stays while loads are skipped
+  logic hold_apriori_clock;
+  logic hold_apriori_zero;
+  logic second_zero;
+
+  assign second_zero = second_apriori == '0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      hold_apriori_zero <= 1'b0;
+    end else if (!stall && in_valid) begin
+      hold_apriori_zero <= second_zero;
+    end
+  end
+
+  mdet_clock_gate u_hold_apriori_gate (
+    .clk       (clk),
+    .enable    (!stall && in_valid && !(second_zero && hold_apriori_zero)),
+    .scan_en   (scan_en),
+    .gated_clk (hold_apriori_clock)
+  );
+
+  always_ff @(posedge hold_apriori_clock) begin
+    hold_apriori <= second_apriori;
+  end
+
   // layer entering the lane
   logic [63:0] select_gain;
   logic [7:0]  select_noise;
@@ -124,6 +150,8 @@
     .second_mod     (hold_mod),
     .second_active  (hold_active),
     .second_apriori (hold_apriori),
+    .first_zero     (first_apriori == '0),
+    .second_zero    (hold_apriori_zero),
     .out_valid      (map_valid),
     .out_half       (map_half),
     .out_mean_i     (map_mean_i),
@@ -159,25 +187,120 @@
   logic [3:0] side_12;
   logic [3:0] side_13;
 
-  // transport while the mappers run
-  logic [143:0] carry_3;
-  logic [143:0] carry_4;
-  logic [143:0] carry_5;
-  logic [143:0] carry_6;
+  // slot rings in place of the transport registers
+  // A token writes its slot once as it enters stage 3, and the stages that
+  // use it read the slot as they load. Each pointer moves with every edge
+  // that moves the pipeline, bubbles included, so a token that entered n
+  // such edges ago sits n slots behind the pointer and no slot is written
+  // again before its last read.
+  logic [9:0]   apriori_pointer;
+  logic [2:0]   carry_pointer;
+  logic [9:0][47:0] apriori_slot;
+  logic [2:0][95:0] carry_slot;
+  logic [63:16] carry_5;
+  logic [95:0]  carry_6;
   logic [47:0]  power_6;
 
+  always_ff @(posedge sideband_clock) begin
+    if (rst) begin
+      apriori_pointer <= 10'd1;
+      carry_pointer <= 3'd1;
+    end else begin
+      apriori_pointer <= {apriori_pointer[8:0], apriori_pointer[9]};
+      carry_pointer <= {carry_pointer[1:0], carry_pointer[2]};
+    end
+  end
+
+  logic [9:0] apriori_zero;
+  logic       select_zero;
+
+  assign select_zero = select_apriori == '0;
+
+  for (genvar slot = 0; slot < 10; slot++) begin : g_apriori_slot
+    logic        slot_clock;
+    logic        zero;
+    logic [47:0] data;
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        zero <= 1'b0;
+      end else if (load[3] && apriori_pointer[slot]) begin
+        zero <= select_zero;
+      end
+    end
+
+    mdet_clock_gate u_slot_gate (
+      .clk       (clk),
+      .enable    (load[3] && apriori_pointer[slot] && !(select_zero && zero)),
+      .scan_en   (scan_en),
+      .gated_clk (slot_clock)
+    );
+
+    always_ff @(posedge slot_clock) begin
+      data <= clamp_apriori(select_apriori);
+    end
+
+    assign apriori_zero[slot] = zero;
+    assign apriori_slot[slot] = data;
+  end
+
+  for (genvar slot = 0; slot < 3; slot++) begin : g_carry_slot
+    logic slot_clock;
+
+    mdet_clock_gate u_slot_gate (
+      .clk       (clk),
+      .enable    (load[3] && carry_pointer[slot]),
+      .scan_en   (scan_en),
+      .gated_clk (slot_clock)
+    );
+
+    logic [95:0] data;
+
+    always_ff @(posedge slot_clock) begin
+      data <= {select_noise, select_symbol, select_gain};
+    end
+
+    assign carry_slot[slot] = data;
+  end
+
+  // slot reads, held at zero while the reading stage takes no token
+  logic [47:0] apriori_step_read;
+  logic [47:0] apriori_late_read;
+  logic [95:0] carry_5_read;
+  logic [95:0] carry_6_read;
+
+  logic        apriori_step_zero;
+  logic        apriori_late_zero;
+
+  always_comb begin
+    apriori_step_read = '0;
+    apriori_late_read = '0;
+    apriori_step_zero = 1'b0;
+    apriori_late_zero = 1'b0;
+    carry_5_read = '0;
+    carry_6_read = '0;
+    for (int slot = 0; slot < 10; slot++) begin
+      apriori_step_read |= apriori_slot[slot] & {48{valid[10] && apriori_pointer[(slot + 8) % 10]}};
+      apriori_late_read |= apriori_slot[slot] & {48{valid[12] && apriori_pointer[slot]}};
+      apriori_step_zero |= apriori_zero[slot] && apriori_pointer[(slot + 8) % 10];
+      apriori_late_zero |= apriori_zero[slot] && apriori_pointer[slot];
+    end
+    for (int slot = 0; slot < 3; slot++) begin
+      carry_5_read |= carry_slot[slot] & {96{valid[4] && carry_pointer[(slot + 2) % 3]}};
+      carry_6_read |= carry_slot[slot] & {96{valid[5] && carry_pointer[slot]}};
+    end
+  end
+
   always_ff @(posedge stage_clock[3]) begin
-    carry_3 <= {clamp_apriori(select_apriori), select_noise, select_symbol, select_gain};
     side_3 <= {select_active, select_mod, hold_valid};
   end
 
   always_ff @(posedge stage_clock[4]) begin
-    carry_4 <= carry_3;
     side_4 <= side_3;
   end
 
   always_ff @(posedge stage_clock[5]) begin
-    carry_5 <= carry_4;
+    carry_5 <= carry_5_read[63:16];
     side_5 <= side_4;
   end
 
@@ -196,7 +319,7 @@
   logic [7:0] swap_variance;
 
   always_ff @(posedge stage_clock[6]) begin
-    carry_6 <= carry_5;
+    carry_6 <= carry_6_read;
     side_6 <= side_5;
     power_6 <= {power[2][15:0], power[1][15:0], power[0][15:0]};
     swap_mean_i <= side_5[0] ? exchange_mean_i[LANE] : map_mean_i;
@@ -236,20 +359,14 @@
 
   logic [15:0] own_gain_7;
   logic [15:0] own_gain_8;
-  logic [47:0] apriori_7;
-  logic [47:0] apriori_8;
-  logic [47:0] apriori_9;
-  logic [47:0] apriori_10;
 
   always_ff @(posedge stage_clock[7]) begin
     own_gain_7 <= carry_6[15:0];
-    apriori_7 <= carry_6[143:96];
     side_7 <= side_6;
   end
 
   always_ff @(posedge stage_clock[8]) begin
     own_gain_8 <= own_gain_7;
-    apriori_8 <= apriori_7;
     side_8 <= side_7;
   end
 
@@ -275,7 +392,6 @@
   );
 
   always_ff @(posedge stage_clock[9]) begin
-    apriori_9 <= apriori_8;
     side_9 <= side_8;
   end
 
@@ -297,19 +413,55 @@
   );
 
   always_ff @(posedge stage_clock[10]) begin
-    apriori_10 <= apriori_9;
     side_10 <= side_9;
   end
 
+  // a-priori registers of the demapper
+  logic step_held_zero;
+  logic late_held_zero;
+  logic apriori_step_clock;
+  logic apriori_late_clock;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      step_held_zero <= 1'b0;
+      late_held_zero <= 1'b0;
+    end else begin
+      if (load[11]) begin
+        step_held_zero <= apriori_step_zero;
+      end
+      if (load[13]) begin
+        late_held_zero <= apriori_late_zero;
+      end
+    end
+  end
+
+  mdet_clock_gate u_apriori_step_gate (
+    .clk       (clk),
+    .enable    (load[11] && !(apriori_step_zero && step_held_zero)),
+    .scan_en   (scan_en),
+    .gated_clk (apriori_step_clock)
+  );
+
+  mdet_clock_gate u_apriori_late_gate (
+    .clk       (clk),
+    .enable    (load[13] && !(apriori_late_zero && late_held_zero)),
+    .scan_en   (scan_en),
+    .gated_clk (apriori_late_clock)
+  );
+
   // max-log demapping; the last step feeds the output register
   mdet_demapper u_demapper (
     .step_clock    (stage_clock[11]),
     .metric_clock  (stage_clock[12]),
     .minimum_clock (stage_clock[13]),
+    .prior_clock   (apriori_step_clock),
+    .late_clock    (apriori_late_clock),
     .gain_scaled   (gain_scaled),
     .scaled_i      (scaled_i),
     .scaled_q      (scaled_q),
-    .apriori       (apriori_10),
+    .apriori       (apriori_step_read),
+    .late_apriori  (apriori_late_read),
     .mod           (side_10[2:1]),
     .late_mod      (side_13[2:1]),
     .late_active   (side_13[3]),
--- a/rtl/mdet_regfile.sv
+++ b/rtl/mdet_regfile.sv
@@ -56,8 +56,8 @@
   logic        status_read;
   logic        done;
 
-  // REVISION of release 2.0; bits 15 to 0 come from the tie pairs below
-  localparam logic [31:0] REVISION = 32'h00000200;
+  // REVISION of release 2.1; bits 15 to 0 come from the tie pairs below
+  localparam logic [31:0] REVISION = 32'h00000201;
 
   assign address_phase = hsel & htrans[1] & hready;
 
--- a/rtl/mdet_reorder_in.sv
+++ b/rtl/mdet_reorder_in.sv
@@ -1,5 +1,6 @@
 module mdet_reorder_in (
   input  logic         clk,
+  input  logic         rst,
   input  logic         scan_en,
   input  logic         stall,
   input  logic         valid,
@@ -43,9 +44,20 @@
 
   assign load = valid & !stall;
 
+  // a row of pass 1 is all zero, and one held from pass 1 needs no new zero
+  logic zero_held;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      zero_held <= 1'b0;
+    end else if (load) begin
+      zero_held <= !later_pass;
+    end
+  end
+
   mdet_clock_gate u_register_gate (
     .clk       (clk),
-    .enable    (load),
+    .enable    (load && !(!later_pass && zero_held)),
     .scan_en   (scan_en),
     .gated_clk (register_clock)
   );
--- a/rtl/mdet_soft_mapper.sv
+++ b/rtl/mdet_soft_mapper.sv
@@ -10,6 +10,8 @@
   input  logic [1:0]        second_mod,
   input  logic              second_active,
   input  logic [47:0]       second_apriori,
+  input  logic              first_zero,
+  input  logic              second_zero,
   output logic              out_valid,
   output logic              out_half,
   output logic signed [5:0] out_mean_i,
@@ -131,6 +133,37 @@
     .gated_clk (stage_a_clock)
   );
 
+  // soft bits of a zero a-priori word are zero, and so is their mean, so
+  // zero over zero is not loaded again
+  logic selected_zero;
+  logic soft_zero;
+  logic mean_zero;
+  logic soft_clock;
+  logic mean_clock;
+
+  assign selected_zero = hold_valid ? second_zero : first_zero;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      soft_zero <= 1'b0;
+      mean_zero <= 1'b0;
+    end else begin
+      if (!stall && (in_valid || hold_valid)) begin
+        soft_zero <= selected_zero;
+      end
+      if (!stall && valid_a) begin
+        mean_zero <= soft_zero;
+      end
+    end
+  end
+
+  mdet_clock_gate u_soft_gate (
+    .clk       (clk),
+    .enable    (!stall && (in_valid || hold_valid) && !(selected_zero && soft_zero)),
+    .scan_en   (scan_en),
+    .gated_clk (soft_clock)
+  );
+
   logic signed [6:0]  soft_a [2][3];
   logic [10:0]        middle_low_a [2];
   logic [10:0]        sign_middle_a [2];
@@ -138,10 +171,13 @@
   logic               active_a;
   logic [1:0]         mod_a;
 
-  always_ff @(posedge stage_a_clock) begin
+  always_ff @(posedge soft_clock) begin
     soft_a <= soft_value;
     middle_low_a <= middle_low;
     sign_middle_a <= sign_middle;
+  end
+
+  always_ff @(posedge stage_a_clock) begin
     half_a <= hold_valid;
     active_a <= hold_valid ? second_active : first_active;
     mod_a <= hold_valid ? second_mod : first_mod;
@@ -191,8 +227,18 @@
   logic              half_b;
   logic              active_b;
 
-  always_ff @(posedge stage_b_clock) begin
+  mdet_clock_gate u_mean_gate (
+    .clk       (clk),
+    .enable    (!stall && valid_a && !(soft_zero && mean_zero)),
+    .scan_en   (scan_en),
+    .gated_clk (mean_clock)
+  );
+
+  always_ff @(posedge mean_clock) begin
     mean_b <= mean;
+  end
+
+  always_ff @(posedge stage_b_clock) begin
     moment_b[0] <= moment[0][15:0];
     moment_b[1] <= moment[1][15:0];
     half_b <= half_a;
