Run 06: whole sign-off on the routed database of run 05
=======================================================

``signoff run signoff/mta.toml`` ran every check in both modes (``func``,
``shift``) at the slow, typical and fast corners on the routed database, GDS
and netlists of run 05 (RTL of 39d55af, flow of c57e477), with 6 cores. It took
50 minutes, most of it in DRC (50 minutes alone) and the RTL comparison (40).
The RTL comparison read the working tree, in which the core station had
already been changed (commit f1f4d85), so its misses on
``u_core_station.acknowledge_data`` come from that change and not from the
layout.

Verdict::

   SIGNOFF FAIL mta (not signed off): 23 passed; failed: gatesim, rtl, slack,
   clocks, electrical, record; open: mutants; not applicable: frozen, rebuilt,
   levels, faults

Passed: lock, design, size, structure, antenna, equiv, placement, bench,
parasitics, grid, corners, crossings, coverage, exceptions, constrained, sdc,
routing, macros, LVS (SRAMs as the kit's black boxes), power (115.7 mW on the
workload), IR (1.09% with the block's own pins as supplies) and DRC (0
violations, no waiver).

Failed, with the tool's own lines:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -3.2794 ns (at least 0), u_core_station.config_address[4]$_DFF_P_/Q
        to u_core_station.acknowledge_data[0]$_DFFE_PP_/D; 530 of 20564 endpoints miss, by 303.4 ns in all
   fail hold/func/slow_1p08V_125C: -0.66744 ns (at least 0), u_route_correlator.taken_stamp_e4[26]$_DFF_P_/Q
        to u_route_correlator.u_route_table.stamp[72]$_DFF_P_/SCD; 42 of 20492 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.40661 ns; 179 of 20492 endpoints miss, by 13.41 ns in all
   fail setup/shift/slow_1p08V_125C: -0.13012 ns, rst_core_n to u_event_buffer.event_data[58]$_SDFFE_PP0P_/D
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.91674 ns (at most 0.5); 11 of 302 port registers over
   fail slew/func/typ_1p20V_25C: 657.67 ps (at most 150), u_route_correlator.u_route_table.threshold[19]$_DFF_P_/CLK;
        270 of 9820 pins over
   fail slew/func/slow_1p08V_125C: 865 pins over; worst u_timing_unit.read_data[12]$_DFF_P_/D 3.591 ns (at most 1.2)
   fail capacitance/func/slow_1p08V_125C: 36 pins over; worst place27633/X 554 fF (at most 300)
   fail final/test=workload: fails from seed1: BENCH FAIL, after: 4144 MODEL ERROR record matches nothing:
        kind 5 entry 455 value -10488 time 68202350887
   fail registers: 8 of 9811 registers' next states differ from the RTL: u_event_buffer.queue[0][61] ...
        2 registers of the RTL have no partner: lost_record[62], lost_record[61]
   error run: runs/signoff.csv has no row for mta

Mutants stay open at 25 of 30 (listed in ``signoff/pending``).

Diagnosis
---------

The clock tree reaches the registers 4.4 ns after the clock pin at the slow
corner, with 127 delay buffers that balance the registers against the trees
below the clock gates. Those trees are large because their registers are
spread out: the unit map below, from the placed database, shows every CAN
receiver (blue) spread over about 2 mm, and the correlator's table (brown) in
two pieces far from its route banks. One receiver's gated clock net had an
average sink wire of 1,369 um. Long data wires and the read mux of the core
station come from the same spread.

The gate-level failure on the final netlist is the same spurious record in
every test from the first random start, and the runs from the other starts
pass; its cause is still being traced and is listed as a miss. The two
``lost_record`` bits are the record's constant kind field, which synthesis
turned into constants; they need a ``[[retimed]]`` entry.

The SRAM output pins were judged against the kit's 64 fF limit, as the flow's
corrected views give it, so no ``[[timing.macro_pin]]`` entry is needed; 7 of
them are over it on this database.

A second IR run with feed points only where assumed chip TopMetal2 straps cross
the block's TopMetal1 straps (``signoff/mta.power.toml``, every 150 um for each
supply) gave 1.10% (13.2 mV), against 3% allowed.

.. image:: 06-run05-units.png
   :width: 600

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
   * - Setup slack, slow (func)
     - -3.279 ns, 530 endpoints, TNS -303.4 ns
   * - Hold slack, slow / fast (func)
     - -0.667 / -0.407 ns
   * - Clock latency, slow / skew
     - 4.44 / 2.15 ns
   * - Clock pin slew, typical
     - 658 ps
   * - Power on the workload
     - 115.7 mW (56.0 mW in the clock)
   * - Static IR drop
     - 1.09% (pins), 1.10% (feed points)
   * - DRC, LVS, router violations
     - 0, clean, 0
   * - Wire length
     - 5.75 m
