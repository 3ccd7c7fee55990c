Release 1.2: the timer bound without exception
==============================================

Release 1.1's interface specification (Timer bound) allows one exception: after
a ring is re-created with a shorter timer period, its first expiry may come one
round of the sweep later than the bound, because a probe within three cycles of
the ring init can read the old, later deadline and pass over the ring. Drivers
that size interrupt moderation need the bound without that exception.

We planned the change as a functional ECO of the slice's sweep. Working the case
through cycle by cycle showed that release 1.1's RTL already meets the bound in
it: the stale probe does pass over the ring, but always before the new deadline
can pass, so the next visit finds the expiry as in any other case. Release 1.2
therefore removes the exception from the specification, adds a directed test
for the case, and changes no RTL, netlist or layout. This note gives the
analysis, the test and what it means for the ECO that was planned.

Pipeline timing
---------------

All cycles below are core cycles of one slice, numbered from the cycle in which
the ring init of ring X is taken in S0 (cycle c). The state bank returns the old
word when one address is read and written at one edge.

.. list-table::
   :header-rows: 1

   * - op
     - S0
     - S2 (result computed)
     - bank word and timer bit written at the end of
   * - ring init (configuration write of the context's high word)
     - c
     - c + 2
     - c + 3
   * - doorbell with arm
     - c + 1 at the earliest
     - c + 3
     - c + 4
   * - event that starts the new timer
     - c + 2 at the earliest
     - c + 4
     - c + 5

A ring init clears ``armed``, ``running`` and the deadline. An event starts a
timer only on an armed ring, so the new timer needs a doorbell with arm between
the init and the event. The event computes its deadline in S2 as ``now`` plus
the period (at least one tick), using ``now`` of the cycle in which it leaves
S2.

A probe of X reads the bank in cycle p, when the timer bitmap shows X running,
and compares the deadline it read with ``now`` in cycle p + 1 (the check).

The case, cycle by cycle
------------------------

.. list-table::
   :header-rows: 1

   * - probe read p
     - word read
     - timer bit at p
     - outcome
   * - c - 1 or earlier
     - current (the init is not taken yet)
     - 1 (old timer)
     - passes over, correctly, unless the old deadline has passed
   * - c to c + 3
     - stale: the old word with the old, later deadline
     - 1 (old timer)
     - passes over at the check, in cycle c + 1 to c + 4
   * - c + 4 to c + 5
     - no probe
     - 0 (the init's write-back)
     - the walker takes X as idle and moves on
   * - c + 6 or later
     - the new word, or one with an earlier deadline
     - 1 once the event's write-back is in (from c + 6 with the event at
       c + 2)
     - probes as in normal operation

The stale pass-over ends at the latest in cycle c + 4. A check in c + 1 to
c + 3 compares the old deadline with ``now`` of its own cycle, and the new
deadline is computed in S2 no earlier than c + 4 (c + 3 even if a new timer
needed no arm), at least one tick after ``now`` of that cycle, so it has not
passed at the check. A check in c + 4 finds the timer bit already cleared by
the init's write-back and takes X as idle. The walker comes back to X within
one round, and the bound already allows a deadline that passes just after the
walker has left a ring. The pass-over in cycles c + 4 and c + 5, on a timer bit
that has not caught up with the new timer, is the same as after any other
timer start, and is also within the bound.

Release 1.1's exception therefore never applies. It was written from the stale
read alone, without the timing of the new timer's start and of the timer bit.

The pipeline's Murphi model was extended to two periods (``ring_pipe_period.m``,
``make model-period``), with a ring init that may create the ring again,
enabled, with the short period while its old, long timer runs. Its cover of a
probe that passes over the ring on a stale word later than the new deadline
is reached, and its assertions that a stale probe hides no expiry and that no
expiry is missed hold (braintree-cqm model checking, Two timer periods). The
model also holds with a ring init that leaves the ring armed, so the arm is not
what protects the case: the timer bit and the new deadline's timing are.

Other ops and conditions
------------------------

.. list-table::
   :header-rows: 1

   * - op or condition
     - effect on the deadline or running bit
     - effect on the case
   * - event on an armed ring with no timer
     - starts the timer, deadline now plus period
     - the new timer's start, above
   * - event that reaches the threshold, doorbell that fires, timer op that fires
     - clears running
     - a stale word can only hold an earlier deadline, so the probe asks early
       and the timer op's own check in S2 decides
   * - ring init
     - clears running and the deadline
     - the case above
   * - timer op held for the old timer when the init comes
     - none, because S2 sees the init's result (running clear)
     - the walker moves on and finds the new timer on its next visit
   * - probe waiting up to 16 cycles for a port
     - none
     - a ring init takes no bank read, so it frees the port and the waiting
       probe is granted in the init's own cycle (p = c). The rest is as above.
       If the init's write-back comes first, the walker takes X as idle.
   * - stall (output or interrupt queue full)
     - none until the pipeline moves
     - the walker starts no probe during a stall, a check under way still
       ends, and the event computes its deadline only when it leaves S2 after
       the stall, so the deadline is still later than the check
   * - quiesce
     - none
     - clears a probe under way without its check, and the walker probes X
       again after quiesce falls, on the current word
   * - reset of the core domain
     - clears every word by the init sweep
     - no timer survives, and the sweep starts again at ring 0

