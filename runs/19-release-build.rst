Run 19: release build from a fresh clone at 52d9bef
===================================================

Run 19 is ``make signoff`` in a fresh clone of commit 52d9bef with an empty
``build/`` folder, on 8 threads, started at 05:14. It rebuilt both steppings
with the changes of run 18: diodes at the SRAM inputs placed before global
routing, the repair stage's transition margin of 30 ps, ``scan_en`` timed in
the shift mode with the flow's 40 ns bound, and the strict antenna deck as an
own check. The RTL is that of commit 67b5ee0 (tag ``rtl-freeze-a``).

Stepping A's ``signoff run`` failed ``crossings`` in the shift mode: with
``scan_en`` free, the search follows the capture paths, on which
``test_mode``'s reset bypass takes ``rst_core_n`` and ``rst_ring_n`` to 5,187
register pins, and the configuration listed the resets only for ``func``. The
sign-off configurations of commit 3207224 add an entry of scheme ``other``
for the resets in ``shift``, and ``signoff run --only crossings`` passed on
run 19's stepping A database with it. The rest of run 19's stepping A
sign-off was stopped by hand at 07:07, since its verdict could only be FAIL,
and stepping B's sign-off was stopped as it started, at the same
configuration. Run 20 is ``make signoff`` in the same clone at the new commit,
where every build stage was up to date.

Flow
----

The placed database has run 16's MD5 sum (``284222d2e6f8f8e096f581ea70f1e72d``).
From there:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 19
     - Run 16
   * - Clock trees: hold buffers
     - 1,552 (1.94% of the cell area)
     - 1,548 (1.93%)
   * - Global route: SRAM diodes before routing, after the repairs
     - 844 and 2; every one of the 857 driven SRAM inputs covered
     - none
   * - Global route: overflow, usage
     - 0, 24.01%
     - 0, 24.11%
   * - Global route: setup, slow, after the repairs
     - -0.591 ns
     - -1.014 ns
   * - Detailed route: violations, antenna rounds, antenna nets left
     - 0, 2, 0
     - 0, 2, 0
   * - Routed database MD5
     - ``db65dc05472d44f6ed25ce69f11703a7``
     - ``f26a933a0deb9bbd5d8cb2e3e6d6c8ca``

Stepping A's repair stage (23.6 minutes) ran two rounds: setup from -0.624 ns
on 89 endpoints to +0.040 ns, hold at the fast corner from -0.166 ns on 111
endpoints to +0.051 ns, 74 pins over 1.17 ns to none. It moved 2 SRAM clock
pins and 115 port registers, split 10 clock nets, clocked 15 launch
registers earlier, added 2 SRAM diodes, and touched 363 of 75,187 instances
(0.48%: 319 added, 44 resized; 41 removed), against run 16's 299 of 74,742
(0.40%). The pins nearest the transition limit at the slow corner:

::

   eco: slow pins within 100 ps of the 1.200 ns transition limit: 50 (0 under 10 ps, 0 under 20 ps, 0 under 30 ps, 11 under 50 ps, 39 under 100 ps)
   eco: slow   1.1563 ns at _124189_/A, 43.7 ps under the limit
   eco: slow   1.1563 ns at _123310_/A2, 43.7 ps under the limit
   eco: slow   1.1563 ns at _124109_/A, 43.7 ps under the limit
   eco: slow   1.1541 ns at ANTENNA_179/A, 45.9 ps under the limit
   eco: slow   1.1541 ns at _123583_/A2, 45.9 ps under the limit

No pin at the typical or fast corner came within 100 ps of 1.2 ns.

Stepping A's own checks
-----------------------

They ran to the end in run 19 on the final layout:

::

   SCAN FLUSH PASS: 16 chains flushed on .../build/flow/final.odb
   RESET X PASS: 1021 clk_core and 210 clk_ring cycles, 0 with an unknown control output
   HOLD SHARE PASS: 2382 hold buffers, 38889.8 um2, 2.91% of standard-cell area (limit 10%)
   TOPMETAL2 PASS: 0 shapes on TopMetal2 or TopVia2 in .../build/flow/final.gds, widest TopMetal1 shape 2.200 um
   strict antenna: deck run (1423 s)
   strict antenna: 2 gates flagged in 8 report items
   strict antenna: within the allowance of 220: _189884_/B1 200.2 (Ant.b_Metal4, gate at 739.840,731.880)
   STRICT ANTENNA PASS: no gate over 220, 1 between 200 and 220

No SRAM gate is flagged any more; run 16's GDS had nine, four of them over
220 (run 18). The one gate left is a standard cell's input at 200.2, where
the cell's own Metal1, which OpenROAD's check leaves out, lifts a net that
the check reads under 200.

Stepping B's repair stage
-------------------------

Stepping B's repair stage on stepping A's final database (45.3 minutes, to
0.8 ns less 30 ps, flops kept, clock tree kept) started with 1,327 pins over
0.77 ns at the slow corner, setup +0.040 ns and fast hold with 60 ps of
uncertainty +0.027 ns. Round 2 left setup at -0.012 ns and three pins over
0.77 ns, so a third round ran, against two rounds in run 16. It ended with
setup +0.017 ns, fast hold +0.052 ns, and one pin over the working limit of
0.77 ns, none over 0.8 ns; it placed no SRAM diode, since the repairs split
no SRAM input's net. It touched 499 of 75,506 instances (0.66%: 319 added,
180 resized), against run 16's 439 of 74,742 (0.59%).

::

   eco: slow pins within 100 ps of the 0.800 ns transition limit: 692 (0 under 10 ps, 0 under 20 ps, 1 under 30 ps, 161 under 50 ps, 530 under 100 ps)
   eco: slow   0.7716 ns at wire14219/A, 28.4 ps under the limit
   eco: slow   0.7693 ns at _185031_/B1, 30.7 ps under the limit
   eco: slow   0.7693 ns at _185177_/B1, 30.7 ps under the limit
   eco: slow   0.7693 ns at _185157_/B1, 30.7 ps under the limit
   eco: slow   0.7693 ns at _185249_/B1, 30.7 ps under the limit

No pin at the typical or fast corner came within 100 ps of 0.8 ns. Stepping
B touched 60 more instances than in run 16 and ran a third round of about 20
minutes; the margin and the changed database both contribute, and this run
does not separate them.
