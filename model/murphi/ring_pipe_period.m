-- SIZES

const
  RING_COUNT: 3;            -- rings 0 and 2 in bank 0, ring 1 in bank 1
  WORD_RING: 0;             -- the only ring with a modelled state word
  POLLED_RING: 1;           -- never armed, so it runs no timer
  SIZE: 1;                  -- ring size in entries
  INDEX_MOD: 2;             -- free-running indices are kept modulo 2 * SIZE
  THRESHOLD: 2;             -- count threshold
  LONG: 2;                  -- timer periods in ticks
  SHORT: 1;
  OUT_DEPTH: 2;             -- OUT_QUEUE_DEPTH
  IRQ_DEPTH: 1;             -- interrupt queue
  WAIT_LIMIT: 1;            -- sweep wait before it takes an op slot

  -- S0 offers: none, the held timer op, events, an arm and a ring init of WORD_RING
  OFFER_NONE: 0;
  OFFER_TIMER: 1;
  OFFER_EVENT: 2;
  OFFER_ARM: OFFER_EVENT + RING_COUNT;
  OFFER_INIT: OFFER_ARM + 1;
  OFFER_COUNT: OFFER_INIT + 1;

type
  ring_t: 0..RING_COUNT-1;
  bank_t: 0..1;
  index_t: 0..INDEX_MOD-1;
  count_t: 0..THRESHOLD;
  offer_t: 0..OFFER_COUNT-1;
  deadline_t: 0..LONG;      -- ticks until the deadline passes, 0 once passed
  period_t: SHORT..LONG;
  kind_t: enum { EVENT, ARM, TIMER, INIT };

  word_t: record            -- ring state word
    prod: index_t;
    cons: index_t;
    count: count_t;
    armed: boolean;
    deadline: deadline_t;
  end;

  op_t: record
    valid: boolean;
    kind: kind_t;
    ring: ring_t;
    enable: boolean;        -- new context of a ring init, the context read in S0 otherwise
    period: period_t;
    data: word_t;           -- bank data, undefined when the read was skipped
    running: boolean;       -- timer bit of WORD_RING, read as the op leaves S1
  end;

  result_t: record
    valid: boolean;
    ring: ring_t;
    timer: boolean;         -- the result of a timer op
    word: word_t;
    running: boolean;
    entry: boolean;
    irq: boolean;
  end;

  history_t: record          -- results of WORD_RING only
    valid: boolean;
    word: word_t;
    running: boolean;
  end;

var
  -- TABLES
  ctx_enable: boolean;                      -- context RAM fields of WORD_RING
  ctx_period: period_t;
  bank: word_t;                             -- state bank word of WORD_RING
  timer_bits: array [ring_t] of boolean;

  -- PIPELINE
  s0: op_t;
  s1: op_t;
  s2: op_t;
  wb: result_t;                             -- S2 result, write-back and formatter
  h1: history_t;                            -- written back one cycle ago
  h2: history_t;                            -- written back two cycles ago
  stall: boolean;                           -- registered queue flag
  out_count: 0..OUT_DEPTH;
  irq_count: 0..IRQ_DEPTH;

  -- SWEEP
  walk: ring_t;
  sweep_wait: 0..WAIT_LIMIT;
  checking: boolean;                        -- probe data arrives
  probe_deadline: deadline_t;
  held_valid: boolean;                      -- timer op for the ring at walk
  overdue: boolean;                         -- WORD_RING passed over when due

  -- REFERENCE
  ref_enable: boolean;
  ref_period: period_t;
  ref_word: word_t;
  ref_running: boolean;

-- HELPERS

function bank_of(ring: ring_t): bank_t;
begin
  return ring % 2;
end;

function distance(newer: index_t; older: index_t): 0..INDEX_MOD-1;
begin
  return (newer + INDEX_MOD - older) % INDEX_MOD;
end;

function timer_op_count(ring: ring_t): 0..5;
var
  total: 0..5;
begin
  total := 0;
  if held_valid & walk = ring then total := total + 1; end;
  if s0.valid & s0.kind = TIMER & s0.ring = ring then total := total + 1; end;
  if s1.valid & s1.kind = TIMER & s1.ring = ring then total := total + 1; end;
  if s2.valid & s2.kind = TIMER & s2.ring = ring then total := total + 1; end;
  if wb.valid & wb.timer & wb.ring = ring then total := total + 1; end;
  return total;
end;

-- A check that finds the timer still running and the probed deadline passed
-- holds a timer op at once.
function timer_ready(): boolean;
begin
  return held_valid | (checking & probe_deadline = 0 & timer_bits[walk]);
