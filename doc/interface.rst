=========================
braintree-cqm interface
=========================

braintree-cqm takes completion records from the receive and transmit engines,
maps each record's queue to one of 1,024 event rings, writes a 64-byte entry
into that ring in host memory and raises moderated interrupts. This document
gives what is seen at the ports and in the registers, fully enough to verify
the block from it. Sizes and timing are derived in the plan.

Every port of the core domain is sampled and driven on the rising edge of
``core_clk``. A transfer on a valid/ready port happens in a cycle in which both
are high. Once valid is high it stays high, with its data unchanged, until the
transfer. Ready may rise and fall freely.

Ports
=====

Top level (``braintree_cqm``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core reset, asserted low asynchronously, released through a synchronizer
   * - ``apb_clk``
     - in
     - 1
     - APB clock, 200 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, asserted low asynchronously, released through a synchronizer
   * - ``rx_cmpl_valid``, ``rx_cmpl_ready``
     - in, out
     - 1, 1
     - receive engine completion handshake
   * - ``rx_cmpl_record``
     - in
     - 256
     - completion record; bits 10:0 give the queue within the engine
   * - ``tx_cmpl_valid``, ``tx_cmpl_ready``, ``tx_cmpl_record``
     - in, out, in
     - 1, 1, 256
     - the same for the transmit engine
   * - ``db_valid``, ``db_ready``
     - in, out
     - 1, 1
     - doorbell handshake; ``db_ready`` is driven from a register
   * - ``db_ring``
     - in
     - 10
     - global ring number
   * - ``db_cons``
     - in
     - 16
     - new consumer index of the ring
   * - ``db_arm``
     - in
     - 1
     - arm the ring for an interrupt
   * - ``wr0_valid``, ``wr0_ready``
     - out, in
     - 1, 1
     - write request handshake, port 0
   * - ``wr0_addr``
     - out
     - 64
     - host byte address of the entry, 64-byte aligned
   * - ``wr0_data``
     - out
     - 512
     - the entry (see Entry format)
   * - ``wr0_func``
     - out
     - 8
     - function that owns the ring (0 is the physical function)
   * - ``wr1_*``
     - 
     - 
     - the same for port 1
   * - ``irq_valid``, ``irq_ready``
     - out, in
     - 1, 1
     - interrupt handshake
   * - ``irq_func``
     - out
     - 8
     - function of the interrupt
   * - ``irq_vector``
     - out
     - 11
     - vector: the function's vector base plus the ring's vector offset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 16
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - APB completion and error
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - both 0 in the functional mode, both 1 in shift
   * - ``scan_clk_a``, ``scan_clk_b``
     - in
     - 1, 1
     - shift clocks, 200 MHz, B trailing A by 2.5 ns
   * - ``scan_in``, ``scan_out``
     - in, out
     - 107, 107
     - scan chains (see Test)

Slice (``cqm_slice``)
---------------------

The slice is the hardened block that owns 256 rings. It sees only local ring
numbers (8 bits). Its ports are driven and sampled by the top alone.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``rst_n``
     - in
     - 1, 1
     - core clock; reset, active low, asserted as soon as ``core_rst_n`` falls
       and released on a ``core_clk`` edge, one edge after the top's
   * - ``ev_valid``
     - in
     - 1
     - an event enters the slice's event buffer
   * - ``ev_ring``
     - in
     - 8
     - local ring number
   * - ``ev_queue``
     - in
     - 12
     - source queue: engine (bit 11, 1 for transmit) and queue within the engine
   * - ``ev_cookie``
     - in
     - 28
     - cookie from the queue's map entry
   * - ``ev_record``
     - in
     - 256
     - completion record
   * - ``ev_credit``
     - out
     - 1
     - one slot of the event buffer was freed (one pulse a slot)
   * - ``db_valid``, ``db_ready``
     - in, out
     - 1, 1
     - doorbell handshake; ``db_ready`` is driven from a register
   * - ``db_ring``, ``db_cons``, ``db_arm``
     - in
     - 8, 16, 1
     - local ring, consumer index, arm
   * - ``cfg_req``
     - in
     - 1
     - one-cycle request pulse; at most one request is outstanding
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 10, 64
     - request fields, held until ``cfg_ack``
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 64
     - one-cycle completion pulse and read data
   * - ``wr_valid``
     - out
     - 1
     - the output queue holds an entry (registered)
   * - ``wr_pop``
     - in
     - 1
     - the crossbar takes the head entry at the end of this cycle
   * - ``wr_addr``, ``wr_func``
     - out
     - 64, 8
     - address and function of the head entry (registered)
   * - ``wr_data``
     - out
     - 512
     - the head entry (registered), with ring bits 305:304 zero. The top fills
       in the slice number.
   * - ``irq_valid``
     - out
     - 1
     - the interrupt queue holds an interrupt (registered)
   * - ``irq_pop``
     - in
     - 1
     - the top takes the head interrupt at the end of this cycle
   * - ``irq_func``, ``irq_vec_off``, ``irq_tag``
     - out
     - 8, 5, 16
     - head interrupt: function, vector offset and entry tag
   * - ``produced``
     - out
     - 16
     - count of entries produced (registered)
   * - ``irq_count``
     - out
     - 16
     - count of interrupts produced (registered)
   * - ``tick``
     - in
     - 1
     - one-cycle timer tick pulse
   * - ``quiesce``
     - in
     - 1
     - stop the sweep and serve no new timer ops
   * - ``idle``
     - out
     - 1
     - no op, entry or interrupt is inside the slice, and the sweep is stopped
   * - ``init_busy``
     - out
     - 1
     - the init sweep is running
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse that starts BIST on the slice's three SRAMs
   * - ``bist_busy``, ``bist_fail``
     - out
     - 1, 3
     - BIST running; fail bits for ``u_ctx``, ``u_state0``, ``u_state1``
   * - ``test_mode``, ``scan_en``, ``scan_clk``
     - in
     - 1 each
     - test control and the slice's shift clock
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19, 19
     - scan chains

Configuration addresses (``cfg_addr``)

.. list-table::
   :header-rows: 1

   * - bits 9:8
     - space
     - bits 7:0
   * - 0
     - ring context
     - local ring
   * - 1
     - ring state. A write is acknowledged and ignored.
     - local ring
   * - 2
     - slice registers
     - 0x00 reads the slice's ``DROP_DISABLED`` count, 0x01 its ``DROP_FULL``
       count

Event path
==========

Each engine port takes at most one record a cycle. Bits 10:0 of the record
select the queue within the engine. The queue's map entry gives the ring, and
the ring's context gives the host address, the function and the moderation
rules.

Map entry (2048 x 39 per engine)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 38
     - valid
   * - 37:28
     - ring (global, 0 to 1,023; bits 9:8 select the slice)
   * - 27:0
     - cookie, copied into the entry

An event whose map entry is not valid is dropped and counted in ``DROP_UNMAPPED``
of its engine. A record is never refused for being unmapped. An unmapped record
is dropped in a cycle of its own, so each unmapped record that is followed by a
mapped one costs its engine one extra cycle.

The block accepts two records a cycle when they go to different slices, and one
a cycle back to back into one ring. Records of both engines that meet on one
slice in one cycle are taken in round-robin order between the engines. That
order is free, and a checker must accept either.

Ring context (one 64-bit word a ring)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - enable
   * - 40:1
     - base address bits 51:12
   * - 44:41
     - log2 of the size in entries (0 to 15)
   * - 52:45
     - function
   * - 57:53
     - vector offset
   * - 60:58
     - log2 of the count threshold (threshold 1 to 128)
   * - 63:61
     - log2 of the timer period in ticks (1 to 128 ticks)

Ring state (one 64-bit word a ring, read only)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - producer index (free running)
   * - 31:16
     - consumer index (free running, last doorbell)
   * - 39:32
     - events since the last interrupt (saturates at 255)
   * - 55:40
     - timer deadline, in ticks. It keeps its last value when the timer stops,
       and ring init clears it.
   * - 56
     - armed
   * - 57
     - overflow (an event was dropped on a full ring), cleared only by ring init
   * - 63:58
     - zero

Ops
---

The slice serves one op a cycle. Ring init, arm and timer ops go ahead of
events. An op sees the effect of every earlier op on its ring.

- Event. A ring that is not enabled drops the event and counts it in
  ``DROP_DISABLED``. A ring with ``producer - consumer == size`` (modulo 2^16)
  is full. It drops the event, sets overflow and counts it in ``DROP_FULL``.
  Otherwise the entry is written to slot ``producer mod size`` and the producer
  index and the event count go up by one. If the ring is armed, the interrupt
  fires when the count after the event is at or above the threshold. An armed
  ring that does not fire starts its timer, with ``deadline = now + period``,
  if no timer runs.
- Arm (doorbell with ``db_arm`` = 1). Stores the consumer index. When
  ``producer != consumer`` the interrupt fires at once. Otherwise the ring is
  armed. A doorbell with ``db_arm`` = 0 only stores the consumer index. A
  doorbell to a ring that is not enabled is ignored.
- Timer. The sweep issues it for a ring whose timer runs and whose deadline has
  passed. It stops the timer, and fires the interrupt if the ring is armed. A
  timer that started less than two epochs of 2^13 ticks ago has passed its
  deadline when ``now - deadline``, modulo 2^16, is below 2^15. An older one
  has passed it in any case, since a period is at most 128 ticks. Releases 1.1
  and 1.2 apply the compare alone, whatever the timer's age.
- Ring init. Every write of a ring context issues it. It writes the context,
  clears the ring's state word and stops its timer.

Firing an interrupt disarms the ring, clears its event count and stops its
timer. ``now`` counts ticks. The top sends a tick every ``TIMER_TICK`` core
cycles.

An arm that finds no entry outstanding (consumer equal to producer) and meets
a timer expiry of the same ring gives exactly one interrupt. The two ops may be
served in either order, so the ring is left armed or not, and a checker must
accept both.

Timer bound
-----------

A timer interrupt enters the slice's interrupt queue within the following
number of core cycles after the tick at which its deadline passed, where R is
the largest number of timers running in the slice from that tick until the
interrupt, the expiring one included:

- 261 + 2R when no event reads the state bank of the ring being probed
- 261 + 18R when an event reads that bank every cycle

Each configuration or doorbell op served in that time adds a cycle, and each
quiesce adds two. Cycles in which the slice is stalled by a full output or
interrupt queue, or held by quiesce, are not counted. With the write ports and
the ``irq`` port ready, no other interrupt ahead of it and no ``VEC_BASE``
access under way, the top's release and merge pass the interrupt to the
``irq`` port 6 cycles after it enters the queue, or 8 cycles after the last
entry that it covers is accepted if that is later.

The bound holds for every ring, also for the first expiry after a ring is
re-created with a shorter timer period. Release 1.1 stated that expiry as an
exception, up to one round of the sweep late, because a probe within three
cycles of the ring init reads the old, later deadline and passes over the ring.
That pass-over always comes before the new deadline can pass, so release 1.1's
design meets the bound there too, unchanged, and release 1.2 withdraws the
exception (braintree-cqm plan, Sweep).

The bound holds for stalls and quiesce of any length, and for a slice slowed
by a trickle of short stalls, and no timer fires before its deadline has
passed. In releases 1.1 and 1.2 it needs every ring to be visited less than
2^15 ticks after its deadline passed, which a stall or quiesce of 2^15 ticks
less the walker's way to the ring, or a slow enough trickle of stalls, breaks.
A deadline that has passed by 2^15 ticks or more reads there as not yet passed
(Ops, Timer), so such a timer can fire up to 2^15 ticks late, or, after a stop
of more than 2^16 ticks, at a time that depends on the stop's length modulo
2^16.

Entry format
------------

The entry is written to ``base + (producer mod size) * 64``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 255:0
     - completion record
   * - 267:256
     - queue (bit 267 is the engine, 1 for transmit)
   * - 295:268
     - cookie
   * - 305:296
     - ring (global)
   * - 321:306
     - producer index of this entry
   * - 510:322
     - zero
   * - 511
     - phase: the inverse of producer index bit ``log2 size``

The first lap after ring init writes phase 1, the second phase 0, and so on.
Software must zero a ring's memory before it creates the ring, and takes an
entry as new when its phase is the one it expects for the lap.

Entries of one ring leave in producer order from their slice, but may leave on
either write port, so they can reach the host out of order. The host must
rely on the phase bit and not on arrival order.

Interrupts
----------

An interrupt carries the function and ``vector = VEC_BASE[function] +
vector offset`` (11 bits, modulo 2^11). It covers every entry that its slice
produced up to and including the op that fired it, and it is accepted at the
``irq`` port no earlier than the cycle after the last of those entries is
accepted at ``wr0`` or ``wr1``. An entry held at one port therefore holds every
later interrupt of its slice, even one for another ring.

A slice's entries also wait in the top once 16,384 of them have been granted
to the write ports past the slice's oldest entry that is not yet accepted, or
past the last entry covered by the slice's oldest interrupt that the top has
not yet taken from it. At most two more are granted before they wait. So an
entry held at one port, or an interrupt held by ``irq_ready``, stops its slice
after that many further entries, and the slice's records then back up to the
engines as under any other backpressure. The throughput and latency figures
are not affected, since the limit is reached only while a port is held.

Interrupts of one slice leave in the order in which they fired. Interrupts of
different slices are merged round-robin, in a free order.

Doorbells
---------

``db_ready`` comes from a register. Each slice has a 4-entry doorbell buffer
in the top. A doorbell whose slice's buffer is full holds the port until it
moves, so doorbells for other slices wait behind it. Slices serve doorbells
ahead of events, one a cycle.

Registers
=========

Registers are 32 bits wide on APB. Every access made while the core is in reset
or in its init sweep completes with ``apb_pslverr``. Software therefore polls
``STATUS`` until a read completes without an error, and ``STATUS.init_busy`` is
never seen as 1 through APB.

An access also completes with an error, and has no effect, in these cases:

- any access to an address not listed below
- a write to a read-only register
- any access to a table (``VEC_BASE``, ``RING_CTX``, ``RING_STATE``,
  ``MAP_RX``, ``MAP_TX``, low-word staging writes included) while
  ``CONTROL.quiesce`` is 1 or BIST runs
- a read of ``DROP_DISABLED`` or ``DROP_FULL`` while BIST runs
- a write of 1 to ``BIST_START`` bit 0 unless the block is quiesced and idle
- a write of 1 to ``BIST_START`` bit 0 while BIST runs

A read that completes with an error returns zero. Bits that the table does not
list read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4351_0001
   * - 0x0004
     - ``STATUS``
     - RO
     - 0 init busy, 1 idle (reads 0 while ``CONTROL.quiesce`` is 0), 2 BIST
       running, 3 BIST done, 4 BIST pass, 5 fence done
   * - 0x0008
     - ``CONTROL``
     - RW
     - 0 quiesce: engine and doorbell ports not ready, sweeps stopped, tables
       closed to APB
   * - 0x000C
     - ``BIST_START``
     - WO
     - write 1 to bit 0: start BIST; reads return 0 without an error
   * - 0x0010
     - ``BIST_FAIL``
     - RO
     - 0 map rx, 1 map tx, 2 vector base, 3+3s+k slice s SRAM k (context, state 0, state 1)
   * - 0x0014
     - ``TIMER_TICK``
     - RW
     - 15:0 core cycles a tick (0 counts as 1); reset 1000. A write takes
       effect at the next tick, and the period under way ends at the old
       value.
   * - 0x0018
     - ``FENCE``
     - RW
     - write: start a fence; read bit 0: done
   * - 0x0020, 0x0024
     - ``DROP_UNMAPPED_RX``, ``_TX``
     - RO
     - unmapped events of each engine (32 bits, saturating, 0 after core reset)
   * - 0x0100 + 0x10 s
     - ``DROP_DISABLED`` of slice s
     - RO
     - events to disabled rings (32 bits, saturating, 0 after core reset)
   * - 0x0104 + 0x10 s
     - ``DROP_FULL`` of slice s
     - RO
     - events to full rings (32 bits, saturating, 0 after core reset)
   * - 0x1000 + 4 f
     - ``VEC_BASE[f]``
     - RW
     - 10:0 vector base of function f; bits 31:11 are stored and read back
   * - 0x2000 + 8 r
     - ``RING_CTX[r]`` low
     - RW
     - context bits 31:0 (staged)
   * - 0x2004 + 8 r
     - ``RING_CTX[r]`` high
     - RW
     - context bits 63:32; a write commits the 64-bit word and issues ring init
   * - 0x4000 + 8 r
     - ``RING_STATE[r]`` low
     - RO
     - state bits 31:0
   * - 0x4004 + 8 r
     - ``RING_STATE[r]`` high
     - RO
     - state bits 63:32
   * - 0x8000 + 8 q
     - ``MAP_RX[q]`` low
     - RW
     - map bits 31:0 (staged)
   * - 0x8004 + 8 q
     - ``MAP_RX[q]`` high
     - RW
     - map bits 38:32 in bits 6:0, bits 31:7 read 0; a write commits the word
   * - 0xC000 + 8 q
     - ``MAP_TX[q]``
     - RW
     - the same for the transmit map

Two-word tables
---------------

A 64-bit or 39-bit word is written low word first, then high word. The low
word goes to a staging register shared by all tables, and the high-word write
commits both halves. The staging register keeps its value through a commit and
through either reset, and is unknown after power-up.

A read of the low word reads the whole word from the table and holds its high
half. The next read of the high word of the same entry returns the held half
and uses it up, so a second high-word read reads the table again. A high-word
read of any other entry reads the table again and leaves the held half for its
own entry. Every committing high-word write drops the held half, and so does a
core reset.

Ordering of configuration and traffic
--------------------------------------

- A context write (ring init) completes on APB only after its op has written
  the state back. Every event that reaches the ring's slice after the write
  has completed sees the new context. Events already in the slice's event
  buffer when the write arrives may be served before or after it, in a free
  order.
- A map write takes one lookup slot of its engine. A record that arrives after
  the write has completed sees the new entry. For a record already inside the
  ingress pipeline the order is free.
- A ``VEC_BASE`` write waits until no interrupt is in flight in the top's
  merge, so a stalled ``irq_ready`` holds the write and its APB transfer. Every
  interrupt that leaves after the write has completed uses the new base.
- A doorbell accepted before a context write has completed may be served
  before or after its ring init. One served on a disabled ring is ignored.
- A doorbell is served before every record of its ring accepted in the same
  cycle, after it, or up to 3 cycles before it. A record accepted earlier may
  be served on either side of it, because doorbells go ahead of every event
  still on its way to the slice's pipeline, however long a stall or a backlog
  has held it there.

Fence
-----

A disabled ring may still have entries and interrupts inside the block. A
write to ``FENCE`` takes a snapshot of every slice's counts of entries and
interrupts produced. ``FENCE`` reads 1 once every entry and interrupt counted
in the snapshot has been accepted at its port, and keeps reading 1 until the
next ``FENCE`` write. After a core reset ``FENCE`` reads 1 until the first
``FENCE`` write. Software disables a ring, waits
for its context write to complete, writes ``FENCE`` and polls it before it
frees the ring's memory or creates the ring again.

Resets
======

``core_rst_n`` alone. All ready and valid outputs of the core domain fall in
the cycle in which the reset asserts, and every transfer in flight is lost,
including entries and interrupts not yet accepted. After release the top and
slices run an init sweep that clears both maps, the vector bases, every ring
context and ring state and the timer bitmaps (about 2,100 cycles).
``rx_cmpl_ready``, ``tx_cmpl_ready`` and ``db_ready`` stay low until it ends,
and APB accesses complete with an error meanwhile. ``CONTROL``,
``TIMER_TICK`` and the drop counters return to their reset values.

``apb_rst_n`` alone. A transfer in flight is dropped, and the core keeps
running with its tables. A core-side access that the dropped transfer started
still completes in the core. Until the bridge has seen the core side idle,
every access completes with an error. The first access after that is served
normally.

In the first cycle after either reset ends, a transfer offered at any port
must not be taken until the port's ready rises.

BIST
====

Memory BIST runs March C- on all 15 SRAMs at the core clock. Software sets
``CONTROL.quiesce``, waits for ``STATUS.idle``, and writes ``BIST_START``. A
start without both completes with an error and does nothing. While BIST runs
the engine and doorbell ports stay not ready, and ``STATUS`` and ``BIST_FAIL``
can be read. When it ends, an init sweep clears every table, and ``STATUS``
then shows BIST done and pass. Each slice starts its own init sweep as soon as
its BIST ends, before the top's BIST has ended, and accesses complete with an
error during those sweeps as during any other. BIST leaves the drop counters as
they are. BIST done and pass keep their values until the next BIST start or
core reset.

``CONTROL.quiesce`` stays set after BIST. Software clears it before it loads
the tables and vector bases again, because the tables are closed while it is
set. Records that arrive before their maps are loaded are dropped as unmapped.

Test
====

``scan_in`` and ``scan_out`` of the top hold, from bit 0 up, the top's own
chains (31, on ``scan_clk_a``), then 19 chains for each slice in slice order.
Slices 0 and 2 shift on ``scan_clk_a`` and slices 1 and 3 on ``scan_clk_b``.
