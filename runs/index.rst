Runs
====

Each run that decided something has a record in this folder. Slack is in ns at
the slow corner (setup) and the fast corner (hold), with scan flops, 5% OCV and
the specification's uncertainty. Before the clock tree, clocks are ideal and
hold is not yet repaired. Area is the standard-cell area at the floorplan, with scan flops and tie cells, without
the 1.788 mm2 of macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (mm2)
   * - `01 <01-trial-synthesis.rst>`_
     - f9c021d, correlator depth 24
     - Global placement
     - -0.109
     - -0.38
     - -0.203
     - not routed
     - not routed
     - 1.102
   * - `02 <02-depth-16-placement.rst>`_
     - c7d6d79, correlator depth 16
     - Global placement
     - -0.312
     - -1.11
     - -0.215
     - not routed
     - not routed
     - 1.029
   * - `03 <03-fresh-clone.rst>`_
     - 39d55af, depth 16
     - Global placement (CI, fresh clone)
     - -0.082
     - -0.30
     - -0.193
     - not routed
     - not routed
     - 1.035
   * - `04 <04-first-route.rst>`_
     - 39d55af, depth 16
     - Detailed route, stopped in antenna repair
     - -1.201 (global route)
     - -275.9
     - -0.726
     - 0
     - 0 router violations
     - 1.259 after the clock trees
   * - `05 <05-routed.rst>`_
     - 39d55af, depth 16
     - Routed, GDS written
     - -2.662 (extracted)
     - -127.8
     - -0.473
     - 0
     - 0 router violations, 0 antenna nets
     - 1.259 after the clock trees
   * - `06 <06-signoff-run05.rst>`_
     - 39d55af, depth 16
     - Whole sign-off on the database of run 05
     - -3.279 (sign-off)
     - -303.4
     - -0.407
     - 0
     - 0 (DRC deck), LVS clean
     - 1.315 routed
   * - `07 <07-seeded-placement.rst>`_
     - f1f4d85, depth 16
     - Global route, stopped on one overflowing gap after repair
     - -3.813 (global route, before repair)
     - -614.0
     - -0.436
     - 0 before repair, 1 after
     - not routed
     - 1.258 after the clock trees
   * - `08 <08-routed-signoff.rst>`_
     - f1f4d85, depth 16 (frozen)
     - Routed, GDS, whole sign-off
     - -0.851 (sign-off)
     - -41.3
     - -0.181
     - 0
     - 0 (DRC deck), LVS clean
     - 1.260 after the clock trees
   * - `09 <09-repair-margins.rst>`_
     - f1f4d85, depth 16 (frozen)
     - Routed, GDS, whole sign-off
     - -0.667 (sign-off)
     - -10.1
     - -0.085
     - 0
     - 0 (DRC deck), LVS clean
     - 1.280 after the clock trees
   * - `10 <10-floorplan-trial.rst>`_
     - f1f4d85, depth 16 (frozen)
     - Global route (trial of the data-flow floorplan)
     - -0.124 (global routes, repaired)
     - not recorded
     - -1.021 (hold repair stopped)
     - 0
     - not routed
     - 1.269 after the clock trees
   * - 11
     - 9994e41 and d8a6e4a (time base copies, hard synchronization)
     - Global route, stopped during hold repair once run 12 started
     - -0.047 (global routes, setup repaired)
     - not recorded
     - not recorded
     - 0
     - not routed
     - not recorded
   * - `12 <12-routed-signoff.rst>`_
     - e8b7046, depth 16 (frozen)
     - Routed, GDS, whole sign-off
     - -1.125 (sign-off)
     - -87.6
     - -0.129
     - 0
     - see the record
     - 1.315 after the clock trees
   * - `13 <13-calibrated-parasitics.rst>`_
     - e8b7046, depth 16 (frozen)
     - Routed, GDS, sign-off of timing and layout; stepping B on run 12
     - -0.193 (sign-off)
     - -0.44
     - -0.443
     - 0
     - not run (routing check passed)
     - 1.313 after the clock trees
   * - `14 <14-repair-stage.rst>`_
     - 67b5ee0, depth 16 (frozen)
     - Fresh clone, make signoff: routed, repair stage, GDS, whole sign-off of both steppings
     - -0.169 (sign-off)
     - -1.54
     - met
     - 0
     - clean
     - 1.308 after the clock trees
   * - `15 <15-launch-clocks.rst>`_
     - 67b5ee0, depth 16 (frozen)
     - Fresh clone, make signoff: routed, repair stage with earlier launch clocks, whole sign-off of both steppings; stepping A SIGNOFF PASS, stepping B without a verdict (machine stopped during its sign-off)
     - +0.038 (sign-off)
     - 0
     - +0.052
     - 0
     - clean
     - 1.308 after the clock trees
   * - `16 <16-release.rst>`_
     - 67b5ee0, depth 16 (frozen)
     - Fresh clone at 56b11fb, make signoff of both steppings: SIGNOFF PASS for stepping A and stepping B
     - +0.038 (A), +0.043 (B)
     - 0
     - +0.052 (A), +0.051 (B, 60 ps)
     - 0
     - clean
     - 1.308 after the clock trees
   * - `17 <17-sram-diodes-trial.rst>`_
     - 67b5ee0, depth 16 (frozen)
     - Trial on run 16's routed database: repair stage with diodes beside SRAM address pins, final GDS and the strict antenna deck (not signed off)
     - +0.051 (stage)
     - 0
     - +0.029 (stage)
     - 0
     - not run
     - 1.308 after the clock trees
   * - `18 <18-antenna-scan-trials.rst>`_
     - 67b5ee0, depth 16 (frozen)
     - Trials on run 16's databases: strict antenna check (fails, 4 gates over 220), scan enable in shift, SRAM diodes in the global-route stage, repair stage with a transition margin (not signed off)
     - +0.021 (stage)
     - 0
     - +0.051 (stage)
     - 0
     - not run
     - 1.308 after the clock trees
   * - `19 <19-release-build.rst>`_
     - 67b5ee0, depth 16 (frozen)
     - Fresh clone at 52d9bef, make signoff: SRAM diodes before routing, routed, repair stage with the transition margin, both steppings' views; stepping A's sign-off failed crossings in shift (configuration) and was stopped, stepping B's stopped as it started
     - +0.040 (A stage), +0.017 (B stage)
     - 0
     - +0.051 (A stage), +0.052 (B stage, 60 ps)
     - 0
     - not run in this run
     - 1.308 after the clock trees
   * - `20, 21 <20-release.rst>`_
     - 67b5ee0, depth 16 (frozen)
     - Sign-off of run 19's build in its clone at 3207224 (every check but record passed) and at 4387033
     - +0.040 (A), +0.017 (B)
     - 0
     - +0.051 (A), +0.052 (B, 60 ps)
     - 0
     - clean
     - 1.308 after the clock trees
   * - `22 <22-fresh-release.rst>`_
     - 67b5ee0, depth 16 (frozen)
     - Fresh clone at 8599e3c, one make signoff: both steppings rebuilt, SIGNOFF PASS for both, every own check and the strict deck passed; databases equal to run 19's
     - +0.040 (A), +0.017 (B)
     - 0
     - +0.051 (A), +0.052 (B, 60 ps)
     - 0
     - clean
     - 1.308 after the clock trees
   * - `23 <23-clock-power-breakdown.rst>`_
     - 67b5ee0, depth 16 (frozen)
     - Clock power breakdown of run 22's final databases: 66.141 mW of clock group, 3,169 of 3,209 clock buffers at ``sg13g2_buf_16``
     - as run 22
     - as run 22
     - as run 22
     - as run 22
     - as run 22
     - 1.308 after the clock trees
   * - `24 <24-clock-tree-trials.rst>`_
     - 67b5ee0 and the gated CAN receivers of 0f07b1c
     - Sixteen clock-tree trials at four threads, two routed globally; the tree of 2d488b2 (trial 16) puts the port registers within 0.365 ns of the mean before routing, with every clock pin under 150 ps
     - not judged (after the clock trees only)
     - not judged
     - not judged
     - 0 (trials 4 and 12)
     - not routed
     - not measured
   * - `25 <25-gated-layout.rst>`_
     - 0f07b1c, gated CAN receivers
     - Fresh clone at 2d488b2, make signoff: routed, both repair stages; stepping A SIGNOFF FAIL (clock pin slew 265 ps, record), clock group 17.689 mW and total 62.795 mW with the workload; stepping B's sign-off not finished
     - +0.058 (A stage)
     - 0
     - +0.042 (A)
     - 0
     - clean
     - 1.196 after the clock trees
   * - `26 <26-repair-stage-trial.rst>`_
     - 0f07b1c, gated CAN receivers
     - Stepping A's repair stage on run 25's routed database with leaf sizing after the clock moves: no clock pin over 150 ps at the typical corner (133.1 ps)
     - +0.117 (A stage)
     - 0
     - +0.050 (A stage)
     - 0
     - not checked
     - as run 25
   * - `27 <27-stepping-b-repair-trial.rst>`_
     - 0f07b1c, gated CAN receivers
     - Stepping B's repair stage on run 25's stepping A final database with a buffer at slow input ports and a fourth round: no pin over 0.8 ns (0.7699 ns worst)
     - +0.096 (B stage)
     - 0
     - +0.051 (B stage)
     - 0
     - not checked
     - as run 25
   * - `28 <28-release-1.3.rst>`_
     - 0f07b1c, gated CAN receivers
     - Release 1.3, ``make signoff`` in a fresh clone of 85df47c: both steppings pass every check but the mutants (open) and the record (renewed from this run); clock group 17.5 mW
     - +0.042 (A), +0.056 (B)
     - 0
     - +0.044 (A), +0.051 (B)
     - 0
     - clean
     - 1.197 after the clock trees
   * - `29 <29-clock-wire-fit.rst>`_
     - 0f07b1c, run 28's databases
     - Clock wire estimate against extraction: the trunk's detours around the SRAM rows and the routed wires' low resistance move the port registers from 0.283 to 0.555 ns; fitted clock wire and layer values
     - not run
     - not run
     - not run
     - not run
     - not run
     - as run 28
   * - `30 <30-mutant-survivors.rst>`_
     - 0f07b1c
     - Tests for the five surviving mutants: runs ``reset_ports`` and ``channel_enable`` (extra bench) and ``long_interval`` (by hand), formal checks in ``tests/proofs``; 25 of 30 caught, survivor 8 caught only by the 38.7 s run
     - not run
     - not run
     - not run
     - not run
     - not run
     - as run 28
   * - `31 <31-clock-balance-trials.rst>`_
     - 0f07b1c, run 28's placed and clock-tree databases
     - Clock tree variants judged on global routes; the clock balance stage on run 28's tree, routed and extracted, leaves the port registers 0.386 ns off the mean (2 over 0.35 ns, run 28: 88)
     - -0.193 (before the repair stage)
     - -0.53
     - -0.111 (before the repair stage)
     - 0
     - 0 (router)
     - as run 28
   * - `32 <32-stepping-b-clock-hold.rst>`_
     - 0f07b1c, run 28's stepping A
     - Stepping B's repair stage with every clock wire held; the clock wiring check fails on run 28's stepping B (42 of 3,202 clock nets rerouted)
     - see the record
     - see the record
     - see the record
     - not run
     - see the record
     - as run 28
   * - `33 <33-release-1.4-attempt.rst>`_
     - 6ffc92c, fresh clone
     - ``make signoff`` of both steppings; stepping A and stepping B ``SIGNOFF FAIL`` on the shift mode's port skew (1.2097 and 1.2078 ns against 1.2), stepping B also on 3 pins at 0.8102 ns, both on the record
     - +0.060 (A), +0.062 (B)
     - 0.00
     - +0.050 (A), +0.050 (B), fast corner, repair stage's own figures
     - 0
     - 0
     - 1.222 mm2 of standard cells (A)
   * - `34 <34-release-1.4.rst>`_
     - f7a8db3, fresh clone
     - ``make signoff`` of both steppings, release 1.4; the shift mode's port skew 0.904 ns against 1.2 (run 33: 1.2097), stepping B's repair stage stopped after five rounds with no pin over 0.8 ns; stepping A ``SIGNOFF OPEN`` once the record was renewed, stepping B ``SIGNOFF OPEN``, mutants open in both
     - +0.016 (A), +0.066 (B)
     - 0.00
     - +0.051 (A), +0.048 (B), fast corner
     - 0
     - 0
     - 1.223 mm2 of standard cells (A)
   * - `35 <35-bench-profile.rst>`_
     - 0f07b1c, bench only
     - Profile of the long idle stretch; queues waited on with event controls; the long-interval check at the end of ``deadline``, which catches survivor 8: mutants 26 of 30 by the design's own bench, twelve runs 41 to 43 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - as run 34
   * - `36 <36-clock-tree-sides.rst>`_
     - 0f07b1c, run 34's placement, flow of 2b9a3a9
     - Clock-tree trials with taps and gate clones on one side of a macro; t11 routed, stepping A's repair stage stopped on one SRAM clock pin at 258 ps at typical; every register 0.824 ns and port registers 0.321 ns from the mean before the stage (run 34: 1.206 and 0.435)
     - +0.053 (A, after the stage's rounds)
     - 0.00
     - +0.050 (A), fast corner, repair stage's own figure
     - 0
     - 0 (router)
     - as run 34
   * - `37 <37-release-1.5-trial.rst>`_
     - 0f07b1c, flow of 3fec860, fresh clone
     - Trial build of release 1.5's flow, both steppings to sign-off: every check passed but the record (power and excepted endpoints moved) and mutants (bench of 3fec860); repair stage moved no clock gate, register or SRAM pin; record renewed
     - +0.0625 (A), +0.0916 (B)
     - 0.00
     - +0.0504 (A), +0.0491 (B, 60 ps)
     - 0
     - 0
     - as run 34
   * - `38 <38-release-1.5.rst>`_
     - 0f07b1c, flow of 3fec860, bench of 27af454, 74997f5, fresh clone
     - ``make signoff`` of both steppings, release 1.5: ``SIGNOFF PASS`` for both with the record of run 37 and no pending row, every own check passing; ``signoff run --release`` on both databases; layout and figures repeat run 37 exactly
     - +0.0625 (A), +0.0916 (B)
     - 0.00
     - +0.0504 (A), +0.0491 (B, 60 ps)
     - 0
     - 0
     - as run 34
   * - `39 <39-shift-reset-timing.rst>`_
     - 0f07b1c, flow of a3a0305 (constraints of d0d2e88), bench of 27af454, fresh clone
     - ``make signoff`` of both steppings with the reset pins and CAN receive lines timed in the shift mode (18 ns budget, recovery, removal and hold): every check but the record passed in both steppings, every own check passed; the record failed on the excepted endpoints and the longest ``set_max_delay``, which the new constraints moved, and was renewed from this run
     - +0.049 (A), +0.0035 (B)
     - 0.00
     - +0.0502 (A), +0.0473 (B, 60 ps)
     - 0
     - 0
     - as run 34
   * - `40 <40-release-1.6.rst>`_
     - 0f07b1c, flow of a3a0305 (constraints of d0d2e88), bench of 27af454, fresh clone of 5aa2d32
     - Release 1.6: ``make signoff`` of both steppings with the renewed record, ``SIGNOFF PASS`` in both and every own check passed; the release bars passed in both; every figure equal to run 39's
     - +0.049 (A), +0.0035 (B)
     - 0.00
     - +0.0502 (A), +0.0473 (B, 60 ps)
     - 0
     - 0
     - as run 34
