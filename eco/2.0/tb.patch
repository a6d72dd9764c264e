--- a/tb/mdet_tb.sv
+++ b/tb/mdet_tb.sv
@@ -1350,6 +1350,10 @@
     if (data_busy && data_ours && !hreadyout) wait_count++;
     if (!fabric_window) begin
       if ($isunknown(hreadyout) || $isunknown(hresp)) fail("hreadyout or hresp is unknown");
+      // from release 2.0: hrdata is zero in every cycle but the last of an
+      // OKAY read of the block, as release 1.3 drives it
+      if (!(data_busy && data_ours && !data_item.write && hreadyout && !hresp) && hrdata !== 32'd0)
+        fail($sformatf("hrdata is 0x%08h outside the end of an OKAY read of the block", hrdata));
       if (!(data_busy && data_ours)) begin
         if ((!hreadyout && fabric_cycle != stray_edge) || hresp) fail($sformatf("hreadyout %0d and hresp %0d outside a data phase of the block", hreadyout, hresp));
       end else if (!hreadyout) begin
--- a/tb/mdet_tb_pkg.sv
+++ b/tb/mdet_tb_pkg.sv
@@ -21,7 +21,7 @@
   localparam logic [31:0] ID_VALUE = 32'h4D44_4554;
   localparam logic [31:0] CONFIG_RESET = 32'h00FF_0323;
   localparam logic [31:0] CONFIG_MASK = 32'h00FF_1333;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0200;
   localparam int CONFIG_SIGN = 12;
 
   localparam int STATUS_PENDING = 0;
