Release 1.3: timers through stops of any length
===============================================

The slice's sweep decides that a moderation timer has expired when its 16-bit
deadline lies less than 2^15 ticks behind ``now``. A deadline that has passed by
2^15 ticks or more reads as not yet passed, so a timer that falls due while the
walker cannot reach it fires up to 2^15 ticks late, or, past 2^16 ticks, at a
time that depends on the stop's length modulo 2^16. Releases 1.1 and 1.2 state
this as a limit of the Timer bound (stalls and quiesce shorter than 2^15 ticks,
33 ms at the reset value of ``TIMER_TICK``). Drivers need the bound with no
limit on the length of a stop, because firmware holds quiesce across a function
reset or a migration and a host can withhold write credits for that long.

Release 1.3 keeps an age of two bits for each running timer, which advances
with ``now`` whether the walker moves or not, and takes a timer of two epochs
as expired whatever its deadline reads. The slice's RTL change is a patch
(``eco/timer_age.patch``) that make applies to a copy of the frozen RTL
(``build/patched``). Release 1.3 also mends the top's compares of wrapping
counts and its APB answer under a core reset (Count windows in the top,
below). Both levels are laid out again from these sources.

The failing case
----------------

With a tick every cycle, a ring's timer starts with a period of 128 ticks in
tick t0, so its deadline is t0 + 128. The slice is quiesced at t0 + 1 for
33,000 cycles. When the walker comes to the ring after quiesce falls,
``now - deadline`` is 32,873 or more, which reads as not passed in both the
probe and the timer op's own check in S2. The timer fires only when the
difference wraps below 2^15 again, 32,684 cycles after quiesce fell (DR-31).
The directed run ``long_stop`` shows the same on release 1.1's RTL at stops of
32,700 cycles: there the stop and the walker's way to the ring add up to more
than 2^15 ticks, so the limit that releases 1.1 and 1.2 state (the stop alone
under 2^15 ticks) was not quite enough either.

Every way the walker stops while now advances
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - stop
     - walker
     - pipe
     - timers started during it
   * - quiesce (``CONTROL.quiesce``)
     - stands still
     - drains the ops already inside the slice and the top
     - yes, by events that drain, between stalls
   * - stall by a full output queue (host withholds write pops)
     - stands still, except the cycle after a probe
     - stands still
     - no
   * - stall by a full interrupt queue
     - as above
     - as above
     - no
   * - hold by the ring init sweep after reset
     - stands still
     - takes only the init ops
     - no, every timer is cleared
   * - hold by BIST (only when quiesced and idle)
     - stands still
     - stands still
     - no; BIST overwrites the state banks, and firmware creates the rings
       again after it clears quiesce
   * - a trickle of short stalls (a pop every few thousand cycles)
     - one ring per pop or less
     - one op per pop
     - yes
   * - a probe that waits for a bank port
     - up to 16 cycles a ring
     - runs
     - yes

The last two are no stop at all, but they slow the walker so far that a ring
can go unvisited for more than 2^15 ticks with no single long stop (DR-36).
``TIMER_TICK`` may be written during any of them, which changes only how fast
``now`` advances. A core reset clears ``now``, every timer and every age.

The fix
-------

An epoch is 2^13 ticks: the sweep counts one whenever ``now`` crosses a
multiple of 2^13. Beside ``running_map`` it keeps ``aged_map``, one bit for each
ring, and the two bits give the age of the ring's timer.

.. list-table::
   :header-rows: 1

   * - ``running_map``, ``aged_map``
     - timer
   * - 0, 0
     - none running
   * - 1, 0
     - started in the current epoch
   * - 1, 1
     - started in the previous epoch
   * - 0, 1
     - overdue: started two or more epochs ago

Each cycle and for each ring:

- A write-back that stops the timer (fire, ring init) sets 00.
- A write-back that starts a timer (running while the pair reads 00) sets 10.
- A write-back that leaves a timer running changes nothing, because only a
  start moves the deadline.
- Otherwise an epoch moves 10 to 11 and 11 to 01. 01 and 00 stay.

The pipe and the walker take a timer as running when the pair is not 00, a
value that an epoch never changes, and as expired when its deadline reads as
passed or the pair reads 01.

- Never early. A timer of age 01 has run at least 2^13 - 1 ticks, far more than
  the longest period of 128 ticks.
- Never late. A younger timer started at most 2^14 + 1 ticks ago (its age is
  written a cycle after S2 took ``now``), so ``now - deadline`` lies between
  -128 and 2^14 + 1, where the 16-bit compare reads it exactly. The ages
  advance with ``now`` in every cycle, so after a stop or a slow walk of any
  length every timer whose deadline has passed reads as expired at its next
  probe, and the walker reaches it within the bound's count of running cycles,
  as it does for a timer that falls due while the slice runs.
- The walker reads the age at its own ring when it checks a probe. The pipe
  reads the running bit and the age at the ring of the op in S2, in the cycle
  that the op leaves S2. The only result that the map can miss then is that
  of the op in write-back, in its first cycle there, and the running bit is
  forwarded from it as before. A timer that it starts reads as young, which it
  is, and one that it stops reads as not running.

