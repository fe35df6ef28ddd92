Run 33: release 1.4 attempt, both steppings from a fresh clone
==============================================================

Run 33 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 6ffc92c
with an empty ``build/``, an empty home and the locked limits beside the
checkout, started at 07:52. It builds the RTL frozen at 0f07b1c with the
clock-tree stage that lays the trunk's kept round again (2ce188e), the clock
balance stage on global routes (616c7b0) and stepping B's repair stage with
held clock wires (2497d3b, 6ffc92c). Both verdicts are ``SIGNOFF FAIL``, so
run 33 is not a release.

::

   SIGNOFF FAIL mta (not signed off): 27 passed; failed: clocks, record; open: mutants
   fail port_skew/shift/slow_1p08V_125C/clk_core: 1.2097 ns (at most 1.2), u_route_correlator.taken_stamp_e4[13]$_DFF_P_/CLK at 4.288, mean 3.078; 1 of 10033 port registers over
   SIGNOFF FAIL mta_b (not signed off): 27 passed; failed: clocks, electrical, record; open: mutants
   fail slew/func/slow_1p08V_125C: 3 pins over; worst hold31566/A 0.8102 ns (at most 0.8), ANTENNA_290/A 0.8102 ns (at most 0.8)
   fail port_skew/shift/slow_1p08V_125C/clk_core: 1.2078 ns (at most 1.2), u_route_correlator.u_route_table.stamp[578]$_DFF_P_/CLK at 4.278, mean 3.07; 4 of 10033 port registers over

.. image:: 33-routed.png

Clock figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure, ``clk_core`` port registers at the slow corner
     - Run 33
     - Run 28
   * - Clock-tree stage, placement estimate
     - 0.307 ns, 3 over 0.30 ns, mean insertion 3.065 ns
     - 0.283 ns, 0 over, mean 3.294 ns
   * - Clock balance stage, global routes
     - 0.876 ns (6 over 0.30) before, 0.281 ns (0 over) after 6 moves
     - no such stage
   * - Routed and extracted, before the repair stage
     - 0.435 ns, 1 over 0.35 ns
     - 0.539 ns, 88 over
   * - Repair stage: port registers moved, SRAM clock pins moved, leaves split or sized, launch registers clocked earlier
     - 0 (1 found no better net), 1, 4 (3 split, 1 sized), 4 (2 in each round)
     - 88, 4, 25, 7
   * - Stepping A after repair: setup, fast hold, cells touched
     - +0.060 ns, +0.050 ns, 272 (254 added, 18 resized)
     - +0.042 ns, +0.044 ns, 207

The target of 0.35 ns before the repair stage is missed by one register
(0.435 ns), which found no better clock net in reach.

The shift-mode port skew
------------------------

In the shift mode ``scan_en`` reaches every scan flop, so every register of
``clk_core`` is a port register and must lie within 1.2 ns of the mean. In
run 33 172 registers lie more than 0.9 ns late and 101 more than 1.0 ns, 166
of them ``u_route_correlator.u_route_table.stamp`` bits behind the table's
entry gate clones. At ``stamp[588]`` the clock leaves
``clkbuf_1_0__f_clock_tap_25_stage_2_net`` at 3.53 ns and reaches the
gate clone ``g_entry[12].u_entry_gate.u_cell_clone_2`` through a long wire, so
its gated clock leaves at 4.07 ns and the register clocks at 4.48 ns. At
``taken_stamp_e4[13]`` two splits stack on one leaf: ``clock_split_25_2``
from the clock-tree stage and ``clock_eco_split_14``, which the balance
stage placed 280 um from its driver. The clock-tree stage read a latest
arrival of 3.488 ns (0.42 ns after the mean) on the placement's estimate, and
neither it nor the balance stage measures registers other than the port
registers of the functional mode. The fix needs the balance stage and the
repair stage to bring clock gates and split buffers whose registers lie far
from the mean onto earlier nets; it was not written in this session.

Stepping B
----------

Stepping B's repair stage ran four rounds with every clock wire held and set
aside around each incremental global route (3,192 clock wires each time). The
new check passed:

::

   CLOCK WIRING PASS: 3195 clock nets, each with the same pins, wire segments and vias in both steppings
   ECO CHANGES PASS: touched 534 of 74639 instances, 0.72% (limit 5%), 0 SRAM or register changes
   HOLD SHARE PASS: 1761 hold buffers, 28727.4 um2, 2.34% of standard-cell area (limit 10%)
   STRICT ANTENNA PASS: no gate over 220, 0 between 200 and 220

Its own clock pin slew check read 141.4 ps at the typical corner after the
last round (``u_id_map.stamp_e1[45]``). Three pins end at 0.8102 ns against
0.8 ns at the slow corner, a hold buffer's input and an antenna diode's, after
the fourth round, which is the stage's last. The stage checks its rounds
against its working limit of 0.77 ns on its own extraction, and after round 3
it still listed 39 pins over.

Not run or not done
-------------------

- ``runs/signoff.csv`` is not renewed: the record failed in both steppings
  (stepping A on excepted endpoints, 10,786 against 10,806), and the
  steppings failed other checks.
- Of ``make signoff``'s own checks only the sign-off command failed in each
  stepping: scan flush, reset from an unknown start, hold-buffer share, no
  TopMetal2, the strict antenna deck, the CAN gating lockstep and the power
  breakdown passed in stepping A (clock group 17.591 mW), and stepping B's
  own checks above passed.
- The README's target tables still hold run 28's figures; release 1.3 stays
  the latest release and 1.2 the last one signed off.
- The mutant check stays open at 25 of 30 on its pending row in both
  steppings.
