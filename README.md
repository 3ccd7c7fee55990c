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

**Status: release 1.3, laid out again at both levels; `cqm_slice` and
`braintree_cqm` give SIGNOFF PASS on this machine's build of commit b055f64,
whose design inputs are those of commit ff9d947; the clean-checkout release
run has not been made.**
Release 1.3 brings two changes. The slice keeps a two-bit age for each
moderation timer, so the timer bound holds through stalls and quiesce of any
length ([doc/release_1_3.rst](doc/release_1_3.rst)). The top keeps each
slice's wrapping counts within 2^15 of each other, holds the fence once it is
met, and changes the APB answer only with its acknowledge toggle, also in a
core reset (design review DR-43 to DR-49). The slice's RTL is frozen at
release 1.1, so its change is a patch (`eco/timer_age.patch`) that make
applies in a copy (`build/patched`). Both levels were laid out again from
these sources. The functional ECO that first brought the timer ages into
release 1.1's slice no longer builds anything; its scripts stay in the tree
and run at commit d6370c5 (runs/release_1_3.rst).

Every release 1.3 figure below comes from one build on this machine of the
layouts of commit ff9d947, made stage by stage with `make`, and from whole
`signoff run --record` runs of both levels on it, with the project's checks
run one by one on the same build (runs/release_1_3.rst, New layout). The
clean-checkout `make signoff`, `signoff run --release` and the release entry
in doc/releases.rst are still to come.

Commit b055f64 adds two rounds to the top testbench's `apb_reset` run and
changes no design input. Both levels were built again from the committed
files on this machine, and whole `signoff run --record` runs gave SIGNOFF
PASS at both levels with every recorded figure unchanged (`runs/signoff.csv` as before;
the top's bench, gatesim, coverage and mutants ran with the new rounds).

## Targets and results

| target | limit | release 1.3 (ff9d947) | release 1.2 (6e1b8af) | run |
|---|---|---|---|---|
| Dual-slice throughput | at least 2,000 events per 1,000 cycles | 2,000 | 2,000 | bench `workload` |
| Single-ring throughput | at least 1,000 events per 1,000 cycles | 1,002 | 1,002 | bench `single_ring` |
| Event to write request, uncontended | at most 14 cycles | 11 | 11 | bench `latency` |
| Timer bound | 261 + 2R cycles (261 + 18R under a stream on the probed bank), with no exception | holds through stops of 32,700 to 140,000 cycles (`long_stop`, `trickle`, `epoch_edge` on the RTL and the slice's final netlist; each fails on release 1.1's slice RTL and on a planted fault); `recreate` passes | needs stalls and quiesce under 2^15 ticks | `make age-sim age-sim-netlist`, `make recreate-sim recreate-sim-netlist` |
| Counts compared in their window | a held port or `irq_ready` breaks no fence or interrupt release | `held_ports` run passes; its four long-hold cases each fail on release 1.2's RTL | fails | bench `held_ports` |
| Slice sign-off | SIGNOFF PASS | PASS, 28 checks | PASS (`cqm_slice_1_2`) | whole `signoff run`, recorded |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks) | PASS (`braintree_cqm_1_2`) | whole `signoff run`, recorded |
| Setup at SS | slack at least 0 | slice +50.3 ps; top +40.9 ps (against the slice's views) | slice +48.8 ps; top +46.6 ps | sign-off `slack`, both modes |
| Hold at FF | slack at least 0 | slice +7.4 ps; top +4.5 ps | slice +5.6 ps; top +3.8 ps | sign-off `slack`, both modes |
| Flat timing across the levels | slack at least 0 | func setup +31.8 ps (SS), hold +5.1 ps (FF); shift hold +5.1 ps (FF) | func +33.9 ps and +5.6 ps; shift hold +4.5 ps | `make flat-timing` |
| Power of the block at the workload | report | 187.88 mW, slice 33.95 mW each (estimates) | 185.34 mW, slice 33.48 mW | sign-off `power`, top's `power_mw` |
| Static IR, functional, each level | top 2.0%, slice 0.4% at the workload's power | top 1.51% (VDD), 1.51% (VSS); slice 0.31% (estimates) | top 1.49%; slice 0.31% | sign-off `ir`, top fed at its bumps |
| Static IR, functional, both levels added | 3% at 1.25 times the workload's power | 2.28% (estimate) | 2.25% | `make ir-total` |
| Static IR, shift | 3% for both levels added, per stagger group | 0.51% (window A, VSS) (estimate) | 0.45% | `make shift-ir` |
| Routing and DRC | no marker | 0 router markers at both levels; sign-off `routing` and `drc` pass at the slice, and at the top | 0 and 0 | sign-off `routing`, `drc` |
| SLVT share | at most 35% of cells | 3.5% | 4.3% | `make slvt-share` |
| Scan chains | at most 320 flops, within 10% | slice 19 chains of 317 to 318; block 107 chains of 310 to 318, all flushed in simulation | slice 304 to 305; block 307 to 308 | `make check-floorplan-LEVEL`, `make shift-sim-LEVEL` |
| BIST and reset | every SRAM passes; control outputs known after reset | 15 SRAMs; 8 control outputs known in four-state simulation of the RTL and the final netlists | the same | `make bist-sim`, `make reset-sim` |
| Placed cells | about 105,000 (an estimate of the plan) | 133,782: slice 22,204 each, top 44,966 of its own | 123,310: slice 19,757 each, top 44,282 | sign-off `placement` (`placed_cells`) |
| Die | 389.664 x 193.050 um, slice 63.504 x 128.520 um (fixed at RTL freeze) | the same; slice utilization 56.2% at the floorplan (52.8% at the freeze) | the same | sign-off `goals`, floorplan log |
| Coverage | 90% of lines and branches | slice 99.3% and 97.8%; top 99.2% and 98.9% | top 99.5% and 99.1%; slice 100% and 98.9% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | slice 28 and 19; top 26 and 17 | top 27 and 17; slice 29 and 19 | sign-off `mutants` |

Release 1.2's figures come from the clean-checkout `make signoff
SIGNOFF_ARGS=--record` of commit 6e1b8af ([doc/releases.rst](doc/releases.rst)).
Figures that rest on the SRAMs' typical-only views or their estimated power
are marked as estimates.

## Frozen RTL and outline

The RTL was frozen at commit 465dfa2, with the outline for the die-area
goal: die 389.664 x 193.050 um, slice 63.504 x 128.520 um (`doc/plan.rst`,
RTL freeze and fixed outline). Each later change has its item in the design
review (`doc/design_review.rst`). The slice's RTL and testbench stay frozen
in `rtl/` and `tb/`; their later changes are the patches in `eco/`.

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`) and integration notes
  ([doc/integration.rst](doc/integration.rst)).
