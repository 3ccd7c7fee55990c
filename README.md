# braintree-cqm

braintree-cqm is the completion and event-ring multiplexer of an SR-IOV RDMA
NIC. It takes completion records from the receive and transmit engines, maps
each record's queue to one of 1,024 event rings, writes a 64-byte entry into
that ring in host memory over two write-request ports, and raises moderated
interrupts. It is built in ASAP7 for a 1.0 GHz core clock as two levels: four
hardened ring slices (`cqm_slice`, 256 rings and three SRAMs each) under a
shared top (`braintree_cqm`, with the queue-to-ring maps, the crossbar, the
registers and three SRAMs).

![braintree_cqm after routing](doc/img/braintree_cqm_routed.png)

**Status: release 1.2, signed off at both levels; release 1.3 under way,
not signed off.** Release 1.3 removes the timer bound's limit on the length of
a stall or quiesce (DR-31) by a two-bit age for each timer, in a patched copy
of the frozen RTL, brought into release 1.1's signed-off slice by a scripted
functional ECO ([doc/release_1_3.rst](doc/release_1_3.rst),
[runs/release_1_3.rst](runs/release_1_3.rst)). The RTL change, its two
reviews, the directed stop runs (which fail on release 1.1's RTL and pass on
the patched RTL and the ECO's netlist), the ECO stage and both levels' 1.3
sign-off configurations are in. On the last ECO (attempt 16 of the release
1.3 record) the slice's whole sign-off passes every check but the goal on
cells added (4,996 against the plan's 4,800, pending, missed by every
attempt since the clock fix) and the record, which only the clean-checkout
run writes: equivalence with the resynthesized RTL, the RTL proof, the
`[frozen]` check against release 1.1's database, clocks, slack (setup
+19.3 ps, hold +0.1 ps), 28 of 30 mutants. Flat timing across both levels
passes (func setup +10.5 ps, hold +1.4 ps; shift hold +4.8 ps). The top's
sign-off against the new slice fails on LVS and routing: new slice wires in
the 0.3 um strip along the slice's bottom edge, which release 1.1's abstract
leaves open and where the top's wires reach the slice's pins, short four
groups of the top's nets (open, below). Those figures come from runs on a
working tree at commit 6034670, not from a clean-checkout release run.

