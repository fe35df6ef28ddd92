Run 29: clock wire estimate against extraction
==============================================

The clock-tree stage balances clk_core's trunk, taps and trees on the
placement estimate (``estimate_parasitics -placement``), with the platform's
clock wire of 2.48603e-3 kohm/um and 1.44812e-4 pF/um at every corner. On run
28 the stage left the 302 port registers within 0.283 ns of the mean register
arrival at the slow corner, while the repair stage, on the extraction of the
routed database, read them 0.539 ns from the mean with 88 over 0.35 ns. Run 29
compares the two, net by net, on run 28's own databases, and fits the clock
wire values to the extraction. No tree was built again and no flow file was
changed.

How it was run
--------------

``scripts/clock_wire_fit.tcl`` loads a database with the flow constraints at
the slow, typical and fast corners, traces both clock networks from their
ports and writes every clock net (class, driver, sinks, wire capacitance,
routed length by layer, via count and global-route length) and every clock
pin (arrival and slew at each corner). Port registers and the mean arrival
are found with ``clock_port_registers`` and ``::clock_arrival::measure`` of
``flow/eco_clock.tcl``, as the repair stage finds them.
``scripts/clock_wire_fit.py`` compares the tables, fits the values, and
writes SPEF files that mix estimated and extracted clock nets, so that each
class and each effect can be put in alone. You can rebuild every figure below
with one command, given run 28's ``build/flow``::

   python3 scripts/clock_wire_fit.py run --release <run 28>/build/flow --out <folder>

It ran 22 OpenROAD sessions, two at a time on four threads, in 14 minutes.
The extraction is run 28's ``eco_routed_{slow,typ,fast}.spef``, the routed
database extracted once and scaled by 1.12 and 0.88 as sign-off does. Every
comparison is at the slow corner unless a corner is named.

