Message timing analyzer plan
============================

The message timing analyzer (``mta``) watches sixteen CAN FD buses and two
1000BASE-T1 PDU streams of a vehicle network test instrument. Every frame
header that it receives becomes an event. The event is mapped to one of 512
monitored entries, its arrival interval is compared with the entry's expected
period and tolerance, and frames that a gateway forwards are matched with their
source to measure the gateway latency. Late, missing and route records leave
the block over a 64-bit valid/ready link to the host-interface neighbor. The
block is one flat level in IHP SG13G2 with 14 SRAM macros, closed at 120 MHz at
the slow corner. Stepping B tightens hold and transition margins by an ECO on
the routed database of stepping A.

What you see at the ports and in the registers is specified in *Interface of
the message timing analyzer*. This document gives the structure, the clocking,
the floorplan and the budgets from which the sizes and margins follow.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Clocks
   * - ``clk_core``
     - 8.333 ns (120 MHz)
     - Every unit except the ring station
   * - ``clk_ring``
     - 40 ns (25 MHz), asynchronous to ``clk_core``
     - The ring station

The 120 MHz clock is three times the instrument's 40 MHz CAN FD time-quantum
reference. The CAN channels use an enable ``tq_tick`` that is high in every
third cycle, never a divided clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode = 0``, ``scan_en = 0``
     - Both at their functional periods
   * - ``shift``
     - ``test_mode = 1``; ``scan_en`` free
     - Both at 40 ns from the tester

Each reset is synchronized on both edges by a two-flop synchronizer in its own
domain. The port-stage flops enter reset one edge before the rest of the
domain, whose reset comes from a flop and is applied to the flops' asynchronous
reset pins, and they leave reset one edge after it. Recovery and removal of the
logic reset are therefore ordinary timed paths, and no logic output changes
inside the setup window of a port flop. In ``test_mode`` the reset pin drives
both resets directly, so that the tester controls them. In ``shift`` the reset
pins and the CAN RX lines are timed as ordinary inputs with the shift budget of
18 ns late and 0 ns early, from the mean clock arrival of their own domain, so
recovery and removal at every flop are checked for the tester's window. The
flow keeps the hold checks on these pins for its repair, and ``func`` replaces
them with the one-period bound of an asynchronous input.

Clock uncertainty is 40 ps for hold and 250 ps for setup in every mode, with
5% OCV derates, early and late, on cells and nets. Timing is signed off at the
slow corner (1.08 V, 125 C, maximum RC) and the fast corner (1.32 V, -40 C,
minimum RC, SRAMs at their -55 C view), with the typical corner (1.2 V, 25 C)
for clock slew and power.

Clock trees
~~~~~~~~~~~

The ``clk_core`` tree has three parts. A trunk, laid by script from the pin on
the south edge, halves the free-running registers and the outer clock gates
across the long side of their spread, level by level, with each gate weighed
by the registers behind it, until each group clocks about 320 registers. That
gives 32 taps where the registers are. Each tap is a chain of three buffers at
the centroid of its registers, and below the taps and below every clock gate
the tree builder makes local trees with leaf clusters of at most 8 sinks
within 60 um. A clock gate is placed at the centroid of its registers before
the trunk is laid, and a gate whose registers span more than 400 um or fall
apart at a gap of more than 100 um is cloned, one clone to each cluster.

No clock wire can cross an SRAM, because the macros block Metal1 to Metal4,
and a sink whose two L-shaped paths from its driver both cross a macro is
reached by a detour that the placement's wire estimate does not see. A tap
group whose two halves would leave such registers from their centroid is
therefore cut at the median across the short side instead, or along a macro
edge that leaves each half at least 40% of the registers, and a tap that still
has such registers stands at the sink position that leaves the fewest. A
gate's registers are first cut along a macro edge where they lie on both sides
of it. In run 34's tree 9 taps had 1,118 registers behind a macro, among them
the correlator table's entry gate clones on both sides of the arrival stack,
whose registers read up to 1.19 ns late on the extracted routes. With the cuts
none has (run 36), and the taps clock 183 to 407 registers. The
scan chains start and end on free-running flops, because a scan chain end is
a port register in ``func``. ``clk_ring`` keeps a plain tree from the tree
builder.

