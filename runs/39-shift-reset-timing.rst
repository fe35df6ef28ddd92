Run 39: the reset pins and CAN receive lines timed in the shift mode
=====================================================================

Run 39 is ``make signoff NUM_CORES=8`` in a fresh clone of commit a3a0305
with an empty ``build/``, an empty home and the locked limits beside the
checkout. It ran from 15:31 to 21:32 (6 h 0 min), with the two record
runs below beside it for about an hour each. The RTL is frozen at 0f07b1c and the bench is
run 35's. Against release 1.5 (run 38) only the constraints changed, in
commit d0d2e88.

The miss
--------

The specification's limits give every port in the ``shift`` mode an input
budget of 0 to 18 ns. Up to release 1.5 the constraints gave ``rst_core_n``
and ``rst_ring_n`` an input delay of 0 ns in every mode, kept them and
``can_rx[15:0]`` among the asynchronous inputs in every mode, bounded them by
``set_max_delay`` of one core period from 0 ns (40 ns in ``shift``), and
removed every hold-type check from them by ``set_false_path -hold``. In
``test_mode`` each reset pin drives the asynchronous reset of every flop of
its domain and the data input of the port-stage flops directly, so in
``shift`` the reset pins reached every flop with no input budget and no
removal or hold check. The plan and the two ``shift`` crossing entries of the
sign-off configuration said that they were timed as inputs with the shift
budget.

The mend (d0d2e88)
------------------

- ``constraints/mta_common.sdc`` declares the asynchronous inputs and their
  ``set_max_delay`` only outside the ``shift`` mode, and the
  ``set_false_path -hold`` on them only in the ``func`` mode.
- ``constraints/mta_ports.sdc`` gives, in ``shift``, ``rst_core_n`` and
  ``can_rx[*]`` an input delay of 18 ns late and 0 ns early from the mean
  ``clk_core`` arrival at their registers, and ``rst_ring_n`` the same from
  the mean ``clk_ring`` arrival. In the other modes they keep 0 ns.
- The flow's SDC (``mta_flow.sdc``) keeps the hold checks on the reset pins
  and CAN receive lines with the functional periods and budgets, so that the
  flow's hold repair meets them.
- The ``shift`` crossing entries of ``signoff/mta.toml`` and
  ``signoff/mta_b.toml`` say that the shift mode times each reset pin as an
  input with the 18 ns budget from its domain's mean clock arrival, with
  recovery and removal checked from 0 ns.

No other input of the ``shift`` mode was outside the budget: ``scan_en``,
``scan_in[*]`` and the functional inputs already had 0 to 18 ns, and
``test_mode`` is held by case analysis.

The test that fails before the mend
-----------------------------------

The sign-off command's slack check ran on run 39's stepping A database twice:
once with the constraints of release 1.5 (commit 6bf6bf4, ``signoff run
signoff/mta.toml --only slack`` with the flow folder of run 39, own
``--out``), and once inside run 39's ``make signoff`` with those of d0d2e88.
Rows of the ``shift`` timing tables (``timing/shift/CORNER/sta.tsv``) that
start at the reset pins or the CAN receive lines:

.. list-table:: ``shift`` mode, stepping A, slack in ns
   :header-rows: 1

   * - Check, from
     - Release 1.5 constraints: slow / typical / fast
     - d0d2e88: slow / typical / fast
   * - Removal, ``rst_core_n`` (5,089 endpoints)
     - no path
     - +0.803 / +0.491 / +0.309
   * - Removal, ``rst_ring_n`` (17 endpoints)
     - no path
     - +1.797 / +1.060 / +0.611
   * - Hold, ``rst_core_n`` to the reset synchronizer's first stage
     - no path
     - +1.046 / +0.637 / +0.415
   * - Hold, ``rst_ring_n`` to the reset synchronizer's first stage
     - no path
     - +0.454 / +0.235 / +0.109
   * - Hold, ``can_rx[*]`` (16 endpoints)
     - no path
     - +0.357 / +0.234 / +0.160
   * - Recovery, ``rst_core_n``
     - +32.883 / +35.551 / +37.095 (bound of 40 ns from 0 ns)
     - +17.125 / +18.888 / +19.877
   * - Recovery, ``rst_ring_n``
     - +35.591 / +37.322 / +38.337
     - +18.644 / +19.872 / +20.598
   * - Setup, ``rst_core_n`` (port-stage flops)
     - +32.642 / +35.459 / +37.078
     - +17.137 / +18.969 / +20.033

