--- a/tb/naiad_qpe_tb.sv
+++ b/tb/naiad_qpe_tb.sv
@@ -3,11 +3,11 @@
 module naiad_qpe_tb;
 
   // sizes of the vector tables
-  localparam int MAX_RECORDS = 16;
+  localparam int MAX_RECORDS = 32;
   localparam int MAX_PACKETS = 256;
   localparam int MAX_BYTES = 65536;
-  localparam int MAX_GROUPS = 16;
-  localparam int MAX_READS = 32;
+  localparam int MAX_GROUPS = 32;
+  localparam int MAX_READS = 64;
   localparam int MAX_ERRORS_SHOWN = 40;
 
   // registers
@@ -19,6 +19,7 @@
   localparam logic [11:0] ADDRESS_CTX_CMD = 12'h020;
   localparam logic [11:0] ADDRESS_CTX_STATUS = 12'h024;
   localparam logic [11:0] ADDRESS_COUNT0 = 12'h030;
+  localparam logic [23:0] ID_AND_VERSION = 24'h5150_02;
 
   // context commands
   localparam logic [2:0] COMMAND_WRITE = 3'd1;
@@ -35,10 +36,17 @@
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_LOW = 2;
+  localparam int READY_TOGGLE = 3;
+
+  // bench actions of the groups of the flags run, 0 for a plain group
+  localparam int ACTION_HELD = 1;
+  localparam int ACTION_POWER_IN_FLIGHT = 2;
+  localparam int ACTION_POWER_BEFORE = 3;
 
   localparam real PCLK_PERIOD = 10.0;
   localparam real SCAN_PERIOD = 10.0;
   localparam int CORE_RESET_CYCLES = 4;
+  localparam int SETTLE_CYCLES = 32;
   localparam int APB_RESET_CYCLES = 4;
   localparam int RESET_SYNC_STAGES = 2;
   localparam int RESET_HOLD_DEFAULT = 16;
@@ -130,14 +138,19 @@
   logic [7:0]    ingress_bytes [0:MAX_BYTES - 1];
   logic [7:0]    egress_bytes [0:MAX_BYTES - 1];
   logic [151:0]  reads [0:MAX_READS - 1];
+  logic [31:0]   alternates [0:MAX_PACKETS];
+  logic [7:0]    alternate_bytes [0:MAX_BYTES - 1];
   int record_count = 0;
   int packet_count = 0;
   int group_count = 0;
   int read_count = 0;
   int group_first [MAX_GROUPS];
   int group_end [MAX_GROUPS];
+  int group_action [MAX_GROUPS];
   int ingress_offset [MAX_PACKETS];
   int egress_offset [MAX_PACKETS];
+  int alternate_offset [MAX_PACKETS];
+  logic [15:0] alternate_tuser [MAX_PACKETS];
   bit record_applied [MAX_RECORDS];
 
   // traffic state
@@ -155,6 +168,11 @@
   bit     out_fire = 1'b0;
   int     expect_queue [$];
   int     out_word = 0;
+  bit     outcome_ok [2];
+  bit     outcome_failed = 1'b0;
+  int     second_outcomes = 0;
+  int     second_outcomes_taken = 0;
+  longint last_out_cycle = 0;
   int     first_words_accepted = 0;
   int     packets_out = 0;
   int     status_count [4];
@@ -172,6 +190,7 @@
   longint reset_start_cycles = -1;
   longint power_start_cycles = -1;
   bit     held_valid = 1'b0;
+  int     held_cycles = 0;
   logic [52:0] held_word = '0;
   logic [31:0] out_data = '0;
   logic [3:0]  out_keep = '0;
@@ -221,19 +240,26 @@
     return int'(packet_table[packet][63:56]);
   endfunction
 
+  function automatic bit packet_settles(int packet);
+    return packet_table[packet][53];
+  endfunction
+
   task automatic load_vectors();
-    string folder = {"tests/cases/top/", test_name, "/"};
+    string folder = {"tests/cases/eco/", test_name, "/"};
     int offset_in = 0;
     int offset_out = 0;
 
     foreach (plan[i]) plan[i] = '0;
     foreach (reads[i]) reads[i] = '1;
