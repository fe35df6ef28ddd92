Run 02: correlator depth 16 through global placement
====================================================

The RTL of commit c7d6d79 (correlator depth 16) was taken through ``make
ci-flow`` on 8 threads in about 20 minutes: synthesis, the L floorplan, scan
replacement, the power grid, global placement with timing repair, scan
stitching and the CI checks.

Size
----

Yosys mapped 101,900 cells, and the floorplan stage removed 52,958 ABC
buffers, which leaves 48,942 cells with 9,820 flops and 83 clock gates. The
floorplan added 7,948 tie cells, most of them on the reset pins of flops that
have no reset, because every flop of the kit has one. ``make unit-cells`` gives
the count of each unit synthesized alone with the kit's slow Liberty and no
buffers:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Plan
   * - ``can_rx`` (each of 16)
     - 1,292
     - 274
     - 22,897
     - 950
   * - ``can_merge``
     - 1,420
     - 180
     - 20,851
     - 400
   * - ``pdu_input``
     - 343
     - 169
     - 11,365
     - 500
   * - ``event_arbiter``
     - 392
     - 136
     - 9,326
     - 400
   * - ``deadline_scan``
     - 34
     - 12
     - 846
     - 200
   * - ``time_base``
     - 153
     - 50
     - 3,618
     - 200
   * - ``id_map``
     - 1,740
     - 604
     - 41,801
     - 1,500
   * - ``timing_unit``
     - 3,354
     - 981
     - 71,956
     - 3,500
   * - ``route_correlator``
     - 9,405
     - 2,611
     - 196,506
     - 6,000
   * - ``event_buffer``
     - 3,464
     - 647
     - 59,880
     - 1,200
   * - ``config_ring``
     - 348
     - 105
     - 7,957
     - 1,300 with the core station
   * - ``core_station``
     - 2,022
     - 253
     - 31,182
     -
   * - ``mta`` (flat)
     - 41,759
     - 9,820
     - 792,994
     - 31,000

The sixteen CAN channels (20,700 cells) and the correlator (9,400) carry most
of the excess over the plan. Each correlator entry costs about 400 cells
rather than the planned 240. Depth 16 is the lowest that the requirements
accept, so the block stays about 30% above the planned 32,000 cells, well
inside the sign-off limit of 1.5 times 64,000.

Floorplan and placement
-----------------------

The die is 3847.68 x 1710.00 um with the notch corner at x 2565.12, y 855.00.
The project's floorplan check read::

   CHECK start_utilization: PASS (52.99% of 5315263 um2: cells 1029055, macros 1787710; target 53% within 1%)
   CHECK l_outline: PASS (die 3847.68 x 1710.00 um, notch corner at 2565.12 855.00)
   CHECK scan_chains: PASS (16 chains)

.. image:: 02-placed.png
   :width: 600

Timing after placement and repair::

   slow corner worst setup slack -0.312 ns at g_can[8].u_can_rx.u_bit_timing.sample_valid$_DFF_PN0_/D
   slow corner worst hold slack -0.536 ns at u_route_correlator.u_route_bank1.u_macro/A_DIN[16]
   fast corner worst hold slack -0.215 ns at u_route_correlator.u_route_bank1.u_macro/A_DIN[16]
   tns max -1.11

The worst setup path runs from ``u_frame_decoder.data_phase`` through the
choice between nominal and data-phase timing and the phase-error compare into
the bit-timing state of one CAN channel, about 25 logic levels. Registering the
selected timing fields would remove about 0.7 ns if the later stages need it.
The slack is within the stage's goal of -0.42 ns (5% of the period). Hold is
not repaired before the clock tree.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 01 (depth 24)
     - Run 02 (depth 16)
   * - Cells after buffer removal
     - about 52,400
     - 48,942
   * - Flops
     - 10,512
     - 9,820
   * - Die width (um)
     - 3945.60
     - 3847.68
   * - Setup WNS (ns)
     - -0.109
     - -0.312

The setup slack moved to a CAN path that synthesis mapped differently in this
run. Not checked here: the clock tree, routing, hold repair and the CAN
column's local density.
