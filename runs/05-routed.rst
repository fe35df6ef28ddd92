Run 05: first routed database and GDS
=====================================

``make final`` on commit c57e477 (RTL of 39d55af) reran detailed routing from
the global-route database of run 04, with the antenna repair that removes the
fill, places diodes, fills again and routes the changed nets. It then wrote
the final database, netlist, DEF, SPEF and GDS and reported timing with
parasitics extracted by OpenROAD. 8 threads, about 50 minutes for detailed
routing beside a CI run.

Reports::

   detailed route violations: 0
   antenna nets left: 0
   slow corner worst setup slack -2.662 ns at u_core_station.acknowledge_data[0]$_DFFE_PP_/D
   slow corner worst hold slack -0.579 ns at u_route_correlator.u_route_table.stamp[72]$_DFF_P_/SCD
   fast corner worst hold slack -0.473 ns at u_route_correlator.u_route_table.stamp[72]$_DFF_P_/SCD
   tns max -127.84
   GDS check: PASS (0 problems)
   HOLD SHARE PASS: 4383 hold buffers, 71960.9 um2, 5.47% of standard-cell area (limit 10%)
   TOPMETAL2 PASS: 0 shapes on TopMetal2 or TopVia2 in build/flow/final.gds, widest TopMetal1 shape 2.200 um

Slew still breaks the 1.2 ns limit on long nets (3.21 ns at
``u_timing_unit.read_data[12]``), and some nets exceed the fanout limit of 8.
The routed layout is clean for the router, but timing is far from closed: the
long routes that run 04 diagnosed (correlator table placed away from its
banks, the CAN register read-back mux spread over the die) carry over. The
next run must fix placement before routing.

.. image:: 05-routed.png
   :width: 600

Not run: the sign-off command on this database (timing, electrical, DRC, LVS,
power and IR), the scan flush on the final netlist, and the hand-off views.
