Run 22: release 1.2 from a fresh clone
======================================

Run 22 is one ``make signoff NUM_CORES=8`` in a fresh clone of commit
8599e3c with an empty ``build/`` and an empty home, with the locked limits
beside the checkout, from 10:42:46 to 14:30:08 (3 h 47 min). It rebuilt both
steppings from the RTL and ran ``signoff run`` on ``signoff/mta.toml`` and
``signoff/mta_b.toml``, the project's own checks and the strict antenna deck.
Runs 19 to 21 had built the same release in one clone over three commits,
and this run replaces them as the release run.

::

   SIGNOFF PASS mta: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mta_b: 31 passed; not applicable: rebuilt, levels, faults
   stepping A sign-off: no check failed, see the signoff verdict above
   stepping B sign-off: no check failed, see the signoff verdict above
   sign-off: no check failed in either stepping, see the signoff verdicts above

``lock`` ran and passed in both steppings (2 items in A, 1 in B), which it
could not in runs 20 and 21, where no locked limits stood beside the clone.
``record`` passed its 16 items in each stepping.

Databases
---------

Every stage gave run 19's result:

.. list-table::
   :header-rows: 1

   * - Database
     - MD5, run 22
     - Run 19
   * - Placed
     - ``284222d2e6f8f8e096f581ea70f1e72d``
     - equal
   * - Routed
     - ``db65dc05472d44f6ed25ce69f11703a7``
     - equal
   * - Stepping A, final
     - ``ff4ac53d807a964a77d98e8fd188e179``
     - equal
   * - Stepping B, final
     - ``5be4d634c799aef43e32a5f4bd005986``
     - equal

The GDS files differ from run 19's in their MD5 sums. KLayout's
``LayoutDiff`` found both layouts equal to run 19's, and the layout pictures
are byte for byte the same as ``19-routed.png`` and ``19-final-units.png``.

The stages took:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
   * - Synthesis
     - 10:44
   * - Global placement with scan stitching
     - 10:52
   * - Clock trees with timing repair
     - 10:58
   * - Global and detailed routing
     - 12:04
   * - Repair stage, stepping A's GDS and views
     - 12:35
   * - Stepping B's repair stage, GDS and views (beside stepping A's sign-off)
     - 13:25
   * - Both sign-offs, own checks and strict decks
     - 14:30

Own checks
----------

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

The strict antenna deck took 1,293 s on stepping A's GDS and 1,400 s on
stepping B's, and listed the same gate in each:

::

   strict antenna: 2 gates flagged in 8 report items
   strict antenna: within the allowance of 220: _189884_/B1 200.2 (Ant.b_Metal4, gate at 739.840,731.880)

Figures
-------

Every figure equals run 20's to the last digit printed by the sign-off
reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping A
     - Stepping B
   * - Setup, slow
     - +0.039855 ns
     - +0.017260 ns
   * - Hold, fast, typical, slow
     - +0.051332, +0.082769, +0.108517 ns
     - +0.052495, +0.067947, +0.093379 ns
   * - Shift setup, slow
     - +5.418 ns
     - +6.839 ns
   * - Worst transition, slow
     - 1.156 ns (``_124189_/A``)
     - 0.7716 ns (``wire14219/A``)
   * - Port skew, ``clk_core``, slow
     - 0.341 ns
     - 0.332 ns
   * - Clock pin slew, typical
     - 135.25 ps
     - 138.67 ps
   * - IR drop
     - 0.250% (3.0 mV)
     - 0.251% (3.01 mV)
   * - Power, clock
     - 125.69 mW, 66.14 mW
     - 125.76 mW, 66.18 mW
   * - Hold buffers
     - 2,382 (2.91%)
     - 2,439 (2.97%)
   * - Touched by the repair stage
     - not applicable
     - 499 of 75,187 (0.66%)
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

The mutant check passed with the survivors that the README lists (0, 3, 4
and 8 over all modules; 100 and 101 in control logic).
