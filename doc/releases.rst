========
Releases
========

A release of braintree-cqm is a commit of ``main`` on which both levels were
signed off from a clean checkout. The repository carries no tags, so each
release is known by its number and commit as listed here, and a new release
is added at the end. The date is the commit's (``git log -1 --format=%cs
COMMIT``).

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - date
   * - 1.0
     - ``e2da8bd``
     - 2026-12-21
   * - 1.0.1
     - ``dae0f18``
     - 2026-12-21
   * - 1.1
     - ``2867419``
     - 2026-12-21
   * - 1.2
     - ``6e1b8af``
     - 2026-12-21

Every run below was made on the project's build machine. Their outputs are
in the run records Hand-off (sections Planted faults, Hand-off views and
Releases) and Closure, and in the run table Runs.

Release 1.0
===========

Release 1.0 is the first signed-off commit, with the RTL frozen at commit
``465dfa2`` and the top's grid of M8 and M9 straps every 6.25 um a net.

- ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout gave SIGNOFF
  PASS on ``cqm_slice`` (27 checks) and on ``braintree_cqm`` (28), and every
  one of the project's own checks passed on the final netlists. ``lock`` was
  not applicable, because the checkout had no locked copy of the limits
  beside it.
- ``signoff run --release`` on each level in the same checkout gave SIGNOFF
  PASS with the release bars (28 and 29 checks), with ``signoff/pending``
  empty. The top's bench caught 16 of its 20 mutants in control.
- The planted faults of the simulations, the analyses and the IR sum
  (``make SIM_STAGE=final sim-faults``, ``make STAGE=final
  analysis-faults``, ``make ir-total-fault``) each failed as they should.
- ``make handoff`` on the same build wrote all 27 hand-off files in 66 s.
- ``make test``, which CI runs, passed in 9.5 minutes from a clean clone of
  the commit.

Release 1.0.1
=============

Release 1.0.1 has the RTL, constraints, flow and layouts of release 1.0.
The ``make signoff`` run repeated every figure of release 1.0 exactly, and
``runs/signoff.csv`` was rewritten unchanged.

- ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout gave SIGNOFF
  PASS on ``cqm_slice`` (28 checks) and on ``braintree_cqm`` (29), with
  ``lock`` compared, and every one of the project's own checks passed on
  the final netlists.
- ``signoff run --release`` on each level in the same checkout gave SIGNOFF
  PASS with the release bars (29 and 30 checks), with ``signoff/pending``
  empty. The top's bench caught 17 of its 20 mutants in control.
- ``make ir-breakdown`` and the planted faults of the simulations, the
  analyses, the IR sum and the IR breakdown each ran on the same build, and
  every planted fault failed as it should.
- ``make handoff`` on the same build wrote all 27 hand-off files in under a
  minute.
- ``make test``, which CI runs, passed in 9.6 minutes from a clean clone of
  commit ``1368d1c``, which adds only records to ``dae0f18``.

Changes against release 1.0:

.. list-table::
   :header-rows: 1

   * - part
     - change
   * - testbench and reference model
     - error outcomes of table, unlisted and ``BIST_START`` accesses held
       exactly, and ``STATUS.idle`` checked while a single slice drains in
       the ``bist`` run, which catches one more of the top's control mutants
   * - IR breakdown
     - the grid fed at the sign-off run's own source boxes, the run's
       resistors and slice drops required exactly, the supply argument taken
       without a crash, and ``make ir-breakdown-fault`` added
   * - records
     - the run records, run table and ``runs/signoff.csv`` of release 1.0's
       clean-checkout runs, the surviving mutants, the VSS drop by layer
       with its drop map, and the README, plan, integration notes and layout
       picture to match
   * - RTL, constraints, flow, layouts
     - none

Release 1.1
===========

Release 1.1 has the RTL, outline, bump pitch, constraints and limits of
release 1.0, and the same testbench (locked, and compared by ``signoff
lock``). It changes how the layout repairs hold, which halves the block's
hold buffers (``runs/hold_buffers.rst``).

- ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
  ``2867419`` gave SIGNOFF PASS on ``cqm_slice`` (28 checks) and on
  ``braintree_cqm`` (29), with ``lock`` compared, and every one of
  the project's own checks passed on the final netlists. Its top-level make
  was stopped by mistake during the top's global route, when another run was
  being stopped; the layout stages went on to the top's GDS, and the same
  command in the same checkout went on from there without redoing a stage.
- ``signoff run --release`` on each level in the same checkout gave SIGNOFF
  PASS with the release bars (29 and 30 checks), with
  ``signoff/pending`` empty.
- The planted faults of the simulations, the analyses (the hold census's
  among them), the IR sum, the IR breakdown and the pin check each failed as
  they should, on the same build. The SLVT check's old planted input passed
  on release 1.1's smaller top, and was made stronger (commit ``0b989ea``).
- ``make handoff`` on the same build wrote all 27 hand-off files. Its pin
  check failed on the integration notes' pin tables of release 1.0, which
  were then generated again from release 1.1's final DEF (commit
  ``7670cb9``), and the check passed.
- ``make test``, which CI runs, passed in 15.1 minutes from a clean
  clone of commit ``7670cb9``, which adds only records and the SLVT
  check's planted input to ``2867419``.

Changes against release 1.0.1:

