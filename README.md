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

![Routed layout, run 14](runs/14-routed.png)

The L-shaped outline leaves the northeast notch to the host-interface
neighbor. The boxes are the SRAMs, arranged along the event pipeline: CAN
receivers in the west strip beside their pins, the map column and beside it
the correlator between its two route banks at the notch, the three timing
stacks along the south with the arrival stack nearest the correlator, and the
event banks at the southeast under the event pins.
`runs/14-final-units.png` colours the cells by unit.

## Status

Run 14 is `make signoff` in a fresh clone with an empty `build/` (flow and
checks of commit b9dfdb9, RTL of 67b5ee0; `runs/14-repair-stage.rst` says how
the clone was moved forward). Neither stepping is signed off.

Stepping A: `SIGNOFF FAIL` with 25 checks passed. Setup misses by 0.169 ns on
23 endpoints and two pins break the 1.2 ns transition limit. Every other
check of the sign-off command passed, among them hold at every corner, port
skew, clock pin slew, equivalence, gate-level simulation, mutants, IR, DRC
and LVS. The clocks and record checks failed only on bookkeeping: pending
rows for misses that run 14 closed, and figures recorded from run 12. Both
have been renewed since.

Stepping B: `SIGNOFF FAIL` with 26 checks passed, among them frozen ports,
pins, outline, clock tree and logic, equivalence, RTL comparison, gate-level
simulation, DRC and LVS. It keeps stepping A's setup miss (-0.159 ns on 21
endpoints), misses output hold with 60 ps by 0.017 ns at two output endpoints,
and leaves 461 pins over 0.8 ns and two clock pins at 151 ps. Its record
check failed because `runs/signoff.csv` had no row for stepping B yet; the row
has been recorded since. The release `v1.0` is tagged on this state, with
these misses open.

Run 14 put the post-route repair stage into stepping A's chain. The stage
works on parasitics extracted as sign-off extracts them, adds no buffer on a
long net, takes delay cells off failing setup paths, and in stepping A moves
SRAM clock pins ahead of their read registers, splits slow clock leaves and
moves port registers to clock nets near the mean arrival. It took the routed
database from -1.160 ns of setup on 76 endpoints, -0.195 ns of hold and
49 pins over 1.2 ns to the figures below, touching 288 cells.

