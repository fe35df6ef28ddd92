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

![Routed layout, run 16](runs/16-routed.png)

The L-shaped outline leaves the northeast notch to the host-interface
neighbor. The boxes are the SRAMs, arranged along the event pipeline: CAN
receivers in the west strip beside their pins, the map column and beside it
the correlator between its two route banks at the notch, the three timing
stacks along the south with the arrival stack nearest the correlator, and the
event banks at the southeast under the event pins.
`runs/16-final-units.png` colours the cells by unit.

## Status

Both steppings are signed off. Run 16 is `make signoff` in a fresh clone of
commit 56b11fb with an empty `build/`, one command with nothing changed while
it ran (RTL of 67b5ee0; `runs/16-release.rst` gives the details). Every
figure below comes from run 16 unless its source says otherwise. The release
`v1.1` is tagged on the commit that records it.

Stepping A: `SIGNOFF PASS` with 29 checks passed, among them setup, hold and
output hold at every corner and mode, transition, capacitance, port skew,
clock pin slew, equivalence, gate-level simulation, bench, coverage, mutants,
IR, power, DRC, LVS and the record. The project's own checks passed on its
layout: scan flush, reset from an unknown start, hold-buffer share and no
TopMetal2.

Stepping B: `SIGNOFF PASS` with 30 checks passed, the same as stepping A's
plus `frozen` (ports, pins, pin order, outline, clock tree and logic of
stepping A's final database). Its own checks passed on its layout: touched
instances, hold-buffer share, scan flush, reset from an unknown start and no
TopMetal2.

Run 15 changed only the repair stage after routing, and run 16 repeated
run 15's flow at one commit. In stepping A the stage clocks the launch
registers of failing setup paths earlier where their own input paths have
room (run 14's 23 failing endpoints all started at one SRAM read
register on a late trunk branch), and in both steppings it buffers nets whose
driver is at its largest size or is a flop that stepping B keeps. It also
reads the constraints after its extraction, so that the port budgets'
reference register is picked on extracted wires, and scales the fast
corner's capacitance by 0.88 as sign-off does (it had used 0.786).

| Target (specification) | Required | Measured | Source |
|---|---|---|---|
| `clk_core` setup at the slow corner | 8.333 ns, slack >= 0 | +0.038 ns | run 16 |
| Hold, 40 ps uncertainty | slack >= 0 | +0.052 ns at the fast corner, met at every corner and mode, output hold met | run 16 |
| Throughput | >= 875 events per 1000 cycles | 875 | run 16, bench run `workload` |
| Max transition | 1.2 ns | no pin over, worst 1.173 ns at the slow corner | run 16 |
| Capacitance | Liberty's limits | no pin over | run 16 |
| Clock pin slew at the typical corner | 150 ps | 120.7 ps worst | run 16 |
| Skew at port registers | 0.5 ns from the mean | 0.342 ns at slow, 0.248 ns typical, 0.197 ns fast; no register over | run 16 |
| Hold buffers | < 10% of cell area | 3.28% (2,686 cells) | run 16, `make hold-share` |
| No TopMetal2 shape | none | none, widest TopMetal1 shape 2.2 um | run 16, `make topmetal2` |
| Scan flush, reset from an unknown start | every chain, no unknown control output | 16 chains flushed on the final netlist; no unknown output in 1,021 cycles | run 16, `make scan-flush`, `make reset-x` |
| Starting utilization on the L | 53% | 53.16% | run 16 |
| Outline | 6.57 to 6.64 mm2 | 3879.36 x 1710 um L, 6.63 mm2 bounding box | run 16 |
| Static IR drop | <= 3% per rail | 0.25% (2.95 mV), fed only where assumed chip TopMetal2 straps cross the block's straps | run 16 |
| Power (workload, typical corner) | reported | 125.9 mW, 66.3 mW of it in the clock | run 16 |
| DRC, LVS | clean | clean | run 16 |
| Size | about 32,000 cells, 14 SRAMs | 50,908 logic cells (105,940 out of synthesis with ABC's buffers); 14 SRAMs | run 16 |
| Correlator depth | 16 to 28 | 16 | run 02 |
| Bench coverage | 90% of lines and branches | 99.25% of lines, 98.64% of branches | run 16 |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 | run 16 |

Stepping B (margins 60 ps hold, 0.8 ns transition; `signoff/mta_b.toml`):

| Target (specification) | Required | Measured | Source |
|---|---|---|---|
| `clk_core` setup at the slow corner | 8.333 ns, slack >= 0 | +0.043 ns | run 16 |
| Hold, 60 ps uncertainty | slack >= 0 | +0.051 ns at the fast corner, +0.097 typical, +0.183 slow, met in both modes, output hold met | run 16 |
| Max transition | 0.8 ns | no pin over, worst 0.798 ns at the slow corner | run 16 |
| Capacitance | Liberty's limits | no pin over | run 16 |
| Clock pin slew at the typical corner | 150 ps | 118.4 ps worst | run 16 |
| Skew at port registers | 0.5 ns from the mean | 0.346 ns at slow | run 16 |
| Clock tree, SRAMs and flops | kept as in stepping A | kept: `frozen` passed, no flop or SRAM moved or resized | run 16, `make eco-changes` |
| Touched instances | <= 5% | 0.59% (439 of 74,742: 288 added, 151 resized) | run 16, `make eco-changes` |
| Hold buffers | < 10% of cell area | 3.32% (2,736 cells) | run 16, `make hold-share` |
| No TopMetal2 shape, scan flush, reset from an unknown start | as stepping A | passed | run 16 |
| Static IR drop | <= 3% per rail | 0.25% (2.96 mV) | run 16 |
| Power (workload, typical corner) | reported | 126.0 mW, 66.3 mW of it in the clock | run 16 |
| DRC, LVS, equivalence to the frozen RTL | clean, equal | clean, equal | run 16 |

## Releases

| Tag | Commit | Run | Verdicts |
|---|---|---|---|
| `v1.1` | the commit that records run 16 | 16 | Stepping A and stepping B `SIGNOFF PASS` |
| `v1.0` | 6e56c76 | 14 | Stepping A `SIGNOFF FAIL` (setup -0.169 ns on 23 endpoints, two pins over 1.2 ns), stepping B `SIGNOFF FAIL` (the same setup miss, output hold -0.017 ns, 461 pins over 0.8 ns) |

## RTL freeze

The RTL is frozen as it stands at commit 67b5ee0, with a correlator depth of 16.
The tag `rtl-freeze-a` marks it. Five changes followed the first freeze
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
| `make signoff` | Rebuilds both steppings to their GDS and views and writes the IR feed points, then runs, side by side, `signoff run signoff/mta.toml` with the project's own checks on stepping A (scan flush through every chain on the final netlist, reset from an unknown start, hold-buffer share, no TopMetal2 shape, strict antenna deck) and the same for stepping B (`make signoff-b`) |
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

- The kit's antenna deck, with the diode credit taken from drivers that only
  a higher metal joins, was run by hand on both steppings' GDS of run 16. It
  flags nine gates, the same in both, and four of them are over the ratio of
  220 that may stand: the SRAM address inputs `u_jitter` `A_ADDR[4]` (271.1),
  `u_arrival_high` `B_ADDR[6]` (236.8), `u_arrival_low` `B_ADDR[7]` (228.0)
  and `u_arrival_high` `B_ADDR[8]` (223.6). OpenROAD's antenna check starts
  the ratio at the SRAM pin and leaves out the macro's own Metal1 and Metal2
  behind it (the LEF's ANTENNAMAXAREACAR, 45 to 82 on the address pins), so it
  reads these nets under 200. The sign-off antenna and DRC checks passed. A
  diode beside each SRAM address pin whose net reaches Metal4 cleared all
  eight SRAM gates in a trial on run 16's database (run 17), but it is not in
  the flow yet, and the deck is not part of `make signoff`.
- Stepping B's worst transition is 0.798 ns against 0.8 ns (`_136241_/B1`,
  slow corner), and stepping A's 1.173 ns against 1.2 ns, at the gate input
  of a clone of correlator entry 5's clock gate.
- Stepping A's setup closes only in the repair stage after routing, which
  clocks 21 launch registers earlier, among them the SRAM read register
  `u_timing_unit.u_arrival_low.read_data[4]` by 0.379 ns. The cause lies in
  the clock tree: its trunk is balanced by length rather than load, so the
  branch to that register arrives 1.74 ns after the capture registers'. The
  tree stage alone leaves 0.702 ns of port skew at the slow corner once
  extracted; the repair stage's clock steps move 110 of the 302 port
  registers and two SRAM clock pins onto other clock nets of their own clock.
- The repair stage picks the port budgets' reference register over three
  corners in one session, where sign-off picks it at one corner. On run 14's
  stepping B database this read `event_data[60]`'s output hold 6 ps more
  optimistic than sign-off; the hold repair's 50 ps margin covers it.
- Mutants: 26 of 30 over all modules (bar 26) and 18 of 20 in control logic,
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
- CI took 25 minutes in a fresh clone with an empty home (commit 56b11fb),
  most of it in the mutants and the flow through global placement.
