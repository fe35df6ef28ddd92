Run 25: first layout of the gated RTL with the new clock tree
=============================================================

Run 25 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 2d488b2
with an empty ``build/``, an empty home and the locked limits beside the
checkout, started at 17:34:50. It builds the RTL frozen at 0f07b1c (the CAN
receivers' new gates) with the clock tree of 2d488b2 (trial 16 of run 24),
so it does not yet have the SRAM clock pin buffer of b60666e. Stepping A's
sign-off ran to its end and failed; stepping B's was still running when this
record was made.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Run 22
   * - Synthesis, placement
     - 17:47
     - 10:52
   * - Clock trees
     - 17:59
     - 10:58
   * - Global routing
     - 19:14
     - 11:38
   * - Detailed routing
     - 19:31
     - 12:04
   * - Stepping A's repair stage, final database, views
     - 19:58
     - 12:35
   * - Stepping A's sign-off started
     - 19:58
     - 12:35

Global routing took 75 minutes against run 22's 40, most of it in the setup
repair on the global routes, which started from 1,691 failing endpoints
(1,203 in run 22).

Synthesis gives 106,348 cells (run 22: 105,954). The clock-tree stage has 131
clock gates and 84 clones (83 and 112 in run 22), 997 hold buffers (1.36% of
the standard-cell area, 1,552 and 1.94% in run 22) and the tree-alone figures
of trial 16: mean arrival 3.290 ns at the slow corner, port registers within
0.365 ns of the mean with three over 0.3 ns, every clock pin under 150 ps at
the typical corner (138 ps worst).

After routing
-------------

Global routing left no overflow. Detailed routing left no violation and no
antenna net. The repair stage found, on the extracted routed database:

::

   eco: slow setup WNS -0.220 TNS -0.27 (3 endpoints), hold WNS -0.192 TNS -0.58 (7 endpoints)
   eco: clk_core port registers 302, offset from the mean arrival slow 0.623 ns (163 over 0.35), typ 0.407 ns (3 over 0.35), fast 0.281 ns (0 over 0.35)
   eco: split 16 of 16 clock nets with register clock pins over 135 ps at typical (worst 386 ps), 46 buffers added, 0 nets without a driver skipped

.. list-table::
   :header-rows: 1

   * - Repair stage, stepping A
     - Run 25
     - Run 22
   * - Setup before repair, slow corner
     - -0.220 ns, 3 endpoints
     - -0.624 ns, 89 endpoints
   * - Port registers from the mean, extracted, before the moves
     - 0.623 ns, 163 over 0.35 ns
     - 0.780 ns, 115 over
   * - Port registers moved to other clock nets
     - 163
     - 115
   * - SRAM clock pins moved
     - 3
     - 2
   * - Launch registers clocked earlier
     - 5
     - 15
   * - Clock nets split for slew
     - 16 (46 buffers, worst 386 ps typical)
     - 10
   * - Cells touched
     - 250 of 74,692 (0.33%)
     - 363 of 75,187 (0.48%)
   * - Setup after repair, slow corner
     - +0.058 ns
     - +0.040 ns
   * - Hold after repair, fast corner
     - +0.043 ns
     - +0.051 ns

The tree meets its targets on the placement's parasitics but not on the
extracted ones: the port registers' offset grows from 0.365 ns before routing
to 0.623 ns once extracted, and sixteen leaf nets, sized for 180 ps at the
slow corner on the placement's estimate, reached up to 386 ps at the typical
corner. The repair stage still had to make the clock moves that the tree was
to make unneeded, more port registers than in run 22 and fewer launch
registers. The estimate of clock wires at placement, which the small leaf
buffers now feel more than the ``sg13g2_buf_16`` did, is the cause to take
next: the tree is to be balanced again on the global routes, or its wire
model fitted to the extracted clock nets as the signal layers' was.

Stepping A's sign-off
---------------------

::

   SIGNOFF FAIL mta (not signed off): 27 passed; failed: clocks, record; open: mutants; not applicable: frozen, rebuilt, levels, faults
   stepping A sign-off failed: signoff can-gating-lockstep

``lock`` passed. Setup is +0.058 ns at the slow corner and hold +0.042 ns at
the fast corner, in both modes; transition, capacitance, port skew,
equivalence, gate-level simulation, bench, coverage, IR, DRC and LVS passed.
``mutants`` is open on its pending row (25 of 30, survivor 18). ``record``
fails because the layout is a new one: cell area 1.2233e+06 um2 against the
recorded 1.3372e+06, power 62.795 mW against 125.94, wire length
4.6647e+06 um against 4.8146e+06 and 10,782 excepted endpoints against 10,780.
A release renews the record from its own run.

The own checks passed but one: scan flush through 16 chains, reset from an
unknown start, hold buffers 2.33% of the standard-cell area (1,746 cells), no
TopMetal2 shape, the strict antenna deck (no gate over 220, ``_180628_/D`` at
200.0) and the power breakdown. The CAN gating lockstep check refused its work
folder, ``build/scripts/can_gating_lockstep``, because a fresh clone's
``build/`` lies inside the checkout; it ran in working copies only, whose
``build/`` links outside. The check now accepts a folder under ``build/``
and still refuses any other inside the checkout; it passed in a plain clone
with that folder.

The clock pin slew fails at the typical corner: 66 of 10,143 register clock
pins are over 150 ps, the worst at 265 ps
(``u_route_correlator.u_route_table.lost_record_valid``). That pin's leaf net
is driven by ``clkbuf_leaf_15_clock_tap_30_stage_2_net``, an
``sg13g2_buf_1``, and the repair stage hung its buffer ``clock_eco_balance_2``
on that net beside four registers when it moved port registers. The repair
stage's clock moves choose a net by arrival and reach alone, which did no harm
on leaves of ``sg13g2_buf_16``; on leaves sized for their own load it
overloads them. The clock moves must size up a driver that they load, or
avoid weak ones, before the tree's small leaves can be signed off.

Power
-----

At the typical corner with the workload's activity (the sign-off command's
power figures, and ``make power-breakdown``, which reproduced them):

