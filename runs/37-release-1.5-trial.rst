Run 37: trial build of release 1.5's flow
=========================================

Run 37 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 3fec860
with an empty ``build/``, an empty home and the locked limits beside the
checkout. It started at 04:45 and rebuilt both steppings from the RTL with the
clock-tree stage of run 36 (taps and gate clones on one side of a macro, the
tree's repair in a session of its own, the shift-mode step in the clock
balance, and the SRAM clock lead that skips nets behind a macro). The flow
inputs of 3fec860 are those of the later commits up to this record; only the
bench (run 35) and the documents changed after it. The run's purpose is to
renew ``runs/signoff.csv`` before a release commit and to check every target
on the new tree, so its own verdicts read the bench of 3fec860 and the record
of release 1.4.

Stepping A::

   SIGNOFF FAIL mta (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, levels, faults
   fail excepted_endpoints: 10792, recorded as 10782 (within 0.02)
   fail power_mw: 61.163, recorded as 62.538 (within 1.25)

Stepping B::

   SIGNOFF FAIL mta_b (not signed off): 29 passed; failed: record; open: mutants; not applicable: rebuilt, levels, faults
   fail excepted_endpoints: 10792, recorded as 10782 (within 0.02)
   fail power_mw: 61.217, recorded as 62.574 (within 1.25)

The run ended at 09:09, 4 h 24 min after it started.

Both failures of the record are figures that moved with the new tree, and
the mutant check is open on the pending row of 3fec860 (25 of 30, survivor 8
not yet in a sign-off run). Every other check of the sign-off command passed
in stepping A, DRC and LVS included, and so did every own check: scan flush
through the 16 chains, reset from an unknown start, hold-buffer share
(1,387 buffers, 1.87%), no TopMetal2 shape, the strict antenna deck (none
over 220, one SRAM gate at 204.0 on Metal4, by the nearest pin, not traced),
the CAN gating lockstep check and the power breakdown.

``signoff run ... --record`` then ran on both steppings' databases of this
run from a clone of the later bench commit (``--only
bench,size,placement,routing,parasitics,power,slack,constrained,exceptions,record``,
``-D flow=`` this run's build folder), and ``runs/signoff.csv`` holds what
they wrote. The same figure checks then ran again on each
stepping with the renewed file, and the record passed in both::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PARTIAL mta (not signed off): 10 passed; not run: ...
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PARTIAL mta_b (not signed off): 10 passed; not run: ...

A release run of a commit with these flow inputs should therefore pass the
record without a second sign-off run, as long as the flow repeats this run's
figures.

.. image:: 37-routed.png

The clock tree at each stage
----------------------------

Every figure of the flow stages repeated trial t13 of run 36 exactly, though
t13 built the tree at 4 threads and this run at 8.

.. list-table:: ``clk_core`` at the slow corner, stepping A
   :header-rows: 1

   * - Stage
     - Run 37
     - Run 34 (release 1.4)
   * - Clock-tree stage: mean arrival, port registers from the mean
     - 2.669 ns, 0.399 ns (1 over 0.30 ns)
     - 3.065 ns, 0.307 ns (3 over)
   * - Clock-tree stage: setup after the tree's repair, hold buffers
     - +0.096 ns, 1,077 (1.47%)
     - +0.087 ns, 991 (1.35%)
   * - Clock balance on the global routes: every register, port registers
     - 0.708 ns (0 over 0.75 ns), 0.274 ns (0 over 0.30 ns)
     - 0.911 ns (180 over), 0.281 ns
   * - Shift-mode moves in the balance
     - none needed
     - no such step
   * - Routed and extracted, before the repair stage: every register, port registers
     - 0.832 ns (0 over 0.9 ns), 0.331 ns (0 over 0.35 ns)
     - 1.206 ns (172 over), 0.435 ns (1 over)
   * - Repair stage: SRAM clock pins, port registers, clock gates and registers for the shift mode moved
     - 0, 0, 0 and 0
     - 1, 0, 5 and 126 (32 buffers added)
   * - Repair stage: leaves split or sized up, launch registers clocked earlier
     - 1 split and 3 sized, 7
     - 10, 7
   * - Repair stage: setup before and after, cells touched
     - -0.173 ns to +0.063 ns, 80 (57 added, 23 resized)
     - -0.047 ns to +0.016 ns, 337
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
   * - Sign-off: mean insertion, slow / typical / fast
     - 2.743 / 1.753 / 1.184 ns
     - 3.065 / 1.951 / 1.311 ns
   * - Clock group, total power (typical, workload)
     - 16.14 mW, 61.16 mW
     - 17.42 mW, 62.54 mW

The repair stage moved no clock gate, no register and no SRAM clock pin, so
the shift-mode port skew is now met by the clock-tree and balance stages
alone, and setup after the stage is +0.0625 ns at sign-off. The functional
port skew rose from 0.279 to 0.329 ns at the slow corner, within 0.5 ns; the
farthest port register is ``u_time_base.tick_count[1]``, early at 2.413 ns
against the mean of 2.743 ns. The ``clk_ring`` registers read 1.384, 0.846
and 0.540 ns at slow, typical and fast.

The read clock pin of ``u_id_map.u_map_way3`` stays 0.218 ns later than its
earliest read register on the global routes (run 36), against the plan's rule
that an SRAM clock pin is never later than its registers. Hold and setup at
that macro are met at sign-off.

Stepping B
----------

Stepping B's repair stage ran four of up to six rounds and stopped once no
pin was over 0.8 ns. It touched 509 of 74,405 cells (0.68%: 330 added, 179
resized, none moved or removed), against 0.73% in run 34. Every check of the
sign-off command passed but the record, with mutants open as in stepping A,
``frozen`` and equivalence to the RTL of 0f07b1c included. Its own checks
passed::

   ECO CHANGES PASS: touched 509 of 74075 instances, 0.69% (limit 5%), 0 SRAM or register changes
   CLOCK WIRING PASS: 3124 clock nets, each with the same pins, wire segments and vias in both steppings
   HOLD SHARE PASS: 1446 hold buffers, 23605.3 um2, 1.93% of standard-cell area (limit 10%)
   STRICT ANTENNA PASS: no gate over 220, 1 between 200 and 220

Scan flush, reset from an unknown start, no TopMetal2 and the power breakdown
passed as well. The gate between 200 and 220 is ``place26875/A`` at 200.4 on
Metal4.

.. list-table:: Stepping B at sign-off
   :header-rows: 1

   * - Figure
     - Run 37
     - Run 34
   * - Setup, hold at the fast corner with 60 ps
     - +0.0916 ns, +0.0491 ns
     - +0.0662 ns, +0.0480 ns
   * - Worst transition at the slow corner (0.8 ns)
     - 0.788 ns (``_097900_/A1``)
     - 0.778 ns
   * - Port skew, functional / shift, slow corner
     - 0.336 / 0.865 ns
     - 0.278 / 0.898 ns
   * - Clock pin slew at typical
     - 138.4 ps
     - 142.5 ps
   * - Mean insertion, ``clk_core``, slow / typical / fast
     - 2.738 / 1.749 / 1.180 ns
     - 3.02 / 1.92 / 1.29 ns
   * - Mean insertion, ``clk_ring``, slow / typical / fast
     - 1.458 / 0.889 / 0.565 ns
     - 1.47 / 0.91 / 0.59 ns
   * - Clock group, total power
     - 16.17 mW, 61.22 mW
     - 17.44 mW, 62.57 mW

Figures that moved from run 34
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (stepping A)
     - Run 37
     - Run 34
   * - Cell area
     - 1,213,429 um2
     - 1,222,740 um2
   * - Wire length
     - 4,621,745 um
     - 4,668,290 um
   * - Power, typical corner, workload
     - 61.163 mW
     - 62.538 mW
   * - Setup slack
     - +0.0625 ns
     - +0.0161 ns
   * - Hold slack, fast corner
     - +0.0504 ns
     - +0.0509 ns
   * - Timed endpoints, excepted endpoints
     - 63,430, 10,792
     - 63,434, 10,782
   * - Placed cells
     - 74,061
     - 74,642
   * - IR drop
     - 0.100% (1.20 mV)
     - 0.157% (1.88 mV)
   * - Hold-buffer share
     - 1.87% (1,387)
     - 2.31% (1,730)

Not checked
-----------

The verdicts above read the bench of 3fec860. The bench of run 35 was not run
inside this ``make signoff``; it ran alone (run 35) and in the record runs
above. ``make signoff-release`` was not run, and neither stepping was signed
off at the release bars. The strict antenna deck's SRAM gate names are by the
nearest pin and were not traced.
