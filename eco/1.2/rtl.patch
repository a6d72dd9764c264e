diff -ruN a/rtl/mdet_regfile.sv b/rtl/mdet_regfile.sv
--- a/rtl/mdet_regfile.sv	2026-12-23 21:50:26.161260771 +0000
+++ b/rtl/mdet_regfile.sv	2026-12-23 21:50:26.394341792 +0000
@@ -106,8 +106,10 @@
     if (select_status) begin
       read_value[3:0] = {core_reset, busy, configured, pending};
     end
+    // bits 15 to 0 come from tie cells of their own in the layout, each with
+    // a tie of the other value beside it, so a metal change can set them
     if (select_revision) begin
-      read_value = 32'h00000101;
+      read_value = 32'h00000102;
     end
   end
 
