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

![Cells by unit after routing, run 08](runs/08-final-units.png)

The L-shaped outline leaves the northeast notch to the host-interface
neighbor. The boxes are the SRAMs: timing banks along the south, route banks
in the west column, the map column in the middle and the event banks at the
southeast. Cells are coloured by unit: CAN receivers (blue) in the west strip
beside their pins, the correlator (brown), the timing unit (purple), the map
(red) and the event buffer (pink).

## Status

Stepping A is routed with a GDS from committed files (run 08: flow of commit
a4aba30, RTL of f1f4d85, which is frozen), and the whole sign-off has been run
on it. It is not signed off: `SIGNOFF FAIL` with 25 checks passed, and setup,
hold, transition, clock slew and port skew still miss, as the table and
`signoff/pending` list. Function (bench, gate-level simulation of both
netlists, coverage), equivalence, RTL comparison, crossings, placement,
routing, antennas, DRC, LVS, power and IR pass. The project's own checks pass
on the final layout: scan flush through all 16 chains on the final netlist,
reset from an unknown start, hold-buffer share and no TopMetal2 shape. The
figures below come from the sign-off command on run 08 unless another source
is named.

Run 09 added margins to the timing repair on the global routes and smaller
clock clusters. Its margins cut the setup miss to -0.667 ns (10.1 ns in all),
fast hold to -0.085 ns and the transition misses by half, but its clock came 1
ns later and the shift-mode reset paths missed, so run 08 stays the reference.
The flow at the head of the repository keeps run 09's margins with run 08's
60 um clusters, and has not been run yet.

| Target (specification) | Required | Measured | Source |
|---|---|---|---|
| `clk_core` setup at the slow corner | 8.333 ns, slack >= 0 | -0.851 ns, 112 of 20,822 endpoints, TNS -41.3 ns | run 08 |
| Hold, 40 ps uncertainty | slack >= 0 | -0.181 ns fast (90 endpoints), -0.092 ns slow | run 08 |
| Throughput | >= 875 events per 1000 cycles | 875 | bench run `workload` |
| Max transition | 1.2 ns | 737 pins over at the slow corner, worst 2.09 ns; SRAM address pins over their own limits at the typical and fast corners | run 08 |
| Clock pin slew at the typical corner | 150 ps | 572 ps worst, 403 of 9,949 pins over | run 08 |
| Skew at port registers | 0.5 ns from the mean | 0.585 ns, 2 of 300 registers over | run 08 |
| Hold buffers | < 10% of cell area | 1.85% routed (1,439 cells) | run 08, `make hold-share` |
| No TopMetal2 shape | none | none, widest TopMetal1 shape 2.2 um | run 08, `make topmetal2` |
| Starting utilization on the L | 53% | 52.99% | run 08 |
| Static IR drop | <= 3% per rail | 0.15% (1.8 mV), fed only where assumed chip TopMetal2 straps cross the block's straps | run 08 |
| Size | about 32,000 cells, 14 SRAMs | 50,951 logic cells (106,130 out of synthesis with its buffers), 14 SRAMs | run 08 |
| Correlator depth | 16 to 28 | 16 | run 02 |
| Bench coverage | 90% of lines and branches | 99.2% of lines, 98.6% of branches, in CI | run 08 |
| Mutants | 26 of 30, 14 of 20 in control logic | 25 of 30 (listed in `signoff/pending`), 17 of 20 | run 08 |

## RTL freeze

The RTL is frozen as it stands at commit f1f4d85, with a correlator depth of 16
and 50,951 logic cells (106,130 out of synthesis before its buffers are
removed). The tag `rtl-freeze-a` marks the commit that declares the freeze. A
later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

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
| `make eco` | Timing repair on the routed database with extracted parasitics, then detailed routing again; outside the chain to `make final` |
| `make power-sources` | Writes the IR feed points of `signoff/mta.power.toml` from the final database |
| `make views` | Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | Rebuilds to the GDS and the views, writes the IR feed points, runs `signoff run signoff/mta.toml` and the project's own checks (scan flush through every chain on the final netlist, reset from an unknown start, hold-buffer share, no TopMetal2 shape) |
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

- Routed timing of run 08 (run 09 in brackets): setup misses by 0.85 ns
  (0.67 ns) on the correlator's table and the core station's CAN read
  (threshold and lost-route registers fed from the time base), hold by 0.18 ns
  (0.085 ns) at the route banks' pins at the fast corner, and 737 (340) pins
  break the 1.2 ns transition limit at the slow corner. The flow repairs at
  the slow and fast corners only, so the SRAM pins' tighter limits at the
  typical corner are not seen by it. In run 09 the shift mode's reset paths
  from `rst_core_n` also miss setup by 0.80 ns and recovery by 0.24 ns.
- Clock trees: 3.2 to 3.8 ns of latency at the slow corner, with about 115
  delay buffers that balance the registers against the trees below the clock
  gates. Clock pin slew reaches 572 ps at the typical corner against 150 ps,
  at the correlator table's leaves, whose registers are spread bit by bit
  across the table.
- The ECO stage (`make eco`) is kept out of the chain to the final database:
  on run 05's database its detailed routing stopped with DRT-1010, in trials
  that already routed signals from Metal2 while that database was routed from
  Metal1.
- The correlator's table sits north-east of the map column, away from its
  route banks in the west column; seeding it between the banks did not hold
  (run 07).
- Mutants: 25 of 30 over all modules against a bar of 26. The five survivors
  and why no short run reaches them are listed in `signoff/pending`. Of the 20
  control mutants 17 are caught (bar 14). The new survivor in this draw keeps
  a CAN receiver's FD flag from being cleared at the start of a frame
  (`can_frame_decoder`). It is equal by the RTL's structure: every state that
  reads the flag comes after the FDF bit, which sets it in every frame, so no
  bench run can tell the two apart.
- `make signoff` has not been run as one command from a clean checkout. Its
  parts were run on run 08: the flow to the GDS, `make views`, the whole
  sign-off command, and the scan flush, reset, hold-share and TopMetal2
  checks.
- The CAN receivers take a resynchronization at the edge between FDF and res,
  where ISO 11898-1 asks for a hard synchronization. The specification states
  the resynchronization, and the two agree whenever the transmitter's phase
  error is within SJW.
- In RTL simulation from a random start in which the core logic reset starts
  low and never falls, Verilator never applies the asynchronous clear of the
  correlator table's valid bits, because their clock is gated during reset;
  13 of 300 such random starts then read a nonzero table occupancy. Hardware
  and the gate-level models clear on the reset level, and the sign-off runs
  from random starts are gate-level only.
- The block is 30 to 50% larger than the planned 32,000 cells at the smallest
  accepted correlator depth.
- CI takes about 20 minutes in a fresh clone (measured for commit a4aba30).
