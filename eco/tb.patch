--- a/tb/rob_model.sv
+++ b/tb/rob_model.sv
@@ -85,8 +85,28 @@
     seen_export_t  exports [$];
   endclass
 
+  // timeout settings in force, shared by every hypothesis
+  class rob_timing;
+    int     hole_timeout;
+    int     tick_reload;
+
+    // HOLE_TIMEOUT write between its data word and its last possible effect
+    bit     writing;
+    int     next_timeout;
+    longint write_sent;
+
+    // the last span at 0, from the earliest to the latest cycle of each write
+    longint zero_from;
+    longint zero_to;
+
+    // rate switch seen at the ports
+    bit     switching;
+    longint switch_rise;
+  endclass
+
   class rob_model;
     rob_observed observed;
+    rob_timing   timing;
 
     // dynamic arrays copy at run time, where fixed ones expand into code for every element
     bit                   enabled [];
@@ -100,10 +120,19 @@
     bit [SLOTS-1:0][63:0] slot_descriptor [];
     int                   stored [];
 
+    // a hole exists; it is timed only while a count runs
     bit                   hole_open [];
     bit [11:0]            hole_head [];
     longint               hole_from [];
     longint               hole_to [];
+    bit                   hole_timed [];
+    int                   hole_ticks [];
+    int                   hole_reload [];
+    longint               hole_earliest [];
+    longint               hole_latest [];
+    bit                   hole_paused [];
+    bit                   hole_shifted [];
+    longint               hole_requested [];
 
     release_t        expected [QUEUE_ROWS][$];
     int              matched [];
@@ -116,9 +145,11 @@
     longint      run_not_before;
     bit          moved;
     string       complaint;
+    string       conflict;
 
-    function new(rob_observed observed);
+    function new(rob_observed observed, rob_timing timing);
       this.observed = observed;
+      this.timing = timing;
       clear();
     endfunction
 
@@ -137,6 +168,14 @@
       hole_head = new[SESSIONS];
       hole_from = new[SESSIONS];
       hole_to = new[SESSIONS];
+      hole_timed = new[SESSIONS];
+      hole_ticks = new[SESSIONS];
+      hole_reload = new[SESSIONS];
+      hole_earliest = new[SESSIONS];
+      hole_latest = new[SESSIONS];
+      hole_paused = new[SESSIONS];
+      hole_shifted = new[SESSIONS];
+      hole_requested = new[SESSIONS];
       matched = new[SESSIONS];
       foreach (matched[s]) begin
         expected[s].delete();
@@ -150,10 +189,11 @@
       run_not_before = 0;
       moved = 0;
       complaint = "";
+      conflict = "";
     endfunction
 
     function rob_model clone();
-      rob_model copy = new(observed);
+      rob_model copy = new(observed, timing);
       copy.enabled = enabled;
       copy.key = key;
       copy.session_register = session_register;
@@ -168,6 +208,14 @@
       copy.hole_head = hole_head;
       copy.hole_from = hole_from;
       copy.hole_to = hole_to;
+      copy.hole_timed = hole_timed;
+      copy.hole_ticks = hole_ticks;
+      copy.hole_reload = hole_reload;
+      copy.hole_earliest = hole_earliest;
+      copy.hole_latest = hole_latest;
+      copy.hole_paused = hole_paused;
+      copy.hole_shifted = hole_shifted;
+      copy.hole_requested = hole_requested;
       copy.expected = expected;
       copy.matched = matched;
       copy.export_requests = export_requests;
@@ -198,6 +246,9 @@
         if (received[s] != other.received[s] || slot_full[s] != other.slot_full[s]) return 0;
         if (slot_descriptor[s] != other.slot_descriptor[s]) return 0;
         if (hole_open[s] != other.hole_open[s] || hole_from[s] != other.hole_from[s] || hole_to[s] != other.hole_to[s]) return 0;
+        if (hole_timed[s] != other.hole_timed[s] || hole_paused[s] != other.hole_paused[s]) return 0;
+        if (hole_earliest[s] != other.hole_earliest[s] || hole_latest[s] != other.hole_latest[s]) return 0;
+        if (hole_requested[s] != other.hole_requested[s]) return 0;
         if (expected[s].size() != other.expected[s].size()) return 0;
         foreach (expected[s][i]) begin
           if (expected[s][i].descriptor != other.expected[s][i].descriptor) return 0;
@@ -315,27 +366,82 @@
       end
       enabled[s] = 0;
       hole_open[s] = 0;
+      hole_timed[s] = 0;
       foreach (export_requests[i])
         if (export_requests[i].session == s) export_requests[i].moved = 1;
     endfunction
 
+    function void start_count(int s, longint from, longint to);
+      hole_timed[s] = 1;
+      hole_ticks[s] = timing.hole_timeout;
+      hole_reload[s] = timing.tick_reload;
+      hole_from[s] = from;
+      hole_to[s] = to;
+      hole_earliest[s] = from + longint'(timing.hole_timeout) * timing.tick_reload;
+      hole_latest[s] = to + longint'(timing.hole_timeout + 1) * timing.tick_reload + 64;
+      hole_paused[s] = 0;
+      hole_shifted[s] = 0;
+      hole_requested[s] = -1;
+    endfunction
+
+    // called after every operation on the session
     function void track_hole(int s, longint from, longint to);
       bit hole = enabled[s] && stored[s] > 0 && !slot_full[s][head[s][4:0]];