Release 1.1 read the running bit in S1 and registered it. Reading it in S2
instead gives exactly the same bit (DR-41) and saves two 256-to-1 multiplexers,
which the first version of the change had and whose wires did not fit beside
the sweep in the ECO of release 1.1's slice.

Cost
----

Synthesis of the slice (``make synth-cqm_slice``):

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - flops
   * - release 1.1
     - 15,448
     - 5,778
   * - release 1.3
     - 17,636
     - 6,033

The change adds 256 flops (``aged_map``) and removes one (``s2_running``).
The slice then has 19 chains of 317 to 318 flops, within the limit of 320.

Test
----

The slice testbench's patch for release 1.3 (``eco/testbench_1_3.patch``,
applied after release 1.2's) adds three directed runs. Each counts the bound
as the ``timers`` run does, with stalled and quiesced cycles left out, and
fails on a timer interrupt that comes before its deadline or outside the
bound. A tick comes every cycle.

.. list-table::
   :header-rows: 1

   * - run
     - trials
     - what it stops
   * - ``long_stop``
     - 18: quiesce, a full output queue and a full interrupt queue, each for
       32,700, 32,900, 65,400, 65,700, 100,000 and 140,000 cycles
     - timers of 1, 2 to 64 and 128 ticks started in the last cycles before
       the stop and in the first after it
   * - ``trickle``
     - 4: one write popped every 500, 4,000, 7,000 and 12,000 cycles from a
       full output queue
     - a 128-tick timer on a ring that gets one event in three, so that its
       ops follow each other in the pipe (DR-36)
   * - ``epoch_edge``
     - 27: a one-tick timer started two ticks before an epoch, its timer op
       held in S2 through the next epoch by a full output queue, and the
       alignment moved by a tick either way
     - the S2 check at ``now - deadline`` of exactly 2^15 (DR-37)

``make age-sim``, run in release 1.3's copy of the project, runs the three on
the patched RTL, ``make age-sim-netlist`` on the slice's final netlist,
and ``make age-sim-fault`` on a copy of the patched RTL that ignores the age
(``eco/faults/overdue_ignored.patch``), where each must fail.
``make age-sim-released`` runs them on release 1.1's RTL, where each must fail
too. Every run of the slice testbench and of the top's testbench passes
unchanged on the patched RTL.

Count windows in the top
------------------------

The top compares a slice's 16-bit wrapping counts (each entry's sequence
number in the crossbar, the accepted prefix, each interrupt's tag and the
fence's snapshot) within a window of 2^15. In releases 1.1 and 1.2 nothing
kept them there. With one write port held and the other running, the prefix
jumped past the held entry once the two lay 2^15 apart, so the interrupts
behind it left first and ``FENCE`` read 1 early. An interrupt that waited in
its slice's queue while 2^15 entries passed was never released, and a met
fence read 0 again 2^15 entries later (DR-43 to DR-45).

- The crossbar holds a slice's entries once 16,384 of them have been granted
  past its oldest entry not yet accepted, or past the tag of its head
  interrupt. Every compare then stays exact. The limit is reached only while
  a port is held, so throughput and latency are unchanged.
- Each fence count keeps its met flag until the next ``FENCE`` write.
- The APB bridge changes its answer only with the acknowledge toggle, in a
  core reset too, and takes the core reset through two flops (DR-46 to
  DR-48).
- The flow's check for unconstrained endpoints waives no slice pin (DR-49).

The ``held_ports`` run of the top-level testbench drives the four cases
(``fence_wrap``, ``fence_held``, ``irq_held_port``, ``irq_wait``). Each of
them fails on release 1.2's RTL and passes on release 1.3's.

Layout
------

Both levels are laid out again by the project's flow from the patched
sources. The slice's outline stays at the RTL freeze's 63.504 x 128.520 um,
now at 56.2% utilization at the floorplan. The functional ECO that first
brought the timer ages into release 1.1's slice is recorded in
runs/release_1_3.rst. Its scripts stay in the tree
(``flow/functional_eco.tcl``, ``flow/cqm_slice/eco_settings.tcl``,
``scripts/eco_patch``, ``scripts/frozen_except``, ``scripts/abstract_pins``,
``tools/release_1_3.mk``) and run at commit d6370c5, outside make signoff and
make test.

Sign-off
--------

On a build on this machine of commit ff9d947 (run record Release 1.3, New
layout), whole ``signoff run --record`` runs gave SIGNOFF PASS on
``cqm_slice`` (28 checks: setup +50.3 ps at SS, hold +7.4 ps at FF, 33.95 mW,
IR 0.31%, 28 of 30 mutants) and SIGNOFF PASS (29 checks) on ``braintree_cqm`` (setup
+40.9 ps, hold +4.5 ps, 187.88 mW, IR 1.51%, 26 of 30 mutants). Flat timing
across both levels passes (func setup +31.8 ps, hold +5.1 ps; shift hold
+5.1 ps), and so do the stop runs, the ``recreate`` run and the project's
simulations of the final netlists. The clean-checkout release run has not
been made.
