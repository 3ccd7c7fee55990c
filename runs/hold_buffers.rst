Hold buffers, release 1.0 and 1.1
=================================

Release 1.0 placed 143,342 cells against the plan's estimate of about
105,000, and a quarter of them were hold buffers. Release 1.1 keeps the RTL,
outline, bump pitch, constraints and limits of release 1.0 and changes only
how the layout repairs hold. This note counts the buffers of both releases,
gives the causes we found, the trials at the clock-tree and global-route
stages, and the result.

The census
----------

``scripts/hold_census.tcl`` (``make hold-census``, after ``make signoff``)
reads each level's signed-off database with sign-off's own extraction
(``build/signoff/LEVEL/parasitics``). It counts the cells by kind, from
their names (hold buffers are ``hold*``, setup rebuffers ``rebuffer*``,
``split*`` and ``clone*``, and cells of the clock tree, the scan-enable tree
and the port buffers have names of their own), and gives each cell the
first stage whose DEF holds it. It then finds the worst hold path of every
endpoint at FF in both modes, and gives each hold buffer to the worst path
that runs through it. A path's class comes from its ends, in this order: an
SRAM input, a slice input (top), a path from a slice output (top), a scan
input (``SI``), a path from an input port, a path to an output port, a path
from an SRAM output, and register to register in the functional mode. For
each class it gives the buffers, the endpoints served, the worst slack
before repair (the slack now less the delay of the hold buffers on the
path), the largest delay that the buffers add to one path, and the worst
slack now.

``make hold-census-fault`` gives it the slice's clock-tree DEF cut short
and a stage list that stops before the signed-off database, and passes only
if each fails with its own message. Both failed as they should on the
release 1.0 build.

The slack "now" is our own timer's reading with sign-off's parasitics, not
sign-off's. They agree in the functional mode. In the shift mode our timer
reads the paths that end at the APB bridge's flops up to 50 ps worse than
sign-off, which passes them (worst hold +19.7 ps at the top in release 1.0).
Those flops shift on ``scan_clk_a`` through the APB clock mux, behind a
chain of 15 tree buffers that the tree builder put in ahead of the mux, and
our timer sees them clocked about 100 ps after the core's flops. We have
not found why the two timers differ there, and list it below.

Release 1.0
-----------

The census ran on a clean build of commit 9c30c95, which has the design,
flow and layouts of release 1.0.1 (commit dae0f18) and repeated its
sign-off figures.

.. list-table:: Cells of release 1.0 (placed cells leave out taps, fill and macros)
   :header-rows: 1

   * - level
     - placed
     - synthesized
     - hold buffers
     - setup rebuffers
     - design repair
     - clock tree
     - scan enable
     - port buffers
   * - ``cqm_slice``, each
     - 20,947
     - 15,461
     - 4,357
     - 558
     - 10
     - 271
     - 253
     - 37
   * - ``braintree_cqm``, own
     - 59,554
     - 27,249
     - 19,156
     - 10,827
     - 1,166
     - 699
     - 416
     - 41
   * - block
     - 143,342
     - 89,093
     - 36,584
     - 13,059
     - 1,206
     - 1,783
     - 1,428
     - 189

.. list-table:: Hold buffers of release 1.0 by the stage that added them
   :header-rows: 1

   * - level
     - placement
     - clock tree
     - global route
     - ECO
   * - ``cqm_slice``
     - 2
     - 3,922
     - 433
     - no ECO stage signs off
   * - ``braintree_cqm``
     - 18
     - 11,619
     - 7,337
     - 182

