diff -ru a/tb/cqm_slice_tb.sv b/tb/cqm_slice_tb.sv
--- a/tb/cqm_slice_tb.sv
+++ b/tb/cqm_slice_tb.sv
@@ -4,6 +4,8 @@
   // SETTINGS
   localparam real SCAN_PERIOD_NS  = 5.0;
   localparam real WATCHDOG_NS     = 200_000.0;
+  localparam real LONG_WATCHDOG_NS = 2_000_000.0;  // long_stop holds the slice for over a million cycles
+  localparam real AGE_WATCHDOG_NS  = 8_000_000.0;  // trickle and epoch_edge, on a design that misses a timer
   localparam int  EV_CREDITS      = 6;      // slots of the slice's event buffer
   localparam int  RINGS           = 256;
   localparam int  CFG_TIMEOUT     = 2000;
@@ -15,6 +17,8 @@
   localparam int  TIMER_BOUND     = 261;    // timer interrupt bound, plus one of the two below per running timer
   localparam int  TIMER_PER_RING  = 2;
   localparam int  TIMER_PER_RING_BUSY = 18; // with an event reading the probed bank every cycle
+  localparam int  OUT_QUEUE_DEPTH = 4;      // the slice's default
+  localparam int  IRQ_QUEUE_DEPTH = 8;
 
   // Ticks come further apart than one round of the sweep, so every running ring is probed between
   // two ticks and an expiry a tick early or late falls outside the window.
@@ -153,11 +157,23 @@
     longint      not_after;
     longint      due;
     int          running;
+    int          per_ring;                 // bound cycles per running timer
+    longint      extra_mark;               // bound_extra at the deadline's tick
   } irq_t;
 
+  // An interrupt counted by irq_count, with the cycle it reaches the head of an empty queue
+  typedef struct {
+    longint at;
+    longint extra;
+  } irq_entry_t;
+
   entry_t expected_entries [$];
   irq_t   expected_irqs [$];
   irq_t   expected_timer_irqs [$];         // timer interrupts may fire in either order
+  irq_entry_t irq_entries [$];             // interrupts in the slice's queue, oldest first
+  int     event_starts [$];                // ring whose timer each buffered event starts, or -1
+  int     timer_starts [$];                // rings whose start is taken at the next tick decision
+  bit     ring_starting [RINGS];           // timer started, deadline not yet known
 
   // RUN STATE
   string  test_name;
@@ -179,6 +195,25 @@
   bit     irq_held;
   logic [583:0] wr_last;
   logic [28:0]  irq_last;
+  real    watchdog_ns;
+  string  summary;
+  string  trial_note;                      // names the long_stop trial in failures
+
+  // Timer bound accounting
+  // bound_extra counts the cycles that the bound leaves out (stalled or quiesced) and those it adds
+  // (two a quiesce, one a doorbell or configuration op). starts_at_take dates a timer start from
+  // the cycle its event leaves the event buffer rather than from the cycle it was offered.
+  longint bound_extra;
+  bit     starts_at_take;
+  int     pop_every;                       // pop one write in so many cycles and hold the rest, or 0
+  int     only_trial;                      // +trial= runs one trial of trickle or epoch_edge
+  bit     quiesce_last;
+  logic [15:0] irq_count_seen;
+  logic [15:0] entries_popped;
+  bit     track_spare;
+  longint least_spare;
+  longint spare_latency;
+  longint spare_bound;
 
   // CLOCK GENERATORS
   // A stopped clock halts low, so the test clock can be switched with both clocks low.
@@ -208,7 +243,8 @@
   endfunction
 
   initial begin
-    #(WATCHDOG_NS);
+    wait (watchdog_ns > 0.0);
+    #(watchdog_ns);
     fail("watchdog: simulation time ran out");
   end
 
@@ -238,6 +274,7 @@
     ring_armed[ring]    = 0;
     ring_overflow[ring] = 0;
     ring_running[ring]  = 0;
+    ring_starting[ring] = 0;
   endfunction
 
   // Reset and BIST both end in an init sweep that clears every context and state word.
@@ -249,6 +286,7 @@
     expected_entries.delete();
     expected_irqs.delete();
     expected_timer_irqs.delete();
+    timer_starts.delete();
     if (counters) begin
       model_produced      = '0;
       model_irq_count     = '0;
@@ -267,6 +305,8 @@
     irq.not_after  = 0;
     irq.due        = 0;
     irq.running    = 0;
+    irq.per_ring   = 0;
+    irq.extra_mark = 0;
     expected_irqs.push_back(irq);
     model_irq_count++;
     ring_armed[ring]   = 0;
