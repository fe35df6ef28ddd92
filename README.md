# mta: message timing analyzer

`mta` is the message timing analyzer of a vehicle network test instrument ASIC.
Sixteen CAN FD receivers and two 1000BASE-T1 PDU streams feed one event
pipeline. A hashed ID map turns each frame header into one of 512 monitored
entries, a timing unit keeps each entry's arrival, period, tolerance, jitter
extremes and late and missing counts in SRAM, a route correlator measures
gateway latency, and late, missing and route records leave over a 64-bit
valid/ready link. The block is one flat level in IHP SG13G2 at 120 MHz with 14
SRAM macros. Stepping A is implemented first; stepping B will tighten hold and
transition margins by an ECO on stepping A's routed database.

![Routed layout, run 12](runs/12-routed.png)

The L-shaped outline leaves the northeast notch to the host-interface
neighbor. The boxes are the SRAMs, arranged along the event pipeline: CAN
receivers in the west strip beside their pins, the map column and beside it
the correlator between its two route banks at the notch, the three timing
stacks along the south with the arrival stack nearest the correlator, and the
event banks at the southeast under the event pins. `runs/12-final-units.png`
colours the cells by unit.

## Status

Stepping A is routed with a GDS from committed files. Run 13 (flow of commit
44f795f, RTL of e8b7046) is the flow at the head of the repository but for
fixes to the repair stage, which stepping A's chain does not use; its timing,
electrical, clock and layout checks were run. Run 12 (flow of 788efb1, the same
RTL, the wire estimate before calibration) went through the whole sign-off
command: `SIGNOFF FAIL` with 26 checks passed, among them bench, gate-level
simulation, coverage, mutants, equivalence, RTL comparison, crossings,
placement, routing, antennas, IR, power, DRC and LVS. Stepping A is not signed
off: setup, hold, transition, clock pin slew and port skew still miss, as the
table and `signoff/pending` list. Stepping B has been built once from run 12's
database (`make eco-b`): it met hold with 60 ps at every corner and touched
1.27% of the instances, but it is not signed off either.

Run 12 brought the data-flow floorplan, shallower arithmetic in the time base,
the correlator and the CAN bit timing, and clock trees with their own trunk.
Run 13 gave placement and global routing the Metal5 capacitance and via
resistance that extraction finds, which took the setup miss from -1.125 ns on
207 endpoints to -0.193 ns on 4 and the transition misses from 539 pins to
48, but left hold worse at the route banks' pins.

