Run 36: clock taps and gate clones on one side of a macro
=========================================================

In the shift mode every ``clk_core`` register is a port register, held within
1.2 ns of the mean clock arrival. Release 1.4 (run 34) met that only in the
repair stage after routing: 172 registers were more than 0.9 ns from the mean
on the extracted routes, and the stage moved 5 clock gates and 126 registers
(32 new buffers) to mend them, which cost stepping A setup slack (+0.016 ns
against run 33's +0.060 ns). Run 36 moves the cause into the clock-tree stage
and the check into the clock balance on the global routes. Every trial
started from run 34's placed database and ran at 4 threads, with the flow of
commit 2b9a3a9 for the kept variant.

Cause
-----

A clock wire cannot cross an SRAM, since the macros block Metal1 to Metal4.
A sink whose two L-shaped paths from its driver both cross a macro is reached
by a detour that the placement's wire estimate does not see. In run 34's tree
9 of the 32 taps had such sinks, 1,118 registers in all. Taps 25, 28 and 31
each drove about 315 registers on both sides of the arrival stack or the event
banks, because the tap groups were cut at the weighted median along the long
side of their spread and the tap stood at the centroid, on the macro's edge.
The tree builder then clustered the correlator table's entry gate clones from
both sides into one net (``clknet_0_clock_tap_25_stage_2_net``, five clones 185
to 453 um from the driver). Five gates also had registers behind a macro from
their own clone (19 registers), because a gate's registers are cut only where
they spread over 400 um.

Changes
-------

* A tap group whose halves leave registers behind a macro from their centroid
  is cut at the median across the short side, or else along a macro edge that
  leaves each half at least 40% of the registers. A tap that still has such
  registers moves to the sink position that leaves the fewest.
* A gate's registers are first cut along a macro edge where they lie on both
  sides of it, with at least 4 registers on each side.
* A clock pin does not climb its tree where the pruning that follows would
  leave a tap's chain without a load.
* The timing repair after the tree runs in a session of its own
  (``flow/cts_repair.tcl``), with the tree's settings and shared procedures in
  ``flow/clock_tree.tcl``.
* The clock balance on the global routes reports every ``clk_core`` register
  and moves late gates, then single registers, to within 0.75 ns of the mean
  for the shift mode before it moves the port registers.

With the cuts at a least share of 40%, no tap and one gate register is left
behind a macro. At 45%, four taps kept 287 registers behind one. The taps then hold
183 to 407 registers (run 34: 283 to 359). At 30% (trial t1) they came out so
uneven that one tap fitted only its chain of three ``sg13g2_buf_16``, and
after the gates had climbed the tap chains stayed up to 0.583 ns from one
delay (port registers 0.770 ns from the mean, 223 over 0.30 ns).

The repair session
~~~~~~~~~~~~~~~~~~

Trials t3 to t8 stopped in the stage's first ``repair_design``, with signal 11
in ``rsz::RepairDesign::repairDriver`` or, after
``sta::network_changed_non_sdc``, with::

   [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.

The database saved just before it repaired cleanly when read in a new session.
The resizer lists the drivers during the tree builder's clock net repair, and
only its own edits mark that list stale, so the buffers that the script
deletes afterwards (pruned branches, the first trunk) stay on it. Run 34 had
the same stale list and did not stop, which was chance. The stage now saves
``cts_tree.odb`` and repairs in a new session.

Dummy loads
~~~~~~~~~~~

Without the tree builder's dummy loads (``-dont_use_dummy_load``) the stage
first stopped in the second tap tuning on a deleted net, as in run 31. Gates of
taps 0, 1 and 10 climbed into their tap chains, and with no dummy load to keep
the abandoned branches loaded, the pruning removed the tap stages whose nets
the tuning looks up. The climb check above prevents that. Trial t12 then ran
without dummy loads to the end of the clock balance. It needed 168 register
moves for the shift mode and left 27 clock nets with a register clock pin over
135 ps at the typical corner (t11 with dummy loads: none moved, 1 net), so the
dummy loads stay.

Results
-------

Clock-tree stage estimate at the slow corner, then the clock balance on the
global routes with the fitted clock wire values:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 34
     - t11 (kept)
     - t12 (no dummy loads)
   * - Taps with registers behind a macro
     - 9 (1,118 registers)
     - 0
     - 0
   * - Tap spread, trunk balanced on all registers
     - 0.440 ns
     - 0.278 ns
     - 0.523 ns
   * - Mean clock arrival
     - 3.065 ns
     - 2.669 ns
     - 2.692 ns
   * - Port registers, worst from the mean (stage)
     - 0.307 ns, 3 over 0.30
     - 0.399 ns, 1 over
     - 0.405 ns, 5 over
   * - Setup slack after the stage
     - +0.087 ns
     - +0.096 ns
     - +0.102 ns
   * - Hold buffers
     - 991 (1.35%)
     - 1,077 (1.47%)
     - 1,370 (1.87%)
   * - Clock power, stage estimate at typical
     - 19.0 mW
     - 18.6 mW
     - not read
   * - Every register on the global routes, before the balance
     - 0.911 ns, 180 over 0.75
     - 0.708 ns, 0 over
     - 0.755 ns, 6 over
   * - Shift-mode moves in the balance
     - not run (trial t0: 4 gates, 143 registers)
     - none
     - 168 registers
   * - Every register after the balance
     - not run (t0: 0.799 ns, 243 over)
     - 0.717 ns, 0 over
     - 0.686 ns, 0 over
   * - Port registers after the balance
     - 0.281 ns, 0 over 0.30
     - 0.304 ns, 2 over
     - 0.299 ns, 0 over
   * - Clock nets over 135 ps at typical after the balance
     - not recorded
     - 1
     - 27

Trials t0 and t0b ran only the new balance step on run 34's tree. Its moves
oscillated: 0.911 ns went to 0.799 ns with 243 registers over 0.75 ns (t0),
and with the step after the leaf splits and in two passes, to 0.909 ns with
15 over and 67 slow clock nets (t0b). The balance cannot make up for the
tree's detours, which is why the fix is in the tree.

The registers farthest from the mean in t11 are the map's read and key
registers on tap 11 between the map macros (``u_id_map.key_e1[7]`` and
``u_map_way3.read_data[*]``, 0.717 ns), a whole tap late.

Routed and repaired
-------------------

t11 was routed at 8 threads from its balanced database (global routing 11
min, detailed routing 16 min, 0 violations, 0 antenna nets left after one
antenna round) and stepping A's repair stage ran on it. On the extracted
routes before the repair stage every ``clk_core`` register was within
0.824 ns of the mean and every port register within 0.321 ns::

   eco: clk_core port registers 302, offset from the mean arrival slow 0.321 ns (0 over 0.35), typ 0.222 ns (0 over 0.35), fast 0.172 ns (0 over 0.35)
   eco: clk_core registers 10033, offset from the mean arrival slow 0.824 ns (0 over 0.90), typ 0.526 ns (0 over 0.90), fast 0.343 ns (0 over 0.90)
   eco: clock gates moved for the shift mode: 0
   eco: registers moved for the shift mode: 0

.. list-table::
   :header-rows: 1

   * - Repair stage of stepping A
     - Run 34
     - t11
   * - Every register from the mean, before the stage
     - 1.206 ns, 172 over 0.9
     - 0.824 ns, 0 over
   * - Port registers from the mean, before the stage
     - 0.435 ns, 1 over 0.35
     - 0.321 ns, 0 over
   * - Shift-mode moves
     - 5 gates, 126 registers, 32 buffers
     - none
   * - Port registers moved
     - 0 (1 found no better net)
     - 0
   * - SRAM clock pins moved
     - 1
     - 1 (one more found no net in reach)
   * - Launch registers clocked earlier
     - 7
     - 7
   * - Setup slack before the stage
     - -0.047 ns
     - -0.182 ns (6 endpoints, ``u_id_map.entry_e3[*]``)
   * - Setup slack after the stage's rounds
     - +0.016 ns
     - +0.053 ns
   * - Hold slack after the rounds, fast corner
     - +0.051 ns
     - +0.050 ns

The stage then stopped on its own clock pin slew check at the typical corner::

   eco: after repair: clock pin slew at typical worst 258.0 ps at u_id_map.u_map_way3.u_macro/A_CLK, 1 of 10163 pins over 150 ps
   Error: eco.tcl, 508 1 clock pins over 150.0 ps at typical after repair

The map way's read clock pin was not traced further in this run. The launch
registers that the stage clocked earlier (``u_id_map.entry_e3[*]``) joined
clock nets of taps 21 and 23 beside the map column, and the SRAM pin's net is
the first place to look. With the stage stopped, no final database, no
sign-off and no stepping B were made from this tree.

The clock balance had moved that pin (``u_id_map.u_map_way3.u_macro/A_CLK``)
to ``clknet_4_8__leaf_clock_tap_15_stage_2_net_regs``, whose driver stands at
y 1418 um on the far side of ``u_map_way0`` from the pin at y 1142 um, so the
wire goes round the macro. The SRAM clock lead now skips a net whose driver
is behind a macro from the pin (commit after 42f4022). On t11's tree (trial
t13) the pin then finds no net in reach and stays at 3.406 ns against 3.188 ns
for its earliest read register, and the balance ends with the port registers
at 0.274 ns (0 over 0.30) and every register at 0.708 ns on the global routes.
T13 was then routed at 8 threads and stepping A's repair stage ran to its
end::

   eco: clk_core port registers 302, offset from the mean arrival slow 0.331 ns (0 over 0.35), typ 0.229 ns (0 over 0.35), fast 0.190 ns (0 over 0.35)
   eco: clk_core registers 10033, offset from the mean arrival slow 0.832 ns (0 over 0.90), typ 0.515 ns (0 over 0.90), fast 0.330 ns (0 over 0.90)
   eco: clock gates moved for the shift mode: 0
   eco: registers moved for the shift mode: 0
   eco: after round 2: worst setup 0.063 ns, worst hold 0.050 ns, 0 pins over transition or capacitance limits, 0 over the constraints
   eco: after repair: clock pin slew at typical worst 132.6 ps at u_event_arbiter.data[18]$_DFF_P_/CLK, 0 of 10163 pins over 150 ps

Before the stage every register read 0.832 ns and the port registers 0.331 ns
from the mean, the stage moved no gate, no register and no SRAM clock pin,
and setup after it is +0.063 ns (run 34: +0.016 ns). These are the stage's
own figures, not sign-off's. No final database, sign-off or stepping B was
made from t13.

.. image:: 36-routed.png

Not checked
-----------

The trials judged each variant at the clock-tree stage and on the global
routes of the clock balance. Only t11 was routed in detail, and its repair
stage stopped on the clock pin slew of one SRAM, so setup slack after the
stage (+0.053 ns) stays short of the +0.060 ns aimed at. With the SRAM clock
lead change (t13) the stage ran to its end at +0.063 ns, by its own figures. Neither stepping was signed off on this tree, stepping B was
not run, and ``runs/signoff.csv`` was not renewed. Only t13's repair stage ran
with the change.
