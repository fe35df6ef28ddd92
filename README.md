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

![Routed layout, run 40](runs/40-routed.png)

The L-shaped outline leaves the northeast notch to the host-interface
neighbor. The boxes are the SRAMs, arranged along the event pipeline: CAN
receivers in the west strip beside their pins, the map column and beside it
the correlator between its two route banks at the notch, the three timing
stacks along the south with the arrival stack nearest the correlator, and the
event banks at the southeast under the event pins.
`runs/34-final-units.png` colours the cells by unit.

## Status

Release 1.6 is commit 5aa2d32: both steppings are signed off. The figures of
this section come from run 40 (`runs/40-release-1.6.rst`), one
`make signoff NUM_CORES=8` in a fresh clone of 5aa2d32 with an empty
`build/`, an empty home and the locked limits beside the checkout, 7 h 02 min (05:14 to 12:16) on
8 threads. It rebuilt both steppings from the RTL frozen at 0f07b1c to their
GDS and views and gave:

    SIGNOFF PASS mta: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mta_b: 31 passed; not applicable: rebuilt, levels, faults
    sign-off: no check failed in either stepping, see the signoff verdicts above

The release bars, `signoff run --release` on each stepping's database in
the same clone (`make signoff-release-a` from 08:58 to 09:55 and
`make signoff-release-b` from 10:12 to 11:23, each into its own folder,
beside `make signoff`), gave `SIGNOFF PASS` for both steppings with the
same counts.

Closed:

- Every target of the two tables below is met in both steppings, the
  record (16 of 16 items), the lock and the mutant check included, with
  `signoff/pending` empty.
- Every own check passed in both steppings: scan flush, reset from an
  unknown start, hold-buffer share, no TopMetal2 shape, the strict antenna
  deck, the CAN gating lockstep check and the clock power breakdown, and in
  stepping B the ECO's touched instances and the clock wiring against
  stepping A.
- The shift mode times `rst_core_n`, `rst_ring_n` and `can_rx[15:0]` as
  inputs with the specification's shift budget of 0 to 18 ns from the mean
  clock arrival of their own domain, with recovery, removal, setup and hold
  checked (constraints of commit d0d2e88).

Open (details under *Open items*): stepping B's setup margin (3.5 ps) and
transition margin (8.9 ps) are small and their cause is not traced; the
bench takes over the 40 s that the sign-off command advises; four mutants
over all modules and three in control logic survive; the map ways' read
clock pins are later than their earliest read registers on the global
routes.

### Clock power

The CAN receivers clock their bit timing, decoder and counters through
three gates on the time-quantum tick and the sample strobe (commits 42d6e7e
and 0f07b1c). `make can-gating-lockstep` runs them beside the receivers
without those gates for 20 million cycles and finds every output equal. The
clock tree is sized for its load and balanced by arrival (commits 2d488b2
and b60666e, `doc/plan.rst`): leaves, taps and scripted buffers take the
smallest buffer that meets the slew, and the taps and trunk are balanced by
delay.

| Power, typical corner, workload activity, run 40 | Stepping A | Stepping B |
|---|---|---|
| Clock group (target 46 mW at most) | 16.130 mW | 16.139 mW |
| Sequential group | 24.642 mW | 24.607 mW |
| Total | 61.153 mW | 61.176 mW |

The repair stage after routing makes no clock move in run 40: on the
extracted routes before it every `clk_core` register reads 0.781 ns from
the mean (0.9 ns allowed) and the port registers 0.320 ns (0.35 ns), so it
moves no clock gate, no register and no SRAM clock pin, and clocks four
launch registers earlier. Slow leaves are sized up, or split, after any
move (commit 21b51bc), so that no clock pin is over 150 ps.

### Targets

The tables give each target of the specification with run 40's figure.
Earlier releases' figures are in their run records (see *Releases*).

