--- a/design.json	2026-12-24 03:39:34.451700699 +0000
+++ b/design.json	2026-12-24 04:01:12.774605976 +0000
@@ -63,17 +63,17 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=config_sweep +seed=1",
-      "+test=config_sweep +seed=2",
-      "+test=llr_backpressure +seed=1",
+      "+test=config_sweep,done_batches +seed=1 +poll_status",
+      "+test=config_sweep,done_groups +seed=2",
+      "+test=llr_backpressure +seed=1 +poll_status",
       "+test=llr_backpressure +seed=2 +input_gap=0",
-      "+test=apriori_early +seed=3",
+      "+test=apriori_early +seed=3 +poll_status",
       "+test=apriori_ahead",
-      "+test=core_reset",
-      "+test=fabric_reset",
-      "+test=registers,sign_changes",
-      "+test=reset_access",
-      "+test=unexpected_beats"
+      "+test=core_reset,done_core_reset +power_up=late",
+      "+test=fabric_reset,done_fabric_reset",
+      "+test=registers,sign_changes,done_sweep",
+      "+test=reset_access,done_reset_access",
+      "+test=unexpected_beats,done_enable"
     ]
   },
   "spec": "doc/specification.rst",
