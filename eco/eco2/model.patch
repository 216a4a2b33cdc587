--- a/model/ire_ref.py
+++ b/model/ire_ref.py
@@ -20,11 +20,17 @@
 
 # Faults that the self-test plants in the model to prove that it can fail
 PLANTED_FAULTS = ("group-shift", "residue-carry", "low-bits", "partial-poison", "queue-no-force",
-                  "queue-split-pair", "error-clean", "count-wraps", "stale-counted")
+                  "queue-split-pair", "error-clean", "count-wraps", "stale-counted", "error-completes",
+                  "budget-off-by-one", "redo-uncharged", "redo-undefined", "rewrite-poisoned",
+                  "rewrite-copied", "undefined-uncounted", "undefined-early", "budget-kept")
 
 QUEUE_DEPTH = 4
 FORCE_AFTER = 2
 COUNT_LIMIT = 0xFFFF
+UNDEFINED_LIMIT = 0xFF
+LIMITS = (COUNT_LIMIT, COUNT_LIMIT, UNDEFINED_LIMIT)
+REWRITE_BUDGET = 32
+ID_VALUE = 0x0000_0003_4952_4500
 MEM_DATA = 0
 CMP = 0
 WEST_ORDER = {"ndr": ("live", "config", "replay"), "drs": ("live", "config")}
@@ -237,6 +243,7 @@
         self.poison = False
         self.redo = False
         self.held_mask = 0
+        self.undefined = False
         self.writes_sent = []
 
     def issue_read(self, line):
@@ -247,6 +254,7 @@
         self.poison = False
         self.redo = False
         self.held_mask = 0
+        self.undefined = False
 
     def merge(self, byte_enable, data, write_poison):
         assert self.state in (READING, FILLED, WRITING)
@@ -282,14 +290,22 @@
         self.redo = False
         self.writes_sent.append((bytes(self.data), self.poison))
 
-    def complete(self, merge_in_flight=False):
-        """Completion of the new write. Returns True when the line is done and the entry is free.
+    def complete(self, merge_in_flight=False, error=False, counts=None):
+        """Answer to the new write. Returns True when the line is done and the entry is free.
 
         merge_in_flight is a merge to this entry in the E registers in the same cycle, which counts as
-        redo because its data missed the write that is completing.
+        redo because its data missed the write that is completing. An error answer takes its rewrite
+        from counts, the migration's CopyErrorCounts, and one that gets none leaves the line undefined.
         """
         assert self.state == WRITING
-        if self.redo or merge_in_flight:
+        redo = self.redo or merge_in_flight
+        self.undefined = False
+        if error:
+            if self.fault == "rewrite-poisoned":
+                self.poison = True
+            self.undefined = not counts.take_rewrite(redo)
+            redo = not self.undefined
+        if redo:
             self.state = FILLED
             self.redo = False
             return False
@@ -298,11 +314,13 @@
 
 
 class CopyErrorCounts:
-    """COPY_ERRORS cycle by cycle, the read count in bits 15:0 and the write count in bits 31:16.
+    """COPY_ERRORS cycle by cycle: read errors in bits 15:0, write errors in bits 31:16 and undefined
+    lines in bits 55:48, with the migration's rewrite budget and LINES_COPIED.
 
-    An error answer taken from its port in one cycle raises a flag in the next, at whose end the count
-    moves. A START taken in one cycle raises the start pulse in the next, which clears both counts at
-    its end, so an answer taken in the START's cycle is lost. A read in the pulse's cycle answers 0.
+    An error answer taken from its port in one cycle, or a completion that leaves its line undefined,
+    raises a flag in the next, at whose end the count moves. A START taken in one cycle raises the
+    start pulse in the next, which clears the counts, the budget and LINES_COPIED at its end, so an
+    answer taken in the START's cycle is lost. A read in the pulse's cycle answers 0.
     """
 
     def __init__(self, fault=None):
@@ -310,10 +328,12 @@
         self.reset()
 
     def reset(self):
-        self.counts = [0, 0]
-        self.flags = [False, False]
+        self.counts = [0, 0, 0]
+        self.flags = [False, False, False]
         self.start_pulse = False
         self.mig_id = 0
