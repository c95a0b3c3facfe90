--- a/tb/fisher_dir_tb.sv
+++ b/tb/fisher_dir_tb.sv
@@ -172,6 +172,9 @@
   int held_entries = 0;
   int withhold_credits = 0;
   int credits_withheld = 0;
+  bit record_messages = 1'b0;
+  message_t recorded [$];
+  longint recorded_edges [$];
 
   // Passthrough history
   logic [287:0] w2e_history [4];
@@ -534,6 +537,10 @@
         m.line = egr_message[55:14];
         m.mask = egr_mask;
         last_message_edge = now - 1;
+        if (record_messages) begin
+          recorded.push_back(m);
+          recorded_edges.push_back(now - 1);
+        end
         if (!first_req_credit) model.fail($sformatf("message before any request after reset: %s", message_text(m)));
         if (messages_received >= pulses_mature) begin
           model.fail($sformatf("message without an egress credit (%0d received, %0d credits): %s",
@@ -1700,6 +1707,7 @@
     bit [41:0] extra [$];
     bit [5:0] holders [$];
     bit [41:0] wide;
+    int victim;
 
     start_up();
     ack_delay_min = 4;
@@ -1755,6 +1763,18 @@
     wait_idle();
     $display("[%0d] recall: victim with every core as holder", now);
 
+    // Recall a way that a PutM by its O owner wrote two cycles before
+    // The recall must take the victim's holders from that write, not from its own read.
+    for (int t = 0; t < 8; t++) send(REQ_GETS, 6'(16 + t), line_at(0, 92, 660 + t));
+    wait_idle();
+    for (int t = 0; t < 8; t++) send(REQ_GETS, 6'(24 + t), line_at(0, 92, 660 + t));
+    wait_idle();
+    victim = lru_victim(model.hyps[0][92][0].lru);
+    back_to_back(REQ_PUTM, 6'(16 + victim), line_at(0, 92, 660 + victim), REQ_GETS, 6'd40, line_at(0, 92, 680),
+                 $sformatf("recall: PutM to way %0d, then its recall", victim));
+    send(REQ_GETS, 6'd40, line_at(0, 92, 680));
+    wait_idle();
+
     // Follow a write of every way at once with requests to the same line
     // Each group reaches its bank at one per cycle, so every lookup after the first sees the
     // update before it is written.
@@ -2566,12 +2586,303 @@
       end
     end
     apb_expect(REG_ERR_UNCORRECTABLE, 32'(model.err_uncorrectable), 32'hFFFF);
+
+    // Corrected ways written back by lookups that write nothing
+    for (int b = 0; b < 4; b++) begin
+      writeback_counting(b, 40);
+      writeback_victim(b, 60);
+    end
     apb_write(REG_IRQ_STATUS, 1);
     probe_all(6'd60);
     model.check_consistency();
     check_counters("errors");
   endtask
 
+  // Corrected ways written back by lookups that write nothing
+
+  task automatic one_request(bit [1:0] opcode, bit [5:0] core, bit [41:0] line);
+    send(opcode, core, line);
+    wait_idle();
+  endtask
+
+  task automatic clear_corrected();
+    apb_write(REG_ERR_CORRECTED, 0);
+    model.err_corrected = 0;
+  endtask
+
+  // Compare ERR_CORRECTED with the case's own count and with the model's
+  task automatic expect_corrected(string where, int count);
+    bit [31:0] value;
+    apb_read(REG_ERR_CORRECTED, value);
+    if (model.err_corrected != count) begin
+      model.fail($sformatf("%s: the model counts %0d corrections, the case %0d", where, model.err_corrected, count));
+    end
+    if (value[15:0] != 16'(count)) begin
+      model.fail($sformatf("%s: ERR_CORRECTED reads %0d, expected %0d", where, value[15:0], count));
+    end else begin
+      $display("[%0d] %s: ERR_CORRECTED %0d", now, where, count);
+    end
+  endtask
+
+  // Send two requests on consecutive cycles and check that their first answers left two cycles apart
+  // The bank takes an operation every second cycle, so answers two cycles apart show that
+  // the second lookup read the set while the first one wrote it. The cores must differ.
+  task automatic back_to_back(bit [1:0] first_opcode, bit [5:0] first_core, bit [41:0] first_line,
+                              bit [1:0] second_opcode, bit [5:0] second_core, bit [41:0] second_line, string where);
+    int second = -1;
+    recorded.delete();
+    recorded_edges.delete();
+    record_messages = 1'b1;
+    send(first_opcode, first_core, first_line);
+    send(second_opcode, second_core, second_line);
+    wait_idle();
+    record_messages = 1'b0;
+    foreach (recorded[i]) begin
+      if (i > 0 && second < 0 && recorded[i].requester == second_core) second = i;
+    end
+    if (recorded.size() < 2 || recorded[0].requester != first_core || second < 0) begin
+      model.fail($sformatf("%s: %0d answers, not the first request's and then the second's", where, recorded.size()));
+    end else if (recorded_edges[second] - recorded_edges[0] != 2) begin
+      model.fail($sformatf("%s: answers %0d cycles apart, so the lookups did not meet", where,
+                           recorded_edges[second] - recorded_edges[0]));
+    end else begin
+      $display("[%0d] %s: %s and %s two cycles apart", now, where, message_name(recorded[0].kind),
+               message_name(recorded[second].kind));
+    end
+  endtask
+
+  // Fill ways 0 to 2 of an empty set, owned by cores 5 to 7, and make way 2 uncorrectable if asked
+  task automatic prepare_set(int bank, int set_index, bit uncorrectable);
+    for (int w = 0; w < 3; w++) send(REQ_GETS, 6'(5 + w), line_at(bank, set_index, 3000 + w));
+    wait_idle();
+    if (uncorrectable) begin
+      arm_injection(bank, 64'h0000_0000_0000_0300);
+      one_request(REQ_GETX, 6'd7, line_at(bank, set_index, 3002));
+    end
+  endtask
+
+  // An injected single-bit error is counted once, whichever lookup reads it first
+  task automatic writeback_counting(int bank, int base_set);
+    bit [41:0] a;
+    bit [41:0] b;
+    bit [41:0] miss;
+    int set_index;
+
+    // Retry on a busy hit of the corrected way first
+    set_index = base_set;
+    a = line_at(bank, set_index, 3000);
+    b = line_at(bank, set_index, 3001);
+    miss = line_at(bank, set_index, 3010);
+    $display("[%0d] writeback: bank %0d set %0d, Retry first", now, bank, set_index);
+    prepare_set(bank, set_index, 1'b1);
+    arm_injection(bank, 64'h0000_0000_0000_0008);
+    hold_acks = 1'b1;
+    one_request(REQ_GETS, 6'd9, a);
+    clear_corrected();
+    one_request(REQ_GETX, 6'd11, a);
+    expect_corrected("writeback: Retry on the busy way", 1);
+    one_request(REQ_PUTM, 6'd12, b);
+    one_request(REQ_GETS, 6'd13, miss);
+    expect_corrected("writeback: then PutAck and a retried miss", 1);
+    hold_acks = 1'b0;
+    wait_idle();
+    one_request(REQ_GETS, 6'd14, a);
+    expect_corrected("writeback: then a forward after the unblock", 1);
+
+    // PutAck to a core that does not own the line first; an armed injection waits for an update
+    set_index = base_set + 1;
+    a = line_at(bank, set_index, 3000);
+    b = line_at(bank, set_index, 3001);
+    miss = line_at(bank, set_index, 3010);
+    $display("[%0d] writeback: bank %0d set %0d, PutAck first", now, bank, set_index);
+    prepare_set(bank, set_index, 1'b1);
+    arm_injection(bank, 64'h0000_0000_0000_0020);
+    one_request(REQ_GETX, 6'd5, a);
+    clear_corrected();
+    arm_injection(bank, 64'h0000_0000_0000_0040);
+    one_request(REQ_PUTM, 6'd12, a);
+    expect_corrected("writeback: PutAck on the corrected way", 1);
+    apb_expect(REG_INJ_CTRL, 32'h100 | 32'(bank));
+    one_request(REQ_GETS, 6'd13, miss);
+    one_request(REQ_PUTM, 6'd12, b);
+    expect_corrected("writeback: then a retried miss and a PutAck", 1);
+    apb_expect(REG_INJ_CTRL, 32'h100 | 32'(bank));
+    one_request(REQ_GETX, 6'd6, b);
+    apb_expect(REG_INJ_CTRL, 32'(bank));
+    one_request(REQ_PUTM, 6'd12, b);
+    one_request(REQ_PUTM, 6'd13, a);
+    expect_corrected("writeback: injection taken by the update of way 1", 2);
+
+    // Miss retried behind the uncorrectable way first
+    set_index = base_set + 2;
+    a = line_at(bank, set_index, 3000);
+    miss = line_at(bank, set_index, 3010);
+    $display("[%0d] writeback: bank %0d set %0d, retried miss first", now, bank, set_index);
+    prepare_set(bank, set_index, 1'b1);
+    arm_injection(bank, 64'h0000_0000_0000_0080);
+    one_request(REQ_GETX, 6'd5, a);
+    clear_corrected();
+    one_request(REQ_GETS, 6'd13, miss);
+    expect_corrected("writeback: retried miss", 1);
+    one_request(REQ_GETX, 6'd14, line_at(bank, set_index, 3011));
+    one_request(REQ_PUTM, 6'd12, a);
+    expect_corrected("writeback: then a retried miss and a PutAck", 1);
+    apb_expect(REG_ERR_LAST, model.err_last);
+    apb_expect(REG_ERR_UNCORRECTABLE, 32'(model.err_uncorrectable), 32'hFFFF);
+    one_request(REQ_GETS, 6'd15, a);
+    expect_corrected("writeback: then a forward to the owner", 1);
+
+    // Lookups of the set two cycles apart, the first of them writing nothing
+    set_index = base_set + 3;
+    a = line_at(bank, set_index, 3000);
+    b = line_at(bank, set_index, 3001);
+    $display("[%0d] writeback: bank %0d set %0d, lookups two cycles apart", now, bank, set_index);
+    prepare_set(bank, set_index, 1'b0);
+    arm_injection(bank, 64'h0000_0000_0000_0200);
+    one_request(REQ_GETX, 6'd5, a);
+    clear_corrected();
+    back_to_back(REQ_PUTM, 6'd12, a, REQ_GETX, 6'd6, b, "writeback: PutAck, then GrantM in the set");
+    expect_corrected("writeback: PutAck, then GrantM in the set", 1);
+    one_request(REQ_PUTM, 6'd12, a);
+    expect_corrected("writeback: then a PutAck", 1);
+    arm_injection(bank, 64'h0000_0000_0000_0400);
+    one_request(REQ_GETX, 6'd6, b);
+    back_to_back(REQ_PUTM, 6'd12, b, REQ_PUTM, 6'd13, b, "writeback: two PutAcks");
+    expect_corrected("writeback: two PutAcks", 2);
+    one_request(REQ_PUTM, 6'd14, a);
+    expect_corrected("writeback: then a PutAck", 2);
+
+    // An unblock rewrites its way, which removes the error uncounted
+    set_index = base_set + 4;
+    a = line_at(bank, set_index, 3000);
+    $display("[%0d] writeback: bank %0d set %0d, unblock first", now, bank, set_index);
+    prepare_set(bank, set_index, 1'b0);
+    arm_injection(bank, 64'h0000_0000_0000_0800);
+    one_request(REQ_GETS, 6'd9, a);
+    clear_corrected();
+    one_request(REQ_PUTM, 6'd12, a);
+    expect_corrected("writeback: PutAck after the unblock", 0);
+
+    // Every way, each read first by a PutAck
+    set_index = base_set + 5;
+    $display("[%0d] writeback: bank %0d set %0d, every way", now, bank, set_index);
+    clear_corrected();
+    for (int w = 0; w < 8; w++) begin
+      a = line_at(bank, set_index, 3020 + w);
+      arm_injection(bank, 64'd1 << (3 + 7 * w));
+      one_request(REQ_GETS, 6'(20 + w), a);
+      one_request(REQ_PUTM, 6'd50, a);
+      one_request(REQ_PUTM, 6'd51, a);
+      expect_corrected($sformatf("writeback: way %0d", w), w + 1);
+    end
+
+    // Lookups of two sets two cycles apart, the first writing nothing
+    // The write-back must go to its own set, not to the set that the bank reads next.
+    set_index = base_set + 6;
+    a = line_at(bank, set_index, 3000);
+    b = line_at(bank, set_index + 1, 3000);
+    $display("[%0d] writeback: bank %0d sets %0d and %0d, lookups two cycles apart", now, bank, set_index,
+             set_index + 1);
+    prepare_set(bank, set_index, 1'b0);
+    prepare_set(bank, set_index + 1, 1'b0);
+    one_request(REQ_GETS, 6'd9, b);
+    arm_injection(bank, 64'h0000_0000_0000_2000);
+    one_request(REQ_GETX, 6'd5, a);
+    clear_corrected();
+    back_to_back(REQ_PUTM, 6'd12, a, REQ_PUTM, 6'd13, b, "writeback: PutAcks in two sets");
+    expect_corrected("writeback: PutAcks in two sets", 1);
+    one_request(REQ_PUTM, 6'd12, a);
+    expect_corrected("writeback: then a PutAck", 1);
+    one_request(REQ_GETX, 6'd14, b);
+  endtask
+
+  // Fill a set, give every way but two a second holder, make one way uncorrectable if asked and
+  // put a single-bit error into another, and give the way that the bank would recall
+  task automatic fill_victim_set(int bank, int set_index, int corrected, int uncorrectable, output int victim);
+    set_t value;
+    for (int w = 0; w < 8; w++) send(REQ_GETS, 6'(20 + w), line_at(bank, set_index, 3100 + w));
+    wait_idle();
+    for (int w = 0; w < 8; w++) begin
+      if (w != corrected && w != uncorrectable) send(REQ_GETS, 6'(30 + w), line_at(bank, set_index, 3100 + w));
+    end
+    wait_idle();
+    if (uncorrectable >= 0) begin
+      arm_injection(bank, 64'h0000_0000_0000_0c00);
+      one_request(REQ_GETX, 6'(20 + uncorrectable), line_at(bank, set_index, 3100 + uncorrectable));
+    end
+    arm_injection(bank, 64'h0000_0000_0000_1000);
+    one_request(REQ_GETX, 6'(20 + corrected), line_at(bank, set_index, 3100 + corrected));
+
+    // The pseudo-LRU way if it is not busy and correctable, else the lowest such way
+    if (model.hyps[bank][set_index].size() != 1) begin
+      model.fail($sformatf("bank %0d set %0d: %0d states kept after the set-up", bank, set_index,
+                           model.hyps[bank][set_index].size()));
+    end
+    value = model.hyps[bank][set_index][0];
+    victim = lru_victim(value.lru);
+    if (value.way[victim].busy || value.way[victim].uncorrectable) begin
+      for (int w = 7; w >= 0; w--) begin
+        if (!value.way[w].busy && !value.way[w].uncorrectable) victim = w;
+      end
+    end
+  endtask
+
+  // A GetX to the victim's line must reach its owner and its other holder
+  task automatic check_victim(int bank, int set_index, int victim, bit [5:0] core, string where);
+    entry_t e = model.hyps[bank][set_index][0].way[victim];
+    bit [41:0] line = line_at(bank, set_index, int'(e.tag));
+    bit [63:0] holders = expand_holders(e.format, e.sharers);
+    bit [63:0] others = holders & ~(64'd1 << e.owner);
+    if (e.state != STATE_O || others == 0) begin
+      model.fail($sformatf("%s: victim way %0d is not an O line with a second holder in the model", where, victim));
+    end
+    recorded.delete();
+    recorded_edges.delete();
+    record_messages = 1'b1;
+    one_request(REQ_GETX, core, line);
+    record_messages = 1'b0;
+    if (recorded.size() < 2 || recorded[0].kind != MSG_FWD_GETX || recorded[0].mask != (64'd1 << e.owner) ||
+        recorded[1].kind != MSG_INV || recorded[1].mask != others) begin
+      model.fail($sformatf("%s: GetX to the victim way %0d, holders %s: first answer %s, expected FwdGetX to %0d and Inv to %s",
+                           where, victim, core_list(holders), recorded.size() > 0 ? message_text(recorded[0]) : "none",
+                           e.owner, core_list(others)));
+    end else begin
+      $display("[%0d] %s: victim way %0d kept, GetX forwarded to %0d and Inv to %s", now, where, victim, e.owner,
+               core_list(others));
+    end
+  endtask
+
+  // A lookup that writes nothing writes back the corrected way and leaves the victim way as it was
+  task automatic writeback_victim(int bank, int base_set);
+    int victim;
+
+    $display("[%0d] writeback_victim: bank %0d set %0d, PutAck in a full set", now, bank, base_set);
+    fill_victim_set(bank, base_set, 2, -1, victim);
+    one_request(REQ_PUTM, 6'd40, line_at(bank, base_set, 3190));
+    check_victim(bank, base_set, victim, 6'd41, "writeback_victim: PutAck");
+
+    $display("[%0d] writeback_victim: bank %0d set %0d, miss retried behind way 5", now, bank, base_set + 1);
+    fill_victim_set(bank, base_set + 1, 2, 5, victim);
+    one_request(REQ_GETS, 6'd42, line_at(bank, base_set + 1, 3190));
+    check_victim(bank, base_set + 1, victim, 6'd43, "writeback_victim: retried miss");
+  endtask
+
+  task automatic test_writeback();
+    start_up();
+    for (int b = 0; b < 4; b++) writeback_counting(b, 40);
+    probe_all(6'd62);
+    model.check_consistency();
+    check_counters("writeback");
+  endtask
+
+  task automatic test_writeback_victim();
+    start_up();
+    for (int b = 0; b < 4; b++) writeback_victim(b, 60);
+    probe_all(6'd62);
+    model.check_consistency();
+    check_counters("writeback_victim");
+  endtask
+
   // Directed protocol cases, credits and registers
   task automatic test_protocol();
     bit [41:0] x = line_at(0, 50, 61);
@@ -2884,6 +3195,8 @@
       "protocol": test_protocol();
       "random": test_random();
       "fill": test_fill();
+      "writeback": test_writeback();
+      "writeback_victim": test_writeback_victim();
       default: model.fail($sformatf("unknown test %s", test_name));
     endcase
     wait_idle(20);
--- a/tb/ref_model_pkg.sv
+++ b/tb/ref_model_pkg.sv
@@ -462,6 +462,7 @@
           if (!txns[e.txn].acks_done()) return 1'b0;
           if (txns[e.txn].recall) e.state = STATE_I;
           e.busy = 1'b0;
+          e.single_error = 1'b0;
           e.txn = -1;
           if (e != b.way[w]) return 1'b0;
         end
@@ -646,10 +647,8 @@
       c.unblocked_ways = '0;
       if (c.written_way >= 0 && unblocked[c.written_way]) c.unblocked_ways[c.written_way] = 1'b1;
 
-      // A lookup that writes its set writes back every corrected way
-      if (c.written_way >= 0) begin
-        for (int w = 0; w < WAYS; w++) c.next_set.way[w].single_error = 1'b0;
-      end
+      // Every lookup writes back its corrected ways, whether it writes its set or not
+      for (int w = 0; w < WAYS; w++) c.next_set.way[w].single_error = 1'b0;
       return c;
     endfunction
 
@@ -1072,6 +1071,7 @@
           if (!value.way[w].uncorrectable) begin
             if (txns[id].recall) value.way[w].state = STATE_I;
             value.way[w].busy = 1'b0;
+            value.way[w].single_error = 1'b0;
           end
           value.way[w].txn = -1;
           txns[id].unblocked = 1'b1;
@@ -1114,6 +1114,7 @@
               if (!value.way[w].uncorrectable) begin
                 if (t.recall) value.way[w].state = STATE_I;
                 value.way[w].busy = 1'b0;
+                value.way[w].single_error = 1'b0;
               end
               value.way[w].txn = -1;
             end
