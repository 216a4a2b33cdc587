--- a/model/ire_ref.py
+++ b/model/ire_ref.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Reference model of the interleave-set rebuild and remap engine: way decode, steering and line copy."""
+"""Reference model of the interleave-set rebuild and remap engine: decode, steering, line copy and COPY_ERRORS."""
 
 import argparse
 import random
@@ -20,10 +20,13 @@
 
 # Faults that the self-test plants in the model to prove that it can fail
 PLANTED_FAULTS = ("group-shift", "residue-carry", "low-bits", "partial-poison", "queue-no-force",
-                  "queue-split-pair")
+                  "queue-split-pair", "error-clean", "count-wraps", "stale-counted")
 
 QUEUE_DEPTH = 4
 FORCE_AFTER = 2
+COUNT_LIMIT = 0xFFFF
+MEM_DATA = 0
+CMP = 0
 WEST_ORDER = {"ndr": ("live", "config", "replay"), "drs": ("live", "config")}
 
 
@@ -259,8 +262,11 @@
         if self.state == WRITING:
             self.redo = True
 
-    def fill(self, old_data, old_poison):
+    def fill(self, old_data, old_poison, error=False):
+        """Old data from the old target. With an error opcode it is taken as poisoned data."""
         assert self.state == READING
+        if error and self.fault != "error-clean":
+            old_poison = True
         write_mask = FULL_BYTE_ENABLE & ~self.held_mask
         for byte in range(LINE_BYTES):
             if (write_mask >> byte) & 1:
@@ -291,6 +297,55 @@
         return True
 
 
+class CopyErrorCounts:
+    """COPY_ERRORS cycle by cycle, the read count in bits 15:0 and the write count in bits 31:16.
+
+    An error answer taken from its port in one cycle raises a flag in the next, at whose end the count
+    moves. A START taken in one cycle raises the start pulse in the next, which clears both counts at
+    its end, so an answer taken in the START's cycle is lost. A read in the pulse's cycle answers 0.
+    """
+
+    def __init__(self, fault=None):
+        self.fault = fault
+        self.reset()
+
+    def reset(self):
+        self.counts = [0, 0]
+        self.flags = [False, False]
+        self.start_pulse = False
+        self.mig_id = 0
+
+    def error_kind(self, channel, tag, opcode):
+        """0 for a read error, 1 for a write error, None for an answer that is not counted."""
+        if not (tag >> 15) & 1:
+            return None
+        write = (tag >> 14) & 1
+        if write != (channel == "ndr") or opcode == (CMP if write else MEM_DATA):
+            return None
+        if (tag >> 7) & 0x7F != self.mig_id and self.fault != "stale-counted":
+            return None
+        return write
+
+    def cycle(self, answers=(), start=False, read=False):
+        """One cycle: answers taken at its end as (channel, tag, opcode), a START taken at its end and a
+        read of COPY_ERRORS in it. Returns the value read, or None."""
+        value = None
+        if read:
+            value = 0 if self.start_pulse else self.counts[0] | self.counts[1] << 16
+        for kind in (0, 1):
+            if self.start_pulse:
+                self.counts[kind] = 0
+            elif self.flags[kind] and (self.counts[kind] < COUNT_LIMIT or self.fault == "count-wraps"):
+                self.counts[kind] = (self.counts[kind] + 1) & COUNT_LIMIT
+        self.flags = [False, False]
+        for answer in answers:
+            kind = self.error_kind(*answer)
+            if kind is not None:
+                self.flags[kind] = True
+        self.start_pulse = start
+        return value
+
+
 # Self-test
 
 def random_address(generator):
@@ -384,6 +439,123 @@
     return failures
 
 
+def check_copy_error_data(fault, generator, report):
+    """Old data answered with an error opcode, against the writes applied in order to poisoned data."""
+    failures = 0
+    for trial in range(2000):
+        old_data = bytes(generator.getrandbits(8) for _ in range(LINE_BYTES))
+        old_poison = generator.random() < 0.5
+        expected = (old_data, True)
+        entry = CopyEntry(fault)
+        entry.issue_read(0)
+
+        pending = [random_write(generator) for _ in range(generator.randrange(3))]
+        cut = generator.randrange(len(pending) + 1)
+        for write in pending[:cut]:
+            entry.merge(*write)
+            expected = apply_write(*expected, *write)
+        entry.fill(old_data, old_poison, error=True)
+        entry.issue_write()
+        for write in pending[cut:]:
+            entry.merge(*write)
+            expected = apply_write(*expected, *write)
+        while not entry.complete():
+            entry.issue_write()
+
+        if entry.writes_sent[-1] != expected:
+            failures += 1
+            if failures <= 3:
+                report(f"error trial {trial}: last write sent differs from the writes applied to poisoned data "
+                       f"(poison {entry.writes_sent[-1][1]} against {expected[1]})")
+    return failures
+
+
+def counts_by_rule(events, read_cycle, mig_ids):
+    """COPY_ERRORS read in read_cycle, counted from the event log: answers taken after the last START's
+    cycle and at least two cycles before the read, whose number was MIG_ID when they were taken."""
+    if read_cycle - 1 in events["starts"]:
+        return 0
+    boundary = max((cycle for cycle in events["starts"] if cycle <= read_cycle - 2), default=-1)
+    counts = [0, 0]
+    for cycle, channel, tag, opcode in events["answers"]:
+        if not boundary < cycle <= read_cycle - 2 or not (tag >> 15) & 1:
+            continue
+        write = (tag >> 14) & 1
+        if write == (channel == "ndr") and opcode != 0 and (tag >> 7) & 0x7F == mig_ids[cycle]:
+            counts[write] += 1
+    return min(counts[0], COUNT_LIMIT) | min(counts[1], COUNT_LIMIT) << 16
+
+
+def check_copy_error_counts(fault, generator, report):
+    """Random answers, STARTs and reads against the rule, and hand-worked cases."""
+    failures = 0
+    for trial in range(40):
+        counter = CopyErrorCounts(fault)
+        counter.mig_id = generator.randrange(128)
+        events = {"starts": set(), "answers": []}
+        mig_ids = {}
+        for cycle in range(400):
+            if generator.random() < 0.01:
+                counter.mig_id = generator.randrange(128)
+            mig_ids[cycle] = counter.mig_id
+            answers = []
+            for channel in ("drs", "ndr"):
+                if generator.random() < 0.6:
+                    mig = counter.mig_id if generator.random() < 0.8 else generator.randrange(128)
+                    tag = (generator.randrange(2) << 15) | (generator.randrange(2) << 14) | (mig << 7) \
+                        | generator.randrange(128)
+                    answer = (channel, tag, generator.randrange(8) if generator.random() < 0.7 else 0)
+                    answers.append(answer)
+                    events["answers"].append((cycle,) + answer)
+            start = generator.random() < 0.02 and cycle - 1 not in events["starts"]
+            if start:
+                events["starts"].add(cycle)
+            read = generator.random() < 0.2
+            value = counter.cycle(answers, start, read)
+            if read and value != counts_by_rule(events, cycle, mig_ids):
+                failures += 1
+                if failures <= 3:
+                    report(f"count trial {trial} cycle {cycle}: read {value:08x}, the rule gives "
+                           f"{counts_by_rule(events, cycle, mig_ids):08x}")
+
+    def hand_case(name, got, expected):
+        nonlocal failures
+        if got != expected:
+            failures += 1
+            report(f"counts, {name}: read {got}, expected {expected}")
+
+    read_error = ("drs", 0x8000 | 5 << 7 | 3, 7)
+    write_error = ("ndr", 0xC000 | 5 << 7 | 3, 1)
+    counter = CopyErrorCounts(fault)
+    counter.mig_id = 5
+    counter.cycle([read_error])
+    hand_case("read in the cycle after the answer", counter.cycle(read=True), 0)
+    hand_case("read two cycles after the answer", counter.cycle(read=True), 1)
+    ignored = [("drs", 0x4000 | 5 << 7, 7), ("drs", 0x8000 | 6 << 7, 7), ("drs", 0xC000 | 5 << 7, 7),
+               ("ndr", 0x8000 | 5 << 7, 7), ("drs", 0x8000 | 5 << 7, 0)]
+    for answer in ignored:
+        counter.cycle([answer])
+    counter.cycle()
+    hand_case("live, stale, misrouted and clean answers", counter.cycle(read=True), 1)
+
+    for _ in range(COUNT_LIMIT + 2):
+        counter.cycle([read_error, write_error])
+    counter.cycle()
+    hand_case("both counts saturated", counter.cycle(read=True), 0xFFFFFFFF)
+
+    counter.cycle([read_error], start=True)
+    hand_case("read in the cycle of the start pulse", counter.cycle([read_error], read=True), 0)
+    hand_case("read after the start pulse", counter.cycle([read_error], read=True), 0)
+    hand_case("answer taken in the pulse's cycle", counter.cycle(read=True), 1)
+    counter.cycle()
+    hand_case("both answers after START", counter.cycle(read=True), 2)
+    counter.reset()
+    counter.cycle([("drs", 0x8000 | 3, 2)])
+    counter.cycle()
+    hand_case("migration 0 after a core reset", counter.cycle(read=True), 1)
+    return failures
+
+
 def check_steering(report):
     """Hand-worked cases for rules 1 to 4 and the window."""
     base, limit = 0x1000, 0x1000 + 70000
@@ -503,6 +675,8 @@
     failures += check_copy(fault, generator, report)
     failures += check_steering(report)
     failures += check_bitmap_queue(fault, report)
+    failures += check_copy_error_data(fault, generator, report)
+    failures += check_copy_error_counts(fault, generator, report)
     for message in messages:
         print(f"FAIL {message}")
     print(f"self-test {'FAILED' if failures else 'passed'}: {failures} mismatches"
