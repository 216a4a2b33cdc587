--- a/rtl/dhole_ire.sv
+++ b/rtl/dhole_ire.sv
@@ -273,6 +273,10 @@
   logic         copy_read_error;
   logic         copy_write_error;
   logic [13:0]  copy_write_response_tag;
+  logic         copy_write_response_error;
+  logic         rewrite_budget_left;
+  logic         error_rewrite;
+  logic         error_complete;
 
   ire_ingress u_ingress (
     .clk(core_clk),
@@ -580,6 +584,10 @@
     .copy_write_response_valid(copy_write_response_valid),
     .copy_write_response_ready(copy_write_response_ready),
     .copy_write_response_tag(copy_write_response_tag),
+    .copy_write_response_error(copy_write_response_error),
+    .rewrite_budget_left(rewrite_budget_left),
+    .error_rewrite(error_rewrite),
+    .error_complete(error_complete),
     .mark_valid(copy_mark_valid),
     .mark_line(copy_mark_line),
     .mark_room(copy_mark_room),
@@ -662,6 +670,7 @@
     .copy_write_response_valid(copy_write_response_valid),
     .copy_write_response_ready(copy_write_response_ready),
     .copy_write_response_tag(copy_write_response_tag),
+    .copy_write_response_error(copy_write_response_error),
     .copy_read_error(copy_read_error),
     .copy_write_error(copy_write_error),
     .live_write_done(live_write_done),
@@ -695,6 +704,9 @@
     .reset(core_reset),
     .copy_read_error(copy_read_error),
     .copy_write_error(copy_write_error),
+    .error_rewrite(error_rewrite),
+    .error_complete(error_complete),
+    .rewrite_budget_left(rewrite_budget_left),
     .cfg_valid(cfg_valid),
     .cfg_ready(cfg_ready),
     .cfg_is_write(cfg_is_write),
--- a/rtl/ire_config.sv
+++ b/rtl/ire_config.sv
@@ -25,6 +25,9 @@
   input  logic [45:0] lines_copied,
   input  logic        copy_read_error,
   input  logic        copy_write_error,
+  input  logic        error_rewrite,
+  input  logic        error_complete,
+  output logic        rewrite_budget_left,
 
   output logic [6:0]  mig_id,
   output logic [45:0] mig_base,
@@ -54,7 +57,7 @@
   output logic [63:0] cfg_drs_data
 );
 
-  localparam logic [63:0] ID_VALUE = 64'h0000_0002_4952_4500;
+  localparam logic [63:0] ID_VALUE = 64'h0000_0003_4952_4500;
   localparam logic [2:0]  CMP = 3'h0;
   localparam logic [2:0]  ERR = 3'h7;
   localparam logic [1:0]  STATE_IDLE = 2'd0;
@@ -90,6 +93,10 @@
   logic        read_known;
   logic [15:0] copy_read_errors;
   logic [15:0] copy_write_errors;
+  logic        rewrite_counted;
+  logic        undefined_counted;
+  logic [5:0]  rewrites;
+  logic [7:0]  undefined_lines;
 
   assign idle = state == STATE_IDLE;
   assign write_taken = cfg_valid & cfg_ready & cfg_is_write;
@@ -225,6 +232,36 @@
     end
   end
 
+  // Rewrite budget and undefined lines
+  // Each count steps one cycle after its event, from a register of its own. Two error answers are
+  // written again at least two cycles apart, because the rewrite waits in the sequencer for a cycle,
+  // so the budget is current for every answer.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      rewrite_counted <= 1'b0;
+      undefined_counted <= 1'b0;
+    end else begin
+      rewrite_counted <= error_rewrite;
+      undefined_counted <= error_complete;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset | start) begin
+      rewrites <= 6'd0;
+      undefined_lines <= 8'd0;
+    end else begin
+      if (rewrite_counted & ~rewrites[5]) begin
+        rewrites <= rewrites + 6'd1;
+      end
+      if (undefined_counted & ~&undefined_lines) begin
+        undefined_lines <= undefined_lines + 8'd1;
+      end
+    end
+  end
+
+  assign rewrite_budget_left = ~rewrites[5];
+
   // Write answer
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -261,7 +298,7 @@
       INDEX_NEW_SET: read_value = {47'd0, new_set_id, 4'd0, new_granularity, 3'd0, new_ways};
       INDEX_NEW_PORTS: read_value = new_ports;
       INDEX_LINES_COPIED: read_value = {18'd0, lines_copied};
-      INDEX_COPY_ERRORS: read_value = start ? 64'd0 : {32'd0, copy_write_errors, copy_read_errors};
+      INDEX_COPY_ERRORS: read_value = start ? 64'd0 : {8'd0, undefined_lines, 16'd0, copy_write_errors, copy_read_errors};
       default: begin
         read_value = 64'd0;
         read_known = 1'b0;
--- a/rtl/ire_copy_buffer.sv
+++ b/rtl/ire_copy_buffer.sv
@@ -4,6 +4,7 @@
 // Old data is written under the inverse of the byte enables of held writes that still wait for
 // the line, and a merge from E always takes the write port first. A merge into a WRITING entry
 // sets its redo flag, and the completion then sends the line again instead of marking it done.
+// An error answer to a copy write is taken as a redo while the migration's rewrite budget lasts.
 
 module ire_copy_buffer (
   input  logic         clk,
@@ -49,6 +50,10 @@
   input  logic         copy_write_response_valid,
   output logic         copy_write_response_ready,
   input  logic [13:0]  copy_write_response_tag,
+  input  logic         copy_write_response_error,
+  input  logic         rewrite_budget_left,
+  output logic         error_rewrite,
+  output logic         error_complete,
 
   output logic         mark_valid,
   output logic [13:0]  mark_line,
@@ -101,7 +106,8 @@
   assign done_current = (copy_write_response_tag[13:7] == mig_id) & (entry_state[done_entry] == ENTRY_WRITING);
   assign done_redo = entry_redo[done_entry]
                    | (merge_valid & (merge_entry == done_entry))
-                   | (stage_write_valid & (stage_write_entry == done_entry));
+                   | (stage_write_valid & (stage_write_entry == done_entry))
+                   | (copy_write_response_error & rewrite_budget_left);
   assign copy_write_response_ready = ~done_current | (done_redo ? rewrite_room : mark_room);
   assign done_accept = copy_write_response_valid & done_current & (done_redo ? rewrite_room : mark_room);
 
@@ -111,6 +117,10 @@
   assign rewrite_entry = done_entry;
   assign rewrite_high = entry_high[done_entry];
 
+  // Error answers written again, and those that complete their line past the budget
+  assign error_rewrite = rewrite_valid & copy_write_response_error;
+  assign error_complete = mark_valid & copy_write_response_error;
+
   // Entry state
   always_ff @(posedge clk) begin
     for (int entry = 0; entry < 128; entry++) begin
--- a/rtl/ire_response.sv
+++ b/rtl/ire_response.sv
@@ -31,6 +31,7 @@
   output logic         copy_write_response_valid,
   input  logic         copy_write_response_ready,
   output logic [13:0]  copy_write_response_tag,
+  output logic         copy_write_response_error,
 
   output logic         copy_read_error,
   output logic         copy_write_error,
@@ -163,6 +164,7 @@
 
   assign copy_write_response_valid = ndr_valid & ndr_copy_write;
   assign copy_write_response_tag = ndr_tag[13:0];
+  assign copy_write_response_error = ndr_opcode != CMP;
 
   assign copy_read_response_valid = drs_valid & drs_copy_read;
   assign copy_read_response_tag = drs_tag[13:0];
