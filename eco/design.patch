--- a/design.json	2026-12-23 15:36:53.465257152 +0000
+++ b/design.json	2026-12-23 15:53:49.138457986 +0000
@@ -71,7 +71,7 @@
       "+test=apriori_ahead",
       "+test=core_reset",
       "+test=fabric_reset",
-      "+test=registers",
+      "+test=registers,sign_changes",
       "+test=reset_access",
       "+test=unexpected_beats"
     ]
