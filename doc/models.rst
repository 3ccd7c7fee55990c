=============================
braintree-cqm model checking
=============================

We check the ring protocol and the slice's ring pipeline in Murphi, with one
model each in ``model/murphi``. ``ring_protocol.m`` follows a ring's events,
entries, interrupts and doorbells as messages between the slice, the top and
the host. ``ring_pipe.m`` follows the slice pipeline cycle by cycle, with its
tables, the stall, the forwarding, the bank read skip and the sweep, and
``ring_pipe_period.m`` is a variant of it with two timer periods (Two timer
periods, below). All are checked with rumur (Debian package ``rumur``). Its C output is compiled with
``gcc -O2 -mcx16`` and runs on 4 threads with deadlock detection on
(stuttering mode). Idle fields are undefined, so bubbles and empty queue slots
add no states, and a read of an undefined field is an error.

``make model`` builds both under ``build/murphi/`` and runs each with a time-out
of 5 minutes. It fails when a checker reports an error, does not print "No
error found", or runs out of time. ``make model-faults`` makes each planted
fault from its model with one sed edit, fails if the edit changes nothing, and
expects the checker to stop with the fault's own message. The faults run on
one thread, so the first error found is the same on every run, and have a
time-out of 10 minutes because the deepest take about 5 on one thread. A cover
property that is never reached is an error too. Neither target runs in CI.

Ring protocol model
===================

Every step of this model is atomic. It contains:

- two engines, each with at most one event pending, which the slice takes in
  either order
- one ring, whose ops (event, doorbell with or without arm, timer op) the slice
  serves in any order and only when its output queue and interrupt queue have
  room, as the stall gives
- the slice's output queue, the crossbar that moves its head to either write
  port, and each port's output stage, which the host accepts at any time
- the slice's interrupt queue, the merge that releases its head once the
  accepted prefix has reached the tag, and the ``irq`` port register
- the doorbell buffer
- the host memory, holding phase and producer index in each slot, and a host
  driver that polls, takes entries by phase, writes consumer-index doorbells,
  and arms the ring and sleeps until an interrupt

A running timer may expire at any time. The sweep and the deadline compare are
in the pipeline model.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - ring
     - 4 entries, count threshold 1 or 2 (one start state each)
   * - indices and tags
     - modulo 16
   * - output queue, each output stage, interrupt queue
     - 2 entries each
   * - doorbell buffer
     - 4 entries

.. list-table::
   :header-rows: 1

   * - check
     - how it is expressed
   * - no overwrite
     - when a port accepts an entry, the host has consumed the slot's previous
       entry
   * - data and order
     - the host takes a slot by its phase, and its producer index must equal
       the host's consumer index, so every entry is read once and in order
   * - phase
     - the host never takes zeroed memory as an entry
   * - interrupt after its entries
     - when the host takes an interrupt, every entry below its tag is in memory
   * - one interrupt per arm
     - an interrupt that reaches a polling host is an error
   * - no lost wakeup
     - invariant: in a quiescent state (nothing pending, queued or running)
       with the host asleep, the ring is armed and the host has consumed every
       entry
   * - no deadlock
     - rumur's deadlock detection

Pipeline model
==============

One rule is one ``core_clk`` edge. Its parameters are the environment's inputs:
the op that enters S0, whether the crossbar pops the output queue, whether the
merge pops the interrupt queue, and the consumer index of an arm that leaves S2.
Nothing before S2 uses that index, so choosing it there is the same as carrying
it from S0. A timer tick is a rule of its own and can come between any two
edges. The model contains:

- the context RAM (enable field), the state word in its bank and the timer
  bitmap
- S0, S1, S2, the write-back stage with the formatter, and the two results
  written before it
- the bank read at the edge at which the op leaves S0, returning the old word
  when the same address is written at that edge
- S1 keeping its data while stalled, and S2 taking the youngest of the
  write-back result and the two written results on a ring match
- the timer bit read from the bitmap as the op leaves S1, written back and
  forwarded with the word, as ``cqm_ring_pipe`` does
