--- a/design.json
+++ b/design.json
@@ -45,8 +45,8 @@
                  "+test=pacing",
                  "+test=core_reset",
                  "+test=ref_reset",
-                 "+test=migrate +seed=2",
-                 "+test=core_reset +seed=2"]
+                 "+test=copy_errors",
+                 "+test=copy_error_counts"]
   },
   "spec": "doc/plan.rst",
   "model": "model/ire_ref.py",