Each buffer is sized for the load that it drives. The tree builder is given
``sg13g2_buf_2``, ``_4`` and ``_8``, with ``_8`` at the root, and it takes
``_8`` for nearly every node. Every leaf buffer, every tap stage and every
buffer that the script lays is then given the smallest size whose slew at its
loads is at most 180 ps at the slow corner, or 150 ps where an SRAM clock pin
is among the loads, from ``sg13g2_buf_1`` up. In run 24 (trial 16) this put
863 of 2,033 leaves on ``sg13g2_buf_1`` and 1,037 on ``sg13g2_buf_2``, and
180 ps at the slow corner gave at most 138 ps at a clock pin at the typical
corner. The SRAM pins need the tighter figure because their wire-bound slew
grows less from the typical to the slow corner: at 180 ps one reached 150 ps
at the typical corner (trial 15). Leaf clusters stay at 8 sinks, the fanout limit of the
Liberty views, since the smallest buffers meet the slew at that size. The trunk
keeps ``sg13g2_buf_16`` with a repeater every 600 um, because its branches
carry the clock across the die, and in run 24 small buffers there put the taps
between 3.5 and 5.8 ns. The inner nodes of the local trees keep ``_8``: with
every node at its smallest size the taps' delays spread so far that the tap
chains fell up to 0.77 ns short of one delay. A last pass sizes up any clock buffer whose
loads are over their figure after the gates, SRAM pins and port registers have
moved, and again after the stage's timing repair. Where such a buffer shares
its net with an SRAM clock pin, the pin gets a buffer of its own beside the
macro instead, because sizing up the shared driver moved the registers on its
net (three port registers to 0.365 ns in run 24, trial 16, and 0.283 ns with
the buffer of its own, trial 17).

The tree is balanced by arrival, not by length. Each tap's chain is chosen
from ten chains, from three ``sg13g2_buf_16`` down to three ``sg13g2_buf_2``,
so that the delay from the tap's input to the mean clock arrival of its
registers is the same at every tap, within the slew figure. The target is the
slowest tap's fastest chain. The trunk is then laid again from the taps up:
each parent buffer sits on the path between its two children where both
branches reach their registers at the same time, by a delay model (a base, a
delay per millimetre and a delay per repeater) fitted to the trunk's own
branches. Three rounds are laid and the one with the least spread between the
taps is kept. The kept round is laid again from its own fit, tap delays and
placement, so it comes back exactly (in run 28, laid again from its fit alone,
it read 0.602 ns of spread against 0.448 ns). A gate, a port register or an
SRAM clock pin that is still late then joins its tree one buffer higher, and
the taps and the trunk are balanced once more on every register below each
tap.

The delay model is fitted to the placement's estimate, which the taps' delays
come from too. Run 29 fitted it to run 28's extraction instead: 0.068 ns per
millimetre and 0.142 ns per repeater on the branches routed within 1.3 times
their planned length (within 6 ps), against 0.114 ns per millimetre from the
estimate, which puts the routed clock wires' resistance at 2.5 ohm/um against
0.44. A tree laid with that model (run 31, trial v3a) left one port register
0.61 ns from the mean on the global routes, which the clock balance below could
not move, so the flow keeps the estimate's own fit.

The tree builder adds dummy loads, cells with an input on a clock net and no
output, so that sibling branches of its local trees drive the same load. Run
28 had 787 of them, 648 on leaf nets (``sg13g2_inv_1`` to ``_8`` and
``sg13g2_buf_2`` and ``_8``) and 139 on inner nets of the local trees
(``sg13g2_inv_1`` and ``sg13g2_buf_2``), with 0.85 mW of the clock group. The
leaf loads even out sibling leaf buffers, which the stage's balancing by
arrival does not do, because it works on the taps' means and on single
registers. Without them (``-dont_use_dummy_load``, run 36, trial t12) more
leaves stay at ``sg13g2_buf_1``, the balance stage left 27 clock nets with a
register clock pin over 135 ps at the typical corner (1 with them) and moved
168 registers for the shift mode (none with them), so they stay. The inner
loads keep branches alive that a climbing gate has left. Without them the
pruning that follows a climb removed tap stages that the tap tuning looks up,
which stopped the stage in run 31. A climb that would leave a tap's chain
without a load is now refused.

