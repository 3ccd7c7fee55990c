=============================
braintree-cqm model checking
=============================

We check the ring protocol and the slice's ring pipeline in Murphi, with one
model each in ``model/murphi``. ``ring_protocol.m`` follows a ring's events,
entries, interrupts and doorbells as messages between the slice, the top and
the host. ``ring_pipe.m`` follows the slice pipeline cycle by cycle, with its
tables, the stall, the forwarding, the bank read skip and the sweep. Both are
checked with rumur (Debian package ``rumur``). Its C output is compiled with
``gcc -O2 -mcx16`` and runs on 4 threads with deadlock detection on
(stuttering mode). Idle fields are undefined, so bubbles and empty queue slots
add no states, and a read of an undefined field is an error.

``make model`` builds both under ``build/murphi/`` and runs each with a time-out
of 5 minutes. It fails when a checker reports an error, does not print "No
error found", or runs out of time. ``make model-faults`` makes each planted
fault from its model with one sed edit, fails if the edit changes nothing, and
expects the checker to stop with the fault's own message. The faults run on
one thread, so the first error found is the same on every run. Neither target
runs in CI.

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
it from S0. The deadline of ring 0 passes in a rule of its own. The model
contains:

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
- the sweep, which visits one ring a cycle, probes a running ring on a free
  bank read port, holds at most one timer op, issues a timer op without a probe
  for a ring in flight, and takes an op slot for a probe that has waited for
  the wait limit
- events, arms, timer ops and ring inits with the rules of the interface
  specification (Ops), where each ring init flips the enable bit, so the ring
  is disabled and created again in turn
- a reference holding ring 0's state word, timer bit and enable, updated once
  per op in program order as the op leaves S2

Rings 0 and 2 share bank 0 and ring 1 is in bank 1. Only ring 0 carries a state
word. Rings 1 and 2 take events and timer ops only, and hold no word. Every
event on them writes an entry. Ring 1 is never armed and runs no timer. Each
event on ring 2 starts its timer, whose deadline passes at once, and a due
timer op fires. The forwarding compare is by ring, so a wrong match between
rings reaches ring 0 as an undefined word and is an error.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - rings
     - 3 (0 and 2 in bank 0, 1 in bank 1)
   * - ring 0
     - 1 entry, indices modulo 2, count threshold 2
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
     - as an op leaves S2, the word, timer bit, entry and interrupt it computed
       equal the reference applied to the same op
   * - applied once
     - invariant: with no ring 0 op in write-back, the bank word and the timer
       bit equal the reference
   * - context
     - invariant: with no ring init in S1 or S2, the context enable equals the
       reference
   * - bank read skip
     - a skipped op that S2 cannot serve by forwarding reads an undefined word
   * - probe reads the current word
     - a probe of ring 0 reads the reference word and timer bit
   * - one timer op per expiry
     - invariant: at most one timer op per ring is held or in S0 to S2
   * - no entry lost under stall
     - neither queue is pushed past its depth
   * - a running timer belongs to an armed ring
     - invariant on the reference
   * - no deadlock
     - rumur's deadlock detection

Results
=======

Both models pass. The times were taken with 4 threads on the shared 15-core
machine at a load average of 7 to 12.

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
     - 9,601,488
     - 64,785,067
     - 146 to 150 s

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
   * - ``probe_during_write_back``
     - a ring in write-back counts as not in flight
     - probe reads the current word
   * - ``sweep_repeats_timer_op``
     - the sweep does not pass over a ring whose timer op is on its way
     - one timer op per expiry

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
- the context fields other than enable
- ``now``, periods and deadline values. A per-ring flag says whether the
  deadline has passed, so a stale deadline in a probe is not modelled.
- the entry formatter content, the queues' contents (only their occupancy),
  the event buffer, the doorbell buffer and the configuration path. Any op can
  be offered in any cycle, within the priority rules.
- the interrupt queue depth (8 in the RTL) and the 16-cycle sweep wait, cut to
  1 each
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
7. A ring is in flight for the sweep while an op on it is in S0, S1, S2 or
   write-back.
8. The sweep passes over a ring whose timer op is held or in S0 to S2. In the
   model the sweep comes back to a ring within 3 cycles, and it runs during a
   stall. In the RTL the walker takes at least 256 cycles to come back and
   stands still during a stall, which gives the same result.
9. A held timer op goes ahead of events, and arms and ring inits may go ahead
   of it. Only a waiting probe takes an op slot.
10. The stall flag is computed from the occupancy at the end of the cycle,
    without the pop of the next cycle.

Differences from the RTL
========================

``cqm_mod_sweep`` probes every running ring, also a ring in flight, and holds a
timer op only when the probed deadline has passed. The model follows the plan
(Sweep) and never probes a ring in flight, but issues a timer op for it without
looking at the deadline. It therefore covers what S2 must do with an early
timer op, which is what a stale probe in the RTL produces. The claim in the RTL
that a stale word never hides an expiry rests on deadlines only moving later,
which the model does not cover because it has no deadline values.

The RTL probe takes a cycle to return its data, and its forced probe takes an
event slot, while the model decides in the cycle of the read and leaves the
forced slot empty.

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
   * - ``probe_during_write_back``: the sweep probes ring 0 while an arm that
       stopped its timer is in write-back
     - Ring armed with threshold 2, a period of 1 tick and ``TIMER_TICK`` of
       8. One event starts the timer, and a doorbell with arm and consumer
       index 0 follows 1 to 12 cycles later and fires, which stops the timer.
       The pair is repeated over 300 trials, each shifted by one cycle against
       the sweep. No timer interrupt may leave after the doorbell's interrupt,
       and every interrupt must match the reference model.
     - ``timers``
   * - ``sweep_repeats_timer_op``: the sweep reaches ring 2 again while its
       timer op is still in the pipeline and holds a second one
     - Ring armed with threshold 128 and a period of 1 tick. Once the deadline
       has passed, both write ports and ``irq_ready`` held low for 600 cycles
       while another ring of the slice streams events. Exactly one timer
       interrupt for the expiry, and an assertion in the slice that at most one
       timer op per ring is held or in S0 to S2.
     - ``timers``
