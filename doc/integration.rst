Integration notes
=================

``mta`` is delivered as one flat hard block in IHP SG13G2. This document tells
you what the chip must provide around it. Ports, registers and behaviour are
specified in *Interface of the message timing analyzer*, and the floorplan and
budgets in *Message timing analyzer plan*.

Outline and neighbors
---------------------

The block is an L. Its die and core areas are polygons, so the notch in the
northeast corner is outside the block and belongs to the host-interface and
capture-memory controller. The notch is a third of the die width and half its
height. The block draws nothing in the notch.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
   * - ``can_rx[15:0]``
     - West edge, one pin per channel, toward the transceiver pads
   * - ``pdu_*``
     - The notch's west-facing edge
   * - ``event_*``
     - The notch's south-facing edge
   * - ``ring_*``, ``scan_*``, ``test_mode``, ``clk_ring``, ``rst_ring_n``
     - South edge, x 40 to 430 um
   * - ``clk_core``, ``rst_core_n``
     - South edge, in the gap at x 1266 to 1306 um

Signal pins are on Metal2 (south and north-facing edges) and Metal3 (west and
east-facing edges).

Clocks and resets
-----------------

``clk_core`` (120 MHz) and ``clk_ring`` (25 MHz) are asynchronous to each
other. The block synchronizes both edges of each reset inside, so you can
drive ``rst_core_n`` and ``rst_ring_n`` from any source, with the minimum
lengths that the specification gives. The CAN receive lines are synchronized
inside as well.

The port budgets count from the mean clock arrival at the block's registers:
the PDU inputs may arrive up to 2.9 ns after the clock edge, and the event
outputs must be captured 3.3 ns before it. Drive every input with at least the
strength of ``sg13g2_buf_2``, and keep each output's load near 10 fF.

The top's clock tree must allow for the block's insertion delay. In run 40
(release 1.6, commit 5aa2d32) stepping A's ``clk_core`` registers see the
clock a mean 2.73, 1.73 and 1.17 ns after the ``clk_core`` pin at the slow, typical and
fast corners, and its ``clk_ring`` registers 1.43, 0.87 and 0.56 ns after the
``clk_ring`` pin. Stepping B's are 2.72, 1.73 and 1.16 ns for ``clk_core`` and 1.41, 0.87 and 0.55 ns
for ``clk_ring``. Each stepping's Liberty views are written from its own layout.

Steppings
---------

Two steppings share one RTL and one floorplan. They differ only in their
margins, and stepping B is made from stepping A's routed database by an ECO
that keeps the clock tree, the SRAMs and every flop in place.

.. list-table::
   :header-rows: 1

   * - Stepping
     - Hold uncertainty
     - Max transition
     - Views
     - Status
   * - A
     - 40 ps
     - 1.2 ns
     - ``build/flow/handoff`` (``make views``)
     - Release 1.6 (run 40, commit 5aa2d32): ``SIGNOFF PASS``, every own
       check passed. Setup +0.049 ns at the slow corner, hold +0.050 ns at
       the fast corner, no pin over 1.2 ns, port skew 0.319 ns in the
       functional mode and 0.782 ns in the shift mode, clock pin slew
       133.5 ps, removal from the reset pins in the shift mode +0.309 ns
   * - B
     - 60 ps
     - 0.8 ns
     - ``build/flow/b/handoff`` (``make views-b``)
     - Release 1.6 (run 40): ``SIGNOFF PASS``, every own check passed.
       Setup +0.0035 ns at the slow corner, hold +0.047 ns at the fast
       corner with 60 ps of uncertainty, no pin over 0.8 ns (worst
       0.791 ns), port skew 0.312 ns in the functional mode and 0.761 ns in
       the shift mode, clock pin slew 140.4 ps, removal from the reset pins
       in the shift mode +0.290 ns, every clock wire of stepping A kept,
       0.68% of the instances touched by the ECO

