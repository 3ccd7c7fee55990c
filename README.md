# braintree-cqm

braintree-cqm is the completion and event-ring multiplexer of an SR-IOV RDMA
NIC. It takes completion records from the receive and transmit engines, maps
each record's queue to one of 1,024 event rings, writes a 64-byte entry into
that ring in host memory over two write-request ports, and raises moderated
interrupts. It is built in ASAP7 for a 1.0 GHz core clock as two levels: four
hardened ring slices (`cqm_slice`, 256 rings and three SRAMs each) under a
shared top (`braintree_cqm`, with the queue-to-ring maps, the crossbar, the
registers and three SRAMs).

![braintree_cqm after placement](doc/img/braintree_cqm_placed.png)

**Status: not signed off.** Both levels are synthesized, scan-stitched and
placed on the designed floorplan with setup met at the slow corner before the
clock tree. Clock trees, routing, GDS and the full sign-off run have not been
done yet. The figures below come from commit FIGURES_COMMIT; the runs that
made them are named in the table and recorded in [runs/](runs/).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| Dual-slice throughput | at least 2,000 events per 1,000 cycles | 2,000 | bench `workload` |
| Single-ring throughput | at least 1,000 events per 1,000 cycles | 1,002 | bench `single_ring` |
| Event to write request, uncontended | at most 14 cycles | 11 | bench `latency` |
| Setup at SS in func, slice | slack at least 0 | +54.0 ps placed, before the clock tree | `make place-cqm_slice` |
| Setup at SS in func, top | slack at least 0 | +66.3 ps placed, before the clock tree | `make place-braintree_cqm` |
| Hold at FF, timing in shift | closed | not run (no clock tree yet) | |
| SLVT share | at most 35% of cells | slice 0.8%, top 4.3% after placement | `make place-LEVEL` |
| Scan chains | at most 320 flops, within 10% | slice 19 chains of 304 to 305, top 31 of 307 to 308; no chain changes shift clock | `make gpl-LEVEL` |
| Static IR, functional | 3% at 1.25 times the workload (top 2.0%, slice 0.4%) | not run | |
| Static IR, shift | 3% for both levels added | not run | |
| Slice utilization | 53% | 52.8% at floorplan | `make floorplan-cqm_slice` |
| Die | about 390 x 194 um, near 2:1 | 389.66 x 193.05 um (2.02:1); slice 63.50 x 128.52 um | `make floorplan-LEVEL` |
| Coverage | 90% of lines and branches | top 99.5% lines, 98.7% branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 and 16 of 20 at each level | `signoff --only mutants` |

Cell counts after synthesis are 15,451 for a slice (5,778 flops) and 27,299
for the top's own logic (9,545 flops). They replace the planned 22,000 and
17,000, as the plan explains.

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`) and review
  table (`doc/design_review.rst`, DR-01 to DR-27).
- RTL of both levels, reference model and the self-checking testbench with
  twelve runs, all passing at both levels.
- Synthesis and equivalence of the synthesized and the stitched slice
  netlists to the RTL.
- Floorplan, power grid, scan flop swap, global placement, chain stitching and
  detailed placement of both levels, with setup met at SS before the clock
  tree.

Open (each listed in `signoff/pending` or `tb/pending`):
- Mutants at 25 of 30 at both levels, one short of the bar.
- Clock trees, routing, GDS, ECO stage, the full sign-off run, flat timing
  across the levels, IR drop, the shift and BIST simulations on the final
  netlists, the four-state reset simulation and the shift IR script.
- RTL freeze.

## Building and testing

The test command, which CI runs:

    make test

It runs the sign-off command's function checks on both levels, the slice's
flow through global placement with chain stitching, the equivalence proof of
that netlist against the RTL, the early constraint checks of both levels and
the floorplan check.

Other targets: `make place-LEVEL` (through detailed placement),
`make picture-LEVEL`, `make model` (the Murphi models, outside CI).

Required tools: the sign-off command `signoff` (the project's sign-off: only
SIGNOFF PASS counts as signed off), the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD for pictures, Verilator, and rumur for the protocol models. The ASAP7
kit is taken from the installed OpenROAD flow scripts (`$FLOW_HOME`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `model/` | reference model, SRAM simulation models, Murphi models |
| `tb/` | the top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages by level |
| `tools/` | tool-specific scripts, make includes and notes |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | plan, interface, review table |
| `runs/` | run table and run records |
