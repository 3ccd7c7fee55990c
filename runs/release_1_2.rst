===========
Release 1.2
===========

Release 1.2 withdraws the timer bound's exception for a ring re-created with a
shorter period (Release 1.2: the timer bound without exception). The change was
planned as a functional ECO of the slice's sweep on release 1.1's databases.
The cycle-by-cycle analysis and a directed test showed that release 1.1's RTL
already meets the bound in that case, so no ECO was made: release 1.2 has
release 1.1's RTL, netlists and layouts, a new specification text and a
patched testbench.

What changed
============

.. list-table::
   :header-rows: 1

   * - part
     - change
   * - RTL, netlists, layouts, views
     - none. Cells added 0, nets rerouted 0.
   * - interface specification (Timer bound)
     - no exception for a re-created ring. R is the most timers running from
       the tick to the interrupt. Quiesce cycles are not counted. Stalls and
       quiesce must last less than 2^15 ticks.
   * - testbench (``eco/testbench.patch``, applied to a copy)
     - the top's scoreboard no longer doubles the bound after a ring init
       that shortens the period. The slice testbench has the ``recreate``
       run, counts R as the interface specification does, and bounds the
       timer tag by the slice's ``produced`` count.
   * - sign-off configurations
     - ``signoff/cqm_slice_1_2.toml`` and ``signoff/braintree_cqm_1_2.toml``,
       release 1.1's with the patched testbench and the ``recreate`` run.
       The top's configuration takes the slice's 1.2 run for its levels
       check.

Runs
====

One ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
``6e1b8af`` built release 1.1's levels, signed them off, signed off the 1.2
configurations on the same layouts, and ran the project's own checks on the
final netlists. The planted faults, the hand-off and ``signoff run --release``
on both 1.2 configurations followed on the same build.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``cqm_slice``
     - SIGNOFF PASS, 28 checks
   * - ``braintree_cqm``
     - SIGNOFF PASS, 29 checks
   * - ``cqm_slice_1_2``
     - SIGNOFF PASS, 28 checks
   * - ``braintree_cqm_1_2``
     - SIGNOFF PASS, 29 checks
   * - ``recreate`` run on the RTL, on the slice's final netlist, and on the
       planted fault
     - pass, pass, fails as it should
   * - release runs of ``cqm_slice_1_2`` and ``braintree_cqm_1_2``
     - SIGNOFF PASS with the release bars, 29 and 30 checks; mutants by the
       top-level testbench alone, as a release counts: slice 26 of 30 and 17
       of 20, top 27 and 17

The verdict lines of the sign-off runs and of the ``recreate`` runs:

::

    SIGNOFF PASS cqm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS braintree_cqm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cqm_slice_1_2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS braintree_cqm_1_2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS bench recreate build/sims/recreate/rtl: 48594 cycles, 335 entries, 1 interrupts, ...
    PASS bench recreate build/sims/recreate/final: 48594 cycles, 335 entries, 1 interrupts, ...
    FAIL bench recreate build/sims/recreate/fault/run: ERROR at 1799.0 ns, cycle 1799: the re-created ring's timer interrupt did not arrive, ...
    SIGNOFF PASS cqm_slice_1_2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS braintree_cqm_1_2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The last two are the release runs. The make run took 2 hours (19:13 to 21:14),
with a CI run beside it for its first 14 minutes.

The rebuilt layouts repeat release 1.1's. The final DEFs, the synthesized
netlists and the slice's LEF and Liberty views are byte for byte those of the
clean-checkout run of release 1.1 (commit ``2867419``). ``make handoff`` wrote
all 27 hand-off files in 72 s, and 25 of them (abstracts, timing models,
netlists, parasitics, constraints and chain tables) are byte for byte
release 1.1's. The two GDS files, like the final ones, differ only in their
header's date, and KLayout's layout comparison found them identical. ``make
check-pins`` passed with release 1.1's hand-off LEF in place of the new one:
the 2,045 signal pins are on release 1.1's layers and rectangles.

The planted faults of the simulations, the analyses, the IR sum, the IR
breakdown and the pin check (``make SIM_STAGE=final sim-faults``, ``make
STAGE=final analysis-faults``, ``make ir-total-fault``, ``make
ir-breakdown-fault``, ``make check-pins-fault``) each failed as they should on
the same build.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``2867419``)
     - release 1.2 (``6e1b8af``)
   * - setup at SS, slice and top
     - +48.8 ps, +46.6 ps
     - +48.8 ps, +46.6 ps
   * - hold at FF, slice and top
     - +5.6 ps, +3.8 ps
     - +5.6 ps, +3.8 ps
   * - flat timing: functional setup (SS) and hold (FF), shift hold (FF)
     - +33.9 ps, +5.6 ps, +4.5 ps
     - +33.9 ps, +5.6 ps, +4.5 ps
   * - power of the block at the workload, slice
     - 185.34 mW, 33.48 mW
     - 185.34 mW, 33.48 mW
   * - IR: top, slice, both added at 1.25 times, shift
     - 1.49%, 0.31%, 2.25%, 0.45%
     - 1.49%, 0.31%, 2.25%, 0.45%
   * - SLVT share
     - 4.3%
     - 4.3%
   * - placed cells, block
     - 123,310
     - 123,310
   * - mutants caught, slice with its own testbench
     - 29 of 30, 19 of 20 in control
     - 29 of 30, 19 of 20 in control
   * - mutants caught, top
     - 27 of 30, 17 of 20 in control
     - 27 of 30, 17 of 20 in control

What failed on the way
======================

- The first 1.2 configurations had a ``[frozen]`` table with release 1.1's
  database as the start. The sign-off command refuses a start that is the
  final layout itself ("frozen.start is the final layout itself"), which an
  unchanged layout is, so the table was dropped and the frozen check is not
  applicable in release 1.2.
- The first ``recreate`` run sent the arm and the event only after the
  configuration ack, so it never reached the stale read with the new
  deadline close behind it (DR-33). The run was rewritten before the clean
  run above.
- The directed test could not be seen failing on release 1.1's RTL, because
  that RTL meets the bound in the case. It fails on the planted fault of a
  ring init that keeps the old timer.
- The review found that the bound needs stalls and quiesce shorter than 2^15
  ticks (DR-31). That limit is in release 1.1's RTL as well and stays open,
  since removing it needs an RTL change.
