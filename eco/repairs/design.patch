--- a/design.json
+++ b/design.json
@@ -45,8 +45,8 @@
                  "+test=pacing",
                  "+test=core_reset",
                  "+test=ref_reset",
-                 "+test=copy_rewrite",
+                 "+test=window_top",
                  "+test=copy_rewrite_budget"]
   },
   "spec": "doc/plan.rst",
   "model": "model/ire_ref.py",
