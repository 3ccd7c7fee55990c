deliberate test bug: the sweep and the timer op ignore the timer age, so an overdue deadline reads as not passed

--- a/rtl/cqm_mod_sweep.sv
+++ b/rtl/cqm_mod_sweep.sv
@@ -51,7 +51,7 @@
   assign walk_running   = running_map[walk_ptr] || aged_map[walk_ptr];
   assign walk_overdue   = !running_map[walk_ptr] && aged_map[walk_ptr];
   assign probe_deadline = walk_ptr[0] ? bank_deadline1 : bank_deadline0;
-  assign probe_expired  = 16'(now_q - probe_deadline) < 16'h8000 || walk_overdue;
+  assign probe_expired  = 16'(now_q - probe_deadline) < 16'h8000;
   assign epoch          = tick && now_q[12:0] == 13'h1fff;
 
   // TICKS AND TIMER AGES
--- a/rtl/cqm_ring_pipe.sv
+++ b/rtl/cqm_ring_pipe.sv
@@ -365,7 +365,7 @@
   assign ring_full         = 16'(producer - consumer) == size;
   assign count_inc         = count == 8'hff ? count : count + 8'd1;
   assign threshold_reached = (count_inc >> log2_threshold) != '0;
-  assign expired           = 16'(now - deadline) < 16'h8000 || overdue;
+  assign expired           = 16'(now - deadline) < 16'h8000;
   assign new_deadline      = now + 16'(9'd1 << log2_period);
 
   // S2 OP
