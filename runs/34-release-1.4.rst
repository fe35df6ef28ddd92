Run 34: release 1.4, both steppings from a fresh clone
======================================================

Run 34 is ``make signoff NUM_CORES=8`` in a fresh clone of commit f7a8db3
with an empty ``build/``, an empty home and the locked limits beside the
checkout. It started at 15:06 and ended at 20:07, 5 h 01 min on 8 threads
with the two steppings' sign-off side by side. Against run 33 (6ffc92c) it
changes only the repair stage after routing: stepping A's stage now holds
every ``clk_core`` register, not only the port registers of the functional
mode, within 0.9 ns of the mean clock arrival, and the repair rounds run up
to six and stop from the fourth once no pin is over the constraint. Every
stage before the repair stage gave run 33's figures again (clock-tree stage,
clock balance, global and detailed routing).

::

   SIGNOFF FAIL mta (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, levels, faults
   fail excepted_endpoints: 10782, recorded as 10806 (within 0.02)
   SIGNOFF OPEN mta_b (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

With the record renewed from this run (below), a second sign-off run of
stepping A gave ``SIGNOFF OPEN`` with 29 checks passed.

.. image:: 34-routed.png

The shift-mode port skew
------------------------

In the shift mode ``scan_en`` reaches every scan flop, so all 10,033
``clk_core`` registers are port registers, held within 1.2 ns of the mean
(3% of the 40 ns shift period). Run 33 missed that at 1.2097 ns: the
correlator table's ``stamp`` registers behind entry gate clones, whose clock
nets span 300 to 450 um round the arrival stack (for example
``clkbuf_1_0__f_clock_tap_25_stage_2_net``, 0.34 pF, six gate clones from
160 to 380 um from their driver), and ``taken_stamp_e4[13]`` behind two
stacked leaf splits.

The repair stage now measures every register on the extracted routes
(``lead_late_gates`` and ``balance_port_registers`` in
``flow/eco_clock.tcl``). A clock gate with a register more than 0.9 ns from
the mean moves its clock input to an ungated clock net within 150 um, one gate
a net; registers still over 0.9 ns then move as port registers do, to a net
of their own clock port and gate, with a new buffer fed from up to 240 um
where no net in reach serves. From the stage's log:

::

   eco: clk_core registers 10033, offset from the mean arrival slow 1.206 ns (172 over 0.90), typ 0.858 ns (0 over 0.90), fast 0.648 ns (0 over 0.90)
   eco: clock gates moved for the shift mode: 5
   eco: moved 126 port registers to other clock nets, added 32 buffers where no net in reach came within the limit, removed 41 cells left without a register, 0 registers found no better net
   eco: estimated offset after the moves slow 0.982 ns (2 over 0.90), typ 0.708 ns (0 over 0.90), fast 0.554 ns (0 over 0.90)

Eleven of the sixteen gates over the limit found no unused ungated net within
150 um that clocks them earlier, so most of the work fell to the register
moves. The sign-off command then read:

.. list-table::
   :header-rows: 1

   * - Shift mode, ``clk_core``, every register
     - Run 34, stepping A
     - Run 34, stepping B
     - Run 33, stepping A
   * - Slow corner
     - 0.904 ns (``u_route_table.stamp[209]``), 0 of 10,033 over 1.2 ns
     - 0.898 ns
     - 1.2097 ns, 1 over
   * - Typical corner
     - 0.656 ns
     - 0.654 ns
     - not recorded
   * - Fast corner
     - 0.499 ns
     - 0.498 ns
     - not recorded

Before the release, the same stage ran as a trial with 6 threads on run 33's
routed database and gave the same moves and 0.904 ns on its own extraction.
The cause stays in the clock-tree stage, which clusters the entry gate clones
into nets that cross the arrival stack, and in the balance stage, which does
not measure non-port registers: on fresh global routes of run 33's balanced
database every register read within 1.111 ns of the mean, where the
extraction read 1.206 ns.

Clock figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure, ``clk_core`` at the slow corner
     - Run 34
     - Run 28
   * - Clock-tree stage, placement estimate, port registers
     - 0.307 ns, 3 over 0.30 ns, mean insertion 3.065 ns
     - 0.283 ns, 0 over, mean 3.294 ns
   * - Clock balance stage, global routes, port registers
     - 0.876 ns (6 over 0.30) before, 0.281 ns (0 over) after 6 moves
     - no such stage
   * - Routed and extracted, before the repair stage, port registers
     - 0.435 ns, 1 over 0.35 ns
     - 0.539 ns, 88 over
   * - Routed and extracted, before the repair stage, every register
     - 1.206 ns, 172 over 0.9 ns
     - not measured
   * - Repair stage: port registers moved, SRAM clock pins moved, leaves split or sized, launch registers clocked earlier
     - 0 (1 found no better net), 1, 4 in round 1 (3 split, 1 sized) and 6 sized in round 2, 7 (5 and 2)
     - 88, 4, 25, 7
   * - Repair stage, shift mode: clock gates moved, registers moved, buffers added
     - 5, 126, 32 (41 cells removed)
     - no such step
   * - Stepping A after repair: setup, fast hold, cells touched
     - +0.016 ns, +0.051 ns, 337 (314 added, 23 resized, 43 removed)
     - +0.042 ns, +0.044 ns, 207
   * - Sign-off, stepping A: port skew in the functional mode, slow / typical / fast
     - 0.279 / 0.218 / 0.201 ns
     - 0.352 / 0.245 / 0.185 ns
   * - Sign-off, stepping A: clock pin slew at the typical corner, mean insertion slow / typical / fast
     - 134.8 ps; 3.065 / 1.951 / 1.311 ns
     - 131.8 ps; 3.26 / 2.09 / 1.42 ns

The port registers' target of 0.35 ns before the repair stage is missed by one
register (0.435 ns), as in run 33. Stepping A's setup slack fell from +0.060
ns in run 33 to +0.016 ns, on the path from ``u_id_map.entry_e3[8]`` to
``u_route_correlator.taken_stamp_e4[13]``, the register that the shift-mode
step clocks earlier.

Stepping A
----------

Every check of the sign-off command passed but the record, with mutants open
on their pending row: setup +0.016 ns at the slow corner, hold +0.051 ns at
the fast corner in both modes, output hold +0.137 ns, shift setup +7.215 ns,
no pin over the transition limits, IR drop 0.157%, DRC and LVS clean. The
record failed on the excepted endpoints alone (10,782 against 10,806). The
own checks passed:

::

   SCAN FLUSH PASS: 16 chains flushed on .../build/flow/final.odb
   RESET X PASS: 1021 clk_core and 210 clk_ring cycles, 0 with an unknown control output
   HOLD SHARE PASS: 1730 hold buffers, 28250.2 um2, 2.31% of standard-cell area (limit 10%)
   TOPMETAL2 PASS: 0 shapes on TopMetal2 or TopVia2 in .../build/flow/final.gds, widest TopMetal1 shape 2.200 um
   CAN GATING LOCKSTEP PASS: all outputs and the receive path equal in each of 20019153 cycles
   STRICT ANTENNA PASS: no gate over 220, 1 between 200 and 220
   clock group 17.415 mW, reference 17.415 mW (-0.000%)

The gate between 200 and 220 is ``hold30174/A`` at 201.9 on Metal2. The power
report reads 62.54 mW at the typical corner with the workload's activity,
17.415 mW of it in the clock group.

Stepping B
----------

Stepping B's repair stage ran five rounds with every clock wire held and set
aside around each incremental global route, and stopped after the fifth,
once no pin was at or over 0.8 ns:

.. list-table::
   :header-rows: 1

   * - After round
     - Worst setup (ns)
     - Worst hold (ns)
     - Pins over the working limit of 0.77 ns, or over capacitance
     - Pins at 0.8 ns or over, to the report's two decimals
   * - 2
     - -0.128
     - +0.038
     - 110
     - 67
   * - 3
     - +0.082
     - +0.050
     - 43
     - 22
   * - 4
     - +0.051
     - +0.049
     - 14
     - 11
   * - 5
     - +0.066
     - +0.048
     - 2
     - 0

The setup miss after round 2 came from delay cells that its hold repair had
put on a setup path, which round 3 took off again. The stage touched 545 of
75,001 cells (0.73%: 347 added, 198 resized, 2 removed, none moved).

Stepping B is ``SIGNOFF OPEN``: every check passed, the record, ``frozen``
and equivalence to the RTL of 0f07b1c included, and mutants stay open on
their pending row. Setup +0.066 ns at the slow corner, hold +0.048 ns at the
fast corner, output hold +0.117 ns, no pin over 0.8 ns (worst ``_124543_/A``
0.778 ns), port skew 0.278 ns in the functional mode and 0.898 ns in the
shift mode at the slow corner, clock pin slew 142.5 ps against 134.8 ps in
stepping A (the neighbour coupling of held clock wires, run 32). Its own
checks passed:

::

   ECO CHANGES PASS: touched 547 of 74656 instances, 0.73% (limit 5%), 0 SRAM or register changes
   CLOCK WIRING PASS: 3196 clock nets, each with the same pins, wire segments and vias in both steppings
   HOLD SHARE PASS: 1785 hold buffers, 29126.6 um2, 2.37% of standard-cell area (limit 10%)
   SCAN FLUSH PASS: 16 chains flushed on .../build/flow/b/final.odb
   RESET X PASS: 1021 clk_core and 210 clk_ring cycles, 0 with an unknown control output
   TOPMETAL2 PASS: 0 shapes on TopMetal2 or TopVia2 in .../build/flow/b/final.gds, widest TopMetal1 shape 2.200 um
   STRICT ANTENNA PASS: no gate over 220, 0 between 200 and 220
   clock group 17.441 mW, reference 17.441 mW (-0.000%)

The record
----------

Stepping A's sign-off failed the record, because the layout's figures moved
from run 28's (excepted endpoints, setup slack, power, wire length). Once
stepping A's sign-off had ended, ``signoff run ... --record`` ran in the same
clone on each stepping's databases with only the checks that give the
recorded figures (bench, size, placement, routing, parasitics, power, slack,
constrained, exceptions), and wrote the 14 figures of each stepping to
``runs/signoff.csv``:

::

   figures: ... cell_area_um2=1.2227e+06 wire_length_um=4.6683e+06 power_mw=62.538 period_ns=8.333 setup_slack_ns=0.016107 hold_slack_ns=0.050935 timed_endpoints=63434 exceptions=9 excepted_endpoints=10782 max_delays_ns=48.333
   figures: ... cell_area_um2=1.2298e+06 wire_length_um=4.6539e+06 power_mw=62.574 period_ns=8.333 setup_slack_ns=0.066217 hold_slack_ns=0.047998 timed_endpoints=63434 exceptions=9 excepted_endpoints=10782 max_delays_ns=48.333

Stepping B's sign-off, still running then, read the renewed file at its end
and passed the record, so no second run of stepping B was made. A second
plain ``signoff run signoff/mta.toml`` of stepping A in the same clone, with
its own ``--out``, passed the record:

::

   SIGNOFF OPEN mta (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Not run or not done
-------------------

- No stepping is ``SIGNOFF PASS``: the mutant check stays open at 25 of 30
  in both on its pending row, with each survivor's reason (run 30).
- The port registers' target of 0.35 ns on the extracted routes before the
  repair stage is missed by one register (0.435 ns).
- The clock-tree and balance stages still leave the shift mode's outliers to
  the repair stage (1.206 ns before it). The gate step found an unused net
  for 5 of 16 late gates; a new buffer beside a late gate, as the register
  step has, was not written.
- Stepping B's clock pin slew rises from 134.8 to 142.5 ps against stepping
  A with every clock wire kept; the coupling of data wires beside held clock
  wires (run 32) is not addressed.
- A trial of stepping B's stage on the trial's stepping A was stopped after
  its third round, when the release run reached the same stage; its first
  three rounds gave the release run's figures.
