Run 40: release 1.6
===================

Run 40 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 5aa2d32
with an empty ``build/``, an empty home and the locked limits beside the
checkout. The RTL is frozen at 0f07b1c, the constraints are those of d0d2e88
(the reset pins and CAN receive lines timed in the ``shift`` mode with the
specification's 0 to 18 ns budget), the bench is run 35's, and
``runs/signoff.csv`` holds run 39's figures. A first start of the same
command in a fresh clone of 5aa2d32 was cut off when its machine was shut
down, before stepping A's sign-off had ended; none of its results is used
here. Run 40 was started again from an empty clone on the new machine.

``make signoff`` started at 05:14 and ended at 12:16, 7 h 02 min. A CI run (``.ci/run`` with ``CI=true`` in another fresh clone
of 5aa2d32 and an empty home) shared the machine from 05:15 to 05:33 and
ended with ``ci: 7 passed, 0 failed``, and the release bars ran beside the
run as given below, so times are not those of a quiet machine.
Both steppings passed with every check::

   SIGNOFF PASS mta: 30 passed; not applicable: frozen, rebuilt, levels, faults
   stepping A sign-off: no check failed, see the signoff verdict above
   SIGNOFF PASS mta_b: 31 passed; not applicable: rebuilt, levels, faults
   stepping B sign-off: no check failed, see the signoff verdict above
   sign-off: no check failed in either stepping, see the signoff verdicts above

The record passed in both (16 of 16 items each) without a second run, and
``signoff/pending`` is empty. ``signoff run --release`` ran on stepping A's
database once stepping A's part of ``make signoff`` had ended (08:58 to
09:55, beside stepping B's repair stage) and on stepping B's once its views
and feed points were written (10:12 to 11:23, beside stepping B's sign-off
run), each into its own folder (``build/signoff/release_a``,
``build/signoff/release_b``), with 4 and 3 jobs::

   SIGNOFF PASS mta: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mta_b: 31 passed; not applicable: rebuilt, levels, faults

At the release bars the bench's runs took 60 s (A) and 66 s (B), the
mutant check caught 26 of 30 and 17 of 20 in control logic in each, and the
gate-level bench passed 24 of 24 in each.

.. image:: 40-routed.png

Every own check passed in both steppings::

   SCAN FLUSH PASS: 16 chains flushed on .../build/flow/final.odb
   RESET X PASS: 1021 clk_core and 210 clk_ring cycles, 0 with an unknown control output
   HOLD SHARE PASS: 1391 hold buffers, 22714.5 um2, 1.87% of standard-cell area (limit 10%)
   TOPMETAL2 PASS: 0 shapes on TopMetal2 or TopVia2 in .../build/flow/final.gds, widest TopMetal1 shape 2.200 um
   CAN GATING LOCKSTEP PASS: all outputs and the receive path equal in each of 20019153 cycles
   clock group 16.130 mW, reference 16.130 mW (-0.000%)
   clock group 16.130 mW, reference 16.130 mW (-0.000%)
   STRICT ANTENNA PASS: no gate over 220, 2 between 200 and 220
   ECO CHANGES PASS: touched 500 of 74070 instances, 0.68% (limit 5%), 0 SRAM or register changes
   CLOCK WIRING PASS: 3122 clock nets, each with the same pins, wire segments and vias in both steppings
   HOLD SHARE PASS: 1459 hold buffers, 23817.6 um2, 1.95% of standard-cell area (limit 10%)
   SCAN FLUSH PASS: 16 chains flushed on .../build/flow/b/final.odb
   RESET X PASS: 1021 clk_core and 210 clk_ring cycles, 0 with an unknown control output
   TOPMETAL2 PASS: 0 shapes on TopMetal2 or TopVia2 in .../build/flow/b/final.gds, widest TopMetal1 shape 2.200 um
   clock group 16.139 mW, reference 16.139 mW (-0.000%)
   clock group 16.139 mW, reference 16.139 mW (-0.000%)
   STRICT ANTENNA PASS: no gate over 220, 0 between 200 and 220

The last 9 lines are stepping B's. Stepping A's gates between 200 and 220
under the strict antenna deck are the SRAM input of ``u_timing_unit.u_jitter`` (204.0, named by the nearest pin, not traced) and ``place26875/A`` (200.4).

The run repeated run 39
-----------------------

Stepping A's flow gave run 39's figures at each stage that its record
gives (below), and each figure of both steppings in ``runs/signoff.csv``,
which were written from run 39's databases, equals the figure of run 40's
``report.json`` to the digits that the file holds. Stepping B's repair
stage ended as run 39's did (setup +0.003 ns, 500 cells touched). The routed picture of
stepping A is byte for byte run 39's. The logs of the two runs
were not compared line by line, since run 39's build folder is not on this
machine.

.. list-table:: ``clk_core`` at the slow corner, stepping A
   :header-rows: 1

   * - Stage
     - Run 40
   * - Clock-tree stage: mean arrival, port registers from the mean
     - 2.669 ns, 0.399 ns (1 over 0.30 ns), 1,084 hold buffers in the tree's repair
   * - Clock balance on the global routes: every register, port registers
     - 0.720 ns (0 over 0.75 ns), 0.277 ns after moving 4 port registers
   * - Detailed routing
     - 0 violations, 0 antenna nets
   * - Routed and extracted, before the repair stage: every register, port registers
     - 0.781 ns (0 over 0.9 ns), 0.320 ns (0 over 0.35 ns)
   * - Repair stage, before: setup
     - -0.275 ns on 7 endpoints; hold -0.092 ns on 9 endpoints at the fast corner
   * - Repair stage, after: setup, fast hold
     - +0.049 ns, +0.050 ns; 0 SRAM clock pins, 0 port registers and 0 gates or registers for the shift mode moved, 4 launch registers clocked earlier, 25 drivers sized up, 3 buffers added

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping A
     - Stepping B
   * - Setup at the slow corner
     - +0.049 ns
     - +0.0035 ns
   * - Hold at the fast corner (40 / 60 ps), output hold
     - +0.050 ns, +0.145 ns
     - +0.047 ns, +0.130 ns
   * - Removal from ``rst_core_n`` / ``rst_ring_n`` in the ``shift`` mode, fast corner
     - +0.309 / +0.611 ns
     - +0.290 / +0.469 ns
   * - Worst transition at the slow corner
     - no pin over 1.2 ns
     - 0.791 ns at ``_189851_/A2`` (8.9 ps under 0.8 ns)
   * - Port skew, functional / shift, slow corner
     - 0.319 / 0.782 ns
     - 0.312 / 0.761 ns
   * - Clock pin slew at typical
     - 133.5 ps
     - 140.4 ps
   * - Mean insertion, ``clk_core`` slow / typical / fast, ``clk_ring`` slow / typical / fast
     - 2.727 / 1.735 / 1.165 ns, 1.429 / 0.874 / 0.559 ns
     - 2.721 / 1.730 / 1.162 ns, 1.412 / 0.865 / 0.554 ns
   * - Power, clock group (typical, workload)
     - 61.15 mW, 16.13 mW
     - 61.18 mW, 16.14 mW
   * - IR drop
     - 0.104% (1.25 mV)
     - 0.102% (1.22 mV)
   * - Bench, gate-level bench
     - 16 of 16 (the runs took 69 s, over the advised 40 s), 24 of 24 (2,830 s)
     - 16 of 16 (the runs took 59 s), 24 of 24 (2,234 s)
   * - Mutants over all modules, in control logic
     - 26 of 30, 17 of 20 (4,913 s)
     - 26 of 30, 17 of 20 (4,251 s)
   * - Lines, branches
     - 99.2%, 98.4%
     - 99.2%, 98.4%

Stepping B's repair stage ran four rounds (172 min) and touched 500 of
74,388 cells in its own count (318 added, 182 resized, none moved). It
ended with setup +0.003 ns and fast hold +0.047 ns on its own extraction.
After its fourth round its log reads "15 pins over transition or
capacitance limits, 0 over the constraints": 15 pins at the slow corner
stayed over the limit that the stage works to, 30 ps under 0.8 ns, and
none over 0.8 ns; 5 pins lie within 10 ps of 0.8 ns. Sign-off's transition
check passed. The setup margin of 3.5 ps
and the transition margin are met but small, as in run 39, and their cause
was not traced.

Not checked
-----------

- The DRC check of each stepping notes that density was not checked and
  that the three SRAM macros are black boxes, not checked inside.
- The power check notes that the activity comes from a run without cell
  delays, so glitch power is left out.
- The bench's runs took over the 40 s that the sign-off command advises in
  every sign-off run here (the note is in the figures above); it slows the
  gate-level and mutant checks but fails nothing.
- The strict antenna check names an SRAM gate by the nearest input pin and
  does not trace it inside the macro.