+      bit starts = !hole_timed[s] || hole_head[s] != head[s];
+      if (hole && timing.writing && timing.next_timeout != timing.hole_timeout && to >= timing.write_sent &&
+          (starts || timing.hole_timeout == 0 || timing.next_timeout == 0))
+        conflict = $sformatf("an operation on session %0d that leaves a hole met a HOLE_TIMEOUT write in flight", s);
+      if (hole_timed[s] && hole_paused[s] && hole_requested[s] >= 0)
+        conflict = $sformatf("an operation on session %0d met a skip that was due as HOLE_TIMEOUT became 0", s);
       if (!hole) begin
         hole_open[s] = 0;
-      end else if (!hole_open[s] || hole_head[s] != head[s]) begin
-        hole_open[s] = 1;
-        hole_head[s] = head[s];
+        hole_timed[s] = 0;
+        return;
+      end
+
+      // at 0 an operation stops the count, and a new hole is not timed
+      if (timing.hole_timeout == 0) hole_timed[s] = 0;
+      else if (!hole_timed[s] || hole_head[s] != head[s]) start_count(s, from, to);
+      if (!hole_open[s] || hole_head[s] != head[s]) begin
         hole_from[s] = from;
         hole_to[s] = to;
       end
+      hole_open[s] = 1;
+      hole_head[s] = head[s];
+    endfunction
+
+    // HOLE_TIMEOUT became 0 between the two cycles. A skip whose window had
+    // opened by the later one may have been requested, and is then carried out.
+    function void pause_counts(longint from, longint to);
+      foreach (hole_timed[s]) begin
+        if (!hole_timed[s] || hole_paused[s]) continue;
+        hole_paused[s] = 1;
+        hole_requested[s] = -1;
+        if (hole_earliest[s] <= to) hole_requested[s] = hole_latest[s] < to + 64 ? hole_latest[s] : to + 64;
+      end
+    endfunction
+
+    // HOLE_TIMEOUT became non-zero again between from and to. The window moves
+    // by the span at 0, and by one tick either way, since the tick in
+    // progress at the write of 0 may be kept, restarted or dropped.
+    function void resume_counts(longint from, longint to);
+      foreach (hole_timed[s]) begin
+        if (!hole_timed[s] || !hole_paused[s]) continue;
+        if (hole_requested[s] >= 0)
+          conflict = $sformatf("HOLE_TIMEOUT became non-zero while a skip of session %0d may still be due", s);
+        hole_earliest[s] += from - timing.zero_to - hole_reload[s];
+        hole_latest[s] += to - timing.zero_from + hole_reload[s];
+        hole_paused[s] = 0;
+        hole_shifted[s] = 1;
+        hole_requested[s] = -1;
+      end
     endfunction
 
     // operations
 
     function void skip(int s, longint from, longint to);
       bit [11:0] target = head[s];
-      if (!hole_open[s]) return;
+      if (!hole_timed[s]) return;
       for (int j = 1; j < SLOTS; j++) begin
         bit [11:0] sn = head[s] + 12'(j);
         if (holds(s, sn)) begin
@@ -347,6 +453,9 @@
       begin_run(from);
       advance(s, target);
       end_run(s);
+      hole_timed[s] = 0;
+      hole_paused[s] = 0;
+      hole_requested[s] = -1;
       track_hole(s, from, to);
     endfunction
 
@@ -608,9 +717,8 @@
   // words that meet, a timeout against traffic, and a session write against traffic
   class rob_tracker;
     rob_observed observed;
+    rob_timing   timing;
     rob_model    hypotheses [$];
-    int          hole_timeout;
-    int          tick_reload;
     int          limit;
     bit          failed;
     string       failure;
@@ -624,10 +732,10 @@
     function new();
       rob_model first;
       observed = new();
-      first = new(observed);
+      timing = new();
+      timing.tick_reload = 900;
+      first = new(observed, timing);
       hypotheses.push_back(first);
-      hole_timeout = 0;
-      tick_reload = 900;
       limit = 48;
       failed = 0;
       failure = "";
@@ -640,11 +748,27 @@
     endfunction
 
     function longint skip_earliest(rob_model model, int s);
-      return model.hole_from[s] + longint'(hole_timeout) * tick_reload;
+      return model.hole_earliest[s];
     endfunction
 
     function longint skip_latest(rob_model model, int s);
-      return model.hole_to[s] + longint'(hole_timeout + 1) * tick_reload + 64;
+      return model.hole_paused[s] ? model.hole_requested[s] : model.hole_latest[s];
+    endfunction
+
+    function bit skip_possible(rob_model model, int s);
+      return model.hole_timed[s] && (!model.hole_paused[s] || model.hole_requested[s] >= 0);
+    endfunction
+
+    // a skip that falls due while a write of 0 or a rate switch is in flight
+    // is decided once it has ended
+    function bit skip_deferred(rob_model model, int s);
+      if (timing.writing && timing.next_timeout == 0 && model.hole_latest[s] >= timing.write_sent) return 1;
+      return timing.switching && model.hole_latest[s] >= timing.switch_rise;
+    endfunction
+
+    function void check_conflicts();
+      foreach (hypotheses[h])
+        if (hypotheses[h].conflict != "") lose($sformatf("the bench cannot order this: %s", hypotheses[h].conflict));
     endfunction
 
     function void lose(string why);
