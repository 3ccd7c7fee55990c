diff -ru a/tb/cqm_scoreboard.sv b/tb/cqm_scoreboard.sv
--- a/tb/cqm_scoreboard.sv
+++ b/tb/cqm_scoreboard.sv
@@ -39,7 +39,6 @@
     int          running;     // timers: most running timers seen in the slice
     longint      held_mark;
     longint      ops_mark;
-    bit          late_round;  // first expiry after a shorter period may take one more round
     bit          has_prod;    // the firing entry is known: its ring's entries up to it must lead
     int          epoch;
     logic [15:0] prod;
@@ -124,7 +123,6 @@
     longint      timer_spare;       // fewest cycles left before a timer interrupt would have been late
     longint      held_cycles;       // cycles in which an output was held or had just been released
     longint      side_ops;          // doorbells and table ops, which each cost their slice a cycle
-    bit          period_shortened [RINGS];
     bit          trace_irqs;
     bit          allow_races;
 
@@ -176,7 +174,6 @@
         ring_inflight[r]    = 0;
         rearm_ring[r]       = 0;
         rearm_mark[r]       = 0;
-        period_shortened[r] = 0;
       end
       for (int s = 0; s < SLICES; s++)
         for (int e = 0; e < 2; e++) begin
@@ -341,7 +338,6 @@
       wanted.running    = 0;
       wanted.held_mark  = held_cycles;
       wanted.ops_mark   = side_ops;
-      wanted.late_round = 0;
       wanted.has_prod   = 0;
       wanted.epoch      = model.epoch[ring];
       wanted.prod       = '0;
@@ -381,8 +377,6 @@
       wanted.fired      = started;
       wanted.earliest   = started + (period - 1) * tick;
       wanted.deadline   = started + period * tick;
-      wanted.late_round = period_shortened[ring];
-      period_shortened[ring] = 0;
       irqs.push_back(wanted);
 
       // Every timer already running in the slice may now wait behind one more.
@@ -401,8 +395,6 @@
     function longint timer_limit(irq_expect_t wanted);
       longint bound;
       bound = longint'(TIMER_BASE + TIMER_RING * wanted.running);
-      if (wanted.late_round)
-        bound *= 2;
       return wanted.deadline + bound + longint'(TIMER_PATH) + (held_cycles - wanted.held_mark)
              + (side_ops - wanted.ops_mark);
     endfunction
@@ -413,14 +405,6 @@
           irqs[i].latest = timer_limit(irqs[i]);
     endfunction
 
-    // A ring init that shortens the period may leave the next expiry one sweep round late.
-    function void note_context(int ring, logic [63:0] value);
-      if (context_period(value) < context_period(model.ctx[ring]))
-        period_shortened[ring] = 1;
-      else
-        period_shortened[ring] = 0;
-    endfunction
-
     // Lets the timer interrupt of a ring come at once, for an arm that may have fired it instead.
     function void relax_timer(int ring);
       foreach (irqs[i])
@@ -618,7 +602,6 @@
       register_t target;
       target = decode_address(address);
       if (target.kind == REG_RING_CTX && target.high) begin
-        note_context(target.index, {data, model.staging});
         drop_timers(target.index);
         rearm_ring[target.index] = 0;
       end
@@ -833,7 +816,6 @@
       for (int i = 0; i < cut; i++)
         apply_event(defer_seqs[i]);
       if (defer_kind == DEFER_CONTEXT) begin
-        note_context(defer_ring, defer_ctx);
         drop_timers(defer_ring);
         model.write_context(defer_ring, defer_ctx);
       end else begin
diff -ru a/tb/cqm_slice_tb.sv b/tb/cqm_slice_tb.sv
--- a/tb/cqm_slice_tb.sv
+++ b/tb/cqm_slice_tb.sv
@@ -384,6 +384,8 @@
     if (expected_entries.size() == 0)
       fail($sformatf("unexpected write request to 0x%016h", wr_addr));
     expected = expected_entries.pop_front();
