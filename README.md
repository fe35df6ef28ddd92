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

![Routed layout, run 39](runs/39-routed.png)

The L-shaped outline leaves the northeast notch to the host-interface
neighbor. The boxes are the SRAMs, arranged along the event pipeline: CAN
receivers in the west strip beside their pins, the map column and beside it
the correlator between its two route banks at the notch, the three timing
stacks along the south with the arrival stack nearest the correlator, and the
event banks at the southeast under the event pins.
`runs/34-final-units.png` colours the cells by unit.

## Status

The figures of this section come from run 39 (`runs/39-shift-reset-timing.rst`),
one `make signoff NUM_CORES=8` in a fresh clone of commit a3a0305 with an
empty `build/`, an empty home and the locked limits beside the checkout,
6 h 0 min on 8 threads (15:31 to 21:32, with two record runs of about an hour each beside it). Its constraints (commit d0d2e88) time the reset pins
`rst_core_n` and `rst_ring_n` and the CAN receive lines in the shift mode as
inputs with the specification's shift budget of 0 to 18 ns, from the mean
clock arrival of their own domain, with recovery, removal, setup and hold
checked. Release 1.5's constraints gave the reset pins an input delay of
0 ns and no removal or hold check in any mode, so its shift mode did not
hold the reset pins to the shift budget.

In run 39 every check of the sign-off command passed in both steppings but
the record, and every own check passed:

- Stepping A: `SIGNOFF FAIL mta: 29 passed; failed: record; not applicable:
  frozen, rebuilt, levels, faults`.
- Stepping B: `SIGNOFF FAIL mta_b: 30 passed; failed: record; not applicable:
  rebuilt, levels, faults`. Its setup slack is +0.0035 ns at the slow corner
  (release 1.5: +0.092 ns) and its worst transition 0.791 ns against 0.8 ns:
  met, with little margin (see the open items).
- The record failed on two figures in each stepping, both moved by the new
  constraints: the exceptions now cover 372 endpoints, where
  `runs/signoff.csv` held release 1.5's 10,792, and the longest
  `set_max_delay` is 8.333 ns, where it held 48.333 ns. No other recorded figure moved by
  more than its 2%.
- `runs/signoff.csv` was then renewed from run 39's databases by
  `signoff run ... --record` with the checks that give figures. A second run of those checks without `--record`, on the same databases
  with the renewed file, then passed the record in each stepping (15 of 15
  items).
- In the shift mode, removal from `rst_core_n` is met by +0.309 ns at the
  fast corner (5,089 endpoints) and from `rst_ring_n` by +0.611 ns (17
  endpoints); hold from the reset pins to their synchronizers by +0.415 and
  +0.109 ns and from `can_rx` by +0.160 ns; recovery by +17.1 ns at the slow
  corner, all in stepping A. Stepping B, with 60 ps of hold uncertainty,
  reads removal +0.290 and +0.469 ns, hold +0.401, +0.072 and +0.140 ns,
  and recovery +17.1 ns.

So the design at this commit has no run with `SIGNOFF PASS` in one
`signoff run`: that needs a new `make signoff` with the renewed record, which
is open. Release 1.5 (74997f5) stays the last release with `SIGNOFF PASS`,
with the shift-mode gap above. Every check that run 39 made passed apart
from the record.

### Release 1.5

Release 1.5 changes three things against release 1.4 (run 34), with the RTL
frozen:

- The clock-tree stage keeps each tap's and each gate clone's registers on
  one side of a macro, and the clock balance on the global routes measures
  every `clk_core` register for the shift mode beside the functional mode's
  port registers (run 36). On the extracted routes before the repair stage
  every register reads 0.832 ns and the port registers 0.331 ns from the mean
  (run 34: 1.206 and 0.435 ns), so the repair stage moves no clock gate, no
  register and no SRAM clock pin, and stepping A's setup slack is +0.0625 ns
  (run 34: +0.016 ns).