@@ -667,24 +791,151 @@
             break;
           end
       if (hypotheses.size() > limit) lose($sformatf("%0d readings of the port history are open", hypotheses.size()));
+      check_conflicts();
     endfunction
 
     function void forced_skips(longint now);
-      if (hole_timeout == 0 || failed) return;
-      foreach (hypotheses[h])
-        for (int s = 0; s < SESSIONS; s++)
-          if (hypotheses[h].hole_open[s] && now > skip_latest(hypotheses[h], s))
-            hypotheses[h].skip(s, skip_earliest(hypotheses[h], s), skip_latest(hypotheses[h], s));
+      if (failed) return;
+      foreach (hypotheses[h]) begin
+        rob_model model = hypotheses[h];
+        for (int s = 0; s < SESSIONS; s++) begin
+          if (!model.hole_timed[s]) continue;
+
+          // a skip requested before the write of 0 shows as a release nobody expects
+          if (model.hole_paused[s]) begin
+            if (model.hole_requested[s] >= 0 && now > model.hole_requested[s]) begin
+              if (observed.released[s].size() > model.matched[s] + model.expected[s].size())
+                model.skip(s, model.hole_earliest[s], model.hole_requested[s]);
+              else
+                model.hole_requested[s] = -1;
+            end
+            continue;
+          end
+
+          if (now > model.hole_latest[s] && !skip_deferred(model, s))
+            model.skip(s, model.hole_earliest[s], model.hole_latest[s]);
+        end
+      end
+      check_conflicts();
     endfunction
 
     function bit timer_near(longint now);
-      if (hole_timeout == 0) return 0;
       foreach (hypotheses[h])
         for (int s = 0; s < SESSIONS; s++)
-          if (hypotheses[h].hole_open[s] && now + 8 >= skip_earliest(hypotheses[h], s)) return 1;
+          if (skip_possible(hypotheses[h], s) && now + 8 >= skip_earliest(hypotheses[h], s)) return 1;
       return 0;
     endfunction
 
+    // HOLE_TIMEOUT writes, from the request's data word on the ring to the
+    // last cycle in which the write can take effect
+
+    function void timeout_write_start(int value, longint sent);
+      timing.writing = 1;
+      timing.next_timeout = value;
+      timing.write_sent = sent;
+    endfunction
+
+    function void timeout_write_done(longint latest);
+      int old = timing.hole_timeout;
+      if (!timing.writing) return;
+      timing.writing = 0;
+      timing.hole_timeout = timing.next_timeout;
+      if (old != 0 && timing.hole_timeout == 0) begin
+        timing.zero_from = timing.write_sent;
+        timing.zero_to = latest;
+        foreach (hypotheses[h]) hypotheses[h].pause_counts(timing.write_sent, latest);
+      end
+      if (old == 0 && timing.hole_timeout != 0)
+        foreach (hypotheses[h]) hypotheses[h].resume_counts(timing.write_sent, latest);
+      check_conflicts();
+    endfunction
+
+    function void timeout_write_cancel();
+      timing.writing = 0;
+    endfunction
+
+    // a reload of 0 counts as 1
+    function int tick_length(int reload);
+      return reload == 0 ? 1 : reload;
+    endfunction
+
+    // a new reload applies to holes that appear after it; for a hole that
+    // counts, the specification gives no outcome
+    function void reload_changed(int reload);
+      if (tick_length(reload) == timing.tick_reload) return;
+      foreach (hypotheses[h])
+        for (int s = 0; s < SESSIONS; s++)
+          if (hypotheses[h].hole_timed[s] && !timing.switching)
+            lose($sformatf("the tick reload changed to %0d while a hole of session %0d counts", reload, s));
+      timing.tick_reload = tick_length(reload);
+    endfunction
+
+    function void registers_reset(int reload);
+      timing.hole_timeout = 0;
+      timing.switching = 0;
+      timing.tick_reload = tick_length(reload);
+    endfunction
+
+    // rate switch
+
+    function void switch_begin(longint rise);
+      timing.switching = 1;
+      timing.switch_rise = rise;
+    endfunction
+
+    // The boundary that ends the count: the first tick boundary after the
+    // hole appears, then the given number of ticks. A tick that starts at or
+    // before the change uses the old reload.
+    function longint count_end(longint appear, int phase, int ticks, int old_reload, int new_reload, longint change);
+      longint boundary = appear + phase;
+      for (int k = 0; k < ticks; k++) boundary += boundary <= change ? old_reload : new_reload;
+      return boundary;
+    endfunction
+
+    // The bench counts edges of the new clock from the edge on which it saw
+    // rate_busy rise, while core_clk ran the old clock, then stopped, then ran
+    // the new clock for at least the pause. The core_clk cycles in that span
+    // are therefore between the pause and the span's length in old-clock
+    // cycles, and the tick reload may change anywhere within it.
+    function void switch_end(longint fall, int pause, real old_period, real new_period, int new_reload);
+      longint span = fall - timing.switch_rise;
+      longint rest = span > pause ? span - pause : 0;
+      real    ratio = new_period > old_period ? new_period / old_period : 1.0;
+      longint least = pause > 2 ? pause - 2 : 0;
+      longint most = longint'($ceil(real'(rest) * ratio)) + pause + 2;
+      int     length = tick_length(new_reload);
+      timing.switching = 0;
+      foreach (hypotheses[h]) begin
+        rob_model model = hypotheses[h];
+        for (int s = 0; s < SESSIONS; s++) begin
+          longint earliest;
+          longint latest;
+          if (!model.hole_timed[s] || model.hole_latest[s] < timing.switch_rise) continue;
+          if (model.hole_paused[s] || model.hole_shifted[s] || model.hole_to[s] >= timing.switch_rise) begin
+            lose($sformatf("the bench does not time the hole of session %0d across this rate switch", s));
+            continue;
+          end
+          earliest = -1;
+          latest = -1;
+          for (longint counted = least; counted <= most; counted++)
+            for (longint change = timing.switch_rise; change <= timing.switch_rise + counted; change++)
+              for (int phase = 0; phase <= model.hole_reload[s]; phase++) begin
+                longint first = count_end(model.hole_from[s], phase, model.hole_ticks[s], model.hole_reload[s], length, change);
+                longint last = count_end(model.hole_to[s], phase, model.hole_ticks[s], model.hole_reload[s], length, change);
+                first = first <= timing.switch_rise ? first :
+                        first >= timing.switch_rise + counted ? first - counted + span : timing.switch_rise;
+                last = last <= timing.switch_rise ? last :
+                       last >= timing.switch_rise + counted ? last - counted + span : fall;
+                if (earliest < 0 || first < earliest) earliest = first;
+                if (last > latest) latest = last;
+              end
+          model.hole_earliest[s] = earliest;
+          model.hole_latest[s] = latest + 64;
+        end
+      end
+      timing.tick_reload = length;
+    endfunction
+
     // the readings of one word: before or after a pending session write and a due timeout
     function void branch(rob_model model, link_word w, ref rob_model out [$]);
       rob_model ways [$];
