-- SIZES

const
  SIZE: 4;                  -- ring size in entries
  INDEX_MOD: 16;            -- free-running indices are kept modulo 4 * SIZE
  OUT_DEPTH: 2;             -- slice output queue (OUT_QUEUE_DEPTH)
  STAGE_DEPTH: 2;           -- output stage of each write port
  IRQ_DEPTH: 2;             -- slice interrupt queue
  DB_DEPTH: 4;              -- doorbell buffer of the slice

type
  index_t: 0..INDEX_MOD-1;
  distance_t: 0..INDEX_MOD-1;
  slot_t: 0..SIZE-1;
  port_t: 0..1;
  engine_t: 0..1;
  threshold_t: 1..2;
  count_t: 0..2;

  doorbell_t: record
    cons: index_t;
    arm: boolean;
  end;

  slot_content_t: record
    phase: 0..1;
    index: index_t;         -- producer index of the entry, undefined in zeroed memory
  end;

  host_mode_t: enum { POLLING, SLEEPING };

var
  -- ENGINES
  event_pending: array [engine_t] of boolean;

  -- RING CONTEXT AND STATE
  threshold: threshold_t;
  prod: index_t;
  cons: index_t;
  count: count_t;
  armed: boolean;
  timer_running: boolean;

  -- SLICE QUEUES
  out_queue: array [0..OUT_DEPTH-1] of index_t;      -- producer index of each entry
  out_count: 0..OUT_DEPTH;
  irq_queue: array [0..IRQ_DEPTH-1] of index_t;      -- interrupt tags
  irq_count: 0..IRQ_DEPTH;

  -- TOP
  stage: array [port_t] of array [0..STAGE_DEPTH-1] of index_t;
  stage_count: array [port_t] of 0..STAGE_DEPTH;
  irq_port_valid: boolean;
  irq_port_tag: index_t;
  db_queue: array [0..DB_DEPTH-1] of doorbell_t;
  db_count: 0..DB_DEPTH;

  -- HOST
  memory: array [slot_t] of slot_content_t;
  host_cons: index_t;
  host_mode: host_mode_t;
  last_doorbell: index_t;

-- INDEX ARITHMETIC

function distance(newer: index_t; older: index_t): distance_t;
begin
  return (newer + INDEX_MOD - older) % INDEX_MOD;
end;

function next_index(index: index_t): index_t;
begin
  return (index + 1) % INDEX_MOD;
end;

-- The inverse of the index bit at the ring size, so the first lap writes 1.
function phase_of(index: index_t): 0..1;
begin
  return 1 - (index / SIZE) % 2;
end;

function holds(index: index_t): boolean;
begin
  return memory[index % SIZE].phase = phase_of(index)
       & memory[index % SIZE].index = index;
end;

-- A tag counts the entries produced, so it covers every index below it.
function covered(tag: index_t; prefix: index_t): boolean;
begin
  assert distance(tag, prefix) <= SIZE | distance(prefix, tag) <= SIZE "tag near the prefix";
  return distance(prefix, tag) <= SIZE;
end;

-- TOP: ACCEPTED PREFIX

-- Entries leave the slice in order, so the oldest entry still held in an
-- output stage bounds the prefix. With both stages empty the prefix is the
-- count of entries taken from the slice.
function accepted_prefix(): index_t;
var
  prefix: index_t;
  oldest: distance_t;
begin
  prefix := (prod + INDEX_MOD - out_count) % INDEX_MOD;
  oldest := 0;
  for p: port_t do
    for k := 0 to STAGE_DEPTH-1 do
      if k < stage_count[p] & distance(prod, stage[p][k]) > oldest then
        oldest := distance(prod, stage[p][k]);
        prefix := stage[p][k];
      end;
    end;
  end;
  return prefix;
end;

-- SLICE OPS

procedure fire();
begin
  irq_queue[irq_count] := prod;
  irq_count := irq_count + 1;
  armed := false;
  count := 0;
  timer_running := false;
end;

function slice_can_serve(): boolean;
begin
  return out_count < OUT_DEPTH & irq_count < IRQ_DEPTH;
end;

procedure pop_doorbell();
begin
  for k := 0 to DB_DEPTH-1 do
    if k + 1 < db_count then
      db_queue[k] := db_queue[k+1];
    else
      undefine db_queue[k];
    end;
  end;
  db_count := db_count - 1;
end;

ruleset e: engine_t do

  rule "engine sends event"
    !event_pending[e]
  ==>
  begin
    event_pending[e] := true;
  end;

  rule "slice serves event"
    event_pending[e] & slice_can_serve()
  ==>
  begin
    event_pending[e] := false;

    if distance(prod, cons) < SIZE then
      out_queue[out_count] := prod;
      out_count := out_count + 1;
      prod := next_index(prod);
      if count < threshold then
        count := count + 1;
      end;

      if armed then
        if count >= threshold then
          fire();
        elsif !timer_running then
          timer_running := true;
        end;
      end;
    end;
  end;

