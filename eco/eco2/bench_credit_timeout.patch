diff --git a/tb/cce_tb_peer.sv b/tb/cce_tb_peer.sv
index 82bfb1a..115bda9 100644
--- a/tb/cce_tb_peer.sv
+++ b/tb/cce_tb_peer.sv
@@ -69,6 +69,8 @@ class cce_tb_peer;
   localparam int MODE_HOLD = 2;
   localparam int MODE_DONE = 3;
   localparam int MODE_LATE = 4;
+  // verdict to event at the peer, with a backlog of events
+  localparam int EVENT_WAIT = 200;
 
   // traffic settings, changed by the tests
   bit role = 1'b0;
@@ -155,6 +157,7 @@ class cce_tb_peer;
   int eng_ref [256];
   bit lost_unsent [256];
   bit lost_before_sent [256];
+  bit lost_maybe [256];
 
   // peer requests, by peer tag
   bit peer_open [256];
@@ -308,6 +311,7 @@ class cce_tb_peer;
       eng_ref[t] = -1;
       lost_unsent[t] = 1'b0;
       lost_before_sent[t] = 1'b0;
+      lost_maybe[t] = 1'b0;
       peer_open[t] = 1'b0;
       peer_held[t] = 1'b0;
     end
@@ -934,11 +938,15 @@ class cce_tb_peer;
   endfunction
 
   function bit timed_out(int t);
-    return eng_mode[t] == MODE_LOST && timeout_tick != 0 && cycle >= eng_seen[t] + 3 * timeout_tick - 40;
+    return eng_mode[t] == MODE_LOST && timeout_tick != 0 && (lost_maybe[t] || cycle >= eng_seen[t] + 3 * timeout_tick - 40);
   endfunction
 
   // the timeout closes the request as if answered, and the tag waits for its late answer
   function void lost_closes(int t);
+    if (lost_maybe[t]) begin
+      lost_maybe[t] = 1'b0;
+      expect_violation(VIOL_LOST, eng_chan[t], eng_op[t], 8'(t), int'(eng_line[t]), 1'b1);
+    end
     if (!role && eng_chan[t] == CH_H2D)
       expected_updates++;
     engine_request_close(t, 1'b0);
@@ -969,6 +977,7 @@ class cce_tb_peer;
     int t;
     int other;
     int p_tag;
+    bit unsure;
     t = int'(tag);
     if (!in_pool(line)) begin
       fail($sformatf("engine request outside the pool: chan %0d op %h line %h", chan, op, line));
@@ -978,6 +987,7 @@ class cce_tb_peer;
     // a host snoop declared lost in the response queue is sent late and gets a late answer
     if (lost_before_sent[t]) begin
       lost_before_sent[t] = 1'b0;
+      lost_maybe[t] = 1'b0;
       if (line[4] || chan != CH_H2D)
         fail($sformatf("engine request tag %0d op %h line %h sent late is not a snoop", t, op, line));
       engine_requests++;
@@ -1024,6 +1034,11 @@ class cce_tb_peer;
                      view_dev[l], view_host[l]));
     if (!(op == OP_DIRTY_EVICT && role) && !(op == OP_MEM_WR && !role) && data != 0)
       fail($sformatf("engine request op %h carries data %h", op, data));
+    // A snoop that may have waited out its timeout in the response queue gets
+    // no answer before its lost-snoop verdict, whose event may still be on
+    // the way. Its tag opened at a time that the peer cannot see.
+    unsure = !role && chan == CH_H2D && !binding && !withhold_all && snoop_may_be_lost();
+    lost_maybe[t] = unsure;
     engine_requests++;
     if (role && cycle - snoop_answer_at[l] < 8)
       requests_after_snoop++;
@@ -1049,22 +1064,28 @@ class cce_tb_peer;
       bind_reference(t);
     end else if (withhold_all) begin
       eng_mode[t] = MODE_HOLD;
-    end else if (timeout_tick != 0 && lost_budget > 0 && chance(lost_rate)) begin
+    end else if (unsure || (timeout_tick != 0 && lost_budget > 0 && chance(lost_rate))) begin
       eng_mode[t] = MODE_LOST;
-      lost_budget--;
-      // the tag opened before the request was seen, so the earliest verdict is
-      // known only while TX credit has been plentiful
-      if (tx_credit_mode == 0 && cycle > tx_plenty_since + 4 * timeout_tick + 100)
-        expect_violation(VIOL_LOST, chan, op, tag, int'(line), 1'b1, cycle + 3 * timeout_tick - 60);
-      else
-        expect_violation(VIOL_LOST, chan, op, tag, int'(line), 1'b1);
-      expected[expected.size() - 1].t_max = cycle + 4 * timeout_tick + 150;
+      // the verdict of an unsure snoop may come before it was seen, so it is
+      // expected when its event comes or when the peer closes the snoop
+      if (unsure)
+        snoops_withheld++;
+      else begin
+        lost_budget--;
+        // the tag opened before the request was seen, so the earliest verdict is
+        // known only while TX credit has been plentiful
+        if (tx_credit_mode == 0 && cycle > tx_plenty_since + 4 * timeout_tick + 100)
+          expect_violation(VIOL_LOST, chan, op, tag, int'(line), 1'b1, cycle + 3 * timeout_tick - 60);
+        else
+          expect_violation(VIOL_LOST, chan, op, tag, int'(line), 1'b1);
+        expected[expected.size() - 1].t_max = cycle + 4 * timeout_tick + 150;
+      end
       if (!role && chan == CH_H2D) begin
         snoop_open[l] = 1'b0;
         snoop_lost[l] = 1'b1;
         line_busy_until[l] = cycle + 4 * timeout_tick + 100;
         // a request of the peer held behind the lost snoop until its timeout
