Run 16: both steppings from a fresh clone at one commit
========================================================

Run 16 is ``make signoff`` in a fresh clone of commit 56b11fb with an empty
``build/`` folder, on 8 threads for the flow and 6 jobs for each stepping's
``signoff run``. Nothing in the clone changed while it ran. The RTL is that of
commit 67b5ee0 (tag ``rtl-freeze-a``), and the flow and constraints are those
of run 15. The run started at 20:00 and ended at 23:01 on a new machine of the
same kind, so the stages took less time than in run 15.

Both steppings are signed off:

::

   SIGNOFF PASS mta: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   stepping A sign-off: no check failed, see the signoff verdict above
   SIGNOFF PASS mta_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   stepping B sign-off: no check failed, see the signoff verdict above
   sign-off: no check failed in either stepping, see the signoff verdicts above

The lock check did not apply, because the clone has no locked limits beside
it.

Repeatability
-------------

The routed database has the MD5 sum of runs 14 and 15
(``f26a933a0deb9bbd5d8cb2e3e6d6c8ca``), and the repair stage's ``eco:`` lines of
both steppings equal run 15's to the last figure. Stepping A's sign-off
figures equal run 15's, and its layout pictures are the same files.

Stepping A
----------

The repair stage ran two rounds in 19.8 minutes: setup from -1.160 ns on 76
endpoints to +0.038 ns, hold at the fast corner from -0.221 ns on 59
endpoints to +0.052 ns, 49 pins over 1.2 ns to none. It touched 299 of 74,742
instances (0.40%): 273 added, 26 resized and 54 removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured (sign-off)
   * - Setup, slow corner
     - +0.037616 ns (``lost_records[1]`` to ``lost_records[2]``)
   * - Hold, fast, typical, slow
     - +0.051908, +0.069914, +0.111484 ns
   * - Worst transition, slow
     - 1.173 ns against 1.2 ns
   * - Port skew, slow, typical, fast
     - 0.342, 0.248, 0.197 ns
   * - Clock pin slew, typical
     - 120.66 ps
   * - ``clk_core`` mean arrival, slow, typical, fast
     - 3.00, 1.94, 1.33 ns
   * - ``clk_ring`` mean arrival, slow, typical, fast
     - 1.37, 0.88, 0.59 ns
   * - IR drop
     - 0.246% (2.95 mV)
   * - Power
     - 125.95 mW, 66.34 mW of it in the clock
   * - Coverage, mutants
     - 99.25% of lines, 98.64% of branches; 26 of 30, 18 of 20
   * - DRC, LVS
     - clean

::

   SCAN FLUSH PASS: 16 chains flushed on .../build/flow/final.odb
   RESET X PASS: 1021 clk_core and 210 clk_ring cycles, 0 with an unknown control output
   HOLD SHARE PASS: 2686 hold buffers, 43826.8 um2, 3.28% of standard-cell area (limit 10%)
   TOPMETAL2 PASS: 0 shapes on TopMetal2 or TopVia2 in .../build/flow/final.gds, widest TopMetal1 shape 2.200 um

Stepping B
----------

The repair stage with stepping B's constraints ran on stepping A's final
database in two rounds (31.6 minutes). Round 1 upsized 145 drivers and added
126 buffers behind drivers that could not grow, leaving 50 pins over 0.8 ns
and a fast-corner hold miss of 0.001 ns on one endpoint. Round 2 upsized 5
and buffered 5 more. No flop was resized in the end (one resized flop was put
back to its own size in round 1).

::

   eco: after round 2: worst setup 0.042 ns, worst hold 0.051 ns, 0 pins over transition or capacitance limits
   eco: touched 439 of 75030 cells (0.59%): 288 added, 151 resized, 0 moved; 0 removed

