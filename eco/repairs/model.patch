--- a/model/ire_ref.py
+++ b/model/ire_ref.py
@@ -906,6 +906,25 @@
         if got != expected:
             failures += 1
             report(f"steer {state} line {line:x} write {is_write} full {full_line}: {got}, expected {expected}")
+
+    # A range in the last 256 rows of the line space, whose window ends past the top
+    base = (1 << (ADDRESS_BITS - LINE_SHIFT)) - WINDOW_ROWS * ROW_LINES
+    limit, watermark, issue_pointer = base + 300, base + 10, base + 200
+    done = DoneBitmap()
+    for line in (base + 20, base + 21):
+        done.mark(line)
+    cases = [
+        ((RUN, base + 20, False, False), (NEW, False, False)),
+        ((RUN, base + 21, True, False), (NEW, False, False)),
+        ((RUN, base + 22, True, False), (HELD, False, False)),
+        ((RUN, base + 250, True, True), (NEW, True, False)),
+    ]
+    for (state, line, is_write, full_line), expected in cases:
+        got = steer(state, line, base, limit, watermark, issue_pointer, done, is_write, full_line)
+        if got != expected:
+            failures += 1
+            report(f"steer at the top {state} line {line:x} write {is_write} full {full_line}: {got}, "
+                   f"expected {expected}")
     return failures
 
 