The three databases hold the same tree. The global-route stage added 26
antenna diodes on 22 clock nets (SRAM diodes and the router's), and its
detailed placement moved 409 clock pins by 2.3 um on average and 15.1 um at
most. Detailed routing added one diode. No clock cell changed size, no net
was added or removed, and the placement estimate reads the routed database's
port registers exactly as the clock-tree stage's (0.283 ns).

.. list-table:: Port registers against the mean register arrival
   :header-rows: 1

   * - Analysis
     - Mean arrival, slow
     - Worst offset, slow / typ / fast
     - Over 0.35 ns, slow
   * - Clock-tree stage's estimate, ``cts.odb``
     - 3.294 ns
     - 0.283 / 0.176 / 0.138 ns
     - 0
   * - Global-route estimate, ``global.odb``
     - 3.746 ns
     - 0.511 / 0.423 / 0.375 ns
     - 5
   * - Extraction of ``routed.odb``, before any repair
     - 3.250 ns
     - 0.555 / 0.375 / 0.268 ns
     - 89 (84 early, 5 late)
   * - Repair stage, ``eco.log``
     -
     - 0.539 / 0.355 / 0.250 ns
     - 88

The repair stage measures after it has moved four SRAM clock pins, split 10
leaves and sized up 6 leaf drivers, and its new nets have no extracted wire.
Before any move the extraction reads 0.555 ns. The clock-tree stage's own log
gives 0.282 ns before its timing repair and 0.283 ns at its end.

What moves the port registers
-----------------------------

The port registers do not move late, they move early. Of the 89 over the
limit, 84 are early, and the offsets of all 302 shift by -191 ps on average
(standard deviation 119 ps). Three taps hold most of them: tap 31 (190 port registers),
tap 23 (60) and tap 30 (19), in the east half of the die. On the estimate
their registers already sat 57 to 185 ps before the mean on average, inside
the 0.3 ns target, and extraction takes another 210 to 250 ps off them.

Two things do this, both in the trunk. First, a vertical leg that crosses an
SRAM block is routed around it, because the macros block Metal1 to Metal4 and
Metal5 is horizontal. Of the clk_core nets estimated over 100 um, 26 are
routed more than twice as long (7 trunk, 3 tap, 10 tree and 6 leaf nets). The
worst trunk nets are ``clock_trunk_4_net`` (across ``u_jitter``),
``clock_trunk_13_net`` and ``clock_trunk_23_net`` (across
``u_arrival_low``) and ``clock_trunk_24_net`` (across ``u_route_bank1``),
estimated at 328 to 484 um and routed at 1,284 to 1,648 um, with 271 to 304
fF instead of 47 to 70 fF. Taps 26 and 27, below ``clock_trunk_23_net`` and
``clock_trunk_24_net``, arrive 0.51 and 0.35 ns later against the mean than
the estimate put them, and taps 7 and 14 0.28 and 0.21 ns later, which moves
the mean late. Second, branches in free space are faster than estimated. The
extracted wire resistance is 0.44 ohm/um on every routing layer plus 20 ohm a
via, against the estimate's 2.49 ohm/um. Below the root nets that every tap
shares, the trunk paths of taps 23, 30 and 31 are routed within 15% of their
estimated length, and their trunk part comes out 120 to 155 ps earlier
against the mean.

Each class and each effect was put in alone on the routed database, the
other clock nets keeping the estimate. The figures are the port registers'
worst offset, count over 0.35 ns and mean shift against the estimate.

.. list-table:: Port registers with parts of the extraction put in
   :header-rows: 1

   * - Put in
     - Worst
     - Over
     - Shift
   * - Nothing (estimate, clock nets only)
     - 0.283 ns
     - 0
     - 0 ps
   * - Trunk nets
     - 0.410 ns
     - 19
     - -123 ps
   * - Tap chain nets
     - 0.331 ns
     - 0
     - -41 ps
   * - Tree nets (``clknet_*`` above the leaves)
     - 0.335 ns
     - 0
     - -18 ps
   * - Clock gate outputs and their buffers
     - 0.284 ns
     - 0
     - -4 ps
   * - Leaves
     - 0.310 ns
     - 0
     - -5 ps
   * - Capacitance scaled by routed over estimated length
     - 0.388 ns
     - 3
     - -62 ps
   * - Extracted capacitance
     - 0.604 ns
     - 67
     - -120 ps
   * - Extracted resistance
     - 0.335 ns
     - 0
     - -42 ps
   * - Extracted capacitance and resistance, estimated distribution
     - 0.613 ns
     - 77
     - -161 ps
   * - Trunk: extracted capacitance, resistance, both
     - 0.399, 0.308, 0.415 ns
     - 7, 0, 7
     - -92, -11, -95 ps
   * - Everything (extraction)
     - 0.555 ns
     - 89
     - -191 ps
   * - Everything, with the estimate's slews held at the cell inputs
     - 0.441 ns
     - 3
     - -106 ps

The classes add up: trunk -123, taps -41, tree nets -18, gates -4 and leaves
-5 ps make the -191 ps of the full extraction. Split along each register's
path, the trunk's stages carry 113 ps of the 191 ps, the taps 35, the tree
nets 30, the gates and the leaves 6 each. By effect, capacitance carries most
of it (-120 ps). Detours alone give -62 ps, and the rest is the extracted
capacitance per micron, which is higher on the upper layers (0.185 fF/um on
Metal5 at typical and 0.208 at slow) than the estimate's 0.145 at every
corner. Resistance adds -41 ps once the capacitance is in, and the placement
of the wire along the route, with the detours at the crossings, the last -30
ps. Much of it reaches the registers through slew. With the estimate's slews
held at every clock buffer and gate input, the extraction shifts the port
registers by -106 ps instead of -191 ps and leaves 3 over the limit. At the typical corner the extracted leaves
reach 409 ps at register clock pins, 54 pins over 135 ps, where the estimate
reads 138 ps and one pin.

Fitted values
-------------

One clock wire value per corner was fitted to the extracted totals of the
3,155 clk_core nets over their estimated length, less the estimate's own 20
ohm pin resistors. Extraction scales only capacitance by corner, so the
resistance is one value.

.. list-table:: Clock wire for ``set_wire_rc -clock -corner``
   :header-rows: 1

   * - Corner
     - Resistance, kohm/um
     - Capacitance, pF/um
   * - slow
     - 1.5676e-3
     - 1.7581e-4
   * - typ
     - 1.5676e-3
     - 1.5697e-4
   * - fast
     - 1.5676e-3
     - 1.3814e-4

One value cannot serve. Over their estimated length the trunk nets need
1.01e-3 kohm/um and 2.48e-4 pF/um at slow, the leaves 1.67e-3 and 1.57e-4,
because the trunk is routed 1.42 times its estimated length and the leaves
0.89 times, and the leaves carry a via every 8 um.

Per layer, least squares over the routed length of each layer and the via
count gives the resistance within 0.4% and the capacitance within 22% (rms
over nets). These values are for ``set_layer_rc -corner`` and serve an
estimate that knows the layers, which is the global-route estimate.

.. list-table:: Routing layers for ``set_layer_rc -corner``
   :header-rows: 1

   * - Layer
     - Resistance, ohm/um
     - Capacitance slow / typ / fast, fF/um
     - Stock (setRC and settings), ohm/um and fF/um
   * - Metal2
     - 0.434
     - 0.143 / 0.128 / 0.112
     - 2.535, 0.169
   * - Metal3
     - 0.439
     - 0.194 / 0.173 / 0.152
     - 1.543, 0.183
   * - Metal4
     - 0.436
     - 0.169 / 0.151 / 0.133
     - 0.631, 0.166
   * - Metal5
     - 0.440
     - 0.208 / 0.185 / 0.163
     - 0.684, 0.174
   * - Via1 to Via4
     - 20.08 ohm
     -
     - 20 ohm

The trunk's branch model was fitted to the 62 branches below the root, with
their extracted delays at the slow corner. Half of them (32) are routed more
than 1.3 times the length that the stage laid, counting half of a merge
buffer's net for each of its two branches, and the model cannot follow
those.

.. list-table:: Trunk branch delay, wire_base + wire_per_um * length + repeater_delay * repeaters
   :header-rows: 1

   * - Fitted to
     - wire_base
     - wire_per_um
     - repeater_delay
     - Against extracted branches, mean / std / worst
   * - Estimate of ``cts.odb``, as the stage fits it
     - -0.006 ns
     - 0.114 ns/mm
     - 0.146 ns
     - -3.0 / 54.2 / -368.6 ps
   * - Extraction, all 62
     - 0.014 ns
     - 0.039 ns/mm
     - 0.215 ns
     - 0.0 / 51.9 / -328.0 ps
   * - Extraction, the 30 within 1.3 of their length
     - -0.007 ns
     - 0.068 ns/mm
     - 0.142 ns
     - 0.0 / 6.2 / -15.3 ps on those 30

On the 30 direct branches the estimate's own delays are 20.6 ps long on
average, and the stage's model over-prices wire by 1.7 times (0.114 against
0.068 ns/mm).

