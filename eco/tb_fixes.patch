diff --git a/tb/murten_rob_tb.sv b/tb/murten_rob_tb.sv
index 1808def..ac63665 100644
--- a/tb/murten_rob_tb.sv
+++ b/tb/murten_rob_tb.sv
@@ -120,6 +120,14 @@ module murten_rob_tb;
   always @(sys_clk)
     if (track_low) track_clk = sys_clk;
 
+  // last rising edge of each source
+  real mac_rise_ns = -1.0;
+  real sys_rise_ns = -1.0;
+
+  always @(posedge mac_clk) mac_rise_ns = $realtime;
+
+  always @(posedge sys_clk) sys_rise_ns = $realtime;
+
   initial begin
     mac_clk = 0;
     sys_clk = 0;
@@ -264,7 +272,7 @@ module murten_rob_tb;
     bit [1:0] last_write_status;
 
     // ring, kind 0 and 1 for the header and data of a request, 2 and 3 for a packet
-    // that must come back unchanged, 4 for a stray word
+    // that must come back unchanged, 4 for a stray word, 5 for an idle cycle
     typedef struct {
       bit [31:0] word;
       int        kind;
@@ -586,8 +594,8 @@ module murten_rob_tb;
       if (tracker.timer_near(cycle + 1) || export_busy()) mark_busy(cycle + 1, cycle + 1);
       classify(answered);
 
-      // release port
-      if (rel_hold && (rel_tvalid !== 1'b1 || rel_tdata !== hold_data || rel_tkeep !== hold_keep ||
+      // release port, whose held beat a core reset drops at once
+      if (rel_hold && core_reset_step < 0 && (rel_tvalid !== 1'b1 || rel_tdata !== hold_data || rel_tkeep !== hold_keep ||
                        rel_tlast !== hold_last || rel_tid !== hold_id))
         fail("release beat dropped or changed before rel_tready");
       tready = choose_tready();
@@ -655,7 +663,11 @@ module murten_rob_tb;
           ring_partial = 0;
         end
       end
-      if (ring_send.size() > 0) begin
+      if (ring_send.size() > 0 && ring_send[0].kind == 5) begin
+        void'(ring_send.pop_front());
+        pin_ring_valid = 0;
+        pin_ring_data = random32();
+      end else if (ring_send.size() > 0) begin
         ring_item_t item = ring_send.pop_front();
         pin_ring_valid = 1;
         pin_ring_data = item.word;
@@ -676,7 +688,7 @@ module murten_rob_tb;
     endtask
 
     task ring_access(input int kind, input bit [11:0] address, input bit [31:0] value,
-                               output bit [1:0] status, output bit [31:0] data);
+                               output bit [1:0] status, output bit [31:0] data, input int limit = 64);
       while (ring_waiting) @(ring_step_done);
       ring_tag++;
       ring_waiting = 1;
@@ -687,7 +699,7 @@ module murten_rob_tb;
       ring_send.push_back('{{kind[1:0], NODE, 2'b00, ring_tag, address}, 0});
       ring_send.push_back('{value, 1});
       while (ring_data_sent < 0 && !ring_aborted) @(ring_step_done);
-      while (!ring_answered && !ring_aborted && ring_cycle <= ring_data_sent + 64) @(ring_step_done);
+      while (!ring_answered && !ring_aborted && ring_cycle <= ring_data_sent + limit) @(ring_step_done);
       status = 2'd3;
       data = 0;
       if (ring_answered) begin
@@ -697,7 +709,7 @@ module murten_rob_tb;
         if (kind == WRITE && status == 0 && data != value)
           fail($sformatf("write response to %h carries %h, not the data written %h", address, data, value));
       end else if (!ring_aborted) begin
-        fail($sformatf("no ring response to the request for %h within 64 ring cycles", address));
+        fail($sformatf("no ring response to the request for %h within %0d ring cycles", address, limit));
       end
       ring_waiting = 0;
     endtask
@@ -740,11 +752,11 @@ module murten_rob_tb;
       if ((value & mask) != (want & mask)) fail($sformatf("register %h reads %h, expected %h", address, value & mask, want & mask));
     endtask
 
-    task write_session(int s, bit [31:0] value, int want = 0);
+    task write_session(int s, bit [31:0] value, int want = 0, int limit = 64);
       bit [1:0]  status;
       bit [31:0] data;
       fork
-        ring_access(WRITE, SESSION + 12'(s), value, status, data);
+        ring_access(WRITE, SESSION + 12'(s), value, status, data, limit);
         begin
           while (ring_data_sent < 0 && ring_waiting) @(ring_step_done);
           if (s < SESSIONS) tracker.write_start(s, value, cycle);
@@ -1279,6 +1291,16 @@ module murten_rob_tb;
         wait_drained();
         check_skip(creator, creator, 2, 20, $sformatf("hole of session %0d under traffic", s));
       end
+
+      // duplicates of the stored word keep the hole's count running, one in
+      // every cycle, then one in every other cycle
+      for (int pause = 0; pause < 2; pause++) begin
+        open_session(0, key_of(0), 3000);
+        creator = send(0, 0, 3002);
+        for (int i = 0; i < 1500 / (pause + 1); i++) void'(send(0, 0, 3002, 0, pause));
+        wait_drained();
+        check_skip(creator, creator, 2, 20, $sformatf("hole under a duplicate every %0d cycles", pause + 1));
+      end
       write_register(HOLE_TIMEOUT, 0);
       write_register(TICK_RELOAD_HIGH, 900);
       close_all();
@@ -1568,8 +1590,13 @@ module murten_rob_tb;
     // bitmap export
 
     task run_bitmap();
-      link_word w;
-      link_word words [$];
+      link_word  w;
+      link_word  words [$];
+      int        first;
+      bit        exported;
+      bit [11:0] ssn;
+      bit        shown;
+      longint    closed;
 
       power_up();
       open_sessions(0, 15);
@@ -1671,6 +1698,55 @@ module murten_rob_tb;
         void'(send(0, s, ws));
         wait_drained();
       end
+
+      // a request merged after a window move, while session 1's export keeps
+      // the engine busy. The export must carry the window of the later word.
+      open_session(0, key_of(0), 0);
+      first = tracker.observed.exports.size();
+      void'(send(0, 1, tracker.lead().head[1], EXPORT));
+      void'(send(0, 0, 10, EXPORT));
+      void'(send(0, 0, 1124));
+      w = send(0, 0, 1030, EXPORT);
+      exported = 0;
+      for (int waited = 0; waited < 2000 && !exported; waited++) begin
+        @(step_done);
+        for (int i = first; i < tracker.observed.exports.size(); i++)
+          if (!exported && tracker.observed.exports[i].session == 0) begin
+            exported = 1;
+            ssn = tracker.observed.exports[i].ssn;
+            shown = tracker.observed.exports[i].rows[14][33];
+          end
+      end
+
+      // stop at a miss, because the model would wait for an export of the later request
+      if (!exported || ssn != 101 || !shown) begin
+        if (!exported) fail("merged request after a window move: session 0 was not exported");
+        else fail($sformatf("merged request after a window move: export of session 0 with window start %0d and sn 1030 %0s, expected window start 101 and sn 1030 set",
+                            ssn, shown ? "set" : "clear"));
+        conclude();
+      end
+      wait_drained();
+
+      // a close applied before the session's export starts, behind the
+      // exports of 20 other sessions. Row 0's positions of sn 10 to 60 stand
+      // for sn 1034 to 1084 after the window moves to 300.
+      for (int s = 1; s <= 20; s++)
+        if (!tracker.lead().enabled[s]) open_session(s, key_of(s), 0);
+      open_session(0, key_of(0), 10);
+      for (int sn = 10; sn <= 60; sn++) void'(send(0, 0, 12'(sn)));
+      void'(send(0, 0, 300, BAR));
+      wait_drained();
+      first = tracker.observed.exports.size();
+      for (int s = 1; s <= 20; s++) void'(send(s % 3, s, tracker.lead().head[s], EXPORT));
+      void'(send(0, 0, 301, EXPORT));
+      wait_sent(0);
+      close_session(0);
+      closed = cycle;
+      wait_drained();
+      for (int i = first; i < tracker.observed.exports.size(); i++)
+        if (tracker.observed.exports[i].session == 0 && tracker.observed.exports[i].start <= closed)
+          fail($sformatf("close against an export: the export of session 0 started at edge %0d, before the close was answered at edge %0d",
+                         tracker.observed.exports[i].start, closed));
       close_all();
     endtask
 
@@ -1881,6 +1957,39 @@ module murten_rob_tb;
         expect_register(CLOCK_STATUS, low ? 32'h2 : 32'h1, 32'h1F);
       end
       write_register(RATE_PAUSE, 64);
+
+      // a session write in the pause of a switch while released descriptors
+      // wait. rel_tready is held low until link ready drops for the switch,
+      // so that the pause starts with descriptors queued.
+      begin
+        bit [11:0] h = tracker.lead().head[0];
+        link_word  queued [$];
+        int        owed = 0;
+        write_register(RATE_PAUSE, 800);
+        rel_force_low = 1;
+        for (int i = 0; i < 24; i++) queued.push_back(send(i % 3, 0, h + 12'(i)));
+        foreach (queued[i]) wait_answered(queued[i]);
+        wait_steps(20);
+        fork
+          switch_rate(1);
+          begin
+            while (ready_seen[0]) @(step_done);
+            wait_steps(4);
+            rel_force_low = 0;
+            while (!rate_busy_seen) @(step_done);
+            foreach (queued[i])
+              if (!released_at.exists(queued[i].data[63:0])) owed++;
+            if (owed == 0) fail("no released descriptor was left queued when rate_busy rose");
+            write_session(0, {1'b1, 3'b000, h + 12'd100, key_of(0)}, 0, 400);
+            if (rate_busy_seen) fail("a SESSION write in the pause of a switch was answered while rate_busy is high");
+          end
+        join
+        wait_drained();
+        expect_released(queued, "descriptors queued across the pause");
+        note($sformatf("NOTE session write in the pause: %0d of 24 descriptors queued when rate_busy rose", owed));
+        write_register(RATE_PAUSE, 64);
+        switch_rate(0);
+      end
       close_all();
     endtask
 
@@ -1954,6 +2063,38 @@ module murten_rob_tb;
       wait_ring(8);
       if (forwards.size() > 0) fail($sformatf("%0d forwarded ring packets did not come back", forwards.size()));
 
+      // a response due while packets pass with an idle cycle between them
+      write_register(HOLE_TIMEOUT, 32'h5A3);
+      begin
+        longint last_sent = -1;
+        fork
+          read_register(HOLE_TIMEOUT, value);
+          begin
+            while (!ring_waiting) @(ring_step_done);
+            for (int i = 0; i < 16; i++) begin
+              ring_send.push_back('{32'd0, 5});
+              ring_send.push_back('{{2'd0, i % 2 == 0 ? NODE : 6'(i), 2'(i), 10'(37 * i), 12'hBCD}, 2});
+              ring_send.push_back('{random32(), 3});
+            end
+            while (ring_send.size() > 0) @(ring_step_done);
+            last_sent = forward_building.sent;
+          end
+        join
+        wait_ring(4);
+        if (forwards.size() > 0) begin
+          fail($sformatf("%0d packets that passed the node while its response was due did not come back whole", forwards.size()));
+          forwards.delete();
+        end
+        if (value != 32'h5A3) fail($sformatf("HOLE_TIMEOUT read %h while packets passed, expected 000005A3", value));
+        if (ring_answered && ring_answer_at < last_sent + 4)
+          fail($sformatf("response header out at ring cycle %0d, before the passing packets had gone by at %0d",
+                         ring_answer_at, last_sent + 4));
+        else if (ring_answered)
+          note($sformatf("NOTE response behind passing packets: header out %0d ring cycles after the last passing word",
+                         ring_answer_at - last_sent - 3));
+      end
+      write_register(HOLE_TIMEOUT, 0);
+
       // a session opened at 2500
       open_session(0, key_of(0), 2500);
       words.delete();
@@ -2338,6 +2479,135 @@ module murten_rob_tb;
                          rate_busy_seen, rate_high_seen, value[0], offset));
         if (value[0]) switch_rate(0);
       end
+
+      // a core reset of 20 sys_clk cycles after rate_busy rose for a switch
+      // to mac_clk, before the select changes, does not cut the switch short
+      switch_rate(1);
+      wait_drained();
+      begin
+        bit busy = 1;
+        bit high = 0;
+        bit fell_on_mac = 0;
+        bit rose_on_mac = 0;
+        int waited = 0;
+        fork
+          ring_access(WRITE, CLOCK_SELECT, 0, status, data);
+          begin
+            while (!rate_busy_seen && waited < 4000) begin
+              @(step_done);
+              waited++;
+            end
+            if (!rate_busy_seen) begin
+              fail("rate_busy did not rise after a CLOCK_SELECT write");
+              conclude();
+            end
+            if (ring_answered) fail("the CLOCK_SELECT write was answered before the core reset");
+            track_low = 0;
+
+            // the rate ports are core_clk registers, so each change falls on
+            // an edge of the running source; a change on a mac_clk edge that
+            // is also a sys_clk edge does not tell them apart and fails
+            fork
+              while (busy || !high) begin
+                real at;
+                bit  on_mac;
+                @(rate_busy or rate_high);
+                at = $realtime;
+                // a sys_clk edge of the same instant can come later in the time step
+                #0.001;
+                on_mac = mac_rise_ns == at && sys_rise_ns != at;
+                if (busy && !rate_busy) fell_on_mac = on_mac;
+                if (!high && rate_high) rose_on_mac = on_mac;
+                busy &= rate_busy;
+                high |= rate_high;
+              end
+            join_none
+
+            fork
+              begin
+                core_reset_step = cycle;
+                core_reset_flushed = 0;
+                reset_complained = 0;
+                pin_core_rst_n = 0;
+                ->pins_changed;
+                repeat (20) @(posedge sys_clk);
+                pin_core_rst_n = 1;
+                ->pins_changed;
+                core_reset_step = -1;
+              end
+              begin
+                waited = 0;
+                while ((busy || !high) && waited < 4000) begin
+                  @(step_done);
+                  waited++;
+                end
+                if (busy || !high) fail("the switch to mac_clk did not complete after a core reset in it");
+                else begin
+                  if (!fell_on_mac)
+                    fail("rate_busy fell on an edge that is not of mac_clk alone, after a core reset in a switch");
+                  if (!rose_on_mac)
+                    fail("rate_high rose on an edge that is not of mac_clk alone, after a core reset in a switch");
+                end
+              end
+            join
+          end
+        join
+        if (status != 0) fail($sformatf("CLOCK_SELECT write across a core reset gave status %0d", status));
+        wait_steps(4);
+        if (!rate_high_seen) fail("rate_high is 0 after a core reset in a switch to mac_clk");
+        expect_register(CLOCK_STATUS, 32'h1, 32'h1F);
+      end
+
+      // A switch to sys_clk is held in its drain by a release beat, and the
+      // ring reset joins the last nanosecond of a 10 ns core reset. This
+      // power-up of 1 ns is placed at each nanosecond of a ring_clk cycle. The
+      // switch goes with it, so rate_busy stays low and mac_clk runs on.
+      for (int offset = 0; offset < 10; offset++) begin
+        int waited = 0;
+        open_session(0, key_of(0), 12'd0);
+        rel_force_low = 1;
+        w = send(0, 0, 12'd0);
+        wait_answered(w);
+        fork
+          ring_access(WRITE, CLOCK_SELECT, 1, status, data);
+          begin
+            while (ready_seen[0] && waited < 2000) begin
+              @(step_done);
+              waited++;
+            end
+            if (ready_seen[0]) fail("link 0 ready did not fall after a CLOCK_SELECT write");
+            @(posedge ring_clk);
+            #(0.2 + offset);
+            core_reset_step = cycle;
+            core_reset_flushed = 0;
+            reset_complained = 0;
+            pin_core_rst_n = 0;
+            ->pins_changed;
+            #10;
+            if (trace) $display("TRACE %0d power-up of 1 ns, offset %0d", cycle + 1, offset);
+            ring_reset_at = ring_cycle;
+            ring_aborted = 1;
+            pin_ring_rst_n = 0;
+            ->pins_changed;
+            #1;
+            pin_core_rst_n = 1;
+            pin_ring_rst_n = 1;
+            ->pins_changed;
+            core_reset_step = -1;
+            rel_force_low = 0;
+          end
+        join
+        for (int l = 0; l < 3; l++) link_queue[l].delete();
+        // rate_busy keeps its value while core_clk is stopped
+        for (rise = 0; rise < 20 && rate_busy_seen; rise++) @(step_done);
+        for (rise = 0; rise < 300 && !rate_busy_seen; rise++) @(step_done);
+        if (rate_busy_seen) fail($sformatf("rate_busy rose %0d cycles after a power-up of 1 ns in a switch (offset %0d)", rise, offset));
+        else if (!ready_seen[0]) fail($sformatf("link 0 ready is low 300 cycles after a power-up of 1 ns (offset %0d)", offset));
+        if (!rate_high_seen) fail($sformatf("rate_high is 0 after a power-up of 1 ns in a switch (offset %0d)", offset));
+        expect_register(CLOCK_SELECT, 0, 32'h1);
+        expect_register(CLOCK_STATUS, 32'h1, 32'h1F);
+        wait_drained();
+      end
     endtask
 
     // design-review races
@@ -2811,6 +3081,81 @@ module murten_rob_tb;
           check_skip(creator, creator, 9, 20, "hole after a write in the first cycle after a core reset");
         end
       end
+
+      // A skip that falls due while a rate switch drains goes ahead of every
+      // word transferred after the pause. A release beat of the next session
+      // is held at the port until the latest skip has passed, which keeps the
+      // drain going. A hole in each session in turn, at alternate rates.
+      write_register(HOLE_TIMEOUT, 0);
+      for (int s = 0; s < SESSIONS; s++) open_session(s, key_of(s), 12'(100 * s));
+      wait_drained();
+      write_register(TICK_RELOAD_HIGH, 50);
+      write_register(TICK_RELOAD_LOW, 20);
+      write_register(HOLE_TIMEOUT, 3);
+      for (int s = 0; s < SESSIONS; s++) begin
+        int       other = (s + 1) % SESSIONS;
+        link_word fill;
+        h = tracker.lead().head[s];
+        rel_force_low = 1;
+        creator = send(0, s, h + 12'd1);
+        w = send(0, other, tracker.lead().head[other]);
+        wait_answered(w);
+        if (counting_window(s, earliest, latest, "hole ahead of a rate switch drain")) begin
+          fork
+            switch_rate(rate_high_seen);
+            begin
+              while (cycle <= latest) @(step_done);
+              if (rate_busy_seen) fail($sformatf("rate_busy rose while a release beat was held (session %0d)", s));
+              fill = send(0, s, h);
+              rel_force_low = 0;
+            end
+          join
+          wait_drained();
+          expect_verdict(fill, LATE, $sformatf("fill of session %0d after its skip fell due in a rate switch drain", s));
+        end
+        rel_force_low = 0;
+      end
+
+      // Every session's skip falls due in a rate switch drain, and a core
+      // reset comes before the pause ends. No skip is left after the reset,
+      // so a HOLE_TIMEOUT write in the middle of a stream on one link keeps
+      // every verdict of the stream on the sixth edge.
+      begin
+        link_word words [$];
+        longint   last = 0;
+        rel_force_low = 1;
+        w = send(0, 0, tracker.lead().head[0]);
+        wait_answered(w);
+        for (int s = 0; s < SESSIONS; s++) words.push_back(hole_behind(0, s));
+        wait_answered(words[SESSIONS - 1]);
+        for (int s = 0; s < SESSIONS; s++)
+          if (counting_window(s, earliest, latest, "hole ahead of a core reset in a rate switch drain") && latest > last)
+            last = latest;
+        fork
+          switch_rate(rate_high_seen);
+          begin
+            while (cycle <= last) @(step_done);
+            if (rate_busy_seen) fail("rate_busy rose while a release beat was held");
+            core_reset(12);
+            rel_force_low = 0;
+          end
+        join
+        wait_drained();
+
+        open_session(0, key_of(0), 12'd0);
+        words.delete();
+        for (int i = 0; i < 300; i++) words.push_back(send(0, 0, 12'(i)));
+        wait_steps(40);
+        write_register(HOLE_TIMEOUT, 3);
+        wait_drained();
+        foreach (words[i])
+          if (words[i].verdict_edge - words[i].transfer != 6) begin
+            fail($sformatf("stream word sn %0d across a HOLE_TIMEOUT write after a core reset sampled its verdict %0d edges after its transfer",
+                           words[i].sn(), words[i].verdict_edge - words[i].transfer));
+            break;
+          end
+        if (rate_high_seen == 0) switch_rate(0);
+      end
       write_register(HOLE_TIMEOUT, 0);
       close_all();
     endtask
diff --git a/tb/rob_model.sv b/tb/rob_model.sv
index 79aa2ae..cd7bd60 100644
--- a/tb/rob_model.sv
+++ b/tb/rob_model.sv
@@ -138,7 +138,7 @@ package rob_model_pkg;
     int              matched [];
     export_request_t export_requests [$];
     int              exports_matched;
-    int              merge_limit;
+    int              merge_choices [$];
     int              writes_applied [$];
 
     int          run_count;
@@ -183,7 +183,7 @@ package rob_model_pkg;
       end
       export_requests.delete();
       exports_matched = observed.exports.size();
-      merge_limit = 0;
+      merge_choices.delete();
       writes_applied.delete();
       run_count = 0;
       run_not_before = 0;
@@ -220,7 +220,7 @@ package rob_model_pkg;
       copy.matched = matched;
       copy.export_requests = export_requests;
       copy.exports_matched = exports_matched;
-      copy.merge_limit = merge_limit;
+      copy.merge_choices = merge_choices;
       copy.writes_applied = writes_applied;
       return copy;
     endfunction
@@ -586,41 +586,9 @@ package rob_model_pkg;
       return 1;
     endfunction
 
-    // matches the next export seen at the port with the oldest request of its
-    // session and returns 0 on a mismatch, 1 while nothing more can be matched
-    // and 2 once it has matched, with merge_limit set to the number of later
-    // requests of the session that the export may have merged
-    function int match_export(longint now, link_word flying [$]);
-      seen_export_t    seen;
-      export_request_t request;
-      bit [1023:0]     shown;
-      int              found = -1;
-      if (exports_matched >= observed.exports.size()) return 1;
-      seen = observed.exports[exports_matched];
-      foreach (export_requests[i])
-        if (export_requests[i].session == seen.session) begin
-          found = i;
-          break;
-        end
-      if (found < 0) begin
-        if (now - seen.start > 96) begin
-          complaint = $sformatf("export of session %0d at edge %0d was not requested", seen.session, seen.start);
-          return 0;
-        end
-        return 1;
-      end
-      for (int i = 0; i < found; i++)
-        if (!export_requests[i].optional) begin
-          complaint = $sformatf("export of session %0d at edge %0d came ahead of the request for session %0d",
-                                seen.session, seen.start, export_requests[i].session);
-          return 0;
-        end
-      request = export_requests[found];
-      if (request.requested >= seen.start) begin
-        complaint = $sformatf("export of session %0d at edge %0d started before its request, transferred at edge %0d",
-                              seen.session, seen.start, request.requested);
-        return 0;
-      end
+    // whether an export is what the request at that position asks for
+    function bit shows_request(seen_export_t seen, int position, link_word flying [$]);
+      export_request_t request = export_requests[position];
       foreach (flying[i]) begin
         if (flying[i].answered || lookup(flying[i].key()) != seen.session) continue;
         if (flying[i].bar() || distance(flying[i].sn(), window_start[seen.session]) >= 1024) request.moved = 1;
@@ -634,7 +602,6 @@ package rob_model_pkg;
       for (int k = 0; k < 16; k++) begin
         bit [63:0] unexpected = seen.rows[k] & ~request.snapshot[64 * k +: 64] & ~request.later[64 * k +: 64];
         bit [63:0] missing = ~seen.rows[k] & request.snapshot[64 * k +: 64];
-        shown[64 * k +: 64] = seen.rows[k];
         if (unexpected != 0) begin
           int i = $countones((unexpected & -unexpected) - 64'd1);
           complaint = $sformatf("export of session %0d at edge %0d: beat %0d bit %0d (sn %0d) is set but not received",
@@ -648,17 +615,60 @@ package rob_model_pkg;
           return 0;
         end
       end
+      return 1;
+    endfunction
+
+    // matches the next export seen at the port with the oldest request of its
+    // session and returns 0 on a mismatch, 1 while nothing more can be matched
+    // and 2 once it has matched, with merge_choices holding every number of
+    // later requests of the session that the export may have merged
+    function int match_export(longint now, link_word flying [$]);
+      seen_export_t seen;
+      string        first_complaint = "";
+      int           merged = 0;
+      int           found = -1;
+      if (exports_matched >= observed.exports.size()) return 1;
+      seen = observed.exports[exports_matched];
+      foreach (export_requests[i])
+        if (export_requests[i].session == seen.session) begin
+          found = i;
+          break;
+        end
+      if (found < 0) begin
+        if (now - seen.start > 96) begin
+          complaint = $sformatf("export of session %0d at edge %0d was not requested", seen.session, seen.start);
+          return 0;
+        end
+        return 1;
+      end
+      for (int i = 0; i < found; i++)
+        if (!export_requests[i].optional) begin
+          complaint = $sformatf("export of session %0d at edge %0d came ahead of the request for session %0d",
+                                seen.session, seen.start, export_requests[i].session);
+          return 0;
+        end
+      if (export_requests[found].requested >= seen.start) begin
+        complaint = $sformatf("export of session %0d at edge %0d started before its request, transferred at edge %0d",
+                              seen.session, seen.start, export_requests[found].requested);
+        return 0;
+      end
 
       // A later request of the session can have been merged only if its word
-      // was transferred before the first beat, and then the export shows that
-      // word's update and every one before it, unless the window has moved
-      // since the first request. Merged requests are the oldest ones.
-      merge_limit = 0;
+      // was transferred before the first beat. The export then shows what
+      // the last merged request asks for, window start included. Merged
+      // requests are the oldest ones.
+      merge_choices.delete();
+      if (shows_request(seen, found, flying)) merge_choices.push_back(0);
+      first_complaint = complaint;
       for (int i = found + 1; i < export_requests.size(); i++) begin
         if (export_requests[i].session != seen.session) continue;
         if (!export_requests[i].optional || export_requests[i].requested >= seen.start) break;
-        if (!request.moved && export_requests[i].ssn == request.ssn && (export_requests[i].snapshot & ~shown) != 0) break;
-        merge_limit++;
+        merged++;
+        if (shows_request(seen, i, flying)) merge_choices.push_back(merged);
+      end
+      if (merge_choices.size() == 0) begin
+        complaint = first_complaint;
+        return 0;
       end
 
       // optional requests of other sessions ahead of it were merged, because
@@ -1020,10 +1030,10 @@ package rob_model_pkg;
             survivors.push_back(model);
           end else begin
             int session = observed.exports[model.exports_matched - 1].session;
-            int choices = model.merge_limit;
-            for (int k = 0; k <= choices; k++) begin
-              rob_model way = k == choices ? model : model.clone();
-              way.resolve_merge(session, k);
+            int choices [$] = model.merge_choices;
+            foreach (choices[k]) begin
+              rob_model way = k == choices.size() - 1 ? model : model.clone();
+              way.resolve_merge(session, choices[k]);
               open.push_back(way);
             end
           end
diff --git a/tb/sessions_tb.sv b/tb/sessions_tb.sv
index 2dfd062..fae7575 100644
--- a/tb/sessions_tb.sv
+++ b/tb/sessions_tb.sv
@@ -6,10 +6,13 @@ module sessions_tb #(
 
   localparam int SPARE = 8;
   localparam int WORDS = 13;
+  localparam int SLOTS = 32;
 
   localparam logic [5:0] NODE = 6'h05;
   localparam logic [1:0] READ = 2'd1;
   localparam logic [1:0] WRITE = 2'd2;
+  localparam logic [11:0] TICK_RELOAD_HIGH = 12'h011;
+  localparam logic [11:0] HOLE_TIMEOUT = 12'h013;
   localparam logic [11:0] SESSION = 12'h100;
   localparam logic [11:0] SESSION_STATE = 12'h200;
 
@@ -185,8 +188,8 @@ module sessions_tb #(
   int          flying_tail [3];
   bit          on_pins [3];
   item_t       pins [3];
-  logic [63:0] release_queue [64][16];
-  bit          release_expected [64][16];
+  logic [63:0] release_queue [64][SLOTS];
+  bit          release_expected [64][SLOTS];
   int          release_head [64];
   int          release_count [64];
   int          release_done [64];
@@ -196,6 +199,9 @@ module sessions_tb #(
   longint      transfers;
   longint      verdicts;
   longint      released;
+  bit          full_load;
+  longint      duplicate_at [64];
+  longint      first_skip_at [64];
 
   function automatic item_t make_item(input int s, input int offset, input logic [3:0] flags, input logic [1:0] code,
                                       input logic [15:0] key);
@@ -253,6 +259,7 @@ module sessions_tb #(
       if (link_verdict[l] !== item.code)
         fail($sformatf("link %0d verdict %0d for session %0d sn %0d, expected %0d", l, link_verdict[l], item.session, item.sn,
                        item.code));
+      if (full_load && item.code == DUPLICATE) duplicate_at[item.session] = cycle;
     end
   endtask
 
@@ -264,8 +271,8 @@ module sessions_tb #(
       fail($sformatf("release beat with rel_tid %0d", s));
       return;
     end
-    while (release_head[s] < WORDS && !release_expected[s][release_head[s]]) release_head[s]++;
-    if (release_head[s] >= WORDS) begin
+    while (release_head[s] < SLOTS && !release_expected[s][release_head[s]]) release_head[s]++;
+    if (release_head[s] >= SLOTS) begin
       fail($sformatf("session %0d released %h, which was not expected", s, descriptor));
       return;
     end
@@ -285,7 +292,12 @@ module sessions_tb #(
     if (beat_held && (rel_tvalid !== 1'b1 || rel_tdata !== held_data || rel_tkeep !== held_keep || rel_tid !== held_id))
       fail("release beat dropped or changed before rel_tready");
     tready = 1;
-    if (tready_low_left > 0) begin
+
+    // hold rel_tready high under full load, because a full descriptor path
+    // delays a skip beyond its allowance
+    if (full_load) begin
+      tready_low_left = 0;
+    end else if (tready_low_left > 0) begin
       tready_low_left--;
       tready = 0;
     end else if (chance(60)) begin
@@ -297,6 +309,8 @@ module sessions_tb #(
     held_keep = rel_tkeep;
     held_id = rel_tid;
     if (rel_tvalid === 1'b1 && tready) begin
+      if (full_load && rel_tid < NUM_SESSIONS && duplicate_at[rel_tid] != 0 && first_skip_at[rel_tid] == 0)
+        first_skip_at[rel_tid] = cycle;
       if (rel_tkeep != 16'h00FF && rel_tkeep != 16'hFFFF) fail($sformatf("release beat with rel_tkeep %h", rel_tkeep));
       take_descriptor(rel_tdata[63:0]);
       if (rel_tkeep == 16'hFFFF) take_descriptor(rel_tdata[127:64]);
@@ -348,6 +362,9 @@ module sessions_tb #(
         pins[l] = link_queue[l][queue_head[l] % 1024];
         queue_head[l]++;
         on_pins[l] = 1;
+      end else if (!on_pins[l] && full_load) begin
+        pins[l] = make_item(NUM_SESSIONS, 0, 4'd0, NO_SESSION, key_of(NUM_SESSIONS));
+        on_pins[l] = 1;
       end
       current = pins[l];
       link_valid[l] = on_pins[l];
@@ -462,15 +479,22 @@ module sessions_tb #(
     repeat (count) @(ring_stepped);
   endtask
 
-  function automatic bit outstanding();
-    if (bitmap_open) return 1;
+  function automatic bit links_busy();
     for (int l = 0; l < 3; l++)
       if (on_pins[l] || queue_head[l] != queue_tail[l] || flying_head[l] != flying_tail[l]) return 1;
+    return 0;
+  endfunction
+
+  function automatic bit releases_pending();
     for (int s = 0; s < NUM_SESSIONS; s++)
       if (release_done[s] != release_count[s]) return 1;
     return 0;
   endfunction
 
+  function automatic bit outstanding();
+    return bitmap_open || links_busy() || releases_pending();
+  endfunction
+
   task automatic wait_drained();
     int waited;
     waited = 0;
@@ -488,6 +512,13 @@ module sessions_tb #(
     logic [1:0]  want;
     int          pair;
     int          l;
+    int          reload;
+    int          timeout;
+    int          tick;
+    int          bound;
+    int          worst;
+    int          late;
+    int          waited;
 
     fault = "";
     void'($value$plusargs("fault=%s", fault));
@@ -573,6 +604,62 @@ module sessions_tb #(
     pair = NUM_SESSIONS > 32 ? NUM_SESSIONS - 32 : 0;
     $display("NOTE sessions %0d, pairs 32 apart %0d, transfers %0d, verdicts %0d, descriptors released %0d", NUM_SESSIONS, pair,
              transfers, verdicts, released);
+
+    // skip order under full load with short ticks
+    reload = 20;
+    ring_access(WRITE, TICK_RELOAD_HIGH, 32'(reload), status, data);
+    if (status != 2'd0) fail($sformatf("write of TICK_RELOAD_HIGH gave status %0d", status));
+    for (int s = 0; s < NUM_SESSIONS; s++) begin
+      ring_access(WRITE, SESSION + 12'(s), {1'b1, 3'd0, ssn_of(s), key_of(s)}, status, data);
+      if (status != 2'd0) fail($sformatf("reopen of SESSION[%0d] gave status %0d", s, status));
+      release_head[s] = 0;
+      release_count[s] = 0;
+      release_done[s] = 0;
+      for (int offset = 0; offset < SLOTS; offset++) release_expected[s][offset] = 0;
+      for (int offset = 0; offset < WORDS; offset++) sn_seen[s][offset] = 0;
+    end
+
+    // these holes appear while HOLE_TIMEOUT is 0, so none is timed yet
+    for (int offset = 2; offset <= 16; offset += 2)
+      for (int s = 0; s < NUM_SESSIONS; s++) send(s % 3, s, offset);
+    while (links_busy()) wait_cycles(1);
+    timeout = 1;
+    ring_access(WRITE, HOLE_TIMEOUT, 32'(timeout), status, data);
+    if (status != 2'd0) fail($sformatf("write of HOLE_TIMEOUT gave status %0d", status));
+
+    // a duplicate of sn 2 starts each count, and every skip leaves the next hole
+    full_load = 1;
+    wait_cycles(30);
+    for (int s = 0; s < NUM_SESSIONS; s++) send(s % 3, s, 2, 4'd0, DUPLICATE);
+    waited = 0;
+    while (releases_pending() && waited < 20000) begin
+      wait_cycles(1);
+      waited++;
+    end
+    full_load = 0;
+    wait_drained();
+
+    // 8 cycles of slack, measured from the verdict, for the skip to pass the
+    // pipeline and the release engine to its beat
+    tick = reload == 0 ? 1 : reload;
+    bound = (timeout + 1) * tick + 64 + 4 * (NUM_SESSIONS - 1) + 8;
+    worst = 0;
+    late = 0;
+    for (int s = 0; s < NUM_SESSIONS; s++) begin
+      if (duplicate_at[s] == 0) begin
+        fail($sformatf("no verdict for the duplicate of session %0d", s));
+      end else if (first_skip_at[s] == 0) begin
+        fail($sformatf("session %0d made no skip", s));
+      end else begin
+        if (first_skip_at[s] - duplicate_at[s] > worst) worst = int'(first_skip_at[s] - duplicate_at[s]);
+        if (first_skip_at[s] - duplicate_at[s] > bound) begin
+          late++;
+          fail($sformatf("first skip of session %0d came %0d cycles after its duplicate, bound %0d", s,
+                         first_skip_at[s] - duplicate_at[s], bound));
+        end
+      end
+    end
+    $display("NOTE first skip at most %0d cycles after the duplicate, bound %0d, %0d sessions late", worst, bound, late);
     finished = 1;
   end
 
diff --git a/tb/switch_tb.sv b/tb/switch_tb.sv
index 9842404..08d4dca 100644
--- a/tb/switch_tb.sv
+++ b/tb/switch_tb.sv
@@ -32,6 +32,10 @@ module switch_tb;
   localparam int PHASE_BINS = 4096;
   localparam int PHASE_MARGIN_PS = 5;
 
+  // system PLL start times of the write-back sweep, in ns
+  localparam realtime PLL_START_STEP = 0.5;
+  localparam int PLL_PHASES = 4;
+
 `ifdef NETLIST
   // The routed tree delays every register clock by a few hundred ps, so the
   // link partners sample and drive late in the cycle, and the ring master in
@@ -39,10 +43,12 @@ module switch_tb;
   localparam realtime CORE_STEP = 0.6;
   localparam realtime RING_STEP = 5.0;
   localparam int PROBES = 3;
+  localparam realtime CLOCK_START = 2.0;
 `else
   localparam realtime CORE_STEP = 0.05;
   localparam realtime RING_STEP = 0.05;
   localparam int PROBES = 1;
+  localparam realtime CLOCK_START = 0.0;
 `endif
 
   // clocks
@@ -57,7 +63,7 @@ module switch_tb;
   initial begin
     mac_clk = 0;
     mac_running = 1;
-    #0.2;
+    #(CLOCK_START + 0.2);
     forever begin
       mac_clk = mac_running;
       if (short_phase_pending && mac_running) begin
@@ -71,11 +77,19 @@ module switch_tb;
     end
   end
 
+  // a PLL start set ahead in sys_start_time gives the first rising edge at
+  // exactly that time
+  realtime sys_start_time;
+
   initial begin
     sys_clk = 0;
     sys_running = 1;
-    #0.3;
+    #(CLOCK_START + 0.3);
     forever begin
+      if (sys_start_time > $realtime) begin
+        #(sys_start_time - $realtime);
+        sys_running = 1;
+      end
       sys_clk = sys_running;
       #1.25;
       sys_clk = 0;
@@ -218,6 +232,7 @@ module switch_tb;
   int      min_low_ps;
   int      short_pulses;
   longint  core_edges;
+  int      trial_min_ps;
 
   initial begin
     last_edge_value = 1'bx;
@@ -235,6 +250,7 @@ module switch_tb;
       end else begin
         if (phase_ps < min_high_ps) min_high_ps = phase_ps;
       end
+      if (phase_ps < trial_min_ps) trial_min_ps = phase_ps;
       if (phase_ps < PULSE_LIMIT_PS) begin
         short_pulses++;
 `ifndef NETLIST
@@ -317,6 +333,37 @@ module switch_tb;
   always @(`GATED_FLOP_CLOCK) take_probe_edge(2, `GATED_FLOP_CLOCK);
 `endif
 
+`ifndef NETLIST
+  // The mux's own gate enables are probed, because CLOCK_STATUS samples them
+  // on ring_clk and cannot show an overlap of a few ns.
+  logic [2:0] gate_enable;
+  realtime    overlap_time;
+  int         overlaps;
+  int         overlap_ps;
+  int         trial_overlap_ps;
+
+  assign gate_enable = {dut.u_clock_control.u_core_mux.scan_enable, dut.u_clock_control.u_core_mux.sys_enable,
+                        dut.u_clock_control.u_core_mux.mac_enable};
+
+  always @(gate_enable) begin
+    int high;
+    high = 0;
+    for (int i = 0; i < 3; i++)
+      if (gate_enable[i] === 1'b1) high++;
+    if (high > 1 && overlap_time < 0.0) begin
+      overlaps++;
+      overlap_time = $realtime;
+      fail($sformatf("clock mux gate enables %b (scan, sys, mac) high together", gate_enable));
+    end else if (high < 2 && overlap_time >= 0.0) begin
+      overlap_ps = $rtoi(($realtime - overlap_time) * 1000.0 + 0.5);
+      if (overlap_ps > trial_overlap_ps) trial_overlap_ps = overlap_ps;
+      overlap_time = -1.0;
+    end
+  end
+
+  initial overlap_time = -1.0;
+`endif
+
   // which source gave each rising edge of core_clk
   realtime mac_rise_time;
   realtime sys_rise_time;
@@ -389,6 +436,9 @@ module switch_tb;
   int          rate_pause;
   bit          in_core_reset;
   bit          monitor_on;
+  bit          quiet_switches;
+  bit          target_free;
+  int          other_edges;
   bit          current_low;
   int          switches_stuck;
   longint      reset_cycle;
@@ -665,17 +715,26 @@ module switch_tb;
 
     if (busy_seen && !busy_before) begin
       new_edges = 0;
+      other_edges = 0;
       busy_cycles = 0;
     end
     if (busy_seen) begin
       busy_cycles++;
       if (source == (target_low ? SOURCE_SYS : SOURCE_MAC) && busy_cycles > 1) new_edges++;
+      else if (busy_cycles > 1) other_edges++;
     end
     if (!busy_seen && busy_before) begin
       switches_done++;
-      window = high_seen ? STEADY_MAC : STEADY_SYS;
-      $display("NOTE %0.3f ns: rate_busy fell after %0d cycles, %0d of them on the new clock, rate_high %b", $realtime,
-               busy_cycles, new_edges, high_seen);
+      // a free target is the rate that the switch ended on, and its phases
+      // stay in the switch's window
+      if (target_free && high_seen == target_low) begin
+        target_low = !high_seen;
+        new_edges = other_edges;
+      end
+      if (!target_free) window = high_seen ? STEADY_MAC : STEADY_SYS;
+      if (!quiet_switches)
+        $display("NOTE %0.3f ns: rate_busy fell after %0d cycles, %0d of them on the new clock, rate_high %b", $realtime,
+                 busy_cycles, new_edges, high_seen);
       if (new_edges < rate_pause)
         fail($sformatf("rate_busy held for %0d cycles of the new clock, fewer than RATE_PAUSE %0d", new_edges, rate_pause));
       if (high_seen == target_low) fail($sformatf("rate_high is %b after a switch to %s", high_seen, target_low ? "sys_clk" : "mac_clk"));
@@ -953,6 +1012,58 @@ module switch_tb;
     for (int l = 0; l < 3; l++) traffic_on[l] = traffic[l];
   endtask
 
+`ifndef NETLIST
+  // Select 1 with the system PLL stopped, then write back select 0 with the
+  // PLL's first edge start_offset from the ring_clk edge that takes the write's
+  // data word.
+  task automatic write_back_trial(input bit start_pll, input realtime start_offset, output realtime response_delay);
+    int      mark;
+    longint  edge_mark;
+    realtime data_edge;
+    logic [1:0]  status;
+    logic [31:0] data;
+
+    trial_min_ps = 1 << 30;
+    trial_overlap_ps = 0;
+    sys_running = 0;
+    #20;
+    target_low = 1;
+    window = TO_SYS;
+    write_register(CLOCK_SELECT, 32'd1);
+    expect_register(CLOCK_STATUS, 32'h8, 32'h1F, 2'd0);
+    if (rate_busy !== 1'b1) fail("rate_busy is not high while the selected PLL is stopped");
+    edge_mark = core_edges;
+
+    // While core_clk is stopped a core register answers status 1 within the
+    // ring's bound, and a write to it has no effect (read back below).
+    if (!start_pll) begin
+      expect_register(RATE_PAUSE, 32'd0, 32'd0, 2'd1);
+      ring_access(WRITE, RATE_PAUSE, 32'(rate_pause + 3), status, data);
+      if (status != 2'd1) fail($sformatf("write of RATE_PAUSE with core_clk stopped gave status %0d, expected 1", status));
+    end
+
+    // A PLL that starts before the write-back can finish the switch to
+    // sys_clk first, and the write-back then makes a switch of its own.
+    mark = switches_done;
+    target_low = 0;
+    target_free = start_pll;
+    window = TO_MAC;
+    @(ring_stepped);
+    if (core_edges != edge_mark) fail("core_clk still runs after a switch to the stopped sys_clk");
+
+    // the header goes out at the next ring step and the data word at the one
+    // after, so the node takes the data word three ring_clk edges from now
+    data_edge = $realtime - RING_STEP + 30.0;
+    if (start_pll) sys_start_time = data_edge + start_offset;
+    write_register(CLOCK_SELECT, 32'd0);
+    response_delay = $realtime - data_edge;
+    wait_switch(mark, 2000);
+    expect_register(CLOCK_STATUS, 32'h1, 32'h1F, 2'd0);
+    if (!start_pll) expect_register(RATE_PAUSE, 32'(rate_pause), 32'hFFFF, 2'd0);
+    target_free = 0;
+  endtask
+`endif
+
   task automatic power_up();
     core_rst_n = 0;
     ring_rst_n = 0;
@@ -991,8 +1102,8 @@ module switch_tb;
 
     fork
       begin
-        #400000;
-        fail("watchdog: the run is still going after 400 us");
+        #1000000;
+        fail("watchdog: the run is still going after 1 ms");
         finished = 1;
       end
     join_none
@@ -1110,6 +1221,45 @@ module switch_tb;
     switch_rate(0);
     wait_cycles(200);
     drain("at the end");
+
+`ifndef NETLIST
+    // CLOCK_SELECT written back while the system PLL starts
+    begin
+      realtime response_delay;
+      realtime offset;
+      realtime delay;
+      int      steps;
+      int      overlap_mark;
+      int      failed;
+      int      sweep_min_ps;
+      int      sweep_overlap_ps;
+
+      write_register(RATE_PAUSE, 32'd4);
+      quiet_switches = 1;
+      write_back_trial(0, 0.0, response_delay);
+      $display("NOTE write-back response %0.3f ns after the ring_clk edge of its data word", response_delay);
+      steps = $rtoi((response_delay + 20.0) / PLL_START_STEP);
+      failed = 0;
+      sweep_min_ps = 1 << 30;
+      sweep_overlap_ps = 0;
+      for (int phase = 0; phase < PLL_PHASES; phase++)
+        for (int step = 0; step <= steps; step++) begin
+          offset = -10.0 + PLL_START_STEP * step + PLL_START_STEP * phase / PLL_PHASES;
+          overlap_mark = overlaps;
+          write_back_trial(1, offset, delay);
+          if (trial_min_ps < sweep_min_ps) sweep_min_ps = trial_min_ps;
+          if (trial_overlap_ps > sweep_overlap_ps) sweep_overlap_ps = trial_overlap_ps;
+          if (overlaps != overlap_mark || trial_min_ps < PULSE_LIMIT_PS) begin
+            failed++;
+            $display("NOTE write-back with the system PLL starting %0.3f ns from its data word: gate enables overlap %0d ps, shortest core_clk phase %0d ps",
+                     offset, trial_overlap_ps, trial_min_ps);
+          end
+        end
+      $display("NOTE write-back sweep of the system PLL start from -10.000 to %0.3f ns, %0d trials: %0d failed, longest gate enable overlap %0d ps, shortest core_clk phase %0d ps",
+               offset, PLL_PHASES * (steps + 1), failed, sweep_overlap_ps, sweep_min_ps);
+      quiet_switches = 0;
+    end
+`endif
     finished = 1;
   end
 