-        if (traffic_on && chance(500) && peer_open_line[l] == 0 && peer_total < peer_max && view_dev[l] == DEV_I) begin
+        if (!unsure && traffic_on && chance(500) && peer_open_line[l] == 0 && peer_total < peer_max && view_dev[l] == DEV_I) begin
           p_tag = peer_tag_alloc();
           if (p_tag >= 0)
             peer_send(make_slot(CH_D2H, OP_RD_SHARED, 8'(p_tag), line, 64'h0), 1'b0);
@@ -1107,7 +1128,7 @@ class cce_tb_peer;
     // a grant held behind a lost snoop leaves at the engine's timeout, 3 to 4
     // ticks after the snoop's tag opened, a few cycles before the snoop was seen
     if (peer_held[t] && held_tag[l] == t && snoop_lost[l] && engine_tag_of[l] >= 0
-        && cycle >= snoop_seen[l] + 3 * timeout_tick - 30) begin
+        && (cycle >= snoop_seen[l] + 3 * timeout_tick - 30 || lost_maybe[engine_tag_of[l]])) begin
       if (cycle > snoop_seen[l] + 4 * timeout_tick + 20)
         fail($sformatf("grant held behind the lost snoop on line %h released %0d cycles after the snoop", l,
                        cycle - snoop_seen[l]));
@@ -1188,12 +1209,14 @@ class cce_tb_peer;
     logic [127:0] s;
     // a grant driven at edge d is sampled at d+1 and first used by the flit
     // registered at d+2, which is seen here at d+3
+    h2d_left_at[cycle % 1024] = tx_avail[CH_H2D];
     for (int c = 0; c < 4; c++) begin
       tx_avail[c] += tx_grant_3[c];
       if (c == CH_H2D)
         h2d_credit_at[cycle % 1024] = tx_grant_3[c];
       used[c] = 0;
     end
+    h2d_spare_at[cycle % 1024] = tx_avail[CH_H2D] > 0;
     if (!tx_valid)
       return;
     tx_flits++;
@@ -1236,6 +1259,7 @@ class cce_tb_peer;
       tx_avail[c] -= used[c];
       tx_outstanding[c] -= used[c];
     end
+    h2d_spare_at[cycle % 1024] = tx_avail[CH_H2D] > 0 && used[CH_H2D] < SLOTS;
     for (int k = 0; k < 4; k++) begin
       s = tx_flit[128 * k +: 128];
       if (s[127]) begin
@@ -1507,7 +1531,7 @@ class cce_tb_peer;
       if (eng_mode[t] == MODE_ANSWER && eng_due[t] <= cycle) begin
         eng_mode[t] = MODE_DONE;
         peer_answer(t);
-      end else if (eng_mode[t] == MODE_LOST && cycle > eng_seen[t] + 4 * timeout_tick + 80) begin
+      end else if (eng_mode[t] == MODE_LOST && cycle > eng_seen[t] + 4 * timeout_tick + 80 + (lost_maybe[t] ? EVENT_WAIT : 0)) begin
         lost_closes(t);
       end else if (eng_mode[t] == MODE_LATE && eng_due[t] <= cycle && !script_active) begin
         peer_late_answer(t);
@@ -1617,8 +1641,47 @@ class cce_tb_peer;
   // 64 messages, so with more H2D credit than that in the three ticks before
   // the verdict the snoop would have left.
   int h2d_credit_at [1024];
+  int h2d_left_at [1024];
+  bit h2d_spare_at [1024];
   int lost_in_queue = 0;
   int sent_after_lost = 0;