| Target (specification), stepping A | Required | Run 40 |
|---|---|---|
| `clk_core` setup at the slow corner | 8.333 ns, slack >= 0 | +0.049 ns |
| Hold, 40 ps uncertainty | slack >= 0 | +0.050 ns at the fast corner, +0.082 typical, +0.090 slow, met in both modes, output hold +0.145 ns |
| `scan_en` in shift, 18 ns budget, 40 ns period | slack >= 0 | shift setup +7.184 ns, hold +0.050 ns at the fast corner |
| Reset pins and CAN receive lines in shift, 0 to 18 ns from their domain's mean clock arrival | recovery, removal, setup and hold slack >= 0 | removal +0.309 ns (`rst_core_n`, 5,089 endpoints) and +0.611 ns (`rst_ring_n`), hold +0.415 / +0.109 ns into the reset synchronizers and +0.160 ns from `can_rx`, at the fast corner; recovery +17.125 ns, setup +17.137 ns at the slow corner |
| Throughput | >= 875 events per 1000 cycles | 875 |
| Max transition | 1.2 ns | no pin over |
| Capacitance | Liberty's limits | no pin over |
| Clock pin slew at the typical corner | 150 ps | 133.5 ps worst |
| Skew at port registers, functional mode | 0.5 ns from the mean | 0.319 / 0.222 / 0.192 ns at slow / typical / fast; no register over |
| Skew at port registers, shift mode (every register) | 1.2 ns from the mean | 0.782 / 0.478 / 0.303 ns; no register over |
| Hold buffers | < 10% of cell area | 1.87% (1,391 cells) |
| Antenna, kit's stricter deck | no gate over 220 | none over 220, two between 200 and 220 (an SRAM gate of `u_timing_unit.u_jitter` at 204.0, not traced; `place26875/A` at 200.4) |
| No TopMetal2 shape | none | none |
| Scan flush, reset from an unknown start | every chain, no unknown control output | passed: 16 chains flushed on the final netlist, no unknown control output |
| Outline | 6.57 to 6.64 mm2 | 3879.36 x 1710 um L, 6.63 mm2 bounding box |
| Static IR drop | <= 3% per rail | 0.104% (1.25 mV) |
| Power (workload, typical corner) | reported; clock group 46 mW at most | 61.2 mW, 16.1 mW of it in the clock group |
| DRC, LVS | clean | clean |
| Size | about 32,000 cells, 14 SRAMs | 51,220 logic cells, 74,056 placed; 14 SRAMs |
| Correlator depth | 16 to 28 | 16 |
| Bench coverage | 90% of lines and branches | 99.2% of lines, 98.4% of branches by the design's own runs |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 17 of 20 in control logic |

| Target (specification), stepping B: 60 ps hold, 0.8 ns transition | Required | Run 40 |
|---|---|---|
| `clk_core` setup at the slow corner | 8.333 ns, slack >= 0 | +0.0035 ns (3.5 ps) |
| Hold, 60 ps uncertainty | slack >= 0 | +0.047 ns at the fast corner, +0.100 typical, +0.147 slow, met in both modes, output hold +0.130 ns |
| Reset pins and CAN receive lines in shift, 0 to 18 ns from their domain's mean clock arrival | recovery, removal, setup and hold slack >= 0, 60 ps hold uncertainty | removal +0.290 ns (`rst_core_n`) and +0.469 ns (`rst_ring_n`), hold +0.401 / +0.072 ns into the reset synchronizers and +0.140 ns from `can_rx`, at the fast corner; recovery +17.088 ns at the slow corner |
| Max transition | 0.8 ns | no pin over, worst 0.791 ns at the slow corner (`_189851_/A2`), 8.9 ps under |
| Capacitance | Liberty's limits | no pin over |
| Clock pin slew at the typical corner | 150 ps | 140.4 ps worst (133.5 ps in stepping A) |
| Skew at port registers | 0.5 ns functional, 1.2 ns shift, from the mean | 0.312 / 0.224 / 0.194 ns functional, 0.761 / 0.466 / 0.294 ns shift |
| Clock tree, SRAMs and flops | kept as in stepping A | kept: `frozen` passed, no flop or SRAM changed (`make eco-changes`), every clock net kept (`make clock-wiring`, 3,122 nets) |
| Touched instances | <= 5% | 0.68% (500 of 74,070) |
| Hold buffers | < 10% of cell area | 1.95% (1,459 cells) |
| Antenna, kit's stricter deck | no gate over 220 | none over 220, none between 200 and 220 |
| No TopMetal2 shape, scan flush, reset from an unknown start | as stepping A | passed |
| Static IR drop | <= 3% per rail | 0.102% (1.22 mV) |
| Power (workload, typical corner) | reported; clock group 46 mW at most | 61.2 mW, 16.1 mW of it in the clock group |
| DRC, LVS, equivalence to the frozen RTL | clean, equal | clean, equal |