| Target (specification) | Required | Measured | Source |
|---|---|---|---|
| `clk_core` setup at the slow corner | 8.333 ns, slack >= 0 | -0.193 ns, 4 of 21,327 endpoints, TNS -0.44 ns | run 13 |
| Hold, 40 ps uncertainty | slack >= 0 | -0.386 ns fast (103 endpoints), -0.429 ns typical, -0.443 ns slow; output hold -0.017 ns (2 ports) | run 13 |
| Throughput | >= 875 events per 1000 cycles | 875 | bench run `workload` |
| Max transition | 1.2 ns | 48 pins over at the slow corner (worst 1.47 ns), none at typical | run 13 |
| Capacitance | Liberty's limits | no pin over | run 13 |
| Clock pin slew at the typical corner | 150 ps | 212 ps worst, 16 of 10,143 pins over | run 13 |
| Skew at port registers | 0.5 ns from the mean | 1.049 ns at slow, 78 of 300 registers over | run 13 |
| Hold buffers | < 10% of cell area | 2.93% routed (2,393 cells) | run 13, `make hold-share` |
| No TopMetal2 shape | none | none, widest TopMetal1 shape 2.2 um | run 13, `make topmetal2` |
| Scan flush, reset from an unknown start | every chain, no unknown control output | 16 chains flushed on the final netlist; no unknown output in 1,021 cycles | run 13, `make scan-flush`, `make reset-x` |
| Starting utilization on the L | 53% | 53.17% | run 13 |
| Outline | 6.57 to 6.64 mm2 | 3879.36 x 1710 um L, 6.63 mm2 bounding box | run 12 |
| Static IR drop | <= 3% per rail | 0.19% (2.3 mV), fed only where assumed chip TopMetal2 straps cross the block's straps | run 12 |
| Power (workload, slow corner) | reported | 125 mW, 65 mW of it in the clock | run 12 |
| DRC, LVS | clean | clean | run 12 |
| Size | about 32,000 cells, 14 SRAMs | 50,973 logic cells (105,885 out of synthesis with ABC's buffers); 14 SRAMs | run 12 |
| Correlator depth | 16 to 28 | 16 | run 02 |
| Bench coverage | 90% of lines and branches | 99.25% of lines, 98.64% of branches | run 12 |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 | run 12 |

Stepping B (margins 60 ps hold, 0.8 ns transition; `signoff/mta_b.toml`):

| Target | Required | Measured | Source |
|---|---|---|---|
| Hold, 60 ps uncertainty | slack >= 0 | met at every corner | stepping B on run 12 |
| Max transition | 0.8 ns | 1,057 pins over at slow, 281 at typical, 7 at fast | stepping B on run 12 |
| Setup at the slow corner | slack >= 0 | -1.820 ns, 169 endpoints | stepping B on run 12 |
| Touched instances | <= 5% | 944 of 74,320 (1.27%), no flop or SRAM moved | `make eco-changes` |
| Hold buffers | < 10% of cell area | 3.00% | `make hold-share` |
| Frozen ports, pins, outline, clock tree, logic; equivalence | unchanged, equal | passed | stepping B on run 12 |

## RTL freeze

The RTL is frozen as it stands at commit e8b7046, with a correlator depth of 16.
The tag `rtl-freeze-a` marks it. Four changes followed the first freeze
(f1f4d85), each named with its reason in its commit: the time base gives each
consumer group a registered copy of the count (run 08's worst path), the CAN
receivers hard-synchronize at the FDF-to-res edge as ISO 11898-1 asks, and
the correlator's latency saturation and the CAN bit timing lose their long
carries (the deepest paths of the synthesized netlist). A later RTL change
needs a reason from a report, a review or a failing test, named in its commit.

## Using the repository

The project needs the installed tools of the `chip` machine: Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK
in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run signoff/mta.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the self-tests of the floorplan and CI checks |
| `make place` | Synthesis, floorplan, scan replacement, power grid, global placement and scan stitching into `build/flow` |
| `make ci-flow` | `make place` plus the CI checks, the floorplan check and the layout picture |
| `make cts`, `make route`, `make final` | Clock trees with timing repair, global and detailed routing, and the final database, netlist, DEF, GDS, layout picture and unit map |
| `make eco` | Timing repair on a routed database with extracted parasitics at three corners, rerouting only the nets it changed; stepping B runs it, stepping A's chain does not yet |
| `make power-sources` | Writes the IR feed points of `signoff/mta.power.toml` from the final database |
| `make views` | Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | Rebuilds to the GDS and the views, writes the IR feed points, runs `signoff run signoff/mta.toml` and the project's own checks (scan flush through every chain on the final netlist, reset from an unknown start, hold-buffer share, no TopMetal2 shape), then the same for stepping B (`make signoff-b`) |
| `make eco-b`, `make views-b`, `make signoff-b` | Stepping B: the repair stage with `constraints/stepping_b.sdc` on stepping A's final database into `build/flow/b`, its views, and `signoff run signoff/mta_b.toml` with the own checks on its layout, including `make eco-changes` (no flop or SRAM moved, touched instances within 5%) |
| `make stepping-b-preview` | Pins over 0.8 ns and hold endpoints that 60 ps of uncertainty breaks, on stepping A's final database |
| `make signoff-selftest` | Shows each of the project's own checks failing on a bad input |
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

- Routed timing of run 13: setup misses by 0.193 ns on four enables of the
  correlator table's clock gates. Hold misses by 0.386 to 0.443 ns at the
  route banks' data and address pins, because the calibrated estimate reads
  short nets slower than they are and the hold repair before routing adds too
  little; two event outputs miss output hold by 0.017 ns. 48 pins break the
  1.2 ns transition limit at the slow corner.
- Clock trees: 212 ps of clock pin slew at the typical corner on 16 pins
  against 150 ps, and 1.049 ns of port skew against 0.5 ns at the slow
  corner, where a few port registers sit on late leaves of the trunk. At
  placement the same tree met both.
- The post-route repair stage (`make eco`) is not in stepping A's chain. On
  run 08's database it met hold at every corner and routed clean with 0.78%
  of the instances touched, but setup fell from -0.851 to -1.338 ns, because
  the repair sees the nets that it adds without wires: extracted and
  estimated parasitics cannot be mixed in one session (EST-0104), and an
  estimate from the global routes alone failed on a routed database
  (RSZ-0074). On run 13, with hold and transition repair only, it met hold at
  every corner with 259 cells touched, but setup fell from -0.193 to
  -1.140 ns on 740 endpoints, most likely through its transition repair's
  buffers on long nets.
- Stepping B, built once from run 12's database, meets hold with 60 ps and
  its change budget, but the same repair stage lost 0.7 ns of setup and left
  1,057 pins over 0.8 ns. Its DRC, LVS, RTL comparison, gate-level
  simulation, views, scan flush and TopMetal2 check were not run.
- Mutants: 26 of 30 over all modules (bar 26) and 18 of 20 in control logic.
  The four survivors over all modules need a 2^34-cycle timestamp, a jitter
  deviation of 2 to 4 million cycles (about 26 ms of simulation, past the
  bench's 40 s), differ only in the first clock of a reset, or are equal by
  the RTL's structure (the RTR state's count). The control survivors are an
  idle read of a route bank and a register cleared at the first reset edge
  anyway.
- `make signoff` has not been run as one command from a clean checkout. Its
  parts were run: the flow to the GDS and the whole sign-off command on run
  12, the timing and layout checks, `make views` and the own checks on run
  13, and stepping B's ECO, final stage, GDS, part of its sign-off,
  `make eco-changes` and `make hold-share` on run 12.
- In RTL simulation from a random start in which the core logic reset starts
  low and never falls, Verilator never applies the asynchronous clear of the
  correlator table's valid bits, because their clock is gated during reset;
  13 of 300 such random starts then read a nonzero table occupancy. Hardware
  and the gate-level models clear on the reset level, and the sign-off runs
  from random starts are gate-level only.
- The block is about 50,000 logic cells at the smallest accepted correlator
  depth, against the 32,000 planned; the plan gives the reasons by unit.
- CI takes about 30 minutes in a fresh clone (measured for commit 4e0a8ac), over the 20 minutes aimed at, most of it in the flow through global placement and its checks.