The stage repairs timing in a session of its own (``flow/cts_repair.tcl``),
with the tree's settings and shared procedures in ``flow/clock_tree.tcl``. The
resizer lists the drivers once, in the tree builder's clock net repair, and
the buffers that the script deletes afterwards stay on that list. In the
tree's session ``repair_design`` then stopped on a deleted pin in trials of run
36, while the same database repaired cleanly in a new session.

The clock-tree stage judges wires by the placement, which cannot see where a
route goes round a macro. No vertical layer crosses an SRAM, so a trunk
branch that crosses a row of them is routed around it, and in run 28 four such
branches came out three to four times their planned length. Together with the
low resistance of the routed clock wires this moved the port registers from
0.283 ns off the mean at the clock-tree stage to 0.555 ns on the extracted
routes, 84 of the 89 over 0.35 ns early (run 29). A clock balance stage
therefore follows the tree (``flow/clock_balance.tcl``). It routes the design
globally with clock wire values fitted to run 28's extraction (0.44 ohm/um on
every layer, 20 ohm a via, and a capacitance per layer and corner, which the
settings list), on which the port registers read within 0.042 ns of the
extraction. It then moves SRAM clock pins that arrive after their read
registers, splits leaves whose register clock pins see more than 135 ps at the
typical corner, and moves each port register that lies more than 0.3 ns from
the mean to a clock net within 120 um that brings it nearest the mean, with a
new global route after each pass. Before the port registers it reports every
``clk_core`` register, for the shift mode, and moves late gates and then
single registers to within 0.75 ns of the mean, which leaves room for the
0.095 ns by which run 33's global routes read the registers nearer the mean
than extraction did. The routes are then dropped, and the global-route stage
routes the design again.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Target
     - Corner
   * - Port registers from the mean arrival
     - 300 ps at most (the specification allows 500 ps)
     - slow
   * - Every ``clk_core`` register from the mean arrival, after the repair stage
     - 0.9 ns at most (the shift mode allows 1.2 ns)
     - slow
   * - Clock pin slew at registers and macros
     - 150 ps at most
     - typical
   * - SRAM clock pin against the earliest register at its port
     - never later
     - slow
   * - Insertion delay of ``clk_core`` (mean register arrival)
     - 3.5 ns at most
     - slow
   * - Clock group of the power report, workload activity
     - 46 mW at most
     - typical

In release 1.6 (run 40) the clock-tree stage reads a mean insertion of
2.669 ns with the port registers within 0.399 ns of the mean (1 over
300 ps). On the global routes the balance stage reads every ``clk_core``
register within 0.720 ns of the mean and moves four port registers, which
then read within 0.277 ns; it needs no move for the shift mode. On the
extracted routes before the repair stage every register reads 0.781 ns and
the port registers 0.320 ns, so the repair stage moves no clock gate, no
register and no SRAM clock pin; it clocks four launch registers earlier.
Sign-off of stepping A reads 0.319 ns in the functional mode and 0.782 ns in
the shift mode at the slow corner, a mean insertion of 2.727 ns, 133.5 ps at
the worst clock pin at the typical corner, and 16.1 mW in the clock group.
On the global routes the read clock pins of the four map ways read 0.47,
0.59, 0.16 and 0.25 ns later than their earliest read registers, with no
clock net in reach of the balance stage, against the rule that an SRAM clock
pin is never later than its registers; setup and hold at those macros are met
at sign-off. The flow's hold repair covers the reset pins and CAN receive
lines too (see *Clocks, resets and modes*).

The clock-tree stage reports each figure in its log (``clk_core arrival``,
``port registers``, ``tap chains tuned``, ``trunk balanced``, ``clock pin slew
at the typical corner`` and the clock power with default activity from a
session with only the typical corner loaded). The clock group with the
workload's activity comes from ``make power-breakdown`` after sign-off.

Event pipeline
--------------

Every event passes the same in-order pipeline, which never stalls.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered
   * - e0
     - Event input register after the arbiter, or a slot token
   * - e1
     - Four map SRAMs latch their hashed set addresses
   * - e2
     - Map read data at each macro
   * - e3
     - Way compare, entry index and hit. The correlator search starts here
   * - e4
     - Transport register beside the timing banks, correlator match vector
   * - e5
     - Timing banks latch the read address on port A, route memory reads
   * - e6
     - Timing and route read data at each macro
   * - e7
     - Update result and write-back register, records, table insert
   * - e8
     - Timing and route memories latch the write

