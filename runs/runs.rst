====
Runs
====

Each row is one run of the flow on this machine. WNS and TNS are setup at SS
in the functional mode, with scan flops, OCV and uncertainty, before the clock
tree, unless the row says otherwise. Hold, routing overflow and router
violations come after the clock tree and routing. Area is the placed standard-cell area
with the SRAMs (and, at the top, the slices) from the detailed placement log.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis
     - both
     - synthesis
     - met in the tool's estimate
     -
     -
     -
     -
     -
     - `first_synthesis.rst`
   * - first slice placement
     - ``cqm_slice``
     - detailed placement
     - -338.3
     - -338.3
     - not run
     - not run
     - not run
     - 4,282
     - `first_placement.rst`
   * - first top placement
     - ``braintree_cqm``
     - detailed placement
     - -545 before repair, +57.7 after
     - 0 after repair
     - not run
     - not run
     - not run
     - 46,648
     - `first_placement.rst`
   * - placement after the RTL timing fixes
     - ``cqm_slice``
     - detailed placement
     - +54.0
     - 0
     - not run
     - not run
     - not run
     - 4,348
     - `first_placement.rst`
   * - placement after the RTL timing fixes
     - ``braintree_cqm``
     - detailed placement
     - +66.3
     - 0
     - not run
     - not run
     - not run
     - 47,154
     - `first_placement.rst`
   * - workload throughput
     - both
     - RTL testbench
     -
     -
     -
     -
     -
     -
     - `dual_slice_throughput.rst`
   * - first route
     - ``cqm_slice``
     - final, GDS, views
     - +36.4
     - 0
     - +9.4 ps at FF
     - 0
     - 0
     - 4,759
     - `first_route.rst`
   * - first route
     - ``braintree_cqm``
     - final, GDS, ECO
     - +4.8
     - 0
     - +13.8 ps at FF
     - 0
     - 0
     - 47,849
     - `first_route.rst`
   * - first full pass, whole sign-off run
     - ``cqm_slice``
     - final, GDS, views; SIGNOFF PASS
     - +34.9 (sign-off, both modes)
     - 0
     - +10.1 ps at FF
     - 0
     - 0 (sign-off DRC)
     - 4,721 (cells 3,457, SRAMs 1,264, sign-off)
     - `first_full_pass.rst`
   * - first full pass, whole sign-off run
     - ``braintree_cqm``
     - ECO, GDS; IR drop open
     - +3.0 (sign-off, both modes, against the slice's views)
     - 0
     - +19.0 ps at FF
     - 0
     - 0 (sign-off DRC)
     - 47,499 (cells 7,728, SRAMs and slices 39,771, sign-off)
     - `first_full_pass.rst`
   * - grid trial, unchanged settings
     - ``braintree_cqm``
     - grid rebuilt on the first pass's layout; power and IR only: 2.78% VDD, 2.81% VSS
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `closure.rst`
   * - grid trial, M7 straps 1.088 um
     - ``braintree_cqm``
     - power and IR only: 2.57% VDD, 2.66% VSS
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `closure.rst`
   * - grid trial, mesh 10 um
     - ``braintree_cqm``
     - power and IR only: 1.88% VDD, 1.98% VSS
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `closure.rst`
   * - grid trial, mesh 10 um and M7 5.4 um
     - ``braintree_cqm``
     - power and IR only: 1.45% VDD, 1.53% VSS; a layout built with it missed flat setup by 10.1 ps
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `closure.rst`
   * - grid trial, mesh 10 um and M7 5.4 um over the slices
     - ``braintree_cqm``
     - power and IR only: 1.51% VDD, 1.60% VSS; a layout built with it missed setup by 10.8 ps after its ECO
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `closure.rst`
   * - grid trial, mesh 6.25 um
     - ``braintree_cqm``
     - cut off with the machine; not read
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `closure.rst`
   * - clean checkout, mesh 6.25 um, commit 5a4632a
     - ``cqm_slice``
     - final, GDS, views; SIGNOFF PASS
     - +34.9 (sign-off, both modes)
     - 0
     - +10.1 ps at FF
     - 0
     - 0 (sign-off DRC)
     - 4,721 (cells 3,457, SRAMs 1,264, sign-off)
     - `closure.rst`
   * - clean checkout, mesh 6.25 um, commit 5a4632a
     - ``braintree_cqm``
     - ECO, GDS; every check passed, IR failed on its open row alone (1.51%)
     - +8.1 (sign-off, both modes, against the slice's views)
     - 0
     - +19.7 ps at FF
     - 0
     - 0 (sign-off DRC)
     - 47,737 (cells 7,966, SRAMs and slices 39,771, sign-off)
     - `closure.rst`
   * - make signoff, clean checkout, commit e2da8bd
     - ``cqm_slice``
     - final, GDS, views; SIGNOFF PASS; release PASS
     - +34.9 (sign-off, both modes)
     - 0
     - +10.1 ps at FF
     - 0
     - 0 (sign-off DRC)
     - 4,721 (cells 3,457, SRAMs 1,264, sign-off)
     - `closure.rst`, `handoff.rst`
   * - make signoff, clean checkout, commit e2da8bd
     - ``braintree_cqm``
     - ECO, GDS; SIGNOFF PASS; release PASS; IR 1.51%
     - +8.1 (sign-off, both modes, against the slice's views)
     - 0
     - +19.7 ps at FF
     - 0
     - 0 (sign-off DRC)
     - 47,737 (cells 7,966, SRAMs and slices 39,771, sign-off)
     - `closure.rst`, `handoff.rst`
   * - make signoff, clean checkout, commit dae0f18
     - ``cqm_slice``
     - final, GDS, views; SIGNOFF PASS; release PASS; same figures as e2da8bd
     - +34.9 (sign-off, both modes)
     - 0
     - +10.1 ps at FF
     - 0
     - 0 (sign-off DRC)
     - 4,721 (cells 3,457, SRAMs 1,264, sign-off)
     - `handoff.rst`
   * - make signoff, clean checkout, commit dae0f18
     - ``braintree_cqm``
     - ECO, GDS; SIGNOFF PASS; release PASS; same figures as e2da8bd
     - +8.1 (sign-off, both modes, against the slice's views)
     - 0
     - +19.7 ps at FF
     - 0
     - 0 (sign-off DRC)
     - 47,737 (cells 7,966, SRAMs and slices 39,771, sign-off)
     - `handoff.rst`
   * - hold trials s1 to s16, from release 1.0's placed slice
     - ``cqm_slice``
     - clock tree to final; ``signoff run --only slack`` on ten
     - +34.6 to +50.1 (sign-off)
     - 0
     - -0.3 to +8.0 ps at FF (sign-off); 1,047 to 3,779 hold buffers
     - not read
     - not run
     - not read
     - `hold_buffers.rst`
   * - hold trials t1 to t8, e1 to e4, from release 1.0's placed top
     - ``braintree_cqm``
     - clock tree to ECO; ``signoff run --only slack,electrical`` on t8 and e4
     - +12.0 (t8), +46.6 (e4, sign-off)
     - 0
     - +4.2 (t8), +3.8 (e4) ps at FF; 2,456 to 12,602 hold buffers
     - not read
     - not run
     - not read
     - `hold_buffers.rst`
   * - make signoff, clean checkout, commit 0bf43b9
     - both
     - slice SIGNOFF PASS; top failed ``electrical`` (2 scan_en pins over the slew limit); stopped after it
     - slice +48.8, top +46.6 (sign-off)
     - 0
     - slice +5.6, top +3.8 ps at FF
     - 0
     - 0 (sign-off DRC)
     - not read
     - `hold_buffers.rst`
   * - make signoff, clean checkout, commit 2867419 (release 1.1)
     - ``cqm_slice``
     - final, GDS, views; SIGNOFF PASS; release PASS
     - +48.8 (sign-off, both modes)
     - 0
     - +5.6 ps at FF; 3,187 hold buffers
     - 0
     - 0 (sign-off DRC)
     - 4,582 (cells 3,318, SRAMs 1,264, sign-off)
     - `handoff.rst`, `hold_buffers.rst`
   * - make signoff, clean checkout, commit 2867419 (release 1.1)
     - ``braintree_cqm``
     - ECO, GDS; SIGNOFF PASS; release PASS; IR 1.49%
     - +46.6 (sign-off, both modes, against the slice's views)
     - 0
     - +3.8 ps at FF; 2,456 hold buffers
     - 0
     - 0 (sign-off DRC)
     - 46,447 (cells 6,676, SRAMs and slices 39,771, sign-off)
     - `handoff.rst`, `hold_buffers.rst`
   * - make signoff, clean checkout, commit 6e1b8af (release 1.2)
     - ``cqm_slice``, ``cqm_slice_1_2``
     - final, GDS, views, byte for byte release 1.1's; SIGNOFF PASS on both configurations; release PASS on ``cqm_slice_1_2``
     - +48.8 (sign-off, both modes)
     - 0
     - +5.6 ps at FF; 3,187 hold buffers
     - 0
     - 0 (sign-off DRC)
     - 4,582 (cells 3,318, SRAMs 1,264, sign-off)
     - `release_1_2.rst`
   * - make signoff, clean checkout, commit 6e1b8af (release 1.2)
     - ``braintree_cqm``, ``braintree_cqm_1_2``
     - ECO, GDS, byte for byte release 1.1's DEF; SIGNOFF PASS on both configurations; release PASS on ``braintree_cqm_1_2``; IR 1.49%
     - +46.6 (sign-off, both modes, against the slice's views)
     - 0
     - +3.8 ps at FF; 2,456 hold buffers
     - 0
     - 0 (sign-off DRC)
     - 46,447 (cells 6,676, SRAMs and slices 39,771, sign-off)
     - `release_1_2.rst`
   * - signoff run on the ECO of a working tree after commit 4fe718c (release 1.3, not released)
     - ``cqm_slice_1_3``
     - functional ECO of release 1.1's final slice; SIGNOFF FAIL (clocks, slack, mutants); equiv, rtl and frozen pass
     - +11.2 (sign-off)
     - 0
     - -2.6 ps at FF on 9 port endpoints
     - 0
     - 0 (sign-off DRC)
     - 3,709.6 (cells, sign-off)
     - `release_1_3.rst`
   * - new layout of release 1.3 at commit ff9d947, first top run
     - ``braintree_cqm``
     - detailed route stopped: the slice's derived outline was 67.392 um wide
     - -38.3 (clock tree stage, own timer)
     - -412.9
     - not reached
     - not read
     - 93,711 router markers
     -
     - `release_1_3.rst`
   * - new layout of release 1.3 at commit ff9d947
     - ``cqm_slice``
     - final, GDS and views; SIGNOFF PASS, recorded
     - +50.3 (sign-off, both modes)
     - 0
     - +7.4 ps at FF
     - 0
     - 0 (sign-off DRC)
     - 4,881.3 (cells 3,617.3, SRAMs 1,264, sign-off)
     - `release_1_3.rst`
   * - new layout of release 1.3 at commit ff9d947
     - ``braintree_cqm``
     - ECO stage and GDS; SIGNOFF PASS, recorded
     - +40.9 (sign-off, both modes, against the slice's views)
     - 0
     - +4.5 ps at FF
     - 0
     - 0 (sign-off DRC)
     - 46,603 (cells 6,832, SRAMs and slices 39,771, sign-off)
     - `release_1_3.rst`
