diff -ru a/tb/cqm_slice_tb.sv b/tb/cqm_slice_tb.sv
--- a/tb/cqm_slice_tb.sv
+++ b/tb/cqm_slice_tb.sv
@@ -151,6 +151,8 @@
     logic [15:0] tag;
     longint      not_before;               // cycle windows of timer interrupts
     longint      not_after;
+    longint      due;
+    int          running;
   } irq_t;
 
   entry_t expected_entries [$];
@@ -263,6 +265,8 @@
     irq.tag        = model_produced;
     irq.not_before = 0;
     irq.not_after  = 0;
+    irq.due        = 0;
+    irq.running    = 0;
     expected_irqs.push_back(irq);
     model_irq_count++;
     ring_armed[ring]   = 0;
@@ -308,6 +312,7 @@
     end else if (ring_armed[ring] && !ring_running[ring]) begin
       ring_running[ring]  = 1;
       ring_deadline[ring] = model_now + 16'(32'd1 << ctx[63:61]);
+      widen_timer_windows();
     end
   endfunction
 
@@ -384,6 +389,8 @@
     if (expected_entries.size() == 0)
       fail($sformatf("unexpected write request to 0x%016h", wr_addr));
     expected = expected_entries.pop_front();
+    if (expected.data[305:296] == 10'(RECREATE_RING))
+      recreate_entry_seen = 1;
     if (wr_addr !== expected.addr)
       fail($sformatf("entry address 0x%016h, expected 0x%016h", wr_addr, expected.addr));
     if (wr_func !== expected.func)
@@ -458,22 +465,45 @@
     end
   endfunction
 
+  // Running timers in the slice, counting those that are due and not yet served.
+  function automatic int timers_running();
+    int running;
+    running = expected_timer_irqs.size();
+    for (int r = 0; r < RINGS; r++)
+      running += int'(ring_running[r]);
+    return running;
+  endfunction
+
+  // The bound counts the most timers that run between a deadline's tick and its interrupt.
+  function automatic void widen_timer_windows();
+    int running;
+    running = timers_running();
+    foreach (expected_timer_irqs[i])
+      if (running > expected_timer_irqs[i].running) begin
+        expected_timer_irqs[i].running   = running;
+        expected_timer_irqs[i].not_after = expected_timer_irqs[i].due + TIMER_BOUND + timer_per_ring * running + 2;
+      end
+  endfunction
+
   // A timer is due from the tick that takes now to its deadline.
   function automatic void note_deadlines();
     irq_t irq;
     int   running;
-    running = 0;
-    for (int r = 0; r < RINGS; r++)
-      running += int'(ring_running[r]);
+    running = timers_running();
     for (int r = 0; r < RINGS; r++) begin
       if (ring_running[r] && ring_deadline[r] == model_now) begin
         ring_running[r] = 0;
         if (ring_armed[r]) begin
           irq.func       = ring_ctx[r][52:45];
           irq.vec_off    = ring_ctx[r][57:53];
-          irq.tag        = model_produced;
-          // The tick is taken at the next edge, and the queue's registered head shows the
-          // interrupt one cycle after it enters, so the window opens and closes a cycle late.
+          // Events still queued ahead of the pipeline are not yet produced, so the tag's lower
+          // bound is the slice's own count.
+          irq.tag        = produced;
+          // The tick is taken at the next edge, so the window opens a cycle late. It closes one
+          // more cycle later, because the queue's registered head shows the interrupt a cycle
+          // after it enters.
+          irq.due        = cycle;
+          irq.running    = running;
           irq.not_before = cycle + 1;
           irq.not_after  = cycle + TIMER_BOUND + timer_per_ring * running + 2;
           expected_timer_irqs.push_back(irq);
@@ -856,6 +886,133 @@
     wait_idle();
   endtask
 
+  // RING RE-CREATED WITH A SHORTER PERIOD
+  // Ring 40 runs a timer of 128 ticks and is re-created with a period of one tick, armed, and sent
+  // the event that starts its new timer. After a reset the sweep stands at ring 0 until quiesce
+  // falls and then moves one ring a cycle, so it probes ring 40 RECREATE_PROBE cycles later. The
+  // ring init is offered on each cycle from 4 before to 6 after that probe.
+  //
+  // Without a stream the ring init, the arm and the event are offered in one cycle. The slice takes
+  // them in three successive cycles, so the event is in S2 RECREATE_EVENT_S2 cycles after the init,
+  // and the tick that passes the new deadline comes in that cycle or up to two later. A tick any
+  // earlier would start the timer a tick later than the model.
+  //
+  // With a stream on rings 42 and 44, in the same state bank, the bank's read port is busy every
+  // cycle and the probe waits for its forced slot, RECREATE_PROBE_BUSY cycles in all. A ring init
+  // takes no bank read, so one that comes while the probe waits frees the port and is probed in its
+  // own cycle. The event then queues behind the stream, so the tick comes 1 to 4 cycles after the
+  // ring's entry has reached the write port.
+  localparam int RECREATE_RING       = 40;
+  localparam int RECREATE_PROBE      = 39;
+  localparam int RECREATE_PROBE_BUSY = 55;
+  localparam int RECREATE_EVENT_S2   = 4;
+
+  bit recreate_stream;
+  bit recreate_send;
+  bit recreate_entry_seen;
+  bit recreate_next_ring;
+
+  // The stream alternates its rings, so that every event reads the bank. The ring's own event
+  // takes the stream's next slot.
+  initial begin
+    recreate_stream     = 0;
+    recreate_send       = 0;
+    recreate_entry_seen = 0;
+    recreate_next_ring  = 0;
+    forever begin
+      if (recreate_send && credits > 0) begin
+        send_event(RECREATE_RING);
+        recreate_send = 0;
+      end else if (recreate_stream && credits > 0) begin
+        recreate_next_ring = !recreate_next_ring;
+        send_event(recreate_next_ring ? 42 : 44);
+      end else begin
+        step();
+      end
+    end
+  end
+
+  // The model takes the ring init when it is offered, ahead of the arm and the event.
+  task automatic recreate_init(logic [63:0] value);
+    logic [63:0] unused;
+    ring_ctx[RECREATE_RING] = value;
+    clear_ring(RECREATE_RING);
+    cfg_access(1, SPACE_CONTEXT, 8'(RECREATE_RING), value, unused);
+  endtask
+
+  task automatic recreate_trial(bit busy, int offset, int lag);
+    logic [63:0] value;
+    int          length;
+    longint      start;
+    int          waited;
+    reset_slice(RESET_CYCLES, length);
+    write_context(RECREATE_RING, make_context(1, 40'h40, 15, 8'd40, 5'd1, 7, 7));
+    doorbell(RECREATE_RING, 16'd0, 1);
+    send_event(RECREATE_RING);
+    if (busy) begin
+      write_context(42, make_context(1, 40'h42, 15, 8'd42, 5'd4, 7, 0));
+      write_context(44, make_context(1, 40'h44, 15, 8'd44, 5'd5, 7, 0));
+    end
+    wait_drained();
+    if (!ring_running[RECREATE_RING] || !ring_armed[RECREATE_RING])
+      fail("the old timer of the re-created ring does not run");
+
+    recreate_stream = busy;
+    start_ticks(busy ? TIMER_PER_RING_BUSY : TIMER_PER_RING);
+    start = cycle;
+    while (cycle < start + (busy ? RECREATE_PROBE_BUSY : RECREATE_PROBE) + offset)
+      step();
+    value = make_context(1, 40'h41, 15, 8'd41, 5'd2, 7, 0);
+    recreate_entry_seen = 0;
+    if (busy) begin
+      recreate_init(value);
+      doorbell(RECREATE_RING, 16'd0, 1);
+      recreate_send = 1;
+      while (recreate_send)
+        step();
+    end else begin
+      tick_phase = tick_period - 1 - (RECREATE_EVENT_S2 + lag);
+      fork
+        recreate_init(value);
+        doorbell(RECREATE_RING, 16'd0, 1);
+        send_event(RECREATE_RING);
+      join
+    end
+    if (!timers_due())
+      fail("the re-created ring's new timer did not start");
+
+    if (busy) begin
+      waited = 0;
+      while (!recreate_entry_seen) begin
+        if (++waited > WAIT_TIMEOUT)
+          fail("the re-created ring's entry does not reach the write port");
+        step();
+      end
+      tick_phase = tick_period - 1 - lag;
+    end
+
+    waited = 0;
+    while (timers_due()) begin
+      if (++waited > 4 * TICK_CYCLES)
+        fail("the re-created ring's timer interrupt did not arrive");
+      step();
+    end
+    recreate_stream = 0;
+    stop_ticks();
+    wait_drained();
+  endtask
+
+  task automatic test_recreate();
+    budget = cycle + 100000;
+    for (int offset = -4; offset <= 6; offset++)
+      for (int lag = 0; lag < 3; lag++)
+        recreate_trial(0, offset, lag);
+    for (int offset = -4; offset <= 6; offset++)
+      for (int lag = 0; lag < 4; lag++)
+        recreate_trial(1, offset, lag);
+    check_counters();
+  endtask
+
   task automatic test_reset();
     int ring;
     int length;
@@ -1034,6 +1191,7 @@
       "config":     test_config();
       "traffic":    test_traffic();
       "timers":     test_timers();
+      "recreate":   test_recreate();
       "reset":      test_reset();
       "bist":       test_bist();
       "test_clock": test_clock();
