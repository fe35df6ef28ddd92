Run 23: clock power of release 1.2
==================================

Run 23 is ``make power-breakdown`` and ``make power-breakdown-b`` (generator
``flow/power_breakdown.tcl`` with ``scripts/power_breakdown.py``) on run 22's
final databases, at the typical corner with the workload's activity, the
typical SPEF and the port loads of run 22's sign-off. It takes 1 min 25 s on
four threads for each stepping. The generator first reproduces the sign-off
command's group totals, and it stops without a breakdown where either misses
by more than 0.1% or a pin has no workload activity. Without the activity
file it failed as it should (clock group 26.870 mW, sequential 67.414 mW).

::

   clock group 66.141 mW, reference 66.141 mW (-0.000%)
   sequential group 39.123 mW, reference 39.123 mW (+0.000%)

The clock group is every cell with an output that carries a clock. Each clock
net's switching power is booked on its driver, and the generator splits it by
capacitance. Stepping B's figures differ by 0.043 mW (66.184 mW), nearly all
of it clock wire, so only stepping A's are given here.

By level
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Area (um2)
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - Trunk buffers
     - 33
     - 1,497
     - 0.587
     - 0.829
     - 1.416
   * - Tap chains
     - 96
     - 4,355
     - 1.683
     - 1.025
     - 2.707
   * - Tree buffers (drive buffers)
     - 797
     - 36,152
     - 11.097
     - 7.409
     - 18.508
   * - Leaf buffers (drive clock pins)
     - 2,082
     - 94,440
     - 26.964
     - 9.057
     - 36.024
   * - Split buffers
     - 156
     - 7,076
     - 2.705
     - 3.576
     - 6.282
   * - Gate output and SRAM clock buffers
     - 8
     - 189
     - 0.069
     - 0.022
     - 0.091
   * - Clock gates and clones
     - 195
     - 6,015
     - 0.429
     - 0.194
     - 0.622
   * - Repair stage buffers (``clock_eco_*``)
     - 18
     - 425
     - 0.128
     - 0.057
     - 0.185
   * - Tree builder's dummy loads
     - 677
     - 3,974
     - 0.305
     - 0
     - 0.305
   * - Clock group
     - 4,062
     - 154,121
     - 43.968
     - 22.168
     - 66.141

3,169 of the 3,209 clock buffers are ``sg13g2_buf_16``: the tree builder was
given no buffer list and took the largest buffer for its root, its tree and
its leaves. The clock nets' switching splits into 10.405 mW of wire,
7.876 mW of buffer and gate inputs (a ``buf_16`` input is 17 fF, six times a
flop's clock pin), 3.869 mW of register clock pins and 0.013 mW of SRAM clock
pins. Of the registers' 38.689 mW of internal power, 37.218 mW stays with
their data pins held still, so it is the clock's. That part sits in the
sequential group, not in the clock group.

By unit
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock group (mW)
     - Registers
     - Behind a gate
     - Free, with a load enable
     - Free, no enable
     - Not decided
   * - ``can_rx`` x16
     - 19.167
     - 4,304
     - 4,304
     - 0
     - 0
     - 0
   * - ``u_route_correlator``
     - 10.017
     - 2,563
     - 1,192
     - 602
     - 758
     - 11
   * - ``u_event_buffer``
     - 5.413
     - 647
     - 0
     - 381
     - 153
     - 113
   * - ``u_timing_unit``
     - 4.575
     - 826
     - 0
     - 0
     - 822
     - 4
   * - ``u_id_map``
     - 2.198
     - 589
     - 0
     - 0
     - 589
     - 0
   * - ``u_core_station``
     - 1.282
     - 382
     - 110
     - 238
     - 24
     - 10
   * - Other units
     - 2.131
     - 832
     - 0
     - 444
     - 375
     - 13
   * - Shared trunk, taps and upper tree
     - 21.232
     - 
     - 
     - 
     - 
     - 

The load enable is found on the netlist: the register's own output returns
to its data input within two cells, and the enable is what selects it. Of the
1,665 free-running registers with an enable, 1,303 load in under 5% of the
workload's cycles, such as ``u_can_merge.can_header`` (63 registers, duty
under 0.001) and the four ``u_event_buffer.queue`` entries (160 registers,
duty 0.021). 151 registers were not decided, because their hold depends on
data as well as on enable inputs. They were not traced by hand.

The CAN receivers' 4,304 registers are all behind a gate, but the channel
gate stays open while the channel is enabled, so their clock pins see
1.16e8 transitions per second on average over the workload, half the
``clk_core`` rate of 2.4e8. Of each channel's 190 registers on
the channel clock, 179 load only on a time-quantum tick or on the sample
strobe. The strobe's duty in the workload is 1/120 and the tick's 1/3.

What follows
------------

- The tree builder gets a list of small buffers, and the leaves the smallest
  buffer that meets the 150 ps clock pin slew.
- The CAN receivers' bit-timing registers move behind a gate on the tick, the
  decoder, destuffer and CRC registers behind one on the strobe, and the
  frame and error counters behind one on the strobe and the clearing write.
- The enable flops of ``u_can_merge``, ``u_event_buffer`` and
  ``u_core_station`` are the next candidates for gates.