From an event's input register to its state write-back takes 8 cycles, one
less than the 9-cycle budget of the requirements, and e4 is the transport
stage that the distance from the map column to the timing banks needs.

The per-entry update completes in one cycle, because the next event for the
same entry may enter one cycle later and must see the result. An event one to
three cycles behind an earlier token for its entry reads stale SRAM data, so
the update stage forwards the three youngest results by entry index. The
forwarding select is decided one stage early from the entry indexes, and the
forwarded arrival is the earlier event's own timestamp, so the 48-bit interval
subtraction never waits on the previous update. Only the jitter extremes, the
counts and the flags close the one-cycle loop through the write-back register.
The route memory uses the same pattern by route number.

Every eighth cycle is a slot that the arbiter leaves free of events. A slot
carries a pending access of an entry or map register, or a ``TIME_LOW`` read,
else a deadline scan token. The core reads and writes the other registers
without a slot. The block therefore accepts seven events in eight cycles
(105 M events/s, 875 per 1000 cycles), which is the requirement exactly. The
deadline scan visits one entry per scan token, so the 512 entries take 4096
cycles (34 us) when no configuration access takes a slot.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Role
     - Planned cells
     - Synthesized cells
   * - ``can_rx`` (x16)
     - Synchronizer, bit timing on ``tq_tick``, destuffing, CRC-15/17/21,
       header capture, 8-bit frame-end age, own configuration registers
     - 16 x 950
     - 16 x 1,292
   * - ``can_merge``
     - One header bus chained through the sixteen channel slices. The
       timestamp is the time base minus the age
     - 400
     - 1,420
   * - ``pdu_input``
     - PDU link register and skid buffer, stamps each header on transfer
     - 500
     - 343
   * - ``event_arbiter``
     - CAN headers first, then PDU, every eighth cycle a slot
     - 400
     - 392
   * - ``time_base``
     - 48-bit count of ``clk_core`` cycles and the time-quantum tick
     - 200
     - 153
   * - ``deadline_scan``
     - Slot counter and scan pointer
     - 200
     - 34
   * - ``id_map``
     - Four hashes, four map banks, way compare
     - 1,500
     - 1,740
   * - ``timing_unit``
     - Six timing banks, forwarding, interval and jitter update, late and
       missing records
     - 3,500
     - 3,354
   * - ``route_correlator``
     - 16-entry flop table with insertion order, match, timeout sweep, route
       memory on two single-port banks with a live-value table
     - 6,000 (24 entries)
     - 9,405 (16 entries)
   * - ``event_buffer``
     - Record merge queue, 1024-record FIFO on two banks, output prefetch
     - 1,200
     - 3,464
   * - ``config_ring``
     - Ring station in ``clk_ring`` and the request side of the crossing
     - 1,300 with the core station
     - 348
   * - ``core_station``
     - Acknowledge side of the crossing, global registers, init sweep
     -
     - 2,022
   * - ``mta``
     -
     - 31,000
     - 41,759 (flat, 9,820 flops)

