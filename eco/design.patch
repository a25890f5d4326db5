--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=resets",
       "+test=log",
       "+test=ahb",
-      "+test=random"
+      "+test=random",
+      "+test=drain"
     ]
   },
   "spec": "doc/plan.rst",
