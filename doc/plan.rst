==================
braintree-cqm plan
==================

braintree-cqm is the completion and event-ring multiplexer of an SR-IOV RDMA
NIC. It takes completion records from the receive and transmit engines, maps
each record's queue to one of 1,024 event rings, writes a 64-byte entry into
that ring in host memory and raises moderated interrupts. One block serves 255
virtual functions and the physical function, with up to 2,048 queues per
engine. We build it in ASAP7 for a 1.0 GHz core clock.

What is seen at the ports and in the registers is given in the interface
specification.

Design
======

The design has two levels.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - own cells
     - SRAMs
   * - slice, hardened
     - ``cqm_slice``
     - ``u_slice0`` to ``u_slice3``
     - about 15,500
     - 3 each
   * - top
     - ``braintree_cqm``
     - 1
     - about 27,300
     - 3

The slice is hardened once and placed four times with no parameter override.
Slice s owns rings 256s to 256s+255 and sees only local ring numbers (8 bits).
The top maps queues to rings, steers each event to the slice that owns its
ring, merges the write requests of the slices onto two ports and their
interrupts onto one, and holds the registers and test control. The block
holds 15 SRAMs.

The core clock follows from the engines' rate. Minimum-size packets at 400 GbE
give each engine 595 M completions a second, which is 60% of one per cycle at
1.0 GHz. The block accepts two events a cycle when they go to different slices,
and one a cycle back to back into a single ring.

Sizes
-----

The cell counts in the table above come from synthesis and replace the first
estimates of 22,000 cells for the slice and 17,000 for the top's own logic. We
chose the slice's queue depth against the 22,000, with the slice synthesized at
each allowed ``OUT_QUEUE_DEPTH`` in the first placement run:

=====  ======  =====
depth  cells   flops
=====  ======  =====
2      12,764  4,908
3      13,928  5,284
4      15,001  5,660
=====  ======  =====

All three sustain one entry a cycle (design review, DR-17), so we build the
slice at depth 4, the size nearest the plan. After the later fixes the slice
synthesizes to about 15,460 cells with 5,778 flops, and the top's own logic to
about 27,300 cells with 9,545 flops, of which 9,539 are scan flops.

Placement adds buffers, mostly on the top's long record and write buses. The
first placement run placed about 16,100 standard cells in each slice and about
44,300 at the top, taps not counted. That is about 108,700 placed cells for the
block, against the requirement's estimate of about 105,000.

Function and units
==================

Top units
---------

In the order in which an event passes them:

- ``cqm_ingress`` (``u_ingress_rx``, ``u_ingress_tx``). Port register, lookup
  of the queue in the engine's 2048x39 map, and steering decode (slice from
  ring bits 9:8) into a 5-entry event FIFO. The oldest record sits in a head
  register with a 4-slot queue behind it, so the head leaves from flops to the
  four slices' transport registers. An unmapped event is dropped and counted.
  Nothing ahead of the FIFO stalls, because ``*_cmpl_ready`` comes from a
  register that counts the port register and the FIFO slots. A map access from
  the registers takes one lookup slot.
- ``cqm_steer``. For each slice, a round-robin between the two engines, an
  arbitration register and a transport register in the ingress strip that
  drives the slice's ``ev_`` port. The top holds one credit for each of the 6
  slots of a slice's event buffer, and ``ev_credit`` returns them.
- ``cqm_db_dist``. The doorbell port with a registered ``db_ready``, and a
  4-entry FIFO per slice. A doorbell whose FIFO is full holds the port.
