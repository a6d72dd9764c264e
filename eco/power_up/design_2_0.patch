diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -71,9 +71,9 @@
       "+test=apriori_early +seed=3 +poll_status",
       "+test=apriori_ahead",
       "+test=core_reset,done_core_reset +power_up=late",
-      "+test=fabric_reset,done_fabric_reset",
-      "+test=registers,sign_changes,done_sweep",
-      "+test=reset_access,done_reset_access",
+      "+test=fabric_reset,done_fabric_reset +power_up=hclk_late",
+      "+test=registers,sign_changes,done_sweep +power_up=core_first",
+      "+test=reset_access,done_reset_access,reset_order",
       "+test=unexpected_beats,done_enable"
     ]
   },