Synthesized counts are each unit synthesized alone with the kit's slow Liberty
and no buffers (``make unit-cells``, run 02). The flat netlist after buffer
removal holds about 49,000 cells, and the routed block about 51,000 logic
cells once placement, the clock trees and repair have added theirs (run 08).
The correlator depth is the sizing parameter of the block, with 16 to 28
entries accepted. The first synthesis at the planned 24 entries gave about
52,400 cells, so the depth is 16, the smallest accepted, and the planned size
of the block is about 50,000 cells rather than 32,000. The estimate was low
for three reasons. Every register is a flop with a reset pin in this kit, and
each CAN channel's configuration, CRC and header registers took about 1,300
cells instead of 950. Each correlator entry holds a 48-bit timestamp, an entry
index and a route number with its own comparator and age compare, about 400
cells instead of 240. The merge queue and output prefetch of the event buffer
are three records wide. Nothing is padded and no function is cut.

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_map``,
``sram_bank``, ``sram_word``, ``clock_gate`` and ``sync_cell``. Clock gates
(``sg13g2_slgcp_1``, test enable from ``scan_en``) gate each CAN channel, the
correlator table and the configuration registers. Within each CAN channel,
three more gates clock the registers that load only on a time-quantum tick or
on the sample strobe, which the workload gives in one cycle of three and one
of 120: the bit timing on the tick, the frame decoder with its destuffer and
CRCs on the strobe, and the frame and error counters on the strobe and the
clearing write. Each of them takes the channel gate's enable into its own and
runs from ``clk_core``, so that its registers sit one gate below the tree. Of
each channel's registers only the synchronizer, the header valid flag and the
header age still see every cycle while the channel is enabled.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Contents
   * - ``u_map_way0..3``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - Valid, bus, IDE, identifier, entry index
   * - ``u_arrival_low``, ``u_arrival_high``, ``u_period``, ``u_tolerance``,
       ``u_jitter``, ``u_counts``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - Entry state. Port A reads, port B writes
   * - ``u_route_bank0..1``, ``u_event_bank0..1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - Route words and the event FIFO

The 14 macros take 1.788 mm2. Every read is registered by flops inside the
wrapper, placed at the macro's pin edge, and logic starts after that register.
``*_DLY`` is tied high and the BIST inputs are tied off.

The single-port views give the data outputs (``A_DOUT``) a max_capacitance of
``6.4e-14`` in a library whose capacitance unit is 1 pF. That is 64 fF written
in farads, which no load could meet as written, and OpenROAD's repair stops on
it (RSZ-0169). The flow therefore reads a run-time copy of those views with the
limit as 0.064 pF, and the sign-off command reads the same 0.064 pF. Each
``A_DOUT`` drives only its read register at the pin edge, and no data output
was over the limit at any corner in run 08, so no pin needs an entry of its
own.

Timing budgets
--------------

The SRAM read paths bind. At the slow corner the two-port and 512x64 macros
give read data up to 6.86 ns after the clock, and the map macros up to
5.57 ns. With the 5% late derate and 250 ps of setup uncertainty, a read leaves
8.333 - 0.25 - 1.05 x 6.86 = 0.88 ns for the wire to its register and that
register's setup, so the register sits at the macro's pins. The map read leaves
2.24 ns. The SRAM inputs need up to 1.38 ns of hold at the slow corner, which
the flow meets with delay cells on the address and data pins.

The scan controls change only while the tester runs both clocks at 40 ns.
``shift`` holds ``test_mode`` by case analysis and leaves ``scan_en`` free, so
its distribution and its switch between shift and capture are timed with the
scan controls' 18 ns budget against each clock's registers, from either
clock's mean arrival, since the tester drives both clocks from one edge. The
trees arrive about 1.9 ns apart, so the ``scan_en`` branches to ``clk_core``'s
registers need delay for hold from ``clk_ring``'s reference. The flow's
constraints keep those pairings for the hold repair and bound the scan
controls' setup by ``set_max_delay 40``, the shift period; the functional
periods have no common multiple, so without the bound the timer would pick
setup edges that no tester gives. ``func`` holds both controls low.

The PDU input budget of 2.9 ns leaves about 5.1 ns inside the block, for a wire
from the notch edge to the link register and nothing else. The event output
budget of 3.3 ns leaves about 4.7 ns from the clock to the pin, so the output
flops are placed near the event pins. The ring budgets of 18 ns in a 40 ns
period are loose.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

The stages before routing judge wires by estimate, so stepping A ends with a
repair stage on the routed database (``make eco``, ``flow/eco.tcl``). It
extracts parasitics at the three corners as sign-off does, in a session of its
own, and reads them back before the constraints, so that the port budgets take
their reference register on extracted wires. In stepping A it then reworks the
clock leaves: an SRAM clock pin that arrives after its read registers moves to
an earlier clock net within 300 um, a leaf whose register pins see more than
135 ps at the typical corner is split by an ``sg13g2_buf_8`` at its far group,
and a port register more than 350 ps from the mean arrival at any corner moves
to a clock net within 120 um that brings it nearest the mean
(``flow/eco_clock.tcl``).

