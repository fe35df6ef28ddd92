Run 31: clock tree variants judged on global routes
===================================================

Run 29 found that the port registers move from 0.283 ns off the mean at the
clock-tree stage to 0.555 ns on the extracted routes because the trunk's
branches that cross an SRAM row are routed around it and the routed clock
wires have a fifth of the estimated resistance. Run 31 tried the variants
that follow from it, each at four threads on run 28's placed database (or
its clock-tree database, where the tree is run 28's own), and judged them at
the clock-tree stage and on the global routes with run 29's fitted layer
values. Figures are at the slow corner unless a corner is named.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock-tree stage
     - Balance on global routes
     - Result
   * - v1, v1b
     - Trunk legs laid through columns free of macros, trunk model fitted to
       extraction, fitted clock wire values, no dummy loads
     -
     - Stopped in the second tap tuning on a missing object
   * - v1c
     - As v1b with the stock clock wire values
     -
     - Stopped at the same place; mean insertion 4.297 ns (run 28: 3.294 ns)
       and 0.705 ns between the taps by the estimate
   * - v3b
     - Run 28's trunk, model fitted to extraction, no dummy loads
     -
     - Stopped at the same place, so the missing dummy loads stop it
   * - v3a
     - Run 28's trunk, model fitted to extraction
     - Before: 0.985 ns, 65 over 0.30; after three passes 0.687 ns, 1 over
     - One register (``u_route_correlator.full_record[1]`` at 2222, 796 um)
       stays 0.61 ns off on a fresh global route
   * - v2b
     - Run 28's tree
     - Inside the global-route stage
     - The stage's repair stopped with EST-0104 after the balance
   * - v2d
     - Run 28's tree
     - Before: 0.702 ns, 91 over 0.30 (typical 0.500, fast 0.376); after one
       pass 0.292 ns, none over
     - See the routed figures below
   * - v4
     - Run 28's algorithm, with the kept round laid again exactly
     - Before: 0.876 ns, 6 over 0.30; after three passes at 120 um 0.457 ns,
       2 over (one register found no net)
     - See the routed figures below
   * - v4r
     - v4's tree
     - As v4, reach 200 um: after one pass 0.281 ns, none over
     - The flow's setting

Laying the kept round again now gives its own figures back: 0.630 against
0.630 ns of spread between the taps (v1b, round 1), 0.580 against 0.580 ns
(v3b, round 2) and 0.448 against 0.448 ns (v4, round 1, the same round as run
28's, which run 28 laid again at 0.602 ns). The stage puts the placement of
the kept round's start back before it lays that round again, since
legalizing the other rounds' buffers had moved other cells.

The trunk model fitted to the extraction (0.068 ns/mm and 0.142 ns a
repeater) put the port registers 0.361 ns off the mean at the clock-tree
stage (v3a, 1 over 0.30 ns) against 0.307 ns with the model fitted to the
estimate (v4), because the taps' delays, which the trunk balances, come from
the estimate. On the global routes it left fewer port registers over 0.30 ns
than run 28's tree (65 against 91) but one that no net within reach could
bring back. The flow keeps the estimate's fit.

Laying the trunk's legs through free columns (v1c) made every branch that
crosses an SRAM row longer on purpose, and the mean insertion went from 3.29
to 4.30 ns. The tree builder's dummy loads cannot be left out (v1b, v1c, v3b).

v4's tree against run 28's
--------------------------

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - Run 28
     - v4
   * - Spread between the taps, free registers, kept round
     - 0.602 ns (laid again)
     - 0.448 ns
   * - Spread between the taps, every register
     - 0.404 ns
     - 0.440 ns
   * - Mean insertion, worst port register (estimate)
     - 3.294 ns, 0.283 ns
     - 3.065 ns, 0.307 ns (3 over 0.30)
   * - Clock gates moved up their trees
     - 162
     - 194
   * - Hold buffers after the stage
     - 1,006 (1.37%)
     - 991 (1.35%)
   * - Port registers on the global routes, fitted values, before the balance
     - 0.702 ns, 91 over 0.30 (v2d)
     - 0.876 ns, 6 over 0.30

The clock balance moves far fewer port registers on v4's tree (5 and 6,
against 90 on run 28's), because the kept round of the trunk is the one that
was balanced, not a relaid copy 0.15 ns worse.

Routed and extracted
--------------------

Trial v2d went on through global routing, detailed routing and stepping A's
repair stage, whose first figures are the target's: the extracted routed
database before any repair.

.. list-table::
   :header-rows: 1

   * - Before the repair stage, extracted
     - Run 28
     - v2d
   * - Port registers from the mean, slow / typical / fast
     - 0.539 / 0.355 / 0.250 ns, 88 over 0.35 ns
     - 0.386 / 0.271 / 0.195 ns, 2 over 0.35 ns
   * - SRAM clock pins moved
     - 4
     - 2
   * - Leaf nets split or their drivers sized up (pins over 135 ps at typical)
     - 10 split, 6 sized (worst 409 ps)
     - 4 split, 2 sized (worst 180 ps)
   * - Port registers moved
     - 88
     - 2
   * - Setup at the slow corner
     - -0.183 ns, 8 endpoints
     - -0.193 ns, 6 endpoints
   * - Hold at the fast corner
     - -0.174 ns, 60 endpoints
     - -0.111 ns, 67 endpoints

The port registers are measured after the SRAM pin moves and the leaf
splits, as the repair stage reports them. Run 28's tree with the balance
comes within 36 ps of the 0.35 ns target with two registers over it, where
run 28 had 88. The global-route stage after the balance ended at -0.347 ns of
setup and -0.096 ns of fast hold (run 28: +0.019 and +0.021 ns); its repair
stopped with RSZ-0062 on ``u_timing_unit.forward_state[56]``, which the
repair after routing reached with -0.193 ns as above.

The repair stage then did this to the clock, against run 28's:

.. list-table::
   :header-rows: 1

   * - Repair stage on stepping A
     - Run 28
     - v2d
   * - Launch registers clocked earlier
     - 7
     - 7
   * - Leaf drivers sized up after the moves (round 2)
     - 9
     - 1 (151 ps)
   * - After the stage: setup, fast hold
     - +0.042, +0.044 ns
     - +0.049, +0.049 ns
   * - Cells touched
     - 207 (0.28%)
     - 147 (0.20%): 131 added, 16 resized
   * - Worst register clock pin slew at typical, stage's extraction
     - 131.8 ps (sign-off)
     - 133.6 ps

v2d's stage stopped at its last step, the clock pin slew check, because that
trial's copy of the flow still counted clock gate and buffer inputs (371.8 ps
at a correlator gate's clone, 83 pins over 150 ps); the repaired database had
been saved before it. The register and SRAM clock pins of that database read
133.6 and 90.3 ps. Trial v4, with the re-laid trunk and the balance at 120 um,
was still in global routing when this record was written.
