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

![Placed layout, run 03](runs/03-placed.png)

The L-shaped outline leaves the northeast notch to the host-interface
neighbor. The purple blocks are the SRAMs: timing banks along the south,
route banks at the west, the map column in the middle and the event banks at
the southeast.

## Status

Stepping A is routed once, with a GDS (run 05), but its timing is far from
closed. The RTL is
complete at full size and every bench run passes. Routed timing, the GDS and
the whole sign-off run are not done, so nothing is signed off, and RTL freeze
has not been declared. The figures below come from commit c57e477: run 03
(`make ci` in a fresh clone), runs 04 and 05 (clock trees and routing) and the
sign-off command's function checks.

| Target (specification) | Required | Measured | Source |
|---|---|---|---|
| `clk_core` setup at the slow corner | 8.333 ns, slack >= 0 | -0.082 ns after global placement (stage goal -0.42 ns); -0.148 ns after the clock trees; -2.662 ns routed and extracted by OpenROAD | runs 03, 04, 05 |
| Hold, 40 ps uncertainty | slack >= 0 | -0.014 ns (fast) after the clock trees; -0.473 ns fast, -0.579 ns slow routed | runs 04, 05 |
| Throughput | >= 875 events per 1000 cycles | 875 | bench run `workload` |
| PDU input and event output budgets | 2.9 ns in, 3.3 ns out | constrained, early sign-off passes; slack not yet judged on a routed layout | `signoff --early` |
| Max transition | 1.2 ns | 3.21 ns worst after routing | run 05 |
| Hold buffers | < 10% of cell area | 5.47% routed (4,383 cells) | run 05 |
| No TopMetal2 shape | none | none, widest TopMetal1 shape 2.2 um | run 05 |
| Starting utilization on the L | 53% | 52.99% | run 03 |
| Static IR drop | <= 3% per rail | not measured | |
| Size | about 32,000 cells, 14 SRAMs | 49,311 cells after buffer removal (41,759 synthesized without buffers), 14 SRAMs | runs 02, 03 |
| Correlator depth | 16 to 28 | 16 | run 02 |
| Bench coverage | 90% of lines and branches | 99.2% of lines, 98.4% of branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control logic | 25 of 30 (listed in `signoff/pending`), 18 of 20 | `signoff --only mutants` |

## Using the repository

The project needs the installed tools of the `chip` machine: Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK
in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run signoff/mta.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the self-tests of the floorplan and CI checks |
| `make place` | Synthesis, floorplan, scan replacement, power grid, global placement and scan stitching into `build/flow` |
| `make ci-flow` | `make place` plus the CI checks, the floorplan check and the layout picture |
| `make cts`, `make route`, `make final` | Clock trees with timing repair, global and detailed routing, and the final database, netlist, DEF and GDS |
| `make views` | Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | Rebuilds to the GDS, runs `signoff run signoff/mta.toml` and the project's own checks (scan flush through every chain, reset from an unknown start, hold-buffer share, no TopMetal2 shape) |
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

- Routed timing: setup and hold fall apart on the global routes because the
  correlator's table logic is placed far from its route banks (run 04). The
  next run holds it near the banks before routing is tuned.
- The hand-off views and the whole sign-off run of stepping A on the routed
  database of run 05.
- The kit's single-port SRAM Liberty gives a ``max_capacitance`` of 0.064 fF on
  ``A_DOUT``, which no cell meets; the flow uses corrected run-time copies, and
  sign-off will need ``[[timing.macro_pin]]`` entries for those pins.
- Mutants: 25 of 30 over all modules against a bar of 26. The five survivors
  and why no short run reaches them are listed in ``signoff/pending``.
- The CAN receivers take a resynchronization at the edge between FDF and res,
  where ISO 11898-1 asks for a hard synchronization. The specification states
  the resynchronization, and the two agree whenever the transmitter's phase
  error is within SJW.
- The block is 30 to 50% larger than the planned 32,000 cells at the smallest
  accepted correlator depth (41,759 cells mapped for area, 49,311 mapped for
  delay).
- CI takes about 21 minutes (run 03), just above the 20 minutes aimed at: the
  mutant check takes 5 to 8 and the flow through global placement 15.
