Run 35: the long interval in a sign-off run
===========================================

Survivor 8 of the mutant check (one carry term of the upper jitter limit
adder) first changes an output at a time-base value of 3 × 2^20 cycles (run
30). Only ``long_interval`` reached it, and that run took 41.0 s alone on the
sign-off command's bench build, so it stood outside the twelve runs of
``design.json`` and the mutant check caught 25 of 30 against 26. Run 35
profiles the idle stretch of that run, makes the stretch cheaper from the
bench side, and moves the long-interval check to the end of ``deadline``, the
run about deadlines and intervals. The RTL (0f07b1c), the model, the random
draw and the default seed are unchanged.

Profile of the idle stretch
---------------------------

Every figure below comes from a bench built with the sign-off command's
Verilator command line and its ``-O1`` make flags. Instruction counts come
from ``valgrind --tool=callgrind`` on ``+test=long_interval`` stopped by
``+limit_us=200`` and ``+limit_us=600``; the difference covers 48,000 idle
``clk_core`` cycles, and the counts repeat exactly. The split by unit comes
from a second build with ``--prof-cfuncs``, which names each generated
function after its module and line (68,830 instructions a cycle against
59,060 without it).

.. list-table:: Instructions per idle cycle
   :header-rows: 1

   * - Bench
     - Instructions per cycle
     - ``long_interval`` alone
   * - Before (3fec860): queues waited on with ``wait``
     - 87,620
     - 41.0 s, 641 us of simulated time per second
   * - Queues waited on with event controls
     - 59,060
     - 31.2 s, 845 us/s
   * - The same, CAN channels left enabled in the stretch
     - 62,050
     - not run
   * - The same, deadline scan left on
     - 59,210
     - not run
   * - The same, PDU and event link drivers and the bench's cycle monitors quiet
     - 58,740
     - not run
   * - The same, ring clock held low in the stretch
     - 51,860
     - not run
   * - The design alone: clocks, reset and the sign-off probes, inputs tied, no bench process
     - 47,480
     - 27.0 s for the same 3,146,676 cycles

.. list-table:: Split of one idle cycle, event controls, profiling build
   :header-rows: 1

   * - Where
     - Before
     - After
   * - Scheduler: act and nba region dispatch
     - 23,932
     - 23,983
   * - Scheduler: trigger evaluation
     - 22,149
     - 12,279
   * - Scheduler: process resume and delay queue
     - 12,833
     - 3,041
   * - Bench processes (coroutine bodies)
     - 6,921
     - 222
   * - Bench always blocks and functions
     - 706
     - 703
   * - Clock gate latches of the CAN receivers
     - 9,473
     - 9,473
   * - Timing unit
     - 7,252
     - 7,330
   * - Route correlator
     - 2,595
     - 2,709
   * - CAN receivers, other logic
     - 2,245
     - 2,245
   * - Other core units, adders, other clock gate latches
     - 4,692
     - 5,007
   * - SRAM models, ring station, sign-off probes, other
     - 1,702
     - 1,837

Sixteen CAN job servers, the ring job server and the map traffic process
waited on their queues with ``wait (queue.size() > 0)``. Verilator resumes a
process that waits on such a condition in every evaluation pass until the
condition holds, which is two or more passes a clock edge for each of the 18
processes. They now wait with an event control on the count of pending jobs
(``can_pending``, ``ring_issued``, ``map_placed``), which changes with every
push, and the runs wait for the CAN queues to drain in the same way. That
removed 28,560 instructions a cycle, most of it in the scheduler.

The long-interval check already quiets what the interval does not need
through the specification's registers: it writes 0 to ``CONTROL`` (deadline
scan and route sweep off) and disables the sixteen CAN channels through their
nominal timing registers, which saves 2,990 instructions a cycle. Its main
process waits in steps of up to 500,000 cycles with one delay each. Quieting
the PDU and event link drivers and the bench's per-cycle monitors saves 320
instructions a cycle (0.5%), so they were left as they are. Holding the ring
clock would save 7,200, but that is not done through the specification's
registers, and the bench drives both clocks at their stated periods in every
run, so it keeps the ring clock running.

What is left is the design's own evaluation. The design alone, with its clocks,
reset and the sign-off probes and no bench process at all, takes 47,480
instructions a cycle with its CAN channels enabled after reset, or about
44,490 with them disabled as in the stretch. The bench's share is then about
14,570 instructions a cycle (25%), most of it in the scheduler's trigger
evaluation and dispatch for the bench's clocked processes and monitors. The
design alone took 27.0 s for the 3,146,676 cycles of the run on this machine,
with the flow running beside it. The interval must reach 3 × 2^20 cycles, so
even a bench with no process left would put the twelve runs above 30 s.

