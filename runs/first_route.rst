===========
First route
===========

Both levels went on from detailed placement through the clock tree, timing
repair at SS and FF, global route, detailed route, filler, the final database
and the GDS merge, and then through the ECO stage. The slice was routed first,
and the top was placed against the routed slice's abstract and timing views.

Slice
=====

The slice routed with no router violation. Part of the sign-off command was
run on it (``--only placement,grid,macros,electrical,slack,routing,clocks``).
The first such run failed two checks::

    FAIL  electrical   fail port_buffers: 26 ports meet logic with no buffer or pad between
    FAIL  clocks       fail slew/func/TT: 61.575 ps (at most 60), u_irq_queue.entry_q[7][15]$_DFFE_PP_/CLK; 3 of 5778 pins over

Both were mended in the flow: a port that repair leaves without a buffer now
gets one of its own, and the clock tree's settings were changed (the leaf
cluster size is now 24 sinks). The second run passed all seven checks::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    figures: setup_slack_ns=0.036308 hold_slack_ns=0.009247 wire_length_um=1.4359e+05

A later rebuild of the slice with the final clock-tree script passed the same
seven checks with setup +48.5 ps and hold +9.8 ps.

Top
===

The first global route of the top stopped on congestion (GRT-0232) in the
egress strip around the crossbar, between x = 125 and 217 um. Timing repair
had buffered every net into or over the slices and every long net against
crosstalk, 27,574 buffers that no limit of ours asks for. With that repair
turned off (``tools/hooks/layout.tcl``), global route ended with no overflow
(tightest area at 120% of what detailed routing fills, 12.6% of the die above
100%), and detailed route ended with 0 violations after 28 on an earlier try.

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - router violations
     - SLVT share
   * - slice (final)
     - +36.4 ps
     - +9.4 ps
     - 0
     - 0.2%
   * - top (after ECO)
     - +4.8 ps
     - +13.8 ps
     - 0
     - 7.1%

The top's figures in this table are the flow's own timing with its extracted
parasitics. Part of the sign-off command was then run on the top's ECO
database (placement, grid, electrical, slack, macros, routing; the clocks
check had not finished when this was written)::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    FAIL  electrical   fail slew/func/SS: 11 pins over; worst load_slew26054/A 0.3746 ns (at most 0.32), scan_enable_buffer_1/A 0.3626 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
    PASS  macros       15 of 15 items passed
    FAIL  routing      fail rules/Lef58EolKeepOut/M3: 11 ... fail rules/Lef58EolKeepOut/M5: 20

Setup and hold pass in both modes at every corner. The slew misses sit on
the scan-enable tree and one load buffer. The 31 end-of-line keep-out markers
lie along the slice row's south and north edges (y = 30.44 and 158.56 um),
where the top's wires meet the slices' pins; the router's own check found
none, so the slice abstract's pin-edge obstructions are the first suspect.
The whole sign-off run of either level was not made in this pass.

Found by the project's own scripts
==================================

- Flat timing at the clock-tree stage: functional hold passes at FF (worst
  +13.2 ps), but in shift top-to-slice hold fails on 4,163 endpoints, worst
  -92 ps at FF. The slices' ``scan_clk`` pins are driven straight from the
  ports, so the top's tree does not balance them: on ``scan_clk_a`` the slice
  flops are clocked at about 466 ps and the top's at about 293 ps.
- Shift IR at placement (random fill, each stagger group's toggles in its own
  half period, the two levels added): about 9.8% on VDD against 3%. The
  slice's part (6.9%) comes from ``u_state1``, which stands in the slice's
  north third under the M6 band reserved for the top and is fed through M5
  only.

Both are open and are the next work on the layout.

Second pass
===========

Two fixes followed. The abstract writer's grown shapes had covered the
slice's pins, so the abstract now carries the block's real metal within
0.3 um of the north and south edges, which removed the line-end markers at
the slice edges. The estimates gave the case-held scan-enable net no wire,
so the clock tree and global route stages now repair that tree once. The
second partial run passed all seven checks at both levels::

    braintree_cqm: setup_slack_ns=0.019848 hold_slack_ns=0.016857 (7 passed)
    cqm_slice:     setup +49.5 ps, hold +11.2 ps (7 passed)

Hold buffers are many (4,292 in the slice, 15,282 at the top), mostly on
port paths with a zero minimum input delay and on SRAM pins. The slice's
timing views come from the functional constraints only, so the top's shift
paths into the slices are not timed at the top. DRC, LVS, IR and the whole
sign-off run were not made.
