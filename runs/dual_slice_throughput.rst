=====================
Dual-slice throughput
=====================

The testbench's workload run first measured 1,988 events per 1,000 cycles
against the target of 2,000. In its 3,000-cycle window the receive engine
sends one record a cycle to rings of slice 0 and the transmit engine one a
cycle to rings of slice 1. No doorbell is due in the window, the rings are
armed, count thresholds fire interrupts and timers run with long periods.

Counting at each slice's op select gave the cause:

.. list-table::
   :header-rows: 1

   * - cause of a lost event slot
     - slice 0
     - slice 1
   * - timer op for a ring in flight, issued without a probe
     - 22
     - 16
   * - timer op after 16 cycles without a free bank port
     - 0
     - 0
   * - output or interrupt queue full
     - 0
     - 0

The sweep issued a timer op without a probe whenever it reached a running
ring that had an op in flight (the fix first chosen for DR-24). In the
workload every ring is in flight most of the time, so these ops took slots
for timers that were not due, and each was then found not expired in S2.

We changed the sweep to probe every running ring, in flight or not, on a free
bank read port, and to issue a timer op only when the probe shows the
deadline passed. A probe can read a word whose write-back is still in flight,
but a deadline only moves later, so a stale word can only ask early. A full
ring under steady traffic skips its own bank reads, so its bank port is free
for the probe and DR-24 still holds. A threshold-1 trial also showed that
bursts of interrupts filled the 4-entry interrupt queue, so it now holds 8.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``dual_slice_events_per_kcycle``
     - 1,988
     - 2,000
   * - ``single_ring_events_per_kcycle``
     - 1,002
     - 1,002
   * - ``uncontended_latency_cycles``
     - 11
     - 11

The Murphi pipeline model was brought to the new rule afterwards and finds no
counterexample (doc/models.rst).
