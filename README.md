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

**Status: not signed off.** The slice is signed off (`SIGNOFF PASS`). The top
went through a whole sign-off run in both modes and fails one check, IR drop
(2.78% against 2.0%), which stands in `signoff/pending`. The RTL is frozen at
commit 465dfa2, with the outline below. The figures come from the runs
recorded in [runs/first_full_pass.rst](runs/first_full_pass.rst), made on
commit cb486be for the layouts and the sign-off configuration of both levels
(the top's crossing entries as completed in the commit after it).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| Dual-slice throughput | at least 2,000 events per 1,000 cycles | 2,000 | bench `workload` |
| Single-ring throughput | at least 1,000 events per 1,000 cycles | 1,002 | bench `single_ring` |
| Event to write request, uncontended | at most 14 cycles | 11 | bench `latency` |
| Slice sign-off | SIGNOFF PASS | PASS, 27 checks | whole `signoff run`, recorded |
| Top sign-off | SIGNOFF PASS | FAIL: IR drop; crossings passed after its entries were completed | whole `signoff run`, recorded; `--only crossings` |
| Setup at SS | slack at least 0 | slice +34.9 ps; top +3.3 ps (against the slice's views) | sign-off `slack`, both modes |
| Hold at FF | slack at least 0 | slice +10.1 ps; top +20.3 ps | sign-off `slack`, both modes |
| Flat timing across the levels | slack at least 0 | func setup +0.5 ps (SS), hold +12.2 ps (FF); shift top to slice hold +57.6 ps (FF) | `make flat-timing` |
| Static IR, functional | top 2.0%, slice 0.4% at the workload's power | top 2.78% (VDD), 2.81% (VSS): **miss**; slice 0.31% | sign-off `ir`, top fed at its bumps |
| Static IR, shift | 3% for both levels added | 0.70% (window A, VDD) | `make shift-ir` |
| Routing and DRC | no marker | 0 router violations and 0 DRC at both levels | sign-off `routing`, `drc` |
| SLVT share | at most 35% of cells | 3.0% overall (slice 0.9%, top 6.1%) | `make slvt-share` |
| Scan chains | at most 320 flops, within 10% | slice 19 chains of 304 to 305, top 31 of 307 to 308; no chain changes shift clock; every chain flushed in simulation | `make check-floorplan-LEVEL`, `make shift-sim-LEVEL` |
| Slice utilization | 53% | 52.8% at floorplan | `make floorplan-cqm_slice` |
| Die | about 390 x 194 um, near 2:1 | 389.66 x 193.05 um (2.02:1); slice 63.50 x 128.52 um | `make floorplan-LEVEL` |
| Coverage | 90% of lines and branches | top 99.5% and 99.1%; slice 100% and 98.9% (98.4% of branches by the top-level bench alone) | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | top 27 and 16; slice 26 and 17 by the top-level bench alone, as a release counts, and 29 and 19 with its slice-level bench | sign-off `mutants` |

Cell counts after synthesis are 15,448 for a slice (5,778 flops) and 27,263
for the top's own logic (9,545 flops). They replace the planned 22,000 and
17,000, as the plan explains.

## Frozen RTL and outline

The RTL is frozen as of commit 465dfa2; the outline for the die-area goal is
fixed with it: die 389.664 x 193.050 um, slice 63.504 x 128.520 um, slice
utilization 52.8% (`doc/plan.rst`, RTL freeze and fixed outline).

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`) and review
  table (`doc/design_review.rst`, DR-01 to DR-29).
- RTL of both levels, reference model and the self-checking testbench; RTL
  freeze.
- Both levels through scan, clock trees, routing, GDS and an ECO stage; the
  slice's abstract and per-corner timing views; chain definitions written
  with each stitched layout (`build/LEVEL/gpl/LEVEL.chains`).
- The slice's whole sign-off run: SIGNOFF PASS, recorded in `runs/signoff.csv`.
- The top's whole sign-off run in both modes, recorded: 27 checks pass, IR
  fails, and crossings, which failed on two entries there, passed in a run of
  its own once those were completed.
- The project's own checks on the final netlists, each seen to fail once on
  a bad input: flat timing, shift simulation through every chain at both
  levels, four-state reset simulation, BIST simulation, SLVT share, shift IR,
  the floorplan and chain checks at both levels.
- Coverage in CI (`make test`).

Open:
- Top IR drop: 2.78% on VDD and 2.81% on VSS against 2.0%, worst at the slices'
  supply pins (each slice's centre), with each slice's own power counted. A
  trial with the top's M7 straps doubled in width read 2.57% and 2.66%, so
  their width is not the main limit; the plan's widened mesh over the slice
  row is not built yet (`signoff/pending`).
- `make signoff` was not run end to end from a clean checkout in this pass:
  its steps were run one by one on this machine's build (the layouts, both
  whole sign-off runs, the simulations and analyses); CI's `make test` was
  run from a clean clone.
- The project's shift IR check feeds the top at all its M9 straps, not at
  the bumps that sign-off uses, so it reads the top's share low.

## Building and testing

The test command, which CI runs:

    make test

It runs the sign-off command's function checks on both levels (lock, design,
bench, coverage and mutants), the slice's flow through global placement with
chain stitching, the equivalence proof of that netlist against the RTL, the
early constraint checks of both levels and the floorplan check with its
planted fault. It took 15.5 minutes on this machine from a clean clone, with
a whole sign-off run beside it.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on each
(slice first) and then the project's own scripts on the final netlists;
`make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. A stage is
redone when the content of its inputs changes, not their dates.

Other targets: `make place-LEVEL`, `make final-LEVEL` (routed, with GDS),
`make eco-LEVEL`, `make views-cqm_slice`, `make reset-sim`,
`make shift-sim-LEVEL`, `make bist-sim`, `make flat-timing`, `make shift-ir`,
`make slvt-share`, `make check-floorplan-LEVEL`, their `-fault` targets,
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
empty. It took 86 s on this machine.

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