- the bank read skip for an op on the same ring as the op in S1, which leaves
  the op's data undefined
- the stall of S0 to the formatter on a registered flag, set when the output
  queue or the interrupt queue will be full in the next cycle
- the sweep of ``cqm_mod_sweep``, described below
- events, arms, timer ops and ring inits with the rules of the interface
  specification (Ops), where each ring init flips the enable bit, so the ring
  is disabled and created again in turn
- a reference holding ring 0's state word, timer bit and enable, updated once
  per op in program order as the op leaves S2

The deadline is a field of the state word, kept as the number of ticks left
until it passes. The period is 1 tick, so an event that starts the timer
writes 1 and the next tick makes it 0. A tick counts down every copy of the
word: the bank, the data in S1 and S2, the result in write-back, the two
written results, the probe's data and the reference. A stale copy therefore
keeps the deadline it was written with, and it is older than the current one
when the timer has stopped and started again since. A stopped timer leaves its
deadline in the word, and ring init writes 0, which counts as passed.

The sweep walks the three rings in turn. A ring whose timer bit is clear takes
one cycle. A running ring is probed whether an op on it is in flight or not.
The probe reads the bank at an edge at which the op leaving S0 does not read
the same bank, and the check in the next cycle compares the deadline it read
with the ticks of that cycle and reads the timer bit again. When the bit is
set and the deadline has passed, the sweep holds a timer op, which takes S0
ahead of events, and the walker moves on as the op leaves S0. Otherwise the
walker moves on at once. A probe that has waited for the wait limit keeps
events out of S0 until it reads, while arms and ring inits can still take the
slot. The walker stands still during a stall, but a check under way still ends
and may leave a timer op held.

Rings 0 and 2 share bank 0 and ring 1 is in bank 1. Only ring 0 carries a state
word. Rings 1 and 2 take events and timer ops only, and hold no word. Every
event on them writes an entry. Ring 1 is never armed and runs no timer. Each
event on ring 2 starts its timer, whose deadline has passed by the time the
sweep reads it, and a timer op for a running timer fires. The forwarding
compare is by ring, so a wrong match between rings reaches ring 0 as an
undefined word and is an error.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - rings
     - 3 (0 and 2 in bank 0, 1 in bank 1), all of them in the sweep
   * - ring 0
     - 1 entry, indices modulo 2, count threshold 2, timer period 1 tick
   * - output queue (``OUT_QUEUE_DEPTH``)
     - 2 entries
   * - interrupt queue
     - 1 entry
   * - sweep wait limit
     - 1 cycle

.. list-table::
   :header-rows: 1

   * - check
     - how it is expressed
   * - data
     - as an op leaves S2, the word with its deadline, the timer bit, entry and
       interrupt it computed equal the reference applied to the same op
   * - applied once
     - invariant: with no ring 0 op in write-back, the bank word and the timer
       bit equal the reference
   * - context
     - invariant: with no ring init in S1 or S2, the context enable equals the
       reference
   * - bank read skip
     - a skipped op that S2 cannot serve by forwarding reads an undefined word
   * - stale probe hides no expiry
     - a check that finds ring 0's timer bit set and its probed deadline not
       passed finds the reference's deadline not passed either
   * - no missed expiry
     - the sweep passes over ring 0 at most once while the reference has its
       timer running and the deadline passed, so the expiry gets its timer op
       in the next round at the latest
   * - one timer op per expiry
     - invariant: at most one timer op per ring is held or in S0 to write-back
   * - a full ring under traffic still fires (DR-24)
     - cover: a timer op fires ring 0 while the ring is full, with an op on
       the ring ahead of it in write-back and an event on it behind in S1
   * - no entry lost under stall
     - neither queue is pushed past its depth
   * - a running timer belongs to an armed ring
     - invariant on the reference
   * - no deadlock
     - rumur's deadlock detection

Results
=======

