--- a/tb/mdet_tb_pkg.sv	2026-12-24 10:19:17.045088998 +0000
+++ b/tb/mdet_tb_pkg.sv	2026-12-24 10:19:17.049611573 +0000
@@ -21,7 +21,7 @@
   localparam logic [31:0] ID_VALUE = 32'h4D44_4554;
   localparam logic [31:0] CONFIG_RESET = 32'h00FF_0323;
   localparam logic [31:0] CONFIG_MASK = 32'h00FF_1333;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0200;
   localparam int CONFIG_SIGN = 12;
 
   localparam int STATUS_PENDING = 0;