Estimate against extraction, before and after the fit
-----------------------------------------------------

Errors are the estimate less the extraction at the slow corner. Wire delay is
from a net's driver to each sink. The register offset is split along each
register's path by the class of the stages (a net's wire and the cell that
drives it), each part taken against its mean over all 10,033 registers, so
the parts add to the offset error. Over all registers the mean of each part is
zero by construction, so the mean is given over the 302 port registers.

.. list-table:: Wire delay by class, mean / std / worst in ps
   :header-rows: 1

   * - Class (sinks)
     - Placement, stock
     - Placement, fitted
     - Global routes, stock
     - Global routes, fitted layers
   * - Trunk (69)
     - 0.4 / 40.9 / 154.0
     - -4.5 / 42.6 / 189.4
     - 2.5 / 32.9 / 204.8
     - 2.0 / 22.9 / 184.1
   * - Taps (188)
     - -4.1 / 25.0 / -144.2
     - -6.3 / 27.4 / -159.3
     - 1.8 / 9.0 / -60.6
     - 1.0 / 7.0 / 45.5
   * - Tree nets (2,644)
     - 0.2 / 10.2 / -158.6
     - -0.9 / 10.1 / -165.4
     - 3.9 / 11.9 / 130.1
     - 0.2 / 2.2 / -51.0
   * - Gates (236)
     - 0.1 / 1.2 / 13.8
     - -0.1 / 0.7 / 8.3
     - 0.6 / 1.5 / 13.6
     - 0.1 / 0.3 / -2.8
   * - Leaves (10,852)
     - -0.4 / 3.1 / -129.0
     - -0.4 / 3.1 / -129.0
     - 1.0 / 2.8 / 95.3
     - 0.0 / 0.9 / -29.8

.. list-table:: Register offset from the mean by part, all 10,033 registers, std / worst in ps
   :header-rows: 1

   * - Part
     - Placement, stock
     - Placement, fitted
     - Global routes, stock
     - Global routes, fitted layers
   * - Trunk
     - 137 / -410
     - 136 / -417
     - 68 / -112
     - 23 / -62
   * - Taps
     - 50 / -284
     - 51 / -316
     - 20 / -101
     - 13 / 42
   * - Tree nets
     - 41 / -408
     - 39 / -399
     - 25 / 136
     - 18 / 89
   * - Gates
     - 14 / -94
     - 13 / -95
     - 10 / 69
     - 9 / 70
   * - Leaves
     - 25 / -390
     - 24 / -389
     - 14 / -118
     - 10 / -55
   * - Offset
     - 187 / -744
     - 185 / -743
     - 84 / 298
     - 38 / -147

