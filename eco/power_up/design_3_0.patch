diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -71,9 +71,9 @@
       "+test=apriori_early +seed=3 +poll_status +revision=00000300",
       "+test=apriori_ahead +revision=00000300",
       "+test=core_reset,done_core_reset +power_up=late +revision=00000300",
-      "+test=fabric_reset,done_fabric_reset +revision=00000300",
-      "+test=registers,sign_changes,done_sweep +revision=00000300",
-      "+test=reset_access,done_reset_access +revision=00000300",
+      "+test=fabric_reset,done_fabric_reset +power_up=hclk_late +revision=00000300",
+      "+test=registers,sign_changes,done_sweep +power_up=core_first +revision=00000300",
+      "+test=reset_access,done_reset_access,reset_order +revision=00000300",
       "+test=unexpected_beats,done_enable +revision=00000300"
     ]
   },