.. list-table::
   :header-rows: 1

   * - Figure
     - Before stepping B's repair (stage's extraction for setup, hold and pins; A's sign-off for the rest)
     - Measured (sign-off)
   * - Setup, slow corner
     - +0.038 ns
     - +0.042613 ns
   * - Hold with 60 ps, fast, typical, slow
     - +0.032, +0.050, +0.091 ns
     - +0.050584, +0.096858, +0.183427 ns
   * - Pins over 0.8 ns, slow
     - 1,086
     - 0, worst 0.7979 ns at ``_136241_/B1``
   * - Port skew, slow
     - 0.342 ns
     - 0.346 ns
   * - Clock pin slew, typical
     - 120.66 ps
     - 118.38 ps
   * - ``clk_core`` mean arrival, slow, typical, fast
     - 3.00, 1.94, 1.33 ns
     - 2.99, 1.94, 1.33 ns
   * - ``clk_ring`` mean arrival, slow, typical, fast
     - 1.37, 0.88, 0.59 ns
     - 1.32, 0.85, 0.57 ns
   * - IR drop, power
     - 0.246%, 125.95 mW
     - 0.247% (2.96 mV), 125.98 mW
   * - DRC, LVS
     - clean
     - clean

The ``frozen`` check passed on ports, pins, pin order, outline, clock tree
and logic against stepping A's final database, and ``equiv`` and ``rtl`` on B's
netlist. The own checks on stepping B's layout:

::

   ECO CHANGES PASS: touched 439 of 74742 instances, 0.59% (limit 5%), 0 SRAM or register changes
   HOLD SHARE PASS: 2736 hold buffers, 44628.8 um2, 3.32% of standard-cell area (limit 10%)
   SCAN FLUSH PASS: 16 chains flushed on .../build/flow/b/final.odb
   RESET X PASS: 1021 clk_core and 210 clk_ring cycles, 0 with an unknown control output
   TOPMETAL2 PASS: 0 shapes on TopMetal2 or TopVia2 in .../build/flow/b/final.gds, widest TopMetal1 shape 2.200 um

Stepping B's setup and hold slack in ``runs/signoff.csv`` came from a trial
before this run (setup +0.027013 ns, hold -0.001021 ns), within the record
check's tolerance of this run's figures. They were renewed after the run with
``signoff run signoff/mta_b.toml --only slack --record`` on this run's
database, which wrote +0.042613 ns and +0.050584 ns.

Strict antenna deck
-------------------

The kit's antenna deck, with the diode credit taken away from drivers that
only a higher metal joins, was run by hand on both final GDS files (about 20
minutes each, outside ``make signoff``). It flags the same nine gates in both
steppings. Eight are address inputs of the timing unit's SRAMs, traced from
each gate through the macro's layout to its pin, and one is a hold delay
cell's input in the correlator. Four are over the ratio of 220 that may
stand:

.. list-table::
   :header-rows: 1

   * - Pin
     - Cumulative ratio
   * - ``u_timing_unit.u_jitter.u_macro/A_ADDR[4]``
     - 271.1
   * - ``u_timing_unit.u_arrival_high.u_macro/B_ADDR[6]``
     - 236.8
   * - ``u_timing_unit.u_arrival_low.u_macro/B_ADDR[7]``
     - 228.0
   * - ``u_timing_unit.u_arrival_high.u_macro/B_ADDR[8]``
     - 223.6

The other five read 202.3 to 215.5 (``u_jitter`` ``B_ADDR[4]``, ``A_ADDR[7]``
and ``B_ADDR[8]``, ``u_counts`` ``B_ADDR[8]``, and ``hold32696/A``). The sign-off
antenna and DRC checks passed, and the flow's antenna check found nothing on
these nets. Run 17 gives the cause and a trial of the fix; the four pins stay
open in this release.

What was not run
----------------

The lock check did not apply in the clone. The strict antenna deck is not
part of ``make signoff``. No stepping B layout picture is written by the flow.

.. figure:: 16-routed.png

   Run 16, stepping A's routed layout.

.. figure:: 16-final-units.png

   Run 16, stepping A's cells by unit after routing.
