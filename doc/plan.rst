Message timing analyzer plan
============================

The message timing analyzer (``mta``) watches sixteen CAN FD buses and two
1000BASE-T1 PDU streams of a vehicle network test instrument. Every frame
header that it receives becomes an event. The event is mapped to one of 512
monitored entries, its arrival interval is compared with the entry's expected
period and tolerance, and frames that a gateway forwards are matched with their
source to measure the gateway latency. Late, missing and route records leave
the block over a 64-bit valid/ready link to the host-interface neighbor. The
block is one flat level in IHP SG13G2 with 14 SRAM macros, closed at 120 MHz at
the slow corner. Stepping B tightens hold and transition margins by an ECO on
the routed database of stepping A.

What you see at the ports and in the registers is specified in *Interface of
the message timing analyzer*. This document gives the structure, the clocking,
the floorplan and the budgets from which the sizes and margins follow.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Clocks
   * - ``clk_core``
     - 8.333 ns (120 MHz)
     - Every unit except the ring station
   * - ``clk_ring``
     - 40 ns (25 MHz), asynchronous to ``clk_core``
     - The ring station

The 120 MHz clock is three times the instrument's 40 MHz CAN FD time-quantum
reference. The CAN channels use an enable ``tq_tick`` that is high in every
third cycle, never a divided clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode = 0``, ``scan_en = 0``
     - Both at their functional periods
   * - ``shift``
     - ``test_mode = 1``, ``scan_en = 1``
     - Both at 40 ns from the tester

Each reset is synchronized on both edges by a two-flop synchronizer in its own
domain. The port-stage flops enter reset one edge before the rest of the
domain, whose reset comes from a flop and is applied to the flops' asynchronous
reset pins, and they leave reset one edge after it. Recovery and removal of the
logic reset are therefore ordinary timed paths, and no logic output changes
inside the setup window of a port flop. In ``test_mode`` the reset pin drives
both resets directly, so that the tester controls them.

Clock uncertainty is 40 ps for hold and 250 ps for setup in every mode, with
5% OCV derates, early and late, on cells and nets. Timing is signed off at the
slow corner (1.08 V, 125 C, maximum RC) and the fast corner (1.32 V, -40 C,
minimum RC, SRAMs at their -55 C view), with the typical corner (1.2 V, 25 C)
for clock slew and power.

Event pipeline
--------------

Every event passes the same in-order pipeline, which never stalls.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered
   * - e0
     - Event input register after the arbiter, or a slot token
   * - e1
     - Four map SRAMs latch their hashed set addresses
   * - e2
     - Map read data at each macro
   * - e3
     - Way compare, entry index and hit. The correlator search starts here
   * - e4
     - Transport register beside the timing banks, correlator match vector
   * - e5
     - Timing banks latch the read address on port A, route memory reads
   * - e6
     - Timing and route read data at each macro
   * - e7
     - Update result and write-back register, records, table insert
   * - e8
     - Timing and route memories latch the write

From an event's input register to its state write-back takes 8 cycles, one
less than the 9-cycle budget of the requirements, and e4 is the transport
stage that the distance from the map column to the timing banks needs.

The per-entry update completes in one cycle, because the next event for the
same entry may enter one cycle later and must see the result. An event one to
three cycles behind an earlier token for its entry reads stale SRAM data, so
the update stage forwards the three youngest results by entry index. The
forwarding select is decided one stage early from the entry indexes, and the
forwarded arrival is the earlier event's own timestamp, so the 48-bit interval
subtraction never waits on the previous update. Only the jitter extremes, the
counts and the flags close the one-cycle loop through the write-back register.
The route memory uses the same pattern by route number.

Every eighth cycle is a slot that the arbiter leaves free of events. A slot
carries a configuration access if the ring has one pending, else a deadline
scan token. The block therefore accepts seven events in eight cycles
(105 M events/s, 875 per 1000 cycles), which is the requirement exactly. The
deadline scan visits one entry per scan token, so the 512 entries take 4096
cycles (34 us) when no configuration access takes a slot.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Role
   * - ``can_rx`` (x16)
     - Synchronizer, bit timing on ``tq_tick``, destuffing, CRC-15/17/21,
       header capture, 8-bit frame-end age, own configuration registers
   * - ``can_merge``
     - One header bus chained through the sixteen channel slices. The
       timestamp is the time base minus the age
   * - ``pdu_input``
     - PDU link register and skid buffer, stamps each header on transfer
   * - ``event_arbiter``
     - CAN headers first, then PDU, every eighth cycle a slot
   * - ``time_base``
     - 48-bit count of ``clk_core`` cycles and the time-quantum tick
   * - ``deadline_scan``
     - Slot counter and scan pointer
   * - ``id_map``
     - Four hashes, four map banks, way compare
   * - ``timing_unit``
     - Six timing banks, forwarding, interval and jitter update, late and
       missing records
   * - ``route_correlator``
     - 16-entry flop table with insertion order, match, timeout sweep, route
       memory on two single-port banks with a live-value table
   * - ``event_buffer``
     - Record merge queue, 1024-record FIFO on two banks, output prefetch
   * - ``config_ring``
     - Ring station in ``clk_ring`` and the request side of the crossing
   * - ``core_station``
     - Acknowledge side of the crossing, global registers, init sweep