Release 1.2 has release
1.1's RTL, netlists and layouts, and withdraws the timer bound's exception for
a ring re-created with a shorter period: release 1.1's RTL was found to meet
the bound there, by a cycle-by-cycle analysis, an independent review and a
directed test (`recreate`), so no ECO was needed
([doc/release_1_2.rst](doc/release_1_2.rst),
[runs/release_1_2.rst](runs/release_1_2.rst)). One `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit 6e1b8af rebuilt release
1.1's levels, which repeated every release 1.1 figure and gave `SIGNOFF PASS`
on `cqm_slice` and `braintree_cqm`, and then gave `SIGNOFF PASS` on the
release 1.2 configurations (`cqm_slice_1_2`, `braintree_cqm_1_2`), which run
the same layouts against the patched testbench. `signoff run --release` on
both 1.2 configurations in the same checkout then gave `SIGNOFF PASS` with the
release bars. Every figure
below comes from that run and the steps after it on the same build; the
release 1.1 figures come from the clean-checkout run of commit 2867419
([runs/handoff.rst](runs/handoff.rst)). The final DEFs, netlists and slice
views of the two runs are byte for byte equal. The review also found that the
bound needs stalls and quiesce shorter than 2^15 ticks, a limit of release 1.1
as well, which stays open (below). Figures that rest on the SRAMs'
typical-only views or their estimated power are marked as estimates. The
commits after 6e1b8af add records, documents and the two-period Murphi model
(`make model-period`), none of which `make signoff` or `make test` runs. Each
release is listed with its commit and the runs that signed it off in
[doc/releases.rst](doc/releases.rst), and each can be rebuilt from its commit
(Building and testing, below).

## Targets and results

| target | limit | release 1.2 (6e1b8af) | release 1.1 (2867419) | run |
|---|---|---|---|---|
| Dual-slice throughput | at least 2,000 events per 1,000 cycles | 2,000 | 2,000 | bench `workload` |
| Single-ring throughput | at least 1,000 events per 1,000 cycles | 1,002 | 1,002 | bench `single_ring` |
| Event to write request, uncontended | at most 14 cycles | 11 | 11 | bench `latency` |
| Timer bound | 261 + 2R cycles (261 + 18R under a stream on the probed bank), with no exception | holds for a re-created ring: latest 261 of 264 and 263 of 280 cycles in the `recreate` run, on the RTL and the slice's final netlist; needs stalls and quiesce under 2^15 ticks (open) | stated with an exception for a re-created ring (one more round) | `make recreate-sim`, `make recreate-sim-netlist`; bench `timers` |
| Slice sign-off | SIGNOFF PASS | `cqm_slice_1_2` PASS, 28 checks; release PASS, 29 | PASS, 28 checks; release PASS, 29 | whole `signoff run`, recorded; `--release` |
| Top sign-off | SIGNOFF PASS | `braintree_cqm_1_2` PASS, 29 checks; release PASS, 30 | PASS, 29 checks; release PASS, 30 | whole `signoff run`, recorded; `--release` |
| Setup at SS | slack at least 0 | slice +48.8 ps; top +46.6 ps (against the slice's views) | the same | sign-off `slack`, both modes |
| Hold at FF | slack at least 0 | slice +5.6 ps; top +3.8 ps | the same | sign-off `slack`, both modes |
| Flat timing across the levels | slack at least 0 | func setup +33.9 ps (SS), hold +5.6 ps (FF); shift hold +4.5 ps (FF) | the same | `make flat-timing` |
| Hold buffers of the block | at most half of 1.0's 36,584 | 15,204 (slice 3,187 each, top 2,456) | the same | `make hold-census` |
| Power of the block at the workload | report | 185.34 mW, slice 33.48 mW each (estimates) | the same | sign-off `power`, top's `power_mw` |
| Static IR, functional, each level | top 2.0%, slice 0.4% at the workload's power | top 1.49% (VDD and VSS); slice 0.31% (estimates) | the same | sign-off `ir`, top fed at its bumps |
| Static IR, functional, both levels added | 3% at 1.25 times the workload's power | 2.25% on each rail (estimate) | the same | `make ir-total` |
| Static IR, shift | 3% for both levels added, per stagger group | 0.45% (window A, VSS) (estimate) | the same | `make shift-ir`, top fed at its bumps |
| Routing and DRC | no marker | 0 router violations and 0 DRC at both levels | the same | sign-off `routing`, `drc` |
| SLVT share | at most 35% of cells | 4.3% overall (slice 1.2%, top 9.9%) | the same | `make slvt-share` |
| Scan chains | at most 320 flops, within 10% | slice 19 chains of 304 to 305, top 31 of 307 to 308; all 107 chains of the block flushed in simulation | the same | `make check-floorplan-LEVEL`, `make shift-sim-LEVEL` |
| BIST and reset | every SRAM passes; control outputs known after reset | 15 SRAMs; 8 control outputs known in four-state simulation of the final netlists | the same | `make bist-sim`, `make reset-sim` |
| Die | about 390 x 194 um, near 2:1 | 389.664 x 193.050 um (2.02:1); slice 63.504 x 128.520 um | the same | sign-off `goals` |
| Coverage | 90% of lines and branches | top 99.5% and 99.1%; slice 100% and 98.9% | the same | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | top 27 and 17; slice 26 and 17 by the top-level bench alone, as a release counts (29 and 19 with its own bench) | the same | sign-off `mutants` |
| ECO | cells added and nets rerouted | 0 and 0: no ECO was needed | | release 1.2 note |

Placed cells, with taps, fill and macros left out, counted by
`make hold-census` on each release's signed-off databases (release 1.0's on a
clean build of commit 9c30c95, which repeated its layouts), against the plan's
estimate of about 105,000 for the block. Release 1.2's databases are release
1.1's, and its census gave the same counts:

| level | release | placed | synthesized | hold buffers | setup rebuffers | clock and scan-enable trees | design repair and port buffers |
|---|---|---|---|---|---|---|---|
| `cqm_slice`, each | 1.1 | 19,757 | 15,462 | 3,187 | 537 | 524 | 47 |
| `cqm_slice`, each | 1.0 | 20,947 | 15,461 | 4,357 | 558 | 524 | 47 |
| `braintree_cqm`, own logic | 1.1 | 44,282 | 27,255 | 2,456 | 11,831 | 1,143 | 1,597 |
| `braintree_cqm`, own logic | 1.0 | 59,554 | 27,249 | 19,156 | 10,827 | 1,115 | 1,207 |
| block | 1.1 | 123,310 | 89,103 | 15,204 | 13,979 | 3,239 | 1,785 |
| block | 1.0 | 143,342 | 89,093 | 36,584 | 13,059 | 3,211 | 1,395 |

The top's worst setup path still runs from `u_slice0/wr_valid` (321 ps from
the clock in the slice's view) through the crossbar's arbitration into a
slice's `wr_pop`, now `u_slice0/wr_pop`, whose setup in the view fell from
208 to 141 ps because the slice's own path behind that pin holds fewer hold
buffers. The path meets by 46.6 ps, against 8.1 ps in release 1.0.

### Release 1.3, not signed off

Release 1.3's last ECO beside release 1.2, from whole sign-off runs without
`--record` and the project's checks on a working tree at commit 6034670
([runs/release_1_3.rst](runs/release_1_3.rst), Sign-off of the last ECO):

| target | limit | release 1.3, last ECO (6034670, working tree) | release 1.2 (6e1b8af) |
|---|---|---|---|
| Timer bound | no limit on the length of a stall or quiesce | holds through stops of 32,700 to 140,000 cycles (`long_stop`, `trickle`, `epoch_edge` on the patched RTL and the ECO's slice netlist; each fails on release 1.1's RTL and on a planted fault) | needs stops under 2^15 ticks |
| Slice sign-off | SIGNOFF PASS | not passed: 28 checks pass; goal on cells added open (4,996, at most 4,800); no record | PASS |
| Top sign-off | SIGNOFF PASS | fails LVS (4 shorts) and routing (55 markers) at the slices' bottom edge; 26 checks pass | PASS |
| Setup at SS | slack at least 0 | slice +19.3 ps; top +11.6 ps | slice +48.8 ps; top +46.6 ps |
| Hold at FF | slack at least 0 | slice +0.1 ps; top +3.8 ps | slice +5.6 ps; top +3.8 ps |
| Flat timing | slack at least 0 | func setup +10.5 ps, hold +1.4 ps; shift hold +4.8 ps | func +33.9 and +5.6 ps; shift hold +4.5 ps |
| Power at the workload | report | slice 34.53 mW; top 189.70 mW (estimates) | 33.48 mW; 185.34 mW |
| Static IR | top 2.0%, slice 0.4% | top 1.53%, slice 0.31%; shift 0.48% | 1.49%, 0.31%; shift 0.45% |
| SLVT share | at most 35% | 5.8% | 4.3% |
| Scan chains | at most 320, within 10% | slice 19 chains of 309 to 318; block 107 chains of 307 to 318, all flushed | slice 304 to 305 |
| Mutants | 26 of 30, 14 of 20 in control | slice 28 of 30, 19 of 20 in control, with its own bench and the stop runs | slice 29 and 19 with its own bench |
| Slice abstract against release 1.1's | pins equal, no new obstruction | pins equal; 163 obstructions outside release 1.1's (`make check-slice-abstract` fails) | unchanged |

## Frozen RTL and outline

The RTL is frozen as of commit 465dfa2; the outline for the die-area goal is
fixed with it: die 389.664 x 193.050 um, slice 63.504 x 128.520 um
(`doc/plan.rst`, RTL freeze and fixed outline).

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`) and integration notes
  ([doc/integration.rst](doc/integration.rst)).
