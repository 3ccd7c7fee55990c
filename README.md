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

**Status: not signed off.** Both levels are synthesized, scan-stitched,
placed, clock-tree built and routed on the designed floorplan to a final
database and GDS with no router violation, and the RTL is not frozen yet. The
slice and the top each pass the sign-off command's placement, grid, macro,
electrical, slack, routing and clock checks; no whole sign-off run of either level has
been made. The project's own scripts show two open faults: hold between the
levels in shift, and IR drop in shift. The figures below come from commit
773b11e (the RTL, constraints and flow as run); the runs that made them are named in the table and recorded
in [runs/](runs/).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| Dual-slice throughput | at least 2,000 events per 1,000 cycles | 2,000 | bench `workload` |
| Single-ring throughput | at least 1,000 events per 1,000 cycles | 1,002 | bench `single_ring` |
| Event to write request, uncontended | at most 14 cycles | 11 | bench `latency` |
| Setup at SS, slice | slack at least 0 | +49.5 ps (sign-off slack check, both modes) | `signoff --only slack` on the routed slice |
| Hold at FF, slice | slack at least 0 | +11.2 ps (same run) | same |
| Setup at SS, top | slack at least 0 | +19.8 ps (sign-off slack check, both modes, against the slice's views) | `signoff --only slack` on the routed top |
| Hold at FF, top | slack at least 0 | +16.9 ps (same run) | same |
| Hold across the levels in shift, at FF | slack at least 0 | -92 ps (top to slice, at the clock-tree stage) | `make flat-timing STAGE=cts` |
| Routing rules | no marker | 0 at both levels | `signoff --only routing` |
| Slew, capacitance, port buffers | within Liberty and SDC | clean at both levels | `signoff --only electrical` |
| SLVT share | at most 35% of cells | slice 0.2%, top 7.1% after routing | `make final-LEVEL` |
| Scan chains | at most 320 flops, within 10% | slice 19 chains of 304 to 305, top 31 of 307 to 308; no chain changes shift clock | `make gpl-LEVEL` |
| Static IR, functional | 3% at 1.25 times the workload (top 2.0%, slice 0.4%) | not run | |
| Static IR, shift | 3% for both levels added | about 9.8% on VDD at placement (top 2.9%, slice 6.9%) | `make shift-ir STAGE=place` |
| Slice utilization | 53% | 52.8% at floorplan | `make floorplan-cqm_slice` |
| Die | about 390 x 194 um, near 2:1 | 389.66 x 193.05 um (2.02:1); slice 63.50 x 128.52 um | `make floorplan-LEVEL` |
| Coverage | 90% of lines and branches | top 99.5% lines, 98.7% branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | top 27 and 16; slice 29 and 19 with its slice-level bench | `signoff --only mutants` |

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
- Floorplan, power grid, scan flop swap, global placement, chain stitching,
  detailed placement, clock tree, routing, GDS and an ECO stage for both
  levels, and the slice's abstract and per-corner timing views.
- The project's own four-state reset, scan shift (every chain at both levels)
  and BIST simulations, which pass on the stitched netlists.

Open (the sign-off command's own items go in `signoff/pending` as runs show them):
- The whole sign-off run of both levels, and `make signoff` from a clean
  checkout.
- Hold between the levels in shift: the slices' `scan_clk` pins come straight
  from the ports and are not balanced against the top's tree.
- Shift IR: the slice's SRAM in its north third, under the M6 band reserved
  for the top, is fed through M5 alone.
- Functional IR at both levels, flat timing and the simulations on the final
  netlists, coverage in CI, and RTL freeze.

## Building and testing

The test command, which CI runs:

    make test

It runs the sign-off command's function checks on both levels (lock, design,
bench and mutants), the slice's flow through global placement with chain
stitching, the equivalence proof of that netlist against the RTL, the early
constraint checks of both levels and the floorplan check with its planted
fault. It took 13 minutes on this machine.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on each
and then the project's own scripts on the final netlists.

Other targets: `make place-LEVEL`, `make final-LEVEL` (routed, with GDS),
`make reset-sim`, `make shift-sim-LEVEL`, `make bist-sim`,
`make flat-timing`, `make shift-ir`, `make slvt-share`, and `make model`
(the Murphi models, outside CI).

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
