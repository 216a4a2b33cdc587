diff --git a/tb/dhole_ire_tb.sv b/tb/dhole_ire_tb.sv
index b65796f..0ac0957 100644
--- a/tb/dhole_ire_tb.sv
+++ b/tb/dhole_ire_tb.sv
@@ -714,13 +714,19 @@ module dhole_ire_tb;
   // While the budget lasts, every error answer to a waiting copy write sends
   // the entry back to FILLED and counts against the budget. Once it is spent,
   // the answer completes the line and leaves it undefined, unless the entry
-  // has a redo. A live write to any line of the entry (the line itself
-  // included) that crossed the west edge before the answer crossed the east
-  // edge, and had not yet crossed the east edge or been answered, may meet
-  // the completion, so its outcome is free. Such an answer leaves its line
-  // UNSETTLED until the engine shows which way it went, by writing the line
-  // again or by treating it as done. Outside that reach a completion is
-  // never a redo.
+  // has a redo. A live write to the line itself that crossed the west edge
+  // before the copy buffer took the answer, and had not yet crossed the east
+  // edge or been answered, may meet the completion, so its outcome is free.
+  // Such an answer leaves its line UNSETTLED until the engine shows which way
+  // it went, by writing the line again or by treating it as done. Writes to
+  // other lines of the entry never make a redo, and outside that reach a
+  // completion is never a redo.
+  //
+  // The copy buffer takes an answer in the cycle after its rp_ndr transfer
+  // or later, but before rp_ndr accepts the second answer after it. A write
+  // taken up to then is still in reach, so the reach of an answer stays open
+  // until two more answers have crossed rp_ndr, and a write that arrives in
+  // it can turn an undefined line back into an UNSETTLED one.
   localparam int COPY_UNSETTLED = 5;
   localparam int UNDEFINED_MAX = 255;
 
@@ -746,6 +752,7 @@ module dhole_ire_tb;
   longint watermark_seen = -1;
   bit done_seen = 0;
   longint undefined_floor[longint];
+  int reach_open[longint];
   longint saved_undefined[longint];
   int saved_budget_spent = 0;
 
@@ -759,6 +766,7 @@ module dhole_ire_tb;
     error_answer_cycle.delete();
     entry_line.delete();
     entry_writes.delete();
+    reach_open.delete();
     watermark_seen = -1;
     done_seen = 0;
   endfunction
@@ -784,7 +792,7 @@ module dhole_ire_tb;
 
   function automatic bit write_in_reach(longint line);
     foreach (entry_writes[i])