## Releases

| Release | Commit | Runs | Verdicts |
|---|---|---|---|
| 1.6 | 5aa2d32 (b8e0a58 records it) | 40 (fresh clone) | Stepping A and stepping B `SIGNOFF PASS` in `make signoff` and at the release bars (`signoff run --release`); no pending row; reset pins and CAN receive lines held to the shift budget with removal checked; strict antenna deck: no gate over 220, two over 200 in stepping A; clock group 16.1 mW |
| 1.5 | 74997f5 (6bf6bf4 records it) | 38 (fresh clone); trials in runs 35 to 37 | Stepping A and stepping B `SIGNOFF PASS` in `make signoff` and at the release bars (`signoff run --release`); no pending row; its shift mode gave the reset pins a 0 ns input delay and no removal or hold check; strict antenna deck: no gate over 220, one over 200 in each stepping; clock group 16.1 mW |
| 1.4 | f7a8db3 (218b578 records it) | 34 (fresh clone); trials in runs 29 to 33 | Stepping A and stepping B `SIGNOFF OPEN`: every check passed but `mutants`, open on its pending row (25 of 30); stepping A after renewing the record; strict antenna deck: no gate over 220, one over 200 in stepping A; clock group 17.4 mW |
| 1.3 | 85df47c | 28 (fresh clone); trials in runs 24 to 27 | Stepping A and stepping B `SIGNOFF OPEN`: every check passed but `mutants`, open on its pending row (25 of 30); strict antenna deck: no gate over 200; clock group 17.5 mW |
| 1.2 | 8599e3c | 22 (fresh clone); before it 19 to 21 in one clone at 52d9bef, 3207224 and 4387033 | Stepping A and stepping B `SIGNOFF PASS`; strict antenna deck: no gate over 220 |
| 1.1 | 56b11fb (ebb6c7e records it) | 16 (fresh clone) | Stepping A and stepping B `SIGNOFF PASS`; strict antenna deck, run by hand: four gates over 220 |
| 1.0 | 6e56c76 | 14 (fresh clone) | Stepping A `SIGNOFF FAIL` (setup -0.169 ns on 23 endpoints, two pins over 1.2 ns), stepping B `SIGNOFF FAIL` (the same setup miss, output hold -0.017 ns, 461 pins over 0.8 ns) |

Releases are named by commit hash. Tags (`v1.0`, `v1.1`) were set in some
working copies but do not survive a fresh checkout here, so the hashes are
what identifies a release.

## RTL freeze

