===========
Release 1.3
===========

Release 1.3 removes the Timer bound's limit on the length of a stall or
quiesce (Release 1.3: timers through stops of any length). The slice's RTL
gets a two-bit age for each timer, in a patched copy, and the change is
brought into release 1.1's signed-off slice database by a functional ECO. The
top keeps its own release 1.1 database and takes the new slice views and GDS.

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
     - below

Sign-off of the last ECO
========================

One whole ``signoff run signoff/cqm_slice_1_3.toml --record`` on the ECO of
attempt 6, with the configuration of the commit that adds this record. The
top's configuration was not run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, gatesim, size, structure, equiv, rtl,
       crossings, frozen, placement, macros, grid, routing, lvs, drc,
       parasitics, corners, electrical, sdc, constrained, exceptions, power,
       ir
     - pass
   * - clocks
     - fail: slew up to 159.7 ps at TT on 152 new flops' clock pins (at most
       60); port skew up to 92.8 ps at SS on 110 port registers (at most 50)
   * - slack
     - fail: hold at FF -2.0 ps (func) and -2.6 ps (shift), ``db_cons[13]``
       to ``u_db_buffer.entry_q[1][21]``, 6 and 9 endpoints; setup passes
   * - frozen
     - pass: placement with 1,265 removed cells listed, clock tree with the
       256 new flops and the dropped ``s2_running`` listed; pins, pin order
       and outline unchanged
   * - mutants
     - fail: 25 of 30 caught (at least 26); in control 17 of 20
   * - goals
     - pass: cells added 4,712 (at most 4,800), removed 1,265, resized 10
       (scan enable buffers), moved 0; nets routed again 10,330 (at most
       11,000)

Setup at SS is +11.2 ps and power 34.57 mW (33.48 in release 1.1), from the
run's figures. The figures were not written to ``runs/signoff.csv``, because
the run did not pass.

From the sign-off report::

    FAIL  slack        34 of 36 items passed, 167 s
            fail hold/func/FF: -0.002006 ns (at least 0), db_cons[13] to u_db_buffer.entry_q[1][21]$_DFFE_PP_/D; 6 of 12315 endpoints miss
    PASS  frozen       6 of 6 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 202 s
    FAIL  clocks       5 of 10 items passed, 544 s
            fail slew/func/TT: 159.72 ps (at most 60), u_mod_sweep.aged_map[70]$_SDFFE_PP0P_/CLK; 152 of 6033 pins over

The run of attempt 5's ECO, which hung each new flop on its sibling's own
leaf, failed the same clock items (137.4 ps of slew, 54.8 ps of port skew),
and its mutants caught 25 of 30 (at least 26 are needed). Four of the
survivors lie in the age logic, which the top-level bench never ages over an
epoch, so the 1.3 configuration adds the ``long_stop``, ``trickle`` and
``epoch_edge`` runs to the slice's own bench for mutants and coverage. With
them the score stayed at 25 of 30, and three mutants of the epoch (inverted,
stuck at 0 for the ages, and the ageing term stuck at 1) survive in control
too, although ``long_stop`` fails on a planted fault of the same kind in our
own simulator. Run by hand in the sign-off's own build of the slice
testbench, ``long_stop`` passes with each of those three mutants. Each
mutant changes one cell of the synthesized netlist, and the age logic is
synthesized as one cell for each of the 256 rings, so a mutant spoils the age
of a single ring, while ``long_stop``, ``trickle`` and ``epoch_edge`` start
timers on a handful of rings only. The runs need trials that start a timer
on every ring before a long stop; until then these mutants survive, and the
slice's score misses by one.

The project's checks on the ECO's netlists
==========================================

``make release-1-3-checks`` on the same ECO:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``long_stop``, ``trickle``, ``epoch_edge`` on the patched RTL
     - pass: latest 273 of 277, 99 of 281 and 77 of 281 counted cycles
   * - the same on the ECO's slice netlist
     - pass, with the same figures
   * - the same with the planted fault, and on release 1.1's RTL
     - each fails, with no timer interrupt within the bound
   * - four-state reset simulation, RTL and netlists
     - pass: 8 control outputs known through 2,657 core cycles
   * - BIST of the 15 SRAMs on the netlists
     - pass
   * - scan shift through every chain
     - pass: slice 19 chains of 309 to 318 flops; block 107 chains of 307 to
       318
   * - flat timing across both levels
     - fail: functional setup at SS -39.4 ps (23 endpoints, from
       ``u_slice2/u_mod_sweep.running_map[241]`` to ``scan_out[78]``) and
       -8.1 ps top to slice; hold at FF +1.9 ps
   * - shift IR, SLVT share, IR added
     - not run: ``make`` stopped at the flat timing's failure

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
