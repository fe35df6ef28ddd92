Run 07: CAN receivers seeded beside their pins
==============================================

Run 06 showed every CAN receiver spread over about 2 mm and the clock trees
below their gates grown to match. This run (commit d4d67f0, RTL of f1f4d85 with
the two-step CAN read in the core station) starts global placement with each
receiver's cells spread evenly over a row of its own in the west strip, beside
its pin, and moves the macro columns 100 um east to make room. Cells are given
to a receiver by name and then by connectivity (55,706 cells labelled in six
passes). Fences in global placement were tried first and diverged
(``GPL-0305``, with a negative target density in every region).

Each receiver now stays within about 500 by 400 um (receiver 12: x 480 to
1022, y 1200 to 1480 um, against x 92 to 2192 um before). The gated trees of
the receivers have an average sink wire of 240 to 400 um, against 1,369 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 06 database
     - Run 07
   * - Placed WNS / TNS (ns)
     - -0.082 / -0.30
     - -0.001 / -0.00
   * - After the clock trees: WNS, hold (ns)
     - -0.148, -0.014
     - +0.005, +0.045
   * - Delay buffers for latency balancing
     - 127
     - 111
   * - Hold buffers, share of cell area
     - 2.09%
     - 1.27%

Global routing found no overflow (18.4% of the resources used), but its
estimate of setup was far worse than the placement's::

   slow corner worst setup slack -3.813 ns at u_route_correlator.taken_stamp_e4[34]$_DFF_P_/D
   tns max -613.98
   max slew u_route_correlator.read_data[8]$_DFF_P_/D 4.35 ns

After the slew and timing repair, the incremental reroute stopped::

   [ERROR GRT-0232] Routing congestion too high.
   violation type: Vertical congestion
   bbox = (1994.4000, 496.8000) - (2001.6000, 504.0000), capacity:11 usage:12 overflow:1

That is the 39 um gap between the second and third timing stacks, where the
repair had placed buffers. Three causes were read from the paths and the map:
global routing put long wires on Metal1, whose resistance is four times
Metal2's; the SRAM read registers had been pulled by timing-driven placement
toward their loads, up to 1 mm from the macro, so each macro output drove a
long wire; and the gaps between macros took repair buffers. Run 08 routes
signals on Metal2 to Metal5, places every SRAM read register at its data pin
after global placement, and blocks cells from gaps under 60 um between macros.

A second variant also seeded the correlator between its route banks, as the
plan places its table. The placer moved the table back east (median x 2241 um
against the seed's 590 to 1375 um), and the clock-tree stage came out worse
(WNS -0.170 ns, hold -0.072 ns), so it was dropped.

.. image:: 07-placed-units.png
   :width: 600

The unit map shows the receivers (blue) in the west, the correlator (brown) in
the north-east corner of the L and across the middle, and the timing unit
(purple) in the channel between the timing stacks.
