===========
Release 1.3
===========

Release 1.3 removes the Timer bound's limit on the length of a stall or
quiesce (Release 1.3: timers through stops of any length). The slice's RTL
gets a two-bit age for each timer, in a patched copy. The change was first
brought into release 1.1's signed-off slice database by a functional ECO
(the sections up to Room on the clock tree), whose slice shorted the top's
wires at the slice's edge. Release 1.3 was then laid out again at both
levels, with the top's count-window mends as well (New layout, at the end).

What changed
============

.. list-table::
   :header-rows: 1

   * - part
     - change
   * - RTL (``eco/timer_age.patch``, applied to a copy)
     - ``cqm_mod_sweep`` keeps ``aged_map`` beside ``running_map`` and counts
       epochs of 2^13 ticks. The walker and the pipe's S2 check take a timer
       of two epochs as expired. The pipe reads the running bit and the age
       in S2 instead of the running bit in S1 (``s2_running`` goes).
   * - testbench (``eco/testbench_1_3.patch``, after release 1.2's patch)
     - the slice testbench's ``long_stop``, ``trickle`` and ``epoch_edge``
       runs, and bound bookkeeping that leaves stalled cycles out when one
       write is popped every N cycles
   * - slice layout
     - functional ECO of release 1.1's final database (``make
       eco-1-3-cqm_slice``)
   * - top layout
     - none: release 1.1's DEF and cells, with a new GDS merge
   * - specification
     - interface specification, Ops (Timer) and Timer bound; plan, Sweep
   * - sign-off configurations
     - ``signoff/cqm_slice_1_3.toml`` with a ``[frozen]`` table on release
       1.1's slice (``signoff/cqm_slice_1_3.frozen.toml``, written by
       ``make frozen-except``), and ``signoff/braintree_cqm_1_3.toml``

ECO attempts
============

