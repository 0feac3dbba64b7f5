diff -ru a/rtl/config_ring.sv b/rtl/config_ring.sv
--- a/rtl/config_ring.sv
+++ b/rtl/config_ring.sv
@@ -21,7 +21,7 @@
   output logic [15:0] cfg_rate_pause,
   output logic [15:0] cfg_tick_reload_high,
   output logic [15:0] cfg_tick_reload_low,
-  output logic [7:0]  cfg_hole_timeout,
+  output logic [11:0] cfg_hole_timeout,
   output logic        sess_op_valid,
   output logic [5:0]  sess_op_index,
   output logic [15:0] sess_op_key,
@@ -446,7 +446,7 @@
       2'd0: config_word = {16'd0, cfg_rate_pause};
       2'd1: config_word = {16'd0, cfg_tick_reload_high};
       2'd2: config_word = {16'd0, cfg_tick_reload_low};
-      default: config_word = {24'd0, cfg_hole_timeout};
+      default: config_word = {20'd0, cfg_hole_timeout};
     endcase
   end
 
@@ -466,7 +466,7 @@
       cfg_rate_pause <= 16'd64;
       cfg_tick_reload_high <= 16'd900;
       cfg_tick_reload_low <= 16'd400;
-      cfg_hole_timeout <= 8'd0;
+      cfg_hole_timeout <= 12'd0;
     end else begin
       case (core_state)
         CORE_IDLE: begin
@@ -490,7 +490,7 @@
                   2'd0: cfg_rate_pause <= request_data[15:0];
                   2'd1: cfg_tick_reload_high <= request_data[15:0];
                   2'd2: cfg_tick_reload_low <= request_data[15:0];
-                  default: cfg_hole_timeout <= request_data[7:0];
+                  default: cfg_hole_timeout <= request_data[11:0];
                 endcase
               end
             end
diff -ru a/rtl/murten_rob.sv b/rtl/murten_rob.sv
--- a/rtl/murten_rob.sv
+++ b/rtl/murten_rob.sv
@@ -81,7 +81,7 @@
   logic [15:0]               cfg_rate_pause;
   logic [15:0]               cfg_tick_reload_high;
   logic [15:0]               cfg_tick_reload_low;
-  logic [7:0]                cfg_hole_timeout;
+  logic [11:0]               cfg_hole_timeout;
   logic                      sess_op_valid;
   logic [5:0]                sess_op_index;
   logic [15:0]               sess_op_key;
diff -ru a/rtl/timeout_wheel.sv b/rtl/timeout_wheel.sv
--- a/rtl/timeout_wheel.sv
+++ b/rtl/timeout_wheel.sv
@@ -6,7 +6,7 @@
   input  logic        scan_en,
 
   input  logic        rate_high,
-  input  logic [7:0]  cfg_hole_timeout,
+  input  logic [11:0] cfg_hole_timeout,
   input  logic [15:0] cfg_tick_reload_high,
   input  logic [15:0] cfg_tick_reload_low,
 
@@ -48,7 +48,7 @@
   logic [11:0]             request_head;
   logic [4:0]              request_slot;
 
-  assign enabled = cfg_hole_timeout != 8'd0;
+  assign enabled = cfg_hole_timeout != 12'd0;
 
   // tick prescaler, stopped while no timer runs
   assign reload = rate_high ? cfg_tick_reload_high : cfg_tick_reload_low;
@@ -74,7 +74,7 @@
     logic        timer_counting;
     logic        timer_expired;
     logic        timer_issued;
-    logic [7:0]  ticks_left;
+    logic [11:0] ticks_left;
     logic [11:0] head;
     logic [4:0]  first;
 
@@ -109,11 +109,11 @@
           timer_issued <= 1'b1;
         end
         if (tick & timer_counting) begin
-          if (ticks_left == 8'd0) begin
+          if (ticks_left == 12'd0) begin
             timer_counting <= 1'b0;
             timer_expired <= 1'b1;
           end else begin
-            ticks_left <= ticks_left - 8'd1;
+            ticks_left <= ticks_left - 12'd1;
           end
         end
       end