+    if (expected.data[305:296] == 10'(RECREATE_RING))
+      recreate_entry_seen = 1;
     if (wr_addr !== expected.addr)
       fail($sformatf("entry address 0x%016h, expected 0x%016h", wr_addr, expected.addr));
     if (wr_func !== expected.func)
@@ -856,6 +858,107 @@
     wait_idle();
   endtask
 
+  // RING RE-CREATED WITH A SHORTER PERIOD
+  // Ring 40 runs a timer of 128 ticks and is re-created with a period of one tick, armed, and sent
+  // the event that starts its new timer. After a reset the sweep stands at ring 0 until quiesce
+  // falls and then moves one ring a cycle, so it probes ring 40 RECREATE_PROBE cycles later. An
+  // event stream on rings 42 and 44, in the same state bank, keeps the bank's read port busy, so
+  // the probe then waits for its forced slot, RECREATE_PROBE_BUSY cycles in all. A ring init takes
+  // no bank read, so one that comes while the probe waits frees the port and is probed in its own
+  // cycle. The ring init is issued on each cycle from RECREATE_WINDOW before to RECREATE_WINDOW
+  // after that probe, and the tick that passes the new deadline comes 1 to RECREATE_LAGS cycles
+  // after the op that started the new timer has left the pipeline (its entry at the write port).
+  // Every timer interrupt must arrive within the timer bound, with no exception.
+  localparam int RECREATE_RING       = 40;
+  localparam int RECREATE_PROBE      = 39;
+  localparam int RECREATE_PROBE_BUSY = 55;
+  localparam int RECREATE_WINDOW     = 4;
+  localparam int RECREATE_LAGS       = 4;
+
+  bit recreate_stream;
+  bit recreate_send;
+  bit recreate_entry_seen;
+
+  // The stream and the ring's own event share the event port: the ring's event takes the
+  // stream's next slot.
+  initial begin
+    recreate_stream     = 0;
+    recreate_send       = 0;
+    recreate_entry_seen = 0;
+    forever begin
+      if (recreate_send && credits > 0) begin
+        send_event(RECREATE_RING);
+        recreate_send = 0;
+      end else if (recreate_stream && credits > 0) begin
+        send_event((cycle & 1) ? 42 : 44);
+      end else begin
+        step();
+      end
+    end
+  end
+
+  task automatic recreate_trial(bit busy, int offset, int lag);
+    int     length;
+    longint start;
+    int     waited;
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
+    write_context(RECREATE_RING, make_context(1, 40'h41, 15, 8'd41, 5'd2, 7, 0));
+    doorbell(RECREATE_RING, 16'd0, 1);
+    recreate_entry_seen = 0;
+    if (busy) begin
+      recreate_send = 1;
+      while (recreate_send)
+        step();
+    end else begin
+      send_event(RECREATE_RING);
+    end
+    if (!ring_running[RECREATE_RING] || ring_deadline[RECREATE_RING] != model_now + 16'd1)
+      fail("the re-created ring's new timer did not start");
+
+    waited = 0;
+    while (!recreate_entry_seen) begin
+      if (++waited > WAIT_TIMEOUT)
+        fail("the re-created ring's entry does not reach the write port");
+      step();
+    end
+    tick_phase = tick_period - 1 - lag;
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
+    for (int busy = 0; busy < 2; busy++)
+      for (int offset = -RECREATE_WINDOW; offset <= RECREATE_WINDOW; offset++)
+        for (int lag = 0; lag < RECREATE_LAGS; lag++)
+          recreate_trial(busy, offset, lag);
+    check_counters();
+  endtask
+
   task automatic test_reset();
     int ring;
     int length;
@@ -1034,6 +1137,7 @@
       "config":     test_config();
       "traffic":    test_traffic();
       "timers":     test_timers();
+      "recreate":   test_recreate();
       "reset":      test_reset();
       "bist":       test_bist();
       "test_clock": test_clock();
