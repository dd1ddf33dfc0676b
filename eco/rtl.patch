diff -ru a/rtl/vfa_ahb.sv b2/rtl/vfa_ahb.sv
--- a/rtl/vfa_ahb.sv
+++ b2/rtl/vfa_ahb.sv
@@ -18,6 +18,7 @@
   output logic [31:0]              ahb_hrdata,
 
   input  logic                     rst_n,
+  input  logic                     core_idle,
 
   output logic                     ctrl_req,
   output logic [4:0]               ctrl_data,
@@ -52,6 +53,17 @@
     .q   ({ctrl_ack_sync, flags_ack_sync, core_running})
   );
 
+  // STATUS.IDLE from the clk side, through a synchronizer of its own so that
+  // no flop of the one above changes its name or its source. Like that one,
+  // it has no reset: a reset added here must be to 0, never to 1.
+  logic core_idle_sync;
+
+  vfa_sync #(.WIDTH(1)) u_sync_idle (
+    .clk (hclk),
+    .d   (core_idle),
+    .q   (core_idle_sync)
+  );
+
   // data phase
   logic       access;
   logic       data_valid;
@@ -193,7 +205,7 @@
       case (data_reg)
         SEL_CTRL: ahb_hrdata[4:0] = ctrl;
         SEL_FLAGS: ahb_hrdata[5:0] = flags_state == FLAGS_DONE ? flags_read : '0;
-        SEL_STATUS: ahb_hrdata[1:0] = {ctrl_pending, !core_running};
+        SEL_STATUS: ahb_hrdata[2:0] = {core_idle_sync, ctrl_pending, !core_running};
         default: ahb_hrdata = '0;
       endcase
     end
diff -ru a/rtl/vfa_queue.sv b2/rtl/vfa_queue.sv
--- a/rtl/vfa_queue.sv
+++ b2/rtl/vfa_queue.sv
@@ -18,6 +18,7 @@
   output logic                       buffer_read,
   output logic [QUEUE_ADDR_BITS-1:0] write_addr,
   output logic [QUEUE_ADDR_BITS-1:0] read_addr,
+  output logic                       queue_held,
 
   output logic                       head_legal,
   output logic [3:0]                 head_op,
@@ -33,6 +34,7 @@
   logic [QUEUE_ADDR_BITS:0] count;
 
   assign buffer_read = read_allowed && count != '0;
+  assign queue_held = count != '0;
 
   // pointers
   always_ff @(posedge clk) begin
diff -ru a/rtl/vfa_seq.sv b2/rtl/vfa_seq.sv
--- a/rtl/vfa_seq.sv
+++ b2/rtl/vfa_seq.sv
@@ -5,6 +5,8 @@
   input  logic                   rst_n,
   input  logic                   scan_en,
 
+  input  logic                   issue_held,
+  input  logic                   queue_held,
   input  logic                   buffer_read,
   input  logic                   head_legal,
   input  logic [3:0]             head_op,
@@ -47,7 +49,9 @@
   output logic [PRED_BITS-1:0]   wb_be,
   output logic [3:0]             wb_flags,
   output logic [3:0]             result_flags,
-  output logic                   result_illegal
+  output logic                   result_illegal,
+
+  output logic                   idle
 );
 
   function automatic logic [1:0] size_log2(logic [3:0] fmt);
@@ -393,6 +397,25 @@
     end
   end
 
+  // STATUS.IDLE: set one edge after no register of the clk side holds an
+  // operation. Every register that can hold one counts: the issue register,
+  // the operand buffer's count, the reduction sequencer, the dispatch stage,
+  // the result and accumulate bits of the shadow pipeline and the writeback
+  // register. The register takes clk ungated, so that it samples every edge.
+  logic held;
+
+  assign held = issue_held || queue_held || seq_active || dispatch_result || dispatch_accumulate
+             || opr_result || opr_accumulate || s1_result || s1_accumulate
+             || s2_result || s2_accumulate || s3_accumulate || wb_valid;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      idle <= 1'b1;
+    end else begin
+      idle <= !held;
+    end
+  end
+
   assign wb_flags = lane_flags_any | (reduction_flags & {4{wb_valid}});
   assign result_flags = wb_valid ? wb_flags : '0;
   assign result_illegal = s3_illegal;
diff -ru a/rtl/vfa_top.sv b2/rtl/vfa_top.sv
--- a/rtl/vfa_top.sv
+++ b2/rtl/vfa_top.sv
@@ -106,6 +106,8 @@
   logic                       read_allowed;
   logic [QUEUE_ADDR_BITS-1:0] write_addr;
   logic [QUEUE_ADDR_BITS-1:0] read_addr;
+  logic                       queue_held;
+  logic                       core_idle;
   logic                       head_legal;
   logic [3:0]                 head_op;
   logic [3:0]                 head_fmt;
@@ -130,6 +132,7 @@
     .buffer_read   (buffer_read),
     .write_addr    (write_addr),
     .read_addr     (read_addr),
+    .queue_held    (queue_held),
     .head_legal    (head_legal),
     .head_op       (head_op),
     .head_fmt      (head_fmt),
@@ -368,6 +371,8 @@
     .clk            (clk),
     .rst_n          (rst_n),
     .scan_en        (scan_en),
+    .issue_held     (issue_valid),
+    .queue_held     (queue_held),
     .buffer_read    (buffer_read),
     .head_legal     (head_legal),
     .head_op        (head_op),
@@ -404,9 +409,28 @@
     .wb_be          (wb_be),
     .wb_flags       (wb_flags),
     .result_flags   (result_flags),
-    .result_illegal (result_illegal)
+    .result_illegal (result_illegal),
+    .idle           (core_idle)
   );
 
+`ifndef SYNTHESIS
+  // Operations accepted and not yet left, counted from the issue register and
+  // the writeback register alone, so that the check does not rest on the
+  // sequencer's own list of holding registers.
+  int unsigned in_flight;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      in_flight <= 0;
+    end else begin
+      in_flight <= in_flight + 32'(issue_valid) - 32'(wb_valid);
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (!rst_n) in_flight != 0 || issue_valid |=> !core_idle)
+    else $error("STATUS.IDLE register set while an accepted operation has not left");
+`endif
+
   // fold muxes, lanes 0 to 3
   vfa_fold_mux u_fold_mux_0 (
     .sel_first  (fold_first[0]),
@@ -727,6 +751,7 @@
     .ahb_hresp      (ahb_hresp),
     .ahb_hrdata     (ahb_hrdata),
     .rst_n          (rst_n),
+    .core_idle      (core_idle),
     .ctrl_req       (ctrl_req),
     .ctrl_data      (ctrl_data),
     .ctrl_ack       (ctrl_ack),
