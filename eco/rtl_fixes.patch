diff --git a/rtl/clock_control.sv b/rtl/clock_control.sv
index 47c42e4..07cc81f 100644
--- a/rtl/clock_control.sv
+++ b/rtl/clock_control.sv
@@ -20,6 +20,7 @@ module clock_control (
   output logic       config_clk,
   output logic       core_rst_n_sync,
   output logic       power_up_rst_n,
+  output logic       power_up_rst_n_sync,
   output logic       ring_rst_n_sync,
   output logic [2:0] mux_enables
 );
@@ -27,6 +28,7 @@ module clock_control (
   logic mac_wanted;
   logic sys_wanted;
 
+  logic mac_select_seen;
   logic mac_selected;
   logic sys_seen_by_mac;
   logic scan_seen_by_mac;
@@ -36,6 +38,7 @@ module clock_control (
   logic mac_enable;
   logic mac_active;
 
+  logic sys_select_seen;
   logic sys_selected;
   logic mac_seen_by_sys;
   logic scan_seen_by_sys;
@@ -55,6 +58,7 @@ module clock_control (
   logic scan_active;
 
   logic core_reset_release;
+  logic power_up_release;
   logic ring_reset_release;
   logic core_in_reset;
 
@@ -66,8 +70,12 @@ module clock_control (
   // power-up reset
   assign power_up_rst_n = core_rst_n | ring_rst_n;
 
-  assign mac_wanted = ~clock_select & ~test_mode;
-  assign sys_wanted = clock_select & ~test_mode;
+  // The select stages of a side that is not selected are cleared without
+  // waiting for its clock, because a PLL that starts just then must not open
+  // its gate after the select has left it. The third stage makes a newly
+  // selected side sample the other side's active flag only after that clear.
+  assign mac_wanted = power_up_rst_n & ~clock_select & ~test_mode;
+  assign sys_wanted = power_up_rst_n & clock_select & ~test_mode;
 
   // mac_clk side
   sync_2ff #(
@@ -75,11 +83,19 @@ module clock_control (
     .RESET_VALUE(1'b0)
   ) u_mac_select_sync (
     .clk     (mac_clk),
-    .rst_n   (power_up_rst_n),
-    .data_in (mac_wanted),
-    .data_out(mac_selected)
+    .rst_n   (mac_wanted),
+    .data_in (1'b1),
+    .data_out(mac_select_seen)
   );
 
+  always_ff @(posedge mac_clk or negedge mac_wanted) begin
+    if (!mac_wanted) begin
+      mac_selected <= 1'b0;
+    end else begin
+      mac_selected <= mac_select_seen;
+    end
+  end
+
   sync_2ff #(
     .ASYNC_RESET(1'b1),
     .RESET_VALUE(1'b0)
@@ -120,11 +136,19 @@ module clock_control (
     .RESET_VALUE(1'b0)
   ) u_sys_select_sync (
     .clk     (sys_clk),
-    .rst_n   (power_up_rst_n),
-    .data_in (sys_wanted),
-    .data_out(sys_selected)
+    .rst_n   (sys_wanted),
+    .data_in (1'b1),
+    .data_out(sys_select_seen)
   );
 
+  always_ff @(posedge sys_clk or negedge sys_wanted) begin
+    if (!sys_wanted) begin
+      sys_selected <= 1'b0;
+    end else begin
+      sys_selected <= sys_select_seen;
+    end
+  end
+
   sync_2ff #(
     .ASYNC_RESET(1'b1),
     .RESET_VALUE(1'b0)
@@ -243,6 +267,16 @@ module clock_control (
     .data_out(core_reset_release)
   );
 
+  sync_2ff #(
+    .ASYNC_RESET(1'b1),
+    .RESET_VALUE(1'b0)
+  ) u_power_up_reset_sync (
+    .clk     (core_clk),
+    .rst_n   (power_up_rst_n),
+    .data_in (1'b1),
+    .data_out(power_up_release)
+  );
+
   sync_2ff #(
     .ASYNC_RESET(1'b1),
     .RESET_VALUE(1'b0)
@@ -254,6 +288,7 @@ module clock_control (
   );
 
   assign core_rst_n_sync = test_mode ? core_rst_n : core_reset_release;
+  assign power_up_rst_n_sync = test_mode ? power_up_rst_n : power_up_release;
   assign ring_rst_n_sync = test_mode ? ring_rst_n : ring_reset_release;
 
   // root gate enables
diff --git a/rtl/config_ring.sv b/rtl/config_ring.sv
index 243555f..1032e32 100644
--- a/rtl/config_ring.sv
+++ b/rtl/config_ring.sv
@@ -74,6 +74,7 @@ module config_ring #(
   logic        own_header;
   logic        own_data;
   logic        forward;
+  logic        response_room;
 
   ring_state_t ring_state;
   ring_state_t ring_state_next;
@@ -159,6 +160,10 @@ module config_ring #(
   assign own_data = in_valid & in_is_data & in_own;
   assign forward = in_valid & ~own_header & ~own_data;
 
+  // a response takes two free output cycles in a row, and the port's valid
+  // tells whether the word after the one in the input register passes
+  assign response_room = ~forward & ~ring_in_valid;
+
   // ring status
   for (genvar i = 0; i < 3; i++) begin : g_enable_sync
     sync_2ff u_sync (
@@ -233,7 +238,7 @@ module config_ring #(
     core_request_next = core_request;
 
     // the switch request stays up until the new clock is seen running
-    if (switch_tail & (select_running | core_in_reset)) begin
+    if (switch_tail & select_running) begin
       switch_pending_next = 1'b0;
     end
 
@@ -310,9 +315,11 @@ module config_ring #(
 
       // clock select write
       // with every mux enable low the select is changed at once, because
-      // rate_switch still holds the pause of the unfinished switch
+      // rate_switch still holds the pause of the unfinished switch. A core
+      // in reset takes the full handshake, because its reset leaves
+      // rate_switch running.
       RING_SELECT: begin
-        if (core_in_reset | (switch_unfinished & all_enables_low)) begin
+        if (switch_unfinished & all_enables_low) begin
           select_next = request_data[0];
           ring_state_next = RING_RESPOND;
         end else if (!switch_unfinished) begin
@@ -322,14 +329,14 @@ module config_ring #(
       end
 
       RING_GRANT: begin
-        if (grant_seen | core_in_reset) begin
+        if (grant_seen) begin
           select_next = request_data[0];
           ring_state_next = RING_RESPOND;
         end
       end
 
       RING_RESPOND: begin
-        if (!forward) begin
+        if (response_room) begin
           ring_state_next = RING_RESPOND_DATA;
         end
       end
@@ -375,7 +382,7 @@ module config_ring #(
 
   // ring output
   assign response_header = {KIND_RESPONSE, RING_NODE_ID, response_status, request_tag, request_address};
-  assign send_header = ring_state == RING_RESPOND & ~forward;
+  assign send_header = ring_state == RING_RESPOND & response_room;
   assign send_data = ring_state == RING_RESPOND_DATA;
 
   always_ff @(posedge ring_clk_int) begin
diff --git a/rtl/link_arbiter.sv b/rtl/link_arbiter.sv
index a30dcf7..1b5cd2f 100644
--- a/rtl/link_arbiter.sv
+++ b/rtl/link_arbiter.sv
@@ -153,7 +153,9 @@ module link_arbiter
     end
   end
 
-  assign sess_ready = sess_op_valid & ~sess_issued & ~|ingress_busy;
+  // session operations and skips wait out a rate switch pause, because an
+  // operation in the pipe would let the release engine start beats again
+  assign sess_ready = sess_op_valid & ~sess_issued & ~|ingress_busy & ~pause;
   assign skip_ready = skip_valid & ~pause;
   assign internal_request = sess_ready | skip_ready;
 
diff --git a/rtl/murten_rob.sv b/rtl/murten_rob.sv
index 7e32138..1979853 100644
--- a/rtl/murten_rob.sv
+++ b/rtl/murten_rob.sv
@@ -69,6 +69,7 @@ module murten_rob #(
   logic                      core_rst_n_sync;
   /* verilator lint_on SYNCASYNCNET */
   logic                      power_up_rst_n;
+  logic                      power_up_rst_n_sync;
   logic                      ring_rst_n_sync;
   logic [2:0]                mux_enables;
   logic                      clock_select;
@@ -217,29 +218,30 @@ module murten_rob #(
   assign scan_out = '0;
 
   clock_control u_clock_control (
-    .mac_clk        (mac_clk),
-    .sys_clk        (sys_clk),
-    .scan_clk       (scan_clk),
-    .ring_clk       (ring_clk),
-    .test_mode      (test_mode),
-    .scan_en        (scan_en),
-    .core_rst_n     (core_rst_n),
-    .ring_rst_n     (ring_rst_n),
-    .clock_select   (clock_select),
-    .pipe_wake      (pipe_wake),
-    .desc_wake      (desc_wake),
-    .export_wake    (export_wake),
-    .config_wake    (config_wake),
-    .core_clk       (core_clk),
-    .ring_clk_int   (ring_clk_int),
-    .pipe_clk       (pipe_clk),
-    .desc_clk       (desc_clk),
-    .export_clk     (export_clk),
-    .config_clk     (config_clk),
-    .core_rst_n_sync(core_rst_n_sync),
-    .power_up_rst_n (power_up_rst_n),
-    .ring_rst_n_sync(ring_rst_n_sync),
-    .mux_enables    (mux_enables)
+    .mac_clk            (mac_clk),
+    .sys_clk            (sys_clk),
+    .scan_clk           (scan_clk),
+    .ring_clk           (ring_clk),
+    .test_mode          (test_mode),
+    .scan_en            (scan_en),
+    .core_rst_n         (core_rst_n),
+    .ring_rst_n         (ring_rst_n),
+    .clock_select       (clock_select),
+    .pipe_wake          (pipe_wake),
+    .desc_wake          (desc_wake),
+    .export_wake        (export_wake),
+    .config_wake        (config_wake),
+    .core_clk           (core_clk),
+    .ring_clk_int       (ring_clk_int),
+    .pipe_clk           (pipe_clk),
+    .desc_clk           (desc_clk),
+    .export_clk         (export_clk),
+    .config_clk         (config_clk),
+    .core_rst_n_sync    (core_rst_n_sync),
+    .power_up_rst_n     (power_up_rst_n),
+    .power_up_rst_n_sync(power_up_rst_n_sync),
+    .ring_rst_n_sync    (ring_rst_n_sync),
+    .mux_enables        (mux_enables)
   );
 
   config_ring #(
@@ -279,17 +281,17 @@ module murten_rob #(
   );
 
   rate_switch u_rate_switch (
-    .core_clk       (core_clk),
-    .core_rst_n_sync(core_rst_n_sync),
-    .switch_request (switch_request),
-    .new_rate_high  (new_rate_high),
-    .cfg_rate_pause (cfg_rate_pause),
-    .core_quiet     (core_quiet),
-    .export_idle    (export_idle),
-    .pause          (pause),
-    .switch_grant   (switch_grant),
-    .rate_busy      (rate_busy),
-    .rate_high      (rate_high)
+    .core_clk           (core_clk),
+    .power_up_rst_n_sync(power_up_rst_n_sync),
+    .switch_request     (switch_request),
+    .new_rate_high      (new_rate_high),
+    .cfg_rate_pause     (cfg_rate_pause),
+    .core_quiet         (core_quiet),
+    .export_idle        (export_idle),
+    .pause              (pause),
+    .switch_grant       (switch_grant),
+    .rate_busy          (rate_busy),
+    .rate_high          (rate_high)
   );
 
   // link ingress, in link order
diff --git a/rtl/rate_switch.sv b/rtl/rate_switch.sv
index 443765c..94c3642 100644
--- a/rtl/rate_switch.sv
+++ b/rtl/rate_switch.sv
@@ -1,6 +1,6 @@
 module rate_switch (
   input  logic        core_clk,
-  input  logic        core_rst_n_sync,
+  input  logic        power_up_rst_n_sync,
   input  logic        switch_request,
   input  logic        new_rate_high,
   input  logic [15:0] cfg_rate_pause,
@@ -24,18 +24,20 @@ module rate_switch (
   logic        settle_rate;
   logic [15:0] settle_count;
 
-  // new_rate_high is the select seen on core_clk. Its change is taken at
-  // most one edge before the last edge of the old clock, so the count from
-  // there spans at least RATE_PAUSE edges of the new clock.
+  // new_rate_high is the select seen on core_clk. The old clock gives its
+  // last edge right after the select changes, which puts the change and the
+  // whole count after it on the new clock.
+  // Only the power-up reset clears this state. A switch in progress completes
+  // through a core reset, and rate_busy and rate_high follow the running clock.
   always_ff @(posedge core_clk) begin
-    if (!core_rst_n_sync) begin
+    if (!power_up_rst_n_sync) begin
       state <= IDLE;
       request_armed <= 1'b0;
       pause <= 1'b0;
       switch_grant <= 1'b0;
       rate_busy <= 1'b0;
-      rate_high <= new_rate_high;
-      settle_rate <= new_rate_high;
+      rate_high <= 1'b1;
+      settle_rate <= 1'b1;
       settle_count <= 16'd0;
     end else begin
       if (!switch_request) begin
@@ -47,13 +49,6 @@ module rate_switch (
           if (request_armed & switch_request) begin
             pause <= 1'b1;
             state <= DRAIN;
-          end else if (new_rate_high != rate_high) begin
-            // the select moved while the core was in reset
-            pause <= 1'b1;
-            rate_busy <= 1'b1;
-            settle_rate <= new_rate_high;
-            settle_count <= cfg_rate_pause;
-            state <= SETTLE;
           end
         end
 
diff --git a/rtl/scoreboard_pipe.sv b/rtl/scoreboard_pipe.sv
index 694f531..c7f7d22 100644
--- a/rtl/scoreboard_pipe.sv
+++ b/rtl/scoreboard_pipe.sv
@@ -318,8 +318,6 @@ module scoreboard_pipe
   logic                    export_started;
   logic [NUM_SESSIONS-1:0] started_onehot;
   logic [NUM_SESSIONS-1:0] request_onehot;
-  logic [NUM_SESSIONS-1:0] mirror_pending;
-  logic [NUM_SESSIONS-1:0] mirror_push;
   logic [NUM_SESSIONS-1:0] mirror_clk;
   logic [11:0]             mirror_window [NUM_SESSIONS];
   logic [11:0]             mirror_started_window;
@@ -568,12 +566,14 @@ module scoreboard_pipe
 
   assign clear_alloc = move & ~bar_all & ~same_row & (start_bit != 6'd0);
 
-  // pending clears on the row this operation writes are applied and retired here
+  // pending clears on the row this operation writes are applied and retired
+  // here. A close keeps the others, because an export requested before it may
+  // still read those rows.
   always_comb begin
     own_clear_mask = '0;
     for (int k = 0; k < CLEARS; k++) begin
       clear_on_own[k] = rmw & current_clear_valid[k] & (current_clear_row[k] == own_row);
-      clear_keep[k] = current_clear_valid[k] & ~clear_on_own[k] & ~(move & |(stale_set & onehot_16(current_clear_row[k]))) & ~is_open & ~is_close;
+      clear_keep[k] = current_clear_valid[k] & ~clear_on_own[k] & ~(move & |(stale_set & onehot_16(current_clear_row[k]))) & ~is_open;
       if (clear_on_own[k]) begin
         own_clear_mask = own_clear_mask | from_64(current_clear_from[k]);
       end
@@ -915,10 +915,10 @@ module scoreboard_pipe
     pipe_clock_on <= pipe_wake | ~rst_n;
   end
 
-  // bitmap_export keeps one request per session until its export starts, and
-  // the window start of the first request is kept here the same way. These
-  // registers load only in cycles in which bitmap_export has asked for its
-  // clock.
+  // every request loads its session's window start, so an export that has
+  // merged requests takes the latest one. A request in the cycle that the
+  // export starts is left to the next export. These registers load only in
+  // cycles in which bitmap_export has asked for its clock.
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
       request_seen <= 1'b0;
@@ -948,37 +948,24 @@ module scoreboard_pipe
     for (int s = 0; s < NUM_SESSIONS; s++) begin
       started_onehot[s] = export_started & (export_read_session == 6'(s));
       request_onehot[s] = request_seen & (request_session == 6'(s));
-      mirror_push[s] = request_onehot[s] & ~(mirror_pending[s] & ~started_onehot[s]);
       mirror_started_window = mirror_started_window | ({12{started_onehot[s]}} & mirror_window[s]);
     end
   end
 
   for (genvar s = 0; s < NUM_SESSIONS; s++) begin : g_mirror
-    logic        pending;
     logic [11:0] window;
 
     clock_gate u_gate (
       .clk        (export_clk),
-      .enable     (mirror_push[s] | started_onehot[s] | ~rst_n),
+      .enable     (request_onehot[s]),
       .test_enable(scan_en),
       .gated_clk  (mirror_clk[s])
     );
 
     always_ff @(posedge mirror_clk[s]) begin
-      if (!rst_n) begin
-        pending <= 1'b0;
-      end else begin
-        pending <= mirror_push[s];
-      end
-    end
-
-    always_ff @(posedge mirror_clk[s]) begin
-      if (mirror_push[s]) begin
-        window <= request_window;
-      end
+      window <= request_window;
     end
 
-    assign mirror_pending[s] = pending;
     assign mirror_window[s] = window;
   end
 
diff --git a/rtl/timeout_wheel.sv b/rtl/timeout_wheel.sv
index a54932f..0e43d7c 100644
--- a/rtl/timeout_wheel.sv
+++ b/rtl/timeout_wheel.sv
@@ -94,21 +94,22 @@ module timeout_wheel #(
         timer_expired <= 1'b0;
         timer_issued <= 1'b0;
         ticks_left <= '0;
-      end else if (event_hit[s]) begin
-        timer_issued <= 1'b0;
-        if (!event_hole | !enabled) begin
+      end else begin
+        if (event_hit[s]) begin
+          timer_issued <= 1'b0;
+        end else if (chosen_hit[s]) begin
+          timer_issued <= 1'b1;
+        end
+
+        // an operation that keeps the head and its hole still takes the tick
+        if (event_hit[s] & (!event_hole | !enabled)) begin
           timer_counting <= 1'b0;
           timer_expired <= 1'b0;
-        end else if (!(timer_counting | timer_expired) | (head != event_head)) begin
+        end else if (event_hit[s] & (!(timer_counting | timer_expired) | (head != event_head))) begin
           timer_counting <= 1'b1;
           timer_expired <= 1'b0;
           ticks_left <= cfg_hole_timeout;
-        end
-      end else begin
-        if (chosen_hit[s]) begin
-          timer_issued <= 1'b1;
-        end
-        if (tick & timer_counting) begin
+        end else if (tick & timer_counting) begin
           if (ticks_left == 12'd0) begin
             timer_counting <= 1'b0;
             timer_expired <= 1'b1;
@@ -134,18 +135,29 @@ module timeout_wheel #(
   end
 
   // the request register takes a new session only when empty, which keeps
-  // the arbiter's grant out of the timers, and drops a request whose head
-  // may have moved
+  // the arbiter's grant out of the timers. An operation of the session
+  // withdraws the request only when it leaves no hole or another head,
+  // because the arbiter needs the request up for two cycles to grant it. P1
+  // drops a skip whose head or hole has changed in flight.
   assign candidate = expired & ~issued & {NUM_SESSIONS{enabled}};
   assign request_load = ~skip_valid;
 
+  // expired sessions are taken in round robin, from the session after the
+  // one last loaded, so a skip that falls due waits behind at most
+  // NUM_SESSIONS - 1 others however often their next holes fall due
   always_comb begin
+    logic [NUM_SESSIONS-1:0] after_last;
+    logic [NUM_SESSIONS-1:0] pool;
     logic [NUM_SESSIONS-1:0] spread;
-    spread = candidate;
+    for (int s = 0; s < NUM_SESSIONS; s++) begin
+      after_last[s] = 6'(s) > skip_session;
+    end
+    pool = |(candidate & after_last) ? candidate & after_last : candidate;
+    spread = pool;
     for (int step = 1; step < NUM_SESSIONS; step = step + step) begin
       spread = spread | (spread << step);
     end
-    chosen = candidate & ~(spread << 1);
+    chosen = pool & ~(spread << 1);
     request_any = |candidate;
     request_session = '0;
     request_head = '0;
@@ -165,10 +177,12 @@ module timeout_wheel #(
       skip_slot <= '0;
     end else if (request_load) begin
       skip_valid <= request_any;
-      skip_session <= request_session;
-      skip_head <= request_head;
-      skip_slot <= request_slot;
-    end else if (skip_grant | (event_valid & (event_session == skip_session))) begin
+      if (request_any) begin
+        skip_session <= request_session;
+        skip_head <= request_head;
+        skip_slot <= request_slot;
+      end
+    end else if (skip_grant | (event_valid & (event_session == skip_session) & (!event_hole | (event_head != skip_head)))) begin
       skip_valid <= 1'b0;
     end
   end
