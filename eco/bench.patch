diff --git a/model/lap_model.sv b/model/lap_model.sv
index 569ee2c..d3b4bf6 100644
--- a/model/lap_model.sv
+++ b/model/lap_model.sv
@@ -95,6 +95,9 @@ module lap_model (
   localparam int SLOTS = 128;
   localparam int CHAINS = 16;
   localparam int QUEUE_DEPTH = 4;
+  localparam int REPLAY_DEPTH = 32;
+  localparam int QUARTERS = 4;
+  localparam int QUARTER = SLOTS / QUARTERS;
   localparam int WINDOW = lap_pkg::WINDOW_DEPTH;
   localparam int WORDS = 2048;
   localparam int SWEEP_CYCLES = 256;
@@ -218,6 +221,9 @@ module lap_model (
     logic [31:0] rdata;
     longint      t_req;
     longint      t_ack;
+    longint      t_rise;
+    realtime     rise_time;
+    bit          direct;
   } read_t;
 
   // port vectors
@@ -394,20 +400,18 @@ module lap_model (
   verify_t     v1 [3];
   verify_t     v2 [3];
 
-  // chain control; the pending vector and replay queue are mirrored to know
-  // when a producer's bit clears, the replays themselves are checked as a set
+  // chain control: the pending vector and the replay queue slot by slot
   refutation_t c0 [6];
   logic        pending_bit [SLOTS];
   longint      pending_clear [SLOTS];
+  int          pending_count = 0;
   logic [6:0]  replay_queue [$];
-  bit          replay_drained = 0;
-  longint      order_notes = 0;
-  logic [6:0]  expected_next [$];
-  int          replay_must [SLOTS];
-  int          replay_may [SLOTS];
-  int          must_total;
-  int          may_total;
-  int          quiet_streak;
+  bit          drain_now [SLOTS];
+  int          drain_order [QUARTERS];
+  int          drain_count = 0;
+  int          replay_entered = 0;
+  longint      mark_edge = 0;
+  longint      pending_empty_edge = 0;
 
   // expected outputs after the last edge
   logic        expected_hopreq_valid;
@@ -418,6 +422,9 @@ module lap_model (
   logic [6:0]  expected_vfy_slot [3];
   logic        expected_vfy_hit [3];
   logic [63:0] expected_vfy_data [3];
+  logic        expected_rpl_valid;
+  logic [6:0]  expected_rpl_slot;
+  logic        expected_rpl_busy;
   logic        refute_edge;
 
   // counters as intervals, and their history for register reads
@@ -431,6 +438,7 @@ module lap_model (
   logic [1:0] history_clearing [HISTORY];
   logic [1:0] history_busy [HISTORY];
   int         history_fifo [HISTORY];
+  realtime    history_time [HISTORY];
   logic [2:0] history_control_a [HISTORY];
   logic [2:0] history_control_b [HISTORY];
 
@@ -441,6 +449,10 @@ module lap_model (
   logic [7:0]  access_addr;
   logic [31:0] access_wdata;
   longint      access_t_req;
+  longint      access_t_rise;
+  longint      request_edge = 0;
+  realtime     request_time = 0;
+  realtime     access_rise_time;
   logic        rp_req_seen = 0;
   logic        rp_ack_seen = 0;
   logic [31:0] rp_rdata_seen = '0;
@@ -453,6 +465,8 @@ module lap_model (
   // events of the run, for the testbench's summary
   longint refute_count = 0;
   longint mark_count = 0;
+  longint merged_marks = 0;
+  longint replays_lost = 0;
   longint hop_count = 0;
   longint hit_count = 0;
 
@@ -515,16 +529,37 @@ module lap_model (
   // The bit's drain edge is mirrored from the specification; a return within an
   // edge of it is not predicted.
   function automatic bit replay_pending(logic [6:0] slot);
-    bit lowest;
-    lowest = 1;
-    for (int p = 0; p < SLOTS; p++)
-      if (p < slot && pending_bit[p])
-        lowest = 0;
-    if ((pending_bit[slot] && lowest) || (!pending_bit[slot] && pending_clear[slot] >= edge_count - 2))
+    if ((pending_bit[slot] && drain_now[slot]) || (!pending_bit[slot] && pending_clear[slot] >= edge_count - 2))
       fail($sformatf("return of slot %0d within an edge of its replay bit draining", slot));
     return pending_bit[slot];
   endfunction
 
+  // The lowest pending bit of each quarter moves, lower quarters first. The
+  // room counts the entry of the slot sent at this edge, so a full queue
+  // still takes one bit an edge.
+  function automatic void plan_drain();
+    int room;
+    room = REPLAY_DEPTH - replay_queue.size() + int'(replay_queue.size() > 0);
+    drain_count = 0;
+    for (int p = 0; p < SLOTS; p++)
+      drain_now[p] = 0;
+    for (int q = 0; q < QUARTERS; q++)
+      for (int p = q * QUARTER; p < (q + 1) * QUARTER; p++)
+        if (pending_bit[p]) begin
+          if (room > 0) begin
+            drain_now[p] = 1;
+            drain_order[drain_count] = p;
+            drain_count++;
+            room--;
+          end
+          break;
+        end
+  endfunction
+
+  function automatic int replays_owed();
+    return pending_count + replay_queue.size();
+  endfunction
+
   function automatic bit issued_now(logic [6:0] slot);
     for (int k = 0; k < 3; k++)
       if (i0[k].valid && i0[k].slot == slot)
@@ -650,17 +685,17 @@ module lap_model (
     count_raw[c] += n;
   endfunction
 
-  function automatic void mark_replay(logic [6:0] slot);
+  // a mark of a bit that is still pending merges with it
+  function automatic void mark_replay(logic [6:0] producer);
     mark_count++;
+    mark_edge = edge_count;
     if (log_marks)
-      mark_log.push_back(slot);
-    if (replay_must[slot] > 0) begin
-      replay_may[slot]++;
-      may_total++;
-    end else begin
-      replay_must[slot] = 1;
-      must_total++;
-    end
+      mark_log.push_back(entry_consumer[producer]);
+    if (pending_bit[producer])
+      merged_marks++;
+    else
+      pending_count++;
+    pending_bit[producer] = 1;
   endfunction
 
   // ------------------------------------------------------------------
@@ -724,14 +759,18 @@ module lap_model (
       entry_addr[s] = '0;
       entry_size[s] = '0;
       entry_data[s] = '0;
-      replay_must[s] = 0;
-      replay_may[s] = 0;
       pending_bit[s] = 0;
       pending_clear[s] = -1000;
+      drain_now[s] = 0;
     end
+    replays_lost += replays_owed();
+    pending_count = 0;
     replay_queue.delete();
-    replay_drained = 0;
-    expected_next.delete();
+    drain_count = 0;
+    replay_entered = 0;
+    expected_rpl_valid = 0;
+    expected_rpl_slot = '0;
+    expected_rpl_busy = 0;
     queue.delete();
     r4_valid = 0;
     r4 = '0;
@@ -740,9 +779,6 @@ module lap_model (
     hop_data_valid = 0;
     for (int i = 0; i < 6; i++)
       c0[i] = '0;
-    must_total = 0;
-    may_total = 0;
-    quiet_streak = 0;
     expected_hopreq_valid = 0;
     expected_hopreq_addr = '0;
     expected_hopreq_size = '0;
@@ -1047,6 +1083,7 @@ module lap_model (
       next_c0[i] = '0;
     refutations = 0;
     refute_edge = 0;
+    plan_drain();
 
     // verify V3: the output register
     for (int k = 0; k < 3; k++) begin
@@ -1329,26 +1366,29 @@ module lap_model (
       end
     end
 
-    // replay queue head out, then the lowest pending bit in
-    if (replay_queue.size() > 0)
-      expected_next.push_back(replay_queue.pop_front());
-    replay_drained = 0;
-    for (int p = 0; p < SLOTS; p++)
-      if (pending_bit[p] && replay_queue.size() < 32) begin
-        replay_queue.push_back(entry_consumer[p]);
-        replay_drained = 1;
-        pending_bit[p] = 0;
-        pending_clear[p] = edge_count;
-        break;
-      end
+    // replay queue head out, then the planned bits in
+    expected_rpl_valid = replay_queue.size() > 0;
+    expected_rpl_slot = expected_rpl_valid ? replay_queue.pop_front() : '0;
+    replay_entered = drain_count;
+    for (int i = 0; i < drain_count; i++) begin
+      int p;
+      p = drain_order[i];
+      replay_queue.push_back(entry_consumer[p]);
+      pending_bit[p] = 0;
+      pending_clear[p] = edge_count;
+      pending_count--;
+      if (trace)
+        $display("TRACE %0d replay queue takes consumer %0d of entry %0d, %0d slots", edge_count, entry_consumer[p], p,
+                 replay_queue.size());
+    end
+    if (drain_count > 0 && pending_count == 0)
+      pending_empty_edge = edge_count;
 
     // cancel of hop-buffer entries by the broadcast of the last cycle
     for (int s = 0; s < SLOTS; s++) begin
       cancel_entry[s] = entry_live[s] && covered(entry_chain[s], entry_tag[s]);
-      if (cancel_entry[s] && entry_hit_sent[s]) begin
-        mark_replay(entry_consumer[s]);
-        pending_bit[s] = 1;
-      end
+      if (cancel_entry[s] && entry_hit_sent[s])
+        mark_replay(7'(s));
     end
     for (int s = 0; s < SLOTS; s++)
       if (cancel_entry[s])
@@ -1551,6 +1591,7 @@ module lap_model (
       c0[i] = next_c0[i];
     if (refutations > 0)
       count(C_REFUTATIONS, refutations);
+    expected_rpl_busy = refutations > 0 || pending_count > 0 || replay_queue.size() > 0 || expected_rpl_valid;
     for (int k = 0; k < 3; k++) begin
       v2[k] = next_v2[k];
       v1[k] = next_v1[k];
@@ -1613,7 +1654,8 @@ module lap_model (
       history_clearing[h] = 2'b11;
     else
       history_clearing[h] = sweeping ? 2'b10 : 2'b01;
-    history_fifo[h] = must_total + may_total;
+    history_fifo[h] = in_reset ? 0 : replay_queue.size();
+    history_time[h] = $realtime;
     history_control_a[h] = control_a;
     history_control_b[h] = control_b;
   endtask
@@ -1648,11 +1690,10 @@ module lap_model (
   // ------------------------------------------------------------------
   // output checks, half a cycle after the edge
   //
-  // Exact: hop requests, verify answers, rpl_busy, the register map and the
-  // counters, the trainer's bank use included. Bounds: replays as a set (each
-  // marked consumer once, in any order, none owed for more than six cycles
-  // without a replay), and counters read while they move (any value they held
-  // from four edges before the request to four after the acknowledge).
+  // Exact: hop requests, verify answers, replays and rpl_busy, the register
+  // map, the STATUS replay count and the counters, the trainer's bank use
+  // included. Bounds: counters read while they move (any value they held from
+  // four edges before the request to four after the acknowledge).
 
   always @(negedge clk) begin
     if (reset_seen) begin
@@ -1694,59 +1735,18 @@ module lap_model (
                        expected_vfy_data[k]));
   endfunction
 
-  // Replays are a set: any order, one per marked consumer, and a repeated mark
-  // may merge. rpl_busy must be high on the edge of a refuting miss and while a
-  // replay is owed, and low two edges after the last broadcast or replay.
+  // Replays are exact: the slot of the queue head at every edge, in the order
+  // of entry, and rpl_busy while a refutation, a pending bit or a queued or
+  // sent slot is there.
   function automatic void check_replay();
-    bit required;
-    bit allowed;
-    bit active;
-    if (rpl_valid === 1'b1) begin
+    if (rpl_valid !== expected_rpl_valid || rpl_slot !== expected_rpl_slot)
+      fail($sformatf("replay valid %b slot %0d, expected %b %0d (%0d slots queued, %0d bits pending)", rpl_valid,
+                     rpl_slot, expected_rpl_valid, expected_rpl_slot, replay_queue.size(), pending_count));
+    if (expected_rpl_valid)
       count(C_REPLAYS, 1);
-      if (expected_next.size() > 0 && expected_next[0] == rpl_slot)
-        void'(expected_next.pop_front());
-      else begin
-        order_notes++;
-        foreach (expected_next[i])
-          if (expected_next[i] == rpl_slot) begin
-            expected_next.delete(i);
-            break;
-          end
-      end
-      if (replay_must[rpl_slot] > 0) begin
-        replay_must[rpl_slot]--;
-        must_total--;
-      end else if (replay_may[rpl_slot] > 0) begin
-        replay_may[rpl_slot]--;
-        may_total--;
-      end else begin
-        fail($sformatf("replay of slot %0d, which is not marked", rpl_slot));
-      end
-    end else if (rpl_slot !== '0 || rpl_valid !== 1'b0) begin
-      fail($sformatf("replay slot %0d without rpl_valid", rpl_slot));
-    end
-    required = must_total > 0 || rpl_valid === 1'b1;
-    for (int i = 0; i < 6; i++)
-      if (c0[i].valid)
-        required = 1;
-    allowed = required || may_total > 0;
-    if (required && rpl_busy !== 1'b1)
-      fail($sformatf("rpl_busy low while %s", refute_edge ? "a refuting miss leaves" :
-                     must_total > 0 ? $sformatf("%0d replays are owed", must_total) :
-                     rpl_valid === 1'b1 ? "a replay is sent" : "a refutation is registered"));
-    if (!allowed && rpl_busy !== 1'b0)
-      fail("rpl_busy high after the last replay or broadcast");
-    if (may_total > 0 && rpl_busy === 1'b0 && must_total == 0) begin
-      for (int s = 0; s < SLOTS; s++)
-        replay_may[s] = 0;
-      may_total = 0;
-    end
-    if (must_total > 0 && rpl_valid !== 1'b1)
-      quiet_streak++;
-    else
-      quiet_streak = 0;
-    if (quiet_streak > 6)
-      fail($sformatf("%0d replays owed but none sent for %0d cycles", must_total, quiet_streak));
+    if (rpl_busy !== expected_rpl_busy)
+      fail($sformatf("rpl_busy %b, expected %b (refutation registered %b, %0d bits pending, %0d slots queued)",
+                     rpl_busy, expected_rpl_busy, c0[0].valid, pending_count, replay_queue.size()));
   endfunction
 
   // ------------------------------------------------------------------
@@ -1762,6 +1762,12 @@ module lap_model (
       rp_reset_seen = 1;
   end
 
+  // edge and time of the request's rise, for the STATUS replay count
+  always @(posedge rp_req) begin
+    request_edge = edge_count;
+    request_time = $realtime;
+  end
+
   always @(negedge rp_clk) begin
     if (rp_reset_seen && reset_seen) begin
       if (rp_in_reset && (rp_ack !== 1'b0 || rp_rdata !== '0))
@@ -1777,6 +1783,8 @@ module lap_model (
         access_addr = rp_addr;
         access_wdata = rp_wdata;
         access_t_req = edge_count;
+        access_t_rise = request_edge;
+        access_rise_time = request_time;
         // events up to two cycles before the clear edge may still be counted after it
         for (int c = 0; c < COUNTERS; c++)
           clear_snapshot[c] = edge_count > READ_SLACK ? history_raw[c][int'((edge_count - READ_SLACK) % HISTORY)]
@@ -1800,7 +1808,10 @@ module lap_model (
         else if (!access_acked) begin
           access_acked = 1;
           if (!access_we)
-            reads_due.push_back('{addr: access_addr, rdata: rp_rdata, t_req: access_t_req, t_ack: edge_count});
+            reads_due.push_back('{addr: access_addr, rdata: rp_rdata, t_req: access_t_req, t_ack: edge_count,
+                                  t_rise: access_t_rise, rise_time: access_rise_time,
+                                  direct: !in_reset && core_reset_edge < access_t_rise
+                                          && core_reset_end > core_reset_edge && core_reset_end <= access_t_rise});
           else if (rp_rdata !== '0)
             fail($sformatf("rp_rdata %h after a write, expected 0", rp_rdata));
           if (access_we && access_addr == 8'h01) begin
@@ -1868,6 +1879,23 @@ module lap_model (
     end
   endfunction
 
+  // The core takes a read at the third clk edge from the request's rise, the
+  // first two filling the synchronizer, and STATUS shows the replay queue as
+  // it was before that edge. A rise in the same time step as a clk edge may
+  // be sampled at that edge or the next, so either access edge is accepted.
+  function automatic void status_edges(read_t r, output longint first, output longint last);
+    if (history_time[int'(r.t_rise % HISTORY)] == r.rise_time) begin
+      first = r.t_rise + 2;
+      last = r.t_rise + 3;
+    end else if (history_time[int'((r.t_rise + 1) % HISTORY)] == r.rise_time) begin
+      first = r.t_rise + 3;
+      last = r.t_rise + 4;
+    end else begin
+      first = r.t_rise + 3;
+      last = r.t_rise + 3;
+    end
+  endfunction
+
   function automatic void check_read(read_t r, longint from, longint to);
     bit ok;
     longint lo;
@@ -1875,7 +1903,9 @@ module lap_model (
     int h;
     logic [1:0] clearing;
     logic [1:0] busy;
-    int fifo;
+    bit count_seen;
+    longint first;
+    longint last;
     ok = 1;
     case (r.addr)
       8'h00: ok = r.rdata == ID_VALUE;
@@ -1890,18 +1920,28 @@ module lap_model (
       8'h02: begin
         clearing = '0;
         busy = '0;
-        fifo = 0;
+        count_seen = 0;
         for (longint e = from; e <= to; e++) begin
           h = int'(e % HISTORY);
           clearing |= history_clearing[h];
           busy |= history_busy[h];
-          if (history_fifo[h] > fifo)
-            fifo = history_fifo[h];
+          if (!r.direct && history_fifo[h] == int'(r.rdata[13:8]))
+            count_seen = 1;
+        end
+        if (r.direct) begin
+          status_edges(r, first, last);
+          for (longint e = first; e <= last; e++)
+            if (history_fifo[int'((e - 1) % HISTORY)] == int'(r.rdata[13:8]))
+              count_seen = 1;
         end
-        if (fifo > 32)
-          fifo = 32;
-        ok = r.rdata[31:14] == '0 && r.rdata[7:2] == '0 && clearing[r.rdata[0]] && busy[r.rdata[1]]
-             && int'(r.rdata[13:8]) <= fifo;
+        ok = r.rdata[31:14] == '0 && r.rdata[7:2] == '0 && clearing[r.rdata[0]] && busy[r.rdata[1]] && count_seen;
+        if (!ok)
+          fail($sformatf("STATUS read %h: clearing %b, rpl_busy %b and replay count %0d, which the queue %s", r.rdata,
+                         r.rdata[0], r.rdata[1], r.rdata[13:8], r.direct ?
+                         $sformatf("did not hold before edge %0d%s", first,
+                                   first < last ? $sformatf(" or %0d", last) : "") :
+                         $sformatf("did not hold between edges %0d and %0d", from, to)));
+        return;
       end
       default: begin
         if (r.addr >= 8'h10 && r.addr < 8'h10 + COUNTERS) begin
diff --git a/tb/lap_tb.sv b/tb/lap_tb.sv
index 01f854a..35128bc 100644
--- a/tb/lap_tb.sv
+++ b/tb/lap_tb.sv
@@ -1,8 +1,8 @@
 // Self-checking top-level testbench of lap
 
-// lowered to 0 only to see the replay queue check fail
+// lowered only to see the replay queue check fail
 `ifndef REPLAY_QUEUE_BOUND
-`define REPLAY_QUEUE_BOUND 1
+`define REPLAY_QUEUE_BOUND 32
 `endif
 
 module lap_tb;
@@ -139,7 +139,10 @@ module lap_tb;
   int dr7_errors = 0;
   int replay_queue_slots = 0;
   int replay_queue_peak = 0;
+  int replay_queue_case_peak = 0;
   int replay_queue_errors = 0;
+  longint replays_sent = 0;
+  int replays_of [SLOTS];
   string case_id = "";
   int case_errors_at_start;
   int case_checks_at_start;
@@ -329,6 +332,7 @@ module lap_tb;
     for (int s = 0; s < SLOTS; s++) begin
       slot_latency[s] = -1;
       slot_error[s] = -1;
+      replays_of[s] = 0;
       slot_in_flight[s] = 0;
       slot_retired[s] = 0;
       taken_count[s] = 0;
@@ -543,15 +547,19 @@ module lap_tb;
   // one requester at a time
   bit rp_lock = 0;
 
-  task automatic reg_access(bit we, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
+  // `at_once` raises the request without waiting for an rp_clk edge
+  task automatic reg_access(bit we, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
+                            input bit at_once = 0);
     int guard;
     while (rp_lock)
       @(posedge rp_clk);
     rp_lock = 1;
     while (rp_ack !== 1'b0)
       @(negedge rp_clk);
-    @(posedge rp_clk);
-    #1;
+    if (!at_once) begin
+      @(posedge rp_clk);
+      #1;
+    end
     rp_we = we;
     rp_addr = addr;
     rp_wdata = wdata;
@@ -581,6 +589,11 @@ module lap_tb;
     reg_access(0, addr, '0, rdata);
   endtask
 
+  // a read raised at once, for the first cycle after a reset
+  task automatic reg_read_at_once(logic [7:0] addr, output logic [31:0] rdata);
+    reg_access(0, addr, '0, rdata, 1);
+  endtask
+
   task automatic reg_write(logic [7:0] addr, logic [31:0] wdata);
     logic [31:0] unused;
     reg_access(1, addr, wdata, unused);
@@ -726,7 +739,7 @@ module lap_tb;
     longint deadline;
     deadline = cycle + limit;
     wait_until(scheduled_last + 2);
-    while (cycle < deadline && (l1d.size() > 0 || retire_backlog.size() > 0 || model.must_total > 0
+    while (cycle < deadline && (l1d.size() > 0 || retire_backlog.size() > 0 || model.replays_owed() > 0
                              || model.r4_valid || model.queue.size() > 0 || rpl_busy === 1'b1))
       @(posedge clk);
     wait_cycles(8);
@@ -752,16 +765,19 @@ module lap_tb;
 
   task automatic finish_run();
     wait_cycles(12);
-    if (model.must_total != 0)
-      fail($sformatf("%0d replays still owed at the end", model.must_total));
+    if (model.replays_owed() != 0)
+      fail($sformatf("%0d replays still owed at the end", model.replays_owed()));
+    if (replays_sent != model.mark_count - model.merged_marks - model.replays_lost)
+      fail($sformatf("%0d replays sent for %0d marks, %0d of them merged and %0d cleared by a core reset",
+                     replays_sent, model.mark_count, model.merged_marks, model.replays_lost));
     if (l1d.size() != 0)
       fail($sformatf("%0d hop requests unanswered at the end", l1d.size()));
     $display("CASE DR-7: %s, rpl_busy high on the edge of each of %0d refuting misses", dr7_errors == 0 ? "pass" : "FAIL",
              refuting_misses);
     $display("CASE HOLD: %s, hop request held unchanged over each of %0d edges without ready",
              handshake_errors == 0 ? "pass" : "FAIL", held_requests);
-    $display("CASE REPLAY-QUEUE: %s, at most %0d slots in the replay queue, bound %0d",
-             replay_queue_errors == 0 ? "pass" : "FAIL", replay_queue_peak, REPLAY_QUEUE_BOUND);
+    $display("CASE REPLAY-QUEUE: %s, at most %0d slots in the replay queue, bound %0d, %0d replays sent",
+             replay_queue_errors == 0 ? "pass" : "FAIL", replay_queue_peak, REPLAY_QUEUE_BOUND, replays_sent);
     $display("SUMMARY model: %0d hops, %0d hits, %0d refutations, %0d replay marks, %0d register reads checked",
              model.hop_count, model.hit_count, model.refute_count, model.mark_count, model.reads_checked);
     $display("FIGURE cycles %0d", cycle);
@@ -789,23 +805,36 @@ module lap_tb;
     end
 
   // ------------------------------------------------------------------
-  // replay queue occupancy: slots that the pending vector moved in, less the
-  // slots sent on rpl_valid. The specification bounds it at one slot.
+  // Replay queue: the slots that the model's pending vector moves in, at most
+  // four an edge, less the slots sent on rpl_valid. Each slot sent must be the
+  // model's queue head, and the count must stay within the 32 entries and
+  // agree with the model's own queue.
 
   always @(negedge clk)
     if (!model.reset_seen || model.in_reset)
       replay_queue_slots = 0;
     else begin
-      replay_queue_slots += int'(model.replay_drained) - int'(rpl_valid === 1'b1);
+      replay_queue_slots += model.replay_entered - int'(rpl_valid === 1'b1);
+      if (rpl_valid === 1'b1) begin
+        replays_sent++;
+        replays_of[rpl_slot]++;
+      end
       if (replay_queue_slots > replay_queue_peak)
         replay_queue_peak = replay_queue_slots;
-      assert (replay_queue_slots >= 0 && replay_queue_slots <= REPLAY_QUEUE_BOUND)
+      if (replay_queue_slots > replay_queue_case_peak)
+        replay_queue_case_peak = replay_queue_slots;
+      assert (model.replay_entered <= 4 && replay_queue_slots >= 0 && replay_queue_slots <= REPLAY_QUEUE_BOUND
+              && replay_queue_slots == model.replay_queue.size()
+              && (rpl_valid !== 1'b1 || rpl_slot === model.expected_rpl_slot))
       else begin
         replay_queue_errors++;
-        fail($sformatf("replay queue holds %0d slots after edge %0d, bound %0d", replay_queue_slots, cycle,
-                       REPLAY_QUEUE_BOUND));
+        fail($sformatf("replay queue holds %0d slots after edge %0d (model %0d, %0d moved in), bound %0d, %s",
+                       replay_queue_slots, cycle, model.replay_queue.size(), model.replay_entered, REPLAY_QUEUE_BOUND,
+                       rpl_valid === 1'b1 ? $sformatf("slot %0d sent, %0d expected", rpl_slot, model.expected_rpl_slot)
+                                          : "none sent"));
         if (replay_queue_errors == 1)
-          $error("lap_tb: replay queue occupancy %0d outside 0 to %0d", replay_queue_slots, REPLAY_QUEUE_BOUND);
+          $error("lap_tb: replay queue occupancy %0d outside 0 to %0d or out of step with the model",
+                 replay_queue_slots, REPLAY_QUEUE_BOUND);
       end
     end
 
diff --git a/tb/lap_tb_cases.svh b/tb/lap_tb_cases.svh
index ab0e33d..df73802 100644
--- a/tb/lap_tb_cases.svh
+++ b/tb/lap_tb_cases.svh
@@ -358,8 +358,11 @@ endtask
 // RPL-1: chains along the cycles that adding `stride` to a slot number runs
 // through, cut into chains of at most 31 slots from `offset` on. The hits on
 // every hop but the first are cancelled by a wrong address on the first.
+// With `parity` at 0 or 1 only the hops of that parity are verified, one a
+// cycle on the three verify ports in turn, and the others are cancelled
+// unverified (RPL-5).
 
-task automatic replay_round(int stride, int offset);
+task automatic replay_round(int stride, int offset, int parity = -1);
   int cycles;
   int length;
   int count;
@@ -370,6 +373,7 @@ task automatic replay_round(int stride, int offset);
   longint r;
   longint marks;
   int expected;
+  int port;
 
   cycles = 1;
   while (cycles < SLOTS && stride % (2 * cycles) == 0)
@@ -398,12 +402,21 @@ task automatic replay_round(int stride, int offset);
 
   marks = model.mark_count;
   expected = 0;
+  port = 0;
   r = cycle + 4;
   for (int j = 0; j < count; j++)
-    for (int i = 1; i < hops[j]; i++) begin
-      r = book_agu(r, chain_consumer(c[j], i), chain_address(c[j], i), c[j].size);
-      expected++;
-    end
+    for (int i = 1; i < hops[j]; i++)
+      if (parity < 0) begin
+        r = book_agu(r, chain_consumer(c[j], i), chain_address(c[j], i), c[j].size);
+        expected++;
+      end else if (i % 2 == parity) begin
+        while (!agu_free(r, port))
+          r++;
+        at_agu(r, port, chain_consumer(c[j], i), chain_address(c[j], i), c[j].size);
+        port = (port + 1) % 3;
+        r++;
+        expected++;
+      end
   for (int j = 0; j < count; j++)
     void'(book_agu(r + 1, chain_consumer(c[j], 0), chain_address(c[j], 0) + 48'd8, c[j].size));
   wait_cycles(20);
@@ -411,11 +424,74 @@ task automatic replay_round(int stride, int offset);
   if (model.mark_count - marks != expected)
     fail($sformatf("stride %0d: %0d replay marks, expected one for each of the %0d hits", stride,
                    model.mark_count - marks, expected));
-  $display("RPL-1: stride %0d from %0d, %0d chains, %0d replays", stride, offset, count, expected);
+  $display("%s: stride %0d from %0d, %0d chains, %0d replays", parity < 0 ? "RPL-1" : "RPL-5", stride, offset, count,
+           expected);
 endtask
 
 // ------------------------------------------------------------------
-// refutations: DR-8 and DR-9
+// Replay bursts. Chain j has hits[j] + 1 hops from slot first[j] on, and its
+// hops 1 to hits[j] are verified with hits. The chains are built three at a
+// time on their own ports and pipes. refute_burst then refutes hop 0 of a
+// chain so that the refutation is registered at edge n+3: a wrong address
+// sampled at n on verify port `source`, or for source 3 to 5 an issue of the
+// chain's head at n+2 on issue port source-3, which ends the unverified hop.
+
+chain_t burst [6];
+int burst_hits [6];
+int burst_first [6];
+
+task automatic build_burst(int count);
+  longint s;
+  longint r;
+  int gap;
+  gap = 0;
+  for (int j = 0; j < count; j++)
+    if (3 * burst_hits[j] + 16 > gap)
+      gap = 3 * burst_hits[j] + 16;
+  s = cycle + 4;
+  r = s;
+  for (int j = 0; j < count; j++) begin
+    if (j > 0 && j % 3 == 0)
+      s = s + gap;
+    build_chain(burst[j], burst_hits[j] + 1, 7'(burst_first[j]), PC_HEAD, pc_link, link_offset, s, j % 3, j % 3,
+                j % 3);
+    if (chain_created(burst[j], burst_hits[j]) > r)
+      r = chain_created(burst[j], burst_hits[j]);
+  end
+  wait_until(r + 20);
+  r = cycle + 4;
+  for (int j = 0; j < count; j++)
+    for (int i = 1; i <= burst_hits[j]; i++)
+      r = book_agu(r, chain_consumer(burst[j], i), chain_address(burst[j], i), burst[j].size);
+  wait_until(r + 8);
+endtask
+
+function automatic void refute_burst(int j, longint n, int source);
+  if (source < 3)
+    at_agu(n, source, chain_consumer(burst[j], 0), chain_address(burst[j], 0) + 48'd8, burst[j].size);
+  else
+    at_issue(n + 2, source - 3, burst[j].slot[0], PC_HEAD, 0, '0);
+endfunction
+
+// replays sent to each consumer of the burst's hits since `earlier`
+function automatic int burst_replay_errors(int count, int earlier [SLOTS]);
+  int errors;
+  errors = 0;
+  for (int j = 0; j < count; j++)
+    for (int i = 1; i <= burst_hits[j]; i++) begin
+      logic [6:0] consumer;
+      consumer = chain_consumer(burst[j], i);
+      if (replays_of[consumer] - earlier[consumer] != 1) begin
+        errors++;
+        fail($sformatf("consumer %0d of burst chain %0d replayed %0d times", consumer, j,
+                       replays_of[consumer] - earlier[consumer]));
+      end
+    end
+  return errors;
+endfunction
+
+// ------------------------------------------------------------------
+// refutations: DR-8, DR-9 and the replay cases
 
 task automatic test_refute();
   longint s;
@@ -430,6 +506,13 @@ task automatic test_refute();
   logic [31:0] drops_after;
   int strides [];
   int offsets [];
+  longint e;
+  longint marks;
+  longint sent;
+  int replays_before [SLOTS];
+  logic [47:0] value;
+  logic [31:0] status [3];
+  int peak;
 
   train_directed_links();
 
@@ -462,15 +545,21 @@ task automatic test_refute();
   for (int j = 0; j < 3; j++)
     at_agu(r + 24, j, chain_consumer(c[j], 0), chain_address(c[j], 0) ^ 48'h40, c[j].size);
 
-  // While the 60 marks drain (lowest producer first), producer slot 64 of the
-  // third chain is issued again and claimed: its return makes no hop while its
-  // bit is pending. Slot 1 has drained by then and makes its hop.
+  // The 60 marks land at r+28 and drain from r+29, the lowest pending bit of
+  // each quarter at each edge. Entry 64 is the only mark of its quarter and
+  // moves at r+29, entry 63 is the last of the 30 in its quarter and moves at
+  // r+58. While they drain, three producers are issued again and claimed:
+  // slots 64 and 1 have moved by the time they return and make their hops,
+  // and slot 63, still pending, makes none.
   at_issue(r + 32, 0, 7'd64, PC_HEAD, 0, '0);
   at_issue(r + 33, 0, 7'd100, pc_link, 1, 7'd64);
   at_return(r + 40, 0, 7'd64, {16'h0, new_node()});
   at_issue(r + 40, 1, 7'd1, PC_HEAD, 0, '0);
   at_issue(r + 41, 1, 7'd101, pc_link, 1, 7'd1);
   at_return(r + 48, 1, 7'd1, {16'h0, new_node()});
+  at_issue(r + 34, 2, 7'd63, PC_HEAD, 0, '0);
+  at_issue(r + 35, 2, 7'd102, pc_link, 1, 7'd63);
+  at_return(r + 42, 2, 7'd63, {16'h0, new_node()});
   wait_cycles(120);
   drain(400);
   $display("DR-8 three refutations: %0d replay marks in all", model.mark_count);
@@ -546,6 +635,122 @@ task automatic test_refute();
   for (int round = 0; round < strides.size(); round++)
     replay_round(strides[round], offsets[round]);
   case_end();
+
+  case_begin("RPL-2", "four refutations in one cycle mark 40 consumers, ten in each quarter of the pending vector");
+  // The refutations are registered at e and mark ten consumers in each quarter
+  // at e+1. Four marks move at each of the next ten edges while the queue sends
+  // one, so the pending vector is empty at e+11 with 31 slots queued. Two
+  // producers are issued again and claimed meanwhile. Slot 97, whose bit moved
+  // at e+2, returns with R1 at e+7 and makes its hop. Slot 106, the last bit of
+  // its quarter, moving at e+11, returns with R1 at e+10 and makes none.
+  burst_hits = '{10, 10, 10, 10, 0, 0};
+  burst_first = '{0, 32, 64, 96, 0, 0};
+  build_burst(4);
+  replays_before = replays_of;
+  sent = replays_sent;
+  marks = model.mark_count;
+  replay_queue_case_peak = 0;
+  r = cycle + 6;
+  for (int j = 0; j < 4; j++)
+    refute_burst(j, r, j);
+  e = r + 3;
+  value = new_node();
+  address = value + sext(link_offset);
+  data = {16'h0, new_node()};
+  memory[address] = data;
+  at_issue(e + 1, 1, 7'd97, PC_HEAD, 0, '0);
+  at_issue(e + 2, 1, 7'd120, pc_link, 1, 7'd97);
+  at_return(e + 6, 0, 7'd97, {16'h0, value});
+  at_agu(e + 30, 0, 7'd120, address, load_size(pc_link));
+  at_issue(e + 2, 2, 7'd106, PC_HEAD, 0, '0);
+  at_issue(e + 3, 2, 7'd121, pc_link, 1, 7'd106);
+  at_return(e + 9, 1, 7'd106, {16'h0, new_node()});
+  wait_until(e + 34);
+  expect_answer(7'd120, e + 33, 1, data, 1);
+  drain(400);
+  if (model.mark_count - marks != 40 || model.mark_edge != e + 1)
+    fail($sformatf("%0d replay marks, the last at edge %0d, expected 40 at %0d", model.mark_count - marks,
+                   model.mark_edge, e + 1));
+  $display("FIGURE replay_drain_edges %0d", model.pending_empty_edge - model.mark_edge);
+  $display("RPL-2: 40 marks at edge %0d, pending vector empty %0d edges later, at most %0d slots queued, %0d replays",
+           e + 1, model.pending_empty_edge - model.mark_edge, replay_queue_case_peak, replays_sent - sent);
+  if (model.pending_empty_edge - model.mark_edge != 10 || replay_queue_case_peak != 31)
+    fail("the marks took other than ten edges to move, or the queue peaked at other than 31 slots");
+  if (replays_sent - sent != 40 || burst_replay_errors(4, replays_before) != 0)
+    fail($sformatf("%0d replays sent, expected each of the 40 consumers once", replays_sent - sent));
+  case_end();
+
+  case_begin("RPL-3", "the replay queue full, 120 marks against its 32 entries: none lost, each sent once, in order");
+  // Thirty hits in each quarter are cancelled at e+1. Four marks move at each
+  // of the next ten edges, leaving 31 slots queued at e+11. At e+12 two move,
+  // one into the last free entry and one into the entry of the slot sent at
+  // that edge, and the queue holds all 32. From then on one mark moves for each
+  // slot sent, lower quarters first, until the last at e+90. STATUS is read
+  // while the queue is full, while it empties and once it is empty.
+  burst_hits = '{30, 30, 30, 30, 0, 0};
+  build_burst(4);
+  replays_before = replays_of;
+  sent = replays_sent;
+  marks = model.mark_count;
+  replay_queue_case_peak = 0;
+  r = cycle + 6;
+  for (int j = 0; j < 4; j++)
+    refute_burst(j, r, j);
+  e = r + 3;
+  wait_until(e + 14);
+  reg_read(8'h02, status[0]);
+  wait_until(e + 92);
+  reg_read(8'h02, status[1]);
+  reg_read(8'h02, status[2]);
+  drain(400);
+  peak = replay_queue_case_peak;
+  $display("FIGURE replay_queue_peak %0d", peak);
+  $display("RPL-3: %0d marks at edge %0d, pending vector empty %0d edges later, STATUS replay count read %0d, %0d, %0d",
+           model.mark_count - marks, e + 1, model.pending_empty_edge - model.mark_edge, status[0][13:8],
+           status[1][13:8], status[2][13:8]);
+  if (model.mark_count - marks != 120 || model.pending_empty_edge - model.mark_edge != 89)
+    fail("the marks were not 120, or did not take 89 edges to move");
+  if (peak != 32 || status[0][13:8] != 32)
+    fail($sformatf("queue peak %0d and STATUS replay count %0d while full, expected 32 in both", peak,
+                   status[0][13:8]));
+  if (replays_sent - sent != 120 || burst_replay_errors(4, replays_before) != 0)
+    fail($sformatf("%0d replays sent, expected each of the 120 consumers once", replays_sent - sent));
+  case_end();
+
+  case_begin("RPL-5", "cancelled hops that never hit are not replayed, in every entry, beside hits on each port");
+  // Two offsets and both parities leave every entry unverified in some round
+  // while later hops of its chain hit on all three verify ports.
+  for (int round = 0; round < 4; round++)
+    replay_round(1, round < 2 ? 0 : 15, round % 2);
+  case_end();
+
+  case_begin("RPL-4", "a refutation during a burst of replays, its marks below the bits still pending");
+  // The burst's hits are in entries 17 to 26 of each quarter, cancelled at
+  // e+1. Two more chains, with hits in entries 1 to 7 and 65 to 71, are refuted
+  // at e+5, when five bits of each quarter have moved. Their bits move ahead of
+  // the burst's pending bits in quarters 0 and 2, and their slots leave after
+  // every slot already in the queue.
+  burst_hits = '{10, 10, 10, 10, 7, 7};
+  burst_first = '{16, 48, 80, 112, 0, 64};
+  build_burst(6);
+  replays_before = replays_of;
+  sent = replays_sent;
+  marks = model.mark_count;
+  r = cycle + 6;
+  for (int j = 0; j < 4; j++)
+    refute_burst(j, r, j);
+  refute_burst(4, r + 5, 1);
+  refute_burst(5, r + 5, 2);
+  e = r + 3;
+  drain(400);
+  $display("RPL-4: %0d marks at edges %0d and %0d, pending vector empty at edge %0d, %0d replays",
+           model.mark_count - marks, e + 1, e + 6, model.pending_empty_edge, replays_sent - sent);
+  if (model.mark_count - marks != 54 || model.mark_edge != e + 6)
+    fail($sformatf("%0d replay marks, the last at edge %0d, expected 54 with the last at %0d", model.mark_count - marks,
+                   model.mark_edge, e + 6));
+  if (replays_sent - sent != 54 || burst_replay_errors(6, replays_before) != 0)
+    fail($sformatf("%0d replays sent, expected each of the 54 consumers once", replays_sent - sent));
+  case_end();
 endtask
 
 // ------------------------------------------------------------------
@@ -1359,6 +1564,10 @@ task automatic test_resets();
   logic [47:0] pc_val [4];
   logic [47:0] address;
   logic [63:0] data;
+  longint e;
+  longint sent;
+  longint lost;
+  int replays_before [SLOTS];
 
   train_directed_links();
 
@@ -1381,9 +1590,9 @@ task automatic test_resets();
     at_retire(r + 24 + i, 0, TRAIN_PC, new_node(), 2'd3, {16'h0, new_node()});
   end
   wait_until(r + 22 + 3 + 8);
-  if (model.must_total < 20)
-    fail($sformatf("only %0d replays pending when the reset comes", model.must_total));
-  $display("DR-10: core reset with %0d replays pending, rpl_busy %b", model.must_total, rpl_busy);
+  if (model.replays_owed() < 20)
+    fail($sformatf("only %0d replays pending when the reset comes", model.replays_owed()));
+  $display("DR-10: core reset with %0d replays pending, rpl_busy %b", model.replays_owed(), rpl_busy);
   fork
     reg_read(8'h13, value);
   join_none
@@ -1502,6 +1711,86 @@ task automatic test_resets();
   reg_write(8'h01, 32'h0000_0007);
   read_all_registers();
   case_end();
+
+  case_begin("RST-4", "rst_n alone in mid-burst of replays, a register read and transfers in the first cycle after it");
+  // Eighty marks fill the queue, and the core reset comes with all 32 entries
+  // taken and 34 bits still pending. Both are cleared and their replays are lost. A
+  // STATUS read raised in the first cycle after the reset shows the reset
+  // values, and transfers sampled at f+2 are served.
+  train_directed_links();
+  burst_hits = '{20, 20, 20, 20, 0, 0};
+  burst_first = '{0, 32, 64, 96, 0, 0};
+  build_burst(4);
+  r = cycle + 6;
+  for (int j = 0; j < 4; j++)
+    refute_burst(j, r, j);
+  e = r + 3;
+  wait_until(e + 16);
+  $display("RST-4: core reset with %0d slots queued and %0d bits pending", model.replay_queue.size(),
+           model.pending_count);
+  if (model.replay_queue.size() != 32 || model.pending_count != 34)
+    fail("the burst is not where the case needs it when the reset comes");
+  lost = model.replays_lost;
+  @(negedge clk);
+  rst_n = 0;
+  wait_cycles(8);
+  @(negedge clk);
+  rst_n = 1;
+  f = cycle + 1;
+  for (int k = 0; k < 3; k++) begin
+    at_agu(f + 2, k, burst[k].slot[2], chain_address(burst[k], 1), burst[k].size);
+    at_issue(f + 2, k, 7'(110 + k), pc_link, 1, 7'(100 + k));
+    at_return(f + 2, k, 7'(100 + k), {16'h0, new_node()});
+  end
+  while (cycle < f + 1)
+    @(negedge clk);
+  reg_read_at_once(8'h02, value);
+  if (value !== 32'h0000_0001)
+    fail($sformatf("STATUS reads %h in the first access after the core reset, expected 00000001", value));
+  if (model.replays_lost - lost < 60)
+    fail($sformatf("%0d replays cleared by the reset, the burst owed more", model.replays_lost - lost));
+  $display("RST-4: %0d replays cleared by the reset, STATUS %h in the first access after it",
+           model.replays_lost - lost, value);
+  wait_until(model.sweep_end + 8);
+  drain(300);
+  read_all_registers();
+  case_end();
+
+  case_begin("RST-5", "rp_rst_n alone in mid-burst of replays, a register read in the first cycle after it");
+  // The register port reset does not reach the core side. All 120 replays of
+  // the burst leave as the model has them while rp_ack and rp_rdata are held at
+  // 0, and a STATUS read raised in the first rp_clk cycle after the reset
+  // shows the queue full.
+  train_directed_links();
+  burst_hits = '{30, 30, 30, 30, 0, 0};
+  build_burst(4);
+  replays_before = replays_of;
+  sent = replays_sent;
+  r = cycle + 6;
+  for (int j = 0; j < 4; j++)
+    refute_burst(j, r, j);
+  e = r + 3;
+  wait_until(e + 4);
+  while (rp_lock)
+    @(posedge rp_clk);
+  rp_lock = 1;
+  @(negedge rp_clk);
+  rp_rst_n = 0;
+  repeat (4) @(posedge rp_clk);
+  @(negedge rp_clk);
+  rp_rst_n = 1;
+  rp_lock = 0;
+  @(posedge rp_clk);
+  reg_read(8'h02, value);
+  $display("RST-5: STATUS %h at cycle %0d in the first access after the port reset, %0d replays sent so far", value,
+           cycle, replays_sent - sent);
+  if (value[13:8] != 32 || value[1] !== 1'b1)
+    fail($sformatf("STATUS reads %h in the first access after the port reset, expected the queue full", value));
+  drain(400);
+  if (replays_sent - sent != 120 || burst_replay_errors(4, replays_before) != 0)
+    fail($sformatf("%0d replays sent, expected each of the 120 consumers once", replays_sent - sent));
+  read_all_registers();
+  case_end();
 endtask
 
 // ------------------------------------------------------------------
@@ -1765,8 +2054,8 @@ task automatic test_random();
   ready_mode = 0;
   drain(800);
   check_counters(0, 0);
-  $display("RANDOM: %0d hops, %0d hits, %0d refutations, %0d replays marked, %0d replays out of the specified order",
-           model.hop_count, model.hit_count, model.refute_count, model.mark_count, model.order_notes);
+  $display("RANDOM: %0d hops, %0d hits, %0d refutations, %0d replays marked", model.hop_count, model.hit_count,
+           model.refute_count, model.mark_count);
   case_end();
 endtask
 
@@ -2094,6 +2383,7 @@ task automatic test_buffer_random();
   longint cycles;
   longint window_trains;
   longint window_drops;
+  longint trains_per_kcycle;
 
   case_begin("DR-19", "the load of DR-17 with its 64 words in a random order");
   for (int j = 0; j < BUFFER_CASE_WORDS; j++)
@@ -2119,14 +2409,17 @@ task automatic test_buffer_random();
   window_drops = longint'(stop[2] - start[2]);
   if (cycles < 4000)
     fail($sformatf("steady window of %0d cycles, short of 4000", cycles));
+  trains_per_kcycle = 1000 * window_trains / cycles;
   $display("DR-19: %0d trains and %0d dropped updates per 1000 cycles, %0d of %0d updates dropped (%0d.%01d%%) in %0d cycles",
-           1000 * window_trains / cycles, 1000 * window_drops / cycles, window_drops, window_trains + window_drops,
+           trains_per_kcycle, 1000 * window_drops / cycles, window_drops, window_trains + window_drops,
            100 * window_drops / (window_trains + window_drops),
            1000 * window_drops / (window_trains + window_drops) % 10, cycles);
+  $display("FIGURE buffer_random_trains_per_kcycle %0d", trains_per_kcycle);
   drain(400);
   check_counters(1, 1);
   reg_read(8'h16, trains);
   reg_read(8'h17, drops);
+  $display("FIGURE buffer_random_drops %0d", drops);
   if (longint'(trains) + longint'(drops) != buffer_retires)
     fail($sformatf("TRAINS %0d and TRAIN_DROPS %0d do not add up to the %0d retires sent", trains, drops,
                    buffer_retires));
