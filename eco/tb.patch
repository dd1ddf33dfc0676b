diff -ru a/tb/vfa_tb.sv b/tb/vfa_tb.sv
--- a/tb/vfa_tb.sv
+++ b/tb/vfa_tb.sv
@@ -464,6 +464,8 @@
   // callers that share the bus hold it from filling the list to reading the results
   bit ahb_busy;
   bit ahb_data_phase;
+  bit status_fill;
+  bit status_fill_owns;
   bit fabric_watch;
   bit fabric_reset_prev;
   logic [7:0] ctrl_value;
@@ -486,6 +488,7 @@
   endfunction
 
   function automatic void drive_bus_idle();
+    status_fill_owns = 1'b0;
     ahb_hsel = 1'b0;
     ahb_htrans = 2'd0;
     ahb_hwrite = 1'b0;
@@ -494,6 +497,7 @@
   endfunction
 
   function automatic void drive_address(int index);
+    status_fill_owns = 1'b0;
     ahb_hsel = 1'b1;
     ahb_htrans = 2'd2;
     ahb_hwrite = transfers[index].write;
@@ -714,6 +718,152 @@
     fabric_reset_prev = ahb_hresetn !== 1'b1;
   end
 
+  // STATUS.IDLE as the ports tell it: an operation is held from the edge that accepts it
+  // to the edge at which its result leaves, and the register takes at each clk edge
+  // whether nothing was held in the cycle before
+  localparam real IDLE_WINDOW_NS = 0.02;
+  localparam real IDLE_HISTORY_NS = 12.0;
+
+  int idle_outstanding;
+  int idle_credits;
+  bit idle_known;
+  bit idle_register;
+  int hclk_edge;
+  realtime hclk_previous[2];
+  realtime idle_change_times[$];
+  bit idle_change_values[$];
+  int idle_reads;
+  int idle_checked;
+  int idle_zero_reads;
+  int idle_last_expected;
+
+  // one case of the idle run: every change of the register and every STATUS read
+  bit idle_recording;
+  bit idle_case_start;
+  int case_change_edges[$];
+  int case_cause_edges[$];
+  bit case_change_values[$];
+  bit case_change_reset[$];
+  realtime case_change_times[$];
+  int case_read_edges[$];
+  bit case_read_values[$];
+
+  function automatic void idle_change(bit value, bit reset, int cause_edge);
+    idle_change_times.push_back($realtime);
+    idle_change_values.push_back(value);
+    while (idle_change_times.size() > 1 && idle_change_times[1] < $realtime - IDLE_HISTORY_NS) begin
+      void'(idle_change_times.pop_front());
+      void'(idle_change_values.pop_front());
+    end
+    if (idle_recording) begin
+      case_change_edges.push_back(hclk_edge);
+      case_cause_edges.push_back(cause_edge);
+      case_change_values.push_back(value);
+      case_change_reset.push_back(reset);
+      case_change_times.push_back($realtime);
+    end
+  endfunction
+
+  // the register as the synchronizer's first flop took it at time t: 0, 1, or -1 where
+  // it was not yet known or changed within the flop's setup and hold window
+  function automatic int idle_sampled(realtime t);
+    int value = -1;
+    foreach (idle_change_times[k]) begin
+      if (idle_change_times[k] > t - IDLE_WINDOW_NS && idle_change_times[k] < t + IDLE_WINDOW_NS) return -1;
+      if (idle_change_times[k] <= t) value = int'(idle_change_values[k]);
+    end
+    return value;
+  endfunction
+
+  int idle_hclk_at_clk;
+
+  always @(posedge clk) begin
+    bit accept;
+    bit leave;
+    bit next;
+    int held;
+    next = 1'b1;
+    if (rst_n !== 1'b1) begin
+      idle_outstanding = 0;
+      idle_credits = CREDITS;
+      if (!idle_known || !idle_register) idle_change(1'b1, 1'b1, hclk_edge);
+      idle_known = 1'b1;
+      idle_register = 1'b1;
+    end
+    else if (idle_known) begin
+      next = idle_outstanding == 0;
+      if (crd_return === 1'b1) idle_credits++;
+      accept = iss_valid === 1'b1 && idle_credits > 0;
+      if (accept) idle_credits--;
+      leave = wb_valid === 1'b1;
+      held = idle_outstanding;
+      if (leave && held == 0) fail("wb_valid with no operation held");
+      idle_outstanding = held + int'(accept) - int'(leave && held > 0);
+      if (next != idle_register) idle_change(next, 1'b0, idle_hclk_at_clk);
+      idle_register = next;
+    end
+    idle_hclk_at_clk = hclk_edge;
+  end
+
+  function automatic void check_status_read(logic value);
+    int expected = idle_sampled(hclk_previous[1]);
+    idle_last_expected = expected;
+    idle_reads++;
+    if (idle_recording) begin
+      case_read_edges.push_back(hclk_edge);
+      case_read_values.push_back(value);
+    end
+    if (expected < 0) return;
+    idle_checked++;
+    if (expected == 0) idle_zero_reads++;
+    if (value !== expected[0])
+      fail($sformatf("STATUS.IDLE %b, expected %0d: the IDLE register stood at %0d when the synchronizer took it at %0.3f ns",
+                     value, expected, expected, hclk_previous[1]));
+  endfunction
+
+  // every STATUS read at the port, whoever drives it
+  bit status_data_phase;
+
+  always @(posedge hclk) begin
+    hclk_edge++;
+    if (ahb_hresetn !== 1'b1) begin
+      status_data_phase = 1'b0;
+    end
+    else if (ahb_hreadyout === 1'b1) begin
+      if (status_data_phase) check_status_read(ahb_hrdata[2]);
+      status_data_phase = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b0 &&
+                          ahb_haddr[11:2] === REG_STATUS;
+    end
+    hclk_previous[1] = hclk_previous[0];
+    hclk_previous[0] = $realtime;
+  end
+
+  // STATUS reads in every hclk cycle in which no test uses the bus. They change
+  // nothing on the clk side, and are driven ahead of the test's own drive so
+  // that a test which takes the bus in the same cycle overrides them.
+  localparam real FILL_DELAY_NS = 0.05;
+
+  initial begin
+    status_fill_owns = 1'b0;
+    forever begin
+      @(posedge hclk);
+      #(FILL_DELAY_NS);
+      if (status_fill && !ahb_busy && !ahb_request) begin
+        ahb_hsel = 1'b1;
+        ahb_htrans = 2'd2;
+        ahb_hwrite = 1'b0;
+        ahb_haddr = {REG_STATUS, 2'b00};
+        ahb_hsize = 3'd2;
+        status_fill_owns = 1'b1;
+      end
+      else if (status_fill_owns) begin
+        ahb_hsel = 1'b0;
+        ahb_htrans = 2'd0;
+        status_fill_owns = 1'b0;
+      end
+    end
+  end
+
   // watchdogs
   always @(posedge clk) begin
     if (clk_edge - last_progress_edge > STALL_LIMIT_CYCLES) begin
@@ -931,7 +1081,9 @@
     close_segment();
     read_flags(data);
     ahb_read({REG_STATUS, 2'b00}, data, error);
-    if (data[1:0] !== 2'b00) fail($sformatf("STATUS %b at the end of the run, expected 00", data[1:0]));
+    if (data[2:0] !== 3'b100) fail($sformatf("STATUS %b at the end of the run, expected 100", data[2:0]));
+    $display("STATUS.IDLE: %0d reads, %0d checked against the register, %0d of them 0", idle_reads, idle_checked,
+             idle_zero_reads);
     $display("test %s: %0d operations issued, %0d results checked, %0d errors", test_name, issued.size(),
              results_seen, error_count);
     if (error_count == 0) begin
@@ -1706,6 +1858,314 @@
     ctrl_pair(5'h03, 5'h1c, 5'h01, 0);
   endtask
 
+  // horizontal minimum of FP8 E4M3 elements of 2.0 with one 1.0, flag-free
+  function automatic vector_t slow_min(logic [7:0] tag);
+    logic [511:0] source = set_element(splat(FMT_E4M3, float_two(FMT_E4M3)), FMT_E4M3, int'(tag) % 64,
+                                       float_one(FMT_E4M3));
+    return make_vector(OP_HMIN, FMT_E4M3, 4'd0, 1'b1, ctrl_value, tag, '1, source, FILLER,
+                       {448'b0, float_one(FMT_E4M3)}, '1, 4'h0);
+  endfunction
+
+  logic [7:0] idle_tag = 8'h00;
+
+  function automatic void issue_tagged(vector_t v);
+    issue(directed(v));
+    idle_tag++;
+  endfunction
+
+  // every case starts with the unit empty long enough for IDLE = 1 to reach the read data
+  task automatic idle_case_begin(string name);
+    phase = name;
+    wait_drained(name);
+    repeat (6) @(posedge hclk);
+    case_change_edges.delete();
+    case_cause_edges.delete();
+    case_change_values.delete();
+    case_change_reset.delete();
+    case_change_times.delete();
+    case_read_edges.delete();
+    case_read_values.delete();
+    idle_case_start = idle_register;
+    idle_recording = 1'b1;
+  endtask
+
+  // Reads are held to the bounds of each change C of the register, with no timing of the
+  // synchronizer assumed: at the second hclk edge after C or earlier the old value, at the
+  // fourth or later the new one.
+  task automatic idle_case_end(int falls, int rises);
+    int fall_count = 0;
+    int rise_count = 0;
+    int mid_reads = 0;
+    int last;
+    string seen = "";
+    wait_drained(phase);
+    repeat (7) @(posedge hclk);
+    idle_recording = 1'b0;
+
+    foreach (case_change_values[c]) begin
+      if (case_change_reset[c]) continue;
+      if (case_change_values[c]) rise_count++;
+      else fall_count++;
+    end
+    if (falls >= 0 && (fall_count != falls || rise_count != rises))
+      fail($sformatf("the IDLE register fell %0d and rose %0d times, the case makes %0d and %0d", fall_count,
+                     rise_count, falls, rises));
+
+    foreach (case_read_edges[r]) begin
+      int newest = -1;
+      bit unsettled = 1'b0;
+      bit expected;
+      foreach (case_change_edges[c]) begin
+        if (case_read_edges[r] - case_change_edges[c] >= 4) newest = c;
+        else if (case_read_edges[r] - case_change_edges[c] == 3) unsettled = 1'b1;
+      end
+      if (unsettled) continue;
+      expected = newest >= 0 ? case_change_values[newest] : idle_case_start;
+      if (!expected) mid_reads++;
+      if (case_read_values[r] !== expected)
+        fail($sformatf("STATUS.IDLE %b at hclk edge %0d, expected %b%s", case_read_values[r], case_read_edges[r],
+                       expected, newest >= 0 ? $sformatf(" since the change at %0.3f ns, %0d hclk edges earlier",
+                       case_change_times[newest], case_read_edges[r] - case_change_edges[newest]) : ""));
+    end
+
+    // fifth hclk edge after the accepting or leaving edge, third after a reset's first edge
+    foreach (case_change_edges[c]) begin
+      int bound = case_change_reset[c] ? 3 : 5;
+      int kept_until = c + 1 < case_change_edges.size() ? case_change_edges[c + 1] : 1 << 30;
+      int first_new = -1;
+      string cause;
+      string edge_name;
+      if (case_change_reset[c]) begin
+        cause = "reset";
+        edge_name = "reset's first";
+      end
+      else if (case_change_values[c]) begin
+        cause = "rise";
+        edge_name = "leaving";
+      end
+      else begin
+        cause = "fall";
+        edge_name = "accepting";
+      end
+      foreach (case_read_edges[r]) begin
+        if (case_read_edges[r] <= case_change_edges[c] || case_read_edges[r] > kept_until + 2) continue;
+        if (case_read_values[r] === case_change_values[c] && first_new < 0) first_new = case_read_edges[r];
+        if (case_read_edges[r] == case_cause_edges[c] + bound && case_read_values[r] !== case_change_values[c])
+          fail($sformatf("STATUS.IDLE %b at hclk edge %0d after the %s clk edge at %0.3f ns", case_read_values[r],
+                         bound, edge_name, case_change_times[c] - (case_change_reset[c] ? 0.0 : clk_period_ns)));
+      end
+      if (first_new >= 0 && (c == 0 || case_change_edges[c] - case_change_edges[c - 1] >= 4))
+        seen = {seen, $sformatf(" %s %0d", cause, first_new - case_cause_edges[c])};
+    end
+
+    last = case_read_edges.size() - 1;
+    if (last < 0 || case_read_values[last] !== 1'b1)
+      fail("STATUS.IDLE not back to 1 after the case");
+    else if (case_change_edges.size() > 0 && case_read_edges[last] - case_change_edges[case_change_edges.size() - 1] < 4)
+      fail("the case ended before its last change reached the read data");
+    if (falls > 0 && mid_reads == 0) fail("no read fell while the unit held an operation");
+    $display("%s: %0d reads, %0d of them mid-operation; new value first read at hclk edge (after its cause):%s",
+             phase, case_read_edges.size(), mid_reads, seen == "" ? " none" : seen);
+  endtask
+
+  // one element-wise add into an empty queue, at shifted phases of hclk against clk
+  task automatic idle_single(int shift);
+    idle_case_begin($sformatf("idle single add, shift %0d", shift));
+    align_phase();
+    #(DRIVE_DELAY_NS);
+    repeat (shift) begin
+      next_cycle();
+      drive_idle();
+    end
+    issue_tagged(exact_add(idle_tag));
+    next_cycle();
+    drive_idle();
+    idle_case_end(1, 1);
+  endtask
+
+  // a second add sampled gap edges after the first one's result left
+  task automatic idle_pair(int gap);
+    idle_case_begin($sformatf("idle pair, second sampled %0d edges after the first result", gap));
+    issue_tagged(exact_add(idle_tag));
+    repeat (7 + gap) begin
+      next_cycle();
+      drive_idle();
+    end
+    issue_tagged(exact_add(idle_tag));
+    next_cycle();
+    drive_idle();
+    idle_case_end(gap > 0 ? 2 : 1, gap > 0 ? 2 : 1);
+  endtask
+
+  task automatic idle_back_to_back(int count);
+    idle_case_begin($sformatf("idle %0d adds back to back", count));
+    repeat (count) begin
+      next_cycle();
+      issue_tagged(exact_add(idle_tag));
+    end
+    next_cycle();
+    drive_idle();
+    idle_case_end(1, 1);
+  endtask
+
+  task automatic idle_reduction();
+    idle_case_begin("idle FP8 horizontal minimum");
+    next_cycle();
+    issue_tagged(slow_min(idle_tag));
+    next_cycle();
+    drive_idle();
+    idle_case_end(1, 1);
+  endtask
+
+  // 64 reductions exhaust the credits, and an issue without a credit is dropped
+  task automatic idle_full_queue();
+    logic [7:0] tag;
+    idle_case_begin("idle full queue");
+    fill_queue(8'h40, tag);
+    if (credits != 0) fail("the queue did not fill");
+    at_zero_credit(1'b0, exact_add(8'hee), 1'b0, tag);
+    idle_case_end(1, 1);
+  endtask
+
+  // a burst of adds and reductions, until a few results have left
+  task automatic idle_traffic(int results, int count);
+    int base = results_seen;
+    int sent = 0;
+    while (results_seen < base + results) begin
+      next_cycle();
+      if (sent < count && credits > 0) begin
+        if (sent % 3 == 0) issue_tagged(slow_min(idle_tag));
+        else issue_tagged(exact_add(idle_tag));
+        sent++;
+      end
+      else begin
+        drive_idle();
+      end
+    end
+    next_cycle();
+    drive_idle();
+  endtask
+
+  // a STATUS read whose address phase is sampled at the next hclk edge
+  task automatic status_now(output logic value);
+    transfers.delete();
+    queue_transfer(1'b0, {REG_STATUS, 2'b00}, '0);
+    ahb_go(1'b1);
+    value = transfers[0].rdata[2];
+    if (!transfers[0].done) fail("STATUS read not completed");
+  endtask
+
+  // rst_n alone in mid-traffic, and a read in the first hclk cycle after it
+  task automatic idle_reset_core(int edges);
+    logic value;
+    idle_case_begin($sformatf("idle rst_n alone, %0d edges", edges));
+    idle_traffic(3, 24);
+    if (await_result.size() == 0) fail("the reset met no operation in flight");
+    junk_in_reset = 1'b1;
+    fork
+      core_reset_pulse(edges);
+      begin
+        @(negedge rst_n);
+        @(posedge clk);
+        @(posedge hclk);
+        if (rst_n !== 1'b0) fail("rst_n released before the hclk edge after its first clk edge");
+        if (rst_n === 1'b0) @(posedge rst_n);
+        ahb_lock();
+        status_now(value);
+        ahb_busy = 1'b0;
+        if (value !== 1'b1) fail($sformatf("STATUS.IDLE %b in the first read after rst_n, expected 1", value));
+      end
+    join
+    junk_in_reset = 1'b0;
+    issue_tagged(exact_add(idle_tag));
+    next_cycle();
+    drive_idle();
+    idle_case_end(-1, -1);
+  endtask
+
+  // ahb_hresetn alone while two reductions pass, and a read in the first hclk cycle after it;
+  // with the unit empty that read must show 1, as the synchronizer has no reset
+  task automatic idle_reset_fabric(int edges, bit busy);
+    logic value;
+    string state = "unit empty";
+    if (busy) state = "mid-reduction";
+    idle_case_begin($sformatf("idle ahb_hresetn alone, %0d edges, %s", edges, state));
+    if (busy) begin
+      next_cycle();
+      issue_tagged(slow_min(idle_tag));
+      next_cycle();
+      issue_tagged(slow_min(idle_tag));
+      next_cycle();
+      drive_idle();
+      repeat (4) @(posedge hclk);
+    end
+    fabric_reset_pulse(edges);
+    ahb_lock();
+    status_now(value);
+    ahb_busy = 1'b0;
+    if (idle_last_expected != int'(!busy) || busy && await_result.size() == 0)
+      fail("the read after ahb_hresetn did not meet the state the case sets up");
+    if (value !== !busy)
+      fail($sformatf("STATUS.IDLE %b in the first read after ahb_hresetn, expected %b", value, !busy));
+    idle_case_end(busy ? 1 : 0, busy ? 1 : 0);
+  endtask
+
+  // both resets, one ending inside the other
+  task automatic idle_reset_both(bit fabric_last);
+    logic value;
+    if (fabric_last) idle_case_begin("idle both resets, ahb_hresetn ends last");
+    else idle_case_begin("idle both resets, rst_n ends last");
+    idle_traffic(2, 18);
+    if (await_result.size() == 0) fail("the resets met no operation in flight");
+    junk_in_reset = 1'b1;
+    fork
+      begin
+        if (fabric_last) begin
+          repeat (2) @(posedge clk);
+          core_reset_pulse(4);
+        end
+        else begin
+          core_reset_pulse(12);
+        end
+      end
+      begin
+        if (fabric_last) begin
+          fabric_reset_pulse(8);
+          if (rst_n !== 1'b1) fail("rst_n still asserted after ahb_hresetn");
+        end
+        else begin
+          @(negedge rst_n);
+          fabric_reset_pulse(3);
+          @(posedge rst_n);
+        end
+        ahb_lock();
+        status_now(value);
+        ahb_busy = 1'b0;
+        if (value !== 1'b1) fail($sformatf("STATUS.IDLE %b in the first read after both resets, expected 1", value));
+      end
+    join
+    junk_in_reset = 1'b0;
+    idle_case_end(-1, -1);
+  endtask
+
+  task automatic test_idle();
+    for (int shift = 0; shift < 8; shift++) idle_single(shift);
+    idle_pair(0);
+    idle_pair(1);
+    idle_back_to_back(16);
+    idle_reduction();
+    idle_full_queue();
+    idle_reset_core(3);
+    idle_reset_core(4);
+    idle_reset_core(7);
+    idle_reset_fabric(1, 1'b1);
+    idle_reset_fabric(2, 1'b1);
+    idle_reset_fabric(5, 1'b1);
+    idle_reset_fabric(1, 1'b0);
+    idle_reset_both(1'b0);
+    idle_reset_both(1'b1);
+  endtask
+
   // main
   initial begin
     error_count = 0;
@@ -1727,6 +2187,20 @@
     junk_in_reset = 1'b0;
     stop_issue = 1'b0;
     background_stop = 1'b0;
+    idle_known = 1'b0;
+    idle_register = 1'b1;
+    idle_outstanding = 0;
+    idle_credits = CREDITS;
+    idle_hclk_at_clk = 0;
+    hclk_edge = 0;
+    hclk_previous = '{0.0, 0.0};
+    idle_reads = 0;
+    idle_checked = 0;
+    idle_zero_reads = 0;
+    idle_last_expected = -1;
+    idle_recording = 1'b0;
+    status_data_phase = 1'b0;
+    status_fill = 1'b1;
     segment_results = 0;
     segment_first = 0;
     segment_last = 0;
@@ -1770,6 +2244,7 @@
       "reset_fabric": test_reset_fabric();
       "flags_access": test_flags_access();
       "ctrl_write": test_ctrl_write();
+      "idle": test_idle();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
