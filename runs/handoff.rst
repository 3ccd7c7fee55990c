========
Hand-off
========

These are the results of the final netlists and the hand-off views of both
levels in release 1.1. Each was made on this machine in a clean checkout of
commit ``2867419``, by ``make signoff SIGNOFF_ARGS=--record`` and the steps
after it on the same build, with the tools in ``tools/README.rst``. The make
run's top-level make was stopped by mistake during the top's global route,
when another run was being stopped. Its layout stages went on to the top's
GDS, and the same command in the same checkout went on from there without
redoing a stage. Both levels gave SIGNOFF PASS in that run::

    SIGNOFF PASS cqm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS braintree_cqm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of releases 1.0 and 1.0.1, whose clean-checkout runs gave the
same figures, are in ``runs/closure.rst`` and the document Releases. The
hold buffers of both releases are counted in ``runs/hold_buffers.rst``.

Functional IR drop
==================

Each level's sign-off run computes its power over the workload window of the
bench (17,569 to 21,570 ns, slices 0 and 1 each taking an event every cycle)
at TT and its static drop from that. The top counts each of its four slices
at the slice's own 33.48 mW and is fed at the points of its 32 bumps a net.
Drop scales with current, so the figure at 1.25 times the workload's power is
1.25 times the drop. ``make ir-total`` adds the levels::

    rail       cqm_slice  braintree_cqm  added  x1.25  limit
    VDD           0.315%         1.488%  1.803% 2.254% 3.0%
    VSS           0.313%         1.487%  1.800% 2.251% 3.0%
      cqm_slice VDD: 2.2 mV at u_state0.u_ram (58.892, 22.56)
      cqm_slice VSS: 2.19 mV at u_state0.u_ram (58.892, 22.176)
      braintree_cqm VDD: 10.4 mV at u_slice0 (83.592, 94.534)
      braintree_cqm VSS: 10.4 mV at u_slice1 (157.896, 94.15)
    PASS ir_total: 2.254% at 1.25 times the workload's power, within 3.0%

The slice's worst point and the top's worst point are not above each other,
so the sum is on the safe side. The SRAMs count at the specification's
estimated power, so every figure here is an estimate.

IR drop by layer
----------------

``make ir-breakdown`` on this run's outputs split the worst node of each rail
by layer, as ``runs/closure.rst`` describes for release 1.0. The committed
drop maps are release 1.0's::

    worst: u_slice0 pin centre M6 (83.592, 157.174), run 10.42 mV, rebuilt 10.42 mV (0.00 mV between the feed nodes and the ideal source)
    worst: u_slice1 pin centre M6 (157.896, 156.790), run 10.41 mV, rebuilt 10.41 mV (0.00 mV between the feed nodes and the ideal source)

Shift IR drop
=============

``make shift-ir`` simulates 330 shift cycles of random fill through the final
netlists of both levels, counts each stagger group's toggles within its own
half period, and runs the drop of each level with the top fed at the same
bump points as sign-off::

    group A: 10 half periods, toggles mean 37509, worst 37968 from 1660000 ps for 2500 ps
    group B: 9 half periods, toggles mean 16716, worst 16986 from 1682500 ps for 2500 ps
    window A VDD: top 0.35% + u_slice2 0.09% = 0.43% (3.0 mV)
    window A VSS: top 0.37% + u_slice2 0.08% = 0.45% (3.2 mV)
    window B VDD: top 0.23% + u_slice1 0.08% = 0.31% (2.2 mV)
    window B VSS: top 0.26% + u_slice1 0.10% = 0.36% (2.5 mV)
    PASS shift_ir: both windows and rails within 3.0%

Shift and BIST simulations
==========================

The simulator runs the netlists written from each level's signed-off
database (the slice's final stage, the top's ECO stage) with the kit's cell
models and the project's SRAM models, from an unknown start state::

    PASS bist build/sims/bist/final: 15 SRAMs
    PASS shift build/sims/shift/cqm_slice_final: 19 chains flushed, 304 to 305 flops, 2 inverting, 369 shift cycles
    PASS shift build/sims/shift/braintree_cqm_final: 107 chains flushed, 304 to 308 flops, 17 inverting, 372 shift cycles
    PASS reset build/sims/reset/final: 8 control outputs known through 2657 core cycles

The top's shift run covers its own 31 chains and the four slices' 76 through
the top's ports. BIST ran March C- on all 15 SRAMs and read ``BIST_FAIL`` as
zero. The simulations carry no cell delays, so they check function only.

Planted faults
==============

