Run 18: strict antenna check, SRAM diodes before routing, scan enable in shift
=============================================================================

Run 18 is a set of trials on run 16's databases (commit 56b11fb's build),
made while the changes of commits bc03e2b to 52d9bef were written. None of
them is signed off; run 19 rebuilds both steppings with the changes.

Strict antenna check on run 16's GDS
------------------------------------

``scripts/strict_antenna.sh`` on stepping A's final GDS of run 16, with its
final database for the names, one KLayout thread, 1,286 s for the deck:

::

   strict antenna: 18 gates flagged in 74 report items
   strict antenna: within the allowance of 220: u_timing_unit.u_jitter.u_macro/B_ADDR[5] (macro gate, nearest pin, not traced) 215.5 (Ant.b_Metal4, gate at 911.470,553.550)
   strict antenna: within the allowance of 220: u_timing_unit.u_jitter.u_macro/A_ADDR[2] (macro gate, nearest pin, not traced) 205.4 (Ant.b_Metal4, gate at 938.500,553.550)
   strict antenna: within the allowance of 220: u_timing_unit.u_jitter.u_macro/B_ADDR[6] (macro gate, nearest pin, not traced) 204.0 (Ant.b_Metal4, gate at 884.950,553.550)
   strict antenna: within the allowance of 220: u_timing_unit.u_counts.u_macro/B_ADDR[6] (macro gate, nearest pin, not traced) 203.5 (Ant.b_Metal4, gate at 884.950,185.660)
   strict antenna: within the allowance of 220: hold32696/A 202.3 (Ant.b_Metal3, gate at 1856.780,1128.995)
   strict antenna: over 220: u_timing_unit.u_jitter.u_macro/A_ADDR[5] (macro gate, nearest pin, not traced) 271.1 (Ant.b_Metal4, gate at 914.530,553.550)
   strict antenna: over 220: u_timing_unit.u_arrival_high.u_macro/B_ADDR[2] (macro gate, nearest pin, not traced) 236.8 (Ant.b_Metal4, gate at 2379.340,191.920)
   strict antenna: over 220: u_timing_unit.u_arrival_low.u_macro/B_ADDR[2] (macro gate, nearest pin, not traced) 228.0 (Ant.b_Metal4, gate at 2379.340,551.525)
   strict antenna: over 220: u_timing_unit.u_arrival_high.u_macro/B_ADDR[6] (macro gate, nearest pin, not traced) 223.6 (Ant.b_Metal4, gate at 2376.790,187.260)
   STRICT ANTENNA FAIL: 4 gates over 220, 5 between 200 and 220

The check fails on this bad input, with the ratios of run 17's hand run. The
pin names of the macro gates are wrong: a gate inside an SRAM lies in the
macro's own circuit, about 50 um from the pin edge, and the check names the
input pin nearest to it along the edge, marked as not traced. Run 17 traced
the same gates through the macro's layout to ``A_ADDR[4]`` of ``u_jitter``,
``B_ADDR[6]`` and ``B_ADDR[8]`` of ``u_arrival_high``, ``B_ADDR[7]`` of
``u_arrival_low``, ``B_ADDR[4]``, ``A_ADDR[7]`` and ``B_ADDR[8]`` of
``u_jitter`` and ``B_ADDR[8]`` of ``u_counts``. Standard-cell gates are named
by their own input pin.

The self-test (``scripts/strict_antenna_selftest.sh``) fed written reports to
the check: a gate at 230.5 gave FAIL, one at 210 gave PASS with the gate
listed, and a report without the cumulative rules, a report cut off after
300 bytes and a missing report each gave FAIL.

Scan enable in the shift mode
-----------------------------

``signoff run signoff/mta.toml --only timing`` on run 16's database, with
``constraints/mta_shift.sdc`` holding only ``test_mode`` by case analysis:
hold failed in ``shift`` at every corner (-0.511 ns typical, -0.421 ns fast;
317 endpoints at the fast corner), every failing path from ``scan_en``
referenced to ``clk_ring``'s mean arrival into a ``clk_core`` register's scan
enable. The two trees' registers see the clock about 1.9 ns apart at the slow
corner, and the flow's constraints had false paths on those pairings, so the
flow never repaired them. Setup and the pairings within one clock passed.

Cutting the two pairings in the shift mode instead (``set_false_path -from``
one clock ``-through scan_en -to`` the other) failed ``constrained`` (no
bound on the paths to 10,338 scan enable pins between the clocks) and ``exceptions`` (both matched no
path in the sign-off timer's census). The constraints therefore keep every
pairing in ``shift``, and the flow's constraints keep them for the hold
repair, with ``set_max_delay 40`` from ``scan_en`` to both clocks' registers
in place of the setup edges that the two functional periods, which have no
common multiple, would give (the timer picked edges 199.99 and 200 ns, a
-24.96 ns miss). On run 16's final database with an estimate of the wires,
the bound left 16.72 ns of setup slack on ``scan_en`` at the slow corner.

With these constraints, ``signoff run --only sdc,constrained,exceptions
--record`` on run 16's databases renewed the endpoint and exception counts of
``runs/signoff.csv`` (``timed_endpoints`` 53,036 to 63,374 in stepping A and
53,044 to 63,382 in stepping B, since ``shift`` now times the scan enables;
``exceptions`` 10 to 9, one case analysis fewer); the slack figures were not
renewed.

SRAM diodes in the global-route stage
-------------------------------------

``flow/global_route.tcl`` on run 16's clock-tree database (8 threads):

- The rule placed 855 diodes beside the 857 SRAM inputs that logic drives;
  two pins had a diode on their net within reach. None of the 3,023 tied
  pins needed one (their nets reach 57 um). Legalization moved cells by up to
  44.7 um.
- With a reach of 30 um, the check after the stage's timing repairs found
  four pins without a diode (route bank 1's data pins), and the stage
  stopped. With 100 um (commit 52d9bef) the stage placed 844 diodes and 2
  more after its repairs, and every pin was covered.
- Global routing had no overflow (24.00% usage against run 16's 24.11%).
  The antenna repair placed 193 and then 9 diodes, as in run 16.

The repair stage on run 16's routed database
--------------------------------------------

``flow/eco.tcl`` (stepping A, 4 threads, 38.1 minutes) on run 16's routed
database, which has no SRAM diodes yet, so that round 1 placed 830 of them
and round 2 one more, all routed with the changed nets (1,332 and 59 nets,
no route violation, no antenna net left). It ran to the transition limit
less 30 ps:

::

   eco: transition limit 1.200 ns, repaired to 1.170 ns
   eco: after round 2: worst setup 0.021 ns, worst hold 0.051 ns, 0 pins over transition or capacitance limits
   eco: touched 1144 of 75578 cells (1.51%): 1109 added, 35 resized, 0 moved; 54 removed
   eco: slow pins within 100 ps of the 1.200 ns transition limit: 61 (0 under 10 ps, 0 under 20 ps, 0 under 30 ps, 0 under 50 ps, 61 under 100 ps)
   eco: slow   1.1462 ns at _131828_/A, 53.8 ps under the limit

Its hold repair cleared the ``scan_en`` pairings with the rest: 856 hold
endpoints in round 1 took 134 delay cells. The touched count is mostly the
diodes, which a full build places before routing.

Release build, first stages
---------------------------

Run 19's placed database has run 16's MD5 sum
(``284222d2e6f8f8e096f581ea70f1e72d``): the flow's new scan-control
constraints change nothing before the clock tree. The clock-tree stage's hold
repair then took 1,552 delay cells (1.94% of the cell area) against run 16's
1,548, and ended at the same slack.
