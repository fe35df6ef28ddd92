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

![Placed layout, run 02](runs/02-placed.png)

The L-shaped outline leaves the northeast notch to the host-interface
neighbor. The purple blocks are the SRAMs: timing banks along the south,
route banks at the west, the map column in the middle and the event banks at
the southeast.

## Status

Stepping A is through global placement. The RTL is complete at full size and
the testbench passes. Clock trees, routing, hold repair, GDS and the whole
sign-off run are not done yet, so nothing is signed off. RTL freeze has not
been declared. Figures below come from commit c7d6d79 (runs 02 and the bench
run of `signoff run --only lock,design,bench,coverage`).

| Target (specification) | Required | Measured | Source |
|---|---|---|---|
| `clk_core` setup at the slow corner | 8.333 ns, slack >= 0 | -0.312 ns after global placement (goal at this stage: -0.42 ns) | run 02 |
| Hold, fast and slow corners, 40 ps uncertainty | slack >= 0 | not repaired before the clock tree (-0.536 ns) | run 02 |
| Throughput | >= 875 events per 1000 cycles | 875 | bench run `workload` |
| PDU input and event output budgets | 2.9 ns in, 3.3 ns out | constrained, early sign-off passes; slack not judged before routing | `signoff --early` |
| Max transition | 1.2 ns | not measured before routing | |
| Hold buffers | < 10% of cell area | not measured (no hold repair yet) | |
| Starting utilization on the L | 53% | 52.99% | run 02 |
| Static IR drop | <= 3% per rail | not measured | |
| Size | about 32,000 cells, 14 SRAMs | 48,942 cells after buffer removal (41,759 synthesized without buffers), 14 SRAMs | run 02 |
| Correlator depth | 16 to 28 | 16 | run 02 |
| Bench coverage | 90% of lines and branches | passes | `signoff --only coverage` |

## Using the repository

The project needs the installed tools of the `chip` machine: Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK
in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run signoff/mta.toml --only lock,design,bench,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the self-tests of the floorplan and CI checks |
| `make place` | Synthesis, floorplan, scan replacement, power grid, global placement and scan stitching into `build/flow` |
| `make ci-flow` | `make place` plus the CI checks, the floorplan check and the layout picture |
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

- Clock trees, hold repair, routing, GDS and the whole sign-off of stepping A.
- The CAN receivers take a resynchronization at the edge between FDF and res,
  where ISO 11898-1 asks for a hard synchronization. The specification states
  the resynchronization, and the two agree whenever the transmitter's phase
  error is within SJW.
- The block is about 30% larger than the planned 32,000 cells at the smallest
  accepted correlator depth.
