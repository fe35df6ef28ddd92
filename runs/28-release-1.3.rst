Run 28: release 1.3, both steppings from a fresh clone
======================================================

Run 28 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 85df47c
with an empty ``build/``, an empty home and the locked limits beside the
checkout, started at 21:30:36. It builds the RTL frozen at 0f07b1c (the CAN
receivers' gates) with the clock tree of b60666e (trial 17 of run 24), the
repair stage of 21b51bc (leaf sizing after the clock moves, run 26) and that of
85df47c (port buffers and a fourth round, run 27).

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Run 25
   * - Synthesis, placement
     - 21:37
     - 17:47
   * - Clock trees
     - 21:49
     - 17:59
   * - Global routing
     - 22:26
     - 19:14
   * - Detailed routing
     - 22:49
     - 19:31
   * - Stepping A's repair stage
     - 23:10
     - 19:52
   * - Stepping A's final database, GDS and views
     - 23:16
     - 19:58
   * - Stepping A's sign-off command
     - 00:07
     - 20:57
   * - Stepping B's repair stage, final database and views
     - 23:56
     - 20:40
   * - Stepping B's sign-off command
     - 00:49
     - not finished

Run 25 started at 17:34:50, so the two can be compared stage by stage; the
machine ran one trial beside each.

Synthesis gives 106,334 cells (51,220 logic cells without ABC's buffers) and
10,143 registers, as in run 25.

Clock trees
-----------

The tree alone, at the clock-tree stage on the placement's parasitics:

::

   clk_core arrival at the slow corner: 10033 registers, min 2.763 mean 3.294 max 3.739 ns
   port registers: 302, worst 0.283 ns from the mean, 0 over 0.30 ns
   clock pin slew at the typical corner: worst 138 ps at g_can[15].u_can_rx.u_frame_decoder.identifier[4]$_DFFE_PN0P_/CLK, 0 of 10163 pins over 150 ps
   hold buffers 1006, 16428 um2, 1.37% of 1196521 um2 of standard cells

These are trial 17's figures (run 24): the plan's 300 ps port-register target
and 3.5 ns insertion are met by the tree alone on the placement's estimate.

After routing
-------------

Global routing left no overflow, with setup at +0.019 ns and fast hold at
+0.021 ns on its own estimate. Detailed routing left no violation and, after
two antenna rounds, no antenna net. The repair stage read on the extracted
routed database:

::

   eco: slow setup WNS -0.183 TNS -0.62 (8 endpoints), hold WNS -0.109 TNS -0.19 (6 endpoints)
   eco: split 10 of 16 clock nets with register clock pins over 135 ps at typical (worst 409 ps), 26 buffers added, 6 drivers sized up instead, 0 nets without a driver skipped
   eco: clk_core port registers 302, offset from the mean arrival slow 0.539 ns (88 over 0.35), typ 0.355 ns (1 over 0.35), fast 0.250 ns (0 over 0.35)
   eco: moved 88 port registers to other clock nets, added 7 buffers where no net in reach came within the limit, removed 13 cells left without a register, 0 registers found no better net
   eco: round 1: 7 launch registers clocked earlier
   eco: split 0 of 9 clock nets with register clock pins over 135 ps at typical (worst 222 ps), 0 buffers added, 9 drivers sized up instead, 0 nets without a driver skipped
   eco: after round 2: worst setup 0.042 ns, worst hold 0.044 ns, 0 pins over transition or capacitance limits
   eco: touched 207 of 74626 cells (0.28%): 167 added, 40 resized, 0 moved; 13 removed

.. list-table::
   :header-rows: 1

   * - Repair stage, stepping A
     - Run 28
     - Run 25
     - Run 22
   * - Setup before repair, slow corner
     - -0.183 ns, 8 endpoints
     - -0.220 ns, 3 endpoints
     - -0.624 ns, 89 endpoints
   * - Port registers from the mean, extracted, before the moves
     - 0.539 ns, 88 over 0.35 ns
     - 0.623 ns, 163 over
     - 0.780 ns, 115 over
   * - Port registers moved to other clock nets
     - 88
     - 163
     - 115
   * - SRAM clock pins moved
     - 4
     - 3
     - 2
   * - Launch registers clocked earlier
     - 7
     - 5
     - 15
   * - Clock nets split or sized up for slew
     - 16 in round 1 (10 split, 6 sized up), 9 sized up in round 2
     - 16 split
     - 10
   * - Cells touched
     - 207 of 74,626 (0.28%)
     - 250 of 74,692 (0.33%)
     - 363 of 75,187 (0.48%)
   * - Setup after repair, slow corner
     - +0.042 ns
     - +0.058 ns
     - +0.040 ns
   * - Hold after repair, fast corner
     - +0.044 ns
     - +0.043 ns
     - +0.051 ns

The tree meets the port-register target before routing (0.283 ns) but not on
the extracted routes (0.539 ns, 88 over 0.35 ns), so the repair stage still
moves port registers: fewer than in run 22 and run 25, not none.

Stepping A's sign-off
---------------------

::

   SIGNOFF FAIL mta (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, levels, faults

Every check that judges the design passed: ``lock``, setup, hold, output hold,
recovery and removal at every corner in both modes, transition, capacitance,
fanout, port skew, clock pin slew, equivalence, gate-level simulation, bench,
coverage, IR, DRC and LVS. ``mutants`` is open on its pending row (25 of 30,
survivor 18). ``record`` failed on the figures of release 1.2 that the layout
changed: cell area 1.2218e+06 um2 against 1.3372e+06, power 62.645 mW against
125.94, wire length 4.67e+06 um against 4.8146e+06 and 10,806 excepted
endpoints against 10,780. The record is renewed from this run (below).

.. list-table::
   :header-rows: 1

   * - Figure, stepping A
     - Run 28
     - Run 22
   * - Setup, slow corner
     - +0.042 ns
     - +0.040 ns
   * - Hold, fast / typical / slow corner
     - +0.044 / +0.080 / +0.138 ns
     - +0.051 / +0.083 / +0.109 ns
   * - Output hold, fast corner
     - +0.046 ns
     - met
   * - Worst transition, slow corner
     - 1.169 ns (``_181078_/B2``), 31 ps under 1.2 ns
     - 1.156 ns
   * - Clock pin slew, typical corner
     - 131.8 ps (``g_can[3].u_can_rx.data_timing[1]``), none over 150 ps
     - 135.3 ps
   * - Port skew, ``clk_core``, slow / typical / fast
     - 0.352 / 0.245 / 0.185 ns
     - 0.341 / 0.245 / 0.179 ns
   * - ``clk_core`` mean arrival, slow / typical / fast
     - 3.26 / 2.09 / 1.42 ns
     - 3.00 / 1.94 / 1.33 ns
   * - ``clk_ring`` mean arrival, slow / typical / fast
     - 1.34 / 0.82 / 0.52 ns
     - 1.43 / 0.91 / 0.61 ns
   * - Cell area (standard cells, sign-off command)
     - 1.2218 mm2
     - 1.3372 mm2
   * - Placed cells
     - 74,612
     - 75,187
   * - Wire length
     - 4.670 m
     - 4.815 m
   * - IR drop
     - 0.138% (1.65 mV)
     - 0.250% (3.0 mV)
   * - Hold buffers
     - 1,669, 2.24% of the standard-cell area
     - 2,382, 2.91%

The own checks all passed: scan flush through 16 chains on the final netlist,
reset from an unknown start, hold buffers 2.24% (1,669 cells), no TopMetal2
shape (widest TopMetal1 shape 2.2 um), the CAN gating lockstep check (every
output and the receive path equal in each of 20,019,153 cycles), the power
breakdown (reproduced the sign-off command's clock and sequential groups
within 0.001%) and the strict antenna deck (no gate over 220 and none between
200 and 220; 1,026 s).

Power
-----

At the typical corner with the workload's activity (the sign-off command's
power figures; ``make power-breakdown`` reproduced the clock and sequential
groups):

.. list-table::
   :header-rows: 1

   * - Group, stepping A
     - Run 28
     - Run 22
   * - Clock
     - 17.543 mW
     - 66.141 mW
   * - Sequential
     - 24.647 mW
     - 39.123 mW
   * - Total
     - 62.645 mW
     - 125.690 mW

.. list-table::
   :header-rows: 1

   * - Clock tree level, stepping A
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
     - 1,618
     - 1.174
     - 2.707
   * - Tree buffers
     - 686
     - 16,239
     - 5.407
     - 18.508
   * - Leaf buffers
     - 2,024
     - 17,857
     - 7.110
     - 36.024
   * - Split buffers
     - 87
     - 1,092
     - 0.410
     - 6.282
   * - Clock gates and clones
     - 215
     - 6,632
     - 0.584
     - 0.622
   * - Repair stage buffers (``clock_eco_*``)
     - 33
     - 778
     - 0.264
     - 0.185
   * - Other (gate output and SRAM clock buffers, SRAM clock splits, dummy loads)
     - 803
     - 6,499
     - 1.060
     - 0.396
   * - Clock group
     - 3,981
     - 52,394
     - 17.543
     - 66.141

In run 22, 3,169 of the 3,209 clock buffers were ``sg13g2_buf_16``; in run 28
the clock cells are 1,159 ``sg13g2_buf_2``, 832 ``sg13g2_buf_1``, 820
``sg13g2_buf_8`` (680 of them tree buffers), 261 ``sg13g2_buf_4``, 513
``sg13g2_inv_1`` dummy loads and 215 gates. The clock wires carry 57.6% of the
clock nets' switching (5.678 mW), register clock pins 24.9% and buffer and gate
inputs 17.3%. The CAN receivers' own clock cells take 2.315 mW (19.167 mW in
run 22). 1,283 free-running registers with an enable load in under 5% of the
cycles and no gate serves them; the largest groups are
``u_can_merge.can_header`` (64, duty 0.000), the four
``u_event_buffer.queue`` entries (160, duty 0.021) and
``u_core_station.can_group_data`` (38, duty 0.005). The tree builder's 781
dummy loads take 0.846 mW.

Stepping B
----------

Stepping B's repair stage, on stepping A's final database with 60 ps of hold
uncertainty and the 0.8 ns transition limit, flops and clock tree kept:

::

   eco: slow 1348 pins over transition limits, 0 of them SRAM pins ; 0 pins over capacitance limits
   eco: 172 nets with violating pins behind drivers that can't grow, 172 buffers added
   eco: after round 2: worst setup 0.056 ns, worst hold 0.020 ns, 2 pins over transition or capacitance limits
   eco: after round 3: worst setup 0.056 ns, worst hold 0.051 ns, 0 pins over transition or capacitance limits
   eco: touched 474 of 74928 cells (0.63%): 302 added, 172 resized, 0 moved; 0 removed
   eco: slow   0.7690 ns at _171430_/A1, 31.0 ps under the limit

The third round left no pin over the stage's working limit of 0.77 ns, so
the fourth round that 85df47c allows did not run.

::

   SIGNOFF FAIL mta_b (not signed off): 29 passed; failed: record; open: mutants; not applicable: rebuilt, levels, faults

As in stepping A, every check that judges the design passed, ``frozen`` too
(ports, pins, pin order, outline, clock tree and logic of stepping A's final
database, no change), ``mutants`` is open on its pending row and ``record``
failed on release 1.2's figures (cell area 1.2282e+06 um2 against 1.3386e+06,
power 62.691 mW against 125.94, wire length 4.6631e+06 um against 4.8083e+06,
10,806 excepted endpoints against 10,780).