-      if (entry_writes[i].line[6:0] == line[6:0] && entry_writes[i].accepted < cycle
+      if (entry_writes[i].line == line && entry_writes[i].accepted <= cycle
           && (entry_writes[i].left < 0 || entry_writes[i].left >= cycle))
         return 1;
     return 0;
@@ -805,7 +813,32 @@ module dhole_ire_tb;
     copy_completions++;
   endfunction
 
+  // answers whose reach is still open, counted on every rp_ndr transfer
+  function automatic void ndr_answer_seen();
+    longint closed[$];
+    foreach (reach_open[line]) begin
+      reach_open[line]++;
+      if (reach_open[line] >= 2) closed.push_back(line);
+    end
+    foreach (closed[i]) reach_open.delete(closed[i]);
+  endfunction
+
+  function automatic void write_reaches_answer(longint line);
+    if (!reach_open.exists(line) || !answer_in_reach.exists(line) || answer_in_reach[line]) return;
+    answer_in_reach[line] = 1;
+    if (!error_answer_cycle.exists(line) || !undefined_lines.exists(line)
+        || undefined_lines[line] != error_answer_cycle[line] || copy_state[line] != COPY_COMPLETE)
+      return;
+    error_in_reach[line] = 1;
+    undefined_lines.delete(line);
+    copy_state[line] = COPY_UNSETTLED;
+    unsettled_lines[line] = error_answer_cycle[line];
+    copy_completions--;
+    trace(line, "live write in reach of the error answer, line unsettled");
+  endfunction
+
   function automatic void take_write_answer(longint line, logic [2:0] opcode);
+    reach_open[line] = 0;
     answer_in_reach[line] = write_in_reach(line);
     if (opcode == RSP_CMP) begin
       complete_copy(line, cycle);
@@ -915,7 +948,10 @@ module dhole_ire_tb;
     if (is_start_write(request)) start_taken(cycle);
     if (request.kind == KIND_CFG_READ && request.address[9:3] == 7'(REG_COPY_ERRORS))
       undefined_floor[cycle] = undefined_visible();
-    if (request.kind == KIND_WRITE) note_entry_write(tag, line);
+    if (request.kind == KIND_WRITE) begin
+      note_entry_write(tag, line);
+      write_reaches_answer(line);
+    end
     if (request.kind == KIND_WRITE && migration_active && in_range(line)) written_since_start[line] = 1;
     if (request.kind == KIND_READ) begin
       request.expect_data = line_expect(line);
@@ -1494,6 +1530,7 @@ module dhole_ire_tb;
   function automatic void complete_ndr(response_t response);
     longint line;
     ndr_transfers++;
+    ndr_answer_seen();
     trace(response.line, $sformatf("rp_ndr tag %h taken%s", response.tag, response.stale ? " (stale)" : ""));
     note_copy_answer(1, response.tag, response.opcode, response.stale, response.line);
 
@@ -1846,7 +1883,7 @@ module dhole_ire_tb;
           // The line is reported once, and the counts follow the engine from here.
           undefined_lines.delete(line);
         end else if (answer_in_reach.exists(line) && !answer_in_reach[line])
-          error($sformatf("copy write of line %h after a Cmp with no live write to its entry in reach%s", line,
+          error($sformatf("copy write of line %h after a Cmp with no live write to the line in reach%s", line,
                           near));
         redo_writes++;
       end
diff --git a/tb/ire_tb_copy_rewrite.svh b/tb/ire_tb_copy_rewrite.svh
index 74f8287..e7b431e 100644
--- a/tb/ire_tb_copy_rewrite.svh
+++ b/tb/ire_tb_copy_rewrite.svh
@@ -609,19 +609,21 @@
   endtask
 
   // Past the budget, a stream of partial writes, one a cycle, to lines past
-  // MIG_LIMIT with the entry of a failing line keeps the line in redo, so it
-  // is written again for as long as the stream lasts and a read of it stays
-  // held. Once the stream stops, an error answer completes the line, which
-  // then counts as undefined.
-  task automatic stream_keeps_redo();
+  // MIG_LIMIT with the entry of a failing line leaves the line's error answer
+  // as it is. The answer must complete the line at once and leave it
+  // undefined, with no copy write after the held one, and the held read of
+  // the line must be replayed and answered while the stream still runs.
+  task automatic stream_past_budget();
     longint line;
+    longint released;
+    longint answered;
+    longint replayed;
+    longint accepted_at_release;
+    longint stream_writes;
+    longint replay_limit;
     int reads;
-    int writes;
-    int undefined;
     int writes_before;
     int undefined_before;
-    int released_writes;
-    int stream_writes;
     int read_tag;
     traffic_on = 0;
     wait_quiet();
@@ -634,59 +636,70 @@
     requests[read_tag].forced_set = int'(new_set.set_id);
     wait_accepted(read_tag);
 
+    // stream, and the answer released into it
     entry_stream_first = line + 128 * ((mig_limit - line + 127) / 128);
     entry_stream_next = 0;
     step(20);
-    released_writes = writes_of(line);
+    if (writes_of(line) != 1)
+      error($sformatf("line %h written %0d times by the copy before its error answer, expected once", line,
+                      writes_of(line)));
+    accepted_at_release = live_accepted;
     release_line(line, 0);
-    step(600);
-    stream_writes = writes_of(line) - released_writes;
-    read_copy_error_counts(reads, writes, undefined);
-    if (stream_writes < 6)
-      error($sformatf("line %h written %0d times in 600 cycles of writes to its entry past the budget", line,
-                      stream_writes));
-    if (undefined != undefined_before)
-      error($sformatf("undefined-line count %0d while writes to the entry keep line %h in redo, expected %0d",
-                      undefined, line, undefined_before));
-    if (!requests.exists(read_tag) || requests[read_tag].east_seen)
-      error($sformatf("read of line %h left while writes to its entry kept it in redo", line));
-
+    released = cycle;
+    answered = -1;
+    replayed = -1;
+    for (int waited = 0; waited < 600 && replayed < 0; waited++) begin
+      if (answered < 0 && error_answer_cycle.exists(line)) answered = error_answer_cycle[line];
+      if (!requests.exists(read_tag)) replayed = cycle;
+      step();
+    end
+    stream_writes = live_accepted - accepted_at_release;
+    wait_watermark_past(line, 400);
+    expect_copy_errors(0, writes_before + 1, undefined_before + 1, "error answer past the budget under a stream");
     entry_stream_first = -1;
-    released_writes = writes_of(line);
-    for (int waited = 0; waited < 1000 && requests.exists(read_tag); waited++) step();
-    if (requests.exists(read_tag))
-      error($sformatf("read of line %h still held 1000 cycles after the writes to its entry stopped", line));
-    if (writes_of(line) > released_writes + 2)
-      error($sformatf("line %h written %0d times after the writes to its entry stopped, expected at most 2", line,
-                      writes_of(line) - released_writes));
+
+    // checks
+    $display("copy_rewrite_budget: error answer of line %h %0d cycles after its release, held read answered %0d cycles later, %0d stream writes taken meanwhile",
+             line, answered - released, replayed - answered, stream_writes);
+    replay_limit = 32 + longint'(latency_max_model);
+    if (answered < 0)
+      error($sformatf("error answer of line %h not taken on rp_ndr in 600 cycles of writes to its entry", line));
+    else if (replayed < 0)
+      error($sformatf("read of line %h still held 600 cycles after its error answer, under writes to other lines of its entry",
+                      line));
+    else begin
+      if (replayed - answered > replay_limit)
+        error($sformatf("read of line %h answered %0d cycles after the error answer past the budget, more than %0d",
+                        line, replayed - answered, replay_limit));
+      if (stream_writes < (replayed - released) / 2)
+        error($sformatf("only %0d writes to the entry of line %h taken in the %0d cycles before its read was answered",
+                        stream_writes, line, replayed - released));
+    end
+    if (copy_state[line] != COPY_COMPLETE || !undefined_lines.exists(line))
+      error($sformatf("line %h not left undefined by its error answer past the budget (copy state %0d)", line,
+                      copy_state[line]));
     failing_line.delete(line);
     wait_quiet();
-    wait_watermark_past(line);
-    $display("copy_rewrite_budget: line %h written %0d times under a write a cycle to its entry, %0d after it stopped",
-             line, stream_writes, writes_of(line) - released_writes);
-    expect_copy_errors(0, writes_before + writes_of(line), undefined_before + 1,
-                       "writes to the entry of a failing line stopped");
-    planned_write_errors += writes_of(line);
+    if (writes_of(line) != 1)
+      error($sformatf("line %h written %0d times by the copy with an error answer past the budget under writes to other lines of its entry, expected once",
+                      line, writes_of(line)));
+    planned_write_errors += 1;
     planned_undefined += 1;
   endtask
 
   // Past the budget, the error answer of a line crosses rp_ndr at a swept
   // distance from the west transfer of a partial write to another line with
   // the same entry: 256 lines on, which goes to the old set, or past
-  // MIG_LIMIT, which goes to the new set. A write that crossed the west edge
-  // before the answer and was still inside the engine may meet the
-  // completion, and the line is then either written again or left
-  // undefined. Outside that reach the line is left undefined. The count
-  // must follow what the engine did in each case.
+  // MIG_LIMIT, which goes to the new set. A write to another line never
+  // meets the completion, however close it comes, so every line must be
+  // written once and left undefined.
   task automatic same_entry_past_budget();
     int distances[11];
     longint first;
     longint lines[$];
     longint others[$];
     longint taken[$];
-    int in_reach;
-    int in_reach_again;
-    int once;
+    int close;
     traffic_on = 0;
     wait_quiet();
     distances = '{-24, -2, 0, 1, 1, 2, 3, 4, 6, 12, 40};
@@ -727,36 +740,25 @@
 
     wait_quiet();
     wait_watermark_past(lines[21]);
-    in_reach = 0;
-    in_reach_again = 0;
-    once = 0;
+    close = 0;
     foreach (lines[k]) begin
       longint answered;
       answered = error_answer_cycle.exists(lines[k]) ? error_answer_cycle[lines[k]] : -1;
+      $display("copy_rewrite_budget: answer %0d cycles after the write to line %h, %0d copy writes",
+               answered - taken[k], others[k], writes_of(lines[k]));
       if (copy_state[lines[k]] != COPY_COMPLETE)
         error($sformatf("line %h not done after an error answer past the budget (copy state %0d)", lines[k],
                         copy_state[lines[k]]));
-      $display("copy_rewrite_budget: answer %0d cycles after the write to line %h, %0sin reach, %0d copy writes",
-               answered - taken[k], others[k], error_in_reach[lines[k]] ? "" : "not ", writes_of(lines[k]));
-      if (writes_of(lines[k]) == 1) once++;
-      if (error_in_reach[lines[k]]) begin
-        in_reach++;
-        if (writes_of(lines[k]) > 1) in_reach_again++;
-        if (writes_of(lines[k]) > 2)
-          error($sformatf("line %h written %0d times after an error answer past the budget in reach of a write to line %h, expected 1 or 2",
-                          lines[k], writes_of(lines[k]), others[k]));
-      end else if (writes_of(lines[k]) != 1)
-        error($sformatf("line %h written %0d times after an error answer past the budget in cycle %0d, with the write to line %h taken in cycle %0d out of reach, expected once",
+      if (answered > taken[k] && answered < taken[k] + 12) close++;
+      if (writes_of(lines[k]) != 1)
+        error($sformatf("line %h written %0d times after an error answer past the budget in cycle %0d, with a write to line %h of its entry taken in cycle %0d, expected once",
                         lines[k], writes_of(lines[k]), answered, others[k], taken[k]));
-      if ((answered <= taken[k] || answered >= taken[k] + 12) && error_in_reach[lines[k]])
-        error($sformatf("the write to line %h, taken in cycle %0d, is in reach of the answer in cycle %0d", others[k],
-                        taken[k], answered));
     end
-    $display("copy_rewrite_budget: same-entry sweep, %0d answers in reach of a write (%0d written again), %0d out of reach",
-             in_reach, in_reach_again, lines.size() - in_reach);
-    if (in_reach == 0) error("no answer of the same-entry sweep came while its write was in reach");
+    $display("copy_rewrite_budget: same-entry sweep, %0d of %0d answers within 12 cycles after their write",
+             close, lines.size());
+    if (close == 0) error("no answer of the same-entry sweep came within 12 cycles after its write");
     planned_write_errors += 22;
-    planned_undefined += once;
+    planned_undefined += 22;
     expect_copy_errors(0, planned_write_errors, planned_undefined, "writes to other lines of the same entries");
   endtask
 
@@ -1013,7 +1015,7 @@
     copy_error_exact = 1;
     setup_sets(make_set(8, 8, 0, 64'h0000_0000_7654_3210), make_set(3, 9, 1, 64'h0000_0000_0000_0ABC));
     budget_storm();
-    stream_keeps_redo();
+    stream_past_budget();
     same_entry_past_budget();
     finish_spent_budget();
     budget_after_start();
diff --git a/tb/ire_tb_firmware.svh b/tb/ire_tb_firmware.svh
index f28ff12..8e16b68 100644
--- a/tb/ire_tb_firmware.svh
+++ b/tb/ire_tb_firmware.svh
@@ -319,5 +319,6 @@ class Firmware;
 `include "ire_tb_runs.svh"
 `include "ire_tb_copy_errors.svh"
 `include "ire_tb_copy_rewrite.svh"
+`include "ire_tb_repairs.svh"
 
 endclass
diff --git a/tb/ire_tb_repairs.svh b/tb/ire_tb_repairs.svh
new file mode 100644
index 0000000..0226da4
--- /dev/null
+++ b/tb/ire_tb_repairs.svh
@@ -0,0 +1,499 @@
+// Runs of the window at the top of the line space and of redo under writes to other lines
+
+  // ------------------------------------------------------------------
+  // helpers
+
+  // most cycles from a live request's west transfer to its east transfer
+  longint live_latency_bound = 7;
+
+  // Each failed check is also raised with $error, so that the simulator's
+  // exit status shows it.
+  function automatic void fault(string message);
+    error(message);
+    $error("%s: %s", test_name, message);
+  endfunction
+
+  function automatic int mem_read(longint line);
+    return new_request(KIND_READ, OP_MEM_RD, {46'(line), 6'(random_below(64))}, '0, 0, '0);
+  endfunction
+
+  function automatic int partial_write(longint line);
+    logic [63:0] byte_en;
+    byte_en = random64();
+    if (&byte_en) byte_en[random_below(64)] = 1'b0;
+    if (byte_en == 0) byte_en[random_below(64)] = 1'b1;
+    return new_request(KIND_WRITE, OP_MEM_WR_PTL, {46'(line), 6'(random_below(64))}, byte_en, 0, random512());
+  endfunction
+
+  // A request that the engine never answers is given up, so that the run
+  // can still drain and report the rest.
+  function automatic void give_up(int tag);
+    if (!requests.exists(tag) || requests[tag].abandoned) return;
+    requests[tag].abandoned = 1;
+    line_busy.delete(longint'(line_of(requests[tag].address)));
+    live_outstanding--;
+  endfunction
+
+  task automatic wait_watermark(longint expected, int limit, string what);
+    longint watermark;
+    longint issue;
+    int waited;
+    waited = 0;
+    read_pointers(watermark, issue);
+    while (watermark < expected && waited < limit) begin
+      step(8);
+      waited += 8;
+      read_pointers(watermark, issue);
+    end
+    if (watermark != expected)
+      fault($sformatf("%s: WATERMARK reads %h, expected %h", what, watermark, expected));
+  endtask
+
+  task automatic finish_repair_run();
+    traffic_on = 0;
+    wait_quiet(4000);
+    if (error_count > 0) $error("%s: %0d errors", test_name, error_count);
+    finish_run();
+  endtask
+
+  // ------------------------------------------------------------------
+  // window at the top of the line space
+
+  // A read and a partial write of two done lines above the watermark. Both
+  // must leave for the new set within the live latency and be answered. A
+  // request that is held instead is given up after a while, and the line of
+  // such a write is no longer known.
+  task automatic done_lines_above_watermark(longint line, int give_up_after, string what);
+    int tags[2];
+    longint left[2];
+    tags[0] = mem_read(line);
+    tags[1] = partial_write(line + 1);
+    foreach (tags[i]) requests[tags[i]].forced_set = int'(new_set.set_id);
+    foreach (tags[i]) wait_accepted(tags[i], 50);
+
+    left = '{-1, -1};
+    for (int waited = 0; waited < give_up_after; waited++) begin
+      // An answered request has left the bench's table, and its entry must
+      // not be read again, since a read would add it back in some simulators.
+      foreach (tags[i])
+        if (left[i] < 0) begin
+          if (!requests.exists(tags[i])) left[i] = cycle;
+          else if (requests[tags[i]].east_seen) left[i] = cycle;
+        end
+      step();
+    end
+
+    foreach (tags[i]) begin
+      string kind;
+      longint target;
+      longint latency;
+      kind = i == 0 ? "MemRd" : "MemWrPtl";
+      target = line + longint'(i);
+      if (left[i] < 0) begin
+        fault($sformatf("%s: %s of done line %h above the watermark did not leave the east edge in %0d cycles",
+                        what, kind, target, give_up_after));
+        give_up(tags[i]);
+        continue;
+      end
+      latency = left[i] - accept_log[tags[i]];
+      $display("%s: %s of done line %h left the east edge %0d cycles after the west edge", what, kind, target,
+               latency);
+      if (latency > live_latency_bound)
+        fault($sformatf("%s: %s of done line %h left the east edge %0d cycles after the west edge, more than %0d",
+                        what, kind, target, latency, live_latency_bound));
+      if (requests.exists(tags[i]))
+        fault($sformatf("%s: %s of done line %h not answered in %0d cycles", what, kind, target, give_up_after));
+    end
+    if (left[1] < 0) unknown_line[line + 1] = 1;
+  endtask
+
+  // The copy write of line base + 10 is held, so the watermark stays there
+  // while the copy runs on to base + 137 and the lines behind it are done.
+  // With next_row set, line base + 100 is held too, and once base + 10 is
+  // released the watermark leaves the first row and waits at base + 100,
+  // so the far end of the window has moved once.
+  task automatic window_case(longint base, logic [6:0] id, bit next_row, string what);
+    longint limit;
+    longint reused[$];
+    logic [511:0] old_data[longint];
+    int state;
+    int held;
+    int table_count;
+    int writes_out;
+
+    limit = base + 300;
+    hold_line[base + 10] = HOLD_COPY_WRITE;
+    if (next_row) hold_line[base + 100] = HOLD_COPY_WRITE;
+    start_migration(base, limit, id, 16'h0);
+    wait_copy_running();
+
+    // first row
+    wait_copy_state(base + 60, COPY_WRITING, 2000);
+    step(40);
+    wait_watermark(base + 10, 0, what);
+    reused.push_back(base + 21 + 128);
+    old_data[base + 21 + 128] = line_expect(base + 21 + 128);
+    done_lines_above_watermark(base + 20, 200, what);
+    read_status(state, held, table_count, writes_out);
+    if (state != STATE_RUN || held != 0)
+      fault($sformatf("%s: STATUS state %0d with %0d requests held, expected RUN with none", what, state, held));
+    release_line(base + 10, 0);
+
+    // next row, once the far end of the window has moved
+    if (next_row) begin
+      wait_watermark(base + 100, 2000, what);
+      step(40);
+      reused.push_back(base + 111 + 128);
+      old_data[base + 111 + 128] = line_expect(base + 111 + 128);
+      done_lines_above_watermark(base + 110, 200, what);
+      release_line(base + 100, 0);
+    end
+
+    finish_migration(4000);
+    foreach (reused[i]) begin
+      bit poison;
+      if (new_set_line(reused[i], poison) != old_data[reused[i]])
+        fault($sformatf("%s: line %h reached the new set without its old data, after a write above the watermark to line %h",
+                        what, reused[i], reused[i] - 128));
+    end
+    commit_migration();
+  endtask
+
+  task automatic run_window_top();
+    latency_min = 3;
+    latency_max_model = 3;
+    setup_sets(make_set(4, 8, 0, 64'h0000_0000_0000_3210), make_set(6, 9, 1, 64'h0000_0000_0054_3210));
+
+    // one row lower the window ends on the last row and needs no carry
+    window_case(64'h3FFF_FFFF_BFC0, 7'd2, 0, "window one row below the top");
+    fresh_new_set();
+    window_case(64'h3FFF_FFFF_C000, 7'd3, 1, "window at the top");
+    finish_repair_run();
+  endtask
+
+  // ------------------------------------------------------------------
+  // redo under writes to other lines of the entry
+
+  // The copy buffer takes a copy write's answer one or two cycles after its
+  // transfer on rp_ndr, since the home agent takes every response at once.
+  // S and the watermark see the done mark in that cycle, and a CfgRd is
+  // decoded a cycle or two after it crosses the west edge. 16 cycles from
+  // the answer to the CfgRd leave a wide margin. The held read replays ahead
+  // of new arrivals and then needs the live latency, the target's 3 cycles
+  // and the response path, about 15 cycles in all.
+  longint watermark_bound = 16;
+  longint replay_bound = 32;
+
+  function automatic int watermark_read();
+    return new_request(KIND_CFG_READ, OP_CFG, 52'(REG_WATERMARK) << 3, '0, 0, '0);
+  endfunction
+
+  // Waits until the copy has read every line up to the one that needs the
+  // entry of line, and until those lines are done.
+  task automatic wait_copy_at_entry(longint line, string what);
+    for (int waited = 0; waited < 2000 && last_copy_read < line + 127; waited++) step();
+    for (int waited = 0; waited < 2000 && watermark_estimate < line; waited++) step();
+    wait_copy_state(line + 127, COPY_COMPLETE, 500);
+    step(10);
+    if (last_copy_read != line + 127)
+      fault($sformatf("%s: last copy read %h, expected the copy to wait at line %h", what, last_copy_read,
+                      line + 128));
+  endtask
+
+  // The copy write of line is held from the start, and the copy runs on
+  // until it waits for the line's entry. A read of the line is then held
+  // behind it, and partial writes to the lines line + stride * k (k from
+  // first to first + lines - 1) are offered on ha_rwd in the given share of
+  // cycles. The copy write's Cmp is released release_after cycles into the
+  // stream. The line must complete on that Cmp, the watermark must pass it
+  // and the read must be replayed to the new set, all while the stream still
+  // runs. WATERMARK is read only once in the stream, because every CfgRd
+  // leaves S without a write for a cycle. Stream lines below the line are
+  // below the watermark or outside the range, so they go to the new set from
+  // the start.
+  task automatic stream_on_entry(longint line, longint stride, int first, int lines, int percent,
+                                 int release_after, int stream_cycles, string what);
+    int read_tag;
+    int poll_tag;
+    int next;
+    longint released;
+    longint answered;
+    longint polled;
+    longint watermark;
+    longint replayed;
+    longint accepted_before;
+    int writes;
+    bit early_new;
+
+    wait_copy_state(line, COPY_WRITING);
+    wait_copy_at_entry(line, what);
+    wait_watermark(line, 0, what);
+    read_tag = mem_read(line);
+    requests[read_tag].forced_set = int'(new_set.set_id);
+    wait_accepted(read_tag);
+    step(8);
+    if (!requests.exists(read_tag) || requests[read_tag].east_seen)
+      fault($sformatf("%s: read of line %h left while its copy write waits for its answer", what, line));
+
+    // stream
+    poll_tag = -1;
+    next = 0;
+    released = -1;
+    answered = -1;
+    polled = -1;
+    watermark = -1;
+    replayed = -1;
+    early_new = 0;
+    accepted_before = live_accepted;
+    for (int n = 0; n < stream_cycles; n++) begin
+      if (n == release_after) begin
+        release_line(line, 0);
+        released = cycle;
+      end
+
+      // one partial write, to the next stream line that is free
+      if (rwd_queue.size() == 0 && (percent >= 100 || chance(percent)))
+        for (int tries = 0; tries < lines; tries++) begin
+          longint target;
+          target = line + stride * longint'(first + next);
+          next = (next + 1) % lines;
+          if (!line_busy.exists(target)) begin
+            void'(partial_write(target));
+            break;
+          end
+        end
+
+      // first answer of the copy write, and WATERMARK a bound later
+      if (released >= 0 && answered < 0 && copy_answer_cycle.exists(line)) begin
+        answered = copy_answer_cycle[line];
+        for (int k = first; k < first + lines; k++)
+          if (line + stride * k > line && live_new.exists(line + stride * k)) early_new = 1;
+      end
+      if (answered >= 0 && polled < 0 && cycle >= answered + watermark_bound - 1) begin
+        poll_tag = watermark_read();
+        polled = cycle;
+      end
+      if (poll_tag >= 0 && requests[poll_tag].answered) begin
+        watermark = longint'(requests[poll_tag].answer_value[45:0]);
+        polled = requests[poll_tag].accept_cycle;
+        requests.delete(poll_tag);
+        poll_tag = -1;
+      end
+
+      if (replayed < 0 && !requests.exists(read_tag)) replayed = cycle;
+      step();
+    end
+    writes = writes_of(line);
+    $display("%s: %0d writes to the entry in %0d cycles, %0d copy writes of line %h", what,
+             live_accepted - accepted_before, stream_cycles, writes, line);
+    $display("%s: Cmp released in cycle %0d and on rp_ndr in cycle %0d, WATERMARK %h read in cycle %0d, held read answered in cycle %0d",
+             what, released, answered, watermark, polled, replayed);
+    if (poll_tag >= 0) begin
+      wait_request(poll_tag, 200);
+      requests.delete(poll_tag);
+    end
+
+    // checks
+    if (answered < 0)
+      fault($sformatf("%s: Cmp of the copy write of line %h not taken on rp_ndr in %0d cycles", what, line,
+                      stream_cycles - release_after));
+    if (writes != 1)
+      fault($sformatf("%s: line %h written %0d times by the copy under writes to other lines of its entry, expected once",
+                      what, line, writes));
+    if (answered >= 0 && watermark <= line)
+      fault($sformatf("%s: WATERMARK reads %h %0d cycles after the Cmp of the copy write of line %h, expected more",
+                      what, watermark, polled - answered, line));
+    if (replayed < 0)
+      fault($sformatf("%s: held read of line %h not answered while the stream ran", what, line));
+    else if (answered >= 0 && replayed - answered > replay_bound)
+      fault($sformatf("%s: held read of line %h answered %0d cycles after the Cmp of its copy write, more than %0d",
+                      what, line, replayed - answered, replay_bound));
+    if (early_new)
+      fault($sformatf("%s: a write to another line of entry %0d went to the new set before line %h was done",
+                      what, line[6:0], line));
+
+    for (int waited = 0; waited < 1000 && requests.exists(read_tag); waited++) step();
+    if (requests.exists(read_tag)) begin
+      fault($sformatf("%s: held read of line %h not answered 1000 cycles after the stream stopped", what, line));
+      give_up(read_tag);
+    end
+    wait_quiet(2000);
+  endtask
+
+  // A partial write to the line itself meets the completion of its copy
+  // write. The answer crosses rp_ndr at a swept distance from the write's
+  // west transfer, with the copy waiting at the line's entry, so that no
+  // other answer shares rp_ndr. A write held in S in the cycle that the
+  // answer is taken must make a redo, since it merges only in the next
+  // cycle. Each write must reach the new set, through a redo or after the
+  // line is done. The copy writes of the lines first + 130 * k are held from
+  // the start.
+  task automatic writes_at_completion(longint first, int distances[], string what);
+    int writes;
+    int counts[$];
+    int twice;
+    int once;
+    for (int k = 0; k < distances.size(); k++) begin
+      longint line;
+      logic [511:0] stored;
+      bit stored_poison;
+      longint answer;
+      int tag;
+      line = first + 130 * k;
+      wait_copy_state(line, COPY_WRITING);
+      wait_copy_at_entry(line, what);
+
+      // The target offers a released answer at the next falling edge, as the
+      // home agent does a queued request.
+      if (distances[k] < 0) begin
+        release_line(line, 0);
+        step(-distances[k]);
+        tag = partial_write(line);
+      end else begin
+        tag = partial_write(line);
+        step(distances[k]);
+        release_line(line, 0);
+      end
+      for (int waited = 0; waited < 200 && !copy_answer_cycle.exists(line); waited++) step();
+      answer = copy_answer_cycle.exists(line) ? copy_answer_cycle[line] : -1;
+      for (int waited = 0; waited < 400 && requests.exists(tag); waited++) step();
+      if (requests.exists(tag)) begin
+        fault($sformatf("%s: write of line %h not answered, with the copy answer %0d cycles after it", what, line,
+                        answer - accept_log[tag]));
+        give_up(tag);
+        unknown_line[line] = 1;
+      end
+      wait_copy_state(line, COPY_COMPLETE, 400);
+      step(20);
+      $display("%s: copy answer %0d cycles after the write's west transfer, %0d copy writes of line %h", what,
+               answer - accept_log[tag], writes_of(line), line);
+      writes = writes_of(line);
+      counts.push_back(writes);
+      if (writes < 1 || writes > 2)
+        fault($sformatf("%s: line %h written %0d times by the copy with one write to it, expected 1 or 2", what,
+                        line, writes_of(line)));
+      stored = new_set_line(line, stored_poison);
+      if (!unknown_line.exists(line) && (stored != line_expect(line) || stored_poison != line_expect_poison(line)))
+        fault($sformatf("%s: line %h in the new set lost a partial write taken %0d cycles before the copy answer (%0d copy writes)",
+                        what, line, answer - accept_log[tag], writes_of(line)));
+    end
+
+    // counted once the sweep is over, since some simulators fold counters
+    // kept across the waits above
+    twice = 0;
+    once = 0;
+    foreach (counts[k]) begin
+      if (counts[k] == 2) twice++;
+      if (counts[k] == 1) once++;
+    end
+    if (twice == 0 || once == 0)
+      fault($sformatf("%s: %0d writes made a redo and %0d did not, so the sweep missed the completion", what,
+                      twice, once));
+  endtask
+
+  // A partial write to line - 16,384 * steps meets the completion of the
+  // copy write of line, swept in the same way. The write shares the line's
+  // bits 13:0 but lies below the watermark or outside the range, so the line
+  // must be written once at every distance.
+  task automatic alias_at_completion(longint first, longint steps, int distances[], string what);
+    for (int k = 0; k < distances.size(); k++) begin
+      longint line;
+      longint target;
+      longint answer;
+      int tag;
+      int writes;
+      line = first + 130 * k;
+      target = line - 16384 * steps;
+      wait_copy_state(line, COPY_WRITING);
+      wait_copy_at_entry(line, what);
+      wait_line_free(target);
+
+      if (distances[k] < 0) begin
+        release_line(line, 0);
+        step(-distances[k]);
+        tag = partial_write(target);
+      end else begin
+        tag = partial_write(target);
+        step(distances[k]);
+        release_line(line, 0);
+      end
+      for (int waited = 0; waited < 200 && !copy_answer_cycle.exists(line); waited++) step();
+      answer = copy_answer_cycle.exists(line) ? copy_answer_cycle[line] : -1;
+      for (int waited = 0; waited < 400 && requests.exists(tag); waited++) step();
+      if (requests.exists(tag)) begin
+        fault($sformatf("%s: write of line %h not answered, with the copy answer of line %h %0d cycles after it",
+                        what, target, line, answer - accept_log[tag]));
+        give_up(tag);
+      end
+      wait_copy_state(line, COPY_COMPLETE, 400);
+      step(20);
+      writes = writes_of(line);
+      $display("%s: copy answer %0d cycles after the west transfer of the write to line %h, %0d copy writes of line %h",
+               what, answer - accept_log[tag], target, writes, line);
+      if (writes != 1)
+        fault($sformatf("%s: line %h written %0d times by the copy with one write to line %h taken %0d cycles before its answer, expected once",
+                        what, line, writes, target, answer - accept_log[tag]));
+    end
+  endtask
+
+  task automatic run_redo_stream();
+    longint base;
+    longint line;
+    int distances[];
+    latency_min = 3;
+    latency_max_model = 3;
+    setup_sets(make_set(8, 8, 0, 64'h0000_0000_7654_3210), make_set(3, 9, 1, 64'h0000_0000_0000_0ABC));
+    base = 64'h0000_0C40_0000 + 7;
+    distances = '{-2, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8};
+    hold_line[base + 300] = HOLD_COPY_WRITE;
+    hold_line[base + 2500] = HOLD_COPY_WRITE;
+    foreach (distances[k]) hold_line[base + 3700 + 130 * k] = HOLD_COPY_WRITE;
+    start_migration(base, base + 5300, 7'd21, 16'h0);
+    wait_copy_running();
+    stream_on_entry(base + 300, 128, 1, 16, 100, 50, 600, "write a cycle");
+    stream_on_entry(base + 2500, 128, 1, 8, 50, 50, 300, "write in half the cycles");
+    writes_at_completion(base + 3700, distances, "write to the line at its completion");
+    finish_migration();
+    commit_migration();
+
+    // Writes to lines 16,384 apart share bits 13:0 with the line but lie
+    // outside the window. The first two stream lines are in the range above
+    // ip and go to the old set, and the rest lie beyond MIG_LIMIT and go to
+    // the new set.
+    fresh_new_set();
+    base = 64'h0000_0C80_0000 + 11;
+    hold_line[base + 300] = HOLD_COPY_WRITE;
+    start_migration(base, base + 300 + 2 * 16384 + 64, 7'd22, 16'h0);
+    wait_copy_running();
+    stream_on_entry(base + 300, 16384, 1, 32, 100, 50, 600, "write a cycle outside the window");
+    finish_migration();
+    commit_migration();
+
+    // Lines 16,384 apart below the line share its bits 13:0 too. The range
+    // starts 16 such steps below the first held line, so its stream goes to
+    // 16 done lines below the watermark, the second to 32 lines below
+    // MIG_BASE, and the third to 16 of each. Single writes to such lines are
+    // then swept across the completion.
+    fresh_new_set();
+    base = 64'h0000_0D00_0000 + 5;
+    line = base + 16 * 16384 + 300;
+    distances = '{-1, 0, 1, 2, 3, 4};
+    hold_line[line] = HOLD_COPY_WRITE;
+    hold_line[line + 2200] = HOLD_COPY_WRITE;
+    hold_line[line + 4400] = HOLD_COPY_WRITE;
+    foreach (distances[k]) begin
+      hold_line[line + 6600 + 130 * k] = HOLD_COPY_WRITE;
+      hold_line[line + 7600 + 130 * k] = HOLD_COPY_WRITE;
+    end
+    start_migration(base, line + 8600, 7'd23, 16'h0);
+    wait_copy_running();
+    wait_copy_state(line, COPY_WRITING, 800000);
+    stream_on_entry(line, -16384, 1, 16, 100, 50, 600, "write a cycle to done lines below the watermark");
+    stream_on_entry(line + 2200, -16384, 17, 32, 100, 50, 600, "write a cycle below MIG_BASE");
+    stream_on_entry(line + 4400, -16384, 1, 32, 100, 50, 600, "write a cycle below the window");
+    alias_at_completion(line + 6600, 1, distances, "write to a done line below the watermark at the completion");
+    alias_at_completion(line + 7600, 20, distances, "write below MIG_BASE at the completion");
+    finish_migration();
+    commit_migration();
+    finish_repair_run();
+  endtask
diff --git a/tb/ire_tb_runs.svh b/tb/ire_tb_runs.svh
index a688bd9..7b5939c 100644
--- a/tb/ire_tb_runs.svh
+++ b/tb/ire_tb_runs.svh
@@ -1962,6 +1962,8 @@
       "copy_error_counts": cycle_limit = 240000;
       "copy_rewrite": cycle_limit = 20000;
       "copy_rewrite_budget": cycle_limit = 24000;
+      "window_top": cycle_limit = 6000;
+      "redo_stream": cycle_limit = 900000;
       default: cycle_limit = 40000;
     endcase
     case (test_name)
@@ -1979,6 +1981,8 @@
       "copy_error_counts": run_copy_error_counts();
       "copy_rewrite": run_copy_rewrite();
       "copy_rewrite_budget": run_copy_rewrite_budget();
+      "window_top": run_window_top();
+      "redo_stream": run_redo_stream();
       default: begin
         error($sformatf("unknown run %s", test_name));
         finish_run();
