--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=mapwin",
       "+test=apb",
       "+test=crossbar +rounds=10 +watchdog_ns=2000000",
-      "+test=crossbar +seed=5"
+      "+test=crossbar +seed=5",
+      "+test=metal"
     ]
   },
   "spec": "doc/spec.rst",