.. list-table:: Hold buffers of release 1.0 by class (slack in ps, our timer on sign-off's extraction)
   :header-rows: 1

   * - level
     - class
     - buffers
     - endpoints
     - worst before repair
     - most added
     - worst now
   * - slice
     - scan input
     - 2,643
     - 2,582
     - -33.4
     - 62.0
     - +7.9
   * - slice
     - path from an input port
     - 1,143
     - 614
     - -30.5
     - 96.1
     - -13.1
   * - slice
     - SRAM input
     - 486
     - 159
     - -77.9
     - 94.8
     - -5.9
   * - slice
     - register to register
     - 64
     - 64
     - +5.6
     - 27.3
     - +24.8
   * - slice
     - other, and on no reported path
     - 3 and 18
     -
     -
     -
     -
   * - top
     - scan input
     - 10,472
     - 6,631
     - -114.4
     - 113.5
     - -44.5
   * - top
     - path from an input port
     - 3,032
     - 601
     - -84.1
     - 125.5
     - -50.8
   * - top
     - path from a slice output
     - 2,129
     - 632
     - -12.7
     - 137.7
     - +45.6
   * - top
     - register to register
     - 941
     - 251
     - +1.0
     - 86.5
     - +28.9
   * - top
     - other register paths in shift
     - 872
     - 454
     - -63.8
     - 88.0
     - -38.6
   * - top
     - SRAM input
     - 141
     - 73
     - -27.9
     - 69.0
     - +1.5
   * - top
     - path to an output port
     - 113
     - 41
     - +71.4
     - 84.9
     - +124.5
   * - top
     - on no reported path
     - 1,456
     -
     -
     -
     -

The slice's negative "now" figures are shift-mode paths into its SRAMs and
from its ports, where the slice's own sign-off reads +10.1 ps. No hold
buffer lies on a path that ends at a slice pin.

Causes
------

- **Padding of ends that meet the margin.** The router's hold repair also
  pads ends that already meet its margin. At the top's ECO stage, with a
  5 ps margin and 19 ends under it, it inserted 2,610 buffers; with its
  option to repair only the ends that miss (``tools/hooks/layout.tcl``) it
  inserted 20.
- **Margins before routing.** The top repaired hold with 25 ps at the clock
  tree and at global route, and the slice with 15 ps, on top of the
  constraints' 8 ps. Most scan-input buffers served links that met hold with
  less than the margin: with 0 ps the slice's clock-tree stage took 1,749
  hold buffers in place of 3,926.
- **Buffers as delay.** Hold repair could use buffers only, since the kit's
  thin cells are barred and the HB delay cells are among them. At FF a
  BUFx2 gives 12.8 ps, an HB4xp67 33.8 ps for the area of a BUFx4.
- **The top's tree under global routes.** The tree builder balances the
  top's tree to 24 ps on estimated wires, but the clock nets detour round the
  closed ingress and egress strips once routed, as the router reports. At
  global route the estimated skew of ``core_clk`` is 148.7 ps, and one leaf's
  latency grew from 328 to 427 ps. Its global-route stage found 1,923 ends under 0 ps
  where the clock tree stage had left none.

Trials
------

Each trial started from release 1.0's placed database (slice views of
release 1.0 for the top) with the settings of release 1.0 and the change
named, in a build folder of its own. "Missed only" is the router's option to
repair only the ends under the margin, "delay cells" frees the HB cells for
hold repair.

