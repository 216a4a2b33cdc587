--- a/tb/dhole_ire_tb.sv
+++ b/tb/dhole_ire_tb.sv
@@ -523,6 +523,165 @@
                        random512());
   endfunction
 
+  // ------------------------------------------------------------------
+  // copy error answers
+
+  // Targets answer the copy read or write of a planned line once with the
+  // planned opcode, or any copy request with the given percentage. A planned
+  // read error carries poison when its opcode is odd, so that runs can choose
+  // both.
+  logic [2:0] copy_read_answer[longint];
+  logic [2:0] copy_write_answer[longint];
+  int copy_read_error_pct = 0;
+  int copy_write_error_pct = 0;
+  logic [511:0] error_data[longint];
+  int copy_write_count[longint];
+
+  // dropped error answers, one a cycle, with the migration number of the tag
+  int flood_drs_left = 0;
+  int flood_ndr_left = 0;
+  logic [6:0] flood_mig_id = 0;
+
+  function automatic logic [2:0] error_opcode();
+    return 3'(1 + random_below(7));
+  endfunction
+
+  // Model of COPY_ERRORS, as the cycles in which counted answers were taken
+  // since the last clear. START clears the answers taken up to the cycle
+  // after its CfgWr crosses the west edge, which holds while nothing else is
+  // in the pipeline. Runs that cannot promise that leave copy_error_exact
+  // clear, and the cut may then lie anywhere up to the CfgWr's answer.
+  longint read_error_cycles[$];
+  longint write_error_cycles[$];
+  logic [6:0] error_mig_id = 0;
+  longint error_clear_low = -1;
+  longint error_clear_high = -1;
+  longint saved_clear_low = -1;
+  longint saved_clear_high = -1;
+  bit start_in_flight = 0;
+  longint start_accept_cycle = -1;
+  bit copy_error_exact = 0;
+  longint copy_error_checks = 0;
+
+  // counted error answers of the copy's own requests, by line, since START
+  int read_errors_of_line[longint];
+  int write_errors_of_line[longint];
+
+  function automatic void note_copy_answer(bit on_ndr, logic [15:0] tag, logic [2:0] opcode, bit stale,
+                                           longint line);
+    if (!core_rst_n || !tag[15] || opcode == 3'h0 || tag[14] != on_ndr || tag[13:7] != error_mig_id) return;
+    if (on_ndr) write_error_cycles.push_back(cycle);
+    else read_error_cycles.push_back(cycle);
+    if (stale) return;
+    if (on_ndr) write_errors_of_line[line] = write_errors_of_line.exists(line) ? write_errors_of_line[line] + 1 : 1;
+    else read_errors_of_line[line] = read_errors_of_line.exists(line) ? read_errors_of_line[line] + 1 : 1;
+  endfunction
+
+  function automatic void drop_errors_through(longint last);
+    while (read_error_cycles.size() > 0 && read_error_cycles[0] <= last) void'(read_error_cycles.pop_front());
+    while (write_error_cycles.size() > 0 && write_error_cycles[0] <= last) void'(write_error_cycles.pop_front());
+  endfunction
+
+  function automatic void reset_copy_errors();
+    read_error_cycles.delete();
+    write_error_cycles.delete();
+    read_errors_of_line.delete();
+    write_errors_of_line.delete();
+    error_mig_id = 0;
+    error_clear_low = -1;
+    error_clear_high = -1;
+    start_in_flight = 0;
+    start_accept_cycle = -1;
+  endfunction
+
+  // saturated count of answers taken after one cycle and before another
+  function automatic longint errors_between(bit write, longint first_after, longint last_before);
+    longint count;
+    count = 0;
+    if (write) begin
+      foreach (write_error_cycles[i])
+        if (write_error_cycles[i] > first_after && write_error_cycles[i] < last_before) count++;
+    end else begin
+      foreach (read_error_cycles[i])
+        if (read_error_cycles[i] > first_after && read_error_cycles[i] < last_before) count++;
+    end
+    return count < 65535 ? count : 65535;
+  endfunction
+
+  function automatic bit is_start_write(request_t request);
+    return request.kind == KIND_CFG_WRITE && request.address[9:3] == 7'(REG_CTRL) && request.data[1:0] == 2'b01;
+  endfunction
+
+  function automatic void start_taken(longint taken);
+    saved_clear_low = error_clear_low;
+    saved_clear_high = error_clear_high;
+    error_clear_low = taken + 1;
+    error_clear_high = copy_error_exact ? taken + 1 : 64'sh7FFF_FFFF_FFFF_FFFF;
+    start_in_flight = 1;
+    start_accept_cycle = taken;
+    read_errors_of_line.delete();
+    write_errors_of_line.delete();
+  endfunction
+
+  function automatic void start_answered(logic [2:0] opcode);
+    start_in_flight = 0;
+    if (opcode != RSP_CMP) begin
+      error_clear_low = saved_clear_low;
+      error_clear_high = saved_clear_high;
+      return;
+    end
+    if (!copy_error_exact) error_clear_high = cycle;
+    drop_errors_through(error_clear_low);
+  endfunction
+
+  // A read taken at the west edge in cycle c sees the answers taken before c.
+  function automatic void check_copy_errors(longint taken, logic [2:0] opcode, logic [63:0] value);
+    longint low;
+    longint high;
+    longint got;
+    if (opcode !== RSP_CMP || $isunknown(value)) begin
+      error($sformatf("CfgRd of COPY_ERRORS answered with opcode %0d value %h", opcode, value));
+      return;
+    end
+    if (!copy_error_exact && (start_in_flight || taken < start_accept_cycle)) return;
+    copy_error_checks++;
+    for (int kind = 0; kind < 2; kind++) begin
+      low = errors_between(kind[0], error_clear_high, taken);
+      high = errors_between(kind[0], error_clear_low, cycle);
+      got = longint'(value[16 * kind +: 16]);
+      if (copy_error_exact ? got != low : (got < low || got > high))
+        error($sformatf("COPY_ERRORS %s count %0d, expected %0d%s", kind ? "write" : "read", got, low,
+                        copy_error_exact ? "" : $sformatf(" to %0d", high)));
+    end
+    if (value[63:32] != 0) error($sformatf("COPY_ERRORS reserved bits set: %h", value));
+  endfunction
+
+  // Old data that comes with an error opcode is taken as poisoned. The home
+  // agent's view of the line becomes that data under the bytes of a held
+  // write, poisoned unless the write covers the line, and a read held on the
+  // line will return it.
+  function automatic void take_error_data(longint line, logic [511:0] data);
+    logic [63:0] merged;
+    error_data[line] = data;
+    if (unknown_line.exists(line)) return;
+    merged = '0;
+    foreach (requests[tag])
+      if (requests[tag].kind == KIND_WRITE && requests[tag].accepted && !requests[tag].east_seen
+          && !requests[tag].abandoned && longint'(line_of(requests[tag].address)) == line)
+        merged = requests[tag].byte_en;
+    expect_data[line] = merge_bytes(data, line_expect(line), merged);
+    if (!(&merged)) expect_poison[line] = 1;
+    foreach (requests[tag])
+      if (requests[tag].kind == KIND_READ && requests[tag].accepted && !requests[tag].east_seen
+          && !requests[tag].abandoned && longint'(line_of(requests[tag].address)) == line) begin
+        requests[tag].expect_data = expect_data[line];
+        requests[tag].expect_poison = expect_poison[line];
+      end
+  endfunction
+
+  // ------------------------------------------------------------------
+  // home agent view of the steering
+
   // expected set of a live request, fixed at acceptance where the state allows
   function automatic int expected_set(longint line);
     case (phase)
@@ -555,6 +714,7 @@
     trace(line, $sformatf("west takes kind %0d tag %h byte_en %h poison %0d", request.kind, tag,
                           request.byte_en, request.poison));
     request.behind_copy = phase == PHASE_RUN && copy_state.exists(line);
+    if (is_start_write(request)) start_taken(cycle);
     if (request.kind == KIND_WRITE && migration_active && in_range(line)) written_since_start[line] = 1;
     if (request.kind == KIND_READ) begin
       request.expect_data = line_expect(line);
@@ -824,6 +984,8 @@
     if (request.kind == KIND_CFG_WRITE) begin
       if (ha_ndr_opcode != RSP_CMP && ha_ndr_opcode != RSP_ERR)
         error($sformatf("CfgWr tag %h answered with opcode %0d", ha_ndr_tag, ha_ndr_opcode));
+      if (is_start_write(request)) start_answered(ha_ndr_opcode);
+      if (request.address[9:3] == 7'(REG_MIG_ID) && ha_ndr_opcode == RSP_CMP) error_mig_id = request.data[6:0];
       request.answered = 1;
       request.answer_opcode = ha_ndr_opcode;
       requests[tag] = request;
@@ -873,6 +1035,8 @@
         error($sformatf("CfgRd tag %h answered with opcode %0d", ha_drs_tag, ha_drs_opcode));
       if (ha_drs_opcode == RSP_ERR && ha_drs_data[63:0] != 0)
         error($sformatf("CfgRd tag %h error carries data %h", ha_drs_tag, ha_drs_data[63:0]));
+      if (request.address[9:3] == 7'(REG_COPY_ERRORS))
+        check_copy_errors(request.accept_cycle, ha_drs_opcode, ha_drs_data[63:0]);
       request.answered = 1;
       request.answer_opcode = ha_drs_opcode;
       request.answer_value = ha_drs_data[63:0];
@@ -954,6 +1118,7 @@
   bit hold_class_on[5];
   int hold_line[longint];
   int live_opcode_pct = 20;
+  int live_opcode_span = 2;
 
   // A target applies a write when its completion is taken, and a read takes
   // its data when the request is taken. A copy read that passes a live write
@@ -1018,18 +1183,35 @@
 
   // A copy response that the engine must take and drop. It is marked stale
   // so that the bench's own view of the copy ignores it.
-  function automatic void inject_response(bit on_ndr, logic [15:0] tag);
+  function automatic void inject_answer(bit on_ndr, logic [15:0] tag, logic [2:0] opcode, int poison = -1);
     response_t response;
     response = new_response(tag, HOLD_COPY_READ, -1);
     response.held = 0;
     response.stale = 1;
     response.due = cycle;
+    response.opcode = opcode;
     response.data = random512();
     response.poison = chance(50);
+    if (poison >= 0) response.poison = poison[0];
     if (on_ndr) ndr_pending.push_back(response);
     else drs_pending.push_back(response);
   endfunction
 
+  function automatic void inject_response(bit on_ndr, logic [15:0] tag);
+    inject_answer(on_ndr, tag, 3'h0);
+  endfunction
+
+  function automatic response_t flood_answer(bit write);
+    response_t response;
+    response = new_response({1'b1, write, flood_mig_id, 7'(random_below(128))}, HOLD_COPY_READ, -2);
+    response.held = 0;
+    response.stale = 1;
+    response.opcode = error_opcode();
+    response.data = random512();
+    response.poison = chance(50);
+    return response;
+  endfunction
+
   function automatic void release_stale();
     foreach (ndr_pending[i])
       if (ndr_pending[i].stale) begin
@@ -1080,6 +1262,7 @@
     longint line;
     ndr_transfers++;
     trace(response.line, $sformatf("rp_ndr tag %h taken%s", response.tag, response.stale ? " (stale)" : ""));
+    note_copy_answer(1, response.tag, response.opcode, response.stale, response.line);
     if (response.apply) begin
       storage_write(response.key, response.write_data, response.write_byte_en, response.write_poison);
       packed_store(response.set_id, response.key);
@@ -1100,8 +1283,10 @@
     drs_transfers++;
     if (!response.tag[15]) east_taken_cycle[int'(response.tag)] = cycle;
     trace(response.line, $sformatf("rp_drs tag %h taken%s", response.tag, response.stale ? " (stale)" : ""));
+    note_copy_answer(0, response.tag, response.opcode, response.stale, response.line);
     if (response.tag[15] && !response.stale && copy_state.exists(response.line)
         && copy_state[response.line] == COPY_READING) begin
+      if (response.opcode != 3'h0) take_error_data(response.line, response.data);
       copy_state[response.line] = COPY_FILLED;
       copy_data_cycle[response.line] = cycle;
     end
@@ -1117,6 +1302,16 @@
       drs_active = 0;
       drs_booked = 0;
     end
+    if (!ndr_active && flood_ndr_left > 0) begin
+      ndr_out = flood_answer(1);
+      ndr_active = 1;
+      flood_ndr_left--;
+    end
+    if (!drs_active && flood_drs_left > 0) begin
+      drs_out = flood_answer(0);
+      drs_active = 1;
+      flood_drs_left--;
+    end
     if (!ndr_active && !chance(response_gap_pct)) begin
       index = pick_due(ndr_pending);
       if (index >= 0) begin
@@ -1158,7 +1353,7 @@
 
   function automatic logic [2:0] live_response_opcode();
     if (!chance(live_opcode_pct)) return 3'h0;
-    return 3'(1 + random_below(2));
+    return 3'(1 + random_below(live_opcode_span));
   endfunction
 
   // ------------------------------------------------------------------
@@ -1298,6 +1493,15 @@
     response.data = storage_get(storage_key(set_generation[rp_req_set], rp_req_port, line), poison);
     response.data = packed_get(rp_req_set, rp_req_port, line, response.data, poison);
     response.poison = poison;
+    if (copy_read_answer.exists(line)) begin
+      response.opcode = copy_read_answer[line];
+      response.poison = copy_read_answer[line][0];
+      copy_read_answer.delete(line);
+    end else if (copy_read_error_pct > 0 && chance(copy_read_error_pct)) begin
+      response.opcode = error_opcode();
+      response.poison = chance(50);
+    end
+    if (response.opcode != 3'h0) response.data = random512();
     drs_pending.push_back(response);
   endfunction
 
@@ -1387,8 +1591,15 @@
     copy_written[line] = 1;
     if (line > last_copy_write) last_copy_write = line;
     copy_writes++;
+    copy_write_count[line] = copy_write_count.exists(line) ? copy_write_count[line] + 1 : 1;
     if (log_copy_writes) copy_write_log.push_back(cycle);
     response = new_response(rp_rwd_tag, HOLD_COPY_WRITE, line);
+    if (copy_write_answer.exists(line)) begin
+      response.opcode = copy_write_answer[line];
+      copy_write_answer.delete(line);
+    end else if (copy_write_error_pct > 0 && chance(copy_write_error_pct)) begin
+      response.opcode = error_opcode();
+    end
     response.set_id = rp_rwd_set;
     response.apply = 1;
     response.key = storage_key(set_generation[rp_rwd_set], rp_rwd_port, line);
@@ -1713,6 +1924,7 @@
     old_set = '{ways: 5'd1, granularity: 4'd8, set_id: 1'b0, ports: 64'd0};
     new_set = old_set;
     mig_id = 0;
+    reset_copy_errors();
     migration_active = 0;
     phase = PHASE_IDLE;
     watermark_known = -1;
--- a/tb/ire_bench_pkg.sv
+++ b/tb/ire_bench_pkg.sv
@@ -27,8 +27,9 @@
   localparam int REG_NEW_SET = 11;
   localparam int REG_NEW_PORTS = 12;
   localparam int REG_LINES_COPIED = 13;
+  localparam int REG_COPY_ERRORS = 14;
 
-  localparam logic [63:0] ID_VALUE = 64'h0000_0001_4952_4500;
+  localparam logic [63:0] ID_VALUE = 64'h0000_0002_4952_4500;
 
   // engine states
   localparam int STATE_IDLE = 0;
--- a/tb/ire_tb_copy_errors.svh
+++ b/tb/ire_tb_copy_errors.svh
@@ -0,0 +1,838 @@
+// Runs of the copy error answers and COPY_ERRORS
+
+  // ------------------------------------------------------------------
+  // helpers
+
+  int counted_reads = 0;
+  int counted_writes = 0;
+
+  task automatic read_copy_errors(output int reads, output int writes);
+    logic [63:0] value;
+    logic [2:0] opcode;
+    cfg_read(REG_COPY_ERRORS, value, opcode);
+    reads = int'(value[15:0]);
+    writes = int'(value[31:16]);
+  endtask
+
+  function automatic int saturated(int count);
+    return count < 65535 ? count : 65535;
+  endfunction
+
+  // Both counts must have moved by exactly these steps since the last read.
+  task automatic expect_error_steps(int read_step, int write_step, string what);
+    int reads;
+    int writes;
+    read_copy_errors(reads, writes);
+    if (reads != saturated(counted_reads + read_step) || writes != saturated(counted_writes + write_step))
+      error($sformatf("%s: COPY_ERRORS reads %0d and writes %0d, expected %0d and %0d", what, reads, writes,
+                      saturated(counted_reads + read_step), saturated(counted_writes + write_step)));
+    counted_reads = reads;
+    counted_writes = writes;
+  endtask
+
+  // Injected answers compete with the targets' own, so a run waits until
+  // they are taken before it moves the entries on.
+  task automatic wait_injected(int limit = 500);
+    int waited;
+    bit left;
+    for (waited = 0; waited <= limit; waited++) begin
+      left = (drs_active && drs_out.stale) || (ndr_active && ndr_out.stale);
+      foreach (drs_pending[i]) if (drs_pending[i].stale && !drs_pending[i].held) left = 1;
+      foreach (ndr_pending[i]) if (ndr_pending[i].stale && !ndr_pending[i].held) left = 1;
+      if (!left) return;
+      step();
+    end
+    error($sformatf("injected answers not taken after %0d cycles", limit));
+  endtask
+
+  // A count read after WATERMARK covers the error answers of every line
+  // below the watermark read.
+  task automatic read_counts_behind_watermark();
+    longint watermark;
+    longint issue;
+    int reads;
+    int writes;
+    int reads_below;
+    int writes_below;
+    read_pointers(watermark, issue);
+    read_copy_errors(reads, writes);
+    reads_below = 0;
+    writes_below = 0;
+    foreach (read_errors_of_line[line]) if (line < watermark) reads_below += read_errors_of_line[line];
+    foreach (write_errors_of_line[line]) if (line < watermark) writes_below += write_errors_of_line[line];
+    if (reads < saturated(reads_below) || writes < saturated(writes_below))
+      error($sformatf("COPY_ERRORS reads %0d and writes %0d after WATERMARK %h, with %0d and %0d below it",
+                      reads, writes, watermark, reads_below, writes_below));
+  endtask
+
+  task automatic wait_floods();
+    while (flood_drs_left > 0 || flood_ndr_left > 0 || drs_active || ndr_active) step();
+  endtask
+
+  function automatic logic [511:0] new_set_line(longint line, output bit poison);
+    return storage_get(storage_key(set_generation[new_set.set_id], decode_port({46'(line), 6'd0}, new_set),
+                                   line), poison);
+  endfunction
+
+  function automatic void expect_new_line(longint line, logic [511:0] data, bit poison, string what);
+    bit stored_poison;
+    logic [511:0] stored;
+    stored = new_set_line(line, stored_poison);
+    if (stored != data) error($sformatf("%s: line %h in the new set holds other data", what, line));
+    else if (stored_poison != poison)
+      error($sformatf("%s: line %h in the new set has poison %0d, expected %0d", what, line, stored_poison,
+                      poison));
+  endfunction
+
+  function automatic void expect_line_as_seen(longint line, string what);
+    expect_new_line(line, line_expect(line), line_expect_poison(line), what);
+  endfunction
+
+  task automatic wait_lines_copied(longint lines[$]);
+    foreach (lines[i]) wait_copy_state(lines[i], COPY_COMPLETE);
+    wait_quiet();
+  endtask
+
+  // The new set takes the other SET_ID, as firmware must give it after a COMMIT.
+  task automatic fresh_new_set();
+    program_set(0, make_set(8, 8, !old_set.set_id, 64'h0000_0000_7654_3210));
+  endtask
+
+  task automatic hold_old_data();
+    hold_class_on[HOLD_COPY_READ] = 1;
+    step(latency_max_model + 4);
+  endtask
+
+  // ------------------------------------------------------------------
+  // error answers of copy reads
+
+  // Held writes merge well before the old data comes with an error opcode
+  // (the last line has none), so every line reaches the new set poisoned,
+  // with the write's bytes over the answer's data.
+  task automatic errors_on_reading_entries();
+    longint first;
+    longint lines[$];
+    logic [511:0] data[4];
+    logic [63:0] byte_en[4];
+    logic [2:0] opcodes[4];
+    traffic_on = 0;
+    wait_quiet();
+    opcodes = '{3'h7, 3'h2, 3'h4, 3'h1};
+    first = copied_run(front_estimate + 40, 12);
+    for (int k = 0; k < 4; k++) begin
+      lines.push_back(first + 3 * k);
+      hold_line[first + 3 * k] = HOLD_COPY_READ;
+      copy_read_answer[first + 3 * k] = opcodes[k];
+    end
+
+    foreach (lines[k]) begin
+      int tag;
+      wait_copy_state(lines[k], COPY_READING);
+      data[k] = '0;
+      byte_en[k] = '0;
+      if (k < 3) begin
+        tag = issue_write(lines[k], 0, k == 1);
+        data[k] = requests[tag].data;
+        byte_en[k] = requests[tag].byte_en;
+        wait_accepted(tag);
+        step(8);
+      end
+      release_line(lines[k], 0);
+    end
+
+    wait_lines_copied(lines);
+    foreach (lines[k])
+      expect_new_line(lines[k], merge_bytes(error_data[lines[k]], data[k], byte_en[k]), 1,
+                      "error answer on a READING entry");
+    expect_error_steps(4, 0, "error answers on READING entries");
+  endtask
+
+  // A full-line merge ahead of the error answer leaves nothing to fill, so
+  // the write's data and poison stay, whatever the answer's poison bit.
+  task automatic errors_after_full_merges();
+    longint first;
+    longint lines[$];
+    logic [511:0] data[3];
+    bit poison[3];
+    logic [2:0] opcodes[3];
+    traffic_on = 0;
+    wait_quiet();
+    opcodes = '{3'h7, 3'h2, 3'h3};
+    first = copied_run(front_estimate + 40, 9);
+    for (int k = 0; k < 3; k++) begin
+      lines.push_back(first + 3 * k);
+      hold_line[first + 3 * k] = HOLD_COPY_READ;
+      copy_read_answer[first + 3 * k] = opcodes[k];
+    end
+
+    foreach (lines[k]) begin
+      int tag;
+      wait_copy_state(lines[k], COPY_READING);
+      tag = issue_write(lines[k], 1, k == 1);
+      data[k] = requests[tag].data;
+      poison[k] = requests[tag].poison;
+      wait_accepted(tag);
+      step(8);
+      release_line(lines[k], 0);
+    end
+
+    wait_lines_copied(lines);
+    foreach (lines[k]) expect_new_line(lines[k], data[k], poison[k], "error answer after a full-line merge");
+    expect_error_steps(3, 0, "error answers after full-line merges");
+  endtask
+
+  // The error answer crosses rp_drs from three cycles before the held
+  // write's west transfer to eight after it, for a partial and a full-line
+  // write at each offset, so that at one offset the old data meets the merge
+  // at the entry. Either order gives the same line. The lines follow the last
+  // copy read without a gap, because copy writes leave in line order, and a
+  // line left READING would keep every held write waiting.
+  task automatic errors_at_merge_cycle();
+    longint first;
+    longint lines[$];
+    logic [511:0] data[24];
+    logic [63:0] byte_en[24];
+    bit poison[24];
+    traffic_on = 0;
+    wait_quiet();
+    first = copied_run(last_copy_read + 1, 24);
+    for (int k = 0; k < 24; k++) begin
+      lines.push_back(first + k);
+      copy_read_answer[first + k] = 3'(1 + k % 7);
+    end
+    hold_old_data();
+
+    foreach (lines[k]) begin
+      int tag;
+      int offset;
+      bit full;
+      bit write_poison;
+      offset = k / 2 - 3;
+      full = k % 2 == 1;
+      write_poison = k % 6 == 2 || k % 6 == 3;
+      wait_copy_state(lines[k], COPY_READING);
+      if (offset <= 0) begin
+        release_line(lines[k], 0);
+        step(-offset);
+        tag = issue_write(lines[k], full, write_poison);
+      end else begin
+        tag = issue_write(lines[k], full, write_poison);
+        wait_accepted(tag);
+        release_line(lines[k], offset);
+      end
+      data[k] = requests[tag].data;
+      byte_en[k] = requests[tag].byte_en;
+      poison[k] = requests[tag].poison;
+      wait_accepted(tag);
+      step(12);
+    end
+
+    release_class(HOLD_COPY_READ, 40);
+    wait_lines_copied(lines);
+    foreach (lines[k])
+      if (&byte_en[k]) expect_new_line(lines[k], data[k], poison[k], "full-line merge against an error answer");
+      else expect_new_line(lines[k], merge_bytes(error_data[lines[k]], data[k], byte_en[k]), 1,
+                           "partial merge against an error answer");
+    expect_error_steps(24, 0, "error answers around merges");
+  endtask
+
+  // ------------------------------------------------------------------
+  // error answers of copy writes
+
+  // An error completion alone, with a read held on the line, then on the
+  // first write of a redo, on both writes, and on the second only.
+  task automatic write_errors_at_redo();
+    longint first;
+    longint lines[$];
+    int writes_expected[4];
+    traffic_on = 0;
+    wait_quiet();
+    first = copied_run(front_estimate + 40, 8);
+    for (int k = 0; k < 4; k++) begin
+      lines.push_back(first + 2 * k);
+      hold_line[first + 2 * k] = HOLD_COPY_WRITE;
+    end
+    copy_write_answer[lines[0]] = 3'h7;
+    copy_write_answer[lines[1]] = 3'h3;
+    copy_write_answer[lines[2]] = 3'h5;
+    writes_expected = '{1, 2, 2, 2};
+
+    foreach (lines[k]) begin
+      int tag;
+      wait_copy_state(lines[k], COPY_WRITING);
+      if (k == 2) copy_write_answer[lines[k]] = 3'h1;
+      if (k == 3) copy_write_answer[lines[k]] = 3'h6;
+      if (k == 0) tag = issue_read(lines[k]);
+      else tag = issue_write(lines[k], k == 2, k == 3);
+      wait_accepted(tag);
+      step(8);
+      if (requests.exists(tag) && requests[tag].east_seen)
+        error($sformatf("request to line %h left east while the copy write was out", lines[k]));
+      release_line(lines[k], 0);
+    end
+
+    wait_lines_copied(lines);
+    foreach (lines[k]) begin
+      if (copy_write_count[lines[k]] != writes_expected[k])
+        error($sformatf("line %h written %0d times by the copy, expected %0d", lines[k],
+                        copy_write_count[lines[k]], writes_expected[k]));
+      expect_line_as_seen(lines[k], "copy write answered with an error");
+    end
+    expect_error_steps(0, 5, "error answers of copy writes");
+  endtask
+
+  // ------------------------------------------------------------------
+  // answers that are dropped
+
+  // Error answers with another migration number, on the wrong channel, or
+  // for an entry that waits for something else. Only the last kind counts,
+  // and none completes, fills or poisons an entry.
+  task automatic stray_error_answers();
+    longint first;
+    longint lines[$];
+    int held_reads[$];
+    traffic_on = 0;
+    wait_quiet();
+    first = copied_run(front_estimate + 40, 8);
+    for (int j = 0; j < 8; j++) begin
+      lines.push_back(first + j);
+      hold_line[first + j] = j < 4 ? HOLD_COPY_WRITE : HOLD_COPY_READ;
+    end
+
+    foreach (lines[j]) begin
+      logic [15:0] read_tag;
+      logic [15:0] write_tag;
+      read_tag = {1'b1, 1'b0, mig_id, 7'(lines[j])};
+      write_tag = {1'b1, 1'b1, mig_id, 7'(lines[j])};
+      wait_copy_state(lines[j], j < 4 ? COPY_WRITING : COPY_READING);
+      if (j >= 1 && j < 4) held_reads.push_back(issue_read(lines[j]));
+      case (j)
+        0: inject_answer(0, read_tag, 3'h7, 1);
+        1: inject_answer(1, {1'b1, 1'b1, mig_id + 7'd1, 7'(lines[j])}, 3'h7);
+        2: inject_answer(1, read_tag, 3'h5);
+        3: begin
+          inject_answer(1, {1'b1, 1'b1, mig_id ^ 7'h40, 7'(lines[j])}, 3'h2);
+          inject_answer(1, {1'b1, 1'b1, mig_id - 7'd1, 7'(lines[j])}, 3'h1);
+        end
+        4: inject_answer(0, write_tag, 3'h7, 1);
+        5: inject_answer(0, {1'b1, 1'b0, mig_id + 7'd1, 7'(lines[j])}, 3'h3, 1);
+        6: inject_answer(1, write_tag, 3'h4);
+        default: inject_answer(1, read_tag, 3'h6);
+      endcase
+    end
+
+    // reads of WRITING lines stay held
+    wait_injected();
+    step(40);
+    foreach (held_reads[i])
+      if (!requests.exists(held_reads[i]) || requests[held_reads[i]].east_seen)
+        error($sformatf("read of line %h answered before its copy write completed", lines[i + 1]));
+    expect_error_steps(1, 1, "stale, misrouted and duplicate error answers");
+
+    foreach (lines[j]) release_line(lines[j], 0);
+    wait_lines_copied(lines);
+    foreach (lines[j]) expect_line_as_seen(lines[j], "line after dropped error answers");
+  endtask
+
+  // Read error answers for FILLED entries, and write error answers for two
+  // of them, while rp_rwd is stopped. The lowest FILLED lines are left out,
+  // because their copy writes may already be decided.
+  task automatic duplicates_on_filled_entries();
+    longint lines[$];
+    int skipped;
+    traffic_on = 0;
+    wait_quiet();
+    east_stall_rwd = 1;
+    step(120);
+    skipped = 0;
+    foreach (copy_state[line])
+      if (copy_state[line] == COPY_FILLED && lines.size() < 6) begin
+        if (skipped < 4) skipped++;
+        else lines.push_back(line);
+      end
+    if (lines.size() < 6) error($sformatf("only %0d FILLED entries to answer twice", lines.size()));
+
+    foreach (lines[i])
+      if (i < 4) inject_answer(0, {1'b1, 1'b0, mig_id, 7'(lines[i])}, error_opcode(), 1);
+      else inject_answer(1, {1'b1, 1'b1, mig_id, 7'(lines[i])}, error_opcode());
+    wait_injected();
+    east_stall_rwd = 0;
+
+    wait_lines_copied(lines);
+    foreach (lines[i]) begin
+      expect_line_as_seen(lines[i], "FILLED entry answered twice");
+      if (copy_write_count[lines[i]] != 1)
+        error($sformatf("line %h written %0d times after a duplicate answer", lines[i],
+                        copy_write_count[lines[i]]));
+    end
+    expect_error_steps(4, 2, "duplicate error answers for FILLED entries");
+  endtask
+
+  // The copy is parked on the entry of a held line, so the entries of the
+  // lines after it stay FREE while they are answered, and the lines 128
+  // further on that reuse them must still be copied clean.
+  task automatic duplicates_on_free_entries();
+    longint parked;
+    longint lines[$];
+    longint next_lines[$];
+    traffic_on = 0;
+    wait_quiet();
+    parked = copied_run(front_estimate + 20, 1);
+    hold_line[parked] = HOLD_COPY_WRITE;
+    for (int waited = 0; waited < 3000 && last_copy_read < parked + 127; waited++) step();
+    step(latency_max_model + 20);
+    for (longint line = parked + 10; line < parked + 100 && lines.size() < 3; line++)
+      if (copy_state.exists(line) && copy_state[line] == COPY_COMPLETE && !live_new.exists(line + 128))
+        lines.push_back(line);
+    if (lines.size() < 3) error("no FREE entries found behind the parked copy");
+
+    foreach (lines[i]) begin
+      if (i != 1) inject_answer(0, {1'b1, 1'b0, mig_id, 7'(lines[i])}, error_opcode(), 1);
+      if (i != 0) inject_answer(1, {1'b1, 1'b1, mig_id, 7'(lines[i])}, error_opcode());
+      next_lines.push_back(lines[i] + 128);
+    end
+    wait_injected();
+    expect_error_steps(2, 2, "error answers for FREE entries");
+
+    release_line(parked, 0);
+    wait_lines_copied(next_lines);
+    foreach (next_lines[i]) expect_line_as_seen(next_lines[i], "line copied after an answer to its FREE entry");
+  endtask
+
+  // ------------------------------------------------------------------
+  // live traffic and the register
+
+  // Every error opcode on live responses, with tags on both sides of bit 14
+  task automatic live_error_responses();
+    traffic_on = 0;
+    wait_quiet();
+    live_opcode_pct = 100;
+    live_opcode_span = 7;
+    next_tag = 16384 - 300;
+    clear_regions();
+    region_weight[REGION_OUTSIDE] = 40;
+    region_weight[REGION_BEHIND] = 40;
+    region_weight[REGION_FRONT] = 20;
+    traffic_serial = 0;
+    traffic_rate = 60;
+    traffic_write_pct = 50;
+    traffic_full_pct = 30;
+    traffic_poison_pct = 30;
+    traffic_on = 1;
+    step(1200);
+    traffic_on = 0;
+    wait_quiet();
+    live_opcode_pct = 20;
+    live_opcode_span = 2;
+    traffic_poison_pct = 0;
+    expect_error_steps(0, 0, "live responses with error opcodes");
+  endtask
+
+  task automatic copy_errors_register(string when);
+    logic [63:0] value;
+    logic [2:0] opcode;
+    logic [63:0] upper;
+    int indexes[$];
+    int tag;
+    cfg_expect_read(REG_ID, ID_VALUE, "ID");
+    cfg_read(15, value, opcode);
+    if (opcode != RSP_ERR) error($sformatf("CfgRd of index 15 answered %0d %s", opcode, when));
+    cfg_expect_write(15, random64(), RSP_ERR, "index 15");
+
+    // index 14 with one more index bit
+    indexes = '{30, 46, 78};
+    foreach (indexes[i]) begin
+      cfg_read(indexes[i], value, opcode);
+      if (opcode != RSP_ERR) error($sformatf("CfgRd of index %0d answered %0d %s", indexes[i], opcode, when));
+    end
+
+    // refused writes
+    cfg_expect_write(REG_COPY_ERRORS, random64(), RSP_ERR, "COPY_ERRORS");
+    cfg_expect_write(REG_COPY_ERRORS, 64'h0, RSP_ERR, "COPY_ERRORS");
+    cfg_expect_write(REG_COPY_ERRORS, 64'hFFFF_FFFF, RSP_ERR, "COPY_ERRORS");
+    expect_error_steps(0, 0, $sformatf("COPY_ERRORS after refused writes %s", when));
+
+    // upper address bits
+    upper = random64();
+    tag = new_request(KIND_CFG_READ, OP_CFG, {upper[41:0], 7'(REG_COPY_ERRORS), 3'(random_below(8))}, '0, 0,
+                      '0);
+    wait_request(tag);
+    if (requests[tag].answer_opcode != RSP_CMP
+        || requests[tag].answer_value != {32'd0, 16'(counted_writes), 16'(counted_reads)})
+      error($sformatf("CfgRd of COPY_ERRORS with upper address bits set read %h", requests[tag].answer_value));
+    requests.delete(tag);
+  endtask
+
+  // Error answers at random under live traffic, to DONE, so that the line
+  // by line check of the new set covers merges against error data too.
+  task automatic random_error_answers();
+    copy_error_exact = 0;
+    copy_read_error_pct = 15;
+    copy_write_error_pct = 15;
+    clear_regions();
+    region_weight[REGION_FRONT] = 40;
+    region_weight[REGION_RANGE] = 20;
+    region_weight[REGION_OUTSIDE] = 20;
+    region_weight[REGION_BEHIND] = 20;
+    traffic_serial = 0;
+    traffic_rate = 50;
+    traffic_write_pct = 50;
+    traffic_full_pct = 30;
+    traffic_poison_pct = 10;
+    traffic_on = 1;
+    for (int i = 0; i < 8; i++) begin
+      step(150);
+      read_counts_behind_watermark();
+    end
+    finish_migration();
+    copy_read_error_pct = 0;
+    copy_write_error_pct = 0;
+    traffic_poison_pct = 0;
+    copy_error_exact = 1;
+    read_copy_errors(counted_reads, counted_writes);
+    $display("copy_errors: %0d read and %0d write error answers counted by DONE", counted_reads, counted_writes);
+  endtask
+
+  task automatic run_copy_errors();
+    longint base;
+    latency_min = 8;
+    latency_max_model = 60;
+    copy_error_exact = 1;
+    setup_sets(make_set(4, 9, 0, 64'h0000_0000_0000_2130), make_set(6, 8, 1, 64'h0000_0000_0054_3210));
+    copy_errors_register("after reset");
+
+    base = 46'h0000_0D00_0000 + 29;
+    start_migration(base, base + 4000, 7'd45, 16'h0);
+    wait_copy_running();
+    step(200);
+    errors_on_reading_entries();
+    errors_after_full_merges();
+    errors_at_merge_cycle();
+    write_errors_at_redo();
+    stray_error_answers();
+    duplicates_on_filled_entries();
+    duplicates_on_free_entries();
+    live_error_responses();
+    copy_errors_register("during a migration");
+    $display("copy_errors: directed cases done at cycle %0d", cycle);
+
+    random_error_answers();
+    commit_migration();
+    $display("copy_errors: %0d reads of COPY_ERRORS checked", copy_error_checks);
+    finish_run();
+  endtask
+
+  // ------------------------------------------------------------------
+  // counts
+
+  // Answers of migration 0, the reset value of MIG_ID, wait at the ports
+  // through a core reset. A CfgRd in the first cycle that ha_req takes reads
+  // 0, and the answers count from then on.
+  task automatic first_read_after_reset();
+    int tag;
+    flood_mig_id = 0;
+    flood_drs_left = 20;
+    flood_ndr_left = 7;
+    wait_floods();
+    expect_error_steps(20, 7, "error answers of migration 0 in IDLE");
+
+    core_rst_n = 0;
+    step(8);
+    tag = new_request(KIND_CFG_READ, OP_CFG, 52'(REG_COPY_ERRORS) << 3, '0, 0, '0);
+    flood_drs_left = 5;
+    flood_ndr_left = 3;
+    core_rst_n = 1;
+    while (requests.exists(tag) && !requests[tag].accepted) begin
+      step();
+      if (ha_req_ready && !requests[tag].accepted) error("CfgRd not taken in the first cycle of ha_req_ready");
+    end
+    if (requests[tag].accept_cycle - core_release_cycle > 3)
+      error($sformatf("CfgRd taken %0d cycles after the reset ended",
+                      requests[tag].accept_cycle - core_release_cycle));
+    wait_request(tag);
+    if (requests[tag].answer_value != 0)
+      error($sformatf("COPY_ERRORS read %h in the first cycle after a core reset", requests[tag].answer_value));
+    requests.delete(tag);
+
+    counted_reads = 0;
+    counted_writes = 0;
+    wait_floods();
+    expect_error_steps(5, 3, "error answers of migration 0 after a core reset");
+  endtask
+
+  // Error answers wait at the ports behind live responses that the home
+  // agent does not take, and each counts once, when it is taken.
+  task automatic errors_behind_stalled_responses();
+    longint base;
+    setup_sets(make_set(2, 10, 0, 64'h0000_0000_0000_0021), make_set(8, 8, 1, 64'h0000_0000_7654_3210));
+    base = 46'h0000_0C40_0000;
+    west_stall_drs = 1;
+    west_stall_ndr = 1;
+    for (int i = 0; i < 8; i++) begin
+      void'(issue_read(base + 2 * i));
+      void'(issue_write(base + 2 * i + 1, i % 2, 0));
+    end
+    step(latency_max_model + 20);
+    flood_mig_id = 0;
+    flood_drs_left = 6;
+    flood_ndr_left = 6;
+    step(40);
+    if (rp_drs_ready || rp_ndr_ready) error("east response channels still ready behind a stalled west");
+    west_stall_drs = 0;
+    west_stall_ndr = 0;
+    wait_quiet();
+    wait_floods();
+    expect_error_steps(6, 6, "error answers that waited at the ports");
+  endtask
+
+  // Each count stops at 0xFFFF on its own. Every read on the way is checked
+  // exactly against the bench's model.
+  task automatic saturation();
+    int reads;
+    int writes;
+    cfg_expect_write(REG_MIG_ID, 64'd9, RSP_CMP, "MIG_ID");
+    mig_id = 9;
+    flood_mig_id = 8;
+    flood_drs_left = 10;
+    flood_ndr_left = 10;
+    wait_floods();
+    expect_error_steps(0, 0, "error answers of another migration");
+
+    flood_mig_id = 9;
+    flood_drs_left = 65535 - counted_reads;
+    flood_ndr_left = 65533 - counted_writes;
+    while (flood_drs_left > 0 || flood_ndr_left > 0) begin
+      step(8000);
+      read_copy_errors(reads, writes);
+    end
+    wait_floods();
+    expect_error_steps(65535, 65533 - counted_writes, "counts near saturation");
+    flood_drs_left = 3;
+    flood_ndr_left = 1;
+    wait_floods();
+    expect_error_steps(3, 1, "read count saturated");
+    flood_ndr_left = 4;
+    wait_floods();
+    expect_error_steps(0, 4, "both counts saturated");
+    cfg_expect_read(REG_COPY_ERRORS, 64'hFFFF_FFFF, "COPY_ERRORS saturated");
+  endtask
+
+  // START behind a stream of read error answers, with a CfgRd taken one,
+  // two or three cycles after the CfgWr at the west edge. The first lands
+  // in the cycle of the start pulse.
+  task automatic start_clears();
+    longint base;
+    base = 46'h0000_0BB0_0000;
+    for (int delay = 1; delay <= 3; delay++) begin
+      int write_tag;
+      int read_tag;
+      longint start_cycle;
+      fresh_new_set();
+      if (delay > 1) begin
+        flood_drs_left = 30;
+        flood_ndr_left = 12;
+        wait_floods();
+        expect_error_steps(30, 12, "error answers before START");
+      end
+      prepare_migration(base, base, 7'd9, 16'h0);
+      flood_drs_left = 24;
+      step(4);
+
+      // START and the read behind it
+      write_tag = new_request(KIND_CFG_WRITE, OP_CFG, 52'(REG_CTRL) << 3, random64(), 0, {448'd0, 64'h1});
+      wait_accepted(write_tag);
+      start_cycle = requests[write_tag].accept_cycle;
+      step(delay - 1);
+      read_tag = new_request(KIND_CFG_READ, OP_CFG, 52'(REG_COPY_ERRORS) << 3, '0, 0, '0);
+      wait_request(read_tag);
+      if (requests[read_tag].accept_cycle != start_cycle + delay)
+        error($sformatf("CfgRd taken %0d cycles behind START, not %0d",
+                        requests[read_tag].accept_cycle - start_cycle, delay));
+      if (delay < 3 && requests[read_tag].answer_value != 0)
+        error($sformatf("COPY_ERRORS read %h %0d cycles behind START", requests[read_tag].answer_value, delay));
+      requests.delete(read_tag);
+      wait_request(write_tag);
+      if (requests[write_tag].answer_opcode != RSP_CMP) error("START refused");
+      requests.delete(write_tag);
+
+      wait_floods();
+      read_copy_errors(counted_reads, counted_writes);
+      if (counted_reads == 0 || counted_reads >= 24)
+        error($sformatf("%0d of a stream of 24 answers across START counted", counted_reads));
+      wait_state(STATE_DONE, 2000);
+      commit_migration();
+    end
+  endtask
+
+  task automatic error_traffic(int percent);
+    copy_read_error_pct = percent;
+    copy_write_error_pct = percent;
+    clear_regions();
+    region_weight[REGION_FRONT] = 40;
+    region_weight[REGION_RANGE] = 30;
+    region_weight[REGION_OUTSIDE] = 30;
+    traffic_serial = 0;
+    traffic_rate = 40;
+    traffic_write_pct = 40;
+    traffic_full_pct = 30;
+    traffic_on = 1;
+  endtask
+
+  task automatic ref_reset_keeps_counts();
+    longint base;
+    int reads;
+    int writes;
+    int reads_before;
+    int writes_before;
+    copy_error_exact = 0;
+    fresh_new_set();
+    base = 46'h0000_0E80_0000 + 5;
+    start_migration(base, base + 1500, 7'd10, 16'h0);
+    wait_copy_running();
+    error_traffic(30);
+    step(300);
+    read_counts_behind_watermark();
+    read_copy_errors(reads_before, writes_before);
+    if (reads_before == 0 || writes_before == 0) error("no error answers counted before the reference reset");
+
+    #(2.3ns);
+    ref_rst_n = 0;
+    step(200);
+    read_copy_errors(reads, writes);
+    if (reads < reads_before || writes < writes_before)
+      error($sformatf("COPY_ERRORS fell from %0d and %0d to %0d and %0d in a reference reset", reads_before,
+                      writes_before, reads, writes));
+    #(4.1ns);
+    ref_rst_n = 1;
+    step(100);
+
+    finish_migration();
+    copy_read_error_pct = 0;
+    copy_write_error_pct = 0;
+    copy_error_exact = 1;
+    read_copy_errors(counted_reads, counted_writes);
+    commit_migration();
+  endtask
+
+  function automatic void count_leftovers(output int reads, output int writes);
+    reads = 0;
+    writes = 0;
+    foreach (drs_pending[i])
+      if (drs_pending[i].tag[15] && !drs_pending[i].tag[14] && drs_pending[i].opcode != 0) reads++;
+    foreach (ndr_pending[i])
+      if (ndr_pending[i].tag[15] && ndr_pending[i].tag[14] && ndr_pending[i].opcode != 0) writes++;
+  endfunction
+
+  task automatic drain_leftovers();
+    release_stale();
+    while (drs_pending.size() > 0 || ndr_pending.size() > 0 || drs_active || ndr_active) step();
+    step(4);
+  endtask
+
+  // Copy answers of migration 11, some of them errors, are held at the
+  // targets through a core reset under live traffic. They come back with a
+  // number other than MIG_ID and are not counted.
+  task automatic core_reset_in_traffic();
+    longint base;
+    int tag;
+    int reads;
+    int writes;
+    copy_error_exact = 0;
+    fresh_new_set();
+    base = 46'h0000_0F40_0000 + 9;
+    start_migration(base, base + 2000, 7'd11, 16'h0);
+    wait_copy_running();
+    error_traffic(40);
+    step(400);
+    read_counts_behind_watermark();
+    read_copy_errors(reads, writes);
+    if (reads == 0 || writes == 0) error("no error answers counted before the core reset");
+    hold_class_on[HOLD_COPY_READ] = 1;
+    hold_class_on[HOLD_COPY_WRITE] = 1;
+    step(100);
+
+    // a read in the first cycle after the reset
+    core_rst_n = 0;
+    step(8);
+    tag = new_request(KIND_CFG_READ, OP_CFG, 52'(REG_COPY_ERRORS) << 3, '0, 0, '0);
+    core_rst_n = 1;
+    wait_request(tag);
+    if (requests[tag].accept_cycle - core_release_cycle > 3)
+      error($sformatf("CfgRd taken %0d cycles after the reset ended",
+                      requests[tag].accept_cycle - core_release_cycle));
+    if (requests[tag].answer_value != 0)
+      error($sformatf("COPY_ERRORS read %h in the first cycle after a core reset", requests[tag].answer_value));
+    requests.delete(tag);
+
+    // left-over answers
+    hold_class_on[HOLD_COPY_READ] = 0;
+    hold_class_on[HOLD_COPY_WRITE] = 0;
+    copy_read_error_pct = 0;
+    copy_write_error_pct = 0;
+    count_leftovers(reads, writes);
+    $display("copy_error_counts: %0d read and %0d write error answers of migration 11 left at the reset", reads,
+             writes);
+    if (reads == 0 || writes == 0) error("no error answers left over at the core reset");
+    wait_quiet();
+    drain_leftovers();
+    copy_error_exact = 1;
+    counted_reads = 0;
+    counted_writes = 0;
+    expect_error_steps(0, 0, "left-over answers of migration 11");
+  endtask
+
+  // Left-over error answers of migration 0 match MIG_ID after the reset and
+  // count, until START clears them.
+  task automatic leftovers_of_migration_zero();
+    longint base;
+    int reads;
+    int writes;
+    setup_sets(make_set(2, 10, 0, 64'h0000_0000_0000_0021), make_set(8, 8, 1, 64'h0000_0000_7654_3210));
+    base = 46'h0000_0FA0_0000;
+    start_migration(base, base + 600, 7'd0, 16'h0);
+    wait_copy_running();
+    copy_read_error_pct = 50;
+    copy_write_error_pct = 50;
+    hold_class_on[HOLD_COPY_WRITE] = 1;
+    step(150);
+    hold_class_on[HOLD_COPY_READ] = 1;
+    step(200);
+    count_leftovers(reads, writes);
+    $display("copy_error_counts: %0d read and %0d write error answers of migration 0 left at the reset", reads,
+             writes);
+    if (reads == 0 || writes == 0) error("no error answers of migration 0 held at the reset");
+
+    reset_core(8);
+    hold_class_on[HOLD_COPY_READ] = 0;
+    hold_class_on[HOLD_COPY_WRITE] = 0;
+    copy_read_error_pct = 0;
+    copy_write_error_pct = 0;
+    step(20);
+    counted_reads = 0;
+    counted_writes = 0;
+    drain_leftovers();
+    expect_error_steps(reads, writes, "left-over answers of migration 0");
+
+    setup_sets(make_set(2, 10, 0, 64'h0000_0000_0000_0021), make_set(8, 8, 1, 64'h0000_0000_7654_3210));
+    start_migration(base, base, 7'd1, 16'h0);
+    counted_reads = 0;
+    counted_writes = 0;
+    expect_error_steps(0, 0, "START after left-over answers of migration 0");
+    wait_state(STATE_DONE, 2000);
+    commit_migration();
+  endtask
+
+  task automatic run_copy_error_counts();
+    latency_min = 8;
+    latency_max_model = 40;
+    copy_error_exact = 1;
+    first_read_after_reset();
+    errors_behind_stalled_responses();
+    saturation();
+    start_clears();
+    ref_reset_keeps_counts();
+    core_reset_in_traffic();
+    leftovers_of_migration_zero();
+    $display("copy_error_counts: %0d reads of COPY_ERRORS checked", copy_error_checks);
+    finish_run();
+  endtask
--- a/tb/ire_tb_firmware.svh
+++ b/tb/ire_tb_firmware.svh
@@ -121,8 +121,9 @@
     else new_set = set;
   endtask
 
-  task automatic start_migration(longint base, longint limit, logic [6:0] id, logic [15:0] pace,
-                                 bit keep_new = 0);
+  // Everything that START needs except the CTRL write itself
+  task automatic prepare_migration(longint base, longint limit, logic [6:0] id, logic [15:0] pace,
+                                   bit keep_new = 0);
     cfg_expect_write(REG_MIG_BASE, 64'(base), RSP_CMP, "MIG_BASE");
     cfg_expect_write(REG_MIG_LIMIT, 64'(limit), RSP_CMP, "MIG_LIMIT");
     cfg_expect_write(REG_MIG_ID, 64'(id), RSP_CMP, "MIG_ID");
@@ -151,6 +152,11 @@
     else keyed_base = base;
     migration_active = 1;
     phase = PHASE_STARTED;
+  endtask
+
+  task automatic start_migration(longint base, longint limit, logic [6:0] id, logic [15:0] pace,
+                                 bit keep_new = 0);
+    prepare_migration(base, limit, id, pace, keep_new);
     cfg_expect_write(REG_CTRL, 64'h1, RSP_CMP, "START");
   endtask
 
@@ -277,5 +283,6 @@
   endtask
 
 `include "ire_tb_runs.svh"
+`include "ire_tb_copy_errors.svh"
 
 endclass
--- a/tb/ire_tb_runs.svh
+++ b/tb/ire_tb_runs.svh
@@ -390,13 +390,16 @@
     cfg_expect_read(REG_NEW_PORTS, 0, "NEW_PORTS");
     cfg_expect_read(REG_LINES_COPIED, 0, "LINES_COPIED");
 
-    // unknown registers
+    // unknown registers, and COPY_ERRORS, which is read-only
     indexes = '{14, 15, 64, 127};
     foreach (indexes[i]) begin
       int index;
       index = indexes[i];
       cfg_read(index, value, opcode);
-      if (opcode != RSP_ERR) error($sformatf("CfgRd of unknown index %0d not refused", index));
+      if (index == REG_COPY_ERRORS) begin
+        if (opcode != RSP_CMP || value != 0)
+          error($sformatf("CfgRd COPY_ERRORS after reset: opcode %0d value %h", opcode, value));
+      end else if (opcode != RSP_ERR) error($sformatf("CfgRd of unknown index %0d not refused", index));
       cfg_expect_write(index, random64(), RSP_ERR, "unknown index");
     end
 
@@ -1955,6 +1958,8 @@
       "migrate": cycle_limit = 200000;
       "starve", "core_reset": cycle_limit = 60000;
       "tables": cycle_limit = 150000;
+      "copy_errors": cycle_limit = 30000;
+      "copy_error_counts": cycle_limit = 240000;
       default: cycle_limit = 40000;
     endcase
     case (test_name)
@@ -1968,6 +1973,8 @@
       "pacing": run_pacing();
       "core_reset": run_core_reset();
       "ref_reset": run_ref_reset();
+      "copy_errors": run_copy_errors();
+      "copy_error_counts": run_copy_error_counts();
       default: begin
         error($sformatf("unknown run %s", test_name));
         finish_run();
