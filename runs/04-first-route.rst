Run 04: clock trees and first routing
=====================================

The placed database of the RTL of commit 39d55af was taken through the clock
trees, global routing and detailed routing with the stage scripts of commit
c57e477, on 8 threads. The run stopped after detailed routing, in antenna
repair, so no routed database, GDS or extracted timing came out of it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS slow / fast (ns)
     - Other
   * - Placed
     - -0.082 / -0.30
     - -0.488 / -0.193
     -
   * - Clock trees, before repair
     - -1.449 / -52.8
     - -0.864 / -0.582
     -
   * - Clock trees, after repair
     - -0.148 / -1.18
     - -0.041 / -0.014
     - 1,610 hold cells, 26,291 um2, 2.09% of cell area
   * - Global route, as routed
     - -2.342 / -2369
     - -1.393 / -1.303
     - No overflow, slew up to 3.4 ns
   * - Global route, after repair
     - -1.201 / -275.9
     - -0.446 / -0.726
     - Repair added 2,885 cells (46,891 um2)
   * - Detailed route
     - not extracted
     - not extracted
     - 39,741 violations at the first pass, 0 after the sixth

Global routing first overflowed with the adjustments of 0.65 on Metal2, 0.5 on
Metal3 and 0.15 above (331 overflow units at 21.5% average use). The overflow
sat in the 40 um gaps between the timing stacks, at x 1800 to 2000 and y 400
to 800, where the route table's clock nets cross. With 0.4 on Metal2, 0.3 on
Metal3 and 0.1 on Metal4 and Metal5 the router reported::

   Total          3624863        781290           21.55%             0 /  0 /  0

The timing then fell from -0.148 ns after the clock trees to -1.2 ns on the
global routes, with slews up to 3.4 ns before repair. The cause is placement:
the route table's logic sits in the south channel (x 1865 to 2185, y 68 to
355), far from its route banks at the west, and its nets run around the SRAM
stacks. The next run should hold the correlator near its banks (a region or
soft blockages in the south channel) before anything is tuned in routing.

After detailed routing 66 nets still broke the antenna rule. Diode insertion
then stopped with DPL-0036 because the rows were already filled. The routing
stage now removes the fill, repairs, fills again and routes the changed nets,
which has not yet been seen to work.

Clock trees: register clock arrival is 3.2 to 3.7 ns at the slow corner. The
clock gates are clocked early by design, which makes ``report_clock_skew``
give 2.79 ns for ``clk_core`` (a register against a gate's clock pin). The 20
SRAM clock pins are connected after the tree is built, one level above a
branch of leaf buffers, and each arrives before the mean of the registers at
its port. Clusters are capped at 8 for the kit's fanout limit.

.. image:: 04-global-route.png
   :width: 600

Not checked in this run: extracted timing, the GDS, DRC, LVS and the whole
sign-off.
