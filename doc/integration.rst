=========================
braintree-cqm integration
=========================

braintree-cqm is the completion and event-ring multiplexer of an SR-IOV RDMA
NIC. It takes completion records from the receive and transmit engines, maps
each record's queue to one of 1,024 event rings, writes a 64-byte entry into
that ring in host memory over two write-request ports, and raises moderated
interrupts. The chip sees it as one hard block of 389.664 x 193.050 um in
ASAP7, built for a 1.0 GHz core clock. Inside, four hardened ring slices
(``cqm_slice``, 63.504 x 128.520 um, 256 rings each) stand in a row under the
shared top (``braintree_cqm``), which holds the queue-to-ring maps, the
crossbar onto the write ports, the registers and the test control. The block
holds 15 SRAMs. The RTL is frozen at commit 465dfa2.

The behaviour at the ports and in the registers is given in the interface
specification, and the sizes and budgets behind these notes in the plan. The
tools that run each step are listed in ``tools/README.rst``.

Placement
=========

Signals inside the block are routed on M2 to M7 (M1 inside the cells), and
M8 and M9 carry only its supply mesh. The chip reaches the block through its
edge pins and its supply bumps alone.

Inside the outline the slices sit at y = 30.240 um in R0, with their lower
left corners at x = 51.840, 126.144, 200.448 and 274.752 um (``u_slice0`` to
``u_slice3``). The two map RAMs stand on the south edge at the ends of the
row, and the vector base RAM in the west strip.

Pins
----

Pins on the west edge are on M4 and M6, and those on the south and north
edges on M5 and M7, the two layers mixed within each bus. Each pin is
0.12 um long, reaching into the block from its edge, and as wide as a wire of
its layer (0.024 um on M4 and M5, 0.032 um on M6 and M7). The east edge has no
pins. The positions below are those of the layout in the first full pass, read
from the top's DEF after its ECO stage, which gives each pin's exact place.
The pins are placed by the floorplan script, whose pin settings have not
changed since, so the final layout (commits e2da8bd and dae0f18) is built with the same
placement rules; its own DEF was not compared pin by pin.