Each attempt ran the whole ECO stage from release 1.1's database.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - 1
     - first RTL version (age captured in S1 and forwarded), 4,326 copied
       cells placed at the mean of their neighbours and legalized
     - global route stopped with an overflow of 98,295 (GRT-0232); the
       legalizer had moved new cells up to 28 um and grown the wire length
       by 41%
   * - 2
     - a global placement of the new cells alone with the start cells fixed,
       then repair of the new nets at placement (the copied netlist is
       unbuffered, and one inverter drove 718 loads)
     - setup +28 ps at placement; 2,558 gcell edges over the adjusted
       capacity; the router stopped at 6,207 violations
   * - 3
     - RTL after the review (age read from the map in S2), database nets
       reused for proven-equal logic (3,637 cells copied), new cells spread
       at 0.3 of each bin's free area
     - the router stopped at 1,580 violations, all in a window of 20 x 20 um
       beside the sweep where the new read multiplexers gather
   * - 4
     - the running bit read in S2 too, which drops two read multiplexers
       (3,294 cells copied); the nets that cross each 5 um bin with a router
       marker are routed again
     - clean route; on extracted wires setup -35.8 ps, hold -28.9 ps and 333
       slew misses on the scan enable tree; the repair round's incremental
       route left 651 violations
   * - 5
     - the repair rounds route with the same windows, and the scan enable
       tree's slew is repaired with the rest
     - clean route after three repair rounds; setup +9.5 ps and hold +4.4 ps
       in the ECO's own extraction, no slew or load miss
   * - 6
     - each new flop on the nearest leaf of its sibling's tree with fewer
       than 27 sinks, counting clock gates, since the flop leaves alone lack
       room for 256 more at 27
     - clean route after three repair rounds; setup +7.4 ps and hold +5.1 ps
       in the ECO's own extraction. Sign-off below (attempt 6).
   * - 7
     - a new leaf buffer beside each start leaf that clocks siblings of new
       flops, on that leaf's parent net (12 buffers); hold repaired to 10 ps
     - clean route; setup +9.6 ps and hold +10.1 ps in the ECO's own
       extraction. Sign-off: slack passes, but the placer had spread each
       buffer's flops over up to 60 um and pulled four buffers to the die's
       edge, so clocks failed harder (210.2 ps of slew, 93.0 ps of port
       skew), and the repair of the late clocks took 1,345 cells, so cells
       added were 5,088 (at most 4,800)
   * - 8
     - as 7, with the new flops and leaf buffers held at their siblings'
       places through the global placement
     - stopped: the router left 5,547 violations after three window rounds in
       the packed bins beside the sweep
   * - 9
     - the new flops placed freely, as in 6, then clustered by place into 16
       groups of about 16, each on a new leaf buffer at its middle, on the
       parent net of the nearest start leaf
     - clean route; setup +6.2 ps and hold +10.1 ps in the ECO's own
       extraction. Sign-off (without ``--record``): clocks, slack (setup
       +18.9 ps, hold +4.3 ps), equiv, frozen and mutants pass; structure
       fails on an undriven pin of a dead cone that a kept dead gate read;
       cells added 4,921 (at most 4,800) and nets routed again 11,236 (at
       most 11,000). The window rounds had freed 466 port nets, whose new
       wires changed 307 of the 1,177 pins of the slice's abstract, on which
       the top's release 1.1 routes end
   * - 10
     - as 9, with the ports' nets held: their wires fixed while the router
       works (dont_touch alone left the router free to move them, and 380
       changed), windows never free them, and the 24 dead gates that read a
       port's net kept and tied off; start cells locked through repairs
     - stopped: 855 router violations after three window rounds, 126 of them
       against the ports' fixed wires, some between a new flop placed under a
       port's wire and that wire
   * - 11
     - as 10, with up to three router calls before each window
     - stopped: 1,094 violations; a window round of 5 um bins freed 2,471
       nets for 24 markers and the count rose again
   * - 12
     - as 11, with placement blockages over the ports' wires on M1 and M2
       while new cells are placed, windows from a net's own wires rather
       than its box, and five window rounds
     - stopped: 590 violations; the windows of 5 um bins never took the
       count below 588 in five rounds
   * - 13
     - as 12, with up to five router calls and the markers' own boxes,
       widened by 1 um, as windows while at most 400 markers are left
     - clean route (1,689, 301, 112, 89, 53, then 0 after one window of 562
       nets); setup +8.8 ps, hold +9.3 ps in the ECO's own extraction, no
       slew or load miss. Slice sign-off (without ``--record``): every check
       but goals and record passes (setup +18.9 ps, hold +1.6 ps; clock slew
       32.8 ps, port skew 28.9 ps; 28 of 30 mutants); cells added 5,018 (at
       most 4,800); nets routed again 10,056. The abstract's pins were equal
       to release 1.1's. The top's sign-off on it failed routing (9 spacing
       and cut markers between the top's wires and the slices, all at the
       slices' bottom edge) and LVS (4 shorts, each joining four of the top's
       nets): the ECO had laid new M6 wires in the strip of 0.3 um along the
       slice's bottom edge that release 1.1's abstract leaves open, where the
       top's wires run. Its other checks passed, setup +7.4 ps and hold
       +3.8 ps at the top
   * - 14
     - as 13, with routing obstructions on M3 to M6 outside the largest
       obstruction of release 1.1's abstract, cut round the shapes already
       there along the strip only, 0.1 um wide of them
     - clean route, setup +11.3 ps, hold +7.6 ps in the ECO's own
       extraction; cells added 4,945. The abstract check, now also on
       obstructions, failed: 230 new obstructions in the strips, on M3 wires
       that ran along the free columns above and below the ports' pins
   * - 15
     - as 14, with the obstructions cut round each shape in both directions
     - clean route, setup +2.0 ps and hold +8.6 ps in the ECO's own
       extraction; cells added 4,963. The abstract check failed on 105
       obstructions in the bottom strip, new M3 wires above the ports' pins,
       where the obstructions had been cut round wires that window rounds
       later took. Slice sign-off: all but the goal on cells added and the
       record (setup +18.9 ps, hold +1.1 ps); top sign-off: LVS 3 shorts and
       routing markers in 8 rules, all at the slices' bottom edge, setup
       +10.8 ps, hold +3.8 ps; flat timing passed (func setup +14.5 ps, hold
       +5.3 ps; shift hold +4.8 ps)
   * - 16
     - as 15, with the obstructions cut again before each router call
     - clean route, setup +11.2 ps and hold +5.1 ps in the ECO's own
       extraction; cells added 4,996. Sign-off below. The abstract check
       still failed, on
       163 obstructions, new M3 wires from 0.18 um up through the strip.
       By the cutting rule (not traced wire by wire), the 0.1 um left free
       beside a kept wire that crosses the strip leaves the neighbouring
       tracks open over the strip's whole height

Sign-off of the last ECO
========================

Whole ``signoff run`` of both 1.3 configurations, without ``--record``, on
the ECO of attempt 16, made with the scripts of commit 6034670 in this
machine's build (release 1.1's slice DEF rebuilt from committed files, sha256
beginning 1062f277, as in release 1.1), slice first.