Both models pass. The times were taken with 4 threads on the shared 15-core
machine at a load average of 4 to 12.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - ``ring_protocol.m``
     - 221,044
     - 1,005,432
     - 1 s
   * - ``ring_pipe.m``
     - 8,538,421
     - 61,673,886
     - 130 to 146 s

Both covers of the pipeline model are reached. A timer op fires a full ring
under traffic in 4,680 rule firings. The sweep passes over a due ring 0 in
73,224, always when the timer bit is still clear because the write-back of
the event that started the timer has not reached the bitmap, and a tick has
passed the deadline in the meantime. In the RTL this needs a period of 1 tick
and a tick at the edge after the event's S2. It costs one round of the sweep,
as a deadline that passes just after the walker's visit does, and the next
check catches it.

Every planted fault fails with its own check.

.. list-table::
   :header-rows: 1

   * - fault
     - edit
     - failing check
   * - ``release_on_count``
     - the merge compares the tag with the count of accepted entries
     - interrupt after its entries
   * - ``prefix_from_produced``
     - the accepted prefix starts from the slice's produced count
     - interrupt after its entries
   * - ``phase_not_inverted``
     - the phase is the index bit itself
     - phase
   * - ``arm_without_fire``
     - an arm with entries outstanding only arms the ring
     - no lost wakeup
   * - ``no_third_forward``
     - S2 ignores the oldest written result
     - data
   * - ``skip_across_bubbles``
     - the skip compares with the last op issued, across bubbles
     - bank read skip
   * - ``flag_without_irq_queue``
     - the stall flag looks at the output queue only
     - no entry lost under stall
   * - ``walker_moves_in_stall``
     - the walker moves and probes during a stall
     - one timer op per expiry
   * - ``pass_over_in_flight``
     - the sweep passes over a ring with an op in flight, as before DR-24
     - no missed expiry
   * - ``check_at_probe_time``
     - the probed deadline is compared with the ticks at the read, not at the
       check
     - stale probe hides no expiry

Two timer periods
=================

``ring_pipe_period.m`` is the pipeline model with two timer periods, long
(2 ticks) and short (1 tick), for the case that release 1.1's interface
specification excepted from the timer bound: a ring re-created with a shorter
period while its old timer runs. The context RAM and the ops carry the period
as they carry the enable, an event that starts the timer takes its op's
period, and the "context" invariant covers both. A ring init no longer flips
the enable. It picks, as it leaves S0, a disabled ring, an enabled one with the
long period or an enabled one with the short period, so that the ring can be
created again while it is enabled and its old timer runs. The other rules,
properties and covers are those of ``ring_pipe.m``.

The cover "stale probe later than a new deadline" is reached: a check passes
over ring 0 on a word whose deadline is later than the reference's running
timer. Its shortest witness is an arm and an event (a long timer), a ring init
with the short period, an arm and an event: the probe reads the bank while the
init is in write-back, and the check one cycle later finds the init's cleared
timer bit while the second event is in S2 starting the short timer. The
assertions that a stale probe hides no expiry and that no due ring is passed
over twice hold.

``make model-period`` runs it with a time-out of 40 minutes, apart from
``make model``, because its search is about five times the size of
``ring_pipe.m``'s. It passed with no error in 40,133,301 states and
372,477,770 rules fired, in 1,521 s on 4 threads beside a sign-off run. The
cover was hit 6,048 times, the due-ring pass-over 320,256 times and the full
ring firing under traffic 12,480 times. A variant whose ring init leaves the
ring armed also passed (no error in 40,092,214 states, 2,059 s on 3 threads,
in a run outside the make targets), so the arm that a new timer needs after a ring init
is not what protects the case. The planted faults of ``make model-faults`` are
made from ``ring_pipe.m`` only. Three of them took 776 to 2,087 s on one thread
when made from the two-period model, past their time-out, and each still
failed with its own message.

What the models leave out
=========================

The protocol model leaves out:

- other rings and slices, so an entry of one ring holding another ring's
  interrupt, the fence, ring init and re-creation are not checked here
- the pipeline latency, the sweep and deadlines, which the pipeline model has
- the entry content other than phase and producer index, and the address,
  function and vector