- The bench's `deadline` run ends with the long-interval check, and its
  queue servers wait on event controls (run 35). The mutant check catches 26
  of 30 by the design's own bench, which is what binds at a release.
- `runs/signoff.csv` was renewed from a trial build of the same flow inputs
  (run 37) before the release commit, and the release run repeated that
  build exactly, so the record passed in the first run.

Runs 37 and 38 are equal in the logs of the clock-tree, balance and routing
stages and in every sign-off figure but the bench's, and the target tables below give them beside
releases 1.4 and 1.2.

### Release 1.4

Release 1.4 is built at commit f7a8db3 (RTL frozen at 0f07b1c) and recorded
at commit 218b578. Run 34 (`runs/34-release-1.4.rst`) is
one `make signoff` in a fresh clone of f7a8db3 with an empty `build/`, an
empty home and the locked limits beside the checkout. It rebuilt both
steppings from the RTL in 5 h 01 min on 8 threads. Stepping A failed only the
record in that run (its figures had moved from release 1.3's); with
`runs/signoff.csv` renewed by `signoff run ... --record`, a second sign-off
run of stepping A gave `SIGNOFF OPEN` with 29 checks passed. Stepping B gave
`SIGNOFF OPEN` with 30 checks passed, the record, `frozen` and equivalence to
the RTL included. In both the one open item is the mutant check on its
pending row (25 of 30 against 26). Every own check and the strict antenna
deck passed in both steppings, and stepping B kept every clock wire of
stepping A (`CLOCK WIRING PASS`, 3,196 nets). The shift mode's port skew,
which run 33 missed at 1.2097 ns, reads 0.904 ns in stepping A and 0.898 ns
in stepping B against 1.2 ns. Release 1.4 is therefore `SIGNOFF OPEN`, not
`SIGNOFF PASS`.

Release 1.4 changes four things
against release 1.3 (run 28), with the RTL frozen:

- A clock balance stage between the clock trees and global routing
  (`flow/clock_balance.tcl`) routes the design globally with clock wire values
  fitted to run 28's extraction (run 29), leads the SRAM clock pins, splits
  slow leaves and moves port registers more than 0.3 ns from the mean. On run
  28's tree it brought the port registers from 0.702 to 0.292 ns off the mean
  on the global routes, and after detailed routing and extraction they read
  0.386 ns (2 over 0.35 ns) where run 28 read 0.539 ns (88 over); stepping
  A's repair stage then moved 2 port registers, 2 SRAM clock pins and split or
  sized up 6 leaves, against 88, 4 and 16 in run 28 (run 31, trial v2d). The
  clock-tree stage now lays the trunk's kept round again exactly, and on that
  tree the balance moved 6 port registers instead of 90 (trials v4 and v4r).
- Stepping B holds every clock wire of stepping A through its routing
  (`flow/clock_hold.tcl`), and `make clock-wiring` in `make signoff-b`
  compares each clock net of the two steppings, pins and every wire shape;
  on run 28's databases it fails with 42 of 3,202 clock nets rerouted (run
  32). Stepping B's repair stage checks the clock pin slew at the typical
  corner after each round.
- The testbench has three new runs and `tests/proofs/` a formal check for
  each of the five surviving mutants (run 30). The mutant count stays at 25
  of 30, and the pending row gives each survivor's reason.
- Stepping A's repair stage holds every `clk_core` register within 0.9 ns of
  the mean, for the shift mode, in which `scan_en` makes every register a
  port register with 1.2 ns allowed. It moves late clock gates, then single
  registers, to earlier clock nets (run 34: 5 gates and 126 registers, from
  1.206 to 0.904 ns), where run 33 missed the limit at 1.2097 ns. Its
  rounds go up to six and stop from the fourth once no pin is over the
  constraint, where run 33's stepping B ended its fourth and last round with
  3 pins at 0.8102 ns against 0.8 ns.

### Release 1.3

