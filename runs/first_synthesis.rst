===============
First synthesis
===============

We synthesized both levels at SS (0.63 V, 100 C) in the R, L and SL
flavours, with registers kept and the slice's ``OUT_QUEUE_DEPTH`` at each of
its allowed depths. The top was built with the slices as black boxes.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - flops
     - clock gates
     - SLVT
   * - slice, depth 2
     - 12,764
     - 4,908
     - 13
     - 2.3%
   * - slice, depth 3
     - 13,928
     - 5,284
     - 14
     - 1.5%
   * - slice, depth 4
     - 15,001
     - 5,660
     - 15
     - 1.3%
   * - top, own cells
     - 28,147
     - 9,247
     - 18
     - 2.8%

No depth reaches the planned 22,000 slice cells, so we chose depth 4, the
nearest. The top came out at 1.65 times its planned 17,000 cells. Most of the
difference is in flops that carry the 256-bit record and the 576-bit write
request through the ingress FIFOs, the steer unit's transport registers and
the crossbar's output stages, which the estimate undercounted. We corrected
the planned sizes to about 15,500 and 27,300 cells and cut no function.

The flop counts also showed that the chain plan did not fit: 10 slice chains
and 12 top chains of at most 320 flops hold 3,200 and 3,840 flops. The scan
ports were resized to 19 slice chains and 31 top chains (the counts after the
later fixes, 5,778 and 9,539 flops).

Not checked in this run: hold, and timing in shift.
