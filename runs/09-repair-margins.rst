Run 09: repair margins and smaller clock clusters
=================================================

Run 08 read 0.7 ns less setup slack and 0.06 ns less fast-corner hold after
extraction than on its global routes, and the hold repair's delay cells drove
the SRAM address pins over their slew limits. This run (flow of commit
2d13b91, the frozen RTL) keeps margins in the repair: 0.1 ns of setup after
the clock trees, 0.3 ns of setup and 0.12 ns of hold on the global routes, and
a second slew repair with a 20% margin after the hold repair. It also shrinks
the clock trees' leaf clusters from 60 to 40 um, against the clock pin slew at
the correlator table. It ran into ``build/flow09`` on 8 threads in 70 minutes,
and the whole sign-off ran on it with
``signoff run signoff/mta.toml -D flow=build/flow09 --record -j 8``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - After the clock trees: setup, hold fast (ns)
     - -0.035, -0.120
     - -0.128, +0.040
   * - Global route, repaired: setup, hold fast (ns)
     - -0.152, -0.122
     - -0.061, -0.199
   * - Setup, slow, func (sign-off)
     - -0.851 ns, 112 endpoints, 41.3 ns in all
     - -0.667 ns, 58 endpoints, 10.1 ns in all
   * - Hold, fast / typical / slow (sign-off)
     - -0.181 (90) / -0.111 / -0.092
     - -0.085 (13) / -0.027 (1) / met
   * - Shift mode, from ``rst_core_n``
     - met
     - setup -0.799 ns (46), recovery -0.240 ns (45)
   * - Pins over 1.2 ns, slow corner
     - 737, worst 2.09 ns
     - 340, worst 2.32 ns
   * - Pins over 300 fF, slow corner
     - 6, worst 328 fF
     - 5, worst 360 fF
   * - Mean clock arrival at port registers, slow
     - 3.21 ns
     - 4.23 ns
   * - Port skew, slow
     - 0.585 ns (2 registers)
     - 0.611 ns (3 registers)
   * - Clock pin slew, typical
     - 572 ps, 403 pins over 150 ps
     - 534 ps, 418 pins over 150 ps
   * - Hold buffers, routed
     - 1.85%
     - 3.51%

The repair margins did what they were meant to: setup's total miss fell to a
quarter, fast-corner hold misses from 90 endpoints to 13, and transition
misses by half. The smaller clusters did not: the clock reaches the registers
a full nanosecond later, skew at the port registers grew, and the clock pin
slew at the correlator table hardly moved, because those leaves are long
wires between registers spread bit by bit across the table, not crowded
clusters. The later clock also costs the shift mode, whose reset paths from
``rst_core_n`` now miss.

The next run keeps the repair margins and returns to 60 um clusters; the
clock pin slew at the table needs the table's registers grouped by entry, or
a stronger leaf buffer, not smaller clusters.

The sign-off verdict was ``SIGNOFF FAIL mta (not signed off): 25 passed;
failed: slack; open: mutants, clocks, electrical``. Slack fails on the shift
mode's reset paths, which no pending row covers; the other misses are the
open rows of ``signoff/pending``. DRC (0 violations), LVS, gate-level
simulation of both netlists (22 of 22), the RTL comparison, power (110.5 mW)
and IR (0.16%, 1.9 mV) passed. The figures it wrote to ``runs/signoff.csv``
were not kept, since run 08 stays the reference.

The project's own checks on this layout:

.. code-block:: text

   SCAN FLUSH PASS: 16 chains flushed on build/flow09/final.odb
   HOLD SHARE PASS: 2808 hold buffers, 45824.5 um2, 3.51% of standard-cell area (limit 10%)
   TOPMETAL2 PASS: 0 shapes on TopMetal2 or TopVia2 in build/flow09/final.gds, widest TopMetal1 shape 2.200 um
