Run 08: routed stepping A with the whole sign-off
=================================================

The flow of commit a4aba30 (RTL of f1f4d85, frozen) ran from synthesis to the
GDS into ``build/flow08`` on 8 threads: ``make cts``, ``make route`` and
``make final`` with ``BUILD_DIR=build/flow08``. Against run 07 it routes
signals on Metal2 to Metal5, places the 625 SRAM read registers at their data
pins after global placement, and keeps cells out of the seven gaps under 60 um
between macros. Synthesis to the routed database took 55 minutes, detailed
routing 25 of them. The whole sign-off then ran with
``signoff run signoff/mta.toml -D flow=build/flow08 --record -j 6``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS slow / fast (ns)
     - Other
   * - Placed
     - -0.005 / -0.01
     - -0.548 / -0.218 (before repair)
     - 625 read registers at their pins
   * - Clock trees, repaired
     - -0.035 / -0.14
     - +0.011 / -0.120
     - 115 delay buffers, hold buffers 1.41% of cell area
   * - Global route, before repair
     - -2.556 / -249.2
     - -0.244 / -0.452
     - no overflow, 20.0% of resources, 6.23 m of wire
   * - Global route, repaired, with diodes and fill
     - -0.152 / -1.28
     - +0.016 / -0.122
     - 403 cells added
   * - Routed, sign-off extraction
     - -0.851 / -41.3
     - -0.092 / -0.181
     - 0 router violations, 0 antenna nets

Against run 06 (the routed database of run 05), setup went from -3.28 to
-0.85 ns, its total from -303 to -41 ns, and fast-corner hold from -0.41 to
-0.18 ns.

The worst setup path starts at ``u_time_base.time_now[6]``, which drives
315 fF (slew 1.0 ns), and runs through a ripple subtraction of about twenty
gates into ``u_route_correlator.u_route_table.threshold[48]``. The worst hold
misses are the route banks' address pins at the fast corner. The clock trees
reach the registers 3.2 to 3.8 ns after the pin at the slow corner, 1.9 ns of
it in 11 delay buffers on the trunk that balance the registers against the
trees below the clock gates.

Verdict lines of the sign-off command:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed
   FAIL  electrical   11 of 19 items passed
         fail slew/func/slow_1p08V_125C: 737 pins over; worst _145843_/A 2.093 ns (at most 1.2)
         fail capacitance/func/slow_1p08V_125C: 6 pins over; worst _145792_/Y 328 fF (at most 300)
         fail slew/func/typ_1p20V_25C: 25 pins over; worst u_timing_unit.u_counts.u_macro/B_ADDR[1] 0.7434 ns (at most 0.476)
         fail slew/func/fast_1p32V_m40C: 10 pins over; worst u_timing_unit.u_counts.u_macro/B_ADDR[1] 0.5699 ns (at most 0.38)
   FAIL  slack        32 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.85148 ns, u_time_base.time_now[6]$_DFF_PN0_/Q to
              u_route_correlator.u_route_table.threshold[48]$_DFF_P_/D; 112 of 20822 endpoints miss, by 41.27 ns in all
         fail hold/func/fast_1p32V_m40C: -0.1807 ns, u_route_correlator.writeback_route[1]$_DFF_P_/Q to
              u_route_correlator.u_route_bank0.u_macro/A_ADDR[1]; 90 of 20750 endpoints miss, by 3.866 ns in all
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/slow_1p08V_125C/clk_core: 0.58531 ns (at most 0.5); 2 of 300 port registers over
         fail slew/func/typ_1p20V_25C: 571.86 ps (at most 150), u_route_correlator.u_route_table.stamp[41]$_DFF_P_/CLK;
              403 of 9949 pins over
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VSS at the 464 points of power.sources; VDD at the 482 points of power.sources

The shift-mode items fail with the same figures as the functional ones. Every
other check passed, DRC (0 violations, 56 minutes) and LVS among them, and the
gate-level runs of both netlists from every start (22 of 22). IR drop is 0.15%
(1.8 mV) with the feed points of ``signoff/mta.power.toml``; power on the
workload is 107.4 mW, 49.0 mW of it in the clock. Mutants stay open at 25 of
30 (17 of 20 in control logic). The figures were written to
``runs/signoff.csv``.

The project's own checks on the same layout:

.. code-block:: text

   SCAN FLUSH PASS: 16 chains flushed on build/flow08/final.odb
   RESET X PASS: 1021 clk_core and 210 clk_ring cycles, 0 with an unknown control output
   HOLD SHARE PASS: 1439 hold buffers, 23498.3 um2, 1.85% of standard-cell area (limit 10%)
   TOPMETAL2 PASS: 0 shapes on TopMetal2 or TopVia2 in build/flow08/final.gds, widest TopMetal1 shape 2.200 um

``make views`` wrote the LEF abstract, the SDC, Liberty and SPEF at the slow,
typical and fast corners (one session each), the netlist and the GDS. The
views' reports give the worst clock pin slew as 0.672, 0.572 and 0.491 ns at
the slow, typical and fast corners, at ``u_route_correlator.u_route_table.stamp[41]``.

ECO trial
---------

``flow/eco.tcl`` then ran on this routed database outside the chain (8
threads, 50 minutes). With parasitics extracted as sign-off extracts them it
read the same slack as sign-off (-0.851 ns setup, -0.172 ns fast hold), so the
extraction matches. It repaired slew, setup and hold (172 cells resized, 51
buffers and 231 hold buffers added), and this time, with the database and the
settings both routing from Metal2, detailed routing ran clean (0 violations,
one antenna net left). But routing every net again along the updated guides
made setup far worse::

   after the repair:
   slow corner worst setup slack -2.619 ns at u_route_correlator.u_route_table.lost_record[2]$_DFFE_PP_/D
   fast corner worst hold slack -0.040 ns at u_route_correlator.u_route_table.stamp[644]$_DFF_P_/SCD
   tns max -557.80

The ECO database was therefore not used, and the stage stays out of the chain
to the final database.

.. image:: 08-routed.png
   :width: 600

.. image:: 08-final-units.png
   :width: 600