Each of the project's own checks was run once more on a bad input made from
the final databases, and each failed with the message it should give
(``make SIM_STAGE=final sim-faults``, ``make STAGE=final analysis-faults``,
``make ir-total-fault``, ``make ir-breakdown-fault``). Some of the lines::

    FAIL reset build/sims/fault/reset: 1 of 9 checks, see build/sims/fault/reset/sim.log
    FAIL shift build/sims/fault/shift: 1 of 19 chains, see build/sims/fault/shift/sim.log
    FAIL bist build/sims/fault/bist: pass bit 0, BIST_FAIL 00000800, see build/sims/fault/bist/sim.log
    FAIL flat_timing: func fast top_to_slice hold: worst -61.5 ps, 43 endpoints
    FAIL flat_timing: shift fast top_to_slice hold: worst -80.5 ps, 70 endpoints
    FAIL flat_timing: missing input build/analysis/final/fault/netlist/cqm_slice.spef
    FAIL shift_ir: cannot read bump points build/analysis/final/fault/shift_ir/missing.bumps.toml: No such file or directory
    FAIL shift_ir: build/analysis/final/fault/shift_ir/no_vss.bumps.toml: no bump point for VSS
    FAIL SLVT share 100.0% is over 35%
    FAIL hold_census: build/hold_census/fault/cts.def: 99 components read of 20913, section ended: 0
    FAIL hold_census: the last stage given (route) is not the signed-off one (final)
    ir_total fails as expected on a top drop of 2.3%
    ir_breakdown fails as expected on VDD's bump points given for VSS

The planted faults are a floating ``rx_cmpl_ready``, a chain with a bypassed
flop, a stuck bit in slice 2's ``u_state1`` SRAM, slice 2 clocked 200 ps
late, a missing parasitics file, a slice with no activity, missing, broken
and VSS-less bump files and a VDD point on a VSS strap, both levels' cells
all SLVT, for the hold census a DEF cut short and a stage list without the
signed-off stage, for the IR sum a missing report or rail, an unread line, a
drop over the limit and one level twice, and for the IR breakdown a resistor
left out of the run's currents or of the grid, a slice node moved by 0.02 mV
and the wrong rail's bump points.

``make STAGE=final analysis-faults`` first stopped at the SLVT check: its old
planted input, the top's RVT cells swapped to SLVT, read 33.3% and passed,
because release 1.1's top is a quarter smaller than release 1.0's. The input
now swaps both levels' RVT and LVT cells (commit ``0b989ea``), and
``make STAGE=final slvt-share-fault hold-census-fault`` then ended with exit
status 0 on the same build. The other targets ended with exit status 0 at
their first run.

Hand-off views
==============

``make handoff`` built all 27 files of both levels in 72 s, and then its pin
check failed: the integration notes' pin tables were still those of release
1.0, and 1,757 of the top's 2,045 signal pins stand elsewhere in release 1.1
(within the same spans; see the integration notes, Pins). The tables were
generated again from this run's final DEF (``make pin-table``, commit
``7670cb9``), and ``make handoff`` then passed, building nothing again::

    handoff: 27 files in build/handoff
    PASS check-pins: the pin tables in doc/integration.rst are those of build/braintree_cqm/eco/braintree_cqm.def
    PASS pin_table: the 2045 signal pins of build/handoff/braintree_cqm/braintree_cqm.lef are those of build/braintree_cqm/eco/braintree_cqm.def, each on its layer and rectangle

``make check-pins-fault`` ended with exit status 0 on the same build::

    check-pins fails as expected on core_clk moved north by a track
    check-pins fails as expected on db_arm left out of the abstract
    check-pins fails as expected on a pin that the DEF does not have
    check-pins fails as expected on a rectangle of three numbers
    check-pins fails as expected on a missing abstract
    check-pins fails as expected on an unread coordinate in the DEF
    check-pins fails as expected on a table that the DEF does not give
    check-pins fails as expected on core_clk moved by a track in the notes

The supply pins of the top's hand-off LEF are the same as release 1.0's, byte
for byte.

The README lists the files. None of them is committed.

Each of the slice's timing models is written in a session with its corner
alone loaded, because with several corners loaded the fast model would take
the slow corner's clock to output and hide hold misses at the top. The
models of this run differ as they should. For ``wr_valid``, the first row of
the clock-to-output table reads 275 to 557 ps in the slow model, 205 to
400 ps in the typical one and 166 to 312 ps in the fast one.

Releases
========

After ``make signoff`` and the steps above, ``signoff run --release`` ran on
each level in the same checkout, one after the other, with its own output
folder, while the planted-fault and hand-off steps ran beside them. The
release bars leave the slice's own bench out of the slice's mutant score,
compare the recorded figures with ``runs/signoff.csv`` as the make run wrote
it, and fail on any open item. During these runs the checkout moved on to
commits that change only the SLVT check's planted input and the integration
notes::

    SIGNOFF PASS cqm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    SIGNOFF PASS braintree_cqm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

``signoff/pending`` was empty. Commit ``2867419`` is release 1.1. Releases
1.0 (``e2da8bd``) and 1.0.1 (``dae0f18``) passed their release runs with 28
and 29, and 29 and 30 checks. The releases are listed by commit in the
document Releases.

What was not run
================

- Timing of the hand-off views against each other (the top's Liberty model
  against its own sign-off) was not compared.
- No simulation with cell delays was run on the final netlists.
- The drop of the SRAMs themselves is not modelled. They count at their
  estimated power, with no view of their own grid.