end;

rule "slice serves doorbell"
  db_count > 0 & slice_can_serve()
==>
begin
  cons := db_queue[0].cons;
  if db_queue[0].arm then
    if prod != cons then
      fire();
    else
      armed := true;
    end;
  end;
  pop_doorbell();
end;

-- The sweep and the deadline compare are in the pipeline model. Here a
-- running timer may expire at any time.
rule "slice serves timer op"
  timer_running & slice_can_serve()
==>
begin
  timer_running := false;
  if armed then
    fire();
  end;
end;

-- CROSSBAR AND WRITE PORTS

ruleset p: port_t do

  rule "crossbar moves entry to port"
    out_count > 0 & stage_count[p] < STAGE_DEPTH
  ==>
  begin
    stage[p][stage_count[p]] := out_queue[0];
    stage_count[p] := stage_count[p] + 1;
    for k := 0 to OUT_DEPTH-1 do
      if k + 1 < out_count then
        out_queue[k] := out_queue[k+1];
      else
        undefine out_queue[k];
      end;
    end;
    out_count := out_count - 1;
  end;

  rule "write port accepts entry"
    stage_count[p] > 0
  ==>
  var
    index: index_t;
  begin
    index := stage[p][0];
    assert distance(index, host_cons) < SIZE "no overwrite";
    memory[index % SIZE].phase := phase_of(index);
    memory[index % SIZE].index := index;

    for k := 0 to STAGE_DEPTH-1 do
      if k + 1 < stage_count[p] then
        stage[p][k] := stage[p][k+1];
      else
        undefine stage[p][k];
      end;
    end;
    stage_count[p] := stage_count[p] - 1;
  end;

end;

-- INTERRUPT MERGE

rule "interrupt released"
  irq_count > 0 & !irq_port_valid & covered(irq_queue[0], accepted_prefix())
==>
begin
  irq_port_valid := true;
  irq_port_tag := irq_queue[0];
  for k := 0 to IRQ_DEPTH-1 do
    if k + 1 < irq_count then
      irq_queue[k] := irq_queue[k+1];
    else
      undefine irq_queue[k];
    end;
  end;
  irq_count := irq_count - 1;
end;

-- HOST DRIVER

rule "host takes interrupt"
  irq_port_valid
==>
var
  index: index_t;
begin
  if host_mode = POLLING then
    error "one interrupt per arm";
  end;

  assert distance(irq_port_tag, host_cons) <= SIZE "tag within the ring";
  for k := 0 to SIZE-1 do
    index := (host_cons + k) % INDEX_MOD;
    if k < distance(irq_port_tag, host_cons) then
      assert holds(index) "interrupt after its entries";
    end;
  end;

  host_mode := POLLING;
  irq_port_valid := false;
  undefine irq_port_tag;
end;

rule "host consumes entry"
  host_mode = POLLING & memory[host_cons % SIZE].phase = phase_of(host_cons)
==>
begin
  assert !isundefined(memory[host_cons % SIZE].index) "phase";
  assert memory[host_cons % SIZE].index = host_cons "data and order";
  host_cons := next_index(host_cons);
end;

rule "host writes consumer index"
  host_mode = POLLING & host_cons != last_doorbell & db_count < DB_DEPTH
==>
begin
  db_queue[db_count].cons := host_cons;
  db_queue[db_count].arm := false;
  db_count := db_count + 1;
  last_doorbell := host_cons;
end;

rule "host arms ring and sleeps"
  host_mode = POLLING & db_count < DB_DEPTH
==>
begin
  db_queue[db_count].cons := host_cons;
  db_queue[db_count].arm := true;
  db_count := db_count + 1;
  last_doorbell := host_cons;
  host_mode := SLEEPING;
end;

-- START

ruleset t: threshold_t do
  startstate "ring created"
  begin
    for e: engine_t do
      event_pending[e] := false;
    end;

    threshold := t;
    prod := 0;
    cons := 0;
    count := 0;
    armed := false;
    timer_running := false;

    undefine out_queue;
    out_count := 0;
    undefine irq_queue;
    irq_count := 0;

    undefine stage;
    for p: port_t do
      stage_count[p] := 0;
    end;
    irq_port_valid := false;
    undefine irq_port_tag;
    undefine db_queue;
    db_count := 0;

    undefine memory;
    for s: slot_t do
      memory[s].phase := 0;
    end;
    host_cons := 0;
    host_mode := POLLING;
    last_doorbell := 0;
  end;
end;

-- PROPERTIES

invariant "ring holds at most its size"
  distance(prod, host_cons) <= SIZE & distance(prod, cons) <= SIZE;

invariant "no lost wakeup"
  (host_mode = SLEEPING
   & !event_pending[0] & !event_pending[1]
   & db_count = 0 & !timer_running
   & out_count = 0 & stage_count[0] = 0 & stage_count[1] = 0
   & irq_count = 0 & !irq_port_valid)
  -> (armed & host_cons = prod);