.. list-table::
   :header-rows: 1

   * - Figure, stepping B
     - Run 28
     - Run 22
   * - Setup, slow corner
     - +0.056 ns
     - +0.017 ns
   * - Hold, fast / typical / slow corner, 60 ps uncertainty
     - +0.051 / +0.094 / +0.156 ns
     - +0.052 / +0.068 / +0.093 ns
   * - Output hold, fast corner
     - +0.055 ns
     - met
   * - Worst transition, slow corner
     - 0.769 ns (``_171430_/A1``), 31 ps under 0.8 ns
     - 0.772 ns
   * - Clock pin slew, typical corner
     - 147.2 ps (``g_can[3].u_can_rx.data_timing[1]``), none over 150 ps
     - 138.7 ps
   * - Port skew, ``clk_core``, slow / typical / fast
     - 0.345 / 0.241 / 0.182 ns
     - 0.332 ns at slow
   * - ``clk_core`` mean arrival, slow / typical / fast
     - 3.24 / 2.08 / 1.41 ns
     - 2.99 / 1.94 / 1.33 ns
   * - ``clk_ring`` mean arrival, slow / typical / fast
     - 1.34 / 0.82 / 0.53 ns
     - 1.45 / 0.92 / 0.62 ns
   * - Touched instances (``make eco-changes``)
     - 474 of 74,626 (0.64%), no SRAM or register change
     - 499 (0.66%)
   * - Hold buffers
     - 1,734, 2.31%
     - 2,439, 2.97%
   * - IR drop
     - 0.139% (1.67 mV)
     - 0.251% (3.01 mV)
   * - Power: total, clock group, sequential group
     - 62.691, 17.563, 24.615 mW
     - 125.76, 66.18, 39.08 mW

