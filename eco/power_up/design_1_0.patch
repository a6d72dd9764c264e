diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -70,9 +70,9 @@
       "+test=apriori_early +seed=3",
       "+test=apriori_ahead",
       "+test=core_reset",
-      "+test=fabric_reset",
-      "+test=registers",
-      "+test=reset_access",
+      "+test=fabric_reset +power_up=hclk_late",
+      "+test=registers +power_up=core_first",
+      "+test=reset_access +reset_order",
       "+test=unexpected_beats"
     ]
   },