- ``cqm_xbar``. The 4-to-2 crossbar onto ``wr0`` and ``wr1``. The match uses
  only registered state (each slice's ``wr_valid`` flop and each port's
  free-slot flops). Any two requesting slices are matched to the two ports in
  the same cycle, with rotating priority, and each granted slice is popped with
  ``wr_pop`` in that cycle while the port's output stage captures its head.
  Each port has two fixed slots, written only on capture. ``wrN_ready`` moves
  only the slot valid bits and pointers, and the port is a 2:1 select right
  after the slot flops. Each slot keeps its entry's slice and sequence number
  (the slice's grant count including itself). Sequence numbers, tags and the
  fence's snapshot are 16-bit wrapping counts, compared within 2^15 of each
  other. To keep them there, a slice's entries wait in the match once 16,384
  of them have been granted past its oldest entry not yet accepted, or past
  the tag of its head interrupt. This only happens while a write port or
  ``irq_ready`` is held, so it costs no throughput.
- ``cqm_irq_merge``. Takes the head interrupt of each slice. An interrupt with
  tag T is released only when every entry of its slice numbered up to T has
  been accepted. That holds when the slice's grant count has reached T and no
  output-stage slot of either port holds an entry of that slice numbered T or
  lower. Released interrupts are merged round-robin, the function's base from
  ``u_vec_base`` is added, and the result waits in the output register. The
  release flags are registered, so a given slice is popped at most every other
  cycle. A ``VEC_BASE`` write waits until no interrupt is in flight between
  the pick and the port. The fence snapshot and its comparison sit here too
  (``cqm_fence``), and each count's met flag is kept until the next
  ``FENCE`` write.
- ``cqm_apb_bridge`` and ``cqm_regs``. The APB slave on ``apb_clk``, a request
  and acknowledge handshake into the core domain with a sequence bit that the
  acknowledge echoes, the register file, the tick generator and the
  configuration bus to the maps, ``u_vec_base`` and the slices' ``cfg_`` ports.
- ``cqm_test_ctrl`` and ``cqm_top_bist``. Clock muxes, the three reset
  synchronizers (see Resets), one reset flop per slice, and BIST of the top's
  three SRAMs.

Slice units
-----------

- Event buffer of 6 entries, and a doorbell buffer behind the registered
  ``db_ready``.
- ``cqm_ring_pipe``. The ring pipeline below. It was designed first and is
  model-checked.
- ``cqm_entry_fmt``. Entry address (ring base plus slot times 64) and the
  512-bit entry. The phase bit is the inverse of producer index bit
  ``log2 size``, so the first lap after ring init writes 1 into zeroed memory.
- ``cqm_out_queue``. ``OUT_QUEUE_DEPTH`` write requests with a registered head,
  which drives ``wr_valid`` straight from its flop. The depth is the slice's
  sizing parameter (allowed 2 to 4, built at 4) and each entry is 376 flops. A
  depth of 1 cannot sustain one entry a cycle behind a registered full flag.
- ``cqm_irq_queue``. Eight interrupts (function, vector offset, tag) with a
  registered head. Because the top pops a slice at most every other cycle, the
  eight entries absorb a burst of about 16 threshold interrupts at one a cycle.
- ``cqm_mod_sweep``. The moderation timer sweep and its 256-bit map of running
  timers.
- ``cqm_slice_cfg`` and the slice BIST controller. Context and state access for
  the registers, the drop counters, the init sweep and BIST of the three SRAMs.

Every SRAM sits in a wrapper with its BIST mux (``cqm_sram_*``). The top's
BIST engine is far from its RAMs, so the top's wrappers register the BIST
request and the read data next to each RAM, one cycle each way. The March
engine takes the read latency as a parameter (3 at the top, 1 in the slice).
Clock gates, clock muxes, synchronizers and reset synchronizers are each behind
a wrapper (``cqm_clock_gate``, ``cqm_clock_mux``, ``cqm_sync``,
``cqm_reset_sync``).

Ring pipeline
-------------

The slice serves one op a cycle. Ring r keeps its context in ``u_ctx`` and its
state word in bank r[0] (``u_state0`` or ``u_state1``) at address r[7:1]. Both
word layouts are in the interface specification (Event path).

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S0
     - Op select. Drives the context address and the bank read address. A ring
       init writes the context in this cycle.
   * - S1
     - RAM read data registered. The SRAM clock-to-output leaves no time to use
       it in the same cycle.
   * - S2
     - Pointer loop. Compares with the results in flight, selects the
       youngest, applies the op, decides the interrupt and registers the
       result. Entry and interrupt counts (``produced``, ``irq_count``) advance
       here.
   * - write-back
     - Result written through the bank write port.
   * - formatter
     - Entry address and data, then the output queue and interrupt queue.

The bank read of an op cannot see the writes of the three ops ahead of it. The
nearest one is in write-back when the op reaches S2. The two before it wrote in
the cycle of the op's read and in the cycle after, and our regfile model
returns the old word on a read during a write to the same address. S2 compares
the op's ring with those three results and takes the youngest match. An op on
the same ring as the op just ahead of it skips its bank read, since S2 forwards
anyway, and leaves the read port to the sweep.

The loop (compare, select, increment with wrap, register) is one cycle by
design. Its forwarding fanout is where SLVT cells go first.

The output queue and the interrupt queue each give a registered flag saying
that they cannot take an entry next cycle. Either flag stalls everything from
S0 to the formatter. S1 keeps its RAM data, and the forwarding compare covers
the writes that the held data missed. No entry is dropped at a full queue.

Ops are taken in this order of priority:

1. configuration ops from ``cfg_``, which are ring init (a context write) and
   reads of a context or state word
2. doorbells, with or without arm
3. timer ops from the sweep
4. events

Ops other than events are rare, and each costs one event slot of its slice. The
throughput targets hold for event streams with none of them due.

Sweep
-----

``cqm_mod_sweep`` keeps the map of running timers, their ages and a 16-bit
count of ticks (``now``). It walks the 256 rings in turn and probes every
running ring, in flight or not:

- The probe reads the ring's state word through the bank read port in a cycle
  in which no op reads that bank. A probe that has found no free port for 16
  cycles takes one op slot ahead of events.
- A probe may read a word whose write-back is still in flight. Within one
  timer a deadline only moves later, so a stale word can ask for a timer op
  early but never misses an expiry. A ring init clears the timer, and a probe
  in the three cycles before its write-back reads the old word and may pass
  over the ring. The new timer needs a doorbell with arm and then an event,
  whose deadline is computed in S2 no earlier than that probe's check, so the
  new deadline has not passed when the walker moves on.
- A timer op is issued only when the probe shows the deadline passed, and the
  sweep holds at most one. The op's armed and deadline checks in S2 decide, so
  an early op changes nothing.
- The walker stands still while the pipeline is stalled, and quiesce stops it.
- Each running timer has an age of two bits (``running_map``, ``aged_map``),
  which advances at every epoch of 2^13 ticks, walker or not. A timer two
  epochs old is expired whatever its deadline reads, and a younger one is
  judged by the 16-bit compare, which is exact for it. The walker reads the
  age at its ring, and the pipe reads the running bit and the age at the ring
  of the op in S2 (release 1.3; Release 1.3: timers through stops of any
  length, The fix).

The walker spends one cycle on a ring with no timer and at most three on a
running one (probe, check and timer op), and a timer op reaches the interrupt
queue about five cycles after it is taken. An event stream that reads the
probed bank every cycle adds up to 16 cycles of waiting for each running ring.
These give the timer bound of the interface specification (Timer bound). In
release 1.3 it holds for stops of any length. Releases 1.1 and 1.2 have no
ages, and there it holds while every ring is visited less than 2^15 ticks
after its deadline.
Release 1.1's specification also excepted the first expiry after a ring init
that shortens the period. Release 1.1's RTL, which
release 1.2 keeps, meets the bound there as well (Release 1.2: the timer bound
without exception, The case, cycle by cycle).

A timer op is taken only for a timer that is due, so timers that are not due
cost an event stream no slots (design review, DR-27).

Ordering
--------

- Events of one engine reach a ring in arrival order. Events of the two engines
  that meet on one slice in one cycle are ordered by the round-robin, which the
  interface specification leaves free.
- An op sees the effect of every earlier op on its ring, through forwarding.
- Entries of one ring leave their slice in producer order but may use either
  write port, so the host must rely on the phase bit and not on arrival order.
- An interrupt leaves only after every entry of its slice numbered up to its
  tag has been accepted. An entry held at one port therefore holds the later
  interrupts of its slice, including those of other rings. We keep this,
  because releasing by ring would need a tag per ring in the top.
- Interrupts of one slice leave in firing order. Those of different slices are
  merged round-robin, in a free order.
- Configuration against traffic and the fence follow the interface
  specification (Ordering of configuration and traffic, Fence).

Memories
========

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - words x bits
     - ports
     - level
     - size (um)
     - area (um2)
   * - ``u_map_rx``, ``u_map_tx``
     - ``fakeram7_2048x39``
     - 2048 x 39
     - 1RW
     - top
     - 20.33 x 166.60
     - 3,387 each
   * - ``u_vec_base``
     - ``fakeram7_256x32``
     - 256 x 32
     - 1RW
     - top
     - 8.36 x 42.00
     - 351
   * - ``u_ctx``
     - ``fakeram_256x64``
     - 256 x 64
     - 1RW
     - slice
     - 16.72 x 42.00
     - 702
   * - ``u_state0``, ``u_state1``
     - ``fakeregfile_128x64``
     - 128 x 64
     - 1R1W
     - slice
     - 8.36 x 33.60
     - 281 each

A slice holds 1,264 um2 of SRAM and the top 7,125 um2. All pins are on the
macro's west edge in M4, and the macros obstruct M1 to M4.

- Read data is registered in the macro and valid in the cycle after the read.
- The kit's model of the fakeregfile has the wrong ports, so we use our own
  models of all four masters with the kit's pin names. On the regfile a read
  during a write to the same address returns the old word.
- A configuration write to a 1RW table takes one lookup or op slot.
- All SRAM views are typical only. Paths through an SRAM carry a 10% derate on
  top of OCV, and their timing figures are estimates.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - mode
     - level
     - note
   * - ``core_clk``
     - 1.0 ns
     - func
     - both
     -
   * - ``apb_clk``
     - 5.0 ns
     - func
     - top
     - asynchronous to ``core_clk``
   * - ``scan_clk_a``
     - 5.0 ns
     - shift
     - top
     - rises at 0
   * - ``scan_clk_b``
     - 5.0 ns
     - shift
     - top
     - rises at 2.5 ns
   * - ``scan_clk``
     - 5.0 ns
     - shift
     - slice
     - ``scan_clk_a`` for slices 0 and 2, ``scan_clk_b`` for 1 and 3

=====  =============  ===========  ==============================
mode   ``test_mode``  ``scan_en``  what runs
=====  =============  ===========  ==============================
func   0              0            traffic, APB and BIST
shift  1              1            scan shift on the shift clocks
=====  =============  ===========  ==============================

Each level muxes its core clock with its shift clock on ``test_mode``, and the
top also muxes ``apb_clk`` with ``scan_clk_a``. The slices get ``core_clk``
straight from the top port. Clock gates are the kit's ICG with the test enable
on ``scan_en``.

Timing is closed at SS (0.63 V, 100 C) with 5% OCV for setup and hold, and
hold also at FF (0.77 V, 0 C). Power and IR are taken at TT (0.7 V, 25 C).
Uncertainty is 30 ps for setup and 8 ps for hold on all clocks.

The only crossing is between ``apb_clk`` and ``core_clk``, inside the bridge.
Request and acknowledge toggles pass two-flop synchronizers, and the address,
data and status they qualify are held stable meanwhile. The answer changes only
with the acknowledge toggle, in a core reset too: the reset answers a pending
request with an error and leaves an answered one as it is. These paths are bounded
by a maximum delay of one destination period with hold released, each with its
reason beside it in the constraints.

Resets
------

``core_rst_n`` and ``apb_rst_n`` assert asynchronously and release through
``cqm_reset_sync``. The top has three synchronizers:

- core, for every core register of the top and the slice reset flops
- port, a second copy of the core one that drives only the ready and valid
  gates at the top's ports, because the core copy fans out to every register
  and reaches the ports late
- APB, for the bridge's APB side

Their six flops are the only asynchronously reset flops of the design, because
the kit's scan flops have no asynchronous reset. Other control flops have a
synchronous reset and data flops have none. Every ready and output valid is
ANDed with its domain's synchronizer output, so it falls in the cycle in which
the reset asserts. A ready flop with only a synchronous reset is still high at
that edge and would take a transfer in reset.

A reset of one domain alone does the following. The interface specification
(Resets) gives what is seen at the ports.

- ``core_rst_n``. Pipelines and queues are cleared and all transfers in
  flight are lost. After release the top and the slices run an init sweep of
  about 2,100 cycles that clears the maps, vector bases, ring contexts, ring
  states and timer maps. Engine and doorbell ports stay not ready until it
  ends, and APB accesses meanwhile complete with PSLVERR. The APB domain keeps
  running.
- ``apb_rst_n``. The bridge drops a transfer in flight, and the core keeps
  running with its tables. A core access that the dropped transfer started
  still completes in the core. The bridge answers PSLVERR until its
  synchronized view of the core side is idle, and then adopts the core's
  sequence bit, so an old acknowledge cannot complete a new access.
- Slice ``rst_n``. The top's test control drives each slice with one
  registered copy of the synchronized core reset, ANDed with the raw
  ``core_rst_n``, so the slice's reset asserts as soon as the pin falls and
  releases on the copy's edge, one ``core_clk`` edge after the top's. In shift
  the raw ``core_rst_n`` alone drives it. The slice uses it as a synchronous
  reset and gates its ready and valid outputs with it, apart from ``wr_valid``,
  which leaves straight from its flop. The late release keeps that flop clear
  in every cycle in which the crossbar reads it. The slice has no other reset.

BIST and quiesce
----------------

BIST runs March C- on all 15 SRAMs at the core clock in the functional mode,
so its timing is closed with func. It starts only with the block quiesced.
Software sets ``CONTROL.quiesce``, which holds the engine and doorbell ports
not ready, stops the sweeps and closes the tables to APB, waits for
``STATUS.idle`` and writes ``BIST_START``. An init sweep follows BIST, and the
tables must be loaded again after software has cleared ``CONTROL.quiesce``.
The interface specification (Registers, BIST) gives which accesses are refused
meanwhile.

Shift mode
----------

In shift both ``test_mode`` and ``scan_en`` are 1. Each level runs on its shift
clock, the reset synchronizers pass the reset pin straight through, and the
clock gates are open.

The shift clocks form two groups:

- the A group on ``scan_clk_a``, rising at 0, with the top, slice 0 and slice 2
- the B group on ``scan_clk_b``, rising at 2.5 ns, with slice 1 and slice 3

Neighbouring slices are in different groups, so two slices side by side never
shift on the same edge. Each bump serves an area about 50 um across, which
covers parts of at most two neighbouring slices. Each edge therefore switches
about half of the flops under any bump. The top's flops shift on A, and the
A edge carries somewhat more than half of the whole block.

Paths between the groups get half a period (2.5 ns) for setup and for hold.
The hold risk in shift is on paths between the top and a slice of the same
group, where only the skew between the two trees separates launch and capture.
We judge these flat at FF.

Floorplan and clocking
======================

Slice outline
-------------

The slice is 474 rows tall (127.98 um of core), which the die below sets. Its
width follows from the synthesized cells at 53% utilization, with every flop
counted at the area of its scan twin, since the scan swap comes next. In the
first placement run the slice held 2,912 um2 of cells and 1,264 um2 of SRAM,
which gives a core width of

  (2,912 + 1,264) / 0.53 / 127.98 = 61.6 um.

Rounded up to the 0.432 um grid of sites and M3 to M5 tracks, the core is
61.78 x 127.98 um and the die 62.64 x 128.52 um, at 52.8% utilization. The
netlist after the later fixes holds 2,965 um2 of cells, and the same rule
gives a 63.50 um wide slice.

The three SRAMs stand in a column at the east edge of the slice in R0, so their
pins face the logic, with ``u_ctx`` in the middle, the state banks above and
below it and a keep-out of 2 um. The rows beside ``u_ctx`` are about 43 um
long.

Die
---

The die height is the stack of strips and the slice row. The slice row sits on
the 4.32 um grid that keeps the slices' rows in step with the top's, which
moves the strip edges by a few hundredths of a micron.

============================  ======
height, first placement       um
============================  ======
ingress strip                 29.97
slice row                     128.52
egress strip                  34.02
core margin, north and south  0.54
die                           193.05
============================  ======

The map RAMs (166.6 um tall) fit in the 192.5 um stack with 26 um to spare.
Each engine's port register sits in that space at the south end of its map,
next to the engine's pins.

The row is symmetric about the channel between slices 1 and 2, under the
crossbar. With a slice width W, a 22 um west strip and 10 um channels, the die
is

  2 x (0.43 + 22 + 20.33 + 10 + 2 W + 15) um wide,

rounded up to the 0.432 um grid. At W = 62.64 um that is 386.21 um, a 2.00:1
die. The slices sit on a 1.728 um grid, so the channels between them and the
strips at both ends come out a little off their settings:

=============================  ======
width, first placement         um
=============================  ======
west strip                     22.81
``u_map_rx``                   20.33
channel                        10.00
four slices                    250.56
three channels between slices  29.81
channel                        10.00
``u_map_tx``                   20.33
east strip                     21.51
core margins                   0.86
die                            386.21
=============================  ======

The 63.50 um slice of the later netlist gives a 389.66 x 193.05 um die
(2.02:1) with channels of 10.80 um between slices. The die reaches 390 um at a
slice width of about 63.6 um, so the slice can grow by only about 0.1 um more
inside the planned die.

Placement of the macros:

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
   * - ``u_slice0`` to ``u_slice3``
     - slice row, west to east
     - R0
   * - ``u_map_rx``
     - west end of the row, on the core's south edge
     - MY, pins facing east
   * - ``u_map_tx``
     - east end of the row, on the core's south edge
     - R0, pins facing west
   * - ``u_vec_base``
     - west strip, right behind ``u_map_rx``, its top level with the top of
       the slice row
     - R0, pins facing west to the strip's logic

Macros have a keep-out of 2 um. Channels between macros are at most 12 um wide.
They carry wires (about 480 vertical tracks on M3 and M5) and get a soft
placement blockage, so global placement keeps out of them while the repair
steps may still put buffers there.

The west strip holds the APB bridge, the registers, the interrupt merge, test
control and ``u_vec_base``. Its logic, about 3,000 cells (estimate), needs
about 800 um2 at 53%, so the width is set by rows rather than area. The rows
beside the keep-out of ``u_map_rx`` are about 20 um long, and those west of
``u_vec_base`` and its keep-out about 8 um.

.. list-table::
   :header-rows: 1

   * - side
     - pins
   * - south
     - ``rx_cmpl_*`` west, ``db_*`` centre, ``tx_cmpl_*`` east
   * - north
     - ``wr0_*`` and ``wr1_*`` interleaved bit by bit, about 130 um at the
       centre
   * - west
     - ``apb_*``, ``irq_*``, ``scan_*``, ``test_mode``, ``core_clk``,
       ``core_rst_n``, ``apb_clk``, ``apb_rst_n``
   * - east
     - none

The write-request pins (2 x 586 = 1,172) on every second M5 track (0.096 um)
take 112.5 um, and we give them about 130 um of the north edge.

RTL freeze and fixed outline
----------------------------

The RTL is frozen as of commit ``465dfa2``, the last change to ``rtl/``. The
full pass through scan, clock trees, routing, GDS and sign-off at both levels
called for that one change (DR-29, from the top's gate-level simulations).
Later changes need a report, a review item or a failing test as their reason,
and are entered in the review table.

The outline for the die-area goal is fixed with it:

=========================  ==========================
die                        389.664 x 193.050 um (2.02:1)
slice outline              63.504 x 128.520 um
slice utilization          52.8% (floorplan, flops at scan-twin area)
=========================  ==========================

Wiring capacity
---------------

Track pitches and directions are those of the technology LEF.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - pitch (um)
     - tracks per um
     - use
   * - M1
     - vertical
     - 0.036
     - 27.8
     - cells
   * - M2
     - horizontal
     - 0.036, 0.045 at row edges
     - 25.9
     - cells, rails
   * - M3
     - vertical
     - 0.036
     - 27.8
     - cell connections
   * - M4
     - horizontal
     - 0.048
     - 20.8
     - buses
   * - M5
     - vertical
     - 0.048
     - 20.8
     - crossings, slice straps
   * - M6
     - horizontal
     - 0.064
     - 15.6
     - buses, slice straps and pins
   * - M7
     - vertical
     - 0.064
     - 15.6
     - top only, straps to the slices
   * - M8, M9
     - horizontal, vertical
     - 0.080
     - 12.5
     - power only

Long buses along the strips use M4 and M6, at most 75% of their raw tracks,
which is 27.3 tracks per um of strip height. M2 and M3 are left to the cells.

The worst cut of the ingress strip is between the two middle slices:

.. list-table::
   :header-rows: 1

   * - bus
     - wires
   * - receive engine to the four slices (record 256, queue 11, ring 10,
       cookie 28, valid 1)
     - 306
   * - transmit engine, the same
     - 306
   * - configuration out (request, write, address 10, data 64)
     - 76
   * - configuration read data, one bus gated by each slice's ``cfg_ack``
     - 64
   * - doorbells of two slices (26 each)
     - 52
   * - tick, quiesce, BIST and status
     - 20
   * - total
     - 824

824 wires at 27.3 tracks per um need 30 um. The 30 um strip has 625 M4 and 469
M6 tracks, of which the buses take 75%.

The crossbar sits at the centre of the egress strip, under the write-request
pins. The two ports' pins are interleaved bit by bit, so the crossbar mux
and both output-stage flops of one bit sit in one column. Each slice's write
bus (address 64, data 512, function 8, valid and pop, 586 wires) runs along the
strip from its north edge and spreads over the 130 um of the crossbar. No cut
then carries more than two slices' buses:

===============================================================  ===========
bus                                                              wires
===============================================================  ===========
write buses of two slices                                        1,172
interrupts, counts and pops of the slices toward the west strip  about 200
total                                                            about 1,372
===============================================================  ===========

The whole M6 layer over the north third of each slice (42.7 um, 667 of its
2,000 M6 tracks) belongs to the top. The layer is blocked there for the slice
and left open in its abstract. The slice keeps its M6 power straps in its lower
two thirds, and its M5 straps carry the current of the band. With the
band the strip needs (1,372 / 0.75 - 667) / 36.5 = 32 um, and at 34 um it has
708 M4 and 531 M6 tracks plus the band's 667, of which the buses take 72%.
Without the band the strip would need 50 um.

The two 576-bit write buses leave the output stages north to the pins over
the crossbar's 130 um, where M5 and M7 give 4,739 vertical tracks. They take
25% of them.

Power grid and IR
-----------------

The top's grid is an M8 and M9 mesh fed by the bumps, with M7 straps down to
the slices' M6 straps and M1 rails in the strips. M8 and M9 carry power only.
The slice's grid runs from M1 rails through M5 straps to M6 straps, and its
supply pins are on M6.

IR drop scales with current, so the requirement at 1.25 times the workload's
power becomes 2.4% at the power that sign-off computes. The two levels' drops
add, and we split the 2.4% between them.

===========================================  ===================  ===========
budget                                       share of the supply  mV at 0.7 V
===========================================  ===================  ===========
requirement, at 1.25 x workload power        3.0%                 21.0
the same at workload power                   2.4%                 16.8
top, bumps to the slices' M6 pins            2.0%                 14.0
slice, M6 pins to cells                      0.4%                 2.8
shift, both levels added, per stagger group  3.0%                 21.0
===========================================  ===================  ===========

The slice's current runs a short way in the slice grid before it reaches a top
strap, while the top's mesh carries the current of all four slices from the
bumps, including the 40 mW of the slice row's SRAMs (estimate). A split of 1.9%
and 0.5% failed. With one feed point per bump, the SRAM power of the slice row
alone gave about 2.5% at the top. We widen the top's mesh over the whole die,
the slice row included, and model each bump as below.

The mesh has straps of each net every 6.25 um on M8 and M9, 2 um wide (the
layers' widest), VDD and VSS 3.125 um apart, which leaves 1.125 um between
them against the layers' 1.0 um rule. The pitch divides the bump pitch, so
every bump lands on a crossing of its own net's straps. The bumps of each net
stand 50 um apart in both directions, on every eighth crossing, and each VSS
bump sits 21.875 um east and 21.875 um north of a VDD bump, the VSS crossing
nearest half a bump pitch away. Over the die that is 32 bumps of each net.
Earlier meshes fell short in the sign-off IR run: one 1.6 um strap of each
net every 50 um read 2.83% of drop at the die's south edge, and 2 um straps
every 25 um read 2.78% on VDD and 2.81% on VSS at the slices' supply pins,
over a third of it in M8 and M9 (``runs/closure.rst``). Each bump feeds its
M9 strap at five points spread over 12 um under its pad, and the sign-off
configuration lists those points as sources
(``signoff/braintree_cqm.bumps.toml``, which ``scripts/bump_sources`` writes
from the top's grid and ``make signoff`` checks against it). A single point
per bump would put the current of a whole pad into one via stack and
overstate the drop around it.

Clocking
--------

- ``core_clk`` enters on the west edge. The top's tree serves the top's
  registers and the ``core_clk`` pins of the four slices. It is balanced
  against the insertion delay in the slice timing view, so that registers on
  both sides of a slice boundary see the same arrival.
- Each slice has a tree from its clock mux. The slice view is the same for all
  four positions.
- ``scan_en`` gets a buffer tree at each level.
- Port registers are placed next to their pins and fed from one branch of the
  tree, because sign-off limits the skew among the registers of a port.

Port budgets
============

Top level
---------

A budget is the outside delay of the interface in both directions, counted from
the mean clock arrival at the port registers, with a minimum of 0. Inputs are
driven by ``BUFx4f_ASAP7_75t_R`` and each output carries 10 fF. The inside
time is the period less the outside delay and 30 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - clock
     - outside (ps)
     - inside (ps)
   * - ``rx_cmpl_*``, ``tx_cmpl_*``, ``db_*``
     - south
     - ``core_clk``
     - 450
     - 520
   * - ``wr0_*``, ``wr1_*``
     - north
     - ``core_clk``
     - 500
     - 470
   * - ``irq_*``
     - west
     - ``core_clk``
     - 400
     - 570
   * - ``apb_*``
     - west
     - ``apb_clk``
     - 2,000
     - 2,970
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - west
     - shift clocks
     - 2,000
     - 2,970

All ports are registered at the top. A valid or ready input qualifies a whole
port register, so its inside time holds a buffer tree of up to 586 loads. For
``wr0_ready`` and ``wr1_ready`` this is why the match uses registered free
slots and the ready moves only the valid bits and pointers of its port's
output stage.

Slice ports
-----------

The slice's ports face top registers across the strips, and their budgets come
from the top's timing:

- A slice input is driven by a top register. Its input delay is that
  register's clock-to-output, any top logic between the register and the pin,
  and the buffered wire along the strip to the farthest of the four slice
  positions.
- A slice output goes to a top register. Its output delay is the buffered wire
  from the pin to that register at the farthest position, any top logic in
  between, and the register's setup.

Both count from the mean clock arrival, and hold takes the outside delay as 0.
One slice view serves all four positions, so the longest route sets the
budget. That route is about 200 um of top wiring, from the farthest slice to
the crossbar at the die centre or to the west strip. Buffered wire at SS costs
about 40 ps per 100 um, and a top flop takes 75 to 110 ps from clock to output.
In func the outside time of a port is built up as follows:

==========================================  ===========  ============
part                                        inputs (ps)  outputs (ps)
==========================================  ===========  ============
top register clock to output                90
up to 200 um of buffered wire               80           80
top logic at the far end (crossbar select)               100
top register setup                                       20
skew between the two levels' registers      30           30
margin for detours and repeater fanout      150          120
outside the slice                           350          350
==========================================  ===========  ============

This leaves the slice 620 ps from an input pin to its first register, and from
its clock to a registered output pin, after 30 ps of uncertainty. In shift,
``scan_clk_b`` rises 2.5 ns after ``scan_clk_a``, so a path between a top
register on one clock and a slice on the other gets half a period. With the top
wiring that comes to about 2,800 ps outside the slice, which we take as
3,000 ps for every port in both directions.

The crossbar handshake is the exception (design review, DR-26). The crossbar
matches on the slices' ``wr_valid`` flops and pops the granted slices with
``wr_pop`` in the same cycle. ``wr_valid`` therefore has 850 ps outside, so it
must leave the slice straight from its flop and reach the pin within 150 ps of
the clock. ``wr_pop`` may arrive 450 ps after the clock, which leaves the slice
520 ps to its registers and the top 300 ps between the two pins for the wire
out, the match and the wire back.

.. list-table:: Slice port budgets (input or output delay)
   :header-rows: 1

   * - ports
     - dir
     - top end
     - func (ps)
     - shift (ps)
   * - ``ev_*``
     - in
     - transport register in the ingress strip
     - 350
     - 3,000
   * - ``ev_credit``
     - out
     - credit counter of ``cqm_steer``
     - 350
     - 3,000
   * - ``db_valid``, ``db_ring``, ``db_cons``, ``db_arm``
     - in
     - doorbell FIFO
     - 350
     - 3,000
   * - ``db_ready``
     - out
     - doorbell FIFO
     - 350
     - 3,000
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - ``cqm_regs`` in the west strip
     - 350
     - 3,000
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - ``cqm_regs``
     - 350
     - 3,000
   * - ``wr_valid``
     - out
     - crossbar match
     - 850
     - 3,000
   * - ``wr_addr``, ``wr_data``, ``wr_func``
     - out
     - crossbar output stages
     - 350
     - 3,000
   * - ``wr_pop``
     - in
     - crossbar match (logic after the slice's ``wr_valid`` flop)
     - 450
     - 3,000
   * - ``irq_valid``, ``irq_func``, ``irq_vec_off``, ``irq_tag``, ``produced``,
       ``irq_count``
     - out
     - ``cqm_irq_merge``
     - 350
     - 3,000
   * - ``irq_pop``
     - in
     - ``cqm_irq_merge`` (logic after the register)
     - 350
     - 3,000
   * - ``tick``, ``quiesce``, ``bist_start``
     - in
     - ``cqm_regs``
     - 350
     - 3,000
   * - ``idle``, ``init_busy``, ``bist_busy``, ``bist_fail``
     - out
     - ``cqm_regs``
     - 350
     - 3,000
   * - ``rst_n``
     - in
     - slice reset flop of the test control
     - 350
     - 3,000
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - top ports on the west edge
     - 350
     - 3,000
   * - ``scan_out``
     - out
     - top ports on the west edge
     - 350
     - 3,000

The sum of a slice budget and the slice's path at that pin must stay within
the period less uncertainty. Sign-off does not check that the levels' budgets
match, and the flat timing run does. In the first placement run the setup
slack at SS in func, with scan flops, OCV and uncertainty and before the clock
tree, was +49.7 ps in the slice and +71.6 ps at the top, timed against the
placed slice's timing view.

Latency budget
==============

Uncontended, in core cycles from the record's acceptance at the engine port:

=====  ================================================================
cycle  what happens
=====  ================================================================
1      engine port register holds the record and drives the map address
2      map RAM reads, data registered at the end of the cycle
3      steering decode
4      slice arbitration register
5      transport register in the ingress strip
6      slice input register (S0) drives the context and state addresses
7      RAMs read, data registered at the end of the cycle (S1)
8      pointer loop (S2)
9      entry formatter
10     output queue head
11     crossbar output stage drives the write-request port
=====  ================================================================

The target is 14 cycles, so 3 remain for wire stages that placement may need.

Scan chains
===========

Scan is full. The rules:

- Every chain holds 291 to 320 flops, so all chains of both levels are within
  10% of each other.
- A level's chain count is taken from its flop count once ``OUT_QUEUE_DEPTH``
  is set, so that its chains stay within that range.
- Chains stay inside one level and are stitched by location after global
  placement. The RTL declares the scan ports with the outputs tied low.
- Each level has one shift clock, so no chain changes clock and no lockup
  latch is needed inside a level. A lockup latch goes wherever a chain would
  change shift clock, and the chain check shows that none does.
- The six flops of the three reset synchronizers are not on a chain.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops on the chains
     - flops a chain
     - shift clock
     - ``scan_in`` and ``scan_out`` bits
   * - top
     - 31
     - 9,539
     - about 308
     - ``scan_clk_a``
     - 0 to 30
   * - slice s
     - 19
     - 5,778
     - about 304
     - ``scan_clk_a`` for s = 0, 2, ``scan_clk_b`` for s = 1, 3
     - 31 + 19s to 49 + 19s

The flop counts are those of the netlists after the later fixes. At 5,778
flops the slice needs 19 chains, where its 5,660 flops at first placement
fitted in 18.

Power and IR targets
====================

The SRAMs are counted for IR at these powers, which are estimates for an access
every cycle:

======================  ==================  =========  ==
master                  mW each (estimate)  instances  mW
======================  ==================  =========  ==
``fakeram_256x64``      4                   4          16
``fakeregfile_128x64``  3                   8          24
``fakeram7_2048x39``    6                   2          12
``fakeram7_256x32``     2                   1          2
total                                                  54
======================  ==================  =========  ==

Power comes from the bench's workload run on the final netlist. After the
tables are loaded, the run prints ``load_done_ns``, which starts the power
window. Through the window slices 0 and 1 each take one event every cycle (the
receive engine on rings of slice 0, the transmit engine on rings of slice 1),
with changing rings and data, doorbells re-arming the rings and interrupts
flowing. The slice's power is taken from ``u_slice0`` in that run, and at
the top each of the four slices counts with it, so the top's IR sees four fully
loaded slices.

We take activity from the sustained workload only, never from reset, the init
sweep or table loading, because boot and configuration activity does not
represent working conditions ("Accurate power-analysis techniques support smart
SOC-design choices", section RTL-power analysis). The window has no unknown
values on annotated nets, because the power tool can only guess the activity
of an unknown ("Switching Activity And The Unknown", section Impact of unknown
states (i.e., Xs)).

In shift, the final netlists run a shift simulation with random scan data. The
toggles of each stagger group are counted within its own half period (2.5 ns),
the drop is computed per group at each level, and the two levels' drops are
added against 3%.

Verification
============

The specification and the reference model come before the RTL. The reference
model holds the tables as written over APB and the state of each ring, and
predicts each entry's address and content and each interrupt. The scoreboard
matches entries by ring and producer index, so it accepts any order that the
interface specification leaves free.

Testbench
---------

One self-checking top-level testbench, written from the interface
specification apart from the RTL, serves both levels (slice runs name
``dut.u_slice0``). It runs in Verilator for sign-off and four-state in the
simulator, and its twelve runs take under 40 seconds together.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives and checks
     - figure
   * - ``workload``
     - loads the tables, then about 4,000 cycles with slices 0 and 1 taking one
       event each every cycle, and checks all entries and interrupts
     - ``dual_slice_events_per_kcycle``, ``load_done_ns``
   * - ``single_ring``
     - back-to-back events into one ring
     - ``single_ring_events_per_kcycle``
   * - ``latency``
     - single events at idle ports, acceptance to write-request valid
     - ``uncontended_latency_cycles``
   * - ``core_reset``
     - core reset alone in mid-traffic, outputs low in the asserting cycle,
       PSLVERR through init, tables cleared, an access in the first cycle after
     -
   * - ``apb_reset``
     - APB reset alone during a pending table write and during a table read,
       core traffic unharmed, PSLVERR until the bridge resynchronizes, an
       access in the first APB cycle after; then twice an APB reset while an
       interrupt held at ``irq`` holds a ``VEC_BASE`` write in the core, the
       two rounds one access apart since their own APB reset, so that the
       dropped access is made with each value of the bridge's sequence bit:
       every access that starts while the write is held completes with
       PSLVERR, and the write takes effect
     -
   * - ``held_ports``
     - long and random stalls on ``wr0``, ``wr1`` and ``irq``, alone and
       together, threshold 1, ``wr0`` stalled while ``wr1`` flows, each entry
       once, no interrupt before its entries (``backpressure``); then, each
       from its own reset, streams past 2^15 entries of one slice:
       ``FENCE`` polled late after a full stream and after a held entry
       (``fence_wrap``), ``FENCE`` polled while an entry written before it is
       held (``fence_held``), interrupts fired behind a held entry
       (``irq_held_port``) and interrupts held by ``irq_ready`` in the
       slice's queue (``irq_wait``)
     -
   * - ``doorbell``
     - bursts to one saturated slice, event and arm on one ring in one cycle,
       arm with entries outstanding, arm with a timer expiry
     -
   * - ``timers``
     - small tick, the sweep bound, a full-rate stream into one ring with a
       timer due in the same bank, one interrupt per expiry, a full armed ring
       under steady traffic
     -
   * - ``ring_init``
     - ring re-created in mid-traffic, address and phase of the first entries,
       disable and fence
     -
   * - ``full_ring``
     - fill a ring, drops and overflow, ``DROP_FULL``, no overwrite, traffic
       again after a doorbell
     -
   * - ``bist``
     - start refused under traffic, quiesce, ``STATUS.idle`` low while a
       single slice drains, read at every stage of the drain, pass on all 15
       SRAMs, PSLVERR on tables, tables cleared, traffic after reload
     -
   * - ``apb``
     - all registers, errors, two-word staging, unmapped drops, events to an
       unconfigured ring right after init, and, with ``test_mode`` high and
       ``scan_en`` low, each slice's registers and a ring context of each
       slice over APB on the shift clocks
     -

Every run must also pass on the synthesized and final netlists. The
equivalence check proves each level's netlists equal to its RTL with
``scan_en`` held at 0.

Model checking
--------------

The ring protocol and the ring pipeline are model-checked in Murphi before the
pipeline's RTL is final, at the smallest size at which requests collide.
``ring_protocol.m`` follows events, entries on both ports, interrupts and
doorbells as messages, with a host that consumes by phase. ``ring_pipe.m``
follows the slice pipeline cycle by cycle with its tables, the stall, the
forwarding, the bank read skip and the sweep. They check ownership, data,
order and deadlock. ``make model`` runs them outside CI. The model-checking
note gives their sizes, what they leave out, the decisions they needed and the
counterexamples, each of which is a scenario in a bench run.

Project checks
--------------

Sign-off covers function, equivalence, crossings, timing per level, layout,
power, IR, DRC and LVS. Scripts of the project cover the rest:

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
   * - flat timing
     - setup and hold across both levels from the final netlists and
       parasitics, in both modes, including all top-to-slice paths and the
       crossings between the A and B groups at FF
   * - SLVT share
     - SLVT cells at most 35% of all cells, each slice counted four times
   * - chain check
     - chain count and lengths, every flop on a chain, one shift clock per
       chain or a lockup latch at each change, port numbering
   * - shift simulation
     - a pattern shifted through every chain of the final netlists
   * - four-state reset simulation
     - no control output is unknown after reset
   * - shift IR
     - drop per stagger group from the random-fill shift simulation, both
       levels added
   * - floorplan check
     - utilization, keep-outs, channels, pin sides, macro orientation, chains
       and routing layers of the placed design and the flow's settings

CI runs the bench and design checks of sign-off, the early sign-off run at each
level, the slice flow through global placement with the equivalence check on
its netlist, and the floorplan check. The full sign-off of both levels and the
remaining scripts run outside CI.

Targets
=======

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - checked by
   * - timing, func and shift, both levels
     - no setup or hold violation at SS with 5% OCV, hold also at FF
     - sign-off timing, flat timing
   * - SLVT share
     - at most 35% of cells
     - SLVT share
   * - synthesized size
     - a ceiling of 44,000 cells (slice) and 34,000 (top), twice the first
       planned sizes, because synthesis settings alone move the count by half
   * - outline
     - die area held at the RTL freeze's outline, 8,161 to 8,162 um2 (slice)
       and 75,224 to 75,225 um2 (top)
     - sign-off size
   * - throughput, two slices
     - at least 2,000 events per 1,000 cycles
     - ``workload``
   * - throughput, one ring
     - at least 1,000 events per 1,000 cycles
     - ``single_ring``
   * - event to write request, uncontended
     - at most 14 cycles
     - ``latency``
   * - static IR, func, at 1.25 x workload power
     - 3% per rail, as 2.0% top and 0.4% slice at workload power
     - sign-off IR at both levels
   * - static IR, shift
     - 3% per rail, both levels added, per stagger group
     - shift IR
   * - SRAM power for IR (estimates)
     - 4, 3, 6 and 2 mW for 256x64, 128x64, 2048x39 and 256x32
     - sign-off configuration
   * - scan chains
     - 291 to 320 flops, within 10%, lockup latch at each change of clock
     - chain check
   * - slice utilization at floorplan
     - 53%, within 3 points
     - floorplan check
   * - channels between macros
     - at most 12 um
     - floorplan check
   * - die and slice outline
     - die within 390 x 194 um, slice 128.52 um tall
     - outline printed by the floorplan step
   * - routing layers
     - slice M1 to M6, top to M7, M8 and M9 power only
     - sign-off routing, floorplan check
   * - sign-off
     - SIGNOFF PASS at both levels from one clean run, with the checks above
       passing
     - ``make signoff``