The clock pin slew at the typical corner is 147.2 ps against stepping A's
131.8 ps at the same pin. Stepping B changes no clock cell, but that pin's
leaf net, ``clknet_2_2__leaf_g_can[3].u_can_rx.data_clk`` (eight pins on an
``sg13g2_buf_4``), reads 109.0 fF in stepping B's typical extraction against
94.6 fF in stepping A's; which wire moved was not traced. The margin is
2.8 ps.

The own checks all passed: touched instances, hold buffers 2.31% (1,734
cells), scan flush through 16 chains, reset from an unknown start, no
TopMetal2 shape, the power breakdown (the clock group's levels within 0.03 mW
of stepping A's) and the strict antenna deck (no gate over 200). ``make
signoff`` ended at 00:53:30, 3 h 23 min after it started, and exited with an
error because each stepping's sign-off command failed the record.

Record
------

``signoff run signoff/mta.toml --record`` and ``signoff run
signoff/mta_b.toml -D flow=build/flow --record`` then ran in the same clone on
the same databases at four cores each, stepping B's starting while stepping
A's ran, and wrote ``runs/signoff.csv``. A run with ``--record`` does not
compare the record (``14 figures were written to runs/signoff.csv, not
compared``), so each verdict is open on the mutants alone:

::

   SIGNOFF OPEN mta (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN mta_b (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

A plain ``signoff run`` of each stepping then ran in the same clone with that
``runs/signoff.csv``, whose content equals the record commit's, and with its
own ``--out`` folder, at six cores each:

::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN mta (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN mta_b (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

Not run
-------

No ``--release`` run was made: the mutant check's open row fails it by
definition.