- the overflow bit, the drop counters, resets, APB and BIST
- the handshake rules of the ports, since a transfer is one step

The pipeline model leaves out:

- state words of rings 1 and 2, and arms, doorbells without arm and ring inits
  on them
- ring sizes above 1, count values above the threshold (the count saturates
  at 2 instead of 255), the overflow bit and the drop counters
- the context fields other than enable, so the period is always 1 tick and
  a ring re-created with a shorter period cannot occur. The two-period model
  above covers that case.
- the 16-bit ``now`` and its compare over half the range. Deadlines here never
  wrap, so a stall or quiesce of more than 2^15 ticks, after which the probe
  and S2 read a passed deadline as not yet due, is not covered.
- the no-missed-expiry check on ring 2, whose deadline passes at once. With it
  the model had over 11 million states and took about 3.5 minutes, too close
  to the time-out on a loaded machine.
- the entry formatter content, the queues' contents (only their occupancy),
  the event buffer, the doorbell buffer and the configuration path. Any op can
  be offered in any cycle, within the priority rules.
- the interrupt queue depth (8 in the RTL) and the 16-cycle sweep wait, cut to
  1 each
- 253 of the 256 rings of the walker, so it comes back to a ring after 3
  cycles without stall instead of 256
- quiesce, the init sweep, BIST and reset
- latency bounds, so the DR-02 bound is left to the ``timers`` run

Decisions
=========

The interface specification and the plan do not state the following. We took
them as below, and the models rely on them.

1. An entry accepted at ``wr0`` or ``wr1`` is taken as written to host memory.
   The host interface beyond the ports must not let an interrupt pass a write
   accepted before it.
