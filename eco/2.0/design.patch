--- a/design.json
+++ b/design.json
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
@@ -85,9 +86,9 @@
   ],
   "platform": "asap7",
   "flow": {
-    "config": "flow/settings.tcl",
+    "config": "flow/settings_2_0.tcl",
     "sdc": [
-      "constraints/func.sdc"
+      "constraints/func_2_0.sdc"
     ]
   },
   "goal": {