@@ -700,7 +951,7 @@
       foreach (ways[i]) begin
         int s = ways[i].lookup(w.key());
         out.push_back(ways[i]);
-        if (s >= 0 && hole_timeout > 0 && ways[i].hole_open[s]) begin
+        if (s >= 0 && skip_possible(ways[i], s)) begin
           longint earliest = skip_earliest(ways[i], s);
           longint latest = skip_latest(ways[i], s);
           if (w.verdict_edge >= earliest && w.transfer <= latest) begin
@@ -753,7 +1004,7 @@
         bit       patient [SESSIONS];
         rob_model open [$];
         for (int s = 0; s < SESSIONS; s++)
-          patient[s] = (hole_timeout > 0 && hypotheses[h].hole_open[s]) ||
+          patient[s] = skip_possible(hypotheses[h], s) ||
                        (write_pending && !hypotheses[h].applied(write_id) && s == write_session);
         if (!hypotheses[h].match_releases(now, 64, patient)) begin
           if (why == "") why = hypotheses[h].complaint;
--- a/tb/murten_rob_tb.sv
+++ b/tb/murten_rob_tb.sv
@@ -233,6 +233,7 @@
     bit     busy_cut;
     bit     busy_ready;
     real    busy_rise_ns;
+    int     switch_span;
     bit     rel_force_low;
     int     rel_low_per_thousand;
     int     rel_low_burst;
@@ -260,6 +261,7 @@
     int rate_pause;
     int tick_high;
     int tick_low;
+    bit [1:0] last_write_status;
 
     // ring, kind 0 and 1 for the header and data of a request, 2 and 3 for a packet
     // that must come back unchanged, 4 for a stray word
@@ -470,11 +472,10 @@
         flying[l].delete();
       end
       tracker.core_reset(tolerated, cycle + 1);
-      tracker.hole_timeout = 0;
       tick_high = 900;
       tick_low = 400;
       rate_pause = 64;
-      tracker.tick_reload = track_low ? tick_low : tick_high;
+      tracker.registers_reset(track_low ? tick_low : tick_high);
       bitmap_open = 0;
       run_open = 0;
       rel_hold = 0;
@@ -701,17 +702,29 @@
       ring_waiting = 0;
     endtask
 
+    // A HOLE_TIMEOUT write takes effect after its data word is sent and
+    // within 4 cycles of the core handshake, which the response follows.
     task write_register(bit [11:0] address, bit [31:0] value, int want = 0);
       bit [1:0]  status;
       bit [31:0] data;
-      ring_access(WRITE, address, value, status, data);
+      fork
+        ring_access(WRITE, address, value, status, data);
+        if (address == HOLE_TIMEOUT) begin
+          while (ring_data_sent < 0 && ring_waiting) @(ring_step_done);
+          tracker.timeout_write_start(value[11:0], cycle);
+        end
+      join
+      last_write_status = status;
       if (want >= 0 && status != want) fail($sformatf("write of %h to %h gave status %0d, expected %0d", value, address, status, want));
