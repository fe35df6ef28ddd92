Run 26: repair stage with leaf sizing after the clock moves
===========================================================

Run 26 is stepping A's repair stage (``flow/eco.tcl``) at four threads on run
25's routed database, with two changes to the clock repair. A slow leaf is
first given a larger buffer, up to ``sg13g2_buf_8``, and split only where that
does not bring its clock pins under 135 ps at the typical corner. The slow
leaves are looked for once more at the start of round 2, on the extraction of
round 1's routes, after the port registers and launch registers have moved.

::

   eco: split 11 of 16 clock nets with register clock pins over 135 ps at typical (worst 386 ps), 35 buffers added, 5 drivers sized up instead, 0 nets without a driver skipped
   eco: split 0 of 12 clock nets with register clock pins over 135 ps at typical (worst 265 ps), 0 buffers added, 12 drivers sized up instead, 0 nets without a driver skipped
   eco: slow setup WNS 0.117 TNS 0.00 (0 endpoints), hold WNS 0.120 TNS 0.00 (0 endpoints)
   eco: fast setup WNS 3.459 TNS 0.00 (0 endpoints), hold WNS 0.050 TNS 0.00 (0 endpoints)
   eco: touched 261 of 74674 cells (0.35%): 222 added, 39 resized, 0 moved; 30 removed

On the stage's own extraction at the typical corner the worst register clock
pin is at 133.1 ps and none is over 150 ps (run 25: 265.1 ps and 66 over,
read by the same script, which gave the sign-off command's figure there). The
265 ps pin of run 25 was among the twelve leaves sized up in round 2. Setup
ends at +0.117 ns and fast hold at +0.050 ns (run 25: +0.058 and +0.043 ns).

The sign-off command did not run on this database, and stepping B, the views
and the own checks were not built from it.
