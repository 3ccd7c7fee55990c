===========================
braintree-cqm design review
===========================

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it, recomputed its budgets and reported only the faults they could show. The
first review gave DR-01 to DR-20, and a second review of the revised plan gave
DR-21 to DR-25. DR-26 and DR-27 are changes made while the design was built,
reviewed in the same way. DR-43 to DR-46 and DR-49 are faults found in the
top after release 1.1 was laid out, and DR-47 and DR-48 came from a review of
their fixes by a reviewer who had no part in them. Every fix is now in the
plan and the design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-01
     - A ring armed with threshold 1 fires in S2 (cycle 8) while its entry is
       still in the formatter. With both write ports not ready for 10 cycles,
       the interrupt leaves before its entry.
     - serious
     - Each interrupt carries its slice's count of produced entries as a tag.
       The top releases it only when that slice's accepted entries reach the
       tag.
     - ``backpressure`` run, ``ring_protocol.m`` invariant "interrupt after
       its entries"
   * - DR-02
     - Both engines stream into ring 4 of slice 0, so bank 0 is read every
       cycle. Ring 6 in bank 0 has a timer running and is never probed, and its
       interrupt waits for the end of the stream.
     - serious
     - An op on the same ring as the op ahead of it skips its bank read. A
       probe that has waited 16 cycles takes one op slot.
     - ``timers`` run (stream into one ring with a timer due in the same bank,
       sweep bound)
   * - DR-03
     - The sweep probes an expired ring every cycle while its timer op waits,
       and queues about 20 timer ops for one expiry. The queue floods and arms
       wait hundreds of cycles.
     - serious
     - The sweep issues a timer op only when its probe shows the deadline
       passed, and holds at most one.
     - ``ring_pipe.m`` invariant "one timer op per expiry", ``timers`` run
       (one interrupt per expiry)
   * - DR-04
     - A ring is re-created with size 256 while its state still holds producer
       index 1,000. The next entry lands 64,000 bytes past the base.
     - serious
     - A context write issues a ring-init op through the pipeline, which clears
       the state word and the timer bit.
     - ``ring_init`` run
   * - DR-05
     - After reset the ring context is unknown. The first arm reads X and
       drives an unknown interrupt.
     - serious
     - The context has an enable bit, which the init sweep clears. Ops on a
       disabled ring are dropped and counted.
     - four-state reset simulation, ``core_reset`` and ``apb`` runs (events to
       an unconfigured ring right after init)
   * - DR-06
     - Both write ports are not ready for 50 cycles while a ring streams. Four
       ops are in flight behind two queue slots, so an entry is lost and the
       ring has a hole.
     - serious
     - A registered flag stalls S0 to the formatter when the output or
       interrupt queue cannot take an entry next cycle. S1 holds its data and
       forwarding covers the stalled ops.
     - ``backpressure`` run, ``ring_pipe.m`` invariants "no entry lost under
       stall" and "data"
   * - DR-07
     - BIST started in mid-traffic writes March patterns under live lookups.
       Entries go to address 0xFFFF_FFFF_FFFF_FFC0 and map words of all ones
       cross functions.
     - serious
     - BIST starts only with the block quiesced (ports not ready, pipelines
       drained, sweep stopped, configuration answered with PSLVERR). An init
       sweep follows it.
     - ``bist`` run
   * - DR-08
     - An APB reset arrives while a table write waits for a slot. The old
       acknowledge completes the first transfer after reset, which is lost or
       returns stale data.
     - serious
     - The request carries a sequence bit that the acknowledge echoes. After an
       APB reset the bridge answers PSLVERR until the core side is idle, then
       adopts its sequence bit.
     - ``apb_reset`` run
   * - DR-09
     - ``wr_ready`` (500 ps outside) through the 2-of-4 match to the queue pop
       in the slice arrives at 1,065 ps against 934 ps.
     - serious
     - Each write port has a 2-entry output stage. The match and the pop use
       registered state only, and ``wrN_ready`` reaches only its own output
       stage.
     - signoff slack and sdc at the top, with ``wr0_ready`` and ``wr1_ready``
       held to their budget
   * - DR-10
     - A full doorbell FIFO of a busy slice must not block the others, but a
       combinational ``db_ready`` from ``db_ring`` leaves 70 ps for 155 ps of
       logic.
     - serious
     - ``db_ready`` is registered and a full FIFO holds the port, as the
       interface specification states. Slices serve doorbells ahead of events.
     - ``doorbell`` run
   * - DR-11
     - An IR split of 1.9% top and 0.5% slice fails. With one source point per
       bump, the SRAM power of the slice row alone gives about 2.5% at the top.
     - serious
     - Top 2.0% and slice 0.4% at the workload's power. Bump current is spread
       over the points under each pad, and the top's mesh is widened over the
       slice row.
     - signoff ir at both levels, shift IR script with the levels added
   * - DR-12
     - With the ``wr0`` pins over slice 0 and the crossbar at the centre,
       1,758 wires pass one cut, 92% of its raw tracks.
     - serious
     - Crossbar at the centre of the die with both write-request pin groups
       above it.
     - floorplan check (pin sides), runs/ record of the top's global route
       with its congestion map
   * - DR-13
     - Ingress strip, slices and egress strip need 30 + 128 + 34 = 192 um,
       more than a 190 um die.
     - minor
     - Die about 390 x 194 um (386.21 x 193.05 um at first placement).
     - outline printed by the floorplan step
   * - DR-14
     - Chains of 290 to 320 flops differ by 10.3%.
     - minor
     - Chains of 291 to 320 flops, with the count taken from the flop count at
       the chosen queue depth.
     - chain check
   * - DR-15
     - The latency table labelled the RAM reads in mixed cycles.
     - minor
     - Table relabelled by cycle, 11 cycles with 3 spare.
     - ``latency`` run
   * - DR-16
     - An arm or timer interrupt needs the ring's function, which no state
       held.
     - minor
     - Function field, and an enable bit, in the ring context.
     - ``doorbell`` and ``timers`` runs (function and vector of arm and timer
       interrupts)
   * - DR-17
     - An output queue of depth 1 cannot sustain one entry a cycle behind a
       registered full flag.
     - minor
     - Depths allowed are 2 to 4, and the slice is built at 4.
     - ``workload`` and ``single_ring`` throughput figures
   * - DR-18
     - A ready flop with a synchronous reset is still 1 at the edge at which
       reset asserts, so a record is accepted in reset.
     - minor
     - Every ready and output valid is gated by its reset synchronizer's
       output.
     - ``core_reset`` run
   * - DR-19
     - A 16-bit consumer index without a wrap bit makes a full ring look
       empty.
     - minor
     - Free-running 16-bit indices with power-of-two sizes up to 2^15. A full
       ring drops the event and sets overflow.
     - ``full_ring`` run, ``ring_protocol.m`` invariant "no overwrite"
   * - DR-20
     - An entry held at one write port holds every later interrupt of its
       slice.
     - minor
     - None. Kept by design, because the release works per slice, and stated
       in the interface specification (Interrupts).
     - ``backpressure`` run
   * - DR-21
     - One slice uses both write ports. Entries 1 to 4 are accepted, entry 5
       is held at ``wr0`` and entry 6 is accepted at ``wr1``. The accepted
       count reaches 5, and the interrupt tagged 5 leaves before its entry.
     - serious
     - Each output-stage entry keeps its slice and sequence number. An
       interrupt leaves only when every entry of its slice numbered up to the
       tag has been accepted.
     - ``backpressure`` run (``wr0`` stalled while ``wr1`` flows, threshold
       1), ``ring_protocol.m`` invariant "interrupt after its entries"
   * - DR-22
     - Software cannot tell when a disabled ring has stopped writing to host
       memory. An old entry held at ``wr0`` overwrites the first entry of the
       re-created ring.
     - serious
     - ``FENCE`` register, a snapshot of every slice's produced entry and
       interrupt counts that reads 1 once all have been accepted. Software
       fences before it frees or re-creates a ring.
     - ``ring_init`` run
   * - DR-23
     - The first lap writes phase 0, which zeroed memory already shows, so the
       host takes unwritten slots as entries.
     - serious
     - The phase is the inverse of producer index bit ``log2 size``, so the
       first lap writes 1. Software zeroes a ring before it creates it.
     - ``ring_init`` and ``workload`` runs (phase of every entry checked
       against the rule)
   * - DR-24
     - A full armed ring under steady traffic never gets its timer interrupt.
       Dropped events do not count, and the ring is always in flight, so the
       sweep never probes it.
     - serious
     - The sweep probes every running ring, in flight or not. A stale word
       can only hold an earlier deadline, so the probe may ask early but never
       misses the expiry, and the op's own armed and deadline checks in S2
       decide. The one exception, after a ring init that shortens the period,
       is stated with the timer bound in the interface specification.
     - ``timers`` run (full armed ring under traffic), ``ring_pipe.m``
   * - DR-25
     - The power workload could meet its rate with slice 0 at half load or
       idle.
     - serious
     - Through the power window slices 0 and 1 each take one event every cycle
       with changing rings and data. That activity is used for IR at both
       levels.
     - ``workload`` run, signoff power and ir
   * - DR-26
     - The crossbar's grant is registered before it reaches the slice. With a
       2-entry output stage each slot is then held for three cycles, so a port
       cannot move one entry a cycle.
     - serious
     - The match is computed from registered state only (each slice's
       ``wr_valid`` flop and each port's free-slot flops) and pops the slice
       with ``wr_pop`` in the same cycle. ``wr_valid`` leaves the slice
       straight from its flop (850 ps outside) and ``wr_pop`` may arrive
       450 ps after the clock. All other slice ports take 350 ps in func.
     - placed timing of both levels (+49.7 ps slice, +71.6 ps top at first
       placement), ``workload`` and ``single_ring`` throughput figures
   * - DR-27
     - The sweep sent timer ops without a probe to rings in flight. In a
       3,000-cycle window of the workload run these ops, for timers that were
       not due, took 38 event slots, and the dual-slice figure was 1,988
       events per 1,000 cycles against 2,000.
     - serious
     - The fix of DR-03 and DR-24. Rings in flight are probed like the rest,
       and a timer op is issued only when the probe shows the deadline
       passed. The figure is 2,000.
     - ``workload`` run (``dual_slice_events_per_kcycle``)
   * - DR-28
     - In shift, the slices on clock A were clocked 156 ps (FF) to 285 ps
       (SS) after the top's registers. The slices' timing views have no arcs
       on ``scan_clk``, so the tree builder balanced the slices' shift clock
       pins as if they were registers, and the slices' own insertion delay
       came on top. Flat timing of the routed levels failed hold on 3,817
       endpoints from the top into slices 0 and 2 (worst -78.2 ps at FF,
       -98.5 ps at SS), chain heads included.
     - serious
     - After the tree is built, the top's flow gives each of those pins, at
       SS, the offset from the shift clock's mean register arrival that the
       slice's ``core_clk`` pin has from the core clock's in the functional
       mode: the pin moves to the latest tap of its branch that is early
       enough, and is delayed by buffers if it comes too early. The views
       stay functional: with both clocks in them the tree builder balanced
       shift by itself, but the top then missed functional setup by 31.7 ps,
       and each mode left the other clock pin's arcs unclocked.
     - flat timing of the final netlists (``make flat-timing``)
   * - DR-29
     - Each slice's reset is a plain register copy of the top's synchronized
       core reset, placed beside the slice. From a random or all-ones start it
       stands at 1 until the first clock edge, so the slice's logic and its
       assertions run from power-up state while the rest of the die is held
       in reset: the top's sign-off gate-level runs failed all 24 (doorbell
       buffer overflow at 1 ns).
     - moderate
     - The raw core reset joins each copy with an AND, so a slice's reset
       asserts as soon as the pin falls, as the synchronizers' outputs do; the
       release still comes on the copy's clock edge. In shift the raw reset
       alone drives the slices, as before.
     - sign-off ``gatesim`` at the top