In the shift mode ``scan_en`` reaches every scan flop, so every register of
``clk_core`` is a port register and must lie within 1.2 ns of the mean (3%
of the 40 ns period). The clock-tree stage and the balance stage hold only
the functional mode's port registers to the mean, and in run 33 the
correlator table's registers behind entry gate clones read up to 1.19 ns late
after extraction, because the clock nets of those clones span 300 to 450 um
round the arrival stack. The repair stage therefore measures every register.
A clock gate with a register more than 0.9 ns from the mean moves its clock
input to an ungated clock net within 150 um, one gate a net, that brings all
of its registers within 0.9 ns with the smallest advance, or else nearest the
mean. A register still more than 0.9 ns from the mean then moves as a port
register does, to a net of its own clock port and gate. The 0.3 ns left
under the limit is for the stage's own routes and for stepping B.

Each round of stepping A also clocks the launch registers of failing setup
paths earlier. A register moves to an ungated clock net within 150 um that
arrives earlier by its worst miss plus 50 ps, provided its own input paths
keep 50 ps at the slow corner after the move and its hold paths keep 50 ps at
the fast corner. Hold paths into endpoints with more than 1 ns of setup slack,
such as the scan path to the next register of a chain, are left to the hold
repair.

The data-path repair upsizes the drivers of pins over their transition or
capacitance limits. Where a driver is already at its largest size, or is a
flop that stepping B keeps, an ``sg13g2_buf_8`` is added: beside the driver
when the loads lie within 100 um of it, otherwise halfway to the loads'
centroid, taking the loads nearer to it than to the driver. Delay cells that
the repair before routing left on failing setup paths are taken out, setup
repair only resizes and swaps pins, and hold repair places delay cells at
their loads, where the new nets are short. Only nets whose pins changed, moved
or changed size are routed again, with unchanged cells locked in legalization.
Further rounds repeat the repair on the new routes' parasitics while setup
or hold fails or a pin is over its limit, up to six rounds. From the fourth
round on the stage stops once no pin is over the constraint itself, because
each round's routes and diodes load a few nets that the round did not see:
run 33's stepping B ended its fourth round, then the last, with 3 pins at
0.8102 ns. The stage lists every added, resized, moved and removed cell.

The stage repairs transitions to the constraints' design-wide limit less
30 ps (1.17 ns in stepping A, 0.77 ns in stepping B), so that neither stepping
ends within a few picoseconds of its limit, where any later change of
extraction or routing would cross it. After the repair it reports, at each
corner, how many pins lie within 10, 20, 30, 50 and 100 ps of the limit
itself, and the five worst.

Stepping B runs the same stage with its own constraints, keeps every flop's
size and leaves the clock tree as stepping A built it, its wires included. The
detailed router rips up and reroutes any net next to a change, clock nets
too: in run 28 it moved parts of 42 of stepping A's 3,202 clock nets, and one
leaf's clock pin slew rose from 131.8 to 147.2 ps at the typical corner. While
stepping B routes and repairs antennas, every clock net is therefore held
(``flow/clock_hold.tcl``). Its wire and global-route guides are set aside,
its instance pins are taken off it so that the router has nothing of it to
route, and a routing blockage on each of its shapes keeps the new wires at
spacing from it. Afterwards the pins, wires and guides come back, and the
stage stops if a wire does not come back with every shape. A new or resized
cell whose pins lie under clock wires on every Metal2 track over them cannot
be reached without moving a clock wire, so such a cell is first moved along
its row, or to the next rows, with every other cell locked. After every round
stepping B's stage checks the clock pin slew of every register and SRAM at
the typical corner against 150 ps, and stops where one is over. ``make
clock-wiring`` then compares every clock net of stepping B with stepping A,
pin by pin and shape by shape, and fails on any difference.

The held wires keep the tree's routing, not the wires around it, and the
extraction of a clock net depends on both: in run 32 a leaf with the same
shapes read 142.4 ps in stepping B against 131.8 ps in stepping A, because a
data wire that had shielded two of its legs from each other was routed again.

