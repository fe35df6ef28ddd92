Run 30: tests for the surviving mutants
=======================================

Release 1.3 (run 28) caught 25 of the 30 mutants drawn over all modules,
against the 26 that the mutant check needs, and 18 of 20 in control logic.
Run 30 gives each of the five survivors a new test, from the specification
and with the RTL of 0f07b1c unchanged, and a formal check that shows where
the mutant can differ at all. The count stays at 25 of 30: four of the
survivors change no port under the specification's rules, and the fifth
needs a run longer than the 40 s that all runs together may take.

The mutant check's default draw leaves five survivors over all modules (0, 3,
4, 8 and 18). The testbench has three new runs for them. ``reset_ports`` and
``channel_enable`` are listed under ``[[extra_bench]]`` in
``signoff/mta.toml``, so coverage and the mutant check count them, except at a
release. ``long_interval`` is in neither list because of its length.
Survivors 0, 3, 8 and 18 were each run alone against the new run written for
them, with the mutant selected by number in the mutant check's netlist. A
formal check in ``tests/proofs/`` shows for each survivor where the mutant can
differ. You can repeat every check from the repository root::

   tests/proofs/run_proofs.sh

It ran the 11 checks in 91 s, and every verdict was the expected one. A step of
the ``can_rx`` miters is half a clock period, and the decoder miter steps once
a clock.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Check
     - Verdict
     - Time
     - First difference
   * - 3
     - Decoder miter, k-induction at depth 4
     - PASS
     - 1 s
     - none
   * - 3
     - Same miter at depth 32, with the count cleared in the extended identifier
       state instead
     - FAIL
     - 17 s
     - ``count``, step 26
   * - 18
     - ``can_rx`` miter, k-induction at depth 10
     - PASS
     - 3 s
     - none
   * - 18
     - Same, with a tick gate that ignores the clear
     - FAIL
     - 1 s
     - ``segment_count``, step 5
   * - 0
     - ``can_rx`` miter, every reset met by a rising edge, k-induction at depth 10
     - PASS
     - 2 s
     - none
   * - 0
     - Same, any reset pulse
     - FAIL
     - 1 s
     - ``sample_valid``, step 6
   * - 0
     - Ports alone, any reset pulse, bounded at 100 steps
     - FAIL
     - 63 s
     - ``status_value``, step 73
   * - 8
     - Upper jitter limit, stamp and arrival below 3 × 2^20, any period
     - PASS
     - 1 s
     - none
   * - 8
     - Same, up to 3 × 2^20
     - FAIL
     - 1 s
     - stamp 3,145,728
   * - 4
     - Stamp order, stamp and arrival below 2^34
     - PASS
     - 0 s
     - none
   * - 4
     - Same, up to 2^34
     - FAIL
     - 1 s
     - arrival 2^34

Survivor 18 holds the tick gate of channel 14 open, so its bit timing is
clocked while the channel is disabled. ``channel_enable`` disables and enables
every channel around three frames that the channel must drop. The writes come
in mid-frame and in bus idle, and they step by 13/16 of a bit from channel to
channel, which lands them at every phase of a bit. The run then checks the
frames that follow, the status counts and the model's records. It passes with
the mutant (141 model checks). The ``can_rx`` miter compares a receiver with
its mutant, with ``scan_en`` at 0 and the latch model of the clock gate cell,
and k-induction proves every port equal in every state reachable from reset. No run can
catch survivor 18.

Survivor 3 clears the frame decoder's count in the RTR state of an extended
frame. Every sign-off run passes with it, ``can_formats`` among them with
extended remote frames on every channel. ``channel_enable`` adds extended
identifiers whose last five bits are recessive, so that a stuff bit stands
before the RTR bit, and it passes too. The extended identifier counts down to
0 before the decoder enters the RTR state, so the clear writes the value that
the count already holds. The decoder miter proves this by k-induction, with
every register of the decoder compared beside its ports. No run can catch
survivor 3.

Survivor 0 takes the reset off ``sample_valid`` in the bit timing of channel
6. ``reset_ports`` checks every port output in every cycle of a reset, from
the third clock edge after the pin falls. It resets the core alone at three
phases of clk_core, the ring alone at three phases of clk_ring and both
together in either order, all in mid-traffic, and it passes with the mutant
(3,250 port checks inside resets). When a rising edge of the receiver's clock
meets the reset, the ``can_rx`` miter proves every port equal. When no edge
meets it, the mutant keeps a ``sample_valid`` of 1 over the pulse. The
decoder then counts one recessive bit too many and takes the next dominant
bit as a start of frame while the original still waits for bus idle. The
port-only check finds the stuff and form error count at 1 against 0, 34 cycles
after the pulse. No allowed reset gives such a pulse. In functional mode the
receivers' reset is a register output of the reset sequencer, and the pin,
which drives the logic directly in test mode, must stay low for at least 24
clk_core cycles.

Survivor 8 forces one carry term of the upper jitter limit adder (bit 20 at
level 0). ``long_interval`` sends one interval of 3,142,204 cycles and stamps
the second beat at 3,145,792 (3 × 2^20 + 64), where bit 20 of both carry-save
operands is set, and reads the jitter register. The unchanged RTL reads
``5fe45fe4`` (J 24,548 as minimum and maximum). With the mutant the register
reads ``7fff7fff`` and the run fails, so ``long_interval`` catches survivor 8.
The limit check shows that no stamp and arrival below 3 × 2^20 gives a
difference for any period, and it finds one at stamp 3,145,728 (arrival
262,275, period 262,148). Stamps are time-base values, which start from 0 at
reset and which no register loads, so a run must simulate 3 × 2^20 cycles
(26.2 ms). ``long_interval`` takes 38.7 s alone on the sign-off build, against
10.6 s for the twelve sign-off runs together and the 40 s that all runs may
take, so it is left out of ``design.json`` and ``[[extra_bench]]``. You can
run it with ``+test=long_interval``.

Survivor 4 feeds the stamp order adder bit 34 of the inverted arrival as if
the arrival's bit 34 were 0. No run was written for it. The order check finds
the order flag equal for every stamp and arrival below 2^34 and different at
an arrival of 2^34. Arrivals are stamps, so the mutant acts only after 2^34
cycles of the time base (143 s at 120 MHz). The longest run,
``long_interval``, takes the time base to 3,145,792 cycles (bit 21) at 679 us
of simulated time per second, the speed at which 2^34 cycles would take about
59 hours.

Sign-off with the new runs, ``--only design,bench,coverage -j 4``:

::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 166 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
           note: lines: 99.2% by the design's own bench alone, which is what binds at a release
           note: branches: 98.6% by the design's own bench alone, which is what binds at a release
   SIGNOFF PARTIAL mta (not signed off): 3 passed; not run: lock, mutants, gatesim, ...

Coverage with both extra runs is 99.247% of lines (1,187 of 1,196) and
98.643% of branches (509 of 516), and the twelve runs took 10.6 s. On the
sign-off build ``reset_ports`` takes 0.37 s and ``channel_enable`` 0.90 s.

Not checked
~~~~~~~~~~~

The ``can_rx`` miters cover one receiver with the latch model of
``tests/scan/clock_gate_cells.v`` in place of the PDK cell. The decoder miter
turns the asynchronous reset into a synchronous one. The limit and order
checks cover the timing unit's adders for an event hit and compare the limit
and the order flag, not the ports. No full mutant check ran with the final
testbench. The last one, with both extra runs and a testbench that differs
from the final one only in comments, left the same five survivors::

   OPEN  mutants      1 of 2 items passed, 695 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