end;

function probe_forced(): boolean;
begin
  return sweep_wait = WAIT_LIMIT;
end;

-- The timer of WORD_RING runs and its deadline has passed, after every op
-- that has left S2
function due(): boolean;
begin
  return ref_running & ref_word.deadline = 0;
end;

-- OP SEMANTICS

procedure fire(var word: word_t; var running: boolean; var irq: boolean);
begin
  irq := true;
  word.armed := false;
  word.count := 0;
  running := false;
end;

-- Shared by the pointer loop and the reference.
procedure apply(op: op_t; cons: index_t;
                var word: word_t; var running: boolean;
                var entry: boolean; var irq: boolean);
begin
  entry := false;
  irq := false;

  switch op.kind
  case INIT:
    word.prod := 0;
    word.cons := 0;
    word.count := 0;
    word.armed := false;
    word.deadline := 0;
    running := false;

  case EVENT:
    if op.enable & distance(word.prod, word.cons) < SIZE then
      entry := true;
      word.prod := (word.prod + 1) % INDEX_MOD;
      if word.count < THRESHOLD then
        word.count := word.count + 1;
      end;
      if word.armed then
        if word.count >= THRESHOLD then
          fire(word, running, irq);
        elsif !running then
          running := true;
          word.deadline := op.period;
        end;
      end;
    end;

  case ARM:
    if op.enable then
      word.cons := cons;
      if word.prod != word.cons then
        fire(word, running, irq);
      else
        word.armed := true;
      end;
    end;

  case TIMER:
    if running & word.deadline = 0 then
      running := false;
      if word.armed then
        fire(word, running, irq);
      end;
    end;
  end;
end;

-- The other rings have no state word and take only events and timer ops.
-- Each event writes an entry, and on an armed ring starts the timer, whose
-- deadline has passed by the time anything reads it. A timer op fires.
procedure apply_wordless(op: op_t; var running: boolean; var entry: boolean; var irq: boolean);
begin
  entry := false;
  irq := false;

  if op.kind = EVENT then
    entry := true;
    running := op.ring != POLLED_RING;
  elsif running then
    irq := true;
    running := false;
  end;
end;

-- POINTER LOOP INPUT

-- The youngest result ahead of S2 wins. The bank read of the op in S2 cannot
-- have seen the write-back of the three ops ahead of it, because the bank
-- returns old data when one address is read and written at one edge. The
-- timer bit is written back and forwarded with the word.
procedure forward(var word: word_t; var running: boolean);
begin
  if wb.valid & wb.ring = WORD_RING then
    word := wb.word;
    running := wb.running;
  elsif h1.valid then
    word := h1.word;
    running := h1.running;
  elsif h2.valid then
    word := h2.word;
    running := h2.running;
  else
    word := s2.data;
    running := s2.running;
  end;
end;

-- S0 SELECT

function offer_kind(offer: offer_t): kind_t;
begin
  if offer = OFFER_TIMER then return TIMER; end;
  if offer < OFFER_ARM then return EVENT; end;
  if offer < OFFER_INIT then return ARM; end;
  return INIT;
end;

function offer_ring(offer: offer_t): ring_t;
begin
  if offer < OFFER_ARM then return offer - OFFER_EVENT; end;
  return WORD_RING;
end;

-- Timer ops go ahead of events, and arms and ring inits may go ahead of them.
-- A probe that has waited for the wait limit keeps events out of the slot.
function legal_offer(offer: offer_t): boolean;
begin
  if stall then
    return offer = OFFER_NONE;
  end;
  if timer_ready() then
    return offer = OFFER_TIMER | offer >= OFFER_ARM;
  end;
  if probe_forced() then
    return offer = OFFER_NONE | offer >= OFFER_ARM;
  end;
  return offer != OFFER_TIMER;
end;

-- SWEEP

procedure step_walker();
begin
  walk := (walk + 1) % RING_COUNT;
  sweep_wait := 0;
end;

-- A due ring may be passed over once, when the write-back that started its
-- timer had not reached the timer bitmap. The next round must catch it.
procedure pass_over();
begin
  cover "due ring passed over" walk = WORD_RING & due();
  if walk = WORD_RING & due() then
    assert !overdue "no missed expiry";
    overdue := true;
  end;
  step_walker();
end;

-- CLOCK