Antennas at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's antenna rule counts the metal inside an SRAM behind an input pin
together with the routed wires: the cumulative ratio of metal area to the
gate area, with a limit of 200 where no diode joins the net on or below the
layer. Each SRAM LEF gives a signal input's gate area (0.20085 um2) and the
ratio that the macro's own Metal1 and Metal2 already reach behind the pin
(ANTENNAMAXAREACAR: 4 to 24 on data, mask, enable and clock pins, 45 to 82 on
address pins). OpenROAD's antenna check and repair start the ratio at the pin
and leave that part out, so a net they pass can exceed the limit. In run 16
nine gates did, four of them over 220 (run 17).

The rule (``flow/sram_diodes.tcl``) finds the pins by query: every input pin
of every macro instance, its figures read from the macro's LEF in the kit.

- A pin whose net has a driver other than a tie cell gets one
  ``sg13g2_antennanp`` beside it: all 176 address pins, the 625 data pins
  that logic drives, the 36 enables and the 20 clock pins. On run 16's tree
  that gave 844 diodes for 857 pins, since 13 pins share their net with a
  diode already within reach (run 18). The
  repairs on the global and detailed routes, and stepping B's, rebuffer and
  reroute these nets, so their routed length is not known when the diode is
  placed; with a diode at the pin the net passes on every layer, whichever
  layers its route takes. This covers the nets that stay below Metal4, such
  as ``u_route_bank1`` ``A_ADDR[7]`` (195.1 in run 16), and the data inputs
  (198.8), which run 17's rule (address nets that reach Metal4) left out.
- A pin tied to a constant has a two-pin net to its own tie cell. It gets a
  diode only where the net could use up the pin's budget, 200 less the
  repair's ratio margin of 10% less the internal ratio, taking a route twice
  the net's half perimeter at the minimum width of 0.2 um. With the internal
  ratio of 81 on the BIST address pins, that is a net over 50 um; the 3,023
  tied nets of run 16 reach 57 um at most.

The diodes are placed just outside the macro's halo on the pin's side before
global routing, and again after the global-route stage's timing repairs,
before its antenna repair. Each round of the repair stage after routing, in
both steppings, places them again for any input whose net it split or moved,
since a hold buffer in front of an SRAM pin leaves the old diode on the
driver's side. A diode within 100 um of the pin on its net counts: legalizing
the first diodes moved cells by up to 45 um, and after the global-route repairs
four diodes at a route bank's data pins lay more than 30 um away. 100 um of
minimum-width wire on one layer adds a ratio of 100, which with the largest
internal ratio of 82 stays under the limit. The global-route stage, the
detailed-route stage and the repair stage stop with an error where a covered
pin lacks its diode.