+        self.rewrites = 0
+        self.lines_copied = 0
 
     def error_kind(self, channel, tag, opcode):
         """0 for a read error, 1 for a write error, None for an answer that is not counted."""
@@ -326,18 +346,45 @@
             return None
         return write
 
-    def cycle(self, answers=(), start=False, read=False):
-        """One cycle: answers taken at its end as (channel, tag, opcode), a START taken at its end and a
-        read of COPY_ERRORS in it. Returns the value read, or None."""
+    def take_rewrite(self, redo):
+        """An error answer to a waiting write, whose entry may also have a redo. Returns True when the
+        line is written again.
+
+        While the budget lasts every such answer takes one from it, redo or not. Past the budget only
+        a redo writes the line again.
+        """
+        budget = REWRITE_BUDGET + 1 if self.fault == "budget-off-by-one" else REWRITE_BUDGET
+        if self.rewrites < budget and self.fault != "error-completes":
+            if not redo or self.fault != "redo-uncharged":
+                self.rewrites += 1
+            if self.fault == "rewrite-copied":
+                self.lines_copied += 1
+            return True
+        return redo and self.fault != "redo-undefined"
+
+    def cycle(self, answers=(), start=False, read=False, completed=False, undefined=False):
+        """One cycle: answers taken at its end as (channel, tag, opcode), a START taken at its end, a
+        read of COPY_ERRORS in it, and a copy write completed in it, undefined when an error answer
+        completed it. Returns the value read, or None."""
         value = None
         if read:
-            value = 0 if self.start_pulse else self.counts[0] | self.counts[1] << 16
-        for kind in (0, 1):
+            value = 0 if self.start_pulse else self.counts[0] | self.counts[1] << 16 | self.counts[2] << 48
+        undefined = undefined and self.fault != "undefined-uncounted"
+        if self.fault == "undefined-early":
+            self.flags[2] = self.flags[2] or undefined
+            undefined = False
+        for kind in (0, 1, 2):
             if self.start_pulse:
                 self.counts[kind] = 0
-            elif self.flags[kind] and (self.counts[kind] < COUNT_LIMIT or self.fault == "count-wraps"):
-                self.counts[kind] = (self.counts[kind] + 1) & COUNT_LIMIT
-        self.flags = [False, False]
+            elif self.flags[kind] and (self.counts[kind] < LIMITS[kind] or self.fault == "count-wraps"):
+                self.counts[kind] = (self.counts[kind] + 1) & LIMITS[kind]
+        if self.start_pulse:
+            self.lines_copied = 0
+            if self.fault != "budget-kept":
+                self.rewrites = 0
+        elif completed:
+            self.lines_copied += 1
+        self.flags = [False, False, undefined]
         for answer in answers:
             kind = self.error_kind(*answer)
             if kind is not None:
@@ -470,9 +517,59 @@
     return failures
 
 
+def check_copy_rewrite(fault, generator, report):
+    """Copy writes answered with errors while budget is left, against the writes applied in order to the
+    old line."""
+    failures = 0
+    for trial in range(2000):
+        old_data = bytes(generator.getrandbits(8) for _ in range(LINE_BYTES))
+        old_poison = generator.random() < 0.3
+        expected = (old_data, old_poison)
+        counts = CopyErrorCounts(fault)
+        entry = CopyEntry(fault)
+        entry.issue_read(0)
+
+        pending = [random_write(generator) for _ in range(generator.randrange(4))]
+        cut = generator.randrange(len(pending) + 1)
+        for write in pending[:cut]:
+            entry.merge(*write)
+            expected = apply_write(*expected, *write)
+        entry.fill(old_data, old_poison)
+        late = pending[cut:]
+
+        # answers until the first completion, at most 8 of them errors
+        errors = 0
+        done = False
+        while not done:
+            entry.issue_write()
+            if late and generator.random() < 0.4:
+                write = late.pop(0)
+                entry.merge(*write)
+                expected = apply_write(*expected, *write)
+            in_flight = bool(late) and generator.random() < 0.2
+            error = errors < 8 and generator.random() < 0.5
+            errors += error
+            done = entry.complete(in_flight, error, counts)
+            if in_flight:
+                write = late.pop(0)
+                entry.merge(*write)
+                expected = apply_write(*expected, *write)
+            counts.cycle(completed=done, undefined=entry.undefined)
+
+        if error or counts.lines_copied != 1 or entry.writes_sent[-1] != expected:
+            failures += 1
+            if failures <= 3:
+                report(f"rewrite trial {trial}: {errors} error answers, completed by "
+                       f"{'an error' if error else 'Cmp'}, LINES_COPIED {counts.lines_copied}, last write "
+                       f"{'equal to' if entry.writes_sent[-1] == expected else 'differs from'} the writes "
+                       f"applied in order (poison {entry.writes_sent[-1][1]} against {expected[1]})")
+    return failures
+
+
 def counts_by_rule(events, read_cycle, mig_ids):
