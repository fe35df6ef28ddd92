Run 38: release 1.5
===================

Run 38 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 74997f5
with an empty ``build/``, an empty home and the locked limits beside the
checkout, followed in the same clone by the release bars on each stepping's
database (the two halves of ``make signoff-release``). The flow inputs are
those of run 37 (flow of 3fec860), the bench is run 35's with the
long-interval check at the end of the ``deadline`` run, and
``runs/signoff.csv`` holds run 37's figures. The RTL is frozen at 0f07b1c.

``make signoff`` started at 09:52 and ended at 14:11, 4 h 19 min. Both
steppings passed with every check::

   SIGNOFF PASS mta: 30 passed; not applicable: frozen, rebuilt, levels, faults
   stepping A sign-off: no check failed, see the signoff verdict above
   SIGNOFF PASS mta_b: 31 passed; not applicable: rebuilt, levels, faults
   stepping B sign-off: no check failed, see the signoff verdict above
   sign-off: no check failed in either stepping, see the signoff verdicts above

The record passed in both (16 of 16 items) without a second run, and
``signoff/pending`` is empty. ``signoff run --release`` ran on stepping A's
database once stepping A's part of ``make signoff`` had ended (12:47 to
13:35, beside stepping B's sign-off), and on stepping B's once the whole
command had ended (14:11 to 14:54), each into its own folder
(``build/signoff/release_a``, ``build/signoff/release_b``)::

   SIGNOFF PASS mta: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mta_b: 31 passed; not applicable: rebuilt, levels, faults

.. image:: 38-routed.png

Every own check passed in both steppings::

   SCAN FLUSH PASS: 16 chains flushed on .../build/flow/final.odb
   RESET X PASS: 1021 clk_core and 210 clk_ring cycles, 0 with an unknown control output
   HOLD SHARE PASS: 1387 hold buffers, 22649.2 um2, 1.87% of standard-cell area (limit 10%)
   TOPMETAL2 PASS: 0 shapes on TopMetal2 or TopVia2 in .../build/flow/final.gds, widest TopMetal1 shape 2.200 um
   clock group 16.143 mW, reference 16.143 mW (-0.000%)
   STRICT ANTENNA PASS: no gate over 220, 1 between 200 and 220
   ECO CHANGES PASS: touched 509 of 74075 instances, 0.69% (limit 5%), 0 SRAM or register changes
   CLOCK WIRING PASS: 3124 clock nets, each with the same pins, wire segments and vias in both steppings
   HOLD SHARE PASS: 1446 hold buffers, 23605.3 um2, 1.93% of standard-cell area (limit 10%)
   clock group 16.174 mW, reference 16.174 mW (-0.000%)
   STRICT ANTENNA PASS: no gate over 220, 1 between 200 and 220

The last five lines are stepping B's. The CAN gating lockstep check passed in
stepping A's part.

The run repeated run 37
-----------------------

The logs of the clock-tree, clock balance, global and detailed routing
stages are equal to run 37's line for line but for the folder names, and
those of both repair stages differ only in their elapsed times. The routed
picture is byte for byte run 37's, and every figure in both steppings'
``report.json`` equals run 37's but three of the bench: branch coverage
(98.4%, was 98.6% with the bench of 3fec860) and the mutant scores. So the
clock figures at each stage are run 37's, which its record gives in full:

.. list-table:: ``clk_core`` at the slow corner, stepping A
   :header-rows: 1

   * - Stage
     - Run 38 (release 1.5)
     - Run 34 (release 1.4)
   * - Clock-tree stage, after the tree's repair: mean arrival, port registers from the mean
     - 2.669 ns, 0.399 ns (1 over 0.30 ns)
     - 3.065 ns, 0.307 ns (3 over)
   * - Clock balance on the global routes: every register, port registers
     - 0.708 ns (0 over 0.75 ns), 0.274 ns (0 over 0.30 ns)
     - 0.911 ns (180 over), 0.281 ns
   * - Routed and extracted, before the repair stage: every register, port registers
     - 0.832 ns (0 over 0.9 ns), 0.331 ns (0 over 0.35 ns)
     - 1.206 ns (172 over), 0.435 ns (1 over)
   * - Repair stage: SRAM clock pins, port registers, clock gates and registers for the shift mode moved
     - 0, 0, 0 and 0
     - 1, 0, 5 and 126 (32 buffers added)
   * - Repair stage: leaves split or sized up, launch registers clocked earlier
     - 1 split and 3 sized, 7
     - 10, 7
   * - Sign-off: setup, fast hold
     - +0.0625 ns, +0.0504 ns
     - +0.0161 ns, +0.0509 ns
   * - Sign-off: port skew, functional mode, slow / typical / fast
     - 0.329 / 0.228 / 0.190 ns
     - 0.279 / 0.218 / 0.201 ns
   * - Sign-off: port skew, shift mode (every register), slow / typical / fast
     - 0.833 / 0.516 / 0.331 ns
     - 0.904 / 0.656 / 0.499 ns
   * - Sign-off: clock pin slew at typical
     - 132.6 ps
     - 134.8 ps
   * - Sign-off: mean insertion, ``clk_core`` slow / typical / fast, ``clk_ring`` slow / typical / fast
     - 2.743 / 1.753 / 1.184 ns, 1.384 / 0.846 / 0.540 ns
     - 3.065 / 1.951 / 1.311 ns, 1.45 / 0.90 / 0.58 ns
   * - Clock group, total power (typical, workload)
     - 16.14 mW, 61.16 mW
     - 17.42 mW, 62.54 mW

Stepping B's repair stage ran four of up to six rounds and touched 509 of
74,075 instances (0.69%, run 34: 0.73%). At sign-off it reads setup
+0.0916 ns, hold +0.0491 ns at the fast corner with 60 ps, worst transition
0.788 ns at the slow corner (``_097900_/A1``, 12 ps under 0.8 ns), port skew
0.336 ns functional and 0.865 ns shift at the slow corner, clock pin slew
138.4 ps at typical, mean insertion 2.738 / 1.749 / 1.180 ns for
``clk_core`` and 1.458 / 0.889 / 0.565 ns for ``clk_ring``, and 16.17 mW in
the clock group of 61.22 mW.

The bench and the mutants
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping A
     - Stepping B
     - Release bars, stepping A
     - Release bars, stepping B
   * - Bench, twelve runs
     - passed, no time note
     - passed, 42 s ("over 40 s makes gatesim and mutants slow")
     - passed, 40 s (the same note)
     - passed, no time note
   * - Gate-level bench
     - 24 of 24, 1,709 s
     - 24 of 24, 1,455 s
     - 24 of 24, 1,793 s
     - 24 of 24
   * - Mutants over all modules, in control logic
     - 26 of 30, 17 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Lines, branches by the design's own bench
     - 99.2%, 98.4%
     - 99.2%, 98.4%
     - 99.2%, 98.4%
     - 99.2%, 98.4%

No mutant timed out. The survivors over all modules are 0, 3, 4 and 18, whose
reasons run 30 gives. In control logic the checks leave 100, 101 and 103, but
stepping B's check inside ``make signoff`` caught mutant 103 (a CAN frame
decoder arm never taken), with the same bench and RTL as the other three.
The cause was not traced. Each score passes on its own, and the release bars
read 17 of 20 in both steppings.

Figures that moved from run 34
------------------------------

The layout figures are run 37's (its record lists them): cell area
1,213,429 um2 (run 34: 1,222,740), wire length 4,621,745 um (4,668,290),
power 61.163 mW (62.538), setup +0.0625 ns (+0.0161), excepted endpoints
10,792 (10,782), placed cells 74,061 (74,642), IR drop 0.100% (0.157%),
hold-buffer share 1.87% (2.31%) in stepping A and 1.93% (2.37%) in stepping
B, clock wiring 3,124 nets (3,196). The mutant score over all modules rose
from 25 to 26 of 30.

Not checked
-----------

At the release bars the DRC check leaves the kit's extra rules out for a
block of over 10,000 cells, as its note says; they ran and passed in both
steppings' ``make signoff`` checks. The DRC check notes in every run that
density was not checked and that the SRAMs are black boxes. The release
bars' run on stepping A overlapped stepping B's sign-off on the
machine, so its times are not those of a quiet machine. The strict antenna
deck's gates between 200 and 220 (an SRAM gate at 204.0 in stepping A,
``place26875/A`` at 200.4 in stepping B) are named by the nearest pin and
were not traced. The weaknesses of run 37 stand: the read clock pin of
``u_id_map.u_map_way3`` is 0.218 ns later than its earliest read register on
the global routes, and stepping B's worst transition is 12 ps under its
limit.
