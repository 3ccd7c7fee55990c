===========
Release 1.3
===========

Release 1.3 removes the Timer bound's limit on the length of a stall or
quiesce (Release 1.3: timers through stops of any length). The slice's RTL
gets a two-bit age for each timer, in a patched copy, and the change is
brought into release 1.1's signed-off slice database by a functional ECO. The
top keeps its own release 1.1 database and takes the new slice views and GDS.

What changed
============

.. list-table::
   :header-rows: 1

   * - part
     - change
   * - RTL (``eco/timer_age.patch``, applied to a copy)
     - ``cqm_mod_sweep`` keeps ``aged_map`` beside ``running_map`` and counts
       epochs of 2^13 ticks. The walker and the pipe's S2 check take a timer
       of two epochs as expired. The pipe reads the running bit and the age
       in S2 instead of the running bit in S1 (``s2_running`` goes).
   * - testbench (``eco/testbench_1_3.patch``, after release 1.2's patch)
     - the slice testbench's ``long_stop``, ``trickle`` and ``epoch_edge``
       runs, and bound bookkeeping that leaves stalled cycles out when one
       write is popped every N cycles
   * - slice layout
     - functional ECO of release 1.1's final database (``make
       eco-1-3-cqm_slice``)
   * - top layout
     - none: release 1.1's DEF and cells, with a new GDS merge
   * - specification
     - interface specification, Ops (Timer) and Timer bound; plan, Sweep
   * - sign-off configurations
     - ``signoff/cqm_slice_1_3.toml`` with a ``[frozen]`` table on release
       1.1's slice (``signoff/cqm_slice_1_3.frozen.toml``, written by
       ``make frozen-except``), and ``signoff/braintree_cqm_1_3.toml``

ECO attempts
============

Each attempt ran the whole ECO stage from release 1.1's database.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - 1
     - first RTL version (age captured in S1 and forwarded), 4,326 copied
       cells placed at the mean of their neighbours and legalized
     - global route stopped with an overflow of 98,295 (GRT-0232); the
       legalizer had moved new cells up to 28 um and grown the wire length
       by 41%
   * - 2
     - a global placement of the new cells alone with the start cells fixed,
       then repair of the new nets at placement (the copied netlist is
       unbuffered, and one inverter drove 718 loads)
     - setup +28 ps at placement; 2,558 gcell edges over the adjusted
       capacity; the router stopped at 6,207 violations
   * - 3
     - RTL after the review (age read from the map in S2), database nets
       reused for proven-equal logic (3,637 cells copied), new cells spread
       at 0.3 of each bin's free area
     - the router stopped at 1,580 violations, all in a window of 20 x 20 um
       beside the sweep where the new read multiplexers gather
   * - 4
     - the running bit read in S2 too, which drops two read multiplexers
       (3,294 cells copied); the nets that cross each 5 um bin with a router
       marker are routed again
     - clean route; on extracted wires setup -35.8 ps, hold -28.9 ps and 333
       slew misses on the scan enable tree; the repair round's incremental
       route left 651 violations
   * - 5
     - the repair rounds route with the same windows, and the scan enable
       tree's slew is repaired with the rest
     - clean route after three repair rounds; setup +9.5 ps and hold +4.4 ps
       in the ECO's own extraction, no slew or load miss
