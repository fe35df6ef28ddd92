Run 12: data-flow floorplan, shallow arithmetic and designed clock trees
========================================================================

This run carries every change made after run 09 into a routed block: the
data-flow floorplan on the fixed outline (run 10), the time base with one
registered copy per consumer group, the CAN receivers' hard synchronization at
the FDF-to-res edge, the correlator's latency saturation and the CAN bit timing
without long carries, and the clock-tree stage with its own trunk, clock gates
placed and cloned at their registers, and scan chains that start and end on
free-running flops. It ran from commit 788efb1 into ``build/flow12`` on 8
threads (85 minutes to the routed database), and the whole sign-off ran on it
with ``signoff run signoff/mta.toml -D flow=build/flow12 --record -j 8``.
Run 11, the same RTL without the last two RTL changes and with run 08's clock
stage, was stopped during hold repair on its global routes once run 12 had
started, and decided nothing.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 08
     - Run 12
   * - Synthesis (cells with ABC's buffers), utilization on the L
     - 106,144, 52.99%
     - 105,899, 53.17%
   * - Placement: setup, fast hold (ns)
     - -0.005, -0.218
     - +0.049, -0.190
   * - Clock trees: arrival at slow, min / mean / max (ns)
     - 2.43 / 3.18 / 3.73, 115 delay buffers
     - 2.49 / 2.94 / 4.01, no delay buffers, 203 gates after cloning
   * - Clock trees: port registers from the mean, clock pin slew at typical
     - 0.391 ns; 303 ps, 70 pins over 150 ps
     - 0.442 ns (76 of 300 over 0.3 ns); 334 ps, 1 pin over
   * - After the clock trees and repair: setup, fast hold (ns), hold buffers
     - -0.035, -0.120, 1.41%
     - -0.093, +0.119, 2.07%
   * - Global routing: overflow, usage, wire length
     - 0, 20.0%, 6.23 m
     - 0, 24.3%, 6.27 m
   * - Global routes before repair: setup (TNS), fast hold (ns)
     - -2.556 (-249), -0.452
     - -1.643 (-136), -0.325
   * - Global routes after repair: setup, fast hold (ns)
     - -0.152, -0.122
     - +0.043, -0.034
   * - Detailed routing: violations, antenna nets
     - 0, 0
     - 0, 0 (11.5 minutes, two antenna rounds)

The RTL changes removed the worst paths that run 10 found on the global routes
(-5.08 ns there, -1.64 ns here before repair), and the repair ended with
positive setup slack on the global routes for the first time.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 12
   * - Setup, slow, func
     - -0.851 ns, 112 endpoints, 41.3 ns in all
     - -1.125 ns, 207 of 21,330 endpoints, 87.6 ns in all
   * - Hold, fast / typical / slow
     - -0.181 (90) / -0.111 / -0.092
     - -0.129 (57) / -0.120 (22) / -0.073 (8)
   * - Pins over 1.2 ns, slow corner
     - 737, worst 2.09 ns
     - 539, worst 2.00 ns; 2 at typical
   * - Pins over their capacitance limit
     - 6 (328 fF)
     - none
   * - Clock pin slew, typical
     - 572 ps, 403 pins over 150 ps
     - 385 ps, 28 pins over
   * - Port skew, slow / typical
     - 0.585 ns (2 registers) / 0.416 ns
     - 0.721 ns (73 registers) / 0.552 ns (1)
   * - Shift mode
     - met
     - port skew 1.445 ns over 5,364 registers and removal -0.093 ns, from
       the constraints of 8b71a06; met with those of 795c928

The verdict is ``SIGNOFF FAIL`` with 26 checks passed: bench (16 items, 12
runs), gate-level simulation (24 items), coverage, mutants (26 of 30, 18 of
20 in control logic), size, structure, equiv, rtl, crossings, placement,
macros, grid, routing, antenna, power (125 mW, 65 mW of it in the clock), IR
(0.19%, 2.3 mV), DRC (the kit's deck, no violation) and LVS, with the sign-off
rules and limits. Slack and electrical fail and clocks is open. The block has
50,973 logic cells.

The worst setup path runs from ``u_route_table.pointer[0]`` to
``lost_record[39]``. It is not deep (14 gates and 7 buffers), but three of its drivers are
``sg13g2_buf_2`` and ``sg13g2_buf_4`` on 290 to 400 fF of wire (1.29 ns of
slew on one of them), and its launch clock arrives 0.61 ns after its capture
clock, through two different trunk taps::

   place24189/X (sg13g2_buf_2)    402.3 fF  slew 1.288  delay 0.990
   place23131/X (sg13g2_buf_2)    286.0 fF  slew 0.747  delay 0.691
   place21900/X (sg13g2_buf_4)    331.0 fF  slew 0.437  delay 0.396
   pointer[0]/CLK  3.735 ns (tap 17)     lost_record[39]/CLK  3.116 ns (tap 25)

The global routes read this path as met. The gap between the global routes
(+0.043 ns) and extraction (-1.125 ns) is the same kind as run 08's, larger
because the correlator's wires are longer now. A fit of run 08's extracted nets
found Metal5 at twice the platform's capacitance and 20 ohm in each signal via
against 2 ohm, so the repair on the global routes sized these drivers for half
their load. Commit 2e94a7c takes those values into placement and global
routing.

The shift-mode port skew came from timing the resets as ordinary inputs in
shift: every flop that the reset bypass reaches became a port register. The
constraints of 795c928 keep the resets asynchronous in every mode, bounded by
one clk_core period, which is 40 ns in shift. Re-timed on this database with
them (``--only slack,clocks,sdc,constrained,exceptions``), shift passes but
for the hold misses that it shares with func, and sdc, constrained and
exceptions pass.

The clock trees met their slew target at placement but not after routing: 28
pins at the typical corner are over 150 ps, the worst at
``maximum_record_valid`` in the correlator. The trunk taps differ by up to
0.6 ns once extracted, which shows in the port skew (73 registers over 0.5 ns
at slow) and in the worst setup path.

Stepping B preview
------------------

On this database, with the margins of stepping B (``make stepping-b-preview``):
2,066 pins are over 0.8 ns at the slow corner, behind 538 drivers, and 112
endpoints would miss hold at the fast corner with 60 ps of uncertainty (worst
-0.169 ns). A repair that resizes each of those drivers and adds one hold
buffer for each endpoint touches about 650 of 74,320 instances (0.9%), within
the 5% that stepping B may touch.

.. figure:: 12-final-units.png

   Cells by unit after routing.

.. figure:: 12-routed.png

   The routed layout.

Not run on this database: the views (``make views``) and the project's own
checks.
