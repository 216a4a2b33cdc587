--- a/rtl/ire_config.sv
+++ b/rtl/ire_config.sv
@@ -23,6 +23,8 @@
   input  logic [45:0] watermark,
   input  logic [45:0] issue_pointer,
   input  logic [45:0] lines_copied,
+  input  logic        copy_read_error,
+  input  logic        copy_write_error,
 
   output logic [6:0]  mig_id,
   output logic [45:0] mig_base,
@@ -52,7 +54,7 @@
   output logic [63:0] cfg_drs_data
 );
 
-  localparam logic [63:0] ID_VALUE = 64'h0000_0001_4952_4500;
+  localparam logic [63:0] ID_VALUE = 64'h0000_0002_4952_4500;
   localparam logic [2:0]  CMP = 3'h0;
   localparam logic [2:0]  ERR = 3'h7;
   localparam logic [1:0]  STATE_IDLE = 2'd0;
@@ -72,6 +74,7 @@
   localparam logic [6:0] INDEX_NEW_SET = 7'd11;
   localparam logic [6:0] INDEX_NEW_PORTS = 7'd12;
   localparam logic [6:0] INDEX_LINES_COPIED = 7'd13;
+  localparam logic [6:0] INDEX_COPY_ERRORS = 7'd14;
 
   logic        write_taken;
   logic        read_taken;
@@ -85,6 +88,8 @@
   logic        commit_request;
   logic [63:0] read_value;
   logic        read_known;
+  logic [15:0] copy_read_errors;
+  logic [15:0] copy_write_errors;
 
   assign idle = state == STATE_IDLE;
   assign write_taken = cfg_valid & cfg_ready & cfg_is_write;
@@ -203,6 +208,23 @@
     end
   end
 
+  // Copy error counts
+  // Both counts stop at 0xFFFF. The start pulse clears them, and a read taken
+  // while it is high already answers zero.
+  always_ff @(posedge clk) begin
+    if (reset | start) begin
+      copy_read_errors <= 16'd0;
+      copy_write_errors <= 16'd0;
+    end else begin
+      if (copy_read_error & ~&copy_read_errors) begin
+        copy_read_errors <= copy_read_errors + 16'd1;
+      end
+      if (copy_write_error & ~&copy_write_errors) begin
+        copy_write_errors <= copy_write_errors + 16'd1;
+      end
+    end
+  end
+
   // Write answer
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -239,6 +261,7 @@
       INDEX_NEW_SET: read_value = {47'd0, new_set_id, 4'd0, new_granularity, 3'd0, new_ways};
       INDEX_NEW_PORTS: read_value = new_ports;
       INDEX_LINES_COPIED: read_value = {18'd0, lines_copied};
+      INDEX_COPY_ERRORS: read_value = start ? 64'd0 : {32'd0, copy_write_errors, copy_read_errors};
       default: begin
         read_value = 64'd0;
         read_known = 1'b0;
--- a/rtl/ire_response.sv
+++ b/rtl/ire_response.sv
@@ -8,6 +8,7 @@
   input  logic         clk,
   input  logic         reset,
   input  logic         test_enable,
+  input  logic [6:0]   mig_id,
 
   input  logic         rp_ndr_valid,
   output logic         rp_ndr_ready,
@@ -31,6 +32,9 @@
   input  logic         copy_write_response_ready,
   output logic [13:0]  copy_write_response_tag,
 
+  output logic         copy_read_error,
+  output logic         copy_write_error,
+
   output logic         live_write_done,
   output logic [15:0]  live_write_done_tag,
 
@@ -65,6 +69,7 @@
   localparam int NDR_WIDTH = 3 + 16;
   localparam int DRS_WIDTH = 3 + 16 + 1 + 512;
   localparam logic [2:0] CMP = 3'h0;
+  localparam logic [2:0] MEM_DATA = 3'h0;
 
   logic                 ndr_valid;
   logic                 ndr_ready;
@@ -81,6 +86,8 @@
   logic [511:0]         drs_data;
   logic                 drs_live;
   logic                 drs_copy_read;
+  logic                 input_read_error;
+  logic                 input_write_error;
 
   logic                 west_ndr_ready;
   logic                 west_ndr_valid;
@@ -97,6 +104,26 @@
   logic                 grant_live_drs;
   logic                 grant_cfg_drs;
 
+  // Copy answers with an error
+  // A copy read answered with anything but MemData enters the buffer with its
+  // poison set. Live responses keep their own poison, and a copy read's
+  // response never goes west, so nothing that leaves the block changes.
+  assign input_read_error = rp_drs_tag[15] & ~rp_drs_tag[14] & (rp_drs_opcode != MEM_DATA);
+  assign input_write_error = rp_ndr_tag[15] & rp_ndr_tag[14] & (rp_ndr_opcode != CMP);
+
+  // Error counts
+  // Each answer of the current migration is counted as it is taken from the
+  // port, whether or not its entry still waits for it.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      copy_read_error <= 1'b0;
+      copy_write_error <= 1'b0;
+    end else begin
+      copy_read_error <= rp_drs_valid & rp_drs_ready & input_read_error & (rp_drs_tag[13:7] == mig_id);
+      copy_write_error <= rp_ndr_valid & rp_ndr_ready & input_write_error & (rp_ndr_tag[13:7] == mig_id);
+    end
+  end
+
   // East input buffers
   ire_skid #(
     .WIDTH(NDR_WIDTH)
@@ -120,7 +147,7 @@
     .test_enable(test_enable),
     .in_valid(rp_drs_valid),
     .in_ready(rp_drs_ready),
-    .in_data({rp_drs_opcode, rp_drs_tag, rp_drs_poison, rp_drs_data}),
+    .in_data({rp_drs_opcode, rp_drs_tag, rp_drs_poison | input_read_error, rp_drs_data}),
     .out_valid(drs_valid),
     .out_ready(drs_ready),
     .out_data({drs_opcode, drs_tag, drs_poison, drs_data})
--- a/rtl/dhole_ire.sv
+++ b/rtl/dhole_ire.sv
@@ -270,6 +270,8 @@
   logic [511:0] copy_read_response_data;
   logic         copy_write_response_valid;
   logic         copy_write_response_ready;
+  logic         copy_read_error;
+  logic         copy_write_error;
   logic [13:0]  copy_write_response_tag;
 
   ire_ingress u_ingress (
@@ -641,6 +643,7 @@
     .clk(core_clk),
     .reset(core_reset),
     .test_enable(scan_en),
+    .mig_id(mig_id),
     .rp_ndr_valid(rp_ndr_valid),
     .rp_ndr_ready(rp_ndr_ready),
     .rp_ndr_opcode(rp_ndr_opcode),
@@ -659,6 +662,8 @@
     .copy_write_response_valid(copy_write_response_valid),
     .copy_write_response_ready(copy_write_response_ready),
     .copy_write_response_tag(copy_write_response_tag),
+    .copy_read_error(copy_read_error),
+    .copy_write_error(copy_write_error),
     .live_write_done(live_write_done),
     .live_write_done_tag(live_write_done_tag),
     .held_done_valid(held_done_valid),
@@ -688,6 +693,8 @@
   ire_config u_config (
     .clk(core_clk),
     .reset(core_reset),
+    .copy_read_error(copy_read_error),
+    .copy_write_error(copy_write_error),
     .cfg_valid(cfg_valid),
     .cfg_ready(cfg_ready),
     .cfg_is_write(cfg_is_write),
