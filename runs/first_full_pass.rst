===============
First full pass
===============

Both levels went through scan, clock trees, routing, GDS and a whole run of
the sign-off command in both modes, slice first, then the top; the project's
own checks ran on the final netlists. This record gives the faults that the
pass found, what was changed for each, and the deciding runs' figures. All
runs were made on this machine with the tools in ``tools/README.rst``.

Faults found and their fixes
============================

Slice IR drop
-------------

The first whole sign-off run of the slice (before the fixes below) failed
only its structure and IR checks::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 21.203 % (at most 0.4), 148 mV at u_state1.u_ram (58.892, 106.224)

The slice's north part, under the M6 band that it leaves to the top's
buses, had no M6 straps, so its cells and the SRAM ``u_state1`` there were
fed over 42 um of M5 from the straps below the band. The supply straps now
run through the band, on the grid that the top's own M6 straps keep over the
slice, and the band grows to 52.4 um, so that the tracks the straps leave
free are still a third of the slice's M6 tracks (675 of 1,999 free, 667
needed; the floorplan check counts them and fails on a band cut to a third
of the height). That gave 0.53% (VDD) and 0.62% (VSS), the worst beside the
SRAMs, whose halo leaves the rails there fed from one side; M5 straps every
2.16 um instead of 4.32 gave 0.31%.

The same fault made the project's shift IR check read 8.8% for both levels
added (slice 7.1%, top 1.7%) on the routed layout; after the fix it reads
0.70% (window A, VDD: top 0.62%, slice 2 0.09%).

The structure check also listed 208 slice outputs as constant: write address
bits 5:0 and 63:53 and the entry's zero field and slice-number bits, which
the entry format ties off. They are listed under ``[[allow]]``.

Hold between the levels in shift
--------------------------------

Flat timing of the routed levels (``make flat-timing``, both netlists with
their extracted parasitics) failed hold in shift on 3,817 endpoints from the
top into slices 0 and 2, worst -78.2 ps at FF and -98.5 ps at SS, chain
heads included: the slices on clock A were clocked 156 ps (FF) to 285 ps
(SS) after the top's registers (DR-28). The slices' views have no arcs on
``scan_clk``, so the tree builder balanced their shift clock pins like
registers and the slices' own insertion came on top.

A first fix wrote the views with both clocks. The tree builder then balanced
shift by itself (flat timing passed every shift check), but after its ECO the
top missed functional setup by 31.7 ps at SS on the crossbar handshake, and
was dropped. The fix kept: after the tree is built, the top's flow gives each
of those two pins, at SS, the offset from ``scan_clk_a``'s mean register
arrival that the slice's ``core_clk`` pin has from ``core_clk``'s (target
223.9 ps, reached 218.8 ps for slice 0; 242.3 and 242.1 ps for slice 2), by
moving the pin to the latest early enough tap of its branch. Flat timing then
passes every check, shift top to slice hold +57.6 ps at FF.

The top's sign-off
------------------

The top's first whole run (before the fixes below) passed 23 checks, slack
among them (setup +3.0 ps at SS, hold +19.0 ps at FF), and failed six:

- ``structure``: ``apb_paddr[1:0]`` unread, as the interface says; listed.
- ``crossings``: 3,419 unlisted crossings (the APB bridge's synchronizers and
  the data held across them; a reset's assertion reaching the domains'
  registers through the synchronizers' asynchronous clear; the slices'
  tied-off outputs, which have no arcs in their views; a scan chain ending on
  the APB bridge's request synchronizer). Each has an entry now, and the top
  keeps every ``stage1`` flop off chain ends.
- ``gatesim``: all 24 runs, from a random or all-ones start: each slice's
  reset is a register copy that stood at 1 until the first clock edge, so the
  slices' assertions checked power-up state. The raw core reset now joins each
  copy (DR-29, the one RTL change of the pass).
- ``ir``: 2.83% on VDD at the die's south edge, fed at the bump points that
  the configuration now states (32 bumps a net, 50 um apart, five points under
  each pad), against 2.0%. The M8 and M9 mesh now has a 2 um strap of each net
  every 25 um instead of a 1.6 um one every 50 um.
- ``sdc``: the scan ports' functional budget had been cut to 0 for the first
  fix of DR-28; it is back to the engine ports' 450 ps.
- ``levels``: the slice's own whole run had not judged that GDS; the slice is
  now run first.

Deciding runs
=============

Slice, whole sign-off run with ``--record`` on commit ``cb486be`` (the
slice's layout is the same as in the runs after ``37a813c``)::

    SIGNOFF PASS cqm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: synth_cells=15448 die_area_um2=8161.5 core_area_um2=8016.7 cell_area_um2=3457.2
      wire_length_um=1.4544e+05 power_mw=33.857 setup_slack_ns=0.034879 hold_slack_ns=0.010114
      timed_endpoints=24672

.. list-table:: Slice, selected figures of that run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / shift SS
     - +34.9 ps / +1,384 ps
   * - hold slack, func FF / shift FF
     - +10.7 ps / +10.1 ps
   * - IR drop (limit 0.4%)
     - 0.31% (2.2 mV)
   * - power at TT on the workload window
     - 33.86 mW (23.88 mW of it the SRAMs' stated power)
   * - coverage, lines and branches
     - 100.0% and 98.9%
   * - mutants, all and control
     - 96.7% and 95.0% (with the slice's own bench)
   * - clock skew, latency
     - 19.4 ps, 235 ps (core_clk, SS)
   * - DRC, router violations
     - 0 and 0

The project's own checks on the final netlists (the top's ECO database and
the slice's final one), on commit ``cb486be``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both levels, both modes, SS and FF
     - pass: func setup +0.5 ps (SS), hold +12.2 ps (FF); shift top to
       slice hold +57.6 ps (FF), A to B and B to A hold over 2.5 ns
   * - shift simulation through every chain
     - pass: slice 19 chains (304 to 305 flops), top 107 chains (304 to
       308 flops), every chain flushed
   * - four-state reset simulation
     - pass: 8 control outputs known through 2,657 core cycles, on the RTL
       and on the final netlists
   * - BIST simulation
     - pass: 15 SRAMs
   * - SLVT share
     - pass: 3.0% overall (slice 0.9%, top 6.1%), limit 35%
   * - shift IR, both levels added, per stagger group
     - pass: worst 0.70% (window A, VDD), limit 3.0%
   * - chain check (floorplan check)
     - pass: slice 19 chains, 0.3% longest over shortest, no clock change

Top, whole sign-off run with ``--record`` on commit ``cb486be``, after the
slice's (so that ``levels`` found the slice's PASS on the same GDS)::

    SIGNOFF FAIL braintree_cqm (not signed off): 27 passed; failed: crossings, ir; not applicable: frozen, antenna, rebuilt, faults, record
            fail drop/VDD: 2.7794 % (at most 2), 19.5 mV at u_slice1 (157.896, 94.534)
            fail drop/VSS: 2.81 % (at most 2), 19.7 mV at u_slice0 (83.592, 94.15)

``crossings`` failed two items there: the reset scheme on the APB bridge's
status synchronizer, which the reset's assertion reaches through the APB
reset synchronizer's clear, and a scan chain's end on the APB side, which the
qualified entry of the held write data took before the scan-output entry. With
those two entries completed (the next commit), ``signoff run --only
crossings`` passed 10 of 10. The whole run was not repeated.

IR: with the slices now signed off, the top counts each slice's own power
(33.9 mW) into its IR run, 189.4 mW in all, against 54.0 mW in the first run,
and the worst drop moved from the die's south edge to the slices' supply pins.
It stays open (``signoff/pending``). The worst node is each slice's centre
(157.896, 94.534 for ``u_slice1``), where the run seems to take a slice's
current; that was not checked. A trial build from commit ``12052cb`` with the
top's M7 straps doubled to 1.088 um (not committed) closed timing in the
flow's ECO (setup +10.6 ps, hold +23.5 ps) and read, in a sign-off run of
power and ir alone::

    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.5689 % (at most 2), 18 mV at u_slice1 (157.896, 94.534)
            fail drop/VSS: 2.6636 % (at most 2), 18.6 mV at u_slice0 (83.592, 94.15)

so M7's width is not the main limit.

.. list-table:: Top, selected figures of that run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / shift SS
     - +3.3 ps / +486 ps
   * - hold slack, func FF / shift FF
     - +20.3 ps / +20.3 ps
   * - IR drop (limit 2.0%)
     - 2.81% (19.7 mV), fed at 32 bumps a net
   * - power at TT on the workload window
     - 189.4 mW (158.0 mW of it the slices' and SRAMs')
   * - coverage, lines and branches
     - 99.5% and 98.7%
   * - mutants, all and control
     - 90.0% and 80.0%
   * - clock skew, latency
     - 32.6 ps, 492 ps (scan_clk_a, SS)
   * - DRC, router violations
     - 0 and 0
   * - gate-level runs
     - 24 of 24, from reset, three random starts and all ones

Each of the project's own checks failed on its planted bad input in this
pass: ``make analysis-faults`` (flat timing on slice 2 clocked 200 ps late:
-45.7 ps func and -48.7 ps shift top-to-slice hold at FF, and without slice
parasitics; shift IR without slice 1's activity; the SLVT share of a top
swapped to SLVT, 38.4%), ``make check-floorplan-fault`` (the slice's band
cut to a third: 544 of 1,999 tracks free, 667 needed) and ``make
check-floorplan-top-fault`` (two of slice 1's scan inputs swapped: 2 pins
astray). The simulations' planted faults (``make sim-faults``) were run in
earlier passes, not in this one.

The random-start row of the open items (assertions tripping before the first
reset edge) is closed by DR-29: the gate-level runs from random and all-ones
starts pass.