2. The accepted prefix that releases an interrupt counts the entries that have
   left the slice (the top's own count), less those still in an output stage.
   It must not start from the slice's ``produced`` count, which includes the
   entries still in the slice. The fence's done test uses the same prefix. The
   protocol model has one ring and cannot tell the prefix from a count there.
3. "The count reaches the threshold" means the count after the increment is at
   least the threshold. A ring armed with its count already at the threshold
   fires on its next event.
4. Every op writes its state word back, including a dropped event, an ignored
   doorbell and a timer op that does nothing, so forwarding always has a
   result to take.
5. The bank read skip compares with the op in S1 only. An op behind a bubble
   always reads the bank.
6. A ring init reads neither the context nor the bank. It writes the context
   as it leaves S0, so later ops read the new context and no context forwarding
   is needed.
7. The probe's check compares the deadline with ``now`` of the check cycle,
   not of the read, and reads the timer bit again in that cycle.
8. The walker moves on from a ring as its timer op leaves S0. It comes back
   after 3 cycles without stall in the model and after at least 256 in the
   RTL. Either is enough, because the timer op has been written back before
   the next check of its ring reads the timer bit.
9. A held timer op goes ahead of events, and arms and ring inits may go ahead
   of it. A probe that has waited for the wait limit keeps events out of S0,
   and arms and ring inits can still take the slot.
10. The stall flag is computed from the occupancy at the end of the cycle,
    without the pop of the next cycle.

Differences from the RTL
========================

The pipeline model follows ``cqm_mod_sweep`` in the probe of rings in flight,
the check a cycle after the read, the single held timer op and the walker that
stands still during a stall. What differs is the size (3 rings in the walk and
a wait limit of 1 cycle) and the absence of quiesce, which in the RTL stops the
walker and drops a held timer op.

Counterexamples and bench scenarios
===================================

The models gave no counterexample against the design as described above. Each
counterexample came from a planted fault or from a reading of the
specification that we rejected, and each is a scenario for the testbench. The
offsets below are in op slots at S0. At the top level the bench sweeps the
issue time of the second op over enough cycles to cover them.

.. list-table::
   :header-rows: 1

   * - trace
     - scenario
     - run
   * - ``release_on_count``: entry 0 waits at port 0 while entry 1 is accepted
       at port 1, and the interrupt with tag 1 leaves on a count of 1
     - Ring armed with threshold 1 and ``wr0_ready`` and ``wr1_ready`` low.
       Two events to the ring, then one port released for 20 cycles before the
       other, in both orders. The interrupt must not leave before entry 0 has
       been accepted.
     - ``backpressure``
   * - ``prefix_from_produced``: an arm fires while entry 0 is still in the
       slice's output queue, and the interrupt leaves at once
     - Both write ports held not ready until 5 entries of one ring wait (4 in
       the output stages and one in the slice). A doorbell with arm and
       consumer index 0 fires at once. The interrupt must wait for the
       acceptance of all 5 entries.
     - ``backpressure``
   * - ``phase_not_inverted``: the host takes the zeroed slot 0 before any
       entry is written
     - Ring of 4 entries created on zeroed memory, 9 events with the host
       consuming in between. Phases must read 1 for entries 0 to 3, 0 for 4 to
       7 and 1 for entry 8, and a host polling by phase must not take a slot
       before its entry is written.
     - ``ring_init``
   * - ``arm_without_fire``: the host arms with entry 0 outstanding and sleeps
       with no interrupt
     - Threshold 128 and period 128 ticks. One event, then a doorbell with arm
       and consumer index 0. The interrupt must leave within 1,000 cycles of
       the doorbell, without another event.
     - ``doorbell``
   * - ``no_third_forward``: two events to one ring 3 slots apart, and the
       second reads the old word
     - Size 1 ring, no doorbell. Two events to the ring at offsets of 1 to 6
       slots, with idle slots or events to another ring of the slice in the
       gaps. The second event must be dropped as full and counted in
       ``DROP_FULL``, and only one entry written.
     - ``full_ring``
   * - ``skip_across_bubbles``: an event 4 slots behind the last op on its ring
       skips its bank read
     - The last scenario covers the event pair. In addition, an arm followed
       by an event on an empty ring at offsets of 1 to 6 slots (threshold 1).
       Every event must see the arm and fire.
     - ``doorbell``
   * - ``flag_without_irq_queue``: two arms fire in consecutive slots while
       the merge pops nothing, and the second finds the interrupt queue full
     - Twelve rings of one slice, each with an entry outstanding, so that the
       fires exceed the 8-entry interrupt queue and the merge registers.
       ``irq_ready`` held low, doorbells with arm to all twelve back to back,
       events to another ring meanwhile. After ``irq_ready`` rises every
       interrupt must arrive once in firing order, and every event must have
       its entry.
     - ``backpressure``
   * - ``walker_moves_in_stall``: the output queue fills while the timer op
       of ring 2 is in S2, and the walker goes round during the stall, probes
       ring 2 before the op is written back and holds a second one
     - Ring armed with threshold 128 and a period of 1 tick. Once the deadline
       has passed, both write ports and ``irq_ready`` held low for 600 cycles
       while another ring of the slice streams events. Exactly one timer
       interrupt for the expiry. The assertions in ``cqm_mod_sweep`` that the
       walker moves by one ring at a time and stands still during a stall must
       hold.
     - ``timers``
   * - ``pass_over_in_flight``: an event starts the timer of ring 0, and at
       the walker's next visit another event on the ring is in flight, so the
       due ring is passed over a second time
     - Ring of 8 entries armed with a short period and filled, then events
       to it on every cycle for longer than the timer bound. The timer
       interrupt must arrive within the bound, although every event is
       dropped and the ring is in flight at every probe.
     - ``timers``
   * - ``check_at_probe_time``: a tick passes ring 0's deadline between the
       probe's read and its check, and the check passes over the ring
     - Ring armed with threshold 2, a period of 1 tick and ``TIMER_TICK`` of
       1. One event starts the timer, repeated over 300 trials, each shifted
       by one cycle against the sweep. Every timer interrupt must arrive within
       the timer bound and match the reference model. A one-round delay after
       the tick is within the bound, so the run checks the probe at every
       phase rather than this fault alone.
     - ``timers``
