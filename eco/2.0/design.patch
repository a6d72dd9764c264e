--- a/design.json	2026-12-24 09:36:02.217925359 +0000
+++ b/design.json	2026-12-24 09:36:02.393273934 +0000
@@ -8,6 +8,7 @@
     "rtl/mdet_buffer_256x128.sv",
     "rtl/mdet_buffer_256x64.sv",
     "rtl/mdet_buffer_256x32.sv",
+    "rtl/mdet_revision_bit.sv",
     "rtl/mdet_regfile.sv",
     "rtl/mdet_config_sync.sv",
     "rtl/mdet_pass_control.sv",
@@ -30,8 +31,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 0.8888,
-      "target_ns": 0.8888
+      "period_ns": 0.8333,
+      "target_ns": 0.8333
     },
     {
       "port": "hclk",