Change
------

No RTL change is needed, so there is no patched unit to synthesize, no cell
or flop is added, and there is no layout ECO: release 1.2's netlists and
layouts are release 1.1's. The ECO flow that a change would have used (new
logic placed beside its fanin, incremental routing of the changed nets, a new
scan flop on an existing chain) was not built.

Release 1.2 changes:

- the interface specification (Timer bound), which holds with no exception
- the plan (Sweep), which gives the analysis above in short
- the testbench, as patches in ``eco/`` that make applies to a copy, because
  ``rtl/`` and ``tb/`` are frozen at release 1.1. The scoreboard of the
  top-level testbench no longer doubles the bound after a ring init that
  shortens the period, and the slice testbench has a directed test of the
  case (``recreate``).

Directed test
-------------

The ``recreate`` run of the slice testbench re-creates ring 40, whose timer of
128 ticks is running, with a period of one tick, arms it and sends it the event
that starts the new timer. After a reset the sweep stands at ring 0 until
quiesce falls and then moves one ring a cycle, so it probes ring 40 39 cycles
later. The run has two halves.

- Without a stream, the ring init, the arm and the event are offered in one
  cycle. The slice takes them in three successive cycles (c, c + 1 and c + 2),
  the earliest a new timer can start, and the event is in S2 in cycle c + 4.
  The tick that passes the new deadline comes in that cycle or one or two
  later. The init is offered on each cycle from four before to six after the
  probe, which is 33 trials.
- With a stream, rings 42 and 44, which share ring 40's state bank, take an
  event in turn every cycle, so the probe waits for its forced slot at 55
  cycles. The init is offered from four before to six after that probe, and
  the tick comes one to four cycles after the ring's entry has reached the
  write port, which is 44 trials.

Each timer interrupt must arrive within the bound (261 + 2R cycles, or 261 +
18R under the stream) with no exception.

The probe and S2 cycles follow from the sweep's and the pipeline's timing. We
confirmed them once in a scratch copy of the testbench that traced the probe of
ring 40, the ops in S0 and the event in S2, which a committed testbench may not
do. Without the stream, the init landed on each cycle from three before to six
after the probe (four before clears the timer bit first, and the walker takes
the ring as idle), the event was in S2 four cycles after the init, and the tick
came in the S2 cycle or up to two after it. With the stream, an init up to four
cycles before the forced probe was probed in its own cycle, and the others
landed zero to six cycles after it.

.. list-table:: Results of the recreate run (``make recreate-sim`` and ``make SIM_STAGE=final recreate-sim-netlist``)
   :header-rows: 1

   * - condition
     - trials
     - latest interrupt after the deadline tick (cycles), RTL and final netlist
     - bound (cycles)
   * - no event stream
     - 33
     - 261
     - 264
   * - stream on the probed bank
     - 44
     - 263
     - 280

The bench counts from the cycle after the tick, and its window closes two
cycles after the bound, because the tick is taken at the next edge and the
interrupt queue's registered head shows an interrupt a cycle after it enters.

The run passes on release 1.1's RTL, so it could not be seen to fail there. It
fails on a planted fault that makes a ring init keep the old timer (deadline
and running bit), which is the effect the exception described (``make
recreate-sim-fault``), and every other run of both testbenches passes on the
patched copy.

Review
------

The note and the test were given, with the requirements, to a reviewer who had
no part in them, to break with concrete cases. The reviewer simulated the case
with the ops at the ports in successive cycles and a tick forced into the
event's S2 cycle, for 301 starting positions of the walker, and found no
sequence in which a re-created ring misses the bound. The worst case found was
the pass-over on a timer bit that has not caught up, as after any timer start:
260 + 2R cycles from the tick to the queue, against 261 + 2R. The findings are
DR-30 to DR-35 of the design review. Two of them change the specification:

- R is now the largest number of timers running from the tick to the
  interrupt (DR-30).
- Stalls and quiesce must last less than 2^15 ticks, because a deadline
  passed by that much reads as not yet passed (DR-31). That limit was in
  release 1.1 too, and removing it needs an RTL change, so it stays open.

What stays open
---------------

- The bound's limit on stalls and quiesce of 2^15 ticks or more (DR-31).
- The walker's comment in ``cqm_mod_sweep`` still states release 1.1's
  exception, because the RTL is frozen at release 1.1 (DR-35).
- The directed test could not be seen failing on release 1.1's RTL, which
  meets the bound in the case.