Release 1.3 is built at commit 85df47c (RTL frozen at 0f07b1c). Run 28 is one `make signoff` in a fresh
clone of 85df47c with an empty `build/`, an empty home and the locked limits
beside the checkout: it rebuilt both steppings from the RTL in 3 h 23 min on
8 threads. Every check of the sign-off command passed in both steppings but
two, and every own check and the strict antenna deck passed. The verdicts
are not `SIGNOFF PASS`:

- `mutants` is open in both steppings on its row in `signoff/pending`: 25 of
  30 mutants are caught against the bar of 26. Survivor 18 holds one CAN
  receiver's new tick gate open, which changes no port in 20 million cycles
  of the lockstep check, and the bench was locked for this release, so no
  test could be added for it (see the open items).
- `record` failed in run 28's own sign-off runs, because the layout's figures
  had moved from release 1.2's (cell area, power, wire length, excepted
  endpoints). `signoff run ... --record` then ran on run 28's databases and
  wrote `runs/signoff.csv`. A plain `signoff run` of each stepping in the
  same clone with that file then passed the record: stepping A
  `SIGNOFF OPEN` with 29 checks passed, stepping B `SIGNOFF OPEN` with 30,
  mutants open in both.

So release 1.3 is `SIGNOFF OPEN` for both steppings, with mutants as the one
open item; release 1.2 (8599e3c, run 22) stayed the last release with
`SIGNOFF PASS` until release 1.5. `runs/28-release-1.3.rst` gives the details. The figures
below come from runs 39, 38 and 34 unless their source says otherwise.

### Clock power

Release 1.2 spent 66.1 of its 125.7 mW in the clock group of the power report
at the typical corner with the workload's activity (run 23, from run 22's
databases with `make power-breakdown`): 3,169 of its 3,209 clock buffers were
`sg13g2_buf_16`, the leaf buffers alone took 36.0 mW, and 179 of each CAN
receiver's 190 registers on the channel clock load only on a time-quantum
tick or on the sample strobe. Release 1.3 makes two changes at those causes:

- The CAN receivers clock their bit timing, decoder and counters through three
  more gates on the tick and the strobe (commits 42d6e7e and 0f07b1c, 2,864
  flops). `make can-gating-lockstep` runs them beside the receivers of
  release 1.2 for 20 million cycles and finds every output equal. The
  receivers' own clock cells fell from 19.2 to 2.3 mW.
- The clock tree is sized for its load and balanced by arrival (commits
  2d488b2 and b60666e, `doc/plan.rst`): leaves, taps and scripted buffers take
  the smallest buffer that meets the slew, and the taps and trunk are balanced
  by delay. The tree alone meets the plan's targets before routing: port
  registers within 0.283 ns of the mean (300 ps target, none over), mean
  insertion 3.294 ns (3.5 ns at most), every clock pin under 150 ps at the
  typical corner (138 ps).

| Power, typical corner, workload activity | Release 1.5 (run 38), A / B | Release 1.4 (run 34), A / B | Release 1.2 (run 22), A / B |
|---|---|---|---|
| Clock group (target 46 mW at most) | 16.143 / 16.174 mW | 17.415 / 17.441 mW | 66.141 / 66.184 mW |
| Sequential group | 24.636 / 24.603 mW | 24.647 / 24.614 mW | 39.123 / 39.076 mW |
| Total | 61.163 / 61.217 mW | 62.538 / 62.574 mW | 125.690 / 125.76 mW |

The repair stage after routing still makes clock moves. In run 34 the port
registers reach 0.435 ns from the mean on the extracted routes (1 over
0.35 ns, run 28: 0.539 ns, 88 over), and the stage moves 1 SRAM clock pin,
splits or sizes up 10 leaves and clocks 7 launch registers earlier; for the
shift mode it moves 5 clock gates and 126 registers (115 port registers, 2
SRAM pins and 15 launch registers in run 22). Slow leaves are sized up, or split, after the moves (commit 21b51bc), so
that no clock pin is over 150 ps.

### Stepping A