- RTL of both levels, reference model and the self-checking testbench; RTL
  freeze.
- Both levels through scan, clock trees, routing, GDS and an ECO stage, and
  their whole sign-off runs: SIGNOFF PASS, recorded in `runs/signoff.csv`.
- The block's hold buffers, which were a quarter of its cells in release 1.0,
  at 15,204 in release 1.1 with every other target kept, counted by class
  and by stage for both releases
  ([runs/hold_buffers.rst](runs/hold_buffers.rst)).
- The top's IR drop, which missed at 2.78% with a 25 um mesh, at 1.49% with
  M8 and M9 straps every 6.25 um a net (1.51% in release 1.0), split by layer
  on both rails ([runs/closure.rst](runs/closure.rst)).
- The project's own checks on the final netlists, each seen to fail on a
  bad input: flat timing, shift simulation through every chain at both
  levels, four-state reset simulation, BIST simulation of all 15 SRAMs, SLVT
  share, shift IR fed at the bumps, both levels' functional IR added, the
  floorplan and chain checks, the hold buffer census and the pin check.
- The hand-off views of both levels (`make handoff`, below).
- The timer bound with no exception for a re-created ring (release 1.2): the
  case worked cycle by cycle, reviewed by a reviewer who had no part in it
  (DR-30 to DR-35 of the design review), and tested by the `recreate` run on
  the RTL and the slice's final netlist, which fails on a planted ring init
  that keeps the old timer.

