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
as expired whatever its deadline reads. The RTL change is a patch
(``eco/timer_age.patch``) to a copy of the frozen RTL, and it reaches release
1.1's signed-off slice by a functional ECO. The top keeps its own database and
takes the new slice views and GDS.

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
which the first version of the change had and whose wires the ECO's router
could not fit beside the sweep.

Cost
----

Synthesis of the patched slice (make build/release_1_3/build/cqm_slice/synth/cqm_slice.v):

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
The ECO copies the fan-in cones of the 316 registers and two SRAM inputs whose
next state differs, 3,613 cells, and sweeps 1,265 dead gates of the old
cones. Where the new logic is proven equal to a net of release 1.1's netlist
whose cone the database still holds gate for gate, the database's net is
taken instead of a copy (386 nets), unless it would take more than 16 new
loads, such as the root of a reset tree. 3,530 more nets are proven equal but
not taken, because layout rebuilt or rebuffered their cones under the old
names: a first version that trusted the names alone gave 141 registers the
wrong next state, which the sign-off's equivalence check found.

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
the patched RTL, ``make age-sim-netlist`` on the slice's netlist after the ECO,
and ``make age-sim-fault`` on a copy of the patched RTL that ignores the age
(``eco/faults/overdue_ignored.patch``), where each must fail.
``make age-sim-released`` runs them on release 1.1's RTL, where each must fail
too. Every run of the slice testbench and of the top's testbench passes
unchanged on the patched RTL.

ECO
---

``make eco-1-3-cqm_slice`` brings the change into release 1.1's signed-off
slice database (``build/cqm_slice/final``) in one scripted stage
(``flow/functional_eco.tcl``, settings in ``flow/cqm_slice/eco_settings.tcl``):

#. Synthesis of the patched RTL copy, with release 1.1's script and
   constraints.
#. ``scripts/eco_patch`` compares the fan-in cone of every register, clock
   gate, SRAM input and output port in the old and the new synthesized
   netlists, from register outputs, ports and constants. A cone whose
   structure differs is judged by its function: by all values of its inputs
   where it has 20 or fewer, otherwise by a SAT miter of the two whole cones.
   Only the cones that differ in function are copied. Where a net of the new
   cone is proven equal to a net of the old netlist whose cone the database
   still holds, gate for gate by function, the database's net is taken.
#. The copied cells and the new flops (scan twins of the synthesized ones)
   are created, each new flop on its neighbour's scan enable net. The changed
   registers' data pins move to the new cones, and the gates that fed only the
   old cones are swept. A dead gate that reads a port's net stays, with its
   other inputs tied low by a new tie cell, so that the port's net keeps its
   pins and wires; the dead cone behind it goes. The flop that the new RTL
   dropped leaves its chain.
#. Each new flop goes into the nearest chain that is shorter than the target,
   in front of an existing flop, which keeps every chain on one shift clock,
   so no lockup latch is needed. The chain file is written again.