@@ -310,8 +350,11 @@
     if (ring_armed[ring] && (32'(ring_count[ring]) >> ctx[60:58]) != 0) begin
       fire(ring);
     end else if (ring_armed[ring] && !ring_running[ring]) begin
-      ring_running[ring]  = 1;
-      ring_deadline[ring] = model_now + 16'(32'd1 << ctx[63:61]);
+      ring_running[ring] = 1;
+      if (starts_at_take)
+        ring_starting[ring] = 1;
+      else
+        ring_deadline[ring] = model_now + 16'(32'd1 << ctx[63:61]);
       widen_timer_windows();
     end
   endfunction
@@ -351,6 +394,8 @@
   endtask
 
   function automatic void sample();
+    int         started;
+    irq_entry_t entry;
     if (rst_n !== 1'b1)
       return;
 
@@ -359,6 +404,22 @@
       credits++;
       if (credits > EV_CREDITS)
         fail("ev_credit returned more slots than the event buffer has");
+      if (event_starts.size() > 0) begin
+        started = event_starts.pop_front();
+        if (started >= 0)
+          timer_starts.push_back(started);
+      end
+      note_bank_read();
+    end
+
+    // Interrupts entering the queue
+    // irq_count moves at the edge before the push, so an interrupt that finds the queue empty is
+    // popped in the next cycle.
+    if (irq_count !== irq_count_seen) begin
+      entry.at    = cycle + 1;
+      entry.extra = bound_extra;
+      irq_entries.push_back(entry);
+      irq_count_seen = irq_count;
     end
 
     // Configuration acknowledge
@@ -389,6 +450,7 @@
     if (expected_entries.size() == 0)
       fail($sformatf("unexpected write request to 0x%016h", wr_addr));
     expected = expected_entries.pop_front();
+    entries_popped++;
     if (expected.data[305:296] == 10'(RECREATE_RING))
       recreate_entry_seen = 1;
     if (wr_addr !== expected.addr)
@@ -402,8 +464,13 @@
   endfunction
 
   function automatic void check_irq();
-    irq_t expected;
-    int   found;
+    irq_t       expected;
+    irq_entry_t entry;
+    int         found;
+    longint     limit;
+    if (irq_entries.size() == 0)
+      fail("an interrupt that irq_count did not count");
+    entry = irq_entries.pop_front();
     found = -1;
     foreach (expected_timer_irqs[i])
       if (found < 0 && expected_timer_irqs[i].func == irq_func && expected_timer_irqs[i].vec_off == irq_vec_off)
@@ -411,10 +478,18 @@
     if (found >= 0) begin
       expected = expected_timer_irqs[found];
       expected_timer_irqs.delete(found);
-      if (cycle < expected.not_before || cycle > expected.not_after)
-        fail($sformatf("timer interrupt of function %0d at cycle %0d, outside %0d to %0d",
-                       irq_func, cycle, expected.not_before, expected.not_after));
-      $display("timer interrupt of function %0d after %0d cycles", irq_func, cycle - expected.not_before);
+
+      // Timed from its entry into the queue, since it may wait there behind others
+      limit = expected.not_after + (entry.extra - expected.extra_mark);
+      if (entry.at < expected.not_before || entry.at > limit)
+        fail($sformatf("timer interrupt of function %0d at cycle %0d, outside %0d to %0d%s",
+                       irq_func, entry.at, expected.not_before, limit, trial_note));
+      $display("timer interrupt of function %0d after %0d cycles", irq_func, entry.at - expected.not_before);
+      if (track_spare && limit - entry.at < least_spare) begin
+        least_spare   = limit - entry.at;
+        spare_bound   = expected.not_after - expected.due;
+        spare_latency = spare_bound - least_spare;
+      end
 
       // Entries of a running stream may land before the timer op, so the tag is only bounded.
       if (16'(irq_tag - expected.tag) > 16'(model_produced - expected.tag))
@@ -431,12 +506,18 @@
 
   // Pops and ticks are decided here, after the sample of the same falling edge.
   function automatic void drive_pops_and_ticks();
+    bit was_wr_held;
+    bit was_irq_held;
+    bit stalled;
+    int ring;
+    was_wr_held  = wr_held;
+    was_irq_held = irq_held;
     wr_pop  = 0;
     irq_pop = 0;
     wr_held  = 0;
     irq_held = 0;
     if (rst_n === 1'b1 && wr_valid) begin
-      if ($urandom_range(99) < wr_pop_percent) begin
+      if (pop_every > 0 ? cycle % pop_every == 0 : $urandom_range(99) < wr_pop_percent) begin
         check_entry();
         wr_pop = 1;
       end else begin
@@ -453,6 +534,21 @@
         irq_last = {irq_func, irq_vec_off, irq_tag};
       end
     end
+
+    // Cycles left out of the timer bound
+    // A full queue's flag is registered, so the slice stays stalled in the cycle of the pop. While
+    // writes are popped one at a time the output queue is kept full, and the slice runs only in the
+    // cycle after each pop.
+    if (pop_every > 0)
+      stalled = was_wr_held || irq_held || was_irq_held;
+    else
+      stalled = wr_held || irq_held || was_wr_held || was_irq_held;
+    if (rst_n === 1'b1 && (quiesce || stalled))
+      bound_extra++;
+    if (quiesce && !quiesce_last)
+      bound_extra += 2;
+    quiesce_last = quiesce;
+
     tick = 0;
     if (tick_period > 0) begin
       tick_phase++;
@@ -463,6 +559,16 @@
         note_deadlines();
       end
     end
+
+    // Timer starts of events that left the buffer at the last edge
+    // The event computes its deadline two edges later, from now as it stands after this tick.
+    while (timer_starts.size() > 0) begin
+      ring = timer_starts.pop_front();
+      if (ring_starting[ring]) begin
+        ring_starting[ring] = 0;
+        ring_deadline[ring] = model_now + 16'(32'd1 << ring_ctx[ring][63:61]);
+      end
+    end
   endfunction
 
   // Running timers in the slice, counting those that are due and not yet served.
@@ -474,6 +580,10 @@
     return running;
   endfunction
 
+  function automatic longint window_end(irq_t irq);
+    return irq.due + TIMER_BOUND + irq.per_ring * irq.running + 2;
+  endfunction
+
   // The bound counts the most timers that run between a deadline's tick and its interrupt.
   function automatic void widen_timer_windows();
     int running;
@@ -481,7 +591,16 @@
     foreach (expected_timer_irqs[i])
       if (running > expected_timer_irqs[i].running) begin
         expected_timer_irqs[i].running   = running;
-        expected_timer_irqs[i].not_after = expected_timer_irqs[i].due + TIMER_BOUND + timer_per_ring * running + 2;
+        expected_timer_irqs[i].not_after = window_end(expected_timer_irqs[i]);
+      end
+  endfunction
+
+  // An event that reads a state bank after a deadline's tick puts that timer under the busy bound.
+  function automatic void note_bank_read();
+    foreach (expected_timer_irqs[i])
+      if (expected_timer_irqs[i].per_ring < TIMER_PER_RING_BUSY) begin
+        expected_timer_irqs[i].per_ring  = TIMER_PER_RING_BUSY;
+        expected_timer_irqs[i].not_after = window_end(expected_timer_irqs[i]);
       end
   endfunction
 
@@ -491,7 +610,7 @@
     int   running;
     running = timers_running();
     for (int r = 0; r < RINGS; r++) begin
-      if (ring_running[r] && ring_deadline[r] == model_now) begin
+      if (ring_running[r] && !ring_starting[r] && ring_deadline[r] == model_now) begin
         ring_running[r] = 0;
         if (ring_armed[r]) begin
           irq.func       = ring_ctx[r][52:45];
@@ -504,8 +623,10 @@
           // after it enters.
           irq.due        = cycle;
           irq.running    = running;
+          irq.per_ring   = timer_per_ring;
+          irq.extra_mark = bound_extra;
           irq.not_before = cycle + 1;
-          irq.not_after  = cycle + TIMER_BOUND + timer_per_ring * running + 2;
+          irq.not_after  = window_end(irq);
           expected_timer_irqs.push_back(irq);
           model_irq_count++;
           ring_armed[r] = 0;
@@ -518,6 +639,7 @@
   // CONFIGURATION ACCESS
   task automatic cfg_access(bit write, logic [1:0] space, logic [7:0] index, logic [63:0] wdata,
                             output logic [63:0] rdata);
+    bound_extra++;
     cfg_req        = 1;
     cfg_write      = write;
     cfg_addr       = {space, index};
@@ -581,6 +703,7 @@
   // TRAFFIC
   task automatic send_event(int ring);
     logic [295:0] payload;
+    bit           starting;
     while (credits == 0)
       step();
     payload   = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
@@ -591,7 +714,9 @@
     ev_queue  = payload[267:256];
     ev_record = payload[255:0];
     credits--;
+    starting = ring_starting[ring];
     predict_event(ring, payload);
+    event_starts.push_back((!starting && ring_starting[ring]) ? ring : -1);
     step();
     ev_valid = 0;
   endtask
@@ -609,6 +734,7 @@
       step();
     end
     predict_doorbell(ring, consumer, arm);
+    bound_extra++;
     step();
     db_valid = 0;
   endtask
@@ -665,6 +791,10 @@
     wr_held  = 0;
     irq_held = 0;
     cfg_pending = 0;
+    event_starts.delete();
+    irq_entries.delete();
+    irq_count_seen = '0;
+    entries_popped = '0;
     clear_model(1);
     step();
     check_reset_outputs();
@@ -1013,6 +1143,498 @@
     check_counters();
   endtask
 
+  // TIMERS THROUGH LONG STOPS
+  // With a tick every cycle, timers start in the last cycles before the slice is stopped and in the
+  // first cycles after it, and the stop lasts from just under 2^15 ticks to well past 2^16. Every
+  // interrupt must come within the bound, counted without the stopped cycles, and none before its
+  // deadline.
+  //
+  // A stall is set up so that every event that starts a timer has left S2 before the queue fills,
+  // because an op held in S2 takes its deadline from now as it stands when the stall ends. For the
+  // output queue the four timer events are the only entries. For the interrupt queue seven filler
+  // interrupts wait in it, the timer events follow, and an eighth filler fills it.
+  typedef enum int {STOP_QUIESCE, STOP_OUTPUT_QUEUE, STOP_IRQ_QUEUE} stop_kind_t;
+
+  localparam int STOP_SETTLE = 3;          // edges from a counted entry to a full queue
+
+  function automatic string stop_name(stop_kind_t kind, int length);
+    case (kind)
+      STOP_QUIESCE:      return $sformatf("a quiesce of %0d cycles", length);
+      STOP_OUTPUT_QUEUE: return $sformatf("a stall of %0d cycles on a full output queue", length);
+      default:           return $sformatf("a stall of %0d cycles on a full interrupt queue", length);
+    endcase
+  endfunction
+
+  // An interrupt still missing past its bound, allowing for a full queue ahead of it
+  function automatic void check_overdue();
+    irq_t   irq;
+    longint counted;
+    foreach (expected_timer_irqs[i]) begin
+      irq     = expected_timer_irqs[i];
+      counted = cycle - irq.due - (bound_extra - irq.extra_mark);
+      if (counted > irq.not_after - irq.due + IRQ_QUEUE_DEPTH)
+        fail($sformatf("no timer interrupt of function %0d, due at cycle %0d, within %0d counted cycles (bound %0d)%s",
+                       irq.func, irq.due, counted, irq.not_after - irq.due, trial_note));
+    end
+  endfunction
+
+  // The function is the ring's number, so every interrupt names its ring.
+  task automatic open_armed_ring(int ring, int log2_threshold, int log2_period);
+    write_context(ring, make_context(1, 40'(ring), 15, 8'(ring), 5'(ring), log2_threshold, log2_period));
+    doorbell(ring, 16'd0, 1);
+  endtask
+
+  // Entries are counted when produced, interrupts when counted, both a little ahead of the queue.
+  function automatic int queued(stop_kind_t kind);
+    if (kind == STOP_OUTPUT_QUEUE)
+      return int'(16'(produced - entries_popped));
+    return irq_entries.size();
+  endfunction
+
+  task automatic wait_stop_ready(stop_kind_t kind, int length, int wanted);
+    int waited;
+    waited = 0;
+    while (queued(kind) < wanted) begin
+      if (++waited > WAIT_TIMEOUT)
+        fail({"the queue does not fill before ", stop_name(kind, length)});
+      step();
+    end
+  endtask
+
+  task automatic long_stop_trial(stop_kind_t kind, int length, int trial);
+    int          rings_before [$];
+    int          rings_after [$];
+    int          fillers [$];
+    int          periods_before [$];
+    int          periods_after [$];
+    int          middle;
+    logic [15:0] count;
+    longint      waited;
+
+    // Rings and periods
+    // The three sets stay apart under any rotation, and each trial turns them against the sweep.
+    middle         = 1 + trial % 6;
+    rings_before   = '{0, 67, 134, 201};
+    rings_after    = '{33, 100, 167};
+    fillers        = '{16, 48, 80, 112, 144, 176, 208, 240};
+    periods_before = '{0, middle, 7, 7};
+    periods_after  = '{0, middle, 7};
+    foreach (rings_before[i])
+      rings_before[i] = (rings_before[i] + 37 * trial) % RINGS;
+    foreach (rings_after[i])
+      rings_after[i] = (rings_after[i] + 37 * trial) % RINGS;
+    foreach (fillers[i])
+      fillers[i] = (fillers[i] + 37 * trial) % RINGS;
+
+    foreach (rings_before[i])
+      open_armed_ring(rings_before[i], 7, periods_before[i]);
+    foreach (rings_after[i])
+      open_armed_ring(rings_after[i], 7, periods_after[i]);
+    if (kind == STOP_IRQ_QUEUE)
+      foreach (fillers[i])
+        open_armed_ring(fillers[i], 0, 7);
+    wait_drained();
+
+    // Sweep running, a tick every cycle
+    trial_note     = {" after ", stop_name(kind, length)};
+    least_spare    = 1_000_000;
+    quiesce        = 0;
+    tick_period    = 1;
+    tick_phase     = 0;
+    timer_per_ring = TIMER_PER_RING;
+    steps(40 + 13 * trial);
+
+    // Timers before the stop
+    case (kind)
+      STOP_QUIESCE: begin
+        foreach (rings_before[i])
+          send_event(rings_before[i]);
+        steps(trial % 3);
+        quiesce = 1;
+      end
+      STOP_OUTPUT_QUEUE: begin
+        wr_pop_percent = 0;
+        foreach (rings_before[i])
+          send_event(rings_before[i]);
+        wait_stop_ready(kind, length, OUT_QUEUE_DEPTH);
+        steps(STOP_SETTLE);
+      end
+      STOP_IRQ_QUEUE: begin
+        irq_pop_percent = 0;
+        for (int i = 0; i < IRQ_QUEUE_DEPTH - 1; i++)
+          send_event(fillers[i]);
+        wait_stop_ready(kind, length, IRQ_QUEUE_DEPTH - 1);
+        foreach (rings_before[i])
+          send_event(rings_before[i]);
+        send_event(fillers[IRQ_QUEUE_DEPTH - 1]);
+        wait_stop_ready(kind, length, IRQ_QUEUE_DEPTH);
+        steps(STOP_SETTLE);
+      end
+    endcase
+
+    // The stop
+    // An op taken just before it may still fire, so the count is watched from a few cycles in.
+    steps(8);
+    count = irq_count;
+    steps(length - 8);
+    if (irq_count !== count)
+      fail($sformatf("the slice served a timer op during %s", stop_name(kind, length)));
+
+    // Timers after it
+    quiesce         = 0;
+    wr_pop_percent  = 100;
+    irq_pop_percent = 100;
+    foreach (rings_after[i])
+      send_event(rings_after[i]);
+
+    waited = 0;
+    while (timers_due()) begin
+      check_overdue();
+      if (++waited > WAIT_TIMEOUT)
+        fail({"timers still run", trial_note});
+      step();
+    end
+    tick_period = 0;
+    quiesce     = 1;
+    wait_drained();
+    foreach (rings_before[i])
+      check_state(rings_before[i]);
+    foreach (rings_after[i])
+      check_state(rings_after[i]);
+    $display("long_stop trial %0d, %s: %0d timers, latest %0d of %0d cycles", trial, stop_name(kind, length),
+             rings_before.size() + rings_after.size(), spare_latency, spare_bound);
+  endtask
+
+  // A ring whose overdue timer meets an event after the stop. The model clears a ring's count at
+  // its deadline's tick, but after a stop the slice takes the timer op later, so the count of an
+  // event that comes between may be cleared with it: the slice may read 0 where the model holds
+  // 1. Every other field must match.
+  task automatic check_state_late_event(int ring);
+    logic [63:0] value;
+    logic [63:0] expected;
+    cfg_access(0, SPACE_STATE, 8'(ring), '0, value);
+    expected = state_word(ring);
+    if (value !== expected && value !== {expected[63:40], 8'd0, expected[31:0]})
+      fail($sformatf("state of ring %0d reads 0x%016h, expected 0x%016h or a count of 0", ring, value, expected));
+  endtask
+
+  // Every ring at once. Each ring's age is its own logic, so a fault in one ring's age shows only
+  // where that ring has a timer across a long stop, or idles through an epoch. Here all 256 rings,
+  // armed, idle through an epoch and then start a timer of 128 ticks just before the next one,
+  // with a tick every 16 cycles so that none falls due before the quiesce; the walker passes
+  // every ring in the 64 ticks before it, and the quiesce then lasts over 2^15 ticks, a tick every
+  // cycle. The events go to the rings in an order that each trial turns.
+  task automatic long_stop_every_ring(int length, int trial);
+    logic [15:0] count;
+    longint      waited;
+
+    for (int r = 0; r < RINGS; r++)
+      open_armed_ring(r, 7, 7);
+    wait_drained();
+
+    trial_note     = {" after ", stop_name(STOP_QUIESCE, length), " with a timer on every ring"};
+    least_spare    = 1_000_000;
+    quiesce        = 0;
+    tick_period    = 1;
+    tick_phase     = 0;
+    timer_per_ring = TIMER_PER_RING;
+    // now runs past an epoch with every ring idle and armed, and on to 24 ticks before the next,
+    // so that that epoch falls while the timers start: the rings that have started see it young,
+    // the rest idle.
+    steps(40 + 13 * trial);
+    while (model_now[12:0] != 13'h0002)
+      step();
+    while (model_now[12:0] != 13'h1fff - 13'd24)
+      step();
+    tick_period = 16;
+    for (int r = 0; r < RINGS; r++)
+      send_event((r + 37 * trial) % RINGS);
+    // The walker passes every ring before the stop, so that an age that runs fast fires early.
+    steps(4 * RINGS);
+    quiesce     = 1;
+    tick_period = 1;
+    tick_phase  = 0;
+
+    steps(8);
+    count = irq_count;
+    steps(length - 8);
+    if (irq_count !== count)
+      fail($sformatf("the slice served a timer op during %s", stop_name(STOP_QUIESCE, length)));
+
+    // An event on every overdue ring as the sweep resumes, most of them ahead of the walker: their
+    // write-backs keep each timer's age, and no other ring's.
+    quiesce = 0;
+    for (int r = 0; r < RINGS; r++)
+      send_event((r + 5 * trial + 3) % RINGS);
+    waited  = 0;
+    while (timers_due()) begin
+      check_overdue();
+      if (++waited > WAIT_TIMEOUT)
+        fail({"timers still run", trial_note});
+      step();
+    end
+    tick_period = 0;
+    quiesce     = 1;
+    wait_drained();
+    for (int r = 0; r < RINGS; r++)
+      check_state_late_event(r);
+    $display("long_stop trial %0d, %s with a timer on every ring: %0d timers, latest %0d of %0d cycles",
+             trial, stop_name(STOP_QUIESCE, length), RINGS, spare_latency, spare_bound);
+  endtask
+
+  task automatic test_long_stop();
+    int     lengths [$];
+    int     every_ring [$];
+    int     trials;
+    longint run_spare;
+    longint run_latency;
+    longint run_bound;
+
+    lengths = '{32_700, 32_900, 65_400, 65_700, 100_000, 140_000};
+    every_ring = '{34_000, 45_000};
+    budget  = cycle;
+    foreach (lengths[i])
+      budget += 3 * (lengths[i] + 4000);
+    starts_at_take = 1;
+    track_spare    = 1;
+    run_spare      = 1_000_000;
+    trials         = 0;
+    budget        += 2 * (45_000 + 30_000);
+    foreach (every_ring[i]) begin
+      long_stop_every_ring(every_ring[i], trials);
+      trials++;
+      if (least_spare < run_spare) begin
+        run_spare   = least_spare;
+        run_latency = spare_latency;
+        run_bound   = spare_bound;
+      end
+    end
+    foreach (lengths[i])
+      for (int kind = STOP_QUIESCE; kind <= STOP_IRQ_QUEUE; kind++) begin
+        long_stop_trial(stop_kind_t'(kind), lengths[i], trials);
+        trials++;
+        if (least_spare < run_spare) begin
+          run_spare   = least_spare;
+          run_latency = spare_latency;
+          run_bound   = spare_bound;
+        end
+      end
+    trial_note  = "";
+    track_spare = 0;
+    check_counters();
+    summary = $sformatf("long_stop: %0d trials, latest %0d of %0d cycles", trials, run_latency, run_bound);
+  endtask
+
+  // TIMER AGE AT A TRICKLE AND AT AN EPOCH EDGE
+  // Both runs reset the slice before each trial, so that now starts at 0 and the sweep stands at
+  // ring 0 until quiesce falls and then moves one ring a cycle. A trial waits for its timer
+  // interrupt while checking the bound, counted without stalled and quiesced cycles.
+  task automatic restart_slice();
+    int length;
+    quiesce         = 1;
+    tick_period     = 0;
+    pop_every       = 0;
+    wr_pop_percent  = 100;
+    irq_pop_percent = 100;
+    reset_slice(RESET_CYCLES, length);
+  endtask
+
+  task automatic wait_timer_irqs();
+    while (timers_due()) begin
+      check_overdue();
+      step();
+    end
+  endtask
+
+  task automatic wait_now(logic [15:0] value);
+    while (model_now != value)
+      step();
+  endtask
+
+  function automatic bit trial_selected(int trial);
+    return only_trial < 0 || only_trial == trial;
+  endfunction
+
+  // Trickle
+  // The timer ring takes every third event of a stream, and two sink rings take the others. The
+  // output queue is held full and one write is popped every gap cycles, so the slice runs one cycle
+  // a pop and every op on the timer ring takes the ring's state from the op three ahead of it. The
+  // sweep moves one ring a pop, and the ring's number is chosen so that it arrives when the deadline
+  // lies between 2^15 and 2^16 ticks behind now, where the deadline compare reads not yet passed.
+  localparam int TRICKLE_SINK_A = 7;
+  localparam int TRICKLE_SINK_B = 8;
+
+  int trickle_rings [$];
+  int trickle_next;
+  bit trickle_on;
+
+  initial begin
+    trickle_next = 0;
+    trickle_on   = 0;
+    forever begin
+      if (trickle_on && credits > 0) begin
+        send_event(trickle_rings[trickle_next]);
+        trickle_next = (trickle_next + 1) % trickle_rings.size();
+      end else begin
+        step();
+      end
+    end
+  end
+
+  task automatic trickle_trial(int gap, int ring, int trial);
+    restart_slice();
+    budget = cycle + 400 * gap + 10_000;
+    open_armed_ring(ring, 7, 7);
+    write_context(TRICKLE_SINK_A, make_context(1, 40'(TRICKLE_SINK_A), 15, 8'(TRICKLE_SINK_A), 5'd1, 7, 0));
+    write_context(TRICKLE_SINK_B, make_context(1, 40'(TRICKLE_SINK_B), 15, 8'(TRICKLE_SINK_B), 5'd2, 7, 0));
+
+    trial_note     = $sformatf(" in trickle trial %0d (ring %0d, a pop every %0d cycles)", trial, ring, gap);
+    least_spare    = 1_000_000;
+    trickle_rings  = '{ring, TRICKLE_SINK_A, TRICKLE_SINK_B};
+    trickle_next   = 0;
+    pop_every      = gap;
+    tick_period    = 1;
+    tick_phase     = 0;
+    timer_per_ring = TIMER_PER_RING;
+    quiesce        = 0;
+    trickle_on     = 1;
+    while (!timers_due())
+      step();
+    wait_timer_irqs();
+
+    // The timer ring's state is left unchecked, because the slice counts its events between the
+    // deadline and the timer op and the model does not.
+    trickle_on  = 0;
+    pop_every   = 0;
+    tick_period = 0;
+    quiesce     = 1;
+    wait_drained();
+    check_counters();
+    check_state(TRICKLE_SINK_A);
+    check_state(TRICKLE_SINK_B);
+    $display("trickle trial %0d, ring %0d, a pop every %0d cycles: timer interrupt at %0d of %0d cycles",
+             trial, ring, gap, spare_latency, spare_bound);
+  endtask
+
+  task automatic test_trickle();
+    int gaps [$];
+    int rings [$];
+    int trials;
+    longint run_spare;
+    longint run_latency;
+    longint run_bound;
+
+    gaps           = '{500, 4000, 7000, 12000};
+    rings          = '{100, 48, 48, 46};
+    starts_at_take = 1;
+    track_spare    = 1;
+    run_spare      = 1_000_000;
+    trials         = 0;
+    foreach (gaps[i])
+      if (trial_selected(i)) begin
+        trickle_trial(gaps[i], rings[i], i);
+        trials++;
+        if (least_spare < run_spare) begin
+          run_spare   = least_spare;
+          run_latency = spare_latency;
+          run_bound   = spare_bound;
+        end
+      end
+    trial_note  = "";
+    track_spare = 0;
+    summary = $sformatf("trickle: %0d trials, latest %0d of %0d cycles", trials, run_latency, run_bound);
+  endtask
+
+  // Epoch edge
+  // A timer of one tick starts two ticks before an epoch, so its age is first written in the
+  // epoch's own cycle and the epoch is lost to it. The sweep walks from ring 0 and probes the ring
+  // in the last cycles before the second epoch after, so the timer op reads the age as one epoch
+  // old. The output queue fills behind the op, which then waits in S2 through one more epoch, and
+  // a single pop lets it leave in the cycle before the fourth, when now is exactly 2^15 ticks past
+  // the deadline. The other trials move the start, the probe and the pop by a tick or two.
+  localparam int EDGE_RING = 100;
+  localparam int EDGE_SINK = 7;            // in the other state bank, so the probe is granted at once
+  localparam int EPOCH     = 8192;
+
+  task automatic epoch_trial(int start_shift, int probe_shift, int pop_shift, int trial);
+    int probe;
+    restart_slice();
+    budget = cycle + 6 * EPOCH + 10_000;
+    open_armed_ring(EDGE_RING, 7, 0);
+    write_context(EDGE_SINK, make_context(1, 40'(EDGE_SINK), 15, 8'(EDGE_SINK), 5'd1, 7, 0));
+
+    trial_note     = $sformatf(" in epoch_edge trial %0d (shifts %0d, %0d, %0d)", trial, start_shift,
+                               probe_shift, pop_shift);
+    least_spare    = 1_000_000;
+    tick_period    = 1;
+    tick_phase     = 0;
+    timer_per_ring = TIMER_PER_RING;
+
+    // Timer start
+    wait_now(16'(EPOCH - 4 + start_shift));
+    send_event(EDGE_RING);
+
+    // Probe and stall
+    // Three entries wait in the output queue and two more events go just ahead of the timer op.
+    probe = 3 * EPOCH - 3 + probe_shift;
+    wait_now(16'(probe - EDGE_RING));
+    quiesce = 0;
+    wait_now(16'(probe - 30));
+    wr_pop_percent = 0;
+    repeat (3)
+      send_event(EDGE_SINK);
+    wait_now(16'(probe - 1));
+    send_event(EDGE_SINK);
+    send_event(EDGE_SINK);
+
+    // One pop, in the cycle before the fourth epoch
+    wait_now(16'(5 * EPOCH - 2 + pop_shift));
+    wr_pop_percent = 100;
+    wait_timer_irqs();
+
+    tick_period = 0;
+    quiesce     = 1;
+    wait_drained();
+    check_counters();
+    check_state(EDGE_RING);
+    check_state(EDGE_SINK);
+    $display("epoch_edge trial %0d, shifts %0d, %0d, %0d: timer interrupt at %0d of %0d cycles",
+             trial, start_shift, probe_shift, pop_shift, spare_latency, spare_bound);
+  endtask
+
+  task automatic test_epoch_edge();
+    int shifts [$];
+    int trials;
+    int trial;
+    longint run_spare;
+    longint run_latency;
+    longint run_bound;
+
+    shifts         = '{0, -1, 1};
+    starts_at_take = 1;
+    track_spare    = 1;
+    run_spare      = 1_000_000;
+    trials         = 0;
+    trial          = 0;
+    foreach (shifts[a])
+      foreach (shifts[b])
+        foreach (shifts[c]) begin
+          if (trial_selected(trial)) begin
+            epoch_trial(shifts[a], shifts[b], shifts[c], trial);
+            trials++;
+            if (least_spare < run_spare) begin
+              run_spare   = least_spare;
+              run_latency = spare_latency;
+              run_bound   = spare_bound;
+            end
+          end
+          trial++;
+        end
+    trial_note  = "";
+    track_spare = 0;
+    summary = $sformatf("epoch_edge: %0d trials, latest %0d of %0d cycles", trials, run_latency, run_bound);
+  endtask
+
   task automatic test_reset();
     int ring;
     int length;
@@ -1169,6 +1791,8 @@
       test_name = "config";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("trial=%d", only_trial))
+      only_trial = -1;
     void'($urandom(seed));
 
     cycle           = 0;
@@ -1184,6 +1808,23 @@
     cfg_sent_cycle  = 0;
     wr_held         = 0;
     irq_held        = 0;
+    summary         = "";
+    trial_note      = "";
+    bound_extra     = 0;
+    starts_at_take  = 0;
+    quiesce_last    = 1;
+    irq_count_seen  = '0;
+    entries_popped  = '0;
+    track_spare     = 0;
+    least_spare     = 1_000_000;
+    spare_latency   = 0;
+    spare_bound     = 0;
+    pop_every       = 0;
+    watchdog_ns     = WATCHDOG_NS;
+    if (test_name == "long_stop")
+      watchdog_ns = LONG_WATCHDOG_NS;
+    if (test_name == "trickle" || test_name == "epoch_edge")
+      watchdog_ns = AGE_WATCHDOG_NS;
     clear_model(1);
 
     bring_up();
@@ -1192,6 +1833,9 @@
       "traffic":    test_traffic();
       "timers":     test_timers();
       "recreate":   test_recreate();
+      "long_stop":  test_long_stop();
+      "trickle":    test_trickle();
+      "epoch_edge": test_epoch_edge();
       "reset":      test_reset();
       "bist":       test_bist();
       "test_clock": test_clock();
@@ -1202,6 +1846,8 @@
       fail("timer interrupts still expected at the end");
     $display("%s: %0d cycles, %0d entries, %0d interrupts, %0d and %0d events dropped on disabled and full rings",
              test_name, cycle, model_produced, model_irq_count, model_drop_disabled, model_drop_full);
+    if (summary != "")
+      $display("%s", summary);
     $display("BENCH PASS");
     $finish;
   end