- RTL of both levels, reference model and the self-checking testbench.
- The timer bound for stalls and quiesce of any length (release 1.3's slice
  change), tested by the stop runs on the RTL and the slice's final netlist.
- The top's count windows, fence hold and APB answer under a core reset
  (DR-43 to DR-48), with the `held_ports` run, whose four long-hold cases
  each fail on release 1.2's RTL; reviewed by a reviewer who had no part in
  the change, whose two findings on the APB bridge are fixed (DR-47, DR-48).
- The flow's unconstrained-endpoint check waives no slice pin (DR-49).
- An APB reset while the core still serves the dropped access: the
  `apb_reset` run holds a `VEC_BASE` write in the core with an interrupt
  held at `irq`, resets the APB side in two rounds one access apart, and
  requires PSLVERR on every access until the write has completed. It fails
  on a planted bridge fault whose core side reads idle while busy
  (`make apb-reset-sim-fault`, `eco/faults/bridge_idle_busy.patch`), which
  the run passed before these rounds were added.
- Both levels laid out again and signed off on this machine's build: `cqm_slice` SIGNOFF PASS (28 checks) and `braintree_cqm` SIGNOFF PASS (29 checks), recorded in `runs/signoff.csv`.
- The project's own checks on the final netlists, each seen to fail on a
  bad input: flat timing, shift simulation through every chain at both
  levels, four-state reset simulation, BIST simulation of all 15 SRAMs, SLVT
  share, shift IR fed at the bumps, both levels' functional IR added, the
  floorplan and chain checks, the hold buffer census and the pin check.

Open, and known weaknesses:
- Release 1.3 has not had its clean-checkout `make signoff`, its
  `signoff run --release` runs or its entry among the releases; the figures
  above come from a build on this machine of the committed files.
- The integration notes' clock arrivals, chain lengths and IR figures are
  still release 1.1's; the pin tables are release 1.3's.