The correlator depth is the sizing parameter of the block, with 16 to 28
entries accepted. The first synthesis at the planned 24 entries gave about
52,400 cells, far above the planned 32,000, because each CAN channel took
about 1,300 cells instead of 950 and each correlator entry about 400 instead
of 240. The depth is therefore 16, the value that comes nearest the plan, and
the block holds about 49,000 cells (runs 01 and 02).

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_map``,
``sram_bank``, ``sram_word``, ``clock_gate`` and ``sync_cell``. Clock gates
(``sg13g2_slgcp_1``, test enable from ``scan_en``) gate each CAN channel, the
correlator table and the configuration registers.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Contents
   * - ``u_map_way0..3``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - Valid, bus, IDE, identifier, entry index
   * - ``u_arrival_low``, ``u_arrival_high``, ``u_period``, ``u_tolerance``,
       ``u_jitter``, ``u_counts``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - Entry state. Port A reads, port B writes
   * - ``u_route_bank0..1``, ``u_event_bank0..1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - Route words and the event FIFO

The 14 macros take 1.788 mm2. Every read is registered by flops inside the
wrapper, placed at the macro's pin edge, and logic starts after that register.
``*_DLY`` is tied high and the BIST inputs are tied off.

Timing budgets
--------------

The SRAM read paths bind. At the slow corner the two-port and 512x64 macros
give read data up to 6.86 ns after the clock, and the map macros up to
5.57 ns. With the 5% late derate and 250 ps of setup uncertainty, a read leaves
8.333 - 0.25 - 1.05 x 6.86 = 0.88 ns for the wire to its register and that
register's setup, so the register sits at the macro's pins. The map read leaves
2.24 ns. The SRAM inputs need up to 1.38 ns of hold at the slow corner, which
the flow meets with delay cells on the address and data pins.

The PDU input budget of 2.9 ns leaves about 5.1 ns inside the block, for a wire
from the notch edge to the link register and nothing else. The event output
budget of 3.3 ns leaves about 4.7 ns from the clock to the pin, so the output
flops are placed near the event pins. The ring budgets of 18 ns in a 40 ns
period are loose.

Floorplan
---------

The outline is an L. The host-interface and capture-memory controller occupies
a notch in the northeast corner, a third of the width and half the height.
The die height of 1710 um is set by the tallest macro column. The width
follows from the synthesized cell area, counted with scan flops and tie cells,
so that cells and macros fill 53% of the L's core area (the core is 15 um
inside the die). With 1.029 mm2 of cells and 1.788 mm2 of macros the core L
is 5.315 mm2, and the die is 3847.68 um wide with the notch corner at
x 2565.12, y 855 (run 02). The die and core are polygons, so the notch edges
are die boundary and carry the ``pdu_`` and ``event_`` pins. The
floorplan is drawn from the data flow: CAN receivers in a column at the west
edge beside their pins, the timing banks in three stacks along the south with
their pins facing one horizontal channel, the map column between the route
banks and the arbiter zone, the arbiter below the notch's west-facing edge
where the PDU pins are, and the event banks at the southeast, facing one
channel that leads to the event pins on the notch's south-facing edge.

.. list-table::
   :header-rows: 1

   * - Region or macro
     - Place (um)
     - Orientation
   * - CAN column
     - x 0 to 450, full height, ``can_rx`` pins on the west edge
     -
   * - Timing banks
     - Stacks at x 470, 1195 and 1920. Lower row ``u_arrival_high``,
       ``u_tolerance``, ``u_counts`` at y 20, upper row ``u_arrival_low``,
       ``u_period``, ``u_jitter`` at y 500
     - Lower MX, upper R0, pins facing the channel at y 240 to 500
   * - Event banks
     - 840 um west of the east edge, ``u_event_bank1`` at y 20,
       ``u_event_bank0`` at y 560
     - Bank 1 MX, bank 0 R0, facing one channel
   * - Route banks and correlator
     - x 490, ``u_route_bank1`` at y 875 (MX), ``u_route_bank0`` at y 1499 (R0)
     - The table sits in the channel between them
   * - Map column
     - x 1314, ways 0 and 2 around a channel at y 1409 to 1571, ways 1 and 3
       around a channel at y 994 to 1151
     - R0 above each channel, MX below
   * - Arbiter zone
     - From the map column to the notch, y 855 to 1710, ``pdu_`` pins on the
       notch's west-facing edge
     -
   * - Ring and test pins
     - South edge, x 40 to 430
     -

Every SRAM has its pins on one long edge on Metal2, so every macro faces a
channel and none is rotated. Macros block Metal1 to Metal4. Signals route on
Metal1 to Metal5. The power grid uses Metal5 and TopMetal1, with Metal5 straps
over each SRAM to reach its Metal4 supply pins, and the block's supply pins on
TopMetal1. TopMetal2 belongs to the chip and holds no shape of the block.

Test
----

Every flop is a scan flop. There are sixteen chains: fifteen in ``clk_core``
and one in ``clk_ring``. No chain crosses clocks, and no chain ends on a
synchronizer's first stage. The chains are stitched by placement after global
placement, and ``scan_out`` is low in functional operation.