Stepping B's setup margin of 3.5 ps and transition margin of 8.9 ps are met
but small. The views of each stepping are those of run 40.

Each stepping's views folder holds the flow's SDC (``mta.sdc``) and one for
each mode (``mta_func.sdc``, ``mta_shift.sdc``). Stepping B's add
``constraints/stepping_b.sdc`` to stepping A's constraints.

Power
-----

At the typical corner with the workload's activity the block draws 61.2 mW
in each stepping, 16.1 mW of it in the clock group (run 40).

The block's supply pins VDD and VSS are on TopMetal1. Connect them from the
chip's TopMetal2 grid with vias only. TopMetal2 is the chip's, and the block
holds no shape on it, so the kit's TopMetal2 spacing rule (TM2.bR) is set by
the chip's straps alone. The static IR drop limit of 3% per rail is shared
between the chip's grid and the block's: the block's own share is measured from
feed points that stand for the chip's TopMetal2 straps. Those straps are
assumed to run east to west, one pair of VDD and VSS every 150 um (VDD at
y = 75 + 150k um, VSS at y = 150 + 150k um), with a via stack wherever they cross
a block strap of their own supply. ``signoff/mta.power.toml`` lists the feed
points, written by ``flow/power_sources.tcl`` from the final database. If your
straps are sparser, the block's share of the drop grows.

Test
----

Every flop is a scan flop in one of sixteen chains: ``scan_in[14:0]`` to
``scan_out[14:0]`` on ``clk_core`` and ``scan_in[15]`` to ``scan_out[15]`` on
``clk_ring``. Hold ``test_mode`` and ``scan_en`` low in functional operation.
In ``test_mode`` each reset pin drives its domain's resets directly. The logic
follows the pin at once, and the port-stage flops clear at the first clock edge
with the pin low. Shift runs at 25 MHz on both clocks, driven from one tester
edge. In capture, pulse ``clk_core`` and ``clk_ring`` in separate tester
cycles, because hold between the two clocks is not timed.

In the ``shift`` mode, with only ``test_mode`` held, the test inputs below are
timed like every other input. Each may change from 0 to 18 ns after a clock
edge, counted from the mean clock arrival at the registers that it reaches, and
recovery, removal, setup and hold are met for that window at both corners.
The ``shift`` SDC of the views states it.

.. list-table::
   :header-rows: 1

   * - Input
     - Counted from the registers of
   * - ``scan_en``
     - Either clock, because the tester drives both clocks from one edge
   * - ``rst_core_n``, ``can_rx[15:0]``
     - ``clk_core``
   * - ``rst_ring_n``
     - ``clk_ring``

``scan_en`` therefore needs no wait beyond that window to switch between shift
and capture, and a reset pin may fall or rise in the same window as any other
test input.

Antennas
--------

Each SRAM input that logic drives has an ``sg13g2_antennanp`` on its net
within 100 um of the pin, placed before routing. The SRAMs' own Metal1 and
Metal2 behind an input count against the kit's antenna limit, and OpenROAD's
antenna check leaves them out, so without the diodes some address nets passed
that check and broke the limit in the GDS. Tied SRAM inputs keep their short
nets to their own tie cells. The plan gives the rule.
Both steppings' GDS pass the kit's stricter antenna deck, which credits a
diode only on the layers that join it to the gate: no gate is over 220, and
two in stepping A and none in stepping B lie between 200 and 220 (run 40), one of them an SRAM address input of ``u_timing_unit.u_jitter`` at 204.0, named by the nearest pin and not traced. The sign-off
antenna check, which is OpenROAD's, passes as well. If your flow adds wires
to the block's pins, your own antenna check covers them.

Views
-----

``make views`` writes the hand-off views of stepping A into
``build/flow/handoff``: GDS, LEF abstract, Liberty at the slow, typical and
fast corners (each written in a session of its own), netlist, SPEF per corner
and the SDC of each mode.