.. list-table:: Slice trials (hold buffers after the stage; sign-off slack of ``signoff run --only slack`` on the trial's final layout)
   :header-rows: 1

   * - trial
     - change
     - clock tree
     - global route
     - setup, hold at sign-off (ps)
   * - 1.0
     - margin 15 ps
     - 3,926
     - 4,357
     - +34.9, +10.1
   * - s1
     - margin 0
     - 1,749
     - 2,108
     - +36.4, -0.3
   * - s4
     - margin 5
     - 1,746
     - 2,126
     - +34.6, +0.3
   * - s3
     - margin 0, delay cells
     - 1,428
     - 1,898
     - +41.2, +5.9
   * - s5
     - margin 5, delay cells
     - 1,444
     - 1,915
     - +50.1, +4.9
   * - s6
     - as s5, no useful skew in the tree
     - 1,444
     - 1,915
     - the same layout as s5
   * - s7
     - as s5, tree built without timing
     - 1,608
     - 2,078
     - not run
   * - s8
     - as s5, chains reordered after the tree
     - stopped
     -
     -
   * - s11
     - margin 5, missed only
     - 1,465
     - 1,585
     - +38.4, +1.2
   * - s9
     - margin 5, missed only, delay cells
     - 986
     - 1,047
     - +47.8, +1.0
   * - s10
     - margin 10, missed only, delay cells
     - 1,886
     - 2,152
     - +48.5, +4.3
   * - s12
     - as s10, delay cells count as port buffers
     - 1,890
     - 2,167
     - +48.4, +2.3
   * - s13
     - as s12, margin 13
     - 2,968
     - 3,207
     - +41.0, +8.0
   * - s15
     - as s12, margin 15
     - 3,595
     - 3,779
     - +48.0, +5.9

.. list-table:: Top trials (hold buffers after the stage)
   :header-rows: 1

   * - trial
     - change
     - clock tree
     - global route
     - ECO
     - setup, hold (ps)
   * - 1.0
     - margin 25 ps, ECO 5 ps
     - 11,637
     - 18,974
     - 19,156
     - +8.1, +19.7 at sign-off
   * - t1
     - margin 0
     - 3,924
     - 9,992
     - 12,602
     - +13.5, +6.3 on our extraction
   * - t3
     - margin 5, delay cells
     - 3,458
     - 9,022
     - 10,251
     - +10.5, +9.7 on our extraction
   * - t1g, t1h
     - t1 with the tree repaired at global route
     - 
     - 9,992
     -
     - the repair changed no clock cell
   * - e1
     - t1 with an ECO margin of 2 ps
     -
     -
     - 1,588 added
     - +12.7, +6.3 on our extraction
   * - e2
     - t1 with missed only at the ECO
     -
     -
     - 20 added
     - +12.8, +5.2 on our extraction
   * - t5
     - margin 0, no useful skew
     - the same tree as t1
     -
     -
     - stopped
   * - t7
     - margin 5, missed only
     - 3,222
     - 7,360
     -
     - stopped
   * - t8
     - margin 5, missed only, delay cells
     - 2,479
     - 3,996
     - 4,052
     - +12.0, +4.2 at sign-off (``--only slack,electrical``)

Notes on the trials:

- Lower margins alone halved the slice's count but left its hold at
  sign-off at 0 ps, because the slice signs off at its final stage with no
  repair on extracted wires. Sign-off read the slice's hold 4 to 8 ps under
  the global-route estimate in every trial.
- With the ends that meet the margin left alone, the count follows the
  margin closely: 1,047 at 5 ps, 2,152 at 10 ps, 3,207 at 13 ps.
- The delay cells took the top's global-route additions from 6,068 (t1) to
  1,517 (t8), since the skew that routing adds needs long delays. They cut
  the slice's count by a tenth at 5 ps (s4 to s5) and by a third with missed
  only (s11 to s9).
- In the trials the delay cells were free in every stage. The first run of
  release 1.1 from synthesis then showed setup repair taking them as
  repeaters, at placement too, and the slice's setup at global route fell
  from 27.9 to 13.1 ps. That run was stopped at the slice's final stage, and
  the flow now frees them for hold repair alone. With that flow from release
  1.0's placed slice (s16), the slice held 2,998 hold buffers after the tree
  and 3,187 after global route, at 28.9 ps of setup there.
- Delay cells at a port did not count as port buffers at first, so each
  port they served got a BUFx4f as well (1,356 at the top in t8). Sign-off's
  electrical check passed with a delay cell as a port's buffer (s12), and the
  flow now counts it as one.
- Reordering the chains by clock arrival (s8, windows of 24 flops sorted
  from the latest arrival to the earliest) was stopped at the clock-tree
  stage: on the estimated tree only 11 chain links had their capture clock
  over 10 ps after their launch clock, and the reordered chains had 27, at
  the windows' edges. The scan-input buffers came from the margin and from
  the skew that routing adds, not from the chain order.
- The router's tree repair at global route (t1g, t1h) changed no clock
  cell, and building the tree without useful skew (t5, s6) gave the same
  tree.

Release 1.1 sets the top's margin before routing to 5 ps, with its ECO
margin of 5 ps on extracted wires, and the slice's to 13 ps, with missed
only and delay cells at both levels. The slice keeps a margin of 13 ps
because it has no ECO stage.

A first full run of these settings from a clean checkout (commit
``0bf43b9``) failed the top's sign-off on slew at two pins of the scan_en
tree (0.338 and 0.324 ns against 0.32 ns at SS). The ECO stage had counted
slew with ``scan_en`` held by case analysis, under which its tree shows no
slew. It now counts slew with ``scan_en`` free and repairs with the tree
released and a 10% slew margin (commit ``2867419``). The same ECO on that
run's final layout (e4) passed sign-off's ``electrical`` and ``slack``
checks, at +46.6 ps of setup and +3.8 ps of hold.

Release 1.1
-----------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
``2867419`` gave SIGNOFF PASS at both levels, and ``make hold-census`` ran
at its end on the signed-off databases. The block's hold buffers fell from
36,584 to 15,204, 41.6% of release 1.0's, against the target of at most half.

.. list-table:: Cells of release 1.1, as in the first table
   :header-rows: 1

   * - level
     - placed
     - synthesized
     - hold buffers
     - setup rebuffers
     - design repair
     - clock tree
     - scan enable
     - port buffers
   * - ``cqm_slice``, each
     - 19,757
     - 15,462
     - 3,187
     - 537
     - 10
     - 271
     - 253
     - 37
   * - ``braintree_cqm``, own
     - 44,282
     - 27,255
     - 2,456
     - 11,831
     - 1,556
     - 727
     - 416
     - 41
   * - block
     - 123,310
     - 89,103
     - 15,204
     - 13,979
     - 1,596
     - 1,811
     - 1,428
     - 189

.. list-table:: Hold buffers of release 1.1 by the stage that added them
   :header-rows: 1

   * - level
     - placement
     - clock tree
     - global route
     - ECO
   * - ``cqm_slice``
     - 2
     - 2,996
     - 189
     - no ECO stage signs off
   * - ``braintree_cqm``
     - 3
     - 1,550
     - 892
     - 11

.. list-table:: Hold buffers of release 1.1 by class (slack in ps, our timer on sign-off's extraction)
   :header-rows: 1

   * - level
     - class
     - buffers
     - endpoints
     - worst before repair
     - most added
     - worst now
   * - slice
     - scan input
     - 2,090
     - 2,053
     - -32.7
     - 55.0
     - +5.5
   * - slice
     - path from an input port
     - 744
     - 586
     - -28.9
     - 82.0
     - -13.1
   * - slice
     - SRAM input
     - 343
     - 116
     - -65.7
     - 66.7
     - -12.9
   * - slice
     - register to register, and on no reported path
     - 6 and 4
     -
     -
     -
     -
   * - top
     - scan input
     - 1,237
     - 1,101
     - -112.7
     - 86.7
     - -51.4
   * - top
     - path from an input port
     - 982
     - 578
     - -89.3
     - 82.3
     - -57.4
   * - top
     - path from a slice output
     - 123
     - 86
     - -11.4
     - 71.4
     - +26.8
   * - top
     - other register paths in shift
     - 60
     - 41
     - -72.4
     - 50.8
     - -53.8
   * - top
     - SRAM input, path to an output port
     - 22 and 22
     -
     -
     -
     -
   * - top
     - on no reported path
     - 10
     -
     -
     -
     -

The negative "now" figures are again the shift-mode paths that our timer
reads worse than sign-off (above). Sign-off's own worst hold at FF is
+5.6 ps in the slice and +3.8 ps at the top.

.. list-table:: Release 1.0 against 1.1, each from its own clean-checkout run
   :header-rows: 1

   * - figure
     - 1.0 (``dae0f18``)
     - 1.1 (``2867419``)
   * - hold buffers, block
     - 36,584
     - 15,204
   * - placed cells, block (plan about 105,000)
     - 143,342
     - 123,310
   * - slice setup at SS, hold at FF (ps)
     - +34.9, +10.1
     - +48.8, +5.6
   * - top setup at SS, hold at FF (ps)
     - +8.1, +19.7
     - +46.6, +3.8
   * - flat functional setup at SS (ps)
     - +10.6
     - +33.9
   * - flat hold at FF, functional and shift (ps)
     - +9.4, +12.2
     - +5.6, +4.5
   * - top's ``power_mw`` at the workload (estimate)
     - 189.66
     - 185.34
   * - slice's ``power_mw`` (estimate)
     - 33.86
     - 33.48
   * - top's cell area (um2)
     - 7,966
     - 6,676
   * - slice's cell area (um2)
     - 3,457
     - 3,318
   * - SLVT share, block
     - 2.8%
     - 4.3%

The top's setup improved because its worst path, from ``u_slice0/wr_valid``
through the crossbar's arbitration into a slice's ``wr_pop``, now meets a
slice view whose ``wr_pop`` asks 141 ps of setup in place of 208 ps: the
slice's own path behind that pin holds fewer hold buffers. ``wr_valid``
still leaves the slice 321 ps after the clock in the view. The top's setup
rebuffers rose by 1,004, most of them at placement (7,941 against 6,727),
where the top is already timed against the new slice views, and its SLVT
share rose from 5.5% to 9.9%.

What was not done:

- The slices could sign off at an ECO stage, as the top does, and repair
  hold on extracted wires with a small margin before routing. We kept the
  slice at its final stage for this release.
- The shift-mode difference between our timer and sign-off's at the APB
  bridge is not explained, and the flow's hold repair there follows our
  timer.
- The trials judged by our own extraction (t1, t3, e1, e2) were not run
  through sign-off.
