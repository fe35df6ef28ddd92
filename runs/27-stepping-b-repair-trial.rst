Run 27: stepping B's repair stage with port buffers and a fourth round
======================================================================

Run 27 is stepping B's repair stage (``flow/eco.tcl`` of commit 85df47c, with
``constraints/stepping_b.sdc``, flops and clock tree kept) at four threads on
run 25's stepping A final database, the database from which run 25's stepping
B left three pins over the 0.8 ns transition limit.

Run 25's three pins were on two nets. ``ring_in_data[7]`` drives
``wire14248``, 0.81 ns at its input at the slow corner: the net's driver is
outside the block, so the stage neither sized it nor buffered it. The other,
``_114840_/Y`` (``sg13g2_o21ai_1``, no larger size) to the D pin of
``u_route_correlator.read_data[7]``, about 250 um away, was routed in round 3,
the last, and no round checked it after. Commit 85df47c puts a buffer at an
input port whose net is over the limit, taking every load, and lets a fourth
round follow a third that leaves a pin over its limit.

::

   eco: 181 nets with violating pins behind drivers that can't grow, 181 buffers added
   eco: after round 2: worst setup 0.097 ns, worst hold 0.009 ns, 6 pins over transition or capacitance limits
   eco: after round 3: worst setup 0.097 ns, worst hold 0.051 ns, 2 pins over transition or capacitance limits
   eco: touched 454 of 74990 cells (0.61%): 298 added, 156 resized, 0 moved; 0 removed
   eco: slow setup WNS 0.096 TNS 0.00 (0 endpoints), hold WNS 0.119 TNS 0.00 (0 endpoints)
   eco: slow 0 pins over transition limits, 0 of them SRAM pins ; 0 pins over capacitance limits
   eco: fast setup WNS 3.448 TNS 0.00 (0 endpoints), hold WNS 0.051 TNS 0.00 (0 endpoints)
   eco: slow pins within 100 ps of the 0.800 ns transition limit: 642 (0 under 10 ps, 0 under 20 ps, 0 under 30 ps, 75 under 50 ps, 567 under 100 ps)
   eco: slow   0.7699 ns at _188015_/B2, 30.1 ps under the limit

The round 1 count of 181 is run 25's 180 and the port's net. The fourth round
ran, since the third left two pins over the stage's working limit of 0.77 ns.
On the stage's own extraction no pin is over 0.8 ns (run 25: 0.8125 ns at
``wire14248/A``), the worst is 0.7699 ns, setup is +0.096 ns at the slow
corner and hold +0.051 ns at the fast corner (run 25: +0.121 and +0.051 ns),
and 454 cells are touched (478 in run 25). The stage took 68 minutes at four
threads.

The sign-off command did not run on this database. Run 25's stepping A
database is not the release's: the release run at 85df47c builds stepping B
from its own stepping A.