Release 1.2
===========

Release 1.2 withdraws the timer bound's exception for a ring re-created with a
shorter period (Release 1.2: the timer bound without exception). The note, the
directed test and the requirements went to a reviewer who had no part in them.
The reviewer found no sequence in which a re-created ring misses the bound, and
reported these.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-30
     - The specification did not say when R is counted. Ring 40's one-tick
       timer falls due, and 100 other armed rings then each start a timer
       of 128 ticks. The interrupt came 376 cycles after the tick, against
       264 with R = 1 at the tick, which the slice testbench used.
     - minor
     - R is the largest number of timers running from the tick to the
       interrupt (interface specification, Timer bound). The slice
       testbench widens each timer's window when a timer starts, as the
       top's scoreboard already did. 376 cycles is within 261 + 2R for
       R = 101.
     - windows of the ``timers`` and ``recreate`` runs. The case itself ran
       only in the reviewer's scratch copy.
   * - DR-31
     - With a tick every cycle, a running ring's deadline passed during a
       quiesce of 33,000 cycles, and its interrupt came 32,684 cycles after
       quiesce fell. A deadline passed by 2^15 ticks or more reads as not
       yet passed. A stall that long does the same. The bound also did not
       say that quiesce cycles are not counted.
     - minor
     - The specification now excludes quiesce cycles, adds two cycles a
       quiesce, and states that the bound needs stalls and quiesce shorter
       than 2^15 ticks (33 ms at the reset value of ``TIMER_TICK``). No
       fix in release 1.2, because the RTL is frozen. Closed in release
       1.3 by the timer ages (Release 1.3).
     - ``long_stop`` run (release 1.3)
   * - DR-32
     - The slice testbench's window closes two cycles after the bound and
       opens one after the tick, so a one-cycle regression of the worst
       case would pass.
     - note
     - Kept. The tick is taken at the next edge and the interrupt queue's
       registered head shows an interrupt a cycle after it enters, so the
       window closes two cycles after the bound counted from the tick's
       edge. The worst case of the review (260 + 2R to the queue) is one
       cycle inside the bound.
     - the comment in the testbench
   * - DR-33
     - The first ``recreate`` run sent the arm and the event only after the
       configuration ack, so the new timer started at c + 9 and its
       deadline passed at least 9 cycles after the walker had left the ring.
       Under the stream an init never fell in c + 1 to c + 3 of a probe,
       and the stream's ring choice by cycle parity could send one ring
       twice and free the port.
     - minor
     - The init, the arm and the event are offered in one cycle, the tick
       comes in the event's S2 cycle or up to two later, the init is swept
       from four before to six after the probe, and the stream alternates
       its rings strictly. With a waiting probe, an init before it is
       probed in its own cycle, which the note states.
     - ``recreate`` run
   * - DR-34
     - A timer that fires within about six cycles of its tick under a
       stream failed the testbench's tag check, because the lower bound
       counted events still queued ahead of the pipeline.
     - note
     - The lower bound is the slice's ``produced`` count at the tick.
     - ``timers`` and ``recreate`` runs
   * - DR-35
     - The walker's comment in ``cqm_mod_sweep`` still states release 1.1's
       exception, and two lines of the note's tables were loose.
     - note
     - The note's tables are corrected. The RTL comment stays until the RTL
       is next changed, since release 1.2 keeps release 1.1's RTL.
     - none