.. list-table:: Register offset from the mean by part, 302 port registers, mean / std / worst in ps
   :header-rows: 1

   * - Part
     - Placement, stock
     - Placement, fitted
     - Global routes, stock
     - Global routes, fitted layers
   * - Trunk
     - 113 / 70 / -410
     - 116 / 69 / -417
     - 71 / 36 / -112
     - 8 / 16 / -61
   * - Taps
     - 35 / 21 / -145
     - 41 / 23 / -161
     - 29 / 14 / -37
     - 28 / 18 / 42
   * - Tree nets
     - 30 / 29 / -73
     - 23 / 26 / 97
     - 58 / 50 / 136
     - 19 / 16 / 89
   * - Gates
     - 6 / 0 / 6
     - 2 / 0 / 2
     - -6 / 0 / -6
     - -5 / 0 / -5
   * - Leaves
     - 6 / 36 / -349
     - 3 / 34 / -341
     - 29 / 31 / 98
     - 4 / 11 / -42
   * - Offset
     - 191 / 119 / -588
     - 184 / 114 / -592
     - 182 / 95 / 298
     - 55 / 31 / 104

The check re-estimated ``cts.odb`` with the fitted clock wire loaded after the
stock values, the same tree. The port registers read 0.316 / 0.180 / 0.109 ns
at slow, typical and fast with none over 0.35 ns, against 0.555 ns and 89 on
the extraction before any move (0.539 ns and 88 in ``eco.log``). The mean
arrival goes from 3.294 to 3.322 ns against 3.250 ns extracted. The fitted
values match the total clock wire capacitance, but the spread of every class's
wire delay and of every part of the offset stays within 3 ps of the stock
estimate's, because the error sits in particular nets and not in the value per
micron.

The global-route estimate of ``global.odb`` with the fitted layer values reads
0.513 / 0.345 / 0.248 ns with 83 over 0.35 ns at slow, and the spread of the
offset error falls from 187 ps (stock placement) and 84 ps (stock global
routes) to 38 ps. The global routes already hold the detours. Their length
is within 4% of the routed length in every class (trunk 28,181 against 28,077
um, ``clock_trunk_4_net`` 1,598 against 1,580 um), and the fitted layers give
them their capacitance. That estimate is the one that can carry the fit.

Where the values would go
-------------------------

The clock wire values belong in ``flow/setup.tcl``'s ``set_layers`` after the
platform's ``setRC.tcl``, from a setting in ``flow/mta/settings.tcl`` beside
``layer_capacitance``, but on their own they move the port registers' worst
offset by 33 ps and are not worth a flow change. The layer values would go to
the same place as ``set_layer_rc -corner``. Their resistance would serve every
net, since it hardly varies between nets (0.4% rms), and run 13 found the
estimate reading two to three times the extracted resistance on the layers
other than Metal5. Their capacitance was fitted on clock nets and needs a fit
on signal nets before the global-route stage's repair uses it. For the tree
to gain, ``flow/cts.tcl`` would have to balance on global routes of
its clock nets, estimated with these layer values, and lay the trunk with the
model fitted to the extraction (its ``wire_base``, ``wire_per_um`` and
``repeater_delay``, passed as the fit of ``rebalance_trunk`` rather than
refitted to the estimate each round). A trunk laid around the SRAM blocks,
rather than x first and then y through them, would remove most of the
detours. None of this was tried.

What the fit leaves unexplained
-------------------------------

The placement estimate, with any single value per corner, cannot see the
detours at the SRAM blocks, and they carry most of the port registers' move.
With the global routes and the fitted layers, the port registers still read
0.042 ns and 6 registers less than the extraction, the offset error keeps 38
ps of spread (worst -147 ps), the trunk's wire delay keeps 23 ps of spread
(worst 184 ps) and the mean arrival is 0.34 ns late. Half of that mean is the
clk_core port net, which the global routes give 147 fF against 67 fF
extracted, and it is common to every register. The per-layer capacitance leaves
22% rms per net, which is coupling that a value per layer cannot hold. The
trunk model fitted to all branches keeps 52 ps of spread from the detoured
branches.

Not run: a new clock tree with any of these values, the repair stage, the
sign-off checks, hold and setup figures, the shift mode, and clk_ring's tree,
which was traced and tabulated but not studied.