.. list-table::
   :header-rows: 1

   * - check
     - ``cqm_slice_1_3``
     - ``braintree_cqm_1_3``
   * - lock, design, bench, coverage, gatesim, size, structure, equiv, rtl,
       crossings, placement, macros, grid, drc, parasitics, corners,
       electrical, sdc, constrained, exceptions, power, ir, clocks, slack,
       mutants
     - pass
     - pass
   * - frozen
     - pass: 1,241 removed cells and 272 new clock sinks (256 flops, 16 leaf
       buffers) listed; pins, pin order, outline, placement and clock tree
       otherwise unchanged
     - not applicable: no table, the top's layout is release 1.1's
   * - routing
     - pass: no router marker
     - fail: 55 markers in 10 rules (end-of-line and cut spacing and cut
       shorts on M3, V3, M4 and M5), all between the top's wires and the
       slices within 0.4 um of the slices' bottom edge
   * - lvs
     - pass
     - fail: 4 shorts, each joining top nets, one of them to the inside of
       ``u_slice3``
   * - levels
     - not applicable
     - fail: the slice's own run did not pass (its record)
   * - goals
     - open (pending): cells added 4,996 (at most 4,800); nets routed again
       10,383 (at most 11,000); cells moved 0, resized 0
     - pass
   * - record
     - error: no ``runs/signoff.csv`` row without a ``--record`` run
     - error: the same

Slice figures: setup at SS +19.3 ps, hold at FF +0.1 ps (shift) and +0.6 ps
(func); clock slew 32.2 ps (at most 60), port skew 28.8 ps (at most 50);
power 34.53 mW (33.48 in release 1.1); IR 0.31%; 28 of 30 mutants, 19 of 20
in control. Top figures: setup at SS +11.6 ps, hold at FF +3.8 ps (release
1.2: +46.6 and +3.8), power 189.70 mW (185.34), IR 1.53% (1.49%).

From the reports::

    SIGNOFF FAIL cqm_slice_1_3 (not signed off): 28 passed; failed: record; open: goals; not applicable: antenna, rebuilt, levels, faults
    FAIL  lvs          6 of 7 items passed, 366 s
            fail shorts: 4 shorts: _11082_ to _11735_ to _11737_ to _13613_, _11015_ to _13224_ to _13392_ to net20023, _11770_ to _12455_ to net35933 to the inside of u_slice3, _09637_ to _10295_ to net7416 to net9037
    SIGNOFF FAIL braintree_cqm_1_3 (not signed off): 26 passed; failed: routing, lvs, levels, record; not applicable: frozen, antenna, rebuilt, faults

The project's checks on the ECO's netlists
==========================================

The steps of ``make release-1-3-checks``, run one by one on the same ECO:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``long_stop``, ``trickle``, ``epoch_edge`` on the ECO's slice netlist
     - pass
   * - four-state reset, BIST of the 15 SRAMs, scan shift through every
       chain of the slice (19 chains of 309 to 318 flops) and of the block
       (107 chains of 307 to 318), on the netlists
     - pass
   * - flat timing across both levels
     - pass: func setup +10.5 ps at SS, hold +1.4 ps at FF; shift hold
       +4.8 ps at FF
   * - shift IR, SLVT share
     - pass: 0.48% worst (window A, VSS); SLVT 5.8% of cells
   * - ``check-slice-abstract``
     - fail: the pins equal release 1.1's, but 163 obstructions lie outside
       release 1.1's, the new M3 wires in the bottom strip
   * - ``check-slice-abstract-fault``
     - pass: fails on a moved pin rectangle, on an obstruction planted in the
       bottom strip and on a missing abstract

The stop runs on the patched RTL, on its planted fault and on release 1.1's
RTL read no layout; they ran in the same build before these ECOs and gave
the results of the earlier records: pass on the patched RTL, fail on the
fault and on release 1.1's RTL.

Room on the clock tree
======================

Read off release 1.1's final slice database: the sweep's ungated tree has 48
leaves, 41 of which drive flops alone and 7 of which also drive clock gates.
The flop leaves have room for 156 more flops at 27 sinks, 197 at 28, 238 at
29, 279 at 30 and 361 at 32. The 256 new flops therefore fit on existing
flop leaves only at 30 sinks or more, which uses nearly every leaf, near the
sweep or not, and whose slew has not been judged; the last ECO took the clock
gates' leaves too, which arrive earlier, and missed on port skew. New leaf
buffers beside the existing ones, at the same depth of the tree, are the
other way, and would be listed in the ``[frozen]`` clock tree exceptions.