+      if (address == HOLE_TIMEOUT) begin
+        if (status == 0) tracker.timeout_write_done(cycle + 5);
+        else tracker.timeout_write_cancel();
+      end
       if (status == 0) begin
         if (address == RATE_PAUSE) rate_pause = value[15:0];
         if (address == TICK_RELOAD_HIGH) tick_high = value[15:0];
         if (address == TICK_RELOAD_LOW) tick_low = value[15:0];
-        if (address == HOLE_TIMEOUT) tracker.hole_timeout = value[7:0];
-        tracker.tick_reload = track_low ? tick_low : tick_high;
+        tracker.reload_changed(track_low ? tick_low : tick_high);
       end
     endtask
 
@@ -892,8 +905,7 @@
       for (int s = first; s <= last; s++) open_session(s, key_of(s), 12'(below(4096)));
     endtask
 
-    // whether a hole that appeared with timeouts off is timed once they are on is not
-    // stated, so no hole is left open across a change of HOLE_TIMEOUT
+    // no hole is left open across a change of HOLE_TIMEOUT
     task clear_holes();
       for (int s = 0; s < SESSIONS; s++)
         if (tracker.lead().enabled[s] && tracker.lead().stored[s] > 0) begin
@@ -941,6 +953,7 @@
             conclude();
           end
           track_low = low;
+          tracker.switch_begin(cycle);
           while (rate_busy_seen && paused < 20000) begin
             @(step_done);
             paused++;
@@ -949,12 +962,14 @@
             fail("rate_busy did not fall after a CLOCK_SELECT write");
             conclude();
           end
+          switch_span = paused;
+          tracker.switch_end(cycle, rate_pause, low ? mac_period : 2.5, low ? 2.5 : mac_period, low ? tick_low : tick_high);
           if (paused < rate_pause) fail($sformatf("rate_busy held for %0d cycles of the new clock, fewer than RATE_PAUSE", paused));
           if (rate_high_seen != !low) fail($sformatf("rate_high is %0d after the switch", rate_high_seen));
         end
       join
       if (status != 0) fail($sformatf("CLOCK_SELECT write gave status %0d", status));
-      tracker.tick_reload = low ? tick_low : tick_high;
+      tracker.reload_changed(low ? tick_low : tick_high);
     endtask
 
     // workload
@@ -1093,9 +1108,7 @@
 
     // out-of-order arrivals, holes and timeouts
 
-    function void check_skip(link_word first, link_word creator, int timeout, int reload, string what);
-      longint earliest = creator.transfer + longint'(timeout) * reload;
-      longint latest = creator.verdict_edge + longint'(timeout + 1) * reload + 64;
+    function void check_window(link_word first, longint earliest, longint latest, string what);
       if (!released_at.exists(first.data[63:0])) begin
         fail($sformatf("%s: sn %0d was never released by the timeout", what, first.sn()));
         return;
@@ -1105,6 +1118,12 @@
                        released_at[first.data[63:0]], earliest, latest));
     endfunction
 
+    function void check_skip(link_word first, link_word creator, int timeout, int reload, string what);
+      longint earliest = creator.transfer + longint'(timeout) * reload;
+      longint latest = creator.verdict_edge + longint'(timeout + 1) * reload + 64;
+      check_window(first, earliest, latest, what);
+    endfunction
+
     task run_holes();
       link_word words [$];
       link_word first;