| Target (specification) | Required | Measured | Source |
|---|---|---|---|
| `clk_core` setup at the slow corner | 8.333 ns, slack >= 0 | -0.169 ns, 23 of 21,322 endpoints, TNS -1.54 ns | run 14 |
| Hold, 40 ps uncertainty | slack >= 0 | met at every corner and mode, output hold met | run 14 |
| Throughput | >= 875 events per 1000 cycles | 875 | run 14, bench run `workload` |
| Max transition | 1.2 ns | 2 pins over at the slow corner (1.476 ns) and typical (1.282 ns) | run 14 |
| Capacitance | Liberty's limits | no pin over | run 14 |
| Clock pin slew at the typical corner | 150 ps | 143.6 ps worst, no pin over | run 14 |
| Skew at port registers | 0.5 ns from the mean | 0.342 ns at slow, 0.249 ns typical, 0.199 ns fast; no register over | run 14 |
| Hold buffers | < 10% of cell area | 3.25% (2,665 cells) | run 14, `make hold-share` |
| No TopMetal2 shape | none | none, widest TopMetal1 shape 2.2 um | run 14, `make topmetal2` |
| Scan flush, reset from an unknown start | every chain, no unknown control output | 16 chains flushed on the final netlist; no unknown output in 1,021 cycles | run 14, `make scan-flush`, `make reset-x` |
| Starting utilization on the L | 53% | 53.16% | run 14 |
| Outline | 6.57 to 6.64 mm2 | 3879.36 x 1710 um L, 6.63 mm2 bounding box | run 14 |
| Static IR drop | <= 3% per rail | 0.25% (2.95 mV) on VSS, 0.19% on VDD, fed only where assumed chip TopMetal2 straps cross the block's straps | run 14 |
| Power (workload, typical corner) | reported | 125.9 mW | run 14 |
| DRC, LVS | clean | clean | run 14 |
| Size | about 32,000 cells, 14 SRAMs | 50,908 logic cells (105,940 out of synthesis with ABC's buffers); 14 SRAMs | run 14 |
| Correlator depth | 16 to 28 | 16 | run 02 |
| Bench coverage | 90% of lines and branches | 99.25% of lines, 98.64% of branches | run 14 |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 | run 14 |

Stepping B (margins 60 ps hold, 0.8 ns transition; `signoff/mta_b.toml`):

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup at the slow corner | slack >= 0 | -0.159 ns, 21 of 21,322 endpoints | run 14, stepping B |
| Hold, 60 ps uncertainty | slack >= 0 | met at every corner; output hold -0.017 ns at 2 of 91 outputs (`event_data[60]`) at the fast corner | run 14, stepping B |
| Max transition | 0.8 ns | 461 pins over at slow (worst 1.484 ns), 5 at typical, 3 at fast | run 14, stepping B |
| Clock pin slew at the typical corner | 150 ps | 151.05 ps, 2 of 10,143 pins over | run 14, stepping B |
| Skew at port registers | 0.5 ns from the mean | met | run 14, stepping B |
| Touched instances | <= 5% | 241 of 74,719 (0.32%), no flop or SRAM changed | run 14, `make eco-changes` |
| Hold buffers | < 10% of cell area | 3.30% (2,706 cells) | run 14, `make hold-share` |
| Frozen ports, pins, outline, clock tree, logic; equivalence | unchanged, equal | passed | run 14, stepping B |
| DRC, LVS | clean | clean | run 14, stepping B |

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
| `make ci` | The test command: `signoff run signoff/mta.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the self-tests of the floorplan and CI checks |
| `make place` | Synthesis, floorplan, scan replacement, power grid, global placement and scan stitching into `build/flow` |
| `make ci-flow` | `make place` plus the CI checks, the floorplan check and the layout picture |
| `make cts`, `make route`, `make eco`, `make final` | Clock trees with timing repair, global and detailed routing, the repair stage on the routed database, and the final database, netlist, DEF, GDS, layout picture and unit map |
| `make power-sources` | Writes the IR feed points of `signoff/mta.power.toml` from the final database |
| `make views` | Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | Rebuilds both steppings to their GDS and views and writes the IR feed points, then runs, side by side, `signoff run signoff/mta.toml` with the project's own checks on stepping A (scan flush through every chain on the final netlist, reset from an unknown start, hold-buffer share, no TopMetal2 shape) and the same for stepping B (`make signoff-b`) |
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

- Setup of stepping A misses by 0.169 ns on 23 endpoints (run 14), all from
  the read registers of `u_timing_unit.u_arrival_low` into the forward-state
  arithmetic. Those registers hang on a trunk branch whose three repeaters
  drive long wires at about 0.4 ns each, while the capture registers sit on a
  branch of 0.15 to 0.22 ns repeaters: the trunk is balanced in length, not
  in load. The repair stage recovered 1 ns on these paths by resizing and by
  taking off delay cells, but it adds no repeater and does not rebalance the
  trunk.
- Two pins of one long net break the 1.2 ns transition limit (1.476 ns at the
  slow corner, 1.282 ns typical). Its driver is already `sg13g2_buf_16`, so
  the net needs a repeater, which the repair stage does not add.
- Stepping B keeps stepping A's setup miss (-0.159 ns on 21 endpoints) and
  leaves 461 pins over 0.8 ns at the slow corner. Those nets are driven by
  flops, which stepping B keeps at their size, or by drivers already at the
  largest size of their family; a buffer right behind the driver, which keeps
  the net's extracted wire, would serve both and is not written yet. Two
  output endpoints (worst `event_data[60]`) miss output hold with 60 ps by
  0.017 ns: the repair stage's
  three-corner session read them 48 ps more optimistic than sign-off, which
  times one corner at a time. Clock pin slew is 1 ps over the limit at two
  pins of stepping A's tree, which read under 150 ps in stepping A.
- `make views` writes stepping A's views with one SDC, the flow's; stepping B's
  views hold one for each mode, as the hand-off asks of both.
- The clock trees meet the port skew and clock pin slew limits only after the
  repair stage, whose clock steps moved 110 of the 302 port registers and two
  SRAM clock pins onto other clock nets of their own clock (run 14). The tree
  stage alone left 0.702 ns of port skew at the slow corner once extracted.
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
- CI took 18 minutes in a fresh clone with an empty home (commit 890ac74), most of it in the mutants and the flow through global placement.