Release 1.3
===========

Release 1.3 removes the Timer bound's limit on the length of a stall or
quiesce (Release 1.3: timers through stops of any length). The plan and the
requirements went to a reviewer who had no part in them, before the layout
was changed. The reviewer simulated quiesce and stalls of 8,190 to 140,000
cycles with periods of 1 and 128 ticks, trickles of pops and the corner
alignments below in a directed testbench of its own, and found two cases that
broke the first version of the change. After the fix below and one more change
(DR-41), a second review reran those cases and compared the released and the
patched slice cycle by cycle under random traffic.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-36
     - The first version captured the age in S1 and forwarded it from the
       three results ahead. With a tick every cycle, a ring's 128-tick timer
       and a stream of events to it and two other rings, the output queue held
       full and one write popped every 500 to 12,000 cycles, every op on the
       ring forwarded the age from the op ahead and none read the map. The
       walker saw the timer as overdue, but its timer op did not fire, and the
       interrupt came at 264 to 270 counted cycles against 263, or only by
       threshold. Release 1.1 fails this trickle as well, with no single long
       stop.
     - breaks the bound
     - S2 reads the age from the map in the cycle that the op leaves S2, and
       neither captures nor forwards it. Six flops and the S2 epoch count go.
     - ``trickle`` run, pops every 500, 4,000, 7,000 and 12,000 cycles (the
       last does not fail on the first version, only on release 1.1)
   * - DR-37
     - In the first version, a timer of one tick started two ticks before an
       epoch, because its age is written a cycle after S2 and a write-back
       wins over an epoch in the same cycle. A timer op that read age 11 in S1
       and then waited in S2 through one epoch left with ``now - deadline``
       exactly 2^15 and did not fire (268 counted cycles against 263).
     - breaks the bound
     - The same as DR-36.
     - ``epoch_edge`` run, trial 0 at the exact alignment and 26 trials
       around it
   * - DR-38
     - The plan's margin argument for a captured age was wrong, and the RTL
       comment said that a young timer has run less than 2^14 ticks, where
       the write-back lag allows 2^14 + 1.
     - note
     - The plan and the comment give the bounds as they are: at least
       2^13 - 1 ticks for age 01, at most 2^14 + 1 for a younger timer.
     - none
   * - DR-39
     - The interface specification still stated the 2^15-tick limit and
       defined expiry by the 16-bit compare alone.
     - note
     - Timer bound and Ops state release 1.3's rule, and what releases 1.1
       and 1.2 do.
     - none
   * - DR-40
     - The new walker comment said that a stale word passes over a ring only
       before the new deadline has passed. With a one-tick period and a tick
       every cycle the check can come one cycle after it. This is within the
       round that the bound allows and was reasoned, not run. Two ``assign``
       lines were out of line.
     - note
     - The comment is reworded and the lines aligned.
     - none
   * - DR-41
     - The pipe now reads the running bit and the age from the map in S2, at
       ``s2_ring``, instead of reading the running bit in S1. The second
       review showed the running bit to be exactly release 1.1's in every
       case: between the S1 and the S2 read only the two results ahead can
       reach the map, and for their rings both designs forward. 15 random
       runs of about 41,500 timer ops compared the two slices output for
       output with no mismatch. The read puts a 256-to-1 multiplexer ahead of
       the S2 logic in the same cycle.
     - note
     - Timing is judged at sign-off of the ECO (Release 1.3, ECO).
     - sign-off timing of the slice
   * - DR-42
     - A stray blank line in S1, and the S2 comment did not say that the op
       in write-back is missing from the map only in its first cycle there.
     - note
     - Both mended.
     - none

   * - DR-43
     - ``wr0`` held with an entry of slice s while ``wr1`` takes 2^15 later
       entries of s. The accepted prefix compares the two ports' held
       sequence numbers in a 2^15 window, takes the newer one and jumps past
       the held entry, so the interrupts behind it leave first, and ``FENCE``
       written after the held entry reads 1 while it is still held.
     - serious
     - A slice's entries wait in the crossbar once 16,384 of them are granted
       past its oldest entry not yet accepted (interface specification,
       Interrupts).
     - ``held_ports`` run (``irq_held_port``, ``fence_held``)
   * - DR-44
     - ``irq_ready`` low with three interrupts of slice s in its queue behind
       five in the top's merge, while 2^15 entries of s pass. The head's tag
       then reads as not reached, and it never leaves.
     - serious
     - The same hold-back, also past the tag of the slice's head interrupt.
     - ``held_ports`` run (``irq_wait``)
   * - DR-45
     - ``FENCE`` met, then 2^15 more entries of one slice. ``FENCE`` was
       recomputed every cycle in a 2^15 window and read 0 again, and a fence
       met while another slice was held was lost the same way.
     - serious
     - Each count's met flag is kept until the next ``FENCE`` write.
     - ``held_ports`` run (``fence_wrap``)
   * - DR-46
     - An APB read answered at core edge t0, and ``core_rst_n`` asserted
       before the APB side takes the answer 10 to 15 ns later. The reset
       cleared ``resp_error`` and ``resp_rdata`` with no toggle, asynchronously
       to the APB edge that samples them.
     - serious
     - The answer changes only with the acknowledge toggle, in reset too. The
       reset answers a pending request with an error and leaves an answered
       one as it is.
     - reasoned; the crossing's reason states it. Zero-delay simulation
       cannot show the case.
   * - DR-47
     - Review of DR-46's fix. The core reset asserts asynchronously, so its
       edge may reach half of the answer's flops a cycle before the rest:
       ``ack_seq`` echoes a pending read while part of the answer keeps the
       previous one, and the fix's held answer keeps the mix (a read without
       PSLVERR and with stale data, in 4 of 336 reset times in a copy of the
       bridge with 80 ps of reset skew).
     - serious
     - The bridge's core side takes the core reset through two flops
       (``u_core_reset``), so all its flops change branch at the same edge.
     - reasoned: the reset into those flops is now a flop output, timed as
       data. The skewed copy models a case that no longer arises.
   * - DR-48
     - Review of DR-46's fix. After power-up ``resp_error`` and
       ``resp_rdata`` stay unknown until the first answer. No port sees it.
     - minor
     - The reset also loads the error answer while the APB side
       resynchronizes, when it takes no answer.
     - four-state reset simulation of the RTL
   * - DR-49
     - The top's unconstrained-endpoint gate waived every pin of the four
       slices, so an unconstrained slice pin passed it.
     - minor
     - The pattern is removed. The top's floorplan passes with no
       unconstrained endpoint, and fails on 35 with slice 0's ``core_clk``
       pin disabled in a scratch SDC.
     - the flow through the top's floorplan

