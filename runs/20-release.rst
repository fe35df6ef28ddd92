Runs 20 and 21: sign-off of release 1.2
=======================================

Both runs are ``make signoff`` in run 19's clone, with the build that run 19
made from a fresh clone of 52d9bef, on 8 threads for the flow and 6 jobs for
each stepping's ``signoff run``. Run 20 ran at commit 3207224 from 07:40 to
08:42, run 21 at commit 4387033 from 08:47 to 09:53. Neither commit changes an input
of a build stage: the stage stamps, which hash every input's content, found
every stage up to date, so only the IR feed points (the same file as
committed), the sign-offs and the own checks ran. The lock check did not
apply, since the clone has no locked limits beside it.

Run 20
------

::

   SIGNOFF FAIL mta (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL mta_b (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

Every check but ``record`` passed in both steppings, ``crossings`` with the
shift-mode entry for the resets among them. ``record`` failed on one figure:

::

   fail excepted_endpoints: 10780, recorded as 10782 (within 0.02)       (stepping A)
   fail excepted_endpoints: 10780, recorded as 10798 (within 0.02)       (stepping B)

The recorded counts came from run 16's databases (run 18). Commit 4387033
renews the timing figures from run 20's databases
(``signoff run --only timing --record -D flow=...`` for each stepping).

The own checks passed in both steppings:

::

   SCAN FLUSH PASS: 16 chains flushed on .../build/flow/final.odb
   RESET X PASS: 1021 clk_core and 210 clk_ring cycles, 0 with an unknown control output
   HOLD SHARE PASS: 2382 hold buffers, 38889.8 um2, 2.91% of standard-cell area (limit 10%)
   TOPMETAL2 PASS: 0 shapes on TopMetal2 or TopVia2 in .../build/flow/final.gds, widest TopMetal1 shape 2.200 um
   STRICT ANTENNA PASS: no gate over 220, 1 between 200 and 220
   ECO CHANGES PASS: touched 499 of 75187 instances, 0.66% (limit 5%), 0 SRAM or register changes
   HOLD SHARE PASS: 2439 hold buffers, 39798.9 um2, 2.97% of standard-cell area (limit 10%)
   SCAN FLUSH PASS: 16 chains flushed on .../build/flow/b/final.odb
   RESET X PASS: 1021 clk_core and 210 clk_ring cycles, 0 with an unknown control output
   TOPMETAL2 PASS: 0 shapes on TopMetal2 or TopVia2 in .../build/flow/b/final.gds, widest TopMetal1 shape 2.200 um
   STRICT ANTENNA PASS: no gate over 220, 1 between 200 and 220

The strict antenna deck took 1,479 s on stepping B's GDS beside its
sign-off, and flagged in each stepping the same gate:

::

   strict antenna: 2 gates flagged in 8 report items
   strict antenna: within the allowance of 220: _189884_/B1 200.2 (Ant.b_Metal4, gate at 739.840,731.880)

Stepping B's ECO added 319 instances (98 ``sg13g2_antennanp`` from the
antenna repair on its rerouted nets, 56 delay cells, 164 ``sg13g2_buf_8`` and
one ``sg13g2_buf_2``; 57 of them named ``hold*``) and resized 180.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping A, run 20
     - Stepping A, run 16
     - Stepping B, run 20
     - Stepping B, run 16
   * - Setup, slow
     - +0.039855 ns
     - +0.037616 ns
     - +0.017260 ns
     - +0.042613 ns
   * - Hold, fast, typical, slow
     - +0.051332, +0.082769, +0.108517 ns
     - +0.051908, +0.069914, +0.111484 ns
     - +0.052495, +0.067947, +0.093379 ns
     - +0.050584, +0.096858, +0.183427 ns
   * - Shift setup, slow (``scan_en`` timed)
     - +5.418 ns
     - +7.073 ns (``scan_en`` held)
     - +6.839 ns
     - +7.074 ns (``scan_en`` held)
   * - Worst transition, slow
     - 1.156 ns (``_124189_/A``)
     - 1.173 ns
     - 0.7716 ns (``wire14219/A``)
     - 0.7979 ns
   * - Port skew, ``clk_core``, slow
     - 0.341 ns
     - 0.342 ns
     - 0.332 ns
     - 0.346 ns
   * - Clock pin slew, typical
     - 135.25 ps (``u_id_map.stamp_e2[43]``)
     - 120.66 ps
     - 138.67 ps
     - 118.38 ps
   * - ``clk_core`` mean arrival, slow, typical, fast
     - 3.00, 1.94, 1.33 ns
     - 3.00, 1.94, 1.33 ns
     - 2.99, 1.94, 1.33 ns
     - 2.99, 1.94, 1.33 ns
   * - ``clk_ring`` mean arrival, slow, typical, fast
     - 1.43, 0.91, 0.61 ns
     - 1.37, 0.88, 0.59 ns
     - 1.45, 0.92, 0.62 ns
     - 1.32, 0.85, 0.57 ns
   * - IR drop
     - 0.250% (3.0 mV)
     - 0.246%
     - 0.251% (3.01 mV)
     - 0.247%
   * - Power, clock
     - 125.69 mW, 66.14 mW
     - 125.95 mW, 66.34 mW
     - 125.76 mW, 66.18 mW
     - 125.98 mW
   * - Hold buffers
     - 2,382 (2.91%)
     - 2,686 (3.28%)
     - 2,439 (2.97%)
     - 2,736 (3.32%)
   * - Touched by the repair stage
     - 363 of 75,187 (0.48%)
     - 299 of 74,742 (0.40%)
     - 499 (0.66%)
     - 439 (0.59%)
   * - Strict antenna deck
     - none over 220, one from 200 to 220
     - four over 220, five from 200 to 220
     - none over 220, one from 200 to 220
     - four over 220, five from 200 to 220

The clock pin slew at the typical corner rose by about 15 and 20 ps, within
150 ps; ``clk_ring``'s mean arrival rose by about 60 ps at the slow corner.
Both follow the changed layout around the SRAM pin edges, where the diodes
stand; this run does not separate the causes.

Run 21
------

Run 21 (08:47 to 09:53) signed both steppings off:

::

   SIGNOFF PASS mta: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mta_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   stepping A sign-off: no check failed, see the signoff verdict above
   stepping B sign-off: no check failed, see the signoff verdict above
   sign-off: no check failed in either stepping, see the signoff verdicts above

Every own check passed again with the lines of run 20, the strict antenna
deck included (``STRICT ANTENNA PASS: no gate over 220, 1 between 200 and
220`` in each stepping).

Its figures line equals run 20's in both steppings, to the last digit, and
``record`` passed its 16 items in each.