Open, and known weaknesses:
- Release 1.3 is not signed off. In releases 1.1 and 1.2 the timer bound
  needs every ring to be visited less than 2^15 ticks after its deadline
  passed, which a stall or quiesce of about 2^15 ticks (33 ms at the reset
  value of `TIMER_TICK`) or a slow trickle of stalls breaks (DR-31, DR-36).
  Release 1.3's RTL removes that limit and its ECO'd slice is proven equal to
  it, but on the last ECO (runs on a working tree at commit 6034670, not
  recorded):
  - `braintree_cqm_1_3` fails LVS (4 shorts) and routing (55 markers on M3,
    V3, M4 and M5 within 0.4 um of the slices' bottom edge); its other
    checks pass, setup +11.6 ps and hold +3.8 ps. The ECO's router keeps new
    wires out of the strips that release 1.1's abstract leaves open, by
    routing obstructions, but the obstructions leave 0.1 um free round each
    shape already there, since the router reads a nearer obstruction as a
    spacing fault against that shape, and new wires ran through the strip
    there, where the top's wires end on the pins. `make check-slice-abstract`
    fails on the same wires (163 obstructions outside release 1.1's).
  - `cqm_slice_1_3` misses its goal on cells added (4,996 against 4,800,
    pending): the repair buffers the copied nets, which synthesis leaves
    unbuffered, with 727 cells at placement, and about 300 more after
    routing; every attempt since the clock fix missed it. Its hold at FF is
    +0.1 ps.
  A trial on release 1.1's slice database (not in the flow) showed that
  obstructions with a minimum spacing of their own may come to 0.05 um of
  the shapes without a router marker, which still leaves M3's next track
  free. The next attempt should instead obstruct the top's own wires that
  cross each slice (from the top's release 1.1 DEF, in the slice's
  coordinates, for all four slices), and run the top's sign-off before
  anything else.
- The clean-checkout `make signoff` of release 1.3, its release runs, its
  hand-off and `make check-pins` against release 1.1's hand-off LEF have not
  been run.
- The `recreate` run could not be seen failing on release 1.1's RTL, which
  meets the bound in that case; it fails only on its planted fault. The
  reviewer's case of timers started after a deadline's tick (DR-30) ran only
  in a scratch copy of the testbench.
- Power, IR and every timing figure through an SRAM are estimates: the kit's
  SRAMs have typical-only views and no power model, so their power is the
  specification's estimate at an access every cycle.
- The three SPEF files of the hand-off carry one extraction, since the kit's
  RC rules hold a single process model.
- Mutants that survive the benches (three of the top's 30 and three of its 20
  in control; four and three of the slice's by the top-level bench alone, one
  and one with its own bench) are worked through in `runs/closure.rst`. The
  slice's own bench catches five of the slice's, which the top cannot reach.
  For the other eight we found, by reading the RTL, either no input sequence
  that shows them at a port or only a timing that the interface specification
  leaves open, so no check was written for them. These are reasons, not
  proofs. The scores meet their limits.
- The top's timing model leaves out exceptions given with `-to` or
  `-through`, so it may be tighter than the constraints on such paths.
- Hold at FF is thinner than in release 1.0 (slice +5.6 ps, top +3.8 ps),
  because hold is now repaired only to its margin.
- The top's signal pins are not held fixed by a committed file: release 1.1
  has them on the same edges and spans as release 1.0, but most stand
  elsewhere (integration notes, Pins). Release 1.2's are release 1.1's,
  checked against release 1.1's hand-off LEF by `make check-pins`, because
  its layout is release 1.1's.
- In the shift mode our own timer reads the paths that end at the APB
  bridge's flops up to 50 ps worse than sign-off, which passes them. The
  flow repairs hold by our timer, so those paths may carry more hold buffers
  than they need. We have not found why the two differ there
  ([runs/hold_buffers.rst](runs/hold_buffers.rst)).

## Building and testing

The test command, which CI runs:

    make test

It runs the sign-off command's function checks on both levels (lock, design,
bench, coverage and mutants), the lock, design and bench checks of the release
1.2 and 1.3 configurations, the `recreate` run and its planted fault, release
1.3's stop runs on its patched RTL, on a planted fault and on release 1.1's
RTL (which must fail), the slice's flow
through global placement with chain stitching, the equivalence proof of that
netlist against the RTL, the early constraint checks of both levels and the
floorplan check with its planted fault. It passed in 14.2 minutes on this
machine from a clean clone of commit 6e1b8af, with an empty home folder and a
sign-off run beside it. With release 1.3's checks added, `.ci/run` passed in
9.0 minutes from a clean clone of commit 8c77a08, with an empty home folder
and nothing beside it; the commits after it change only the README and
documents.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on each
(slice first), then on the release 1.2 configurations, which take the same
layouts with the testbench patched by `eco/testbench.patch` in a copy
(`make release-1-2-sources`), and then the project's own scripts on the final
netlists. It then builds release 1.3 in its own copy of the project
(`build/release_1_3`, with the patched `rtl/` and `tb/`): the slice's ECO on
release 1.1's database, its views and GDS, the top's GDS, the sign-off of
both 1.3 configurations and the project's scripts on the ECO's netlists
(`make release-1-3-layout`, `make release-1-3-checks`); tools/README.rst
names the tools of each step. `make signoff SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. A
stage is redone when the content of its inputs changes, not their dates. From
a clean checkout of commit 6e1b8af it took 2 hours on this machine, with a CI
run beside it for the first 14 minutes.

An earlier release is rebuilt from its own commit, in a clone of its own:
`git checkout 2867419` (release 1.1; release 1.0.1 is dae0f18 and release
1.0 e2da8bd), make
`build/` a new folder or a link to one, and run `make signoff`. Its figures
are those of [doc/releases.rst](doc/releases.rst).

Other targets: `make place-LEVEL`, `make final-LEVEL` (routed, with GDS),
`make eco-LEVEL`, `make views-cqm_slice`, `make reset-sim`,
`make shift-sim-LEVEL`, `make bist-sim`, `make flat-timing`, `make shift-ir`,
`make slvt-share`, `make ir-total` (both levels' functional IR added),
`make ir-breakdown` (the top's drop split by layer, with a drop map),
`make bump-sources`, `make pin-table` (the integration notes' pin tables),
`make check-pins` (those tables and the top's hand-off LEF against its final
DEF), `make check-floorplan-LEVEL`, their `-fault` targets,
`make handoff` (below), `make recreate-sim`, `make recreate-sim-netlist` and
`make recreate-sim-fault` (release 1.2's directed run of the patched slice
testbench), and `make model` (the Murphi models, outside CI).

Required tools: the sign-off command `signoff` (the project's sign-off: only
SIGNOFF PASS counts as signed off), the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD for pictures and the floorplan check, KLayout for the GDS merge,
Verilator, and rumur for the protocol models. The ASAP7 kit is taken from the
installed OpenROAD flow scripts (`$FLOW_HOME`).

## Hand-off

`make handoff` writes the views that chip integration takes of both levels
into `build/handoff/LEVEL/`, each from the level's signed-off database: the
slice's final stage and the top's ECO stage. Those databases and the slice's
views are read as they stand, so no layout is rebuilt from here, and a missing
one stops the target. A file is redone when the content of its inputs
changes, and the target fails unless every file below exists and is not
empty and `make check-pins` passes. It built the 27 files in 72 s on this
machine in release 1.2's build.

| file | contents |
|---|---|
| `LEVEL.gds` | layout, as merged by the flow; the top's holds the slices' layout, and the SRAMs are empty cells because the kit has no layout for them |
| `LEVEL.lef` | abstract; the slice's is the one the top was placed with, the top's blocks every layer it uses except one pitch around each pin |
| `LEVEL_SS.lib`, `LEVEL_TT.lib`, `LEVEL_FF.lib` | timing model at the slow, typical and fast corners |
| `LEVEL.v` | scan-inserted netlist, without filler and tap cells |
| `LEVEL_SS.spef`, `LEVEL_TT.spef`, `LEVEL_FF.spef` | parasitics |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | constraints of each mode |
| `LEVEL.chains` | scan chains of the level |
| `LEVEL_sim.chains` | the same chains as the shift simulation reads them |
| `braintree_cqm_flat.chains` | scan chains of the whole block |

Each timing model is written in a session with its corner alone loaded, from
the functional SDC without its driving cells, which the model would otherwise
count into every arc. The slice's are copies of its views
(`make views-cqm_slice`), which the top was built against. The model writer
leaves out exceptions given with `-to` or `-through`, so the top's model may
be tighter than its constraints on such paths.

The parasitics are the flow's own extraction, the same that the finish and
ECO stages write, with the kit's RC rules. Those rules hold a single process
model, so the three files carry the same extraction under each corner's name.
Sign-off extracts its own, which is not part of the hand-off.

The constraints are written out by the router from each mode's SDC as read on
the final database at SS and FF. The port budgets are then resolved to their
reference pins, so a file stands alone, without the sign-off command's SDC
procedures or the files that the SDC sources. Driving cells and loads stay in.

The chain tables are traced from the final layout by the shift simulation's
chain trace, which also holds every chain to its stitched definition. Each
chain has a line with its scan input and output, shift clock, length in flops
and the inversions along it (every scan flop inverts, from SI to QN), then its
elements in shift order from the scan input:

    chain scan_in[31] scan_out[31] scan_clk_a 305 305
      u_slice0 scan_in[0] scan_out[0] 305

In the top's table a slice's chain is one element (instance, its scan input
and output, length). The whole block's table lists the slice's flops in its
place, named `u_slice0/FLOP`. Flop names are those of the DEF, with brackets
inside a name escaped.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `model/` | reference model, SRAM simulation models, Murphi models |
| `tb/` | the top-level testbench, frozen at release 1.1 |
| `eco/` | release 1.2's testbench patch and its planted fault |
| `designs/` | the slice's design description, and both levels' for release 1.2 |
| `tests/` | benches of the project's own simulations |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages by level |
| `tools/` | tool-specific scripts, make includes and notes |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | plan, interface, review table, [integration notes](doc/integration.rst), pictures |
| `runs/` | run table, run records and the sign-off record |
