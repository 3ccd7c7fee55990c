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
