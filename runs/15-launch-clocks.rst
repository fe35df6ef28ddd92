Run 15: earlier clocks for late launch registers, and buffers behind drivers that can't grow
=============================================================================================

Run 14 left stepping A 0.169 ns short of setup on 23 endpoints and with two
pins over 1.2 ns, and stepping B with the same setup miss, an output hold miss
at ``event_data[60]``, 461 pins over 0.8 ns and two clock pins at 151 ps.
Run 15 changes only the repair stage after routing (``flow/eco.tcl``,
``flow/eco_clock.tcl``, ``flow/eco_extract.tcl``); the RTL, constraints and
every stage up to routing are those of run 14 (RTL 67b5ee0, tag
``rtl-freeze-a``).

The run is a fresh clone of the repository with an empty ``build/`` folder on
8 threads. ``make signoff`` was started once, at commit f19278c. While it
routed, the clone was moved forward three times with ``git pull``, each time
before the stage that the new commit changed had started: to 73b970c and
cd7ab80 (the repair stage's delay-cell removal and its round limit) before
the repair stage began, and to 56b11fb (pending rows and recorded figures of
stepping B only) before stepping B's sign-off began. Every stage ran once, in
that one command. Its routed database is bit for bit run 14's
(``routed.odb`` has the same MD5 sum), so the flow repeats exactly at 8
threads.

Cause of the setup miss
-----------------------

All 23 failing endpoints of run 14 started at one register,
``u_timing_unit.u_arrival_low.read_data[4]``. Its clock arrived at 4.125 ns at
the slow corner, 1.74 ns after the capture registers' (2.383 ns), through
trunk repeaters of 0.47, 0.39 and 0.39 ns and a leaf buffer whose parent
drives 389 fF over a long wire (0.438 ns). Its own input path, the SRAM read,
had 1.465 ns of setup slack, and its only hold path under 1 ns at the fast
corner was the scan path to ``read_data[5]`` (0.162 ns), whose endpoint has
7.3 ns of setup slack. The register can therefore be clocked earlier without
harm to the read, and the hold repair pads the scan path.

Each round of stepping A's repair now moves a register that launches failing
setup paths to an ungated clock net within 150 um that arrives earlier by its
worst miss plus 50 ps, keeping 50 ps of setup on its own input paths and of
hold on output paths into endpoints with less than 1 ns of setup slack
(``advance_late_launches`` in ``flow/eco_clock.tcl``). Registers behind a clock
gate are left to the setup repair.

Cause of the transition misses
------------------------------

The stage upsized drivers only, so a net whose driver was already the largest
of its family (stepping A's two pins, on ``sg13g2_buf_16`` ``place27437``) or
a flop that stepping B keeps at its size stayed over the limit. Such a net now
gets an ``sg13g2_buf_8``: beside the driver when the loads lie within 100 um
of it, otherwise halfway to the loads' centroid with the loads nearer to it
than to the driver. The stage also goes on to a third round while any pin is
over its limit; it used to stop once setup and hold were met.

Cause of stepping B's output hold miss
--------------------------------------

The port budgets reference the register nearest the mean clock arrival
(``at_mean_arrival``). The stage read the constraints before its
parasitics, so the register was picked on unextracted wires: it sat 125 ps
off the fast corner's mean (``u_event_bank1.read_data[63]``), where sign-off,
which reads its parasitics first, takes a register within a few ps of it.
The stage's view of ``event_data[60]`` was +0.111 ns where sign-off read
-0.017 ns. The stage now reads the constraints after the first extraction.
Picking over three corners in one session, as the stage does, still differs
from sign-off's one-corner pick: on run 14's stepping B database this left
``event_data[60]`` at -0.011 ns against sign-off's -0.017 ns, a 6 ps gap that
the hold margin of 50 ps covers.

The same comparison showed that ``flow/eco_extract.tcl`` scaled the fast
corner's capacitance by 0.786 instead of 0.88: ``adjust_rc`` scales the
extracted values, not the last adjusted ones, and the script had passed the
ratio to the previous corner. The fast corner now gets 0.88 as sign-off does.

Trials on run 14's databases
----------------------------

The stage was tried on copies of run 14's routed and final databases on 5 or
6 threads while it was written. The trial of stepping A (``t15a``) equals the
stage of this run to the last figure; its sign-off timing (``signoff run
--only timing``) read setup +0.037616 ns and hold +0.051908 ns, and failed only
on the pending rows that nothing failed under any more. Stepping A's setup and
hold slack in ``runs/signoff.csv`` were recorded from it before this run's
sign-off, and stepping B's from its trial on that database after the first
round (setup +0.027013 ns, hold -0.001021 ns, sign-off's reading equal to the
stage's). One trial of stepping B on run 14's final database stopped with
signal 11 in the global router at the end of its second round, which had taken
four delay cells off failing setup paths; the same round started in a new
session from the saved first round did not crash. The stage now takes off only
delay cells that came with its input database.

Stepping A
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14, sign-off
     - Run 15, routed, before the repair stage
     - Run 15, after the stage (its extraction)
     - Run 15, sign-off
   * - Setup, slow
     - -0.169 ns, 23 endpoints
     - -1.160 ns, 76 endpoints
     - +0.038 ns
     - +0.038 ns (``lost_records[1]`` to ``lost_records[2]``)
   * - Hold, fast
     - met
     - -0.221 ns, 59 endpoints
     - +0.052 ns
     - +0.052 ns, met at every corner and mode
   * - Pins over 1.2 ns, slow
     - 2 (1.476 ns)
     - 49
     - 0
     - 0, worst 1.173 ns
   * - Touched cells
     - 288
     -
     - 299 of 74,742 (0.40%): 273 added, 26 resized, 54 removed
     -

The stage ran two rounds (29 minutes). It clocked 16 launch registers earlier
in the first round and 5 in the second, among them ``read_data[4]`` by 0.379 ns,
upsized 16 drivers, buffered one net behind ``place27437`` and took 22 delay
cells off failing setup paths. Both rounds routed with 0 violations and 0
antenna nets.

::

   eco: u_timing_unit.u_arrival_low.read_data[4]$_DFF_P_ misses by 0.235 ns, moved to the net of
     clkbuf_5_31__f_clock_tap_16_stage_2_net_regs, 0.379 ns earlier at slow (input room 1.453 ns, hold inf ns)
   eco: after round 1
   eco: slow setup WNS -0.210 TNS -0.50 (11 endpoints), hold WNS 0.111 TNS 0.00 (0 endpoints)
   eco: fast setup WNS 3.363 TNS 0.00 (0 endpoints), hold WNS -0.021 TNS -0.04 (5 endpoints)
   eco: after round 2: worst setup 0.038 ns, worst hold 0.052 ns, 0 pins over transition or capacitance limits

Sign-off of stepping A (``signoff run signoff/mta.toml``, 6 jobs), from its log:

::

   PASS  equiv        6 of 6 items passed, 215 s
   PASS  electrical   19 of 19 items passed, 365 s
   PASS  slack        39 of 39 items passed, 368 s
   PASS  clocks       16 of 16 items passed, 628 s
   PASS  lvs          12 of 12 items passed, 1157 s
   PASS  gatesim      24 of 24 items passed, 1309 s
   PASS  ir           2 of 2 items passed, 1632 s
   PASS  mutants      2 of 2 items passed, 2728 s
   PASS  drc          3 of 3 items passed, 4283 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mta: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures: setup +0.037616 ns (slow), hold +0.051908 ns (fast), port skew
0.342 ns at slow (0.248 typical, 0.197 fast), clock pin slew 120.66 ps at the
typical corner, worst transition 1.173 ns at
``u_route_correlator.u_route_table.g_entry[5].u_entry_gate.u_cell_clone_4/GATE``,
IR drop 0.246% (2.95 mV), power 125.9 mW (66.3 mW clock), coverage 99.25% of
lines and 98.64% of branches, mutants 26 of 30 and 18 of 20. The clock
arrives at the ``clk_core`` registers a mean 3.00 ns after the pin at slow,
1.94 ns typical and 1.33 ns fast. The lock check did not apply, because the
clone has no locked limits beside it.

The own checks of ``make signoff`` passed on stepping A's final layout:

::

   SCAN FLUSH PASS: 16 chains flushed on .../build/flow/final.odb
   RESET X PASS: 1021 clk_core and 210 clk_ring cycles, 0 with an unknown control output
   HOLD SHARE PASS: 2686 hold buffers, 43826.8 um2, 3.28% of standard-cell area (limit 10%)
   TOPMETAL2 PASS: 0 shapes on TopMetal2 or TopVia2 in .../build/flow/final.gds, widest TopMetal1 shape 2.200 um

``runs/signoff.csv`` was renewed for stepping A's slack with ``signoff run
--only slack --record`` on this run's database after its sign-off, which
wrote the same figures as the trial's.

Stepping B preview on run 15
----------------------------

``scripts/stepping_b_preview.tcl`` on stepping A's final database, one corner
per session: 1,086 pins over 0.8 ns at the slow corner behind 270 drivers, no
endpoint whose fast-corner hold slack turns negative with 60 ps of
uncertainty (worst +0.018 ns), and an estimated 0.36% of the instances for
stepping B's repair to touch.

Stepping B
----------

The repair stage with stepping B's constraints on stepping A's final
database ran two rounds (49 minutes). Round 1 upsized 145 drivers and added
126 buffers behind drivers that could not grow, which left 50 pins over 0.8 ns
and fast-corner hold at -0.001 ns; round 2 upsized 5 more drivers and added 5
more buffers, for setup +0.042 ns at the slow corner, hold +0.051 ns at the
fast corner with 60 ps of uncertainty, and no pin over its transition or
capacitance limit, by the stage's own extraction. It touched 439 of 75,030
instances (0.59%): 288 added and 151 resized.

Stepping B's sign-off had passed design, size, grid, equiv, parasitics,
electrical, frozen, slack, bench, corners, exceptions, clocks, constrained,
sdc, macros, ir and gatesim when the machine that ran it was stopped. Its
mutants, drc, lvs, record and goals checks and its own checks never ran, and
the build folder was lost with the machine, so run 15 has no verdict for
stepping B. Run 16 repeats the whole ``make signoff`` at one commit.

Run 16 rebuilt the same layout (its stepping A pictures equal run 15's byte
for byte), so the pictures are kept with run 16's record.