With the old constraints the slack check has 39 items and none is a removal
item of the ``shift`` mode; with d0d2e88 it has 42, the three new ones being
``removal/shift/CORNER``, all passed. The worst removal path at the fast
corner runs from ``rst_core_n`` through the test-mode reset mux to
``g_can[3].u_can_rx.u_frame_decoder.count[7]``.

Stepping B, with 60 ps of hold uncertainty, reads in the ``shift`` mode:
removal +0.790 / +0.476 / +0.290 ns from ``rst_core_n`` and +1.355 / +0.794 /
+0.469 ns from ``rst_ring_n``; hold +1.049 / +0.630 / +0.401 ns and
+0.387 / +0.189 / +0.072 ns into the two reset synchronizers and +0.340 /
+0.215 / +0.140 ns from ``can_rx``; recovery +17.088 ns from ``rst_core_n``
and +19.070 ns from ``rst_ring_n`` at the slow corner (slow / typical /
fast).

The flow
--------

The flow now repairs hold on the reset and CAN receive paths too, so its
figures moved a little from run 38's:

.. list-table:: ``clk_core`` at the slow corner, stepping A
   :header-rows: 1

   * - Stage
     - Run 39
     - Run 38 (release 1.5)
   * - Clock-tree stage: mean arrival, port registers from the mean
     - 2.669 ns, 0.399 ns (1 over 0.30 ns)
     - the same
   * - Clock-tree repair: hold buffers
     - 1,084 (1.48% of the standard-cell area)
     - 1,077
   * - Clock balance on the global routes: every register, port registers
     - 0.720 ns (0 over 0.75 ns), 0.277 ns after moving 4 port registers
     - 0.708 ns, 0.274 ns
   * - Timing repair on the global routes
     - 383 cells added (239 of them hold buffers)
     - not in run 38's record
   * - Detailed routing
     - 0 violations, 0 antenna nets
     - the same
   * - Routed and extracted, before the repair stage: every register, port registers
     - 0.781 ns (0 over 0.9 ns), 0.320 ns (0 over 0.35 ns)
     - 0.832 ns, 0.331 ns
   * - Repair stage, before: setup, hold
     - -0.275 ns on 7 endpoints, -0.033 ns on 6 endpoints
     - -0.173 ns on 5 endpoints
   * - Repair stage: moves
     - 0 SRAM clock pins, 0 port registers, 0 gates or registers for the
       shift mode; 4 launch registers clocked earlier, 25 drivers sized up,
       3 buffers added, in one round
     - 0, 0, 0; 7 launch registers
   * - Repair stage, after: setup, fast hold
     - +0.049 ns, +0.050 ns
     - +0.0625 ns, +0.0504 ns

.. image:: 39-routed.png

Sign-off
--------