-- Nothing before S2 uses the consumer index of an arm, so the model picks it
-- as the arm leaves S2. Likewise a ring init picks the new context as it
-- leaves S0: disabled, or created with the long or the short period.
ruleset offer: offer_t; pop_entry: boolean; pop_irq: boolean; cons: index_t;
        init_enable: boolean; init_period: period_t do
rule "clock"
  legal_offer(offer)
  & (!pop_entry | out_count > 0)
  & (!pop_irq | irq_count > 0)
  & (cons = 0 | (!stall & s2.valid & s2.kind = ARM))
  & ((init_enable & init_period = LONG) | (!stall & s0.valid & s0.kind = INIT))
  & (init_enable | init_period = LONG)
==>
var
  advance: boolean;
  ring: ring_t;
  word: word_t;
  running: boolean;
  entry: boolean;
  irq: boolean;
  ref_op: op_t;
  ref_result: word_t;
  ref_result_running: boolean;
  ref_entry: boolean;
  ref_irq: boolean;
  result: result_t;
  next_s1: op_t;
  port_busy: array [bank_t] of boolean;
  out_next: 0..OUT_DEPTH+1;
  irq_next: 0..IRQ_DEPTH+1;
begin
  advance := !stall;

  -- Pointer loop (S2)
  undefine result;
  result.valid := false;
  undefine word;
  if s2.valid then
    ring := s2.ring;
    if ring != WORD_RING then
      running := timer_bits[ring];
      if wb.valid & wb.ring = ring then
        running := wb.running;
      end;
      apply_wordless(s2, running, entry, irq);
    else
      if s2.kind != INIT then
        forward(word, running);
      end;
      apply(s2, cons, word, running, entry, irq);
    end;

    if advance then
      if ring = WORD_RING then
        ref_op := s2;
        if s2.kind != INIT then
          ref_op.enable := ref_enable;
          ref_op.period := ref_period;
        end;
        ref_result := ref_word;
        ref_result_running := ref_running;
        apply(ref_op, cons, ref_result, ref_result_running, ref_entry, ref_irq);
        assert word = ref_result & running = ref_result_running
             & entry = ref_entry & irq = ref_irq
          "data";
        cover "timer fires a full ring under traffic"
          s2.kind = TIMER & irq & distance(word.prod, word.cons) = SIZE
          & wb.valid & wb.ring = WORD_RING
          & s1.valid & s1.kind = EVENT & s1.ring = WORD_RING;
      end;

      result.valid := true;
      result.ring := ring;
      result.timer := s2.kind = TIMER;
      result.word := word;
      result.running := running;
      result.entry := entry;
      result.irq := irq;
    end;
  end;

  -- Context and bank reads at the S0 exit edge, old data on a write to the
  -- same address. A ring init may create an enabled ring again with another
  -- period while its old timer runs.
  undefine next_s1;
  next_s1.valid := false;
  for b: bank_t do
    port_busy[b] := false;
  end;
  if advance & s0.valid then
    next_s1 := s0;
    if s0.kind = INIT then
      next_s1.enable := init_enable;
      next_s1.period := init_period;
      ctx_enable := init_enable;
      ctx_period := init_period;
    elsif !(s1.valid & s1.ring = s0.ring) then
      port_busy[bank_of(s0.ring)] := true;
      if s0.ring = WORD_RING then
        next_s1.enable := ctx_enable;
        next_s1.period := ctx_period;
        next_s1.data := bank;
      end;
    elsif s0.ring = WORD_RING then
      next_s1.enable := ctx_enable;
      next_s1.period := ctx_period;
    end;
  end;

  -- Sweep. The walker stands still during a stall, but a check under way
  -- still ends, and may leave a timer op held. The walker moves on when its
  -- timer op leaves S0.
  if timer_ready() then
    checking := false;
    undefine probe_deadline;
    held_valid := !(advance & offer = OFFER_TIMER);
  elsif s0.valid & s0.kind = TIMER then
    if advance then
      step_walker();
    end;
  elsif checking then
    cover "stale probe later than a new deadline"
      walk = WORD_RING & result.valid & ring = WORD_RING
      & ref_result_running & ref_result.deadline < probe_deadline;
    checking := false;
    undefine probe_deadline;
    if walk = WORD_RING & timer_bits[walk] then
      assert !due() "stale probe hides no expiry";
    end;
    pass_over();
  elsif !stall then
    if !timer_bits[walk] then
      pass_over();
    elsif !port_busy[bank_of(walk)] then
      checking := true;
      sweep_wait := 0;
      probe_deadline := 0;
      if walk = WORD_RING then
        probe_deadline := bank.deadline;
      end;
    elsif sweep_wait < WAIT_LIMIT then
      sweep_wait := sweep_wait + 1;
    end;
  end;

  -- Reference
  if result.valid & ring = WORD_RING then
    ref_word := ref_result;
    ref_running := ref_result_running;
    if s2.kind = INIT then
      ref_enable := s2.enable;
      ref_period := s2.period;
    end;
  end;

  -- Write-back of the word and the timer bit, repeated while stalled
  if wb.valid then
    timer_bits[wb.ring] := wb.running;
    if wb.ring = WORD_RING then
      bank := wb.word;
    end;
  end;

  -- Formatter into the queues, pops from the crossbar and the interrupt merge
  out_next := out_count;
  irq_next := irq_count;
  if advance & wb.valid then
    if wb.entry then out_next := out_next + 1; end;
    if wb.irq then irq_next := irq_next + 1; end;
  end;
  if pop_entry then out_next := out_next - 1; end;
  if pop_irq then irq_next := irq_next - 1; end;
  assert out_next <= OUT_DEPTH & irq_next <= IRQ_DEPTH "no entry lost under stall";
  out_count := out_next;
  irq_count := irq_next;
  stall := out_next = OUT_DEPTH | irq_next = IRQ_DEPTH;

  -- Advance
  if advance then
    h2 := h1;
    undefine h1;
    h1.valid := wb.valid & wb.ring = WORD_RING;
    if h1.valid then
      h1.word := wb.word;
      h1.running := wb.running;
    end;
    wb := result;
    s2 := s1;
    if s1.valid & s1.ring = WORD_RING then
      s2.running := timer_bits[WORD_RING];
    end;
    s1 := next_s1;

    undefine s0;
    s0.valid := offer != OFFER_NONE;
    if s0.valid then
      s0.kind := offer_kind(offer);
      if offer = OFFER_TIMER then
        s0.ring := walk;
      else
        s0.ring := offer_ring(offer);
      end;
    end;
  end;

  if !due() then
    overdue := false;
  end;
