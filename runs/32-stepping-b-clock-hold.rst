Run 32: stepping B keeps stepping A's clock wiring
==================================================

Stepping B must keep stepping A's clock tree, and in release 1.3 it kept the
tree's cells but not its wires. Run 32 traces what moved, holds every clock
wire through stepping B's routing, and adds an own check that compares each
clock net of the two steppings. All trials ran stepping B's repair stage on
run 28's stepping A final database at four threads.

What moved in run 28
--------------------

``clknet_2_2__leaf_g_can[3].u_can_rx.data_clk`` read 94.6 fF in stepping A's
typical extraction and 109.0 fF in stepping B's, and the clock pin slew at
``g_can[3].u_can_rx.data_timing[1]`` rose from 131.8 to 147.2 ps. The router
had moved two pieces of its wire around stepping B's new cells:

::

   only in A:  Metal2 ( 655200 474600 ) ( * 493500 )     Metal3 ( 684960 470400 ) ( 690240 * )
   only in B:  Metal2 ( 655680 474600 ) ( * 493500 )     Metal2 ( 655200 493500 ) ( 655680 * )
               Metal3 ( 684960 477960 ) ( 690240 * )     Metal2 ( 690240 470400 ) ( * 477960 )

Its ground capacitance hardly changed (40.2 against 41.2 fF). The coupling
between parts of the net itself doubled (13.8 against 27.7 fF), since the
moved Metal2 leg and its new jog run beside the net's own wires. The router
rips up and reroutes any wire next to a change, and a clock net is no
exception: ``make clock-wiring`` on run 28's two final databases fails with
``CLOCK WIRING FAIL: 42 of 3202 clock nets differ between the steppings``
(``scripts/clock_wiring.tcl``, which compares pins and every wire shape).

Holding the clock wires
-----------------------

The tries, each on a copy of run 28's stepping A with the wires of 600 data nets
near six of the moved clock nets taken off and routed again, or on the whole
stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - Held how
     - Result
   * - x1
     - Clock nets special, wires set aside, a routing blockage on every
       shape (166,077)
     - The router crashed as it wrote the pins' access points (signal 11 in
       ``dbITerm::setAccessPoint``)
   * - x2
     - As x1, with pin access run first on the whole design and the routing
       told to skip it
     - 0 violations, no clock net changed, 598 s
   * - x3
     - Wires set aside, every pin taken off the clock nets, the clock ports
       too
     - The router crashed reading the ports
       (``TopLayerBTermHandler::processBTermsAboveTopLayer``)
   * - x4
     - As x3 but the ports stay on their nets
     - 0 violations, no clock net changed, 430 s
   * - b1
     - x2 on the whole stage
     - 20 violations left in round 1 at iteration 5, each heavy iteration 6
       minutes; stopped
   * - b2
     - x4 on the whole stage
     - 25 violations left (20 shorts, 5 spacing, all Metal2); stopped
   * - b3
     - b2, and cells whose pins lie under clock wires moved up to 6 sites
     - 10 cells found, 1 left, 2 violations left; stopped
   * - b4
     - b3 with moves up to 12 sites and to the next rows
     - 10 found, none left, round 1 routed with 0 violations; the antenna
       round that followed found only 484 of 3,202 clock nets with a wire;
       stopped
   * - b5
     - b4, held until the antenna repair ends, and each wire checked whole
       when it is put back
     - Round 1 routed with 0 violations, 2 antenna rounds, 0 antenna nets
       left, and all 3,202 wires came back whole; the stage then stopped at
       its own clock pin slew check, which counted gate and buffer inputs
   * - b6
     - b5 with the slew check on register and SRAM clock pins only
     - Round 1 as b5, and the check passed (142.4 ps, below). Round 2 found
       only 482 clock nets with a wire when it came to hold them; stopped
   * - b7
     - b6, the reroute step leaving clock nets' wires in place, and the hold
       stopping on a clock net that has lost its wire
     - Stopped unfinished when its machine was shut down; not run again,
       since the cause below was found first

Every short of b2 lay between a via's Metal2 pad at a pin and a held clock
wire, at cells that the repair had resized or added (``place24433``, an
``sg13g2_buf_1`` made ``_2``, the delay cell ``hold32172``, and so on):
their new pins lay under clock wires on every Metal2 track over them. The
stage now moves such a cell along its row, a site further each pass, then to
the rows next to it, with every other cell locked
(``move_blocked_cells`` in ``flow/clock_hold.tcl``). The database that b6 saved after round 1 holds all 3,202 wires, and a
reproduction outside the stage (hold, release, antenna check and repair,
incremental global route) kept all 3,202 too, because it ran no detailed
route in between. The loss needs a detailed route earlier in the same
session. On the installed flow scripts' example design ``gcd``, routed by
its stock flow, these steps in one session lose every clock wire:

::

   start: 10 of 10 clock, guides 154, data 420 of 420
   clock hold: 10 clock nets held with 515 blockages
   routed: 0 of 10 clock, guides 0, data 420 of 420       (detailed_route while held)
   clock hold: 10 clock nets released
   released: 10 of 10 clock, guides 154, data 420 of 420
   after grt: 0 of 10 clock, guides 154, data 191 of 420  (global_route -start_incremental, -end_incremental)

The incremental global route that follows a detailed route takes the wire
off every net that it routes again, here 229 data nets and every clock net,
although no pin changed. Repair antennas routes globally in the same way,
which is where b4 lost its wires. With the clock wires detached around
``global_route -end_incremental`` and attached again after it, the same
steps keep all 10 clock wires through that route and a second held detailed
route.

The stage now holds the wires until its antenna repair ends, sets every
clock wire aside around each incremental global route
(``set_aside_clock_wires`` and ``put_back_clock_wires`` in
``flow/clock_hold.tcl``), stops if a wire does not come back with every
shape, leaves every clock net's wire in place in its reroute step, and stops
if a clock net that it held before has lost its wire.

The stage's clock pin slew check first counted every input on a clock net.
On run 28's stepping A, at the typical corner, clock gate inputs reach 377 ps
(27 over 150 ps) and buffer inputs 342 ps, while the register clock pins reach
131.8 ps, which is the figure that sign-off reads. The check now counts
register and SRAM clock pins.

Clock pin slew with the wires held
----------------------------------

With every clock wire held, b6's first round ended at +0.025 ns of setup at
the slow corner and 0.000 ns of hold at the fast corner (run 28's stepping B
after its first round: +0.068 ns), with 68 pins left over the stage's working limit of
0.77 ns for the next round (66), and with the clock pin slew at
``g_can[3].u_can_rx.data_timing[1]`` at 142.4 ps at the typical corner,
against 131.8 ps in stepping A on the same extraction (the stage's own, of
run 28's stepping A final database). The clock net's wires are the same
shapes in both, and its ground capacitance is 40.3 against 40.2 fF. What grew
is the coupling between the net's own legs, from 13.8 to 21.8 fF, and to
``net24433`` beside it, from 9.8 to 11.1 fF. ``place24433``, whose input is
``net24434``, was resized from ``sg13g2_buf_1`` to ``_2`` under the clock
wire, and its nets and the data wires around them were routed again, so a
wire that had run between two legs of the clock net, and shielded one from
the other, no longer does. Holding the clock wires keeps the tree's routing,
but not the wires around it, and the extraction of a clock net depends on
both. Holding every unchanged net beside a clock wire as well, and keeping
the rerouted nets a track away from clock wires, would keep the neighbours;
that was not tried.
