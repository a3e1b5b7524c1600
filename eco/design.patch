--- a/design.json
+++ b/design.json
@@ -68,7 +68,9 @@
       "+test=resets +seed=7",
       "+test=resets +seed=8",
       "+test=commit +seed=9",
-      "+test=regs +seed=10"
+      "+test=regs +seed=10",
+      "+test=errors +seed=11",
+      "+test=error_resets +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
