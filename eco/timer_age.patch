--- a/rtl/cqm_mod_sweep.sv
+++ b/rtl/cqm_mod_sweep.sv
@@ -11,6 +11,7 @@
   // TIMER BITMAP
   input  logic [7:0]  running_ring,
   output logic        running_bit,
+  output logic        running_overdue,    // the timer at running_ring is two epochs old
   input  logic        running_update,
   input  logic [7:0]  running_update_ring,
   input  logic        running_update_value,
@@ -32,6 +33,7 @@
 );
 
   logic [255:0] running_map;
+  logic [255:0] aged_map;
   logic [15:0]  now_q;
   logic [7:0]   walk_ptr;
   logic         held;                      // a timer op for walk_ptr waits for its slot
@@ -42,21 +44,44 @@
   logic         walk_running;
   logic [15:0]  probe_deadline;
   logic         probe_expired;
+  logic         walk_overdue;
+  logic         epoch;                     // now crosses a multiple of 2^13 ticks
 
   assign stopped        = quiesce || hold;
-  assign walk_running   = running_map[walk_ptr];
+  assign walk_running   = running_map[walk_ptr] || aged_map[walk_ptr];
+  assign walk_overdue   = !running_map[walk_ptr] && aged_map[walk_ptr];
   assign probe_deadline = walk_ptr[0] ? bank_deadline1 : bank_deadline0;
-  assign probe_expired  = 16'(now_q - probe_deadline) < 16'h8000;
+  assign probe_expired  = 16'(now_q - probe_deadline) < 16'h8000 || walk_overdue;
+  assign epoch          = tick && now_q[12:0] == 13'h1fff;
 
-  // TICKS AND BITMAP
+  // TICKS AND TIMER AGES
+  // A timer runs at most 128 ticks, and a deadline reads as passed only while it lies less than
+  // 2^15 ticks behind now. So each running timer carries its age in epochs of 2^13 ticks:
+  //   {running_map, aged_map} = 10 started in this epoch, 11 in the last one, 01 two or more
+  //   epochs ago, 00 no timer running.
+  // A timer of age 01 has run at least 2^13 - 1 ticks and is overdue whatever its deadline reads.
+  // A younger one started at most 2^14 + 1 ticks ago (its age is written a cycle after S2 took
+  // now), so its deadline reads true. The ages advance with now, also while the walker stands
+  // still, so a stall or quiesce of any length leaves every overdue timer marked. A write-back of
+  // a running timer starts a new age only if none was running, since a timer start is the only op
+  // that moves the deadline.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       now_q       <= '0;
       running_map <= '0;
+      aged_map    <= '0;
     end else begin
       now_q <= now_q + 16'(tick);
-      if (running_update)
-        running_map[running_update_ring] <= running_update_value;
+      for (int i = 0; i < 256; i++) begin
+        if (running_update && running_update_ring == 8'(i) &&
+            !(running_update_value && (running_map[i] || aged_map[i]))) begin
+          running_map[i] <= running_update_value;
+          aged_map[i]    <= 1'b0;
+        end else if (epoch) begin
+          running_map[i] <= running_map[i] && !aged_map[i];
+          aged_map[i]    <= running_map[i] || aged_map[i];
+        end
+      end
     end
   end
 
@@ -64,7 +89,9 @@
   // Every running ring is probed, even one with an op in flight, whose stored word can miss up to
   // three newer results. A timer start only moves the deadline later, so a stale word can ask for
   // a timer op too early but never hides an expiry, and the op's own checks in S2 decide. After a
-  // ring init with a shorter period a stale word can put an expiry off by one round.
+  // ring init with a shorter period a stale word can pass over the ring, at most a cycle after the
+  // new deadline has passed, which costs no more than the round the bound allows for a walker that
+  // has just left the ring. An overdue timer is expired whatever the word reads.
   // The walker stands still during a stall and takes at least 256 cycles to come back to a ring,
   // so a timer op has always left the pipeline before its ring is probed again.
   always_ff @(posedge clk) begin
@@ -107,14 +134,15 @@
     end
   end
 