@@ -1885,7 +1904,7 @@
       expect_register(RATE_PAUSE, 64, 32'hFFFF);
       expect_register(TICK_RELOAD_HIGH, 900, 32'hFFFF);
       expect_register(TICK_RELOAD_LOW, 400, 32'hFFFF);
-      expect_register(HOLE_TIMEOUT, 0, 32'hFF);
+      expect_register(HOLE_TIMEOUT, 0, 32'hFFF);
       for (int s = 0; s < SESSIONS; s++) begin
         expect_register(SESSION + 12'(s), 0);
         expect_register(SESSION_STATE + 12'(s), 0);
@@ -1911,7 +1930,7 @@
       expect_register(TICK_RELOAD_LOW, 32'h5AA5, 32'hFFFF);
       write_register(TICK_RELOAD_LOW, 400);
       write_register(HOLE_TIMEOUT, 32'h0000_00C3);
-      expect_register(HOLE_TIMEOUT, 32'hC3, 32'hFF);
+      expect_register(HOLE_TIMEOUT, 32'hC3, 32'hFFF);
       write_register(HOLE_TIMEOUT, 0);
       write_register(CLOCK_SELECT, 0);
       wait_steps(100);
@@ -2073,7 +2092,7 @@
       join
       wait_steps(10);
       expect_register(CLOCK_STATUS, 32'h1, 32'h1F);
-      expect_register(HOLE_TIMEOUT, 0, 32'hFF);
+      expect_register(HOLE_TIMEOUT, 0, 32'hFFF);
       expect_register(SESSION + 12'd2, 0);
       w = send_key(0, 16'h4242, 5);
       wait_drained();
@@ -2312,7 +2331,7 @@
         if (status != 0) fail($sformatf("CLOCK_SELECT write cut by a core reset gave status %0d (offset %0d)", status, offset));
         read_register(CLOCK_SELECT, value);
         track_low = value[0];
-        tracker.tick_reload = track_low ? tick_low : tick_high;
+        tracker.reload_changed(track_low ? tick_low : tick_high);
         wait_steps(300);
         if (rate_busy_seen || rate_high_seen == value[0])
           fail($sformatf("rate_busy %0d and rate_high %0d with CLOCK_SELECT %0d after a core reset in a switch (offset %0d)",
@@ -2484,6 +2503,319 @@
     endtask
 
 
+    // release 1.2 timeouts
+
+    task wait_count_end(link_word creator, int s, int limit);
+      int waited = 0;
+      wait_answered(creator);
+      while (tracker.lead().hole_timed[s] && waited < limit) begin
+        @(step_done);
+        waited++;
+      end
+      if (tracker.lead().hole_timed[s]) fail($sformatf("the hole of session %0d still counts after %0d cycles", s, limit));
+    endtask
+
+    // the window that the model holds for a hole once a write or a switch has moved it
+    function bit counting_window(int s, output longint earliest, output longint latest, input string what);
+      rob_model model = tracker.lead();
+      earliest = model.hole_earliest[s];
+      latest = model.hole_latest[s];
+      if (model.hole_timed[s] && !model.hole_paused[s]) return 1;
+      fail($sformatf("%s: the hole of session %0d does not count", what, s));
+      return 0;
+    endfunction
+
+    function link_word hole_behind(int l, int s, int offset = 1);
+      return send(l, s, tracker.lead().head[s] + 12'(offset));
+    endfunction
+
+    task run_timeouts();
+      link_word  creators [8];
+      link_word  creator;
+      link_word  first;
+      link_word  w;
+      link_word  held [3];
+      bit [11:0] h;
+      bit [31:0] value;
+      bit [1:0]  status;
+      longint    earliest;
+      longint    latest;
+      longint    gap;
+      longint    released;
+      longint    reset_end;
+      int        carried = 0;
+      int        resumed = 0;
+
+      power_up();
+      open_sessions(0, 7);
+
+      // field width
+      expect_register(HOLE_TIMEOUT, 0);
+      write_register(HOLE_TIMEOUT, 32'hFFFF_FFFF);
+      expect_register(HOLE_TIMEOUT, 32'h0000_0FFF);
+      write_register(HOLE_TIMEOUT, 32'h0000_1000);
+      expect_register(HOLE_TIMEOUT, 0);
+      write_register(HOLE_TIMEOUT, 32'hA5A5_A5A5);
+      expect_register(HOLE_TIMEOUT, 32'h0000_05A5);
+
+      // 256 ticks of 12 cycles, holes 5 cycles apart
+      write_register(TICK_RELOAD_HIGH, 12);
+      write_register(HOLE_TIMEOUT, 256);
+      wait_steps(20);
+      for (int s = 0; s < 3; s++) begin
+        creators[s] = hole_behind(s, s);
+        wait_steps(5);
+      end
+      for (int s = 0; s < 3; s++) wait_count_end(creators[s], s, 4000);
+      wait_drained();
+      for (int s = 0; s < 3; s++) check_skip(creators[s], creators[s], 256, 12, $sformatf("256 ticks, session %0d", s));
+
+      // 4,095 ticks of 3 cycles, while the cases below run on other sessions
+      write_register(TICK_RELOAD_HIGH, 3);
+      write_register(HOLE_TIMEOUT, 4095);
+      wait_steps(20);
+      creators[3] = hole_behind(0, 3);
+      wait_steps(1);
+      creators[4] = hole_behind(1, 4);
+      wait_answered(creators[4]);
+
+      // ring resets while they count, each followed at once by an access
+      wait_steps(200);
+      ring_reset_pulse(3);
+      expect_register(HOLE_TIMEOUT, 32'd4095);
+      ring_reset_pulse(3);
+      write_register(HOLE_TIMEOUT, 5);
+      expect_register(HOLE_TIMEOUT, 32'd5);
+
+      // holes that appear after the write count 5 ticks, also one that a skip leaves
+      wait_steps(20);
+      creators[5] = hole_behind(2, 5);
+      creators[6] = hole_behind(0, 6);
+      first = hole_behind(0, 6, 3);
+      wait_count_end(creators[5], 5, 2000);
+      wait_count_end(first, 6, 2000);
+      wait_drained();
+      check_skip(creators[5], creators[5], 5, 3, "hole that appeared after a write of 5");
+      check_skip(creators[6], creators[6], 5, 3, "first of two holes after a write of 5");
+      if (released_at.exists(first.data[63:0]) && released_at.exists(creators[6].data[63:0])) begin
+        gap = released_at[first.data[63:0]] - released_at[creators[6].data[63:0]];
+        if (gap < 5 * 3 - 8 || gap > 6 * 3 + 64 + 8) fail($sformatf("hole left by a skip was skipped %0d cycles after it", gap));
+      end
+
+      // a hole keeps its 40 ticks across a write of 3,000
+      write_register(HOLE_TIMEOUT, 40);
+      wait_steps(20);
+      creators[7] = hole_behind(1, 7);
+      wait_answered(creators[7]);
+      write_register(HOLE_TIMEOUT, 3000);
+      wait_count_end(creators[7], 7, 2000);
+      wait_drained();
+      check_skip(creators[7], creators[7], 40, 3, "hole of 40 ticks across a write of 3,000");
+
+      wait_count_end(creators[3], 3, 20000);
+      wait_count_end(creators[4], 4, 20000);
+      wait_drained();
+      check_skip(creators[3], creators[3], 4095, 3, "4,095 ticks, session 3");
+      check_skip(creators[4], creators[4], 4095, 3, "4,095 ticks, session 4");
+
+      // a reload of 0 counts as one cycle
+      write_register(TICK_RELOAD_HIGH, 0);
+      expect_register(TICK_RELOAD_HIGH, 0, 32'hFFFF);
+      write_register(HOLE_TIMEOUT, 5);
+      wait_steps(20);
+      creator = hole_behind(2, 3);
+      wait_count_end(creator, 3, 2000);
+      earliest = creator.transfer + 5;
+      latest = creator.verdict_edge + 6 + 64;
+      while (cycle <= latest) @(step_done);
+      check_window(creator, earliest, latest, "hole of 5 ticks with TICK_RELOAD_HIGH at 0");
+      note($sformatf("NOTE hole with TICK_RELOAD_HIGH at 0: appeared at edge %0d, skipped at edge %0d, window %0d to %0d",
+                     creator.transfer, released_at.exists(creator.data[63:0]) ? released_at[creator.data[63:0]] : -1,
+                     earliest, latest));
+      wait_drained();
+      write_register(TICK_RELOAD_HIGH, 3);
+
+      // 0 while a hole counts, then 7: the hole goes on from the ticks it had left
+      write_register(TICK_RELOAD_HIGH, 20);
+      write_register(HOLE_TIMEOUT, 20);
+      wait_steps(20);
+      creator = hole_behind(0, 0);
+      wait_answered(creator);
+      wait_steps(100);
+      write_register(HOLE_TIMEOUT, 0);
+      wait_steps(800);
+      expect_held(creator, "hole while HOLE_TIMEOUT is 0");
+      write_register(HOLE_TIMEOUT, 7);
+      if (counting_window(0, earliest, latest, "hole after HOLE_TIMEOUT went from 0 to 7")) begin
+        wait_count_end(creator, 0, 4000);
+        wait_drained();
+        check_window(creator, earliest, latest, "hole that went on after a span at 0");
+        note($sformatf("NOTE hole across a span at 0: appeared at edge %0d, skipped at edge %0d, window %0d to %0d",
+                       creator.transfer, released_at.exists(creator.data[63:0]) ? released_at[creator.data[63:0]] : -1,
+                       earliest, latest));
+      end
+
+      // an operation at 0 stops the count, and the next one after a non-zero
+      // write that leaves the hole starts it again
+      write_register(HOLE_TIMEOUT, 20);
+      wait_steps(20);
+      h = tracker.lead().head[1];
+      first = send(1, 1, h + 12'd1);
+      wait_answered(first);
+      wait_steps(100);
+      write_register(HOLE_TIMEOUT, 0);
+      wait_steps(20);
+      w = send(1, 1, h + 12'd2);
+      wait_answered(w);
+      wait_steps(100);
+      write_register(HOLE_TIMEOUT, 20);
+      wait_steps(600);
+      expect_held(first, "hole whose count an operation at 0 stopped");
+      creator = send(1, 1, h + 12'd3);
+      wait_count_end(creator, 1, 4000);
+      wait_drained();
+      check_skip(first, creator, 20, 20, "hole timed again from an operation after a non-zero write");
+
+      // a hole that appeared at 0 is timed from the first operation after a
+      // non-zero write that leaves it
+      write_register(HOLE_TIMEOUT, 0);
+      wait_steps(20);
+      h = tracker.lead().head[2];
+      first = send(2, 2, h + 12'd1);
+      wait_answered(first);
+      wait_steps(20);
+      write_register(HOLE_TIMEOUT, 3);
+      wait_steps(600);
+      expect_held(first, "hole that appeared at 0");
+      creator = send(2, 2, h + 12'd2);
+      wait_count_end(creator, 2, 2000);
+      wait_drained();
+      check_skip(first, creator, 3, 20, "hole that appeared at 0, timed from the next operation");
+
+      // a write of 0 as a count of 2 ticks runs out. A skip already requested
+      // is carried out, and otherwise the hole is skipped after the next write.
+      write_register(HOLE_TIMEOUT, 2);
+      for (int round = 0; round < 4; round++) begin
+        int s = 3 + round % 2;
+        wait_steps(20);
+        creator = hole_behind(0, s);
+        wait_steps(10 * round);
+        write_register(HOLE_TIMEOUT, 0);
+        wait_steps(200);
+        released = released_at.exists(creator.data[63:0]) ? released_at[creator.data[63:0]] : -1;
+        write_register(HOLE_TIMEOUT, 2);
+        wait_count_end(creator, s, 2000);
+        wait_drained();
+        if (!released_at.exists(creator.data[63:0])) fail($sformatf("hole of 2 ticks cut by a write of 0 (round %0d) was never skipped", round));
+        else if (released >= 0) carried++;
+        else resumed++;
+      end
+      note($sformatf("NOTE write of 0 at the end of a count: skipped before it %0d times, after the next write %0d times",
+                     carried, resumed));
+
+      // Rate switches while a hole counts 12 ticks, 50 cycles each at the old
+      // rate and 100 at the new one. The switch comes about five ticks in, so
+      // that a count kept at the old reload and one started again both land
+      // outside the window.
+      write_register(HOLE_TIMEOUT, 12);
+      for (int low = 1; low >= 0; low--) begin
+        int    s = 5 + low;
+        string rate = "high";
+        if (low) rate = "low";
+        write_register(low ? TICK_RELOAD_HIGH : TICK_RELOAD_LOW, 50);
+        write_register(low ? TICK_RELOAD_LOW : TICK_RELOAD_HIGH, 100);
+        wait_steps(20);
+        creator = hole_behind(0, s);
+        wait_answered(creator);
+        wait_steps(200);
+        switch_rate(low[0]);
+        if (counting_window(s, earliest, latest, "hole after a rate switch")) begin
+          wait_count_end(creator, s, 4000);
+          wait_drained();
+          check_window(creator, earliest, latest, $sformatf("hole across a switch to rate %s", rate));
+          note($sformatf("NOTE hole across a switch to rate %s: rate_busy %0d cycles, appeared at edge %0d, skipped at edge %0d, window %0d to %0d",
+                         rate, switch_span, creator.transfer,
+                         released_at.exists(creator.data[63:0]) ? released_at[creator.data[63:0]] : -1, earliest, latest));
+        end
+      end
+
+      // core resets in traffic while a hole counts 50 ticks, with a ring
+      // access and the held link words in the first cycle after each
+      for (int round = 0; round < 2; round++) begin
+        int waited = 0;
+        write_register(TICK_RELOAD_HIGH, 20);
+        write_register(HOLE_TIMEOUT, 50);
+        for (int s = 0; s < 3; s++) next_sn[s] = tracker.lead().head[s];
+        h = tracker.lead().head[7];
+        creator = send(0, 7, h + 12'd1);
+        wait_answered(creator);
+        steady_traffic(100);
+        wait_steps(60);
+        core_reset(12);
+        reset_end = cycle;
+        for (int l = 0; l < 3; l++) begin
+          link_queue[l].delete();
+          held[l] = on_pins[l];
+        end
+        if (held[0] == null) fail("no word was held on link 0 through the core reset");
+
+        // The ring node learns that the core left reset through a
+        // synchronizer whose length is not given, so status 1 is taken here
+        // when the access had no effect.
+        if (round == 0) begin
+          ring_access(READ, HOLE_TIMEOUT, 0, status, value);
+          note($sformatf("NOTE read of HOLE_TIMEOUT in the first ring cycle after a core reset: status %0d", status));
+          if (status == 0 && value != 0) fail($sformatf("HOLE_TIMEOUT reads %h right after a core reset", value));
+          if (status != 0 && status != 1) fail($sformatf("read right after a core reset gave status %0d", status));
+        end else begin
+          write_register(HOLE_TIMEOUT, 9, -1);
+          status = last_write_status;
+          note($sformatf("NOTE write of HOLE_TIMEOUT in the first ring cycle after a core reset: status %0d", status));
+          if (status != 0 && status != 1) fail($sformatf("write right after a core reset gave status %0d", status));
+        end
+        while (!ready_seen[0] && waited < 100) begin
+          @(step_done);
+          waited++;
+        end
+        if (!ready_seen[0]) fail("link 0 ready did not rise after a core reset");
+        wait_drained();
+        for (int l = 0; l < 3; l++)
+          if (held[l] != null) expect_verdict(held[l], NO_SESSION, "word held through a core reset while a hole counts");
+        if (held[0] != null)
+          note($sformatf("NOTE link 0 transferred %0d edges after the core reset pin rose", held[0].transfer - reset_end));
+        expect_held(creator, "stored descriptor at a core reset");
+        expect_register(HOLE_TIMEOUT, round == 1 && status == 0 ? 32'd9 : 32'd0);
+        expect_register(TICK_RELOAD_HIGH, 900, 32'hFFFF);
+        expect_register(SESSION + 12'd7, 0);
+
+        // the same head with a hole again, first at 0, then with a non-zero
+        // value: no skip until an operation leaves the hole
+        reopen(0, 2);
+        open_session(7, key_of(7), h);
+        write_register(TICK_RELOAD_HIGH, 20);
+        if (round == 0) begin
+          first = send(0, 7, h + 12'd1);
+          wait_answered(first);
+          write_register(HOLE_TIMEOUT, 3);
+          wait_steps(1000);
+          expect_held(first, "hole after a core reset, before an operation");
+          creator = send(0, 7, h + 12'd2);
+          wait_count_end(creator, 7, 2000);
+          wait_drained();
+          check_skip(first, creator, 3, 20, "first timed hole after a core reset");
+        end else begin
+          if (status != 0) write_register(HOLE_TIMEOUT, 9);
+          creator = send(0, 7, h + 12'd1);
+          wait_count_end(creator, 7, 2000);
+          wait_drained();
+          check_skip(creator, creator, 9, 20, "hole after a write in the first cycle after a core reset");
+        end
+      end
+      write_register(HOLE_TIMEOUT, 0);
+      close_all();
+    endtask
+
+
     // main
 
     task run();
@@ -2569,7 +2901,10 @@
 
       case (test_name)
         "workload": run_workload();
-        "holes": run_holes();
+        "holes": begin
+          run_holes();
+          run_timeouts();
+        end
         "duplicates": run_duplicates();
         "blockack": run_blockack();
         "bitmap": run_bitmap();