+  int snoops_withheld = 0;
+  int withheld_lost = 0;
+  longint withheld_soonest = NEVER;
+
+  // The snoop being sent may have been declared lost at some cycle of the
+  // last EVENT_WAIT, after three ticks in which the engine had no more H2D
+  // credit than the queue holds. It then waited until now, and the engine
+  // left no H2D credit unused while it sent fewer than four messages. Two
+  // such cycles are allowed for the credit pipeline.
+  function bit snoop_may_be_lost();
+    int window;
+    int credit;
+    int spare;
+    if (timeout_tick == 0)
+      return 1'b0;
+    window = 3 * timeout_tick - 20;
+    if (window > 1000 - EVENT_WAIT)
+      window = 1000 - EVENT_WAIT;
+    if (cycle < window + EVENT_WAIT)
+      return 1'b0;
+    credit = 0;
+    spare = 0;
+    for (longint k = cycle - window + 1; k <= cycle; k++) begin
+      credit += h2d_credit_at[k % 1024];
+      if (k < cycle - 1)
+        spare += h2d_spare_at[k % 1024];
+    end
+    for (longint last = cycle; last >= cycle - EVENT_WAIT; last--) begin
+      if (spare > 2)
+        return 1'b0;
+      if (h2d_left_at[(last - window + 1) % 1024] + credit <= 64)
+        return 1'b1;
+      credit += h2d_credit_at[(last - window) % 1024] - h2d_credit_at[last % 1024];
+      spare += h2d_spare_at[(last - window) % 1024];
+    end
+    return 1'b0;
+  endfunction
 
   function bit snoop_lost_in_queue(logic [31:0] word);
     int t;
@@ -1644,9 +1707,19 @@ class cce_tb_peer;
 
   function void violation_event(logic [31:0] word);
     int i;
+    int t;
     int key;
     i = match_expected(word, 1'b1);
     violation_events++;
+    t = int'(word[21:14]);
+    if (i < 0 && lost_maybe[t] && eng_open[t] && word[30:29] == VIOL_LOST && word[28:27] == CH_H2D
+        && word[26:22] == eng_op[t] && word[13:0] == eng_line[t][13:0]) begin
+      withheld_lost++;
+      if (cycle - eng_seen[t] < withheld_soonest)
+        withheld_soonest = cycle - eng_seen[t];
+      lost_closes(t);
+      i = expected.size() - 1;
+    end
     if (i < 0 && snoop_lost_in_queue(word)) begin
       expect_violation(VIOL_LOST, CH_H2D, word[26:22], word[21:14], int'(word[13:0]), 1'b1);
       // the snoop's issue and its timeout
@@ -1813,6 +1886,10 @@ class cce_tb_peer;
                    engine_requests, released_at_timeout, uncredited));
     note($sformatf("%0d snoops declared lost in the response queue, %0d of them sent later", lost_in_queue,
                    sent_after_lost));
+    note($sformatf("%0d snoops sent after three ticks short of H2D credit and left unanswered", snoops_withheld));
+    if (withheld_lost > 0)
+      note($sformatf("%0d of their lost-snoop events came before the peer closed them, the soonest %0d cycles after the snoop",
+                     withheld_lost, withheld_soonest));
     note($sformatf("%0d silent writes of exclusive copies, %0d forwarded by RspIFwdM, %0d written back by DirtyEvict",
                    silent_writes, forwarded_writes, evicted_writes));
     if (exclusive_snoops >= 20 && forwarded_writes == 0)
diff --git a/tb/cce_tb_tests.sv b/tb/cce_tb_tests.sv
index e702aa1..3b59aba 100644
--- a/tb/cce_tb_tests.sv
+++ b/tb/cce_tb_tests.sv
@@ -756,6 +756,7 @@
   task automatic test_credit_timeout();
     logic [31:0] lost;
     int lost_before;
+    int withheld_before;
     int snoops_before;
     int snoops;
     watchdog_ns = 60000.0;
@@ -767,6 +768,7 @@
         wait_link_up();
       end
       lost_before = peer.lost_in_queue;
+      withheld_before = peer.snoops_withheld;
       configure(pass == 1, 24, 32'h30F);
       random_traffic_settings();
       peer.viol_rate = 5;
@@ -798,6 +800,16 @@
           peer.tx_credit_mode = 3;
           wait_cycles(peer.random_range(300, 500));
         end
+        // credit back close to a snoop's timeout, so that the snoop can
+        // leave just before its lost-snoop event reaches the peer
+        for (int k = 0; k < 16; k++) begin
+          peer.tx_credit_mode = 2;
+          wait_cycles(3 * 24 + peer.random_range(0, 30));
+          peer.tx_credit_mode = 0;
+          wait_cycles(4);
+          peer.tx_credit_mode = 3;
+          wait_cycles(peer.random_range(150, 250));
+        end
         snoops = snoop_count() - snoops_before;
         if (snoops < 100)
           peer.fail($sformatf("%0d snoops sent with a pool of four H2D credits", snoops));
@@ -813,9 +825,9 @@
       final_checks();
       // the counter also counts the late answers
       reg_read(A_VIOL_LOST, lost);
-      if (lost != 32'(2 * (peer.lost_in_queue - lost_before)))
-        peer.fail($sformatf("VIOL_LOST reads %0d after TX credit was held back past the timeout in pass %0d, with %0d snoops lost in the queue",
-                            lost, pass, peer.lost_in_queue - lost_before));
+      if (lost != 32'(2 * (peer.lost_in_queue - lost_before + peer.snoops_withheld - withheld_before)))
+        peer.fail($sformatf("VIOL_LOST reads %0d after TX credit was held back past the timeout in pass %0d, with %0d snoops lost in the queue and %0d left unanswered",
+                            lost, pass, peer.lost_in_queue - lost_before, peer.snoops_withheld - withheld_before));
     end
   endtask
 
