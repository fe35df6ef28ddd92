Run 10: the data-flow floorplan at placement and global routing
===============================================================

Run 08's unit map showed the correlator table 700 to 1,400 um east of its two
route banks, which stood in the west column inside the CAN region, and its
worst paths ran from the time base into the table. The floorplan of commit
13fafb2 arranges the macros along the event pipeline on the fixed outline: the
route banks beside the notch with the table between them and the map column,
the map column at x 829.92 next to a narrow free column, the arrival stack as
the east timing stack, and 60.5 um gaps between the timing stacks. Global
routing keeps the kit's reserves at size (0.65 on Metal2, 0.5 on Metal3, 0.15
above). The design review read the arrangement before this run and moved the
map column 300 um west (cases 18 to 20).

This run is a trial on the frozen netlist of run 08 (RTL of f1f4d85), with
the flow and constraints of commit 8b71a06, into ``build/flow10`` on 8
threads. It was stopped during the hold repair on the global routes, once
overflow and the worst paths were known.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 10
   * - Utilization on the L at the floorplan
     - 52.99%
     - 52.99%
   * - Placement: setup, fast hold (ns)
     - -0.005, -0.218
     - -0.004, -0.206
   * - After the clock trees and repair: setup, fast hold (ns)
     - -0.035, -0.120
     - +0.064, -0.004
   * - Hold buffers after the clock trees
     - 1.41%
     - 2.25%
   * - Global routing: overflow, usage, wire length
     - 0, 20.0%, 6.23 m
     - 0, 26.2%, 6.71 m
   * - Global routes before repair: setup (TNS), fast hold (ns)
     - -2.556 (-249), -0.452
     - -5.080 (-723), -1.269
   * - Global routes after setup repair (ns)
     - -0.152
     - -0.124

Global routing found no overflow with the kit's reserves, and no gap between
macros overflowed. Placement and the clock-tree stage read as well as or better
than run 08. Before repair on the global routes the worst setup path is new:
``u_route_correlator.latency_e5``, the 48-bit subtraction of the matched
entry's timestamp, 46 gates deep in the synthesized netlist (-2.41 ns with
ideal clocks and no wires). The unit map shows why its operands are far
apart. Of the correlator's labelled cells 53% lie in its region between the
map column and the notch, and 19% lie south of y 720 in the timing channel:
736 of the table's 1,536 timestamp register cells, which load from the timing
unit's e6 stamp there, and the lost-route and table-full records, which go to
the event buffer. The fast hold misses are scan inputs (``SCD``) of table
registers whose chain neighbours sit on other clock trees, about 1 ns apart.

.. figure:: 10-placed-units.png

   Cells by unit after global placement: CAN receivers (blue), correlator
   (brown), timing unit (purple), map (red), event buffer (pink).

What followed: the subtraction and the other paths over 20 gates are made
shallow in the RTL with the repository's prefix adder, and the clock-tree stage
places each clock gate at its registers. Not checked in this run: detailed
routing, extraction and sign-off.