Releases 1.3 to 1.6 are built from the RTL frozen at commit 0f07b1c, and
stepping B is proved equivalent to it. The RTL of 0f07b1c follows two
changes for clock power whose reason is run 23's breakdown: the CAN
receivers' new gates (42d6e7e), and those gates moved beside the channel gate
so that their registers sit one gate below the clock tree (0f07b1c, for run
24's trial 7). Releases 1.0 to 1.2 were built from earlier freezes, which
their run records name. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit.

## Using the repository

The project needs the installed tools of the `chip` machine: Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK
in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run signoff/mta.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the self-tests of the floorplan, CI and strict antenna checks |
| `make place` | Synthesis, floorplan, scan replacement, power grid, global placement and scan stitching into `build/flow` |
| `make ci-flow` | `make place` plus the CI checks, the floorplan check and the layout picture |
| `make cts`, `make route`, `make eco`, `make final` | Clock trees, then their timing repair in a session of its own, the clock balance on global routes, global and detailed routing, the repair stage on the routed database, and the final database, netlist, DEF, GDS, layout picture and unit map |
| `make power-sources` | Writes the IR feed points of `signoff/mta.power.toml` from the final database |
| `make views` | Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | Rebuilds both steppings to their GDS and views and writes the IR feed points, then runs, side by side, `signoff run signoff/mta.toml` with the project's own checks on stepping A (scan flush through every chain on the final netlist, reset from an unknown start, hold-buffer share, no TopMetal2 shape, strict antenna deck, the CAN gating lockstep check, the clock power breakdown) and the same for stepping B (`make signoff-b`) |
| `make power-breakdown`, `make power-breakdown-b` | The clock group of the power report at the typical corner with the workload's activity, by tree level, by unit and by how the registers load, from a finished sign-off run of the same database; fails where it does not reproduce the sign-off command's clock and sequential totals within 0.1% (`flow/power_breakdown.tcl`, `scripts/power_breakdown.py`) |
| `make can-gating-lockstep` | The CAN receivers with their clock gates beside the receivers before the gates (commit 1928f8b) in Verilator, 20 million cycles, every output and the signals between the submodules compared in each cycle; `make can-gating-lockstep-selftest` breaks one enable term in each of four copies and expects each to fail |
| `make strict-antenna GDS=... ANTENNA_DB=...` | The stricter copy of the kit's antenna deck, derived at run time in `build/scripts`, on a final GDS: fails on a gate over 220 and lists those between 200 and 220 by instance and pin (`scripts/strict_antenna.sh`) |
| `make eco-b`, `make views-b`, `make signoff-b` | Stepping B: the repair stage with `constraints/stepping_b.sdc` on stepping A's final database into `build/flow/b`, with stepping A's clock wires held, its views, and `signoff run signoff/mta_b.toml` with the own checks on its layout, including `make eco-changes` (no flop or SRAM moved, touched instances within 5%) and `make clock-wiring` (every clock net with stepping A's pins, wire segments and vias; `make clock-wiring-selftest` removes one wire and moves one pin and expects both to fail) |
| `make proofs` | The formal checks of the surviving mutants, each against its expected verdict (SBY, `tests/proofs/run_proofs.sh`); part of `make ci` |
| `make signoff-release` | After `make signoff`: `signoff run --release` on both steppings' databases, side by side, into `build/signoff/release_a` and `build/signoff/release_b` |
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

- Stepping B's setup slack is +0.0035 ns at the slow corner and its worst
  transition 0.791 ns against 0.8 ns (8.9 ps under, at `_189851_/A2`) in
  run 40, where release 1.5 read +0.092 ns and 0.788 ns. Both are met, with
  little margin. Its repair stage works to 30 ps under the transition limit,
  ran four rounds, touched 500 instances and ended with no pin over its
  constraint; the cause of the smaller margins was not traced.
- Stepping A's setup closes only in the repair stage after routing: in run
  40 that stage started from -0.275 ns on 7 endpoints at the slow corner,
  clocked 4 launch registers earlier and sized up 25 drivers, and sign-off
  reads +0.049 ns.
- On run 40's global routes the read clock pins of the four map ways
  (`u_id_map.u_map_way0` to `3`) read 0.47, 0.59, 0.16 and 0.25 ns later
  than their earliest read registers, and the balance stage found no clock
  net in reach, against the plan's rule that an SRAM clock pin is never later
  than its registers. Setup and hold at those macros are met at sign-off.
- The bench's twelve runs took 69 s (stepping A) and 59 s (stepping B) inside the sign-off runs of run 40,
  over the 40 s that the sign-off command advises and over the 30 s aimed
  at. The `deadline` run's long-interval check needs 3 x 2^20 cycles of the
  time base, and the design alone takes 27.0 s to simulate them (run 35's
  profile). The gate-level check and the mutant check passed with it inside
  `make signoff` with no time-out.
- The mutant check leaves survivors 0, 3, 4 and 18 over all modules (26 of
  30). Their reasons are in run 30: survivor 3 is equal by structure and
  survivor 18 (a receiver's tick gate held open) changes no port, both by
  k-induction in `tests/proofs/`; survivor 0 changes a port only after a
  reset pulse that meets no clock edge, which the specification's reset
  length excludes; survivor 4 needs 2^34 cycles of the time base. In control
  logic the check leaves 100, 101 and 103 (17 of 20) in both steppings, in `make signoff` and at the release bars. The runs
  `reset_ports` and `channel_enable` stay under `[[extra_bench]]`, which does
  not count at a release. The survivor proofs run in CI (`make proofs`), each
  against its expected verdict.
- The strict antenna deck lists two gates between 200 and 220 in stepping A
  (an SRAM input of `u_timing_unit.u_jitter` at 204.0 and `place26875/A` at
  200.4) and none in stepping B, within the 220 that may stand. The check
  names a gate inside an SRAM by the input pin nearest to it along the pin
  edge, marked as not traced; the gates lie about 50 um inside the macro, so
  that name can be wrong (run 18 shows it on run 16's GDS).
- Stepping B keeps every clock wire of stepping A (`make clock-wiring`,
  3,122 nets in run 40), but its worst clock pin slew rises at the typical
  corner from 133.5 to 140.4 ps, because data wires beside the held clock
  wires change their coupling (run 32). It stays under 150 ps.
- The tree builder's 787 dummy loads (0.85 mW) stay. Without them the stage
  stopped because the pruning after a gate's climb removed tap stages (now
  refused), and on the balance stage's global routes 27 clock nets had a
  register clock pin over 135 ps at the typical corner and 168 registers
  needed moves for the shift mode, against 1 and none with them (run 36,
  trial t12). Sign-off's clock pin figure counts register and SRAM clock
  pins only; clock gate and buffer inputs reached 377 and 342 ps at the
  typical corner in run 28's stepping A, and were not measured since.
- The tap chains reach one delay only within 0.24 to 0.27 ns (runs 28 and
  31).
- Free-running registers that load in under 5% of the workload's cycles and
  that no gate serves: 1,283 (run 28), among them `u_can_merge.can_header`
  (64), the four `u_event_buffer.queue` entries (160) and
  `u_core_station.can_group_data` (38). They are not gated.
- The repair stage picks the port budgets' reference register over three
  corners in one session, where sign-off picks it at one corner. On run 14's
  stepping B database this read `event_data[60]`'s output hold 6 ps more
  optimistic than sign-off; the hold repair's 50 ps margin covers it.
- In RTL simulation from a random start in which the core logic reset starts
  low and never falls, Verilator never applies the asynchronous clear of the
  correlator table's valid bits, because their clock is gated during reset;
  13 of 300 such random starts then read a nonzero table occupancy. Hardware
  and the gate-level models clear on the reset level, and the sign-off runs
  from random starts are gate-level only.
- The block is about 50,000 logic cells at the smallest accepted correlator
  depth, against the 32,000 planned; the plan gives the reasons by unit.
- CI took 18 min 26 s in a fresh clone with an empty home (commit 5aa2d32,
  "ci: 7 passed, 0 failed"). The sign-off checks on the sources run beside
  the flow through global placement and the proofs; the mutant check is the
  longest of them (702 s). That CI run shared the machine with run 40's flow
  on 8 threads.
