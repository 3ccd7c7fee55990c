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

**Status: signed off at both levels.** One `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of commit dae0f18 gave `SIGNOFF PASS` on `cqm_slice` and
on `braintree_cqm`, and every one of the project's own checks passed on the
final netlists. Release 1.0.1 is that commit: after the make run,
`signoff run --release` on each level in the same checkout gave `SIGNOFF PASS`
with the release bars. It has the RTL, constraints, flow and layouts of
release 1.0 (commit e2da8bd), and the run repeated every figure of release
1.0 exactly. What is new is a
testbench that catches one more of the top's mutants and the IR breakdown of
both rails. The RTL is frozen at commit 465dfa2, with the outline below.
Every figure in this file comes from that run and the steps after it on the
same build, recorded in [runs/closure.rst](runs/closure.rst) and
[runs/handoff.rst](runs/handoff.rst), unless its row says otherwise. Figures
that rest on the SRAMs' typical-only views or their estimated power are
marked as estimates. The commits after dae0f18 add only these records, the
list of releases and the pin check (`make check-pins`), and change no layout.
Each release is listed with its commit and the runs that signed it off in
[doc/releases.rst](doc/releases.rst).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| Dual-slice throughput | at least 2,000 events per 1,000 cycles | 2,000 | bench `workload` |
| Single-ring throughput | at least 1,000 events per 1,000 cycles | 1,002 | bench `single_ring` |
| Event to write request, uncontended | at most 14 cycles | 11 | bench `latency` |
| Slice sign-off | SIGNOFF PASS | PASS, 28 checks; release PASS, 29 | whole `signoff run`, recorded; `--release` |
| Top sign-off | SIGNOFF PASS | PASS, 29 checks; release PASS, 30 | whole `signoff run`, recorded; `--release` |
| Setup at SS | slack at least 0 | slice +34.9 ps; top +8.1 ps (against the slice's views) | sign-off `slack`, both modes |
| Hold at FF | slack at least 0 | slice +10.1 ps; top +19.7 ps | sign-off `slack`, both modes |
| Flat timing across the levels | slack at least 0 | func setup +10.6 ps (SS), hold +9.4 ps (FF); shift hold +12.2 ps (FF) | `make flat-timing` |
| Static IR, functional, each level | top 2.0%, slice 0.4% at the workload's power | top 1.51% (VDD and VSS); slice 0.31% (estimates) | sign-off `ir`, top fed at its bumps |
| Static IR, functional, both levels added | 3% at 1.25 times the workload's power | 2.28% on each rail (estimate) | `make ir-total` |
| Static IR, shift | 3% for both levels added, per stagger group | 0.48% (window A, VSS) (estimate) | `make shift-ir`, top fed at its bumps |
| Routing and DRC | no marker | 0 router violations and 0 DRC at both levels | sign-off `routing`, `drc` |
| SLVT share | at most 35% of cells | 2.8% overall (slice 0.9%, top 5.5%) | `make slvt-share` |
| Scan chains | at most 320 flops, within 10% | slice 19 chains of 304 to 305, top 31 of 307 to 308; no chain changes shift clock; all 107 chains of the block flushed in simulation | `make check-floorplan-LEVEL`, `make shift-sim-LEVEL` |
| Die | about 390 x 194 um, near 2:1 | 389.664 x 193.050 um (2.02:1); slice 63.504 x 128.520 um | sign-off `goals` |
| Coverage | 90% of lines and branches | top 99.5% and 99.1%; slice 100% and 98.9% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | top 27 and 17; slice 26 and 17 by the top-level bench alone, as a release counts (29 and 19 with its own bench) | sign-off `mutants` |

Placed cells are 20,947 for a slice and 59,554 for the top's own logic, 143,342
in all with the four slices; 15,448 and 27,295 after synthesis.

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
- The top's IR drop, which missed at 2.78% with a 25 um mesh, at 1.51% with
  M8 and M9 straps every 6.25 um a net, split by layer on both rails
  ([runs/closure.rst](runs/closure.rst)).
- The project's own checks on the final netlists, each seen to fail on a
  bad input: flat timing, shift simulation through every chain at both
  levels, four-state reset simulation, BIST simulation of all 15 SRAMs, SLVT
  share, shift IR fed at the bumps, both levels' functional IR added, and the
  floorplan and chain checks.
- The hand-off views of both levels (`make handoff`, below).

Open, and known weaknesses:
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

## Building and testing

The test command, which CI runs:

    make test

It runs the sign-off command's function checks on both levels (lock, design,
bench, coverage and mutants), the slice's flow through global placement with
chain stitching, the equivalence proof of that netlist against the RTL, the
early constraint checks of both levels and the floorplan check with its
planted fault. It took 9.6 minutes on this machine from a clean clone of
commit 1368d1c, with an empty home folder.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on each
(slice first) and then the project's own scripts on the final netlists;
`make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. A stage is
redone when the content of its inputs changes, not their dates. From a
clean checkout of commit dae0f18 it took 50 minutes on this machine.

Other targets: `make place-LEVEL`, `make final-LEVEL` (routed, with GDS),
`make eco-LEVEL`, `make views-cqm_slice`, `make reset-sim`,
`make shift-sim-LEVEL`, `make bist-sim`, `make flat-timing`, `make shift-ir`,
`make slvt-share`, `make ir-total` (both levels' functional IR added),
`make ir-breakdown` (the top's drop split by layer, with a drop map),
`make bump-sources`, `make pin-table` (the integration notes' pin tables),
`make check-pins` (those tables and the top's hand-off LEF against its final
DEF), `make check-floorplan-LEVEL`, their `-fault` targets,
`make handoff` (below) and `make model` (the Murphi models, outside CI).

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
empty and `make check-pins` passes. It took 66 s on this machine in the final build.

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
| `tb/` | the top-level testbench |
| `tests/` | benches of the project's own simulations |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages by level |
| `tools/` | tool-specific scripts, make includes and notes |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | plan, interface, review table, [integration notes](doc/integration.rst), pictures |
| `runs/` | run table, run records and the sign-off record |