.. list-table:: Signal pins by side
   :header-rows: 1

   * - side
     - ports
     - layers
     - along the edge (um)
     - pins
   * - south
     - ``rx_cmpl_valid``, ``rx_cmpl_ready``, ``rx_cmpl_record[255:0]``
     - M5, M7
     - x = 105.852 to 155.792
     - 258
   * - south
     - ``db_valid``, ``db_ready``, ``db_ring[9:0]``, ``db_cons[15:0]``,
       ``db_arm``
     - M5, M7
     - x = 210.492 to 212.880
     - 29
   * - south
     - ``tx_cmpl_valid``, ``tx_cmpl_ready``, ``tx_cmpl_record[255:0]``
     - M5, M7
     - x = 233.820 to 258.780
     - 258
   * - north
     - ``wr0_valid``, ``wr0_ready``, ``wr0_addr[63:0]``, ``wr0_data[511:0]``,
       ``wr0_func[7:0]``, and the same of ``wr1``, the two ports mixed
     - M5, M7
     - x = 145.692 to 231.824
     - 1,172
   * - west
     - ``scan_in[106:0]``, ``scan_out[106:0]``
     - M4, M6
     - y = 9.660 to 57.872
     - 214
   * - west
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[15:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``
     - M4, M6
     - y = 77.244 to 82.428
     - 85
   * - west
     - ``irq_valid``, ``irq_ready``, ``irq_func[7:0]``, ``irq_vector[10:0]``
     - M4, M6
     - y = 166.032 to 170.000
     - 21

.. list-table:: Clock, reset and mode pins, west edge
   :header-rows: 1

   * - port
     - layer
     - y (um)
   * - ``test_mode``
     - M6
     - 14.096
   * - ``scan_en``
     - M6
     - 21.136
   * - ``scan_clk_a``
     - M4
     - 22.908
   * - ``scan_clk_b``
     - M6
     - 30.352
   * - ``apb_clk``
     - M4
     - 57.948
   * - ``apb_rst_n``
     - M6
     - 58.000
   * - ``core_clk``
     - M4
     - 58.044
   * - ``core_rst_n``
     - M6
     - 58.128

``apb_paddr[1:0]`` are not read, because registers are addressed as 32-bit
words. The clock pins, ``test_mode`` and ``scan_en`` have no port buffer and
drive their trees from the pin. Every other port is buffered at its pin.

The supply pins are the M9 straps of the top's mesh, which run the height of
the block. Their number and width will change with the rework of the top's
grid (see Power grid and IR), so they must be taken from the top's layout at
release.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - mode
     - what it clocks
   * - ``core_clk``
     - 1.0 GHz
     - func
     - the top's registers and the four slices, which take it from the top's
       tree without passing the top's clock mux
   * - ``apb_clk``
     - 200 MHz
     - func
     - the APB side of the bridge, asynchronous to ``core_clk``
   * - ``scan_clk_a``
     - 200 MHz, rising at 0
     - shift
     - the top's own flops, slices 0 and 2
   * - ``scan_clk_b``
     - 200 MHz, rising 2.5 ns after ``scan_clk_a``
     - shift
     - slices 1 and 3

The top muxes ``core_clk`` and ``apb_clk`` with ``scan_clk_a`` on
``test_mode``, and each slice muxes ``core_clk`` with its own shift clock. In
the functional mode the constraints take both shift clocks as held low, and in
shift they take ``core_clk`` and ``apb_clk`` as stopped low for the whole
shift. The chip's clock control must do the same.

The only crossing is between ``apb_clk`` and ``core_clk``, inside the APB
bridge, through two-flop synchronizers with the data held stable meanwhile.
The block bounds these paths itself with a maximum delay of one destination
period and hold released, so the chip need not relate the two clocks.

Timing is closed at SS (0.63 V, 100 C) for setup and hold and at FF (0.77 V,
0 C) for hold, with 5% OCV and an uncertainty of 30 ps for setup and 8 ps for
hold on all clocks.

Port timing
===========

Inputs are taken as driven by ``BUFx4f_ASAP7_75t_R`` and outputs as loaded
with 10 fF, in both modes and at both levels. A budget is the delay
outside the block, in both directions, counted from the mean clock arrival at
the block's port registers. The minimum is 0 for hold. The inside time is the
period less the budget and 30 ps of uncertainty. All ports are registered at
the top.

.. list-table:: Functional mode
   :header-rows: 1

   * - ports
     - clock
     - outside, max (ps)
     - inside (ps)
   * - ``rx_cmpl_*``, ``tx_cmpl_*``, ``db_*``
     - ``core_clk``
     - 450
     - 520
   * - ``wr0_*``, ``wr1_*``
     - ``core_clk``
     - 500
     - 470
   * - ``irq_*``
     - ``core_clk``
     - 400
     - 570
   * - ``apb_*``
     - ``apb_clk``
     - 2,000
     - 2,970
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 450
     - 520
   * - ``core_rst_n``
     - none
     - 1,000 from the pin, hold not checked
     -
   * - ``apb_rst_n``
     - none
     - 5,000 from the pin, hold not checked
     -

The scan ports carry no function in this mode. They keep the engine ports'
budget so that the paths through them stay timed.

.. list-table:: Shift
   :header-rows: 1

   * - ports
     - clock
     - outside, max (ps)
     - inside (ps)
   * - ``scan_in[k]``, ``scan_out[k]``
     - the shift clock of chain k (see Test)
     - 2,000
     - 2,970
   * - all other inputs and outputs, ``test_mode`` and ``scan_en`` included
     - ``scan_clk_a``
     - 2,000
     - 2,970
   * - ``core_rst_n``, ``apb_rst_n``
     - none
     - 3,000 from the pin, hold not checked
     -

Because the budgets count from the mean arrival at the port registers, a
chip-level budget for a port must add the insertion delay of the clock tree
inside the block. The top's final sign-off runs (commits e2da8bd and dae0f18) report the
clock arrival at the top's registers below, with a clock skew of 27.5 ps.

.. list-table:: Clock arrival inside the top, final sign-off run (ps)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 500
     - 376
     - 306
   * - ``apb_clk``
     - 124
     - 91
     - 73
   * - ``scan_clk_a``
     - 513
     - 386
     - 315

Test
====

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - what runs
   * - func
     - 0
     - 0
     - traffic, APB and BIST
   * - shift
     - 1
     - 1
     - scan shift on the two shift clocks

The constraints define these two modes and no other. BIST is run by software
in the functional mode (see Software), not by the test controller.

The test controller must:

- hold ``test_mode`` and ``scan_en`` low in the functional mode, with both
  shift clocks low
- raise ``test_mode`` and ``scan_en`` for shift, stop ``core_clk`` and
  ``apb_clk`` low, and run ``scan_clk_a`` and ``scan_clk_b`` at 200 MHz with
  the rising edge of B 2.5 ns after that of A
- hold ``core_rst_n`` and ``apb_rst_n`` still while shifting, because in test
  mode the reset synchronizers pass each reset pin straight through and the
  slices take ``core_rst_n`` directly
- drive ``scan_in[k]`` and sample ``scan_out[k]`` on the clock of chain k,
  with the 2,000 ps budget of Port timing

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The top's own chains
come first, then 19 chains of each slice in slice order.

.. list-table:: Scan chains
   :header-rows: 1

   * - ports
     - level
     - chains
     - flops a chain
     - flops
     - shift clock
   * - ``scan_in[30:0]``, ``scan_out[30:0]``
     - top
     - 31
     - 307 to 308
     - 9,539
     - ``scan_clk_a``
   * - ``[49:31]``
     - ``u_slice0``
     - 19
     - 304 to 305
     - 5,778
     - ``scan_clk_a``
   * - ``[68:50]``
     - ``u_slice1``
     - 19
     - 304 to 305
     - 5,778
     - ``scan_clk_b``
   * - ``[87:69]``
     - ``u_slice2``
     - 19
     - 304 to 305
     - 5,778
     - ``scan_clk_a``
   * - ``[106:88]``
     - ``u_slice3``
     - 19
     - 304 to 305
     - 5,778
     - ``scan_clk_b``

Every flop is on a chain apart from the six flops of the three reset
synchronizers. No chain changes shift clock, so there are no lockup latches.
The longest chain holds 308 flops. The floorplan check counted these chains
and their lengths, and the shift simulation on the final netlists flushed
all 107 chains of the block and the slice's 19 (commits e2da8bd and dae0f18).

Shift is staggered so that fewer flops switch on one edge. Neighbouring
slices are in different groups, so two slices side by side never shift
together. A bump serves an area about 50 um across, which covers parts of at
most two neighbouring slices, so each edge switches about half of the flops
under any bump. The top's flops shift on A, which therefore carries somewhat
more than half of the block. Paths between the groups get half a period
(2.5 ns) for setup and hold. Between the top and the slices of its own group
only the skew between the trees separates launch and capture, so the flow
balances the ``scan_clk`` pins of slices 0 and 2 against the registers of
the top.

Resets
======

``core_rst_n`` and ``apb_rst_n`` are active low. Each asserts asynchronously
and is released through a synchronizer on the second edge of its domain's
clock. The top has three synchronizers, and their six flops are the only
flops with an asynchronous reset:

- core, for all core registers of the top and the slices' reset flops
- port, a second copy of the core one that drives only the ready and valid
  gates at the top's ports
- APB, for the bridge's APB side

Every ready and output valid is gated by its domain's synchronizer output,
so it falls in the cycle in which the reset asserts.

Each slice's ``rst_n`` is a registered copy of the synchronized core reset,
ANDed with the raw ``core_rst_n``. The reset of a slice asserts as soon as
the pin falls and releases one ``core_clk`` edge after the top's. The
slices have no other reset. In shift the raw ``core_rst_n`` alone drives
them.

The interface specification states no order between the two resets. Either
may be asserted alone while the other domain runs:

- After ``core_rst_n`` the top and slices run an init sweep of about 2,100
  core cycles that clears the maps, the vector bases, the ring contexts and
  states and the timer maps. ``rx_cmpl_ready``, ``tx_cmpl_ready`` and
  ``db_ready`` stay low until it ends, and APB accesses meanwhile complete with
  ``apb_pslverr``.
- After ``apb_rst_n`` the core keeps running with its tables. The bridge
  answers accesses with ``apb_pslverr`` until it has seen the core side
  idle, and serves the next access normally.

Software polls ``STATUS`` until a read completes without an error before it
loads the tables.

Software
========

Registers are 32 bits wide on APB. Every access made while the core is in
reset or in an init sweep completes with ``apb_pslverr`` and reads zero. The
tables (``VEC_BASE``, ``RING_CTX``, ``RING_STATE``, ``MAP_RX``, ``MAP_TX``)
are closed while ``CONTROL.quiesce`` is 1 or BIST runs. A 64-bit or 39-bit
word is written low word first, and the high-word write commits it.

A ring that is disabled may still have entries and interrupts inside the
block, and an old entry can land in the memory of the ring created after it.
Software must fence before it frees or re-creates a ring:

.. list-table:: Ring re-creation
   :header-rows: 1

   * - step
     - register
     - address
     - action
   * - 1
     - ``RING_CTX[r]`` low, then high
     - 0x2000 + 8 r, 0x2004 + 8 r
     - write the context with enable (bit 0) clear, and wait for the
       high-word write to complete
   * - 2
     - ``FENCE``
     - 0x0018
     - write, to snapshot every slice's counts of entries and interrupts
   * - 3
     - ``FENCE`` (or ``STATUS`` bit 5)
     - 0x0018 (0x0004)
     - poll until bit 0 (bit 5) reads 1
   * - 4
     - none
     -
     - zero the ring's memory in the host
   * - 5
     - ``RING_CTX[r]`` low, then high
     - 0x2000 + 8 r, 0x2004 + 8 r
     - write the new context with enable set. The high-word write issues the
       ring init, and the first lap writes phase 1.

After a ring is re-created with a shorter timer period, its first expiry can
come one round of the sweep later than the timer bound of the interface
specification.

.. list-table:: BIST
   :header-rows: 1

   * - step
     - register
     - address
     - action
   * - 1
     - ``CONTROL``
     - 0x0008
     - set bit 0 (quiesce). Engine and doorbell ports go not ready and the
       tables close.
   * - 2
     - ``STATUS``
     - 0x0004
     - poll until bit 1 (idle) reads 1
   * - 3
     - ``BIST_START``
     - 0x000C
     - write 1 to bit 0. Without quiesce and idle the write completes with an
       error and does nothing.
   * - 4
     - ``STATUS``
     - 0x0004
     - poll bit 2 (running), then bits 3 (done) and 4 (pass). Reads fail
       during the init sweeps that follow BIST.
   * - 5
     - ``BIST_FAIL``
     - 0x0010
     - read on a fail. Bit 0 is map rx, 1 map tx, 2 vector base, and
       3 + 3 s + k slice s SRAM k (context, state 0, state 1).
   * - 6
     - ``CONTROL``
     - 0x0008
     - clear bit 0
   * - 7
     - ``VEC_BASE``, ``RING_CTX``, ``MAP_RX``, ``MAP_TX``
     - 0x1000, 0x2000, 0x8000, 0xC000 and up
     - load again, since the init sweep has cleared them

``DROP_DISABLED`` and ``DROP_FULL`` reads fail while BIST runs. Records that
arrive before their maps are loaded again are dropped as unmapped.

Power grid and IR
=================

VDD and VSS bumps each stand 50 um apart in both directions, 32 of each net
over the block. Each VSS bump sits 21.875 um east and 21.875 um north of a
VDD bump. In the final layout the VDD bumps are at x = 16.057 + 50 i um and
y = 15.895 + 50 j um, and the VSS bumps at x = 37.932 + 50 i um and
y = 37.770 + 50 j um (i = 0 to 7, j = 0 to 3). Each
bump feeds its M9 strap at five points spread over 12 um under its pad, and
the sign-off IR run takes those points as its sources.

The top's grid is an M8 and M9 mesh fed by the bumps. Each net has 2 um
straps every 6.25 um on both layers, an eighth of the bump pitch, with VDD
and VSS half a strap pitch apart, so each bump lands on a crossing of the
straps of its net. M7 straps
run over the whole block and land on the slices' M6 supply pins, and the
strips have M1 and M2 rails under M5 and M6 straps. The slice's grid runs
from M1 rails through M5 straps to M6 straps, and its supply pins are on M6.
Its M6 straps also run through the band along its north edge that it leaves
to the top's buses. The dense mesh covers the slice row as well as the
strips.

The IR limit is 3% per rail at 1.25 times the workload's power. Drop scales
with current, so this is 2.4% at the power that sign-off computes, and the
two levels' drops add:

.. list-table::
   :header-rows: 1

   * - share
     - of the supply
     - mV at 0.7 V
   * - top, bumps to the slices' M6 pins
     - 2.0%
     - 14.0
   * - slice, M6 pins to cells
     - 0.4%
     - 2.8
   * - shift, both levels added, per stagger group
     - 3.0%
     - 21.0

Power and IR are taken at TT (0.7 V, 25 C) from the bench's workload run,
in which slices 0 and 1 each take one event every cycle. At the top each of
the four slices counts with the power of ``u_slice0``, so the top's IR sees four
loaded slices.

Every figure below counts the SRAMs at their estimated power or reads them
from their typical-only views, so each is an estimate. Each comes from the
final clean-checkout runs on commits e2da8bd and dae0f18, which gave the same figures (``runs/handoff.rst``).

.. list-table:: Measured power and IR
   :header-rows: 1

   * - figure
     - value
     - limit
     - run
   * - slice power, workload window
     - 33.86 mW, 23.88 mW of it the SRAMs'
     -
     - the slice's whole sign-off run
   * - slice static IR
     - 0.31% on VDD and on VSS, 2.2 mV
     - 0.4%
     - the slice's whole sign-off run
   * - top power, workload window
     - 189.7 mW, 158.0 mW of it the slices' and SRAMs'
     -
     - the top's whole sign-off run
   * - top static IR, VDD
     - 1.51%, 10.5 mV at the centre of ``u_slice0`` (83.592, 94.534)
     - 2.0%
     - the top's whole sign-off run, fed at its 32 bumps a net
   * - top static IR, VSS
     - 1.51%, 10.6 mV at the centre of ``u_slice1`` (157.896, 94.150)
     - 2.0%
     - the top's whole sign-off run, fed at its 32 bumps a net
   * - both levels added, at the workload's power
     - 1.82% on VDD and on VSS
     - 2.4%
     - ``make ir-total``
   * - both levels added, at 1.25 times the workload's power
     - 2.28% on VDD and on VSS
     - 3.0%
     - ``make ir-total``
   * - shift IR, both levels added, worst window and rail
     - 0.48%, window A on VSS (top 0.39%, ``u_slice2`` 0.09%)
     - 3.0%
     - ``make shift-ir``, the top fed at the same bump points

SRAMs
=====

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - level
     - count
     - power for IR, mW each (estimate)
   * - ``u_map_rx``, ``u_map_tx``
     - ``fakeram7_2048x39``
     - top
     - 2
     - 6
   * - ``u_vec_base``
     - ``fakeram7_256x32``
     - top
     - 1
     - 2
   * - ``u_ctx``
     - ``fakeram_256x64``
     - slice
     - 4
     - 4
   * - ``u_state0``, ``u_state1``
     - ``fakeregfile_128x64``
     - slice
     - 8
     - 3

The powers are estimates for an access every cycle, 54 mW for the 15 SRAMs.
The SRAM views exist at the typical corner only. At all corners their delays
get 10% each way and their setup and hold checks are stretched by 10%, on top
of OCV, so all timing figures through an SRAM are estimates. Simulation uses
the project's own models of the four masters with the kit's pin names,
because the kit's model of the regfile has the wrong ports. BIST runs March
C- on all 15.

What stays open
===============

Both levels are signed off. These limits of the hand-off remain:

- Every power, IR and timing figure through an SRAM is an estimate, because
  the kit's SRAMs have typical-only views and no power model.
- The three SPEF files carry one extraction under each corner's name, since
  the kit's RC rules hold a single process model.
- The top's timing model leaves out exceptions given with ``-to`` or
  ``-through``, so it may be tighter than the constraints on such paths.
- There is no capture mode. Sign-off times the functional and shift modes.