- Not run on release 1.3's build: the hold buffer census (`make
  hold-census`), the planted faults of the analyses and simulations other
  than the stop runs' and `recreate`'s, and `make ir-breakdown`.
- CI meets its 20-minute aim only on a machine it has to itself: 12.8
  minutes alone at commit b055f64, 36.6 minutes beside a sign-off run at
  commit 785148a, mostly in the mutants of both levels.
- Power, IR and every timing figure through an SRAM are estimates: the kit's
  SRAMs have typical-only views and no power model, so their power is the
  specification's estimate at an access every cycle.
- The SPEF files of the hand-off carry one extraction, since the kit's RC
  rules hold a single process model.
- Mutants that survive the benches are worked through in
  `runs/closure.rst` for release 1.1; the slice's survivors in release 1.3
  are a ring-init read and a bit of the age map's ring compare (sign-off
  `mutants`). These are reasons, not proofs. The scores meet their limits.
- The top's timing model leaves out exceptions given with `-to` or
  `-through`, so it may be tighter than the constraints on such paths.
- The `recreate` run could not be seen failing on release 1.1's RTL, which
  meets the bound in that case; it fails only on its planted fault.
- The APB bridge's behaviour when the core reset reaches its flops
  unevenly (DR-46, DR-47) is argued from the structure and was shown only in
  a copy of the bridge with modelled reset skew; no simulation of the real
  netlist can show it.
- The slice's utilization target in the floorplan check is 56%, the new
  RTL's in the fixed outline; the plan's 53% held at the RTL freeze.

## Building and testing

The test command, which CI runs:

    make test

It runs the sign-off command's function checks on both levels (lock, design,
bench, coverage and mutants), the `recreate` run and the stop runs with
their planted faults and on the slice's release 1.1 RTL (which must fail),
the top testbench's `apb_reset` run with its planted bridge fault,
the slice's flow through global placement with chain stitching, the
equivalence proof of that netlist against the RTL, the early constraint
checks of both levels and the floorplan check with its planted fault.
`.ci/run` passed in 12.8 minutes from a clean clone of commit b055f64, with
an empty home folder and nothing else running; the later commits change the
README only.

The slice's RTL and testbench patches (`eco/`) are applied to a copy of
`rtl/` and `tb/` in `build/patched`, which synthesis, the simulations and
the sign-off configurations read. `make signoff` rebuilds both levels to
GDS, runs the sign-off command on each (slice first), then the `recreate`
and stop runs on the final netlists and the project's own checks; tools/README.rst
names the tools of each step. `make signoff SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. A stage is redone when the content of its inputs
changes, not their dates.

An earlier release is rebuilt from its own commit, in a clone of its own:
`git checkout 6e1b8af` (release 1.2), `2867419` (release 1.1), `dae0f18`
(release 1.0.1) or `e2da8bd` (release 1.0); make `build/` a new folder or a
link to one, and run `make signoff`. Their figures are those of
[doc/releases.rst](doc/releases.rst). The functional ECO of release 1.1's
slice (`flow/functional_eco.tcl`, `tools/release_1_3.mk`) runs at commit
d6370c5.

Other targets: `make place-LEVEL`, `make final-LEVEL` (routed, with GDS),
`make eco-LEVEL`, `make views-cqm_slice`, `make reset-sim`,
`make shift-sim-LEVEL`, `make bist-sim`, `make flat-timing`, `make shift-ir`,
`make slvt-share`, `make ir-total`, `make ir-breakdown`, `make bump-sources`,
`make pin-table`, `make check-pins`, `make check-floorplan-LEVEL`, their
`-fault` targets, `make handoff` (below), `make recreate-sim`,
`make age-sim`, `make apb-reset-sim` and `make model` (the Murphi models,
outside CI).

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
empty and `make check-pins` passes. It built the 27 files of release 1.3 on
this machine, and `make check-pins` passed.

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
| `tb/` | the top-level testbench and scoreboard; the slice testbench, frozen at release 1.1 |
| `eco/` | patches to the frozen slice RTL and slice testbench, and their planted faults |
| `designs/` | the slice's design description (the top's is `design.json`) |
| `tests/` | benches of the project's own simulations |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages by level |
| `tools/` | tool-specific scripts, make includes and notes |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | plan, interface, review table, [integration notes](doc/integration.rst), pictures |
| `runs/` | run table, run records and the sign-off record |