end;
end;

-- TIME

procedure count_down(var deadline: deadline_t);
begin
  if !isundefined(deadline) then
    if deadline > 0 then
      deadline := deadline - 1;
    end;
  end;
end;

function counting(deadline: deadline_t): boolean;
begin
  return !isundefined(deadline) & deadline > 0;
end;

-- A tick may come between any two edges. Every copy of the word counts down,
-- so a stale copy keeps the deadline it was written with.
rule "tick"
  counting(bank.deadline) | counting(ref_word.deadline)
  | counting(s1.data.deadline) | counting(s2.data.deadline)
  | counting(wb.word.deadline) | counting(h1.word.deadline)
  | counting(h2.word.deadline) | counting(probe_deadline)
==>
begin
  count_down(bank.deadline);
  count_down(ref_word.deadline);
  count_down(s1.data.deadline);
  count_down(s2.data.deadline);
  count_down(wb.word.deadline);
  count_down(h1.word.deadline);
  count_down(h2.word.deadline);
  count_down(probe_deadline);
end;

-- START

startstate "rings created"
begin
  ctx_enable := true;
  ctx_period := LONG;
  bank.prod := 0;
  bank.cons := 0;
  bank.count := 0;
  bank.armed := false;
  bank.deadline := 0;
  for ring: ring_t do
    timer_bits[ring] := false;
  end;
  ref_enable := true;
  ref_period := LONG;
  ref_word := bank;
  ref_running := false;

  undefine s0;
  s0.valid := false;
  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.valid := false;
  undefine wb;
  wb.valid := false;
  undefine h1;
  h1.valid := false;
  undefine h2;
  h2.valid := false;
  stall := false;
  out_count := 0;
  irq_count := 0;

  walk := 0;
  sweep_wait := 0;
  checking := false;
  undefine probe_deadline;
  held_valid := false;
  overdue := false;
end;

-- PROPERTIES

invariant "applied once"
  !(wb.valid & wb.ring = WORD_RING)
  -> bank = ref_word & timer_bits[WORD_RING] = ref_running;

invariant "context"
  !(s1.valid & s1.kind = INIT & s1.ring = WORD_RING)
  & !(s2.valid & s2.kind = INIT & s2.ring = WORD_RING)
  -> ctx_enable = ref_enable & ctx_period = ref_period;

invariant "one timer op per expiry"
  forall ring: ring_t do
    timer_op_count(ring) <= 1
  end;

invariant "a running timer belongs to an armed ring"
  ref_running -> ref_word.armed;
