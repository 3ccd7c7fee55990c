===============
First placement
===============

Both levels went through floorplan, scan flop swap, global placement, chain
stitching and detailed placement with one setup repair pass, at SS in func.

Slice
=====

The first slice placement missed by 338 ps on one path::

    Startpoint: rst_n (input port clocked by core_clk)
    Endpoint: wr_valid (output port clocked by core_clk)
                         -850.0  120.0   output external delay
                         -338.3   slack (VIOLATED)

The crossbar pops a slice in the same cycle as it sees the slice's
``wr_valid``, so that output has an 850 ps outside budget and must leave the
slice straight from its flop. The output queue still gated it with ``rst_n``,
which arrives 350 ps after the clock. The gate protected nothing, because the
slice's reset follows the top's by one edge and the flop is already clear
whenever the top reads it. We removed the gate. The slice then met with
+49.7 ps, and +54.0 ps after the later sweep and queue changes.

Top
===

The first top placement, against the placed slice's timing view, had these
worst paths before repair:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cause
     - fix
   * - ``u_top_bist`` to ``u_map_tx.u_ram`` pins
     - -545
     - BIST controller in the west strip, RAM 300 um east
     - BIST side registered inside each RAM wrapper
   * - ``core_rst_n`` to ``db_ready``
     - -384
     - port gates on the main reset synchronizer's large fanout
     - a separate synchronizer drives only the port gates
   * - ``u_ingress_tx.read_ptr`` to ``u_steer`` record register
     - -202
     - wide record mux selected by a pointer, then sent across the die
     - the ingress keeps its oldest record in a head register

Synthesis also flagged ``wr0_ready`` reaching the clock gate of the output
stage's head register (-92 ps). The output stage now writes its two slots only
on capture, and ``wr_ready`` moves only the valid bits and pointers.

.. list-table::
   :header-rows: 1

   * - level
     - WNS before
     - WNS after
   * - slice
     - -338.3 ps
     - +54.0 ps
   * - top
     - -545 ps before repair, +57.7 ps after
     - +66.3 ps after repair

Not checked: hold (no clock tree yet), shift timing, routing.