`SIGNOFF FAIL` in run 34's own sign-off run, on the record alone, with 28
checks passed and mutants open. With the record renewed from run 34's
figures, a second `signoff run signoff/mta.toml` in the same clone gave
`SIGNOFF OPEN`, 29 checks passed, mutants open. Passed: the lock, setup,
hold, output hold, recovery and removal at every corner and mode,
transition, capacitance, fanout, port skew in both modes, clock pin slew,
equivalence, gate-level simulation, bench, coverage, IR, power, DRC and LVS.
The own checks passed on its layout: scan flush, reset from an unknown
start, hold-buffer share, no TopMetal2, the strict antenna deck, the CAN
gating lockstep check and the power breakdown.

### Stepping B

`SIGNOFF OPEN` in run 34's own sign-off run, with 30 checks passed and
mutants open; it read the record after stepping B's figures had been renewed.
It passed what stepping A passed plus `frozen` (ports, pins, pin order,
outline, clock tree and logic of stepping A's final database), and it is
proved equivalent to the RTL frozen at 0f07b1c. Its own checks passed on its
layout: touched instances, clock wiring against stepping A, hold-buffer
share, scan flush, reset from an unknown start, no TopMetal2, the strict
antenna deck and the power breakdown. Its repair stage ran five of up to six
rounds and stopped once no pin was over 0.8 ns (run 34).

| Target (specification), stepping A | Required | Run 39 | Release 1.5 (run 38) | Run 34 (release 1.4) |
|---|---|---|---|---|
| `clk_core` setup at the slow corner | 8.333 ns, slack >= 0 | +0.049 ns | +0.0625 ns | +0.016 ns |
| Hold, 40 ps uncertainty | slack >= 0 | +0.050 ns at the fast corner, +0.082 typical, +0.090 slow, met in both modes, output hold +0.145 ns | +0.050 ns at the fast corner, +0.082 typical, +0.096 slow, met in both modes, output hold +0.133 ns | +0.051 ns at the fast corner, +0.122 typical, +0.222 slow, met in both modes, output hold +0.137 ns |
| `scan_en` in shift, 18 ns budget, 40 ns period | slack >= 0 | shift setup +7.184 ns, hold +0.050 ns at the fast corner | shift setup +7.152 ns, hold +0.050 ns at the fast corner | shift setup +7.215 ns, hold +0.051 ns at the fast corner over all paths |
| Reset pins and CAN receive lines in shift, 0 to 18 ns from their domain's mean clock arrival | recovery, removal, setup and hold slack >= 0 | removal +0.309 ns (`rst_core_n`, 5,089 endpoints) and +0.611 ns (`rst_ring_n`), hold +0.415 / +0.109 ns into the reset synchronizers and +0.160 ns from `can_rx`, at the fast corner; recovery +17.125 ns, setup +17.137 ns at the slow corner | not held to the budget: 0 ns input delay, no removal or hold check | the same as release 1.5 |
| Throughput | >= 875 events per 1000 cycles | 875 | 875 | 875 (bench run `workload`) |
| Max transition | 1.2 ns | no pin over | no pin over | no pin over; worst 1.167 ns at the slow corner (`_164685_/A`) on the repair stage's extraction, 33 ps under |
| Capacitance | Liberty's limits | no pin over | no pin over | no pin over |
| Clock pin slew at the typical corner | 150 ps | 133.5 ps worst | 132.6 ps worst | 134.8 ps worst |
| Skew at port registers, functional mode | 0.5 ns from the mean | 0.319 / 0.222 / 0.192 ns at slow / typical / fast; no register over | 0.329 / 0.228 / 0.190 ns at slow / typical / fast; no register over | 0.279 ns at slow, 0.218 ns typical, 0.201 ns fast; no register over |
| Skew at port registers, shift mode (every register) | 1.2 ns from the mean | 0.782 / 0.478 / 0.303 ns; no register over | 0.833 / 0.516 / 0.331 ns; no register over | 0.904 ns at slow, 0.656 ns typical, 0.499 ns fast; no register over |
| Hold buffers | < 10% of cell area | 1.87% (1,391 cells) | 1.87% (1,387 cells) | 2.31% (1,730 cells), `make hold-share` |
| Antenna, kit's stricter deck | no gate over 220 | none over 220, two between 200 and 220 (an SRAM gate of `u_timing_unit.u_jitter` at 204.0, not traced; `place26875/A` at 200.4) | none over 220, one SRAM gate between 200 and 220 (204.0, not traced) | none over 220, one between 200 and 220, `make strict-antenna` |
| No TopMetal2 shape | none | none | none | none, widest TopMetal1 shape 2.2 um, `make topmetal2` |
| Scan flush, reset from an unknown start | every chain, no unknown control output | passed | passed | 16 chains flushed on the final netlist; no unknown output |
| Outline | 6.57 to 6.64 mm2 | the same | the same | 3879.36 x 1710 um L, 6.63 mm2 bounding box |
| Static IR drop | <= 3% per rail | 0.104% (1.25 mV) | 0.100% (1.20 mV) | 0.157% (1.88 mV), fed only where assumed chip TopMetal2 straps cross the block's straps |
| Power (workload, typical corner) | reported; clock group 46 mW at most | 61.2 mW, 16.1 mW of it in the clock group | 61.2 mW, 16.1 mW of it in the clock group | 62.5 mW, 17.4 mW of it in the clock group |
| DRC, LVS | clean | clean | clean | clean |
| Size | about 32,000 cells, 14 SRAMs | 51,220 logic cells, 74,056 placed; 14 SRAMs | 51,220 logic cells, 74,061 placed; 14 SRAMs | 51,220 logic cells (106,334 out of synthesis with ABC's buffers), 74,642 placed; 14 SRAMs |
| Correlator depth | 16 to 28 | 16 | 16 | 16 (run 02) |
| Bench coverage | 90% of lines and branches | 99.2% of lines, 98.4% of branches by the design's own runs | 99.2% of lines, 98.4% of branches by the design's own runs | 99.25% of lines, 98.64% of branches; with run 35's bench 99.2% and 98.4% by the design's own runs |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 17 of 20 in control logic | 26 of 30, 17 of 20 in control logic, by the design's own bench, in `make signoff` and at the release bars (18 of 20 in stepping B's `make signoff` check) | 25 of 30, 17 of 20 in control logic: open on its pending row; with run 35's bench 26 of 30 and 17 of 20 (mutant check alone) |

| Target (specification), stepping B: 60 ps hold, 0.8 ns transition | Required | Run 39 | Release 1.5 (run 38) | Run 34 (release 1.4) |
|---|---|---|---|---|
| `clk_core` setup at the slow corner | 8.333 ns, slack >= 0 | +0.0035 ns (3.5 ps) | +0.092 ns | +0.066 ns |
| Hold, 60 ps uncertainty | slack >= 0 | +0.047 ns at the fast corner, +0.100 typical, +0.147 slow, met in both modes, output hold +0.130 ns | +0.049 ns at the fast corner, +0.074 slow, met in both modes, output hold +0.106 ns | +0.048 ns at the fast corner, +0.199 slow, met in both modes, output hold +0.117 ns |
| Reset pins and CAN receive lines in shift, 0 to 18 ns from their domain's mean clock arrival | recovery, removal, setup and hold slack >= 0, 60 ps hold uncertainty | removal +0.290 ns (`rst_core_n`) and +0.469 ns (`rst_ring_n`), hold +0.401 / +0.072 ns into the reset synchronizers and +0.140 ns from `can_rx`, at the fast corner; recovery +17.088 ns at the slow corner | not held to the budget: 0 ns input delay, no removal or hold check | the same as release 1.5 |
| Max transition | 0.8 ns | no pin over, worst 0.791 ns at the slow corner (`_189851_/A2`), 8.9 ps under | no pin over, worst 0.788 ns at the slow corner (`_097900_/A1`), 12 ps under | no pin over, worst 0.778 ns at the slow corner (`_124543_/A`), 22 ps under |
| Capacitance | Liberty's limits | no pin over | no pin over | no pin over |
| Clock pin slew at the typical corner | 150 ps | 140.4 ps worst (133.5 ps in stepping A) | 138.4 ps worst (132.6 ps in stepping A) | 142.5 ps worst (134.8 ps in stepping A) |
| Skew at port registers | 0.5 ns functional, 1.2 ns shift, from the mean | 0.312 / 0.224 / 0.194 ns functional, 0.761 / 0.466 / 0.294 ns shift | 0.336 / 0.232 / 0.196 ns functional, 0.865 / 0.537 / 0.346 ns shift | 0.278 / 0.219 / 0.201 ns functional, 0.898 / 0.654 / 0.498 ns shift, at slow / typical / fast |
| Clock tree, SRAMs and flops | kept as in stepping A | kept: `frozen` passed, no flop or SRAM changed (`make eco-changes`), every clock net kept (`make clock-wiring`, 3,122 nets) | kept: `frozen` passed, no flop or SRAM changed (`make eco-changes`), every clock net kept (`make clock-wiring`, 3,124 nets) | kept: `frozen` passed, no flop or SRAM moved or resized (`make eco-changes`), every clock net with stepping A's pins, segments and vias (`make clock-wiring`, 3,196 nets) |
| Touched instances | <= 5% | 0.68% (500 of 74,070) | 0.69% (509 of 74,075) | 0.73% (547 of 74,656) |
| Hold buffers | < 10% of cell area | 1.95% (1,459 cells) | 1.93% (1,446 cells) | 2.37% (1,785 cells) |
| Antenna, kit's stricter deck | no gate over 220 | none over 220, none between 200 and 220 | none over 220, one between 200 and 220 (200.4) | none over 220, none between 200 and 220 |
| No TopMetal2 shape, scan flush, reset from an unknown start | as stepping A | passed | passed | passed |
| Static IR drop | <= 3% per rail | 0.102% (1.22 mV) | 0.098% (1.18 mV) | 0.159% (1.91 mV) |
| Power (workload, typical corner) | reported; clock group 46 mW at most | 61.2 mW, 16.1 mW of it in the clock group | 61.2 mW, 16.2 mW of it in the clock group | 62.6 mW, 17.4 mW of it in the clock group |
| DRC, LVS, equivalence to the frozen RTL | clean, equal | clean, equal | clean, equal | clean, equal |

### Release 1.2

Release 1.2 (commit 8599e3c, RTL of 67b5ee0, run 22) gave `SIGNOFF PASS` for
both steppings, with every own check and the strict antenna deck passing;
`runs/22-fresh-release.rst` and the run 22 column above give its figures. It
changed four things against release 1.1 (run 16), with the RTL frozen:

- Every SRAM input that logic drives gets an antenna diode beside its pin
  before global routing, and again wherever a later repair splits its net
  (`flow/sram_diodes.tcl`; the rule is in the plan's section on antennas at
  the SRAM inputs). The SRAMs' own metal behind an input counts against the
  kit's antenna limit but not in OpenROAD's check, and in run 16 four SRAM
  address gates were over 220 under the kit's stricter deck.
- `make signoff` runs that stricter deck on each stepping's GDS and fails on
  a gate over 220 (`scripts/strict_antenna.sh`). It failed on run 16's GDS
  (run 18).
- The shift mode holds only `test_mode` by case analysis, so `scan_en` is
  timed with its 18 ns budget, and the flow bounds the scan controls by the
  40 ns shift period in place of a five-cycle multicycle (41.7 ns).
- The repair stage after routing works to the transition limit less 30 ps
  and reports the pins nearest the limit.

## Releases

| Release | Commit | Runs | Verdicts |
|---|---|---|---|
| 1.5 | 74997f5 (6bf6bf4 records it) | 38 (fresh clone); trials in runs 35 to 37 | Stepping A and stepping B `SIGNOFF PASS` in `make signoff` and at the release bars (`signoff run --release`); no pending row; strict antenna deck: no gate over 220, one over 200 in each stepping; clock group 16.1 mW |
| 1.4 | f7a8db3 (218b578 records it) | 34 (fresh clone); trials in runs 29 to 33 | Stepping A and stepping B `SIGNOFF OPEN`: every check passed but `mutants`, open on its pending row (25 of 30); stepping A after renewing the record; strict antenna deck: no gate over 220, one over 200 in stepping A; clock group 17.4 mW |
| 1.3 | 85df47c | 28 (fresh clone); trials in runs 24 to 27 | Stepping A and stepping B `SIGNOFF OPEN`: every check passed but `mutants`, open on its pending row (25 of 30); strict antenna deck: no gate over 200; clock group 17.5 mW |
| 1.2 | 8599e3c | 22 (fresh clone); before it 19 to 21 in one clone at 52d9bef, 3207224 and 4387033 | Stepping A and stepping B `SIGNOFF PASS`; strict antenna deck: no gate over 220 |
| 1.1 | 56b11fb (ebb6c7e records it) | 16 (fresh clone) | Stepping A and stepping B `SIGNOFF PASS`; strict antenna deck, run by hand: four gates over 220 |
| 1.0 | 6e56c76 | 14 (fresh clone) | Stepping A `SIGNOFF FAIL` (setup -0.169 ns on 23 endpoints, two pins over 1.2 ns), stepping B `SIGNOFF FAIL` (the same setup miss, output hold -0.017 ns, 461 pins over 0.8 ns) |

Releases are named by commit hash. Tags (`v1.0`, `v1.1`) were set in some
working copies but do not survive a fresh checkout here, so the hashes are
what identifies a release.

## RTL freeze

Releases 1.3 and 1.4 are built from the RTL frozen at commit 0f07b1c, and stepping B is
proved equivalent to it. Release 1.2 is built from the RTL frozen as it stands
at commit 67b5ee0. The RTL of 0f07b1c follows two changes for clock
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

- No run of the current constraints has `SIGNOFF PASS` in one sign-off run:
  run 39 failed only the record, which was then renewed from it and passes
  with the committed `runs/signoff.csv` in a run of the figure-giving checks
  on run 39's databases. A new `make signoff` in a fresh clone is open.
- The strict antenna deck lists two gates between 200 and 220 in stepping A
  of run 39 (the SRAM input of `u_timing_unit.u_jitter` at 204.0, not traced,
  and `place26875/A` at 200.4) and none in stepping B, within the 220 that
  may stand.
- The bench's twelve runs took 49 s together inside stepping A's sign-off
  run of run 39 on a loaded machine (run 38: up to 42 s), over the 40 s that
  the sign-off command advises and over the 30 s aimed at. The `deadline`
  run's long-interval check needs 3 x 2^20 cycles of the time base, and the
  design alone takes 27.0 s to simulate them (run 35's profile). In runs 38
  and 39 the gate-level check and the mutant check passed with it inside
  `make signoff` with no time-out.
- The mutant check leaves survivors 0, 3, 4 and 18 over all modules (26 of
  30). Their reasons are in run 30: survivor 3 is equal by structure and
  survivor 18 (a receiver's tick gate held open) changes no port, both by
  k-induction in `tests/proofs/`; survivor 0 changes a port only after a
  reset pulse that meets no clock edge, which the specification's reset
  length excludes; survivor 4 needs 2^34 cycles of the time base. In control
  logic the checks of run 38 left 100, 101 and 103, but stepping B's check
  inside `make signoff` caught mutant 103, with the same bench and RTL; the
  cause was not traced. The runs `reset_ports` and
  `channel_enable` stay under `[[extra_bench]]`, which does not count at a
  release. The survivor proofs run in CI (`make proofs`), each against its
  expected verdict.
- Stepping B keeps every clock wire of stepping A (`make clock-wiring`,
  `CLOCK WIRING PASS` in runs 34, 37 and 38), but its worst clock pin slew
  still rises at the typical corner (run 38: from 132.6 to 138.4 ps; run 34:
  from 134.8 to 142.5 ps), because data wires beside the held clock wires
  change their coupling (run 32). It stays under 150 ps.
- On run 39's global routes the read clock pins of the four map ways
  (`u_id_map.u_map_way0` to `3`) read 0.47, 0.59, 0.16 and 0.25 ns later
  than their earliest read registers, and the balance stage found no clock
  net in reach (runs 36 to 38 named way 3 at 0.218 ns), against the plan's
  rule that an SRAM clock pin is never later than its registers; setup and
  hold at those macros are met at sign-off. The functional port skew is
  0.319 ns at the slow corner in run 39 (run 34: 0.279 ns), within 0.5 ns.
- The tree builder's 787 dummy loads (0.85 mW) stay. Without them the stage
  stopped because the pruning after a gate's climb removed tap stages (now
  refused), and on the balance stage's global routes 27 clock nets had a
  register clock pin over 135 ps at the typical corner and 168 registers
  needed moves for the shift mode, against 1 and none with them (run 36,
  trial t12). Clock gate and buffer inputs reach
  377 and 342 ps at the typical corner in run 28's stepping A; sign-off's
  clock pin figure counts register and SRAM clock pins only (131.8 ps).
- The tap chains reach one delay only within 0.24 to 0.27 ns (runs 28 and
  31).
- Free-running registers that load in under 5% of the workload's cycles and
  that no gate serves: 1,283 (run 28), among them `u_can_merge.can_header`
  (64), the four `u_event_buffer.queue` entries (160) and
  `u_core_station.can_group_data` (38). They are not gated.
- The strict antenna deck lists one gate between 200 and 220 in each
  stepping of runs 37 and 38 (stepping A: an SRAM input of `u_timing_unit.u_jitter`
  at 204.0 on Metal4, named by the nearest pin and not traced; stepping B:
  `place26875/A` at 200.4), within the 220 that may stand. Release 1.4 had
  `hold30174/A` at 201.9 in stepping A, and release 1.2 `_189884_/B1` at
  200.2.
- The strict antenna check names a gate inside an SRAM by the input pin
  nearest to it along the pin edge, marked as not traced; the gates lie
  about 50 um inside the macro, so that name can be wrong (run 18 shows it
  on run 16's GDS). No SRAM gate is flagged in release 1.2 or 1.3.
- Stepping B's worst transition is 0.791 ns against 0.8 ns at the slow
  corner in run 39 (8.9 ps under, at `_189851_/A2`; release 1.5: 0.788 ns),
  though its repair stage works to 30 ps under the limit, and its setup slack
  is +0.0035 ns at the slow corner (release 1.5: +0.092 ns). The repair stage
  ran four rounds, touched 500 instances and ended with no pin over its
  constraint; the cause of the smaller setup margin was not traced. In run 34
  stepping A's worst transition was 1.167 ns against 1.2 ns on the repair
  stage's extraction.
- Stepping A's setup still closes only in the repair stage after routing: in
  run 39 that stage started from -0.275 ns on 7 endpoints at the slow corner
  and clocked 4 launch registers earlier, and sign-off reads +0.049 ns
  (release 1.5, runs 37 and 38: -0.173 ns on 5 endpoints, 7 registers,
  +0.0625 ns).
- The repair stage picks the port budgets' reference register over three
  corners in one session, where sign-off picks it at one corner. On run 14's
  stepping B database this read `event_data[60]`'s output hold 6 ps more
  optimistic than sign-off; the hold repair's 50 ps margin covers it.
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
- CI took 17 min 09 s in a fresh clone with an empty home (commit 27af454,
  "ci: 7 passed, 0 failed", the mutant check passing at 26 of 30 with no
  pending row), while a flow run took 8 threads beside it. The sign-off
  checks on the sources run beside the flow through global placement and the
  proofs; the mutant check is the longest of them (609 s).