-    """COPY_ERRORS read in read_cycle, counted from the event log: answers taken after the last START's
-    cycle and at least two cycles before the read, whose number was MIG_ID when they were taken."""
+    """COPY_ERRORS read in read_cycle, counted from the event log: answers taken and lines left
+    undefined after the last START's cycle and at least two cycles before the read, the answers only
+    when their number was MIG_ID as they were taken."""
     if read_cycle - 1 in events["starts"]:
         return 0
     boundary = max((cycle for cycle in events["starts"] if cycle <= read_cycle - 2), default=-1)
@@ -483,16 +580,17 @@
         write = (tag >> 14) & 1
         if write == (channel == "ndr") and opcode != 0 and (tag >> 7) & 0x7F == mig_ids[cycle]:
             counts[write] += 1
-    return min(counts[0], COUNT_LIMIT) | min(counts[1], COUNT_LIMIT) << 16
+    undefined = sum(boundary < cycle <= read_cycle - 2 for cycle in events["undefined"])
+    return min(counts[0], COUNT_LIMIT) | min(counts[1], COUNT_LIMIT) << 16 | min(undefined, UNDEFINED_LIMIT) << 48
 
 
 def check_copy_error_counts(fault, generator, report):
-    """Random answers, STARTs and reads against the rule, and hand-worked cases."""
+    """Random answers, undefined lines, STARTs and reads against the rule, and hand-worked cases."""
     failures = 0
     for trial in range(40):
         counter = CopyErrorCounts(fault)
         counter.mig_id = generator.randrange(128)
-        events = {"starts": set(), "answers": []}
+        events = {"starts": set(), "answers": [], "undefined": []}
         mig_ids = {}
         for cycle in range(400):
             if generator.random() < 0.01:
@@ -511,18 +609,21 @@
             if start:
                 events["starts"].add(cycle)
             read = generator.random() < 0.2
-            value = counter.cycle(answers, start, read)
+            undefined = generator.random() < 0.1
+            if undefined:
+                events["undefined"].append(cycle)
+            value = counter.cycle(answers, start, read, completed=undefined, undefined=undefined)
             if read and value != counts_by_rule(events, cycle, mig_ids):
                 failures += 1
                 if failures <= 3:
-                    report(f"count trial {trial} cycle {cycle}: read {value:08x}, the rule gives "
-                           f"{counts_by_rule(events, cycle, mig_ids):08x}")
+                    report(f"count trial {trial} cycle {cycle}: read {value:016x}, the rule gives "
+                           f"{counts_by_rule(events, cycle, mig_ids):016x}")
 
     def hand_case(name, got, expected):
         nonlocal failures
         if got != expected:
             failures += 1
-            report(f"counts, {name}: read {got}, expected {expected}")
+            report(f"counts, {name}: read {got:x}, expected {expected:x}")
 
     read_error = ("drs", 0x8000 | 5 << 7 | 3, 7)
     write_error = ("ndr", 0xC000 | 5 << 7 | 3, 1)
@@ -531,17 +632,21 @@
     counter.cycle([read_error])
     hand_case("read in the cycle after the answer", counter.cycle(read=True), 0)
     hand_case("read two cycles after the answer", counter.cycle(read=True), 1)