The same gap applies to a standard cell's own Metal1, which the check also
leaves out (about 4 on a delay cell's input). A net the repair leaves just
under 200 can then read up to about 204 under the kit's deck, within the
allowance of 220 that may stand, so the flow does not treat it.
``make signoff`` runs the stricter copy of the kit's antenna deck on each
stepping's GDS (``scripts/strict_antenna.sh``), fails on a gate over 220 and
lists those between 200 and 220.


Floorplan
---------

The outline is an L. The host-interface and capture-memory controller occupies
a notch in the northeast corner, a third of the width and half the height. The
outline was fixed at RTL freeze: a bounding box of 3879.36 by 1710 um, the
notch corner at x 2586.24, y 855, and the core 15 um inside the die. With the
frozen netlist's cells (counted with scan flops and tie cells) and 1.788 mm2 of
macros, this L is 53% utilized (5.359 mm2 of core, run 08). The floorplan
stage takes these numbers as they are, and the floorplan check holds the
starting utilization on the L to 53% within one point.

The macros are arranged along the event pipeline, so that each SRAM sits beside
the logic that addresses it and takes its data:

.. list-table::
   :header-rows: 1

   * - Unit
     - Macros
     - Pins
     - Region (um)
   * - ``can_rx`` (x16), ``can_merge``
     -
     - ``can_rx`` on the west edge
     - West strip x 15 to 565, y 140 to 1695, one row per channel in pin
       order. The merge's end and its header bus leave at the strip's east
       edge
   * - ``event_arbiter``, ``pdu_input``, ``core_station``, ``config_ring``,
       ``deadline_scan``
     -
     - ``pdu_`` on the notch's west-facing edge, y 1080 to 1485; ring and
       test pins on the south edge, x 40 to 430
     - Free column x 565 to 830 north of the timing stacks, between the CAN
       strip and the map column. The PDU link register stays at its pins
   * - ``id_map``
     - ``u_map_way0..3`` at x 829.92: way 1 (MX) at y 875, way 3 (R0) at
       y 1151, way 0 (MX) at y 1290, way 2 (R0) at y 1571
     - Ways face two channels, y 994 to 1151 and y 1409 to 1571
     - Hash registers at the address pins, read registers and the way compare
       in the two channels, which open east toward the correlator
   * - ``route_correlator``
     - ``u_route_bank1`` (MX) at y 875 and ``u_route_bank0`` (R0) at y 1499,
       x 1786.08, flush with the core's east edge
     - Both face the channel y 1066 to 1499
     - The flop table, match, route update and live-value table in that
       channel and in the 360 um between the map column and the banks (about
       0.67 mm2 for 0.25 mm2 of cells), beside the way compare and the PDU
       pins
   * - ``timing_unit``
     - Three stacks at x 570 (``u_counts`` MX at y 20, ``u_jitter`` R0 at
       y 500), 1316.16 (``u_tolerance``, ``u_period``) and 2062.08
       (``u_arrival_high``, ``u_arrival_low``)
     - All face the channel y 240 to 500
     - Transport register, forwarding and update in that channel. The
       arrival stack is the east one, nearest the correlator, which takes its
       insert from the arrival and flag words
   * - ``event_buffer``
     - ``u_event_bank1`` (MX) at y 20 and ``u_event_bank0`` (R0) at y 560,
       840 um west of the east edge
     - Both face the channel y 211 to 560; ``event_`` pins on the notch's
       south-facing edge
     - Merge queue in the gap west of the banks, output prefetch under the
       event pins
   * - Clocks and resets
     -
     - ``clk_core`` and ``rst_core_n`` at x 1266 to 1306 on the south edge,
       under the gap between the first two stacks; ``clk_ring`` and
       ``rst_ring_n`` beside the ring pins
     -

The gaps between the timing stacks are 60.5 um wide and hold no cells, so
that the wires between the timing channel and the north half pass through
them. The passage between the timing stacks' top (y 720) and the north
macros (y 875) carries the map index to the timing transport register. The
lower route bank closes the correlator's channel to the south, so the
correlator's records and the table insert pass through the 360 um west of the
bank. An event's path is thus west to
east: CAN strip or PDU pins, arbiter in the free column, map column, way
compare, then north-east into the correlator's channel and south into the
timing channel, and the records east to the event banks.

Every SRAM has its pins on one long edge on Metal2, so every macro faces a
channel and none is rotated. Macros block Metal1 to Metal4. Signals route on
Metal2 to Metal5, and the cells' pins are on Metal1. Global routing keeps 65%
of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 in reserve for detailed
routing at the pins. The power grid uses Metal5 and TopMetal1, with Metal5
straps over each SRAM to reach its Metal4 supply pins, and the block's supply
pins on TopMetal1. TopMetal2 belongs to the chip and holds no shape of the
block.

Test
----

Every flop is a scan flop. There are sixteen chains: fifteen in ``clk_core``
and one in ``clk_ring``. No chain crosses clocks, and no chain ends on a
synchronizer's first stage. The chains are stitched by placement after global
placement, and ``scan_out`` is low in functional operation.

The testbench has twelve sign-off runs. The ``deadline`` run ends with one
interval of about 3.1 million cycles on a free entry, stamped just above
3 x 2^20 cycles of the time base, because the upper jitter limit's carry-save
adder has a carry term that no earlier stamp reaches. That stretch takes
about 32 s of the twelve runs' 40 to 43 s on a loaded machine (runs 35
and 38). During it the
bench disables the CAN channels and the deadline scan through their
registers and waits in long delays, and the bench's queue servers wait on
event controls, because Verilator resumes a process that waits on a
condition in every evaluation pass.

The formal checks behind the mutants that the testbench cannot catch
(``tests/proofs``) run in CI (``make proofs``), each against its expected
verdict, so that a change which breaks one of them fails CI.

In release 1.6 (run 40) the mutant check catches 26 of 30 mutants over all
modules by the twelve sign-off runs alone, and the runs cover 99.2% of the
lines and 98.4% of the branches. The extra runs ``reset_ports`` and
``channel_enable`` do not count at a release.
