========
Hand-off
========

These are the results of the final netlists and the hand-off views of both
levels. Each was made on this machine in a clean checkout of commit
``dae0f18``, by ``make signoff SIGNOFF_ARGS=--record`` and the steps after it
on the same build, with the tools in ``tools/README.rst``. Both levels gave
SIGNOFF PASS in that run::

    SIGNOFF PASS cqm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS braintree_cqm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The same steps on a clean checkout of commit ``e2da8bd`` (release 1.0) gave
the same verdicts, with ``lock`` not applicable there because that checkout
had no locked copy of the limits beside it. Between the two commits only the
testbench, the IR breakdown script and the records changed. The layouts came
out the same, and ``runs/signoff.csv`` was rewritten with every figure
unchanged, so each figure below holds for both commits.

Functional IR drop
==================

Each level's sign-off run computes its power over the workload window of the
bench (17,569 to 21,570 ns, slices 0 and 1 each taking an event every cycle)
at TT and its static drop from that. The top counts each of its four slices
at the slice's own 33.86 mW and is fed at the points of its 32 bumps a net.
Drop scales with current, so the figure at 1.25 times the workload's power is
1.25 times the drop. ``make ir-total`` adds the levels::

    rail       cqm_slice  braintree_cqm  added  x1.25  limit
    VDD           0.315%         1.507%  1.822% 2.277% 3.0%
    VSS           0.313%         1.511%  1.824% 2.280% 3.0%
      cqm_slice VDD: 2.2 mV at u_state0.u_ram (58.892, 22.56)
      cqm_slice VSS: 2.19 mV at u_state0.u_ram (58.892, 22.176)
      braintree_cqm VDD: 10.5 mV at u_slice0 (83.592, 94.534)
      braintree_cqm VSS: 10.6 mV at u_slice1 (157.896, 94.15)
    PASS ir_total: 2.280% at 1.25 times the workload's power, within 3.0%

The slice's worst point and the top's worst point are not above each other,
so the sum is on the safe side. The SRAMs count at the specification's
estimated power, so every figure here is an estimate.

IR drop by layer
----------------

``make ir-breakdown`` on this run's outputs split the worst node of each rail
as ``runs/closure.rst`` gives it, and drew the same two drop maps, byte for
byte::

    worst: u_slice0 pin centre M6 (83.592, 83.734), run 10.55 mV, rebuilt 10.55 mV (0.00 mV between the feed nodes and the ideal source)
    worst: u_slice1 pin centre M6 (157.896, 96.310), run 10.57 mV, rebuilt 10.57 mV (0.00 mV between the feed nodes and the ideal source)

Shift IR drop
=============

``make shift-ir`` simulates 330 shift cycles of random fill through the final
netlists of both levels, counts each stagger group's toggles within its own
half period, and runs the drop of each level with the top fed at the same
bump points as sign-off::

    group A: 10 half periods, toggles mean 44644, worst 45295 from 1685000 ps for 2500 ps
    group B: 9 half periods, toggles mean 17468, worst 17748 from 1682500 ps for 2500 ps
    window A VDD: top 0.38% + u_slice0 0.10% = 0.47% (3.3 mV)
    window A VSS: top 0.39% + u_slice2 0.09% = 0.48% (3.3 mV)
    window B VDD: top 0.38% + u_slice1 0.08% = 0.46% (3.2 mV)
    window B VSS: top 0.38% + u_slice3 0.08% = 0.46% (3.2 mV)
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
    FAIL flat_timing: func fast top_to_slice hold: worst -206.4 ps, 109 endpoints
    FAIL flat_timing: shift fast top_to_slice hold: worst -64.0 ps, 71 endpoints
    FAIL flat_timing: missing input build/analysis/final/fault/netlist/cqm_slice.spef
    FAIL shift_ir: cannot read bump points build/analysis/final/fault/shift_ir/missing.bumps.toml: No such file or directory
    FAIL shift_ir: build/analysis/final/fault/shift_ir/no_vss.bumps.toml: no bump point for VSS
    FAIL SLVT share 39.1% is over 35%
    ir_total fails as expected on a top drop of 2.3%
    ir_breakdown fails as expected on VDD's bump points given for VSS

The planted faults are a floating ``rx_cmpl_ready``, a chain with a bypassed
flop, a stuck bit in slice 2's ``u_state1`` SRAM, slice 2 clocked 200 ps
late, a missing parasitics file, a slice with no activity, missing, broken
and VSS-less bump files and a VDD point on a VSS strap, an SLVT-heavy count,
for the IR sum a missing report or rail, an unread line, a drop over the
limit and one level twice, and for the IR breakdown a resistor left out of
the run's currents or of the grid, a slice node moved by 0.02 mV and the
wrong rail's bump points. All four targets ended with exit status 0.

The pin check came after this run. We ran it on the top's final DEF and
hand-off LEF from a build of commit ``9c30c95``, which differs from
``dae0f18`` only in its records. ``make check-pins`` passed, and ``make
check-pins-fault`` ended with exit status 0, with these lines among others::

    PASS check-pins: doc/pins.inc is the table of build/braintree_cqm/eco/braintree_cqm.def
    PASS pin_table: the 2045 signal pins of build/handoff/braintree_cqm/braintree_cqm.lef are those of build/braintree_cqm/eco/braintree_cqm.def, each on its layer and rectangle
    FAIL pin_table: core_clk has moved: the LEF gives M4 (0.000 58.080) (0.120 58.104), the DEF M4 (0.000 58.032) (0.120 58.056)
    check-pins fails as expected on core_clk moved north by a track
    check-pins fails as expected on db_arm left out of the abstract
    check-pins fails as expected on a pin that the DEF does not have
    check-pins fails as expected on a rectangle of three numbers
    check-pins fails as expected on a missing abstract
    check-pins fails as expected on an unread coordinate in the DEF
    check-pins fails as expected on a table that the DEF does not give

The generated pin tables came out the same as those that the integration
notes had read from the first full pass. They now stand inline in
``doc/integration.rst`` instead of ``doc/pins.inc``. ``make handoff`` itself was not
run again with the check at its end.

Hand-off views
==============

``make handoff`` built all 27 files of both levels in under a minute::

    handoff: 27 files in build/handoff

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
folder. The release bars leave the slice's own bench out of the slice's
mutant score, compare the recorded figures with ``runs/signoff.csv`` and fail
on any open item. On commit ``dae0f18``::

    SIGNOFF PASS cqm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    SIGNOFF PASS braintree_cqm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

``signoff/pending`` was empty. Commit ``dae0f18`` is release 1.0.1. Release
1.0 is commit ``e2da8bd``, whose release runs passed the same way (28 and 29
checks, with ``lock`` not applicable) and caught 16 of the top's 20 mutants
in control. The releases are listed by commit in the document Releases.

What was not run
================

- Timing of the hand-off views against each other (the top's Liberty model
  against its own sign-off) was not compared.
- No simulation with cell delays was run on the final netlists.
- The drop of the SRAMs themselves is not modelled. They count at their
  estimated power, with no view of their own grid.
