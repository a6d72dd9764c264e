--- a/rtl/mdet_regfile.sv
+++ b/rtl/mdet_regfile.sv
@@ -50,9 +50,15 @@
   logic        error;
   logic        perform;
   logic [31:0] read_value;
+  logic        read_load;
+  logic        revision_read;
+  logic [31:0] read_next;
   logic        status_read;
   logic        done;
 
+  // REVISION of release 2.0; bits 15 to 0 come from the tie pairs below
+  localparam logic [31:0] REVISION = 32'h00000200;
+
   assign address_phase = hsel & htrans[1] & hready;
 
   // address phase
@@ -109,10 +115,9 @@
     if (select_status) begin
       read_value[4:0] = {done, core_reset, busy, configured, pending};
     end
-    // bits 15 to 0 come from tie cells of their own in the layout, each with
-    // a tie of the other value beside it, so a metal change can set them
+    // bits 31 to 16 of REVISION are zero, and bits 15 to 0 join below
     if (select_revision) begin
-      read_value = 32'h00000103;
+      read_value = 32'd0;
     end
   end
 
@@ -152,15 +157,38 @@
     end
   end
 
-  always_ff @(posedge hclk) begin
+  // read data: the value of the register read in the data phase, else zero;
+  // bits 15 to 0 of REVISION each from a tie cell of its own, through an
+  // AND-OR gate at the data pin of the bit's read data register, so that a
+  // change of metal and vias alone can set each bit
+  // written as release 1.3's read data register was, a reset first, so that
+  // a simulation before the first fabric reset loads zero as release 1.3 does
+  always_comb begin
     if (hreset) begin
-      hrdata <= 32'd0;
+      read_load = 1'b0;
     end else if (perform && !request_write) begin
-      hrdata <= read_value;
+      read_load = 1'b1;
     end else begin
-      hrdata <= 32'd0;
+      read_load = 1'b0;
     end
   end
+  assign revision_read = read_load && select_revision;
+
+  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_revision
+    mdet_revision_bit #(
+      .VALUE (REVISION[bit_index])
+    ) u_bit (
+      .read  (revision_read),
+      .other (read_load && read_value[bit_index]),
+      .data  (read_next[bit_index])
+    );
+  end
+
+  assign read_next[31:16] = read_load ? read_value[31:16] : 16'd0;
+
+  always_ff @(posedge hclk) begin
+    hrdata <= read_next;
+  end
 
   // batch completion
   // a completion in the cycle of the read that clears DONE wins, so that the
--- a/rtl/mdet_revision_bit.sv
+++ b/rtl/mdet_revision_bit.sv
@@ -0,0 +1,36 @@
+// one bit of REVISION, settable by metal: the tie of the bit's value drives
+// an AND-OR gate at the data pin of the bit's read data register, and a tie
+// of the other value stands open beside it. A change of the bit joins the
+// gate's input to the other tie and leaves every cell in place.
+module mdet_revision_bit #(
+  parameter bit VALUE = 1'b0
+) (
+  input  logic read,
+  input  logic other,
+  output logic data
+);
+
+  logic high;
+  logic low;
+
+  // the three cells stay as written, also the open tie
+  (* dont_touch = "true" *)
+  TIEHIx1_ASAP7_75t_R u_hi (
+    .H (high)
+  );
+
+  (* dont_touch = "true" *)
+  TIELOx1_ASAP7_75t_R u_lo (
+    .L (low)
+  );
+
+  // data = (read and tie) or other
+  (* dont_touch = "true" *)
+  AO21x1_ASAP7_75t_R u_gate (
+    .A1 (read),
+    .A2 (VALUE ? high : low),
+    .B  (other),
+    .Y  (data)
+  );
+
+endmodule
