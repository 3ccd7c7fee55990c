package cqm_scoreboard_pkg;
  import cqm_ref_model_pkg::*;

  localparam int MAX_EVENTS   = 1 << 17;
  localparam int LATE_CYCLES  = 4000;  // an entry or interrupt this much older than its cause counts as lost
  localparam int TIMER_BASE   = 261;   // timer bound into the slice's interrupt queue
  localparam int TIMER_RING   = 18;    // and per running timer, with events on the probed bank
  localparam int TIMER_PATH   = 48;    // acceptance to the op that starts the timer, release and merge to the port
  localparam int LOOSE_PRODS  = 64;    // how far an event may move when both engines send to its ring

  typedef enum int {SEQ_FREE, SEQ_EXPECT, SEQ_DROPPED, SEQ_DEFERRED, SEQ_SEEN, SEQ_LOST} seq_state_t;
  typedef enum int {DEFER_NONE, DEFER_CONTEXT, DEFER_MAP} defer_kind_t;

  typedef struct {
    seq_state_t     state;
    bit             engine;
    logic [10:0]    queue;
    longint         accepted;
    event_outcome_t outcome;
    logic [9:0]     ring;
    logic [15:0]    prod;
    logic [63:0]    ctx;
    logic [27:0]    cookie;
    int             epoch;
    int             order;     // position among the entries that its slice takes from its engine
    bit             loose;     // its producer index may be swapped with the other engine's
    longint         seen;
  } event_info_t;

  typedef struct {
    fire_kind_t  kind;
    int          ring;
    logic [7:0]  func;
    logic [4:0]  vec_off;
    longint      fired;
    longint      earliest;
    longint      latest;
    longint      deadline;    // timers: cycle by which the deadline tick has come
    int          running;     // timers: most running timers seen in the slice
    longint      held_mark;
    longint      ops_mark;
    bit          has_prod;    // the firing entry is known: its ring's entries up to it must lead
    int          epoch;
    logic [15:0] prod;
    bit          ordered;     // the firing event is known exactly: its slice's entries up to it must lead
    int          slice;
    bit          engine;
    int          order;
  } irq_expect_t;

  typedef struct {
    int          seq;
    int          port;
    logic [63:0] address;
    logic [9:0]  ring;
    logic [15:0] prod;
    logic [27:0] cookie;
    logic        phase;
    logic [7:0]  func;
    longint      cycle;
  } entry_t;

  // RECORDS
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // The event number sits in bits 42:11, so every entry names the record it carries.
  function automatic logic [255:0] make_record(logic [31:0] seed, int seq, logic [10:0] queue);
    logic [255:0] record;
    for (int word = 0; word < 4; word++)
      record[word*64 +: 64] = mix64({seed, 32'(seq)} ^ (64'(word + 1) << 56));
    record[10:0]  = queue;
    record[42:11] = 32'(seq);
    return record;
  endfunction

  function automatic longint entry_key(int ring, int epoch, logic [15:0] prod);
    return (longint'(ring) << 40) | (longint'(epoch & 24'hFF_FFFF) << 16) | longint'(prod);
  endfunction

  function automatic bit in_ring(logic [63:0] ctx, logic [63:0] address);
    logic [63:0] base;
    base = context_base(ctx);
    return address >= base && address < base + (64'd64 << context_log2_size(ctx));
  endfunction

  class cqm_scoreboard;

    cqm_ref_model model;
    logic [31:0]  seed;
    longint       now;
    int           errors;
    int           error_limit;

    // EVENTS
    event_info_t info [];
    int          next_seq;
    int          pending [$];
    bit [1:0]    ring_engines [RINGS];       // engines that have sent to the ring since its init
    int          ring_engines_epoch [RINGS];
    int          entries_expected;

    // ENTRIES
    int          entry_by_key [longint];
    logic [15:0] ring_seen_next [RINGS];
    int          ring_seen_epoch [RINGS];
    int          ring_inflight [RINGS];
    int          order_queue [SLICES][2][$];
    int          order_base [SLICES][2];
    int          order_next [SLICES][2];
    int          entries_seen;
    longint      slice_seen [SLICES];      // entries of each slice accepted at the write ports

    // INTERRUPTS
    irq_expect_t irqs [$];
    int          last_fired_order [SLICES][2];
    int          irqs_seen;
    longint      timer_lateness;    // most cycles from a deadline to its interrupt
    longint      timer_spare;       // fewest cycles left before a timer interrupt would have been late
    longint      late_cycles;       // LATE_CYCLES, raised by tests that hold a port for longer
    longint      held_cycles;       // cycles in which an output was held or had just been released
    longint      side_ops;          // doorbells and table ops, which each cost their slice a cycle
    bit          trace_irqs;
    bit          allow_races;

    // HELD ENTRY
    int          watch_seq;
    longint      watch_since;

    // RE-ARMING
    int          rearm_every;
    bit          rearm_ring [RINGS];
    int          rearm_mark [RINGS];
    logic [26:0] rearm_requests [$];   // {ring, consumer, arm}

    // DEFERRED CONFIGURATION CHANGE
    defer_kind_t defer_kind;
    int          defer_ring;
    logic [63:0] defer_ctx;
    bit          defer_engine;
    logic [10:0] defer_queue;
    logic [38:0] defer_map;
    longint      defer_done;
    int          defer_seqs [$];
    entry_t      defer_stash [int];
    int          defer_cut;

    function new(logic [31:0] seed);
      this.seed = seed;
      model = new();
      info = new[MAX_EVENTS];
      for (int seq = 0; seq < MAX_EVENTS; seq++)
        info[seq].state = SEQ_FREE;
      now              = 0;
      errors           = 0;
      error_limit      = 10;
      next_seq         = 0;
      entries_expected = 0;
      entries_seen     = 0;
      irqs_seen        = 0;
      timer_lateness   = -1_000_000;
      timer_spare      = 1_000_000;
      late_cycles      = LATE_CYCLES;
      watch_seq        = -1;
      watch_since      = 0;
      held_cycles      = 0;
      side_ops         = 0;
      trace_irqs       = 0;
      allow_races      = 0;
      rearm_every      = 0;
      defer_kind       = DEFER_NONE;
      defer_cut        = 0;
      for (int r = 0; r < RINGS; r++) begin
        ring_engines[r]       = '0;
        ring_engines_epoch[r] = -1;
        ring_seen_next[r]  = '0;
        ring_seen_epoch[r] = model.epoch[r];
        ring_inflight[r]    = 0;
        rearm_ring[r]       = 0;
        rearm_mark[r]       = 0;
      end
      for (int s = 0; s < SLICES; s++)
        for (int e = 0; e < 2; e++) begin
          order_base[s][e]       = 0;
          order_next[s][e]       = 0;
          last_fired_order[s][e] = -1;
        end
      for (int s = 0; s < SLICES; s++)
        slice_seen[s] = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_limit)
        $display("ERROR cycle %0d: %s", now, text);
    endfunction

    // EVENT INTAKE
    function int new_seq(bit engine, logic [10:0] queue);
      int seq;
      seq = next_seq;
      if (seq >= MAX_EVENTS - 1)
        fail("the bench ran out of event numbers");
      else
        next_seq++;
      info[seq].state  = SEQ_FREE;
      info[seq].engine = engine;
      info[seq].queue  = queue;
      return seq;
    endfunction

    function void on_event(int seq);
      info[seq].accepted = now;
      if (defer_touches(info[seq].engine, info[seq].queue)) begin
        info[seq].state = SEQ_DEFERRED;
        defer_seqs.push_back(seq);
        return;
      end
      apply_event(seq);
    endfunction

    function void apply_event(int seq);
      event_result_t result;
      logic [38:0]   entry;
      int            ring;
      int            slice;
      bit            engine;
      engine = info[seq].engine;
      entry  = model.map[engine][info[seq].queue];
      ring   = int'(entry[37:28]);

      if (entry[38] && model.ctx[ring][0] && model.armed[ring] && model.count_unsure[ring]
          && context_threshold(model.ctx[ring]) > 1 && !allow_races)
        fail($sformatf("bench ambiguity: event to armed ring %0d whose event count is unknown", ring));

      result = model.apply_event(engine, info[seq].queue);
      info[seq].outcome = result.outcome;
      info[seq].ring    = result.ring;
      info[seq].prod    = result.prod;
      info[seq].ctx = result.ctx;
      info[seq].cookie  = result.cookie;
      info[seq].epoch   = result.epoch;
      if (result.outcome != EV_PRODUCED) begin
        info[seq].state = SEQ_DROPPED;
        return;
      end

      if (timer_due(ring, info[seq].accepted) && !allow_races)
        fail($sformatf("bench ambiguity: event to ring %0d while its timer is due", ring));

      // Once both engines send to a ring, either may overtake the other while both wait for its slice.
      if (ring_engines_epoch[ring] != result.epoch) begin
        ring_engines_epoch[ring] = result.epoch;
        ring_engines[ring]       = '0;
      end
      if (ring_engines[ring] != '0 && !ring_engines[ring][engine])
        make_loose(ring);
      ring_engines[ring][engine] = 1;

      slice = ring >> 8;
      info[seq].state = SEQ_EXPECT;
      info[seq].loose = ring_engines[ring] == 2'b11;
      info[seq].order = order_next[slice][engine];
      order_next[slice][engine]++;
      order_queue[slice][engine].push_back(seq);
      pending.push_back(seq);
      ring_inflight[ring]++;
      entries_expected++;

      if (result.fire != FIRE_NONE)
        expect_fire(ring, FIRE_COUNT, seq);
      if (result.timer_started)
        expect_timer(ring, info[seq].accepted);
    endfunction

    function void make_loose(int ring);
      foreach (pending[i])
        if (info[pending[i]].state == SEQ_EXPECT && int'(info[pending[i]].ring) == ring)
          info[pending[i]].loose = 1;
      foreach (irqs[i])
        if (irqs[i].ring == ring)
          irqs[i].ordered = 0;
    endfunction

    function void on_doorbell(int ring, logic [15:0] consumer, bit arm);
      fire_kind_t  kind;
      logic [15:0] lowest;
      logic [15:0] distance;
      side_ops++;
      if (defer_kind != DEFER_NONE && ring_deferred(ring))
        fail($sformatf("bench ambiguity: doorbell to ring %0d while its change is pending", ring));

      // An arm decides on the producer index, which events still in flight may not have moved yet.
      if (model.ctx[ring][0] && arm) begin
        if (ring_inflight[ring] > 0) begin
          lowest   = model.prod[ring] - 16'(ring_inflight[ring]);
          distance = consumer - lowest;
          if (int'(distance) <= ring_inflight[ring]) begin
            if (!allow_races)
              fail($sformatf("bench ambiguity: arm of ring %0d races its events", ring));
            model.armed_unsure[ring] = 1;
            model.count_unsure[ring] = 1;
          end
        end
        if (timer_due(ring, now)) begin
          if (!allow_races)
            fail($sformatf("bench ambiguity: arm of ring %0d races its timer", ring));
          model.armed_unsure[ring] = 1;
        end
      end

      kind = model.apply_doorbell(ring, consumer, arm);
      if (kind == FIRE_ARM) begin
        expect_fire(ring, FIRE_ARM, -1);
        if (ring_inflight[ring] > 0)
          model.count_unsure[ring] = 1;
      end
    endfunction

    // INTERRUPT EXPECTATIONS
    function void drop_timers(int ring);
      for (int i = irqs.size() - 1; i >= 0; i--)
        if (irqs[i].kind == FIRE_TIMER && irqs[i].ring == ring)
          irqs.delete(i);
    endfunction

    function bit timer_due(int ring, longint cycle);
      foreach (irqs[i])
        if (irqs[i].kind == FIRE_TIMER && irqs[i].ring == ring && cycle + 32 >= irqs[i].earliest)
          return 1;
      return 0;
    endfunction

    function irq_expect_t blank_expect(int ring, fire_kind_t kind);
      irq_expect_t wanted;
      wanted.kind       = kind;
      wanted.ring       = ring;
      wanted.func       = context_func(model.ctx[ring]);
      wanted.vec_off    = context_vec_off(model.ctx[ring]);
      wanted.fired      = now;
      wanted.earliest   = now;
      wanted.latest     = now + late_cycles;
      wanted.deadline   = now;
      wanted.running    = 0;
      wanted.held_mark  = held_cycles;
      wanted.ops_mark   = side_ops;
      wanted.has_prod   = 0;
      wanted.epoch      = model.epoch[ring];
      wanted.prod       = '0;
      wanted.ordered    = 0;
      wanted.slice      = ring >> 8;
      wanted.engine     = 0;
      wanted.order      = 0;
      return wanted;
    endfunction

    function void expect_fire(int ring, fire_kind_t kind, int seq);
      irq_expect_t wanted;
      drop_timers(ring);
      wanted = blank_expect(ring, kind);
      if (seq >= 0) begin
        wanted.fired    = info[seq].accepted;
        wanted.earliest = info[seq].accepted;
        wanted.latest   = info[seq].accepted + late_cycles;
        wanted.has_prod = 1;
        wanted.prod     = info[seq].prod;
        wanted.ordered  = !info[seq].loose;
        wanted.engine   = info[seq].engine;
        wanted.order    = info[seq].order;
      end
      irqs.push_back(wanted);
    endfunction

    function void expect_timer(int ring, longint started);
      irq_expect_t wanted;
      longint      tick;
      longint      period;
      int          slice;
      int          running;
      tick              = longint'(model.cycles_per_tick());
      period            = longint'(context_period(model.ctx[ring]));
      wanted            = blank_expect(ring, FIRE_TIMER);
      wanted.fired      = started;
      wanted.earliest   = started + (period - 1) * tick;
      wanted.deadline   = started + period * tick;
      irqs.push_back(wanted);

      // Every timer already running in the slice may now wait behind one more.
      slice   = ring >> 8;
      running = 0;
      foreach (irqs[i])
        if (irqs[i].kind == FIRE_TIMER && irqs[i].slice == slice)
          running++;
      foreach (irqs[i])
        if (irqs[i].kind == FIRE_TIMER && irqs[i].slice == slice && irqs[i].running < running)
          irqs[i].running = running;
      refresh_timers();
    endfunction

    // Deadline plus the stated bound for R running timers, with the cycles that the bound leaves out.
    function longint timer_limit(irq_expect_t wanted);
      longint bound;
      bound = longint'(TIMER_BASE + TIMER_RING * wanted.running);
      return wanted.deadline + bound + longint'(TIMER_PATH) + (held_cycles - wanted.held_mark)
             + (side_ops - wanted.ops_mark);
    endfunction

    function void refresh_timers();
      foreach (irqs[i])
        if (irqs[i].kind == FIRE_TIMER)
          irqs[i].latest = timer_limit(irqs[i]);
    endfunction

    // Lets the timer interrupt of a ring come at once, for an arm that may have fired it instead.
    function void relax_timer(int ring);
      foreach (irqs[i])
        if (irqs[i].kind == FIRE_TIMER && irqs[i].ring == ring)
          irqs[i].earliest = now;
    endfunction

    // Tightens the newest expectation of a ring.
    function void expect_within(int ring, int cycles);
      for (int i = irqs.size() - 1; i >= 0; i--)
        if (irqs[i].ring == ring) begin
          irqs[i].latest = irqs[i].fired + cycles;
          return;
        end
      fail($sformatf("no interrupt of ring %0d is expected", ring));
    endfunction

    function int irqs_waiting(int horizon);
      int waiting;
      waiting = 0;
      foreach (irqs[i])
        if (irqs[i].kind != FIRE_TIMER || irqs[i].latest < now + horizon)
          waiting++;
      return waiting;
    endfunction

    function logic [10:0] expected_vector(irq_expect_t wanted);
      return 11'(model.vec_base[wanted.func][10:0] + 11'(wanted.vec_off));
    endfunction

    // OUTPUT CHECKS
    function void on_irq(logic [7:0] func, logic [10:0] vector);
      int          found;
      irq_expect_t wanted;
      found = -1;
      foreach (irqs[i])
        if (irqs[i].func == func && expected_vector(irqs[i]) == vector) begin
          found = i;
          break;
        end
      if (found < 0) begin
        fail($sformatf("unexpected interrupt, function %0d vector %0d", func, vector));
        return;
      end
      wanted = irqs[found];
      irqs.delete(found);
      irqs_seen++;
      if (trace_irqs)
        $display("cycle %0d: %s interrupt of ring %0d, fired at %0d, window %0d to %0d", now, wanted.kind.name(),
                 wanted.ring, wanted.fired, wanted.earliest, wanted.latest);

      if (watch_seq >= 0 && info[watch_seq].state != SEQ_SEEN && wanted.slice == int'(info[watch_seq].ring >> 8)
          && wanted.fired >= watch_since)
        fail($sformatf("%s interrupt of ring %0d, fired at cycle %0d, left while the entry of event %0d (ring %0d) produced before it is still held",
                       wanted.kind.name(), wanted.ring, wanted.fired, watch_seq, info[watch_seq].ring));

      if (wanted.kind == FIRE_TIMER) begin
        wanted.latest = timer_limit(wanted);
        if (now - wanted.deadline > timer_lateness)
          timer_lateness = now - wanted.deadline;
        if (wanted.latest - now < timer_spare)
          timer_spare = wanted.latest - now;
        if (now < wanted.earliest)
          fail($sformatf("timer interrupt of ring %0d came %0d cycles before its deadline", wanted.ring, wanted.earliest - now));
        if (now > wanted.latest)
          fail($sformatf("timer interrupt of ring %0d came %0d cycles after its deadline, %0d allowed with %0d timers running",
                         wanted.ring, now - wanted.deadline, wanted.latest - wanted.deadline, wanted.running));
        if (model.apply_timer(wanted.ring) != FIRE_TIMER)
          fail($sformatf("timer interrupt of ring %0d, which is not armed", wanted.ring));
      end

      if (wanted.has_prod && ring_seen_epoch[wanted.ring] <= wanted.epoch)
        if (ring_seen_epoch[wanted.ring] < wanted.epoch || ring_seen_next[wanted.ring] <= wanted.prod)
          fail($sformatf("interrupt of ring %0d left before its entry %0d was accepted", wanted.ring, wanted.prod));

      if (wanted.ordered) begin
        if (order_base[wanted.slice][wanted.engine] <= wanted.order)
          fail($sformatf("interrupt of ring %0d left before an earlier entry of slice %0d was accepted", wanted.ring, wanted.slice));
        if (wanted.order < last_fired_order[wanted.slice][wanted.engine])
          fail($sformatf("interrupts of slice %0d left out of firing order", wanted.slice));
        last_fired_order[wanted.slice][wanted.engine] = wanted.order;
      end
    endfunction

    function void on_entry(int port, logic [63:0] address, logic [511:0] data, logic [7:0] func);
      logic [31:0] number;
      int          seq;
      entry_t      entry;
      number = data[42:11];
      if (number >= 32'(next_seq)) begin
        fail($sformatf("wr%0d carries a record that was never sent (address %h)", port, address));
        return;
      end
      seq = int'(number);
      if (data[255:0] != make_record(seed, seq, info[seq].queue))
        fail($sformatf("wr%0d: record of event %0d is corrupted", port, seq));
      if (data[267:256] != {info[seq].engine, info[seq].queue})
        fail($sformatf("wr%0d: queue field %h of event %0d, expected %h", port, data[267:256], seq, {info[seq].engine, info[seq].queue}));
      if (data[510:322] != '0)
        fail($sformatf("wr%0d: reserved entry bits of event %0d are not zero", port, seq));

      entry.seq     = seq;
      entry.port    = port;
      entry.address = address;
      entry.ring    = data[305:296];
      entry.prod    = data[321:306];
      entry.cookie  = data[295:268];
      entry.phase   = data[511];
      entry.func    = func;
      entry.cycle   = now;

      case (info[seq].state)
        SEQ_EXPECT:   check_entry(entry);
        SEQ_DEFERRED: begin
          if (defer_stash.exists(seq))
            fail($sformatf("wr%0d: second entry of event %0d", port, seq));
          defer_stash[seq] = entry;
        end
        SEQ_SEEN:     fail($sformatf("wr%0d: second entry of event %0d (ring %0d)", port, seq, entry.ring));
        SEQ_DROPPED:  fail($sformatf("wr%0d: entry of event %0d, which ring %0d drops (%s)", port, seq, info[seq].ring, info[seq].outcome.name()));
        SEQ_LOST:     fail($sformatf("wr%0d: entry of event %0d, which was in flight at a core reset or is late", port, seq));
        default:      fail($sformatf("wr%0d: entry of event %0d, which was never accepted", port, seq));
      endcase
    endfunction

    function void check_entry(entry_t entry);
      int          seq;
      int          ring;
      logic [63:0] ctx;
      logic [15:0] offset;
      longint      key;
      seq     = entry.seq;
      ring    = int'(info[seq].ring);
      ctx = info[seq].ctx;
      if (entry.ring != info[seq].ring)
        fail($sformatf("event %0d went to ring %0d, expected %0d", seq, entry.ring, ring));
      if (entry.cookie != info[seq].cookie)
        fail($sformatf("event %0d carries cookie %h, expected %h", seq, entry.cookie, info[seq].cookie));
      if (info[seq].loose) begin
        offset = entry.prod - info[seq].prod + 16'(LOOSE_PRODS);
        if (int'(offset) > 2 * LOOSE_PRODS || entry.prod >= model.prod[ring] && info[seq].epoch == model.epoch[ring])
          fail($sformatf("ring %0d: producer index %0d of event %0d is outside what was produced", ring, entry.prod, seq));
      end else if (entry.prod != info[seq].prod) begin
        fail($sformatf("ring %0d: event %0d has producer index %0d, expected %0d", ring, seq, entry.prod, info[seq].prod));
      end
      key = entry_key(ring, info[seq].epoch, entry.prod);
      if (entry_by_key.exists(key))
        fail($sformatf("ring %0d: producer index %0d written twice", ring, entry.prod));
      else
        entry_by_key[key] = seq;
      if (entry.address != entry_address(ctx, entry.prod))
        fail($sformatf("ring %0d producer %0d: address %h, expected %h", ring, entry.prod, entry.address, entry_address(ctx, entry.prod)));
      if (entry.phase != entry_phase(ctx, entry.prod))
        fail($sformatf("ring %0d producer %0d: phase %0d, expected %0d", ring, entry.prod, entry.phase, entry_phase(ctx, entry.prod)));
      if (entry.func != context_func(ctx))
        fail($sformatf("ring %0d: function %0d, expected %0d", ring, entry.func, context_func(ctx)));
      mark_seen(seq);
    endfunction

    function void mark_seen(int seq);
      int ring;
      int slice;
      int engine;
      ring   = int'(info[seq].ring);
      slice  = ring >> 8;
      engine = int'(info[seq].engine);
      info[seq].state = SEQ_SEEN;
      info[seq].seen  = now;
      entries_seen++;
      slice_seen[slice]++;
      entries_expected--;
      ring_inflight[ring]--;

      if (info[seq].epoch > ring_seen_epoch[ring]) begin
        ring_seen_epoch[ring] = info[seq].epoch;
        ring_seen_next[ring]  = '0;
      end
      if (info[seq].epoch == ring_seen_epoch[ring])
        while (entry_by_key.exists(entry_key(ring, ring_seen_epoch[ring], ring_seen_next[ring])))
          ring_seen_next[ring]++;

      while (order_queue[slice][engine].size() > 0 && info[order_queue[slice][engine][0]].state inside {SEQ_SEEN, SEQ_LOST}) begin
        void'(order_queue[slice][engine].pop_front());
        order_base[slice][engine]++;
      end

      if (rearm_every > 0 && rearm_ring[ring] && int'(ring_seen_next[ring]) >= rearm_mark[ring] + rearm_every) begin
        rearm_mark[ring] += rearm_every;
        rearm_requests.push_back({10'(ring), ring_seen_next[ring] - 16'd1, 1'b1});
      end
    endfunction

    // Every interrupt of the entry's slice that fires from now on covers it, so none may leave before it.
    function void watch_entry(int seq);
      watch_seq   = seq;
      watch_since = now;
    endfunction

    // Starts re-arming a ring after every so many entries, with a consumer index one behind what was seen.
    function void start_rearm(int ring);
      rearm_ring[ring] = 1;
      rearm_mark[ring] = int'(ring_seen_next[ring]);
    endfunction

    // CONFIGURATION
    function void register_written(logic [15:0] address, logic [31:0] data);
      register_t target;
      target = decode_address(address);
      if (target.kind == REG_RING_CTX && target.high) begin
        drop_timers(target.index);
        rearm_ring[target.index] = 0;
      end
      model.commit_write(address, data);
    endfunction

    function void on_core_reset();
      if (defer_kind != DEFER_NONE)
        fail("core reset with a configuration change pending");
      defer_kind = DEFER_NONE;
      for (int seq = 0; seq < next_seq; seq++)
        if (info[seq].state inside {SEQ_EXPECT, SEQ_DEFERRED})
          info[seq].state = SEQ_LOST;
      entries_expected = 0;
      pending.delete();
      irqs.delete();
      rearm_requests.delete();
      for (int s = 0; s < SLICES; s++)
        for (int e = 0; e < 2; e++) begin
          order_queue[s][e].delete();
          order_base[s][e]       = order_next[s][e];
          last_fired_order[s][e] = -1;
        end
      for (int r = 0; r < RINGS; r++) begin
        ring_inflight[r] = 0;
        rearm_ring[r]    = 0;
      end
      model.core_reset();
    endfunction

    // PERIODIC AND FINAL CHECKS
    function void age_check();
      int seq;
      refresh_timers();
      while (pending.size() > 0 && info[pending[0]].state != SEQ_EXPECT)
        void'(pending.pop_front());
      if (pending.size() > 0 && now - info[pending[0]].accepted > late_cycles) begin
        seq = pending.pop_front();
        fail($sformatf("no write request for event %0d (ring %0d producer %0d) after %0d cycles",
                       seq, info[seq].ring, info[seq].prod, late_cycles));
        info[seq].state = SEQ_LOST;
        entries_expected--;
      end
      for (int i = irqs.size() - 1; i >= 0; i--)
        if (now > irqs[i].latest) begin
          fail($sformatf("%s interrupt of ring %0d missing (fired at cycle %0d, due by %0d)",
                         irqs[i].kind.name(), irqs[i].ring, irqs[i].fired, irqs[i].latest));
          irqs.delete(i);
        end
    endfunction

    function bit drained(int horizon);
      return entries_expected == 0 && irqs_waiting(horizon) == 0;
    endfunction

    function void final_check();
      int     missing;
      longint key;
      longint group;
      longint last_group;
      int     last_seq [2];
      int     seq;
      missing = 0;
      if (defer_kind != DEFER_NONE)
        fail("a configuration change was never resolved");
      for (seq = 0; seq < next_seq; seq++)
        if (info[seq].state == SEQ_EXPECT) begin
          missing++;
          if (missing <= 3)
            fail($sformatf("event %0d (ring %0d producer %0d) never reached a write port", seq, info[seq].ring, info[seq].prod));
        end
      refresh_timers();
      foreach (irqs[i])
        if (irqs[i].kind != FIRE_TIMER || irqs[i].latest < now)
          fail($sformatf("%s interrupt of ring %0d never came", irqs[i].kind.name(), irqs[i].ring));

      // Each engine's records must hold their order within a ring.
      last_group = -1;
      last_seq   = '{-1, -1};
      if (entry_by_key.first(key))
        do begin
          group = key >> 16;
          if (group != last_group) begin
            last_group = group;
            last_seq   = '{-1, -1};
          end
          seq = entry_by_key[key];
          if (seq < last_seq[info[seq].engine])
            fail($sformatf("ring %0d: records of one engine left out of order (events %0d, %0d)",
                           info[seq].ring, last_seq[info[seq].engine], seq));
          last_seq[info[seq].engine] = seq;
        end while (entry_by_key.next(key));
    endfunction

    // DEFERRED CONFIGURATION CHANGES
    // Events that a context or map write may meet in flight are held back until their entries show on which
    // side of the change each one was served. Each engine keeps its order, so the change falls at one cut.
    function void defer_context_change(int ring, logic [63:0] value);
      if (defer_kind != DEFER_NONE)
        fail("two configuration changes pending");
      defer_kind    = DEFER_CONTEXT;
      defer_ring    = ring;
      defer_ctx = value;
      defer_done    = -1;
      defer_seqs.delete();
      defer_stash.delete();
    endfunction

    function void defer_map_change(bit engine, logic [10:0] queue, logic [38:0] value);
      if (defer_kind != DEFER_NONE)
        fail("two configuration changes pending");
      defer_kind   = DEFER_MAP;
      defer_engine = engine;
      defer_queue  = queue;
      defer_map    = value;
      defer_done   = -1;
      defer_seqs.delete();
      defer_stash.delete();
    endfunction

    function void defer_complete();
      defer_done = now;
    endfunction

    function bit defer_touches(bit engine, logic [10:0] queue);
      logic [38:0] entry;
      case (defer_kind)
        DEFER_CONTEXT: begin
          entry = model.map[engine][queue];
          return entry[38] && int'(entry[37:28]) == defer_ring;
        end
        DEFER_MAP: begin
          entry = model.map[engine][queue];
          if (engine == defer_engine && queue == defer_queue)
            return 1;
          if (entry[38] && (entry[37:28] == model.map[defer_engine][defer_queue][37:28] || entry[37:28] == defer_map[37:28]))
            fail($sformatf("bench ambiguity: queue %0d shares a ring with a queue being remapped", queue));
          return 0;
        end
        default: return 0;
      endcase
    endfunction

    function bit ring_deferred(int ring);
      if (defer_kind == DEFER_CONTEXT)
        return ring == defer_ring;
      if (defer_kind == DEFER_MAP)
        return ring == int'(model.map[defer_engine][defer_queue][37:28]) || ring == int'(defer_map[37:28]);
      return 0;
    endfunction

    // Whether an event was served after the change: 1 after, 0 before, -1 if its outcome fits neither.
    function int served_after(int seq);
      logic [63:0] old_ctx;
      logic [38:0] old_entry;
      bit          old_fits;
      bit          new_fits;
      bit          old_drops;
      bit          new_drops;
      if (defer_kind == DEFER_CONTEXT) begin
        old_ctx = model.ctx[defer_ring];
        old_drops   = !old_ctx[0];
        new_drops   = !defer_ctx[0];
        if (defer_stash.exists(seq)) begin
          old_fits = !old_drops && in_ring(old_ctx, defer_stash[seq].address);
          new_fits = !new_drops && in_ring(defer_ctx, defer_stash[seq].address);
        end else begin
          old_fits = old_drops;
          new_fits = new_drops;
        end
      end else begin
        old_entry = model.map[defer_engine][defer_queue];
        old_drops = !old_entry[38] || !model.ctx[old_entry[37:28]][0];
        new_drops = !defer_map[38] || !model.ctx[defer_map[37:28]][0];
        if (defer_stash.exists(seq)) begin
          old_fits = !old_drops && defer_stash[seq].ring == old_entry[37:28];
          new_fits = !new_drops && defer_stash[seq].ring == defer_map[37:28];
        end else begin
          old_fits = old_drops;
          new_fits = new_drops;
        end
      end
      if (old_fits == new_fits)
        return -1;
      return new_fits ? 1 : 0;
    endfunction

    function void defer_resolve();
      int cut;
      int side;
      int seq;
      if (defer_kind == DEFER_NONE)
        return;
      if (defer_done < 0)
        fail("configuration change resolved before its write completed");

      cut = defer_seqs.size();
      foreach (defer_seqs[i]) begin
        seq  = defer_seqs[i];
        side = served_after(seq);
        if (side < 0)
          fail($sformatf("event %0d fits neither side of the configuration change", seq));
        if (side == 1 && cut == defer_seqs.size())
          cut = i;
        if (side == 0 && cut < defer_seqs.size())
          fail($sformatf("event %0d was served under the old configuration after a later one saw the new", seq));
        if (side == 0 && info[seq].accepted > defer_done)
          fail($sformatf("event %0d arrived after the change completed but saw the old configuration", seq));
      end
      defer_cut = cut;

      for (int i = 0; i < cut; i++)
        apply_event(defer_seqs[i]);
      if (defer_kind == DEFER_CONTEXT) begin
        drop_timers(defer_ring);
        model.write_context(defer_ring, defer_ctx);
      end else begin
        model.map[defer_engine][defer_queue] = defer_map;
      end
      for (int i = cut; i < defer_seqs.size(); i++)
        apply_event(defer_seqs[i]);
      defer_kind = DEFER_NONE;

      foreach (defer_seqs[i]) begin
        seq = defer_seqs[i];
        if (defer_stash.exists(seq)) begin
          if (info[seq].state == SEQ_EXPECT)
            check_entry(defer_stash[seq]);
          else
            fail($sformatf("event %0d has an entry but the model drops it (%s)", seq, info[seq].outcome.name()));
        end
      end
    endfunction

  endclass

endpackage