Cases that did not break the final version, all simulated within the bound
and with no early fire: quiesce and stalls by a full output queue of 8,190 to
140,000 cycles at periods of 1 and 128 ticks, a timer started by an event that
drains during a quiesce of 40,000 cycles, the trickles and the corner case
above, and the project's slice testbench runs. Reasoned only: a stall by a
full interrupt queue (the same ``stall`` as the output queue's, run by
``long_stop`` but not in the reviewer's testbench), hold by the init sweep and
BIST, a core reset in the middle of a stop, ``TIMER_TICK`` written during a
stop, an epoch in the same cycle as a write-back, a probe check or an S2
check, and a ring re-created with another period during a stop.

The review of DR-43 to DR-49 also worked, and found sound: ``wr0`` held for
150,000 cycles while ``wr1`` runs and then the reverse, both ports held,
``irq_ready`` held for 90,000 cycles, a tag ahead of the grants and a head
that changes while the flag is registered, all four slices held back at once,
a ``FENCE`` write and a core reset while held back (in a bench of the
crossbar, merge and fence with modelled slices); an APB read with the core
reset asserted in 336 places from 6 ns before to 40 ns after it, core resets
during pending and busy accesses, and both resets in either order (in a bench
of the bridge). By reading: the exactness of every compare under the limit,
freedom from deadlock, and that the limit is reached only under a long hold.