Both steppings passed every check of the sign-off command but the record::

   SIGNOFF FAIL mta (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL mta_b (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The record failed on the same two items in each (14 of 16 passed)::

   excepted_endpoints 372, recorded as 10792 (within 0.02)
   max_delays_ns 8.333, recorded as 48.333 (within 0.967)

Both follow from the new constraints: the asynchronous inputs and their
``set_max_delay`` no longer stand in the ``shift`` mode. Every other figure
lay within its 2% of release 1.5's record. ``signoff run signoff/mta.toml``
and ``signoff/mta_b.toml`` with ``--record --only
bench,size,placement,routing,parasitics,power,slack,constrained,exceptions,record``
on run 39's databases (``-D flow=`` its build folder, own ``--out``, 2 or 3
jobs) then wrote ``runs/signoff.csv``. The same runs without ``--record``,
reading the renewed file, gave ``PASS record 15 of 15 items`` in each
stepping. No whole sign-off run with the renewed record was made.

Every own check passed::

   SCAN FLUSH PASS: 16 chains flushed on .../build/flow/final.odb
   RESET X PASS: 1021 clk_core and 210 clk_ring cycles, 0 with an unknown control output
   HOLD SHARE PASS: 1391 hold buffers, 22714.5 um2, 1.87% of standard-cell area (limit 10%)
   TOPMETAL2 PASS: 0 shapes on TopMetal2 or TopVia2 in .../build/flow/final.gds, widest TopMetal1 shape 2.200 um
   CAN GATING LOCKSTEP PASS: all outputs and the receive path equal in each of 20019153 cycles
   clock group 16.130 mW, reference 16.130 mW (-0.000%)
   STRICT ANTENNA PASS: no gate over 220, 2 between 200 and 220
   ECO CHANGES PASS: touched 500 of 74070 instances, 0.68% (limit 5%), 0 SRAM or register changes
   CLOCK WIRING PASS: 3122 clock nets, each with the same pins, wire segments and vias in both steppings
   HOLD SHARE PASS: 1459 hold buffers, 23817.6 um2, 1.95% of standard-cell area (limit 10%)
   SCAN FLUSH PASS: 16 chains flushed on .../build/flow/b/final.odb
   RESET X PASS: 1021 clk_core and 210 clk_ring cycles, 0 with an unknown control output
   TOPMETAL2 PASS: 0 shapes on TopMetal2 or TopVia2 in .../build/flow/b/final.gds, widest TopMetal1 shape 2.200 um
   clock group 16.139 mW, reference 16.139 mW (-0.000%)
   STRICT ANTENNA PASS: no gate over 220, 0 between 200 and 220

The last eight lines are stepping B's. Stepping A's gates between 200 and 220
are the SRAM input of ``u_timing_unit.u_jitter`` (204.0, named by the
nearest pin, not traced) and ``place26875/A`` (200.4).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Stepping A
     - Stepping B
   * - Setup at the slow corner
     - +0.049 ns
     - +0.0035 ns
   * - Hold at the fast corner (40 / 60 ps), output hold
     - +0.050 ns, +0.145 ns
     - +0.047 ns, +0.130 ns
   * - Worst transition at the slow corner
     - no pin over 1.2 ns
     - 0.791 ns at ``_189851_/A2`` (8.9 ps under 0.8 ns)
   * - Port skew, functional / shift, slow corner
     - 0.319 / 0.782 ns
     - 0.312 / 0.761 ns
   * - Clock pin slew at typical
     - 133.5 ps
     - 140.4 ps
   * - Mean insertion, ``clk_core`` slow / typical / fast
     - 2.727 / 1.735 / 1.165 ns
     - 2.721 / 1.730 / 1.162 ns
   * - Power, clock group (typical, workload)
     - 61.15 mW, 16.13 mW
     - 61.18 mW, 16.14 mW
   * - IR drop
     - 0.104% (1.25 mV)
     - 0.102% (1.22 mV)
   * - Bench, gate-level bench
     - 16 of 16 (49 s, over the advised 40 s), 24 of 24
     - 16 of 16 (45 s), 24 of 24
   * - Mutants over all modules, in control logic
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Lines, branches
     - 99.2%, 98.4%
     - 99.2%, 98.4%

Stepping B's repair stage ran four rounds and ended with setup +0.003 ns on
its own extraction after the fourth, where release 1.5 read +0.092 ns at
sign-off. The setup margin of 3.5 ps and the transition margin of 8.9 ps are
met but small, and their cause was not traced.

Not checked
-----------

No whole sign-off run read the renewed record, so neither stepping has
``SIGNOFF PASS`` in one run at these constraints. ``signoff run --release``
was not run. The DRC check notes that density was not checked and that the
SRAMs are black boxes. The machine was loaded throughout (the flow, the two
record runs and the release 1.5 slack run shared 15 cores), so times are not
those of a quiet machine.