+    foreach (alternates[i]) alternates[i] = '1;
     $readmemh({folder, "plan.hex"}, plan);
     $readmemh({folder, "contexts.hex"}, records);
     $readmemh({folder, "packets.hex"}, packet_table);
     $readmemh({folder, "ingress.hex"}, ingress_bytes);
     $readmemh({folder, "egress.hex"}, egress_bytes);
     $readmemh({folder, "reads.hex"}, reads);
+    $readmemh({folder, "alternates.hex"}, alternates);
+    $readmemh({folder, "alternate_egress.hex"}, alternate_bytes);
 
     if ($isunknown(plan[2]) || plan[2] == 0 || plan[2] > MAX_GROUPS || plan[0] > MAX_RECORDS || plan[1] > MAX_PACKETS) begin
       fail({"cannot read the vectors in ", folder});
@@ -244,7 +270,8 @@
     group_count = int'(plan[2]);
     for (int group = 0; group < group_count; group++) begin
       group_first[group] = group == 0 ? 0 : group_end[group - 1];
-      group_end[group] = int'(plan[3 + group]);
+      group_end[group] = int'(plan[3 + group][23:0]);
+      group_action[group] = int'(plan[3 + group][31:24]);
     end
     for (int packet = 0; packet < packet_count; packet++) begin
       ingress_offset[packet] = offset_in;
@@ -256,6 +283,16 @@
       fail($sformatf("%0d packet bytes do not fit the tables", offset_in));
       finish_run();
     end