.. list-table::
   :header-rows: 1

   * - Group
     - Run 25
     - Run 22
   * - Clock
     - 17.689 mW
     - 66.141 mW
   * - Sequential
     - 24.653 mW
     - 39.123 mW
   * - SRAMs
     - 16.647 mW
     - 16.647 mW
   * - Total
     - 62.795 mW
     - 125.690 mW

.. list-table::
   :header-rows: 1

   * - Clock tree level
     - Cells
     - Area (um2)
     - Total (mW)
     - Run 22 (mW)
   * - Trunk buffers
     - 37
     - 1,678
     - 1.535
     - 1.416
   * - Tap chains
     - 96
     - 1,628
     - 1.160
     - 2.707
   * - Tree buffers
     - 694
     - 16,262
     - 5.483
     - 18.508
   * - Leaf buffers
     - 2,008
     - 17,649
     - 6.925
     - 36.024
   * - Split buffers
     - 87
     - 1,087
     - 0.404
     - 6.282
   * - Clock gates and clones
     - 215
     - 6,632
     - 0.585
     - 0.622
   * - Repair stage buffers
     - 65
     - 1,533
     - 0.569
     - 0.185
   * - Other (gate output, SRAM clock buffers, dummy loads)
     - 796
     - 6,395
     - 1.027
     - 0.396
   * - Clock group
     - 3,998
     - 52,864
     - 17.689
     - 66.141

The CAN receivers' own clock cells fell from 19.167 to 2.312 mW and their
registers' clock-only internal power from 15.447 to 1.428 mW. The clock
wires now carry 57% of the clock nets' switching (5.669 mW), the register
clock pins 25% and buffer and gate inputs 18%. 1,283 free-running registers
with an enable still load in under 5% of the cycles and no gate serves them.
The layout is not signed off, so these figures do not stand for a release.

Stepping B
----------

Stepping B's repair stage, on stepping A's final database with 60 ps of hold
uncertainty and the 0.8 ns transition limit, ended with setup +0.121 ns,
fast hold +0.051 ns and 478 of 75,012 cells touched (0.64%; ``make
eco-changes`` did not run), but with four pins over 0.8 ns at the slow corner, the
worst 0.8125 ns at ``wire14248/A``. Run 22's stepping B had none over.
Stepping B's sign-off started at 20:40. By the time of this record it had
failed ``electrical`` (three pins over 0.8 ns at the slow corner, worst
``wire14248/A`` at 0.8125 ns) and ``clocks`` (64 clock pins over 150 ps at the
typical corner, 265 ps worst), and it had not finished.

Not run or not finished
-----------------------

The end of stepping B's sign-off and its own checks had not run when this
record was made; the run was left to stop with the session. The tree of b60666e, with the SRAM clock pin
buffer, has not been routed.
