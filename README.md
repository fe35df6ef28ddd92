# mta: message timing analyzer

`mta` is the message timing analyzer of a vehicle network test instrument ASIC.
Sixteen CAN FD receivers and two 1000BASE-T1 PDU streams feed one event
pipeline. A hashed ID map turns each frame header into one of 512 monitored
entries, a timing unit keeps each entry's arrival, period, tolerance, jitter
extremes and late and missing counts in SRAM, a route correlator measures
gateway latency, and late, missing and route records leave over a 64-bit
valid/ready link. The block is one flat level in IHP SG13G2 at 120 MHz with 14
SRAM macros. Stepping A is implemented first; stepping B tightens hold and
transition margins by an ECO on stepping A's routed database.

![Routed layout, run 22, the same picture as run 19's](runs/19-routed.png)

The L-shaped outline leaves the northeast notch to the host-interface
neighbor. The boxes are the SRAMs, arranged along the event pipeline: CAN
receivers in the west strip beside their pins, the map column and beside it
the correlator between its two route banks at the notch, the three timing
stacks along the south with the arrival stack nearest the correlator, and the
event banks at the southeast under the event pins.
`runs/19-final-units.png` colours the cells by unit.

## Status

Both steppings are signed off in release 1.2, commit 8599e3c (RTL of
67b5ee0). Run 22 is one `make signoff` in a fresh clone of that commit with
an empty `build/`, an empty home and the locked limits beside the checkout:
it rebuilt both steppings from the RTL in 3 h 47 min on 8 threads and gave
`SIGNOFF PASS` for both, with every own check and the strict antenna deck
passing. Its placed, routed and final databases have the MD5 sums of run 19,
which built the same flow inputs at 52d9bef, and its figures equal those of
runs 20 and 21, which signed that build off in run 19's clone.
`runs/22-fresh-release.rst` gives the details, and every figure below comes
from run 22 unless its source says otherwise.

### After release 1.2: clock power

Release 1.2 spends 66.1 of its 125.7 mW in the clock group of the power
report at the typical corner with the workload's activity (run 23, from run
22's databases with `make power-breakdown`). 3,169 of its 3,209 clock buffers
are `sg13g2_buf_16`, the leaf buffers alone take 36.0 mW, and 179 of each CAN
receiver's 190 registers on the channel clock load only on a time-quantum tick
or on the sample strobe. Two changes aim at the 46 mW that release 1.3 is to
meet, and neither is signed off yet:

- The CAN receivers clock their bit timing, decoder and counters through three
  more gates on the tick and the strobe (commits 42d6e7e and 0f07b1c, 2,864
  flops). `scripts/can_gating_lockstep.sh` runs them beside the receivers of
  release 1.2 for 20 million cycles and finds every output equal.
- The clock tree is sized for its load and balanced by arrival (commit
  2d488b2, `doc/plan.rst`). In its trial on the gated RTL (run 24, trial 16)
  the tree alone gave a mean insertion of 3.29 ns at the slow corner, every
  clock pin under 150 ps at the typical corner (138 ps), and 19.1 mW in the
  clock group with default activity against 60.0 mW for run 22's tree, but
  three port registers at up to 0.365 ns from the mean against the plan's
  300 ps.
`make signoff` now also runs the lockstep check and the power breakdown on
each stepping.

Run 25 built this RTL with the tree of 2d488b2 from a fresh clone and
routed it. Its repair stage closed stepping A at +0.058 ns of setup and
+0.043 ns of fast hold, and the sign-off command's power step, at the typical
corner with the workload's activity, gives 17.7 mW in the clock group and
62.8 mW in all (66.1 and 125.7 mW in run 22). Stepping A's sign-off fails
(`SIGNOFF FAIL`, 27 passed) on the clock pin slew, where 66 of 10,143 clock
pins are over 150 ps at the typical corner, up to 265 ps, because the repair
stage's clock moves hung buffers on the new small leaf buffers, and on the
record, whose figures are release 1.2's. Stepping B's repair stage left three
pins over 0.8 ns, and its sign-off had not finished at this commit.
`runs/25-gated-layout.rst` gives the details. The mutant check now draws a
survivor that the locked bench cannot catch (below), so that check stands on
the pending list.

### Release 1.2

Stepping A: `SIGNOFF PASS` with 30 checks passed, among them the lock, setup, hold and
output hold at every corner and mode, transition, capacitance, port skew,
clock pin slew, equivalence, gate-level simulation, bench, coverage, mutants,
IR, power, DRC, LVS and the record. The project's own checks passed on its
layout: scan flush, reset from an unknown start, hold-buffer share, no
TopMetal2, and the strict antenna deck.

Stepping B: `SIGNOFF PASS` with 31 checks passed, the same as stepping A's
plus `frozen` (ports, pins, pin order, outline, clock tree and logic of
stepping A's final database). Its own checks passed on its layout: touched
instances, hold-buffer share, scan flush, reset from an unknown start, no
TopMetal2 and the strict antenna deck.

Release 1.2 changed four things against release 1.1 (run 16), with the RTL
frozen:

- Every SRAM input that logic drives gets an antenna diode beside its pin
  before global routing, and again wherever a later repair splits its net
  (`flow/sram_diodes.tcl`; the rule is in the plan's section on antennas at
  the SRAM inputs). The SRAMs' own metal behind an input counts against the
  kit's antenna limit but not in OpenROAD's check, and in run 16 four SRAM
  address gates were over 220 under the kit's stricter deck. In run 22 no
  SRAM gate is flagged.
- `make signoff` runs that stricter deck on each stepping's GDS and fails on
  a gate over 220 (`scripts/strict_antenna.sh`). It failed on run 16's GDS
  (run 18).
- The shift mode holds only `test_mode` by case analysis, so `scan_en` is
  timed with its 18 ns budget, and the flow bounds the scan controls by the
  40 ns shift period in place of a five-cycle multicycle (41.7 ns).
- The repair stage after routing works to the transition limit less 30 ps
  and reports the pins nearest the limit.

| Target (specification) | Required | Measured | Source |
|---|---|---|---|
| `clk_core` setup at the slow corner | 8.333 ns, slack >= 0 | +0.040 ns | run 22 |
| Hold, 40 ps uncertainty | slack >= 0 | +0.051 ns at the fast corner, +0.083 typical, +0.109 slow, met in both modes, output hold met | run 22 |
| `scan_en` in shift, 18 ns budget, 40 ns period | slack >= 0 | met: shift setup +5.418 ns, hold +0.051 ns at the fast corner over all paths | run 22 |
| Throughput | >= 875 events per 1000 cycles | 875 | run 22, bench run `workload` |
| Max transition | 1.2 ns | no pin over, worst 1.156 ns at the slow corner (`_124189_/A`), 44 ps under | run 22 |
| Capacitance | Liberty's limits | no pin over | run 22 |
| Clock pin slew at the typical corner | 150 ps | 135.3 ps worst | run 22 |
| Skew at port registers | 0.5 ns from the mean | 0.341 ns at slow, 0.245 ns typical, 0.179 ns fast; no register over | run 22 |
| Hold buffers | < 10% of cell area | 2.91% (2,382 cells) | run 22, `make hold-share` |
| Antenna, kit's stricter deck | no gate over 220 | none over 220; one between 200 and 220 (`_189884_/B1`, 200.2); no SRAM gate flagged | run 22, `make strict-antenna` |
| No TopMetal2 shape | none | none, widest TopMetal1 shape 2.2 um | run 22, `make topmetal2` |
| Scan flush, reset from an unknown start | every chain, no unknown control output | 16 chains flushed on the final netlist; no unknown output in 1,021 cycles | run 22, `make scan-flush`, `make reset-x` |
| Starting utilization on the L | 53% | 53.16% | run 22 (placement equal to runs 16 and 19) |
| Outline | 6.57 to 6.64 mm2 | 3879.36 x 1710 um L, 6.63 mm2 bounding box | run 22 |
| Static IR drop | <= 3% per rail | 0.25% (3.0 mV), fed only where assumed chip TopMetal2 straps cross the block's straps | run 22 |
| Power (workload, typical corner) | reported | 125.7 mW, 66.1 mW of it in the clock | run 22 |
| DRC, LVS | clean | clean | run 22 |
| Size | about 32,000 cells, 14 SRAMs | 50,908 logic cells (105,940 out of synthesis with ABC's buffers); 14 SRAMs | run 22 |
| Correlator depth | 16 to 28 | 16 | run 02 |
| Bench coverage | 90% of lines and branches | 99.25% of lines, 98.64% of branches | run 22 |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 | run 22 |

Stepping B (margins 60 ps hold, 0.8 ns transition; `signoff/mta_b.toml`):

| Target (specification) | Required | Measured | Source |
|---|---|---|---|
| `clk_core` setup at the slow corner | 8.333 ns, slack >= 0 | +0.017 ns | run 22 |
| Hold, 60 ps uncertainty | slack >= 0 | +0.052 ns at the fast corner, +0.068 typical, +0.093 slow, met in both modes, output hold met | run 22 |
| Max transition | 0.8 ns | no pin over, worst 0.772 ns at the slow corner (`wire14219/A`), 28 ps under | run 22 |
| Capacitance | Liberty's limits | no pin over | run 22 |
| Clock pin slew at the typical corner | 150 ps | 138.7 ps worst | run 22 |
| Skew at port registers | 0.5 ns from the mean | 0.332 ns at slow | run 22 |
| Clock tree, SRAMs and flops | kept as in stepping A | kept: `frozen` passed, no flop or SRAM moved or resized | run 22, `make eco-changes` |
| Touched instances | <= 5% | 0.66% (499 of 75,187: 319 added, 180 resized) | run 22, `make eco-changes` |
| Hold buffers | < 10% of cell area | 2.97% (2,439 cells) | run 22, `make hold-share` |
| Antenna, kit's stricter deck | no gate over 220 | none over 220; one between 200 and 220 (`_189884_/B1`, 200.2) | run 22, `make strict-antenna` |
| No TopMetal2 shape, scan flush, reset from an unknown start | as stepping A | passed | run 22 |
| Static IR drop | <= 3% per rail | 0.25% (3.01 mV) | run 22 |
| Power (workload, typical corner) | reported | 125.8 mW, 66.2 mW of it in the clock | run 22 |
| DRC, LVS, equivalence to the frozen RTL | clean, equal | clean, equal | run 22 |

## Releases

| Release | Commit | Runs | Verdicts |
|---|---|---|---|
| 1.2 | 8599e3c | 22 (fresh clone); before it 19 to 21 in one clone at 52d9bef, 3207224 and 4387033 | Stepping A and stepping B `SIGNOFF PASS`; strict antenna deck: no gate over 220 |
| 1.1 | 56b11fb (ebb6c7e records it) | 16 (fresh clone) | Stepping A and stepping B `SIGNOFF PASS`; strict antenna deck, run by hand: four gates over 220 |
| 1.0 | 6e56c76 | 14 (fresh clone) | Stepping A `SIGNOFF FAIL` (setup -0.169 ns on 23 endpoints, two pins over 1.2 ns), stepping B `SIGNOFF FAIL` (the same setup miss, output hold -0.017 ns, 461 pins over 0.8 ns) |

Releases are named by commit hash. Tags (`v1.0`, `v1.1`) were set in some
working copies but do not survive a fresh checkout here, so the hashes are
what identifies a release.

## RTL freeze

Release 1.2 is built from the RTL frozen as it stands at commit 67b5ee0. The
RTL for release 1.3 is frozen at commit 0f07b1c, after two changes for clock
power whose reason is run 23's breakdown: the CAN receivers' new gates
(42d6e7e), and those gates moved beside the channel gate so that their
registers sit one gate below the clock tree (0f07b1c, for run 24's trial 7).

Release 1.2's freeze of 67b5ee0 has a correlator depth of 16.
The tag `rtl-freeze-a` marked it in working copies; the hash identifies it. Five changes followed the first freeze
(f1f4d85), each named with its reason in its commit: the time base gives each
consumer group a registered copy of the count (run 08's worst path), the CAN
receivers hard-synchronize at the FDF-to-res edge as ISO 11898-1 asks, the
correlator's latency saturation and the CAN bit timing lose their long
carries (the deepest paths of the synthesized netlist), and the correlator
table's state clock gate is enabled by the match request and the pending
retirement instead of the oldest-match logic (run 13's setup misses, all at
that enable). A later RTL change needs a reason from a report, a review or a
failing test, named in its commit.

## Using the repository

The project needs the installed tools of the `chip` machine: Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK
in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run signoff/mta.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the self-tests of the floorplan, CI and strict antenna checks |
| `make place` | Synthesis, floorplan, scan replacement, power grid, global placement and scan stitching into `build/flow` |
| `make ci-flow` | `make place` plus the CI checks, the floorplan check and the layout picture |
| `make cts`, `make route`, `make eco`, `make final` | Clock trees with timing repair, global and detailed routing, the repair stage on the routed database, and the final database, netlist, DEF, GDS, layout picture and unit map |
| `make power-sources` | Writes the IR feed points of `signoff/mta.power.toml` from the final database |
| `make views` | Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | Rebuilds both steppings to their GDS and views and writes the IR feed points, then runs, side by side, `signoff run signoff/mta.toml` with the project's own checks on stepping A (scan flush through every chain on the final netlist, reset from an unknown start, hold-buffer share, no TopMetal2 shape, strict antenna deck, the CAN gating lockstep check, the clock power breakdown) and the same for stepping B (`make signoff-b`) |
| `make power-breakdown`, `make power-breakdown-b` | The clock group of the power report at the typical corner with the workload's activity, by tree level, by unit and by how the registers load, from a finished sign-off run of the same database; fails where it does not reproduce the sign-off command's clock and sequential totals within 0.1% (`flow/power_breakdown.tcl`, `scripts/power_breakdown.py`) |
| `make can-gating-lockstep` | The CAN receivers with their clock gates beside the receivers before the gates (commit 1928f8b) in Verilator, 20 million cycles, every output and the signals between the submodules compared in each cycle; `make can-gating-lockstep-selftest` breaks one enable term in each of four copies and expects each to fail |
| `make strict-antenna GDS=... ANTENNA_DB=...` | The stricter copy of the kit's antenna deck, derived at run time in `build/scripts`, on a final GDS: fails on a gate over 220 and lists those between 200 and 220 by instance and pin (`scripts/strict_antenna.sh`) |
| `make eco-b`, `make views-b`, `make signoff-b` | Stepping B: the repair stage with `constraints/stepping_b.sdc` on stepping A's final database into `build/flow/b`, its views, and `signoff run signoff/mta_b.toml` with the own checks on its layout, including `make eco-changes` (no flop or SRAM moved, touched instances within 5%) |
| `make stepping-b-preview` | Pins over 0.8 ns and hold endpoints that 60 ps of uncertainty breaks, on stepping A's final database |
| `make signoff-selftest` | Shows each of the project's own checks failing on a bad input (the strict antenna check on written reports: one gate over 220, a report without the cumulative rules, a cut-off report and a missing one) |
| `make unit-cells` | Cell count of each unit |
| `signoff run signoff/mta.toml` | The whole sign-off |

`build/` is a link to a folder outside the checkout in a working copy, and a
plain folder in a fresh clone. Every stage reruns only when the content of its
inputs changes.

## Documents

- `doc/plan.rst`: the plan, with clocking, pipeline, memories, budgets and floorplan
- `doc/interface.rst`: the specification of ports, registers and behaviour
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the run table and a record of each run that decided something

## Open items

- Release 1.3 (clock power) is not signed off. In run 25 stepping A's
  sign-off failed the clock pin slew (66 pins over 150 ps, 265 ps worst) and
  the record, stepping B's repair stage left three pins over 0.8 ns
  (0.8125 ns worst), and stepping B's sign-off did not finish. The repair
  stage's clock moves (`flow/eco_clock.tcl`) pick a net by arrival and reach
  and never size the driver that they load, which overloaded leaves sized for
  their own load (`clock_eco_balance_2` on an `sg13g2_buf_1` leaf). The repair
  stage now sizes up slow leaves and looks for them again after the moves: on
  run 25's routed database no clock pin is over 150 ps at the typical corner
  (133.1 ps, run 26), but no sign-off has run on that result, and stepping
  B's three pins over 0.8 ns are not repaired.
- The tree meets its targets on the placement's parasitics, not on the
  extracted ones: in run 25 the port registers' offset grew from 0.365 ns at
  the clock-tree stage to 0.623 ns on the routed database (163 over 0.35 ns),
  and the repair stage still moved 163 port registers, 3 SRAM clock pins and
  5 launch registers (115, 2 and 15 in run 22). The tree is to be balanced
  again on the global routes, or its wire model fitted to the extracted clock
  nets.
- In the tree of commit 2d488b2 the buffer sized up for the SRAM clock pin of
  `u_event_bank0` is the last stage of a tap, which moved three port
  registers of that tap to 0.365 ns from the mean before routing (run 24,
  trial 16). The next commit gives such a pin a buffer of its own (trial 17:
  0.283 ns, none over 300 ps); no layout of that tree has been routed. The
  kept round of the trunk balance is not reproduced when it is laid again
  (0.602 ns of spread between the taps against 0.448 ns), and the tap chains
  reach one delay only within 0.27 ns.
- Free-running registers that load in under 5% of the workload's cycles and
  that no gate serves: 1,303 (run 23), among them `u_can_merge.can_header`
  (63), the four `u_event_buffer.queue` entries (160) and
  `u_core_station.can_group_data` (38). They are not gated.

- The strict antenna deck lists one gate between 200 and 220 in both
  steppings: `_189884_/B1` at 200.2 on Metal4, a standard cell's input. Such
  a gate stays: it is within the 220 that may stand, and its excess comes
  from the cell's own Metal1 (about 4), which OpenROAD's antenna check leaves
  out, on a net that the check reads under 200. Run 16's hold delay cell
  (`hold32696/A`, 202.3) is not flagged in release 1.2's layout, and the rule
  is the same for it.
- The strict antenna check names a gate inside an SRAM by the input pin
  nearest to it along the pin edge, marked as not traced; the gates lie
  about 50 um inside the macro, so that name can be wrong (run 18 shows it
  on run 16's GDS). No SRAM gate is flagged in release 1.2.
- Stepping A's worst transition is 1.156 ns against 1.2 ns (44 ps under), and stepping B's
  0.772 ns against 0.8 ns (28 ps under, at `wire14219/A`). The repair stage works to 30 ps under each
  limit; it reaches data nets only, and stepping B keeps the clock tree.
- Stepping A's setup closes only in the repair stage after routing, which
  in run 19 clocked 15 launch registers earlier (21 in run 16, among them the
  SRAM read register `u_timing_unit.u_arrival_low.read_data[4]` by
  0.379 ns). The cause lies in the clock tree: its trunk is balanced by
  length rather than load, so the branch to that register arrives 1.74 ns
  after the capture registers' (run 16). The tree stage alone leaves about
  0.7 ns of port skew at the slow corner once extracted (0.780 ns in
  run 19); the repair stage's clock steps moved 115 of the 302 port
  registers and two SRAM clock pins onto other clock nets of their own clock.
- The repair stage picks the port budgets' reference register over three
  corners in one session, where sign-off picks it at one corner. On run 14's
  stepping B database this read `event_data[60]`'s output hold 6 ps more
  optimistic than sign-off; the hold repair's 50 ps margin covers it.
- Mutants on the RTL of 0f07b1c: 25 of 30 over all modules against the bar of
  26, so `mta*:mutants:all` stands in `signoff/pending`. The new survivor 18
  holds one CAN receiver's tick gate open, which clocks its bit timing while
  the channel is disabled; with that change the lockstep check saw the bit
  timing's outputs to the decoder differ from cycle 13,024 and every port
  equal over 20 million cycles. The locked bench cannot grow in this release.
  A first version of the gates inside the bit timing and the frame decoder
  drew survivor `u_frame_decoder.ide` never reset, which no test sees because
  the field is written before it is read; that version was not kept, and the
  register is unchanged.
- Mutants of release 1.2: 26 of 30 over all modules (bar 26) and 18 of 20 in control logic,
  on the draw of run 14's RTL. The four survivors over all modules need a
  2^34-cycle timestamp, a jitter deviation of 2 to 4 million cycles (about
  26 ms of simulation, past the bench's 40 s), differ only in the first clock
  of a reset, or are equal by the RTL's structure (the RTR state's count).
  The control survivors are an idle read of a route bank and a register
  cleared at the first reset edge anyway.
- In RTL simulation from a random start in which the core logic reset starts
  low and never falls, Verilator never applies the asynchronous clear of the
  correlator table's valid bits, because their clock is gated during reset;
  13 of 300 such random starts then read a nonzero table occupancy. Hardware
  and the gate-level models clear on the reset level, and the sign-off runs
  from random starts are gate-level only.
- The block is about 50,000 logic cells at the smallest accepted correlator
  depth, against the 32,000 planned; the plan gives the reasons by unit.
- CI took 24 minutes in a fresh clone with an empty home (commit b60666e,
  "ci: 6 passed, 0 failed", with the mutant check open on its pending row),
  most of it in the mutants and the flow through global placement.