+
+    // second outcomes, of packets that may read the state before or after an earlier write-back
+    foreach (alternate_offset[i]) alternate_offset[i] = -1;
+    offset_out = 0;
+    for (int line = 0; line < MAX_PACKETS && !$isunknown(alternates[line]) && alternates[line] != '1; line++) begin
+      int packet = int'(alternates[line][31:16]);
+      alternate_offset[packet] = offset_out;
+      alternate_tuser[packet] = alternates[line][15:0];
+      offset_out += packet_out_length(packet);
+    end
     read_count = 0;
     while (read_count < MAX_READS && !$isunknown(reads[read_count]) && reads[read_count][151:144] != 8'hFF)
       read_count++;
@@ -318,7 +355,9 @@
     if (offered && !in_fire)
       return;
     offered = 1'b0;
-    if (send_current < 0 && send_queue.size() > 0) begin
+    // a settling packet waits until every packet before it has left and written back
+    if (send_current < 0 && send_queue.size() > 0
+        && (!packet_settles(send_queue[0]) || (expect_queue.size() == 0 && core_cycle >= last_out_cycle + SETTLE_CYCLES))) begin
       send_current = send_queue.pop_front();
       send_word = 0;
       idle_left = packet_idle(send_current);
@@ -365,6 +404,28 @@
 
   // egress check
 
+  function automatic bit outcome_matches(int packet, int source, bit last);
+    int length = packet_out_length(packet);
+    logic [3:0] want_keep = last ? keep_of(length) : 4'b1111;
+    logic [15:0] want_user = '0;
+    logic [7:0] want_byte;
+
+    if (last)
+      want_user = source == 0 ? packet_tuser(packet) : alternate_tuser[packet];
+    if (out_keep !== want_keep || out_user !== want_user || out_last !== last)
+      return 1'b0;
+    for (int lane = 0; lane < 4; lane++)
+      if (want_keep[lane]) begin
+        if (source == 0)
+          want_byte = egress_bytes[egress_offset[packet] + 4 * out_word + lane];
+        else
+          want_byte = alternate_bytes[alternate_offset[packet] + 4 * out_word + lane];
+        if (out_data[8 * lane +: 8] !== want_byte)
+          return 1'b0;
+      end
+    return 1'b1;
+  endfunction
+
   task automatic egress_accepted();
     int packet;
     int length;
@@ -391,15 +452,36 @@
     if (out_word == 0)
       leave_cycle[packet] = core_cycle;
 
-    for (int lane = 0; lane < 4; lane++)
-      if (want_keep[lane] && out_data[8 * lane +: 8] !== want_data[8 * lane +: 8]) begin
-        fail($sformatf("packet %0d word %0d: tdata %h, expected %h (keep %b)", packet, out_word, out_data, want_data, want_keep));
-        break;
+    if (alternate_offset[packet] < 0) begin
+      for (int lane = 0; lane < 4; lane++)
+        if (want_keep[lane] && out_data[8 * lane +: 8] !== want_data[8 * lane +: 8]) begin
+          fail($sformatf("packet %0d word %0d: tdata %h, expected %h (keep %b)", packet, out_word, out_data, want_data, want_keep));
+          break;
+        end
+      if (out_keep !== want_keep)
+        fail($sformatf("packet %0d word %0d: tkeep %b, expected %b", packet, out_word, out_keep, want_keep));
+      if (out_user !== want_user)
+        fail($sformatf("packet %0d word %0d: tuser %h, expected %h", packet, out_word, out_user, want_user));
+    end else begin
+      // the whole packet must follow one of its two outcomes
+      if (out_word == 0) begin
+        outcome_ok = '{1'b1, 1'b1};
+        outcome_failed = 1'b0;
+      end
+      for (int source = 0; source < 2; source++)
+        if (!outcome_matches(packet, source, last))
+          outcome_ok[source] = 1'b0;
+      if (!outcome_ok[0] && !outcome_ok[1] && !outcome_failed) begin
+        fail($sformatf("packet %0d word %0d: tdata %h, tkeep %b, tuser %h follow neither outcome (tuser %h or %h)",
+                       packet, out_word, out_data, out_keep, out_user, packet_tuser(packet), alternate_tuser[packet]));
+        outcome_failed = 1'b1;
       end
-    if (out_keep !== want_keep)
-      fail($sformatf("packet %0d word %0d: tkeep %b, expected %b", packet, out_word, out_keep, want_keep));
-    if (out_user !== want_user)
-      fail($sformatf("packet %0d word %0d: tuser %h, expected %h", packet, out_word, out_user, want_user));
+      if (last) begin
+        second_outcomes++;
+        if (!outcome_ok[0] && outcome_ok[1])
+          second_outcomes_taken++;
+      end
+    end
     if (out_last !== last) begin
       fail($sformatf("packet %0d word %0d of %0d: tlast %b", packet, out_word, words, out_last));
       last = out_last === 1'b1;
@@ -408,6 +490,7 @@
     if (last) begin
       void'(expect_queue.pop_front());
       out_word = 0;
+      last_out_cycle = core_cycle;
       packets_out++;
       if (!$isunknown(out_user[2:0]) && out_user[2:0] < 4)
         status_count[out_user[2:0]]++;
@@ -431,6 +514,7 @@
     case (ready_mode)
       READY_ALWAYS: m_axis_tready = 1'b1;
       READY_RANDOM: m_axis_tready = $urandom_range(99) < ready_percent;
+      READY_TOGGLE: m_axis_tready = !m_axis_tready;
       default: m_axis_tready = 1'b0;
     endcase
 
@@ -511,6 +595,8 @@
         fail("egress word changed while m_axis_tvalid was high and m_axis_tready low");
     end
     held_valid = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
+    if (held_valid)
+      held_cycles++;
     held_word = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser};
 
     in_fire = s_axis_tvalid && s_axis_tready === 1'b1;
@@ -941,7 +1027,23 @@
     ready_mode = READY_RANDOM;
     ready_percent = 55;
     start_up();
-    run_groups();
+    apply_records(0);
+    queue_group(0);
+    wait_drained();
+    check_clocks_stop();
+    check_reads(0);
+
+    // egress ready toggling in every cycle, ingress words back to back
+    gap_percent = 0;
+    ready_mode = READY_TOGGLE;
+    held_cycles = 0;
+    apply_records(1);
+    queue_group(1);
+    wait_drained();
+    if (held_cycles < 1000)
+      fail($sformatf("only %0d cycles with a word held while the egress ready toggled", held_cycles));
+    check_clocks_stop();
+    check_reads(1);
     check_counters("backpressure");
   endtask
 
@@ -964,7 +1066,7 @@
   task automatic check_registers_at_reset();
     logic [31:0] data;
     apb_read(ADDRESS_ID, data);
-    if (data[31:8] !== 24'h5150_01 || data[7:4] !== 4'h0 || data[3:0] < 3 || data[3:0] > 5)
+    if (data[31:8] !== ID_AND_VERSION || data[7:4] !== 4'h0 || data[3:0] < 3 || data[3:0] > 5)
       fail($sformatf("ID reads %h", data));
     apb_expect(ADDRESS_CTRL, 32'h1, 32'h1);
     apb_expect(ADDRESS_RST_HOLD, 32'h10, 32'hFF);
@@ -1424,6 +1526,83 @@
     request_cycle = core_cycle;
     wait_ack(1'b1, 2000);
     check_power_status(6'b001111, 6'b111111);
+
+    // power down as the egress is released from a long stall, with more packets waiting than the buffer holds
+    pm_sw_off_req = 1'b0;
+    request_cycle = -1;
+    wait_ack(1'b0);
+    ready_mode = READY_LOW;
+    queue_group(4);
+    core_cycles(600);
+    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b1)
+      fail($sformatf("after 600 cycles of egress stall: s_axis_tready %b, m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
+    ready_mode = READY_ALWAYS;
+    @(negedge clk_core);
+    pm_sw_off_req = 1'b1;
+    request_cycle = core_cycle;
+    wait_ack(1'b1);
+    if (send_queue.size() == 0)
+      fail("every packet was taken before the power-down; the stall no longer holds any back");
+    check_power_status(6'b001111, 6'b111111);
+    pm_sw_off_req = 1'b0;
+    request_cycle = -1;
+    wait_ack(1'b0);
+    wait_drained();
+    check_reads(4);
+    check_counters("after the power-down at the end of the stall");
+  endtask
+
+  task automatic power_request(logic level);
+    @(negedge clk_core);
+    pm_sw_off_req = level;
+    request_cycle = level ? core_cycle : -1;
+    wait_ack(level);
+  endtask
+
+  task automatic run_flags();
+    start_up();
+    check_registers_at_reset();
+    for (int group = 0; group < group_count; group++)
+      case (group_action[group])
+        ACTION_HELD: begin
+          apply_records(group);
+          run_held(group, group + 1);
+        end
+
+        // power-down as soon as every packet of the group has started
+        ACTION_POWER_IN_FLIGHT: begin
+          apply_records(group);
+          queue_group(group);
+          wait_accepted(group_end[group]);
+          if (expect_queue.size() == 0)
+            fail("no packet in flight when the power-down was requested");
+          power_request(1'b1);
+          check_reads(group);
+          power_request(1'b0);
+          wait_drained();
+        end
+
+        // records written while VDD_SW is off
+        ACTION_POWER_BEFORE: begin
+          power_request(1'b1);
+          apply_records(group);
+          power_request(1'b0);
+          queue_group(group);
+          wait_drained();
+          check_clocks_stop();
+          check_reads(group);
+        end
+
+        // plain group
+        default: begin
+          apply_records(group);
+          queue_group(group);
+          wait_drained();
+          check_clocks_stop();
+          check_reads(group);
+        end
+      endcase
+    check_counters("flags");
   endtask
 
   // main
@@ -1460,6 +1639,7 @@
       "apbtraffic": run_apbtraffic();
       "resets": run_resets();
       "power": run_power();
+      "flags": run_flags();
       default: fail({"unknown test ", test_name});
     endcase
 
@@ -1467,6 +1647,9 @@
     if (expect_queue.size() != 0)
       fail($sformatf("%0d packets never left the egress", expect_queue.size()));
     $display("%s: %0d packets out", test_name, packets_out);
+    if (second_outcomes > 0)
+      $display("%s: %0d of %0d packets with two outcomes read the state after the earlier write-back", test_name,
+               second_outcomes_taken, second_outcomes);
 `ifdef IDLE_CLOCK_CHECK
     if (clock_stop_checks > 0)
       $display("%s: idle clock check after %0d drains, %0d clock gates each", test_name, clock_stop_checks,