An experiment after the records above, in a scratch build and not in the
committed flow, tried the first way: flop leaves only, up to 30 sinks, and a
hold margin of 10 ps in the ECO's repair. ``signoff run --only
clocks,slack`` on its layout passed slack (all 36 items, hold included) and
failed clocks harder: the nearest leaves filled first, so the rest of the new
flops went to leaves up to the far side of the sweep, whose long clock wires
gave 200 ps of slew on 116 clock pins and 68 ps of port skew. Existing leaves
cannot take the new flops within the limits, so the next attempt should give
them new leaf buffers at the depth of the sweep's leaves, and keep the hold
margin of 10 ps.

Not run for release 1.3: the top's sign-off, the clean-checkout ``make
signoff``, ``signoff run --release``, ``make handoff`` and ``make check-pins``
on the ECO's databases.

New layout
==========

Both levels laid out again by the project's flow from the patched sources:
the slice's timer ages (``eco/timer_age.patch``) and the top's mends of its
count windows, fence and APB answer (DR-43 to DR-49). The ECO scripts above
stay in the tree and run at commit d6370c5; make no longer calls them.

First top run, slice too wide
-----------------------------

The slice's floorplan derived its width from 53% of its cells. With the
timer ages that gave 67.392 um instead of the RTL freeze's 63.504, and the
top's row, built from the slice's width, no longer fitted its channels:

::

    outline: cells 3245.3 um2, macros 1264.0 um2, core 66.528 x 127.980 um, die 67.392 x 128.520 um, utilization 53.0%
    router violations: 93711

The slice's outline is now fixed at 63.504 x 128.520 um in its settings, as
the die-area goal has it, which puts its utilization at 56.2% at the
floorplan and 57.3% after global placement. The floorplan check's target
follows (56%, within 3 points); the plan's 53% held at the RTL freeze.

Constraint gate
---------------

With the top's pattern of waived slice pins removed, the top's floorplan
passed the unconstrained-endpoint gate with none. In a scratch copy of the
SDC with slice 0's ``core_clk`` pin disabled it failed, as it must:

::

    GATE FAILED: 36 constraint failures, first: Warning: There are 35 unconstrained endpoints.

Results
-------

Commit ff9d947, one ``make`` of each stage on this machine (slice about
4 minutes to its views, top about 9 minutes to its ECO stage, 4 threads).

.. list-table::
   :header-rows: 1

   * - figure
     - ``cqm_slice``
     - ``braintree_cqm``
   * - synthesized cells (flops)
     - 17,636 (6,033)
     - 27,527 (9,624)
   * - own timer, setup and hold at the signed-off stage (ps)
     - +47.8, +11.0 (final)
     - +31.8, +5.1 (ECO stage)
   * - router markers
     - 0
     - 0
   * - sign-off verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS (29 checks)
   * - sign-off setup at SS, hold at FF (ps)
     - +50.3, +7.4
     - +40.9, +4.5
   * - clock slew, port skew (ps)
     - 24.4, 8.0
     - 25.4, 15.6
   * - power (mW), IR drop
     - 33.95, 0.31%
     - 187.88, 1.51%
   * - mutants (all, control)
     - 28 of 30, 19 of 20
     - 26 of 30, 17 of 20

The top's first whole sign-off run failed ``crossings`` alone: the core
reset, which reaches every register of its domain as a synchronous reset,
was listed for the top's units but not for the fence, the top's BIST engine
and the SRAM wrappers, which the check now found::

    fail reset/core_rst_n: core_rst_n to u_fence.entries_met[0]: stage 1 of 2 (u_fence.entries_met[0]) must feed one flip-flop of its own clock and nothing else, ...

Those units joined the reset's listed destinations with the same reason, and
the second whole run, with ``--record``, gave the verdict in the table.

The project's checks on the final netlists, run one by one on the same
build: flat timing passes (func setup +31.8 ps at SS and hold +5.1 ps at FF,
shift hold +5.1 ps at FF); the recreate run and the three stop runs pass on
the RTL and the slice's final netlist and fail on their planted faults and,
for the stop runs, on the slice's release 1.1 RTL; the reset simulation
(8 control outputs known), BIST (15 SRAMs) and the shift simulations (slice
19 chains of 317 to 318 flops, block 107 chains of 310 to 318) pass; shift IR
is 0.51% at worst (window A, VSS) and the SLVT share 3.5%.
The functional IR of both levels added is 2.28% at 1.25 times the
workload's power. The hold buffer census was not run on this build.