-  assign now         = now_q;
-  assign running_bit = running_map[running_ring];
-  assign probe_ring  = walk_ptr;
-  assign probe_valid = !stopped && !stall && !held && !checking && walk_running;
-  assign probe_slot  = forced && !stopped;
-  assign timer_valid = held && !stopped;
-  assign timer_ring  = walk_ptr;
-  assign busy        = held || checking;
+  assign now             = now_q;
+  assign running_bit     = running_map[running_ring] || aged_map[running_ring];
+  assign running_overdue = !running_map[running_ring] && aged_map[running_ring];
+  assign probe_ring      = walk_ptr;
+  assign probe_valid     = !stopped && !stall && !held && !checking && walk_running;
+  assign probe_slot      = forced && !stopped;
+  assign timer_valid     = held && !stopped;
+  assign timer_ring      = walk_ptr;
+  assign busy            = held || checking;
 
   // CHECKS
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(timer_taken && !timer_valid))
--- a/rtl/cqm_ring_pipe.sv
+++ b/rtl/cqm_ring_pipe.sv
@@ -39,6 +39,7 @@
   output logic         probe_grant,
   output logic [7:0]   running_ring,
   input  logic         running_bit,
+  input  logic         running_overdue,    // the timer at running_ring is two epochs old
   output logic         running_update,
   output logic [7:0]   running_update_ring,
   output logic         running_update_value,
@@ -113,7 +114,6 @@
   logic [295:0] s2_payload;
   logic [63:0]  s2_ctx;
   logic [57:0]  s2_state;
-  logic         s2_running;
   logic         match_wb;
   logic         match_written1;
   logic         match_written2;
@@ -279,8 +279,6 @@
   assign s1_ctx   = advanced ? ctx_rdata            : ctx_copy;
   assign s1_state = advanced ? state_rdata_s1[57:0] : state_copy;
 
-  assign running_ring = s1_ring;
-
   // S2
   // The match flags name the newest result that the op's bank read could not see: the op now in
   // S2 (in write-back next), the op in write-back, and the op written in the same edge as the read.
@@ -300,7 +298,6 @@
     s2_arm         <= s1_arm;
     s2_ctx         <= s1_ctx;
     s2_state       <= s1_state;
-    s2_running     <= running_bit;
     match_wb       <= s2_valid && s2_ring == s1_ring;
     match_written1 <= wb_valid && wb_ring == s1_ring;
     match_written2 <= written1_valid && written1_ring == s1_ring;
@@ -312,6 +309,7 @@
   // S2 FORWARDING
   logic [57:0] state;
   logic        running;
+  logic        overdue;
 
   always_comb begin
     if (match_wb) begin
@@ -325,10 +323,17 @@
       running = written2_running;
     end else begin
       state   = s2_state;
-      running = s2_running;
+      running = running_bit;
     end
   end
 
+  // The running bit and the age are read from the map in the cycle the op leaves S2, so a chain
+  // of ops on one ring or a wait in S2 cannot hold an old age. Only the op in write-back can be
+  // missing from the map, in its first cycle there, and its result is forwarded. A timer that it
+  // starts reads as young, which it is.
+  assign running_ring = s2_ring;
+  assign overdue      = running && running_overdue;
+
   // S2 FIELDS
   logic        enable;
   logic [39:0] base;
@@ -360,7 +365,7 @@
   assign ring_full         = 16'(producer - consumer) == size;
   assign count_inc         = count == 8'hff ? count : count + 8'd1;
   assign threshold_reached = (count_inc >> log2_threshold) != '0;
-  assign expired           = 16'(now - deadline) < 16'h8000;
+  assign expired           = 16'(now - deadline) < 16'h8000 || overdue;
   assign new_deadline      = now + 16'(9'd1 << log2_period);
 
   // S2 OP
--- a/rtl/cqm_slice.sv
+++ b/rtl/cqm_slice.sv
@@ -123,6 +123,7 @@
   logic         probe_grant;
   logic [7:0]   running_ring;
   logic         running_bit;
+  logic         running_overdue;
   logic         running_update;
   logic [7:0]   running_update_ring;
   logic         running_update_value;
@@ -270,6 +271,7 @@
     .probe_grant          (probe_grant),
     .running_ring         (running_ring),
     .running_bit          (running_bit),
+    .running_overdue      (running_overdue),
     .running_update       (running_update),
     .running_update_ring  (running_update_ring),
     .running_update_value (running_update_value),
@@ -317,6 +319,7 @@
     .now                  (now),
     .running_ring         (running_ring),
     .running_bit          (running_bit),
+    .running_overdue      (running_overdue),
     .running_update       (running_update),
     .running_update_ring  (running_update_ring),
     .running_update_value (running_update_value),
