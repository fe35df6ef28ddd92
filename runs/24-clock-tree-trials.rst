Run 24: clock tree trials
=========================

Run 24 is seventeen trials of ``flow/cts.tcl``, each at four threads from a
placed database, judged at the end of the clock-tree stage and, for two of
them, after global routing. Trials 1 to 6, 8, 10, 11 and 13 start from run
22's placement (RTL of 67b5ee0). Trials 7, 9, 12 and 14 to 16 start from the
placement of the gated CAN receivers (commit 0f07b1c for 9 and later, the
earlier nesting of the gates for 7); trial 17 as well. Figures are from each trial's
``cts.log``: arrival and port skew at the slow corner after the stage's
timing repair, clock pin slew and the clock group of ``report_power`` (default
activity, not the workload) at the typical corner.

Run 23 had found the tree builder's buffers all at ``sg13g2_buf_16``. Given a
buffer list, the tree builder still took ``sg13g2_buf_8`` for about 2,900 of
its 2,920 buffers in trials 4, 6 and 8, whatever its leaf buffer was set to,
so the flow sizes the buffers itself by the slew at their loads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Mean (max) arrival, ns
     - Port registers, worst from mean
     - Clock pin slew, typical
     - Clock group, default activity
   * - Run 22
     - release 1.2
     - 2.895 (3.871)
     - 0.426 ns, 71 over 0.3 ns
     - 159 ps, one SRAM pin over
     - 60.0 mW
   * - 1
     - small buffers in the trunk too, sized by the slew at the driver pin
     - 5.232 (7.302)
     - 1.286 ns, 247 over
     - not run
     - not run
   * - 2
     - trunk at ``buf_16``, taps sized before the gates moved, trunk by arrival
     - 3.499 (5.215)
     - 1.117 ns, 264 over
     - 807 ps, 14 over
     - 35.5 mW
   * - 3
     - sized again after the gates moved, trunk on all registers
     - 3.032 (3.880)
     - 0.626 ns, 64 over
     - 170 ps, 1 over
     - 35.7 mW
   * - 4
     - tap chains left at ``buf_16`` (the tuning read stale arrivals)
     - 2.663 (3.546)
     - 0.262 ns, none over
     - 127 ps
     - 37.2 mW
   * - 6
     - tap chains tuned to one delay
     - 2.899 (3.487)
     - 0.281 ns, none over
     - 127 ps
     - 35.9 mW
   * - 10
     - every buffer below the trunk at its smallest size for 180 ps
     - 3.301 (4.088)
     - 0.512 ns, 70 over
     - 334 ps, 6 over
     - 21.1 mW
   * - 11
     - leaves, taps and scripted buffers only at their smallest size
     - 2.831 (3.338)
     - 0.183 ns, none over
     - 121 ps
     - 25.6 mW
   * - 9
     - trial 11 on the gated RTL
     - 3.100 (3.934)
     - 0.737 ns, 19 over
     - 137 ps
     - 24.2 mW
   * - 12
     - trunk split by the registers behind each sink
     - 3.294 (3.663)
     - 0.328 ns, 2 over
     - 150 ps, 1 over
     - 19.4 mW
   * - 14
     - port register reach 200 um
     - 3.294 (3.663)
     - 0.302 ns, 1 over
     - 150 ps, 1 over
     - 19.4 mW
   * - 15
     - ``sg13g2_buf_1`` among the sizes
     - 3.294 (3.739)
     - 0.254 ns, none over
     - 150 ps, 1 over
     - 19.1 mW
   * - 16
     - 150 ps at SRAM clock loads, sizing again after the timing repair
     - 3.290 (3.739)
     - 0.365 ns, 3 over
     - 138 ps
     - 19.1 mW
   * - 17
     - an SRAM pin on a shared net gets a buffer of its own instead
     - 3.294 (3.739)
     - 0.283 ns, none over
     - 138 ps
     - 19.1 mW

Trial 1 put the taps between 3.5 and 5.8 ns, because the sizing read the
slew at the buffer's own pin and not at the end of its 600 um wire, so the
trunk keeps ``sg13g2_buf_16``. In trial 2 the gates that climbed onto the tap
chains loaded stages sized before they came (``clock_tap_0``, ``sg13g2_buf_2``
driving 0.29 pF at 927 ps), so the sizing runs again after the gates move. In
trial 3 the trunk merges could not make up the differences between sibling
taps, up to 0.47 ns over 250 um, which the tap chains now take. Trial 8 set
``sg13g2_buf_1`` as the tree builder's leaf and still had ``sg13g2_buf_8`` for
2,902 of its buffers (0.229 ns, 35.8 mW).

In trial 10 the delays below the taps spread so far that the tap chains fell
up to 0.77 ns short of their target, so the inner nodes keep the
tree builder's size and only the leaves, the taps and the scripted buffers are
sized down. Trial 7 had the new CAN gates below the channel gate: the taps
that carried the receivers then lay 1.35 ns off the others, and the gates
moved beside the channel gate (commit 0f07b1c). Trial 9 still left one tap
with 1,700 of the receivers' gated registers, because the trunk split counted
a gate as one sink, and trial 12 weighs each sink by its registers. Trial 13
ran trial 12's split on run 22's placement and stopped on a buffer with no
input net in the sizing pass, which now ends its walk there.

In trials 12, 14 and 15 one SRAM clock pin (``u_event_bank0``, ``A_CLK``) on a
tap's last stage was at 150 ps at the typical corner and 229 ps at the slow
corner after the stage's timing repair. Its slew is mostly wire and grows less
from the typical to the slow corner than a leaf's (180 ps slow, 121 ps
typical in trial 11), so a buffer with an SRAM clock pin among its loads takes
150 ps at the slow corner, and the last sizing pass runs again after the
timing repair. Trial 16 has both changes, and it is the tree of commit
2d488b2. It brought every clock pin under 150 ps (138 ps worst, at a
register), but the buffer that it sized up for the SRAM pin was the last
stage of ``clock_tap_31``, which also drives that tap's registers, so three
port registers there moved over the 300 ps target (0.365 ns worst, within the
specification's 500 ps). In trial 17 such an SRAM pin gets a buffer of its
own beside the macro, sized for 150 ps, and the shared driver keeps its size:
every port register is within 0.283 ns of the mean and every clock pin under
150 ps (138 ps). That is the tree of the commit after 2d488b2.

Two more weaknesses showed in the logs. The round that the trunk keeps is laid
again from delays measured on the last round's trunk, and in trials 15 and 16
it came out with a spread of 0.602 ns against the 0.448 ns of the round that
it copied; the balance on all registers after the gates have moved then lays
the trunk once more (0.404 ns in trial 16). The tap chains reach one delay
only within 0.27 ns after the gates have moved, and 0.88 ns before.

Trial 4 was routed globally: no overflow, and after the timing repair on the
global routes setup -0.009 ns and fast hold +0.053 ns. Trial 12 was routed
globally with no overflow.