+    counter.cycle(completed=True, undefined=True)
+    hand_case("read in the cycle after an undefined line", counter.cycle(read=True), 1)
+    hand_case("read two cycles after an undefined line", counter.cycle(read=True), 1 | 1 << 48)
     ignored = [("drs", 0x4000 | 5 << 7, 7), ("drs", 0x8000 | 6 << 7, 7), ("drs", 0xC000 | 5 << 7, 7),
                ("ndr", 0x8000 | 5 << 7, 7), ("drs", 0x8000 | 5 << 7, 0)]
     for answer in ignored:
         counter.cycle([answer])
+    counter.cycle(completed=True)
     counter.cycle()
-    hand_case("live, stale, misrouted and clean answers", counter.cycle(read=True), 1)
+    hand_case("live, stale, misrouted and clean answers", counter.cycle(read=True), 1 | 1 << 48)
 
     for _ in range(COUNT_LIMIT + 2):
-        counter.cycle([read_error, write_error])
+        counter.cycle([read_error, write_error], completed=True, undefined=True)
     counter.cycle()
-    hand_case("both counts saturated", counter.cycle(read=True), 0xFFFFFFFF)
+    hand_case("all three counts saturated", counter.cycle(read=True), 0x00FF_0000_FFFF_FFFF)
 
     counter.cycle([read_error], start=True)
     hand_case("read in the cycle of the start pulse", counter.cycle([read_error], read=True), 0)
@@ -549,6 +654,9 @@
     hand_case("answer taken in the pulse's cycle", counter.cycle(read=True), 1)
     counter.cycle()
     hand_case("both answers after START", counter.cycle(read=True), 2)
+    counter.cycle(completed=True, undefined=True)
+    counter.cycle()
+    hand_case("undefined line after START", counter.cycle(read=True), 2 | 1 << 48)
     counter.reset()
     counter.cycle([("drs", 0x8000 | 3, 2)])
     counter.cycle()
@@ -556,6 +664,215 @@
     return failures
 
 