.. list-table::
   :header-rows: 1

   * - part
     - change
   * - layout flow
     - hold repair with the kit's delay cells and only at the ends that miss
       its margin; hold margins before routing of 5 ps at the top and 13 ps
       in the slice, in place of 25 and 15; the ECO stage counts and
       repairs slew with the scan_en tree free; delay cells count as port
       buffers
   * - top's signal pins
     - on the same edges and within the same spans, but 1,757 of 2,045 stand
       elsewhere (up to 24.4 um) and 919 on the other layer of their edge,
       because the top's floorplan ran again on the slices' new views; the
       supply pins are unchanged
   * - checks and records
     - the hold buffer census (``make hold-census``) with its planted
       faults, the pin tables and ``make check-pins``, a stronger planted
       input for the SLVT check, this list of releases, and the records of
       this run
   * - RTL, testbench, constraints, limits
     - none

Release 1.2
===========

Release 1.2 has the RTL, netlists, layouts and views of release 1.1, and
withdraws the timer bound's exception for a ring re-created with a shorter
period, which release 1.1's RTL was found to meet (Release 1.2: the timer
bound without exception; ``runs/release_1_2.rst``). Its sign-off
configurations (``signoff/cqm_slice_1_2.toml`` and
``signoff/braintree_cqm_1_2.toml``) run release 1.1's layouts against the
testbench patched by ``eco/testbench.patch``.

- ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
  ``6e1b8af`` gave SIGNOFF PASS on ``cqm_slice`` (28 checks) and
  ``braintree_cqm`` (29), which repeated release 1.1's figures, and on
  ``cqm_slice_1_2`` (28) and ``braintree_cqm_1_2`` (29). The final DEFs,
  netlists and slice views were byte for byte those of release 1.1's run,
  and the GDS files equal by layout. The ``recreate`` run passed on the RTL
  and the slice's final netlist and failed on its planted fault, and every
  one of the project's own checks passed on the final netlists.
- ``signoff run --release`` on ``cqm_slice_1_2`` and ``braintree_cqm_1_2``
  in the same checkout gave SIGNOFF PASS with the release bars (29 and 30
  checks), with ``signoff/pending`` empty.
- The planted faults of the simulations, the analyses, the IR sum, the IR
  breakdown and the pin check each failed as they should, on the same
  build.
- ``make handoff`` on the same build wrote all 27 hand-off files, and
  ``make check-pins`` passed against release 1.1's hand-off LEF.
- ``make test``, which CI runs, passed in 14.2 minutes from a clean clone of
  commit ``6e1b8af``.

Changes against release 1.1:

.. list-table::
   :header-rows: 1

   * - part
     - change
   * - interface specification
     - Timer bound with no exception for a re-created ring, R defined as the
       most timers running from the tick to the interrupt, quiesce cycles
       not counted, and the limit of stalls and quiesce shorter than 2^15
       ticks stated
   * - testbench, as ``eco/testbench.patch`` on a copy
     - the scoreboard's doubled bound after a shorter period removed, the
       slice testbench's ``recreate`` run, its R counted as specified and
       its timer tag bounded by the slice's ``produced`` count
   * - sign-off configurations and checks
     - the 1.2 configurations, ``make recreate-sim``,
       ``recreate-sim-netlist`` and ``recreate-sim-fault``, run by ``make
       signoff`` and CI
   * - RTL, constraints, flow, layouts, views
     - none


Release 1.3
===========

Release 1.3 removes the timer bound's limit on the length of a stall or
quiesce, by a two-bit age for each timer in the slice (Release 1.3: timers
through stops of any length), and mends the top's compares of wrapping
counts, the fence's hold and the APB answer under a core reset (DR-43 to
DR-49). Both levels are laid out again from these sources
(``runs/release_1_3.rst``, New layout).

Release 1.3 is not yet listed in the table above: its clean-checkout
``make signoff`` and ``signoff run --release`` have not been run. On a build
on this machine of commit ff9d947, whole ``signoff run --record`` runs
gave SIGNOFF PASS on ``cqm_slice`` (28 checks) and SIGNOFF PASS (29 checks) on
``braintree_cqm``, and the project's checks passed on the final netlists
(README, Targets and results).

Changes against release 1.2:

.. list-table::
   :header-rows: 1

   * - part
     - change
   * - interface specification
     - Timer bound with no limit on the length of a stop; the crossbar's
       hold-back of a slice's entries at 16,384 past a held entry or a
       waiting interrupt; ``FENCE`` kept at 1 until the next write; the APB
       answer under a core reset; the points that the specification had left
       open (unmapped records, ``cfg_addr`` spaces, two-word tables, unlisted
       register bits, BIST status, the timer bound at the ``irq`` port,
       doorbells against records and context writes)
   * - slice RTL, as ``eco/timer_age.patch`` on a copy
     - ``aged_map`` beside ``running_map``; the walker and the pipe's S2
       check take a timer of two epochs as expired
   * - top RTL
     - ``cqm_xbar`` hold-back, ``cqm_fence`` met flags, ``cqm_apb_bridge``
       answer and reset
   * - testbench
     - the scoreboard without release 1.1's exception (was release 1.2's
       patch), the ``held_ports`` run, and the slice testbench's ``recreate``
       and stop runs (``eco/testbench.patch``, ``eco/testbench_1_3.patch``)
   * - flow
     - the slice's outline fixed at 63.504 x 128.520 um in its settings; the
       top's unconstrained-endpoint check waives nothing
   * - layouts and views
     - all new, the top's pins included
