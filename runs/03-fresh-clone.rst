Run 03: make ci in a fresh clone
================================

Commit c57e477 was cloned into an empty folder and ``.ci/run`` was run there
with an empty home, as CI runs it. This is the reference for the placed
figures in the README. The RTL differs from run 02 by the packed declaration of
the timing unit's forwarding registers, which makes synthesis map slightly
differently.

The sign-off command passed design and bench and found the mutant check open
(25 of 30, listed in ``signoff/pending``). The flow then gave::

   slow corner worst setup slack -0.082 ns at u_timing_unit.forward_state[63]$_DFF_P_/D
   slow corner worst hold slack -0.488 ns at u_timing_unit.u_jitter.u_macro/B_DIN[12]
   fast corner worst hold slack -0.193 ns at u_timing_unit.u_jitter.u_macro/B_DIN[12]
   tns max -0.30
   CHECK start_utilization: PASS (52.99% of 5327314 um2: cells 1035119, macros 1787710; target 53% within 1%)

Yosys mapped 102,807 cells and the floorplan removed 53,496 ABC buffers, which
leaves 49,311 cells with 9,820 flops. The die is 3856.32 x 1710.00 um. The
worst setup path is now the timing unit's forwarding select into the
one-cycle update, which the requirements name as a known risk, and it is
within the stage's goal of -0.42 ns. An earlier copy of the same files in
another folder gave the same figures, so the run repeats at 8 threads.

.. image:: 03-placed.png
   :width: 600

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - Cells after buffer removal
     - 48,942
     - 49,311
   * - Setup WNS / TNS (ns)
     - -0.312 / -1.11
     - -0.082 / -0.30
   * - Hold WNS fast (ns)
     - -0.215
     - -0.193

Hold is not repaired before the clock tree.
