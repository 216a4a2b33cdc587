--- a/rtl/dhole_ire.sv
+++ b/rtl/dhole_ire.sv
@@ -156,6 +156,7 @@ module dhole_ire #(
   logic         s_mark_room;
   logic         stage_valid;
   logic         stage_is_write;
+  logic         stage_ahead_in_window;
   logic [3:0]   stage_opcode;
   logic [51:0]  stage_addr;
   logic [15:0]  stage_tag;
@@ -222,7 +223,7 @@ module dhole_ire #(
   logic         watermark_next_ready;
   logic         clear_busy;
   logic         watermark_step;
-  logic [39:0]  window_limit_row;
+  logic [40:0]  window_limit_row;
   logic         copy_mark_valid;
   logic [13:0]  copy_mark_line;
   logic         copy_mark_room;
@@ -364,6 +365,7 @@ module dhole_ire #(
     .s_mark_room(s_mark_room),
     .stage_valid(stage_valid),
     .stage_is_write(stage_is_write),
+    .stage_ahead_in_window(stage_ahead_in_window),
     .stage_opcode(stage_opcode),
     .stage_addr(stage_addr),
     .stage_tag(stage_tag),
@@ -572,8 +574,8 @@ module dhole_ire #(
     .merge_byte_en(merge_byte_en),
     .merge_poison(merge_poison),
     .merge_full(merge_full),
-    .stage_write_valid(stage_valid & stage_is_write),
-    .stage_write_entry(stage_addr[12:6]),
+    .stage_merge_valid(stage_valid & stage_is_write & stage_ahead_in_window),
+    .stage_merge_line(stage_addr[19:6]),
     .copy_read_response_valid(copy_read_response_valid),
     .copy_read_response_ready(copy_read_response_ready),
     .copy_read_response_tag(copy_read_response_tag),
--- a/rtl/ire_copy_buffer.sv
+++ b/rtl/ire_copy_buffer.sv
@@ -36,8 +36,8 @@ module ire_copy_buffer (
   input  logic         merge_poison,
   input  logic         merge_full,
 
-  input  logic         stage_write_valid,
-  input  logic [6:0]   stage_write_entry,
+  input  logic         stage_merge_valid,
+  input  logic [13:0]  stage_merge_line,
 
   input  logic         copy_read_response_valid,
   output logic         copy_read_response_ready,
@@ -94,9 +94,10 @@ module ire_copy_buffer (
   assign fill_byte_mask = ~mask_byte_en;
 
   // Completions
-  // A merge in E, or any write in S to a line of this entry, counts as redo, because the line
-  // would otherwise be marked done without the merged bytes. A write in S that goes elsewhere
-  // only costs one more copy write.
+  // A merge in E, or a write in S to the entry's own line, counts as redo, because that write is
+  // held and merges in E next, and the line would otherwise be marked done without its bytes. S
+  // gives the write's line bits 13:0 and whether the line lies in the window at or above wm, a run
+  // that holds one line for each value of those bits.
   logic [6:0] done_entry;
   logic       done_current;
   logic       done_redo;
@@ -106,7 +107,7 @@ module ire_copy_buffer (
   assign done_current = (copy_write_response_tag[13:7] == mig_id) & (entry_state[done_entry] == ENTRY_WRITING);
   assign done_redo = entry_redo[done_entry]
                    | (merge_valid & (merge_entry == done_entry))
-                   | (stage_write_valid & (stage_write_entry == done_entry))
+                   | (stage_merge_valid & (stage_merge_line == {entry_high[done_entry], done_entry}))
                    | (copy_write_response_error & rewrite_budget_left);
   assign copy_write_response_ready = ~done_current | (done_redo ? rewrite_room : mark_room);
   assign done_accept = copy_write_response_valid & done_current & (done_redo ? rewrite_room : mark_room);
--- a/rtl/ire_done_map.sv
+++ b/rtl/ire_done_map.sv
@@ -48,7 +48,7 @@ module ire_done_map #(
   output logic        watermark_done,
   output logic        watermark_next_ready,
   output logic        clear_busy,
-  output logic [39:0] window_limit_row
+  output logic [40:0] window_limit_row
 );
 
   localparam int EVENTS = 3;
@@ -463,14 +463,15 @@ module ire_done_map #(
 
   // Sweep and window
   // The far end of the window moves onto a row only once the clear of the row that wm left has
-  // reached the macro, so a single clear is outstanding at a time.
+  // reached the macro, so a single clear is outstanding at a time. It has one bit more than a row
+  // number, because a window that starts in the last 256 rows ends past the top of the line space.
   always_ff @(posedge clk) begin
     if (reset) begin
       sweep_busy <= 1'b0;
       sweep_count <= 7'd0;
       run_active <= 1'b0;
       clear_pending <= 1'b0;
-      window_limit_row <= 40'd0;
+      window_limit_row <= 41'd0;
     end else if (sweep_start) begin
       sweep_busy <= 1'b1;
       sweep_count <= 7'd0;
@@ -485,9 +486,9 @@ module ire_done_map #(
       end
       if (run_start) begin
         run_active <= 1'b1;
-        window_limit_row <= run_row + 40'd256;
+        window_limit_row <= {1'b0, run_row} + 41'd256;
       end else if (written_clear[0] || written_clear[1]) begin
-        window_limit_row <= window_limit_row + 40'd1;
+        window_limit_row <= window_limit_row + 41'd1;
       end
       if (watermark_step && watermark_line[5:0] == 6'd63) begin
         clear_pending <= 1'b1;
--- a/rtl/ire_steer.sv
+++ b/rtl/ire_steer.sv
@@ -55,7 +55,7 @@ module ire_steer (
   input  logic [1:0]   state,
   input  logic [45:0]  watermark,
   input  logic [45:0]  issue_pointer,
-  input  logic [39:0]  window_limit_row,
+  input  logic [40:0]  window_limit_row,
 
   output logic         d_read_want,
   output logic [13:0]  d_line,
@@ -68,6 +68,7 @@ module ire_steer (
 
   output logic         stage_valid,
   output logic         stage_is_write,
+  output logic         stage_ahead_in_window,
   output logic [3:0]   stage_opcode,
   output logic [51:0]  stage_addr,
   output logic [15:0]  stage_tag,
@@ -334,7 +335,7 @@ module ire_steer (
   assign below_watermark = s_line < watermark;
   assign below_issue = s_line < issue_pointer;
   assign at_issue = s_line == issue_pointer;
-  assign in_window = s_line[45:6] < window_limit_row;
+  assign in_window = {1'b0, s_line[45:6]} < window_limit_row;
   assign done = in_window & s_done;
 
   assign run_rules = (state == STATE_RUN) & s_in_range & ~s_replay;
@@ -369,6 +370,7 @@ module ire_steer (
 
   assign stage_valid = s_valid;
   assign stage_is_write = s_is_write;
+  assign stage_ahead_in_window = in_window & ~below_watermark;
   assign stage_opcode = s_opcode;
   assign stage_addr = s_addr;
   assign stage_tag = s_tag;
