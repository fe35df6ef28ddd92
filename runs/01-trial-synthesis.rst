Run 01: trial synthesis at correlator depth 24
==============================================

The first synthesis of the whole RTL (the RTL of commit f9c021d, correlator
depth 24) was taken through the L floorplan, scan replacement, the power grid
and global placement with ``make place``, 8 threads.

Yosys mapped 109,772 cells, of which 57,327 were buffers that ABC inserts and
that the floorplan stage removes again, so the design held about 52,400 cells
with 10,512 flops and 91 clock gates. With scan flops and one tie cell per
constant pin the standard-cell area was 1.102 mm2. The floorplan derived a die
of 3945.60 x 1710.00 um for 53.0% utilization on the L.

Before ``repair_timing`` the placed design missed setup by 0.646 ns. The worst
paths were:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ns)
     - Cause
   * - ``u_route_correlator.u_route_table.pointer`` to ``lost_record``
     - -1.35
     - The sweep pointer fans out to the table mux through a long buffer chain
   * - ``u_can_merge.stage[47..52]``
     - about -1.0
     - Stamp subtraction at the end of the header chain
   * - ``u_route_table.retire_pending``
     - -0.93
     - Timeout compare of the swept entry
   * - ``u_timing_unit.select_e6`` to ``forward_state[0]``
     - -0.71
     - The forwarding mux ahead of the one-cycle update
   * - ``u_route_correlator.live_bank``
     - -0.70
     - Live-value table read into the bank select

After repair the worst setup slack was -0.109 ns (TNS -0.38 ns), within the
stage's goal of -0.42 ns. Hold was -0.510 ns at the slow corner and -0.203 ns
at the fast corner, on SRAM data pins, before any hold repair.

Decision
--------

The count is far above the planned 32,000 cells. The correlator depth is the
sizing parameter, and its accepted range is 16 to 28 entries, so the depth was
set to 16, the value nearest the plan. Run 02 has the result.

Not checked in this run: clock trees, routing, and hold repair.