The design-alone figure comes from this top, built with the same command line
(``--top-module floor_tb``, the RTL of ``design.json``, ``tb/clock_reset_gen.sv``
and the sign-off command's probes) and run with ``+cycles=N``::

   module floor_tb;
     logic clk_core, clk_ring, rst_core_n, rst_ring_n;
     logic pdu_ready, event_valid, ring_out_valid;
     logic [63:0] event_data;
     logic [7:0] ring_out_data;
     logic [15:0] scan_out;
     clock_reset_gen u_clock (.clk_core, .clk_ring, .rst_core_n, .rst_ring_n);
     mta dut (.clk_core, .rst_core_n, .clk_ring, .rst_ring_n, .can_rx(16'hFFFF),
       .pdu_valid(1'b0), .pdu_data(64'd0), .pdu_ready, .event_valid, .event_data,
       .event_ready(1'b1), .ring_in_valid(1'b0), .ring_in_data(8'd0), .ring_out_valid,
       .ring_out_data, .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out);
     initial begin
       longint n;
       n = 400000;
       void'($value$plusargs("cycles=%d", n));
       u_clock.start(24, 6);
       #(real'(n) * 8.333);
       $display("BENCH PASS");
       $finish;
     end
   endmodule

The check in a sign-off run
---------------------------

``deadline`` now ends with the long-interval check on entry 7, which the run
does not use otherwise. It keeps its plusargs and every check that it made
before. Its watchdog is 30 ms, as for ``long_interval``, which still runs the
check alone after its own bring-up (``+test=long_interval``).

With the mutant selected by number (``mutants/runs/8.log.cmd`` of the mutant
check below), ``deadline`` fails::

   3146100 jitter 7fff7fff after an interval of 3101959 cycles, J 24234
   3146100 BENCH ERROR jitter 7fff7fff, expected J 24234 as minimum and maximum
   3146009 MODEL ERROR read of 0807 returned 7fff7fff, expected 5eaa5eaa (mask ffffffff)
   3146677 MODEL ERROR unexpected record kind 1 entry 7 value 32767 time 3145826 (2077fff000300040, left at 3145840)
   BENCH FAIL

Sign-off checks on the new bench, from a clone of 3fec860 with the bench
change (``--only coverage,mutants -j 3``)::

   PASS  coverage     3 of 3 items passed, 356 s
           note: lines: 99.2% by the design's own bench alone, which is what binds at a release
           note: branches: 98.4% by the design's own bench alone, which is what binds at a release
   FAIL  mutants      2 of 3 items passed, 997 s
           fail pending/all: nothing fails under the pending row mta*:mutants:all: remove the row
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 0 (all): rtl/can_bit_timing.sv:146: g_can[6].u_can_rx.u_bit_timing.sample_valid is never reset
           note: survivor 3 (all): rtl/can_frame_decoder.sv:235: the case match for 'STATE_RTR: begin' stuck at 0, ...
           note: survivor 4 (all): rtl/timing_unit.sv:351: u_timing_unit.state[111] stuck at 0 in '~state.arrival', ...
           note: survivor 18 (all): rtl/clock_gate.sv:10: g_can[14].u_can_rx.u_tick_gate.enable stuck at 1 ...
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

``mutants.csv`` lists mutant 8 as caught by ``test=deadline``. The one
failing item was the pending row itself, which is now removed, so
``signoff/pending`` is empty. The mutant check caught 26 of 30 over all
modules and 17 of 20 in control logic (survivors 100, 101 and 103, as in run
30), with no time-out, at ``-j 3`` beside the trial flow.

The twelve runs took 42, 41 and 43 s in three bench checks, with
``deadline`` at 31.8 to 33.0 s, while the trial flow ran beside them on 8
threads (load 4 to 7). The bench of 3fec860 took 11.8 s. Each check passed
with this note::

   PASS  bench        16 of 16 items passed, 130 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow

The gate-level check ran on run
34's netlists (``-D flow=``, ``-j 4``): 24 of 24 items passed in 534 s, with
each of the eight ``deadline`` runs between 98 and 105 s and every one reading
``5eaa5eaa`` from entry 7's jitter register.

Not met and not checked
~~~~~~~~~~~~~~~~~~~~~~~

The twelve runs do not come within 30 s, and on a loaded machine they are
over the 40 s that the sign-off command advises for all runs together (41 to
43 s). The limit is the design's own evaluation over the 3 × 2^20 cycles that
the survivor needs, 27.0 s on its own in the run above. The bench check
passes with the note above, and the gate-level and mutant checks above ended
with no time-out. Whether they do so
with both steppings signing off side by side was not run here.

The profile was taken with ``long_interval``, not with ``deadline``; the
stretch is the same after the first beat.