+def answer_by_rule(errors_before, error, redo):
+    """(line done, line undefined) for one answer to a waiting copy write, where errors_before counts the
+    migration's earlier error answers to waiting writes. The first 32 error answers are written again,
+    and later ones only with a redo."""
+    if redo or (error and errors_before < REWRITE_BUDGET):
+        return False, False
+    return True, error
+
+
+def check_rewrite_budget(fault, generator, report):
+    """Random migrations with error answers, redos, duplicates, STARTs and core resets against the
+    budget rule, with COPY_ERRORS and LINES_COPIED read at the end of each."""
+    failures = 0
+    for trial in range(40):
+        counts = CopyErrorCounts(fault)
+        for migration in range(3):
+            if generator.random() < 0.3:
+                counts.reset()
+            counts.mig_id = generator.randrange(128)
+            counts.cycle(start=True)
+            counts.cycle()
+
+            error_rate = generator.choice((0.1, 0.5, 0.9))
+            lines = generator.randrange(20, 60)
+            errors_before = 0
+            write_errors = 0
+            undefined_lines = 0
+            for line in range(lines):
+                tag = 0xC000 | counts.mig_id << 7 | line & 0x7F
+                old_data = bytes(generator.getrandbits(8) for _ in range(LINE_BYTES))
+                expected = (old_data, generator.random() < 0.3)
+                entry = CopyEntry(fault)
+                entry.issue_read(line)
+                entry.fill(*expected)
+                late = [random_write(generator) for _ in range(generator.randrange(3))]
+
+                done = False
+                while not done:
+                    entry.issue_write()
+                    redo = bool(late) and generator.random() < 0.3
+                    in_flight = redo and generator.random() < 0.5
+                    if redo and not in_flight:
+                        write = late.pop(0)
+                        entry.merge(*write)
+                        expected = apply_write(*expected, *write)
+                    error = generator.random() < error_rate
+                    done = entry.complete(in_flight, error, counts)
+                    if in_flight and not done:
+                        write = late.pop(0)
+                        entry.merge(*write)
+                        expected = apply_write(*expected, *write)
+                    rule = answer_by_rule(errors_before, error, redo)
+                    if (done, entry.undefined) != rule:
+                        failures += 1
+                        if failures <= 3:
+                            report(f"budget trial {trial} migration {migration} line {line}: error {error}, "
+                                   f"redo {redo} after {errors_before} error answers gives done "
+                                   f"{done}, undefined {entry.undefined}, the rule gives {rule}")
+                    errors_before += error
+                    write_errors += error
+                    undefined_lines += rule[1]
+                    answer = ("ndr", tag, generator.randrange(1, 8) if error else CMP)
+                    counts.cycle([answer], completed=done, undefined=entry.undefined)
+
+                    # a duplicate error answer finds the entry FILLED, so only the port counts it
+                    if error and not done and generator.random() < 0.2:
+                        counts.cycle([answer])
+                        write_errors += 1
+
+                if not entry.undefined and entry.writes_sent[-1] != expected:
+                    failures += 1
+                    if failures <= 3:
+                        report(f"budget trial {trial} migration {migration} line {line}: last write "
+                               f"differs from the writes applied in order")
+
+            counts.cycle()
+            value = counts.cycle(read=True)
+            expected_value = min(write_errors, COUNT_LIMIT) << 16 | min(undefined_lines, UNDEFINED_LIMIT) << 48
+            if value != expected_value or counts.lines_copied != lines:
+                failures += 1
+                if failures <= 3:
+                    report(f"budget trial {trial} migration {migration}: COPY_ERRORS {value:016x}, "
+                           f"LINES_COPIED {counts.lines_copied}, the rule gives {expected_value:016x} "
+                           f"and {lines}")
+    return failures
+
+
+def check_rewrite_cases(fault, report):
+    """Hand-worked cases of copy writes answered with errors, and the ID value.
+
+    A case whose entry is left in a state that its next step cannot take ends the checks.
+    """
+    failures = 0
+
+    def hand_case(name, got, expected):
+        nonlocal failures
+        if got != expected:
+            failures += 1
+            shown = [f"{value:x}" if type(value) is int else value for value in (got, expected)]
+            report(f"rewrite, {name}: {shown[0]}, expected {shown[1]}")
+        return got == expected
+
+    def filled_entry(line, poison=False):
+        entry = CopyEntry(fault)
+        entry.issue_read(line)
+        entry.fill(old_data, poison)
+        return entry
+
+    def answer_errors(entry, number, counts):
+        """Answers up to number writes of the entry with errors. Returns the errors answered and
+        whether the last one completed the line."""
+        errors = 0
+        done = False
+        while errors < number and not done:
+            entry.issue_write()
+            done = entry.complete(error=True, counts=counts)
+            counts.cycle([write_error], completed=done, undefined=entry.undefined)
+            errors += 1
+        return errors, done
+
+    old_data = bytes(range(LINE_BYTES))
+    ones = bytes([0xFF] * LINE_BYTES)
+    write_error = ("ndr", 0xC000 | 5 << 7 | 3, 1)
+
+    # transient error, then Cmp
+    counts = CopyErrorCounts(fault)
+    entry = CopyEntry(fault)
+    entry.issue_read(0)
+    entry.merge(0xFF, ones, True)
+    entry.fill(old_data, False)
+    entry.issue_write()
+    if not hand_case("error answer", entry.complete(error=True, counts=counts), False):
+        return failures
+    hand_case("entry after an error answer", entry.state, FILLED)
+    entry.issue_write()
+    hand_case("Cmp after an error answer", entry.complete(counts=counts), True)
+    hand_case("poisoned partial merge written again", entry.writes_sent[-1], (ones[:8] + old_data[8:], True))
+
+    entry = filled_entry(1, poison=True)
+    if not hand_case("error answer to poisoned old data", answer_errors(entry, 1, counts), (1, False)):
+        return failures
+    entry.merge(FULL_BYTE_ENABLE, ones, False)
+    entry.issue_write()
+    entry.complete(counts=counts)
+    hand_case("clean full-line merge after an error answer", entry.writes_sent[-1], (ones, False))
+
+    # an error answer at a redo takes budget like any other
+    counts = CopyErrorCounts(fault)
+    entry = filled_entry(2)
+    entry.issue_write()
+    entry.merge(0xFF, ones, False)
+    hand_case("error answer at a redo", entry.complete(error=True, counts=counts), False)
+    hand_case("error answers after it", answer_errors(entry, REWRITE_BUDGET + 1, counts),
+              (REWRITE_BUDGET, True))
+
+    # errors up to and past the budget
+    counts = CopyErrorCounts(fault)
+    counts.mig_id = 5
+    entry = filled_entry(3)
+    hand_case("error answers to one line", answer_errors(entry, REWRITE_BUDGET + 2, counts),
+              (REWRITE_BUDGET + 1, True))
+    hand_case("line left undefined", entry.undefined, True)
+    hand_case("COPY_ERRORS in the cycle after the undefined line", counts.cycle(read=True), 32 << 16)
+    hand_case("COPY_ERRORS two cycles after it", counts.cycle(read=True), 33 << 16 | 1 << 48)
+    hand_case("LINES_COPIED after the undefined line", counts.lines_copied, 1)
+
+    # redo past the budget
+    entry = filled_entry(4)
+    entry.issue_write()
+    entry.merge(0xFF, ones, False)
+    done = entry.complete(error=True, counts=counts)
+    if not hand_case("error answer at a redo past the budget", done, False):
+        return failures
+    counts.cycle(undefined=entry.undefined)
+    entry.issue_write()
+    if not hand_case("error answer with a merge in its cycle", entry.complete(True, True, counts), False):
+        return failures
+    counts.cycle(undefined=entry.undefined)
+    entry.merge(0xFF00, ones, False)
+    entry.issue_write()
+    hand_case("Cmp after the redos", entry.complete(counts=counts), True)
+    counts.cycle(completed=True)
+    counts.cycle()
+    hand_case("line after the redos", entry.writes_sent[-1], (ones[:16] + old_data[16:], False))
+    hand_case("COPY_ERRORS after the redos", counts.cycle(read=True), 33 << 16 | 1 << 48)
+    hand_case("LINES_COPIED after the redos", counts.lines_copied, 2)
+
+    # START refills the budget
+    counts.cycle(start=True)
+    hand_case("COPY_ERRORS in the start pulse's cycle", counts.cycle(read=True), 0)
+    hand_case("COPY_ERRORS after START", counts.cycle(read=True), 0)
+    hand_case("LINES_COPIED after START", counts.lines_copied, 0)
+    entry = filled_entry(5)
+    hand_case("error answers after START", answer_errors(entry, REWRITE_BUDGET + 2, counts),
+              (REWRITE_BUDGET + 1, True))
+
+    # core reset refills it too
+    counts.reset()
+    counts.cycle()
+    hand_case("COPY_ERRORS after a core reset", counts.cycle(read=True), 0)
+    entry = filled_entry(6)
+    hand_case("error answers after a core reset", answer_errors(entry, REWRITE_BUDGET + 2, counts),
+              (REWRITE_BUDGET + 1, True))
+
+    hand_case("ID revision", ID_VALUE >> 32 & 0xFF, 3)
+    hand_case("ID name", (ID_VALUE & 0xFFFF_FFFF).to_bytes(4, "big"), b"IRE\0")
+    return failures
+
+
 def check_steering(report):
     """Hand-worked cases for rules 1 to 4 and the window."""
     base, limit = 0x1000, 0x1000 + 70000
@@ -677,6 +994,9 @@
     failures += check_bitmap_queue(fault, report)
     failures += check_copy_error_data(fault, generator, report)
     failures += check_copy_error_counts(fault, generator, report)
+    failures += check_copy_rewrite(fault, generator, report)
+    failures += check_rewrite_budget(fault, generator, report)
+    failures += check_rewrite_cases(fault, report)
     for message in messages:
         print(f"FAIL {message}")
     print(f"self-test {'FAILED' if failures else 'passed'}: {failures} mismatches"