#. With every start cell fixed, a global placement of the new cells alone
   spreads them over the free sites beside their fanin and fanout, and the
   legalizer places them with the start cells locked. Placement blockages
   over the ports' wires on M1 and M2, a site and a half wider on each side,
   keep new cells from under them while new cells are placed, here and in
   the repair rounds. The new flops are then
   clustered by place, as the tree builder clusters sinks, into 16 groups of
   about 16 (at most 24, the tree builder's leaf size), and each group gets a
   new leaf buffer at its middle, of the master of the nearest leaf of the
   sweep's clock tree and on that leaf's parent net (Clock leaves, below).
   Repair then buffers the new nets and sizes the new cells, with every start
   cell and the clock tree dont_touch.
#. Only the nets whose pins changed lose their wires, and the router routes
   them, with the wires of the slice's port nets held fixed, since the top's
   release 1.1 routes end on them and the abstract gives each port the wire
   on its pin layer. The router goes on from its own wires for up to five
   calls while its count falls. Where it still leaves violations, the nets
   with a wire near a marker lose their wires and are routed again: near
   each marker's box widened by 1 um while at most 400 markers are left,
   else in each 5 um bin with a marker and 2 um round it. Port nets and the
   clock tree keep their wires there too. New wires stay under release 1.1's
   abstract: its obstructions leave a strip of 0.3 um open along the bottom
   and top edges on M3 to M6, and M6 above the SRAMs' row, where the top's
   wires run, so routing obstructions cover those parts of each layer except
   round the shapes that stay there. An ECO without them laid new M6 wires
   in the bottom strip, which the top's routing and LVS checks read as
   spacing faults and shorts against the top's own wires.
#. On extracted wires, a repair round mends setup, hold and slew where the
   change needs it, again only on new cells and the nets into them, and the
   changed nets are routed again. Fill and supply connections are restored.
#. The ECO's record (``eco_changes.txt``) lists every cell added and removed
   and every net routed again. ``make frozen-except`` writes the slice's
   ``[frozen]`` table from it.

The slice's views and GDS are then written from the ECO's database, and the
top's GDS is merged again with them (``make release-1-3-layout``). The top's
own database, DEF and cells are release 1.1's. ``make check-slice-abstract``
(``scripts/abstract_pins``) compares the new abstract with release 1.1's:
every pin must have the same shapes, and every obstruction on a metal or via
layer must lie inside one of release 1.1's, since the top's wires run where
that abstract left a layer open. ``make check-slice-abstract-fault`` shows it
failing on a pin rectangle moved by a track, on an obstruction planted in
the open strip along the bottom edge, and on a missing abstract.

Clock leaves
------------

The new flops hang on new leaf buffers, not on the start's leaves, which the
description of this release asked for. The start's ungated tree, which clocks
the sweep's maps, has 48 leaves of up to 24 sinks, each packed into a few
microns among other cells, and the 15 leaves that clock ``running_map`` beside
the sweep are full. Release 1.3's record (runs/release_1_3.rst) has the
attempts with start leaves: each new flop on the nearest leaf with fewer than
27 sinks (attempt 6) gave 160 ps of clock slew against 60 and 93 ps of port
skew against 50, and flop leaves of up to 30 sinks gave 200 ps and 68 ps,
because the leaves near the sweep fill first and the rest of the new flops
hang tens of microns from their leaf, whose long wire then slows the leaf
and the clock gates behind it. So each group of new flops gets a buffer of
the tree's own leaf master on the parent net of the nearest start leaf: the
start's leaves, their sinks and their places are unchanged, the parent nets
gain a sink each, and the ``[frozen]`` clock tree check lists the new buffers
with the new flops. A new leaf buffer beside each full start leaf (attempt 7)
failed as well, because the placer spread each buffer's flops far from it; the
buffers are therefore placed after the flops, at the middle of each group.

Sign-off
--------

``signoff/cqm_slice_1_3.toml`` includes the slice's locked limits, takes the
patched RTL and testbench and the ECO's layout, and has a ``[frozen]`` table
on release 1.1's final slice DEF that keeps the pins, the pin order, the
outline, the placement and the clock tree. Its ``except`` list, written from
the ECO's record, holds the 1,241 removed cells (the last ECO's) and the
256 new flops and 16 new leaf buffers, which are new sinks of the clock
tree. Its goals bound the cells added (at most
4,800: 3,613 copied, 256 flops and up to a quarter of the copied cells in
repair) and the nets routed again (at most 11,000: the 5,270 whose pins
changed and those of the router's crowded windows).
``signoff/braintree_cqm_1_3.toml`` takes the new slice views and GDS on the
top's own release 1.1 DEF. It has no ``[frozen]`` table, because with its
layout unchanged the start would be its final DEF itself.

The last ECO (attempt 16 in runs/release_1_3.rst, on a working tree at
commit 6034670) gives:

- ``cqm_slice_1_3``: every check passes but the goal on cells added and the
  record, which only a ``--record`` run writes: equivalence with the
  resynthesized RTL, the RTL proof, the ``[frozen]`` check, clocks (slew
  32.2 ps, port skew 28.8 ps), slack (setup +19.3 ps at SS, hold +0.1 ps at
  FF), routing, DRC, LVS, power (34.53 mW), IR, and 28 of 30 mutants. Cells
  added are 4,996 against the plan's 4,800, a goal that every attempt since
  the clock fix missed and that stays pending: the repair buffers the copied
  nets, which synthesis leaves unbuffered, with 727 cells at placement and
  about 300 more after routing.
- ``braintree_cqm_1_3``: LVS finds 4 shorts and routing 55 markers on M3,
  V3, M4 and M5, all within 0.4 um of the slices' bottom edge, between the
  top's wires and new slice wires in the strip that release 1.1's abstract
  leaves open. The ECO's routing obstructions keep the strips clear except
  within 0.1 um of the shapes already there, since nearer obstructions read
  as spacing faults against those shapes. ``make check-slice-abstract``
  fails on the same wires. Its other checks pass: setup +11.6 ps, hold
  +3.8 ps.
- The project's checks on the ECO's netlists pass: the stop runs on the
  slice's netlist, the four-state reset, BIST and shift simulations, flat
  timing across both levels (func setup +10.5 ps at SS, hold +1.4 ps at FF;
  shift hold +4.8 ps), shift IR (0.48% worst) and the SLVT share (5.8%).

Release 1.3 is therefore not signed off. A trial on release 1.1's slice
database, outside the flow, showed that obstructions given a minimum spacing
of their own (``setMinSpacing``) may come to 0.05 um of the shapes without
a router marker, which still leaves M3's next track free, while at 0.03 um
the router reports 7,452 end-of-line and corner markers. The next attempt
should therefore obstruct the top's own wires where they cross a slice,
taken from the top's release 1.1 DEF into the slice's coordinates for all
four slices, and run the top's sign-off first.
