Run 13: wire estimate calibrated on extraction, and stepping B on run 12
=======================================================================

Run 12 read +0.043 ns of setup on its global routes and -1.125 ns once
extracted. A fit of run 08's extracted nets against their global routes had
found Metal5 at twice the platform's capacitance (1.84e-4 against 0.86e-4
pF/um) and 20 ohm in each signal via against 2 ohm, and run 12's worst path
had ``sg13g2_buf_2`` drivers on 300 to 400 fF of Metal5. Commit 2e94a7c gives
placement and global routing Metal5 at 1.74e-4 pF/um and vias at 20 ohm; the
constraints of 795c928 bound the resets by the mode's period. Run 13 ran the
flow of commit 44f795f (RTL of e8b7046, as run 12) into ``build/flow13`` on 6
threads, from synthesis to the final database, and sign-off ran its timing,
electrical, clock and layout checks on it (``--only slack,electrical,clocks,
sdc,constrained,exceptions,parasitics,corners,routing,antenna,placement``).
Function, equivalence, DRC, LVS, IR and power were not rerun: the netlist
differs from run 12's only by placement and repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - Global routes before repair: setup (TNS)
     - -1.643 ns (-136)
     - -2.311 ns (-554)
   * - Global routes after repair: setup, fast hold
     - +0.043, -0.034 ns
     - -0.018, -0.018 ns
   * - Sign-off setup, slow
     - -1.125 ns, 207 endpoints, 87.6 ns in all
     - -0.193 ns, 4 endpoints, 0.44 ns in all
   * - Sign-off hold, fast / typical / slow
     - -0.129 (57) / -0.120 (22) / -0.073 (8)
     - -0.386 (103) / -0.429 (46) / -0.443 (26)
   * - Output hold, fast
     - met
     - -0.017 ns, 2 of 91 endpoints (``event_data``)
   * - Pins over 1.2 ns, slow / typical
     - 539 / 2
     - 48 (worst 1.47 ns) / none
   * - Capacitance
     - met
     - met
   * - Clock pin slew, typical
     - 385 ps, 28 pins
     - 212 ps, 16 pins
   * - Port skew, slow
     - 0.721 ns, 73 registers
     - 1.049 ns, 78 registers
   * - Shift mode
     - see run 12
     - passes but for the hold misses that it shares with func

With the calibrated estimate the global routes read the block as it is: the
repair started from -2.311 ns instead of -1.643 ns, and extraction now reads
setup 0.18 ns worse than the global routes instead of 1.17 ns. Setup misses by
0.193 ns on four endpoints, all at the enables of the correlator table's clock
gates (``u_id_map.entry_e3`` to ``u_state_gate``). Transition misses fell from
539 pins to 48.

Hold got worse. The misses are at the route banks' data and address pins
(``writeback_word`` to ``A_DIN``, ``route_e4`` to ``A_ADDR``), which need up
to 1 ns of hold at the slow corner. The estimate now reads the other layers'
wires with the platform's resistance, two to three times the extracted one,
plus the vias' 20 ohm, so the delay of a short net is overestimated and the
hold repair adds too little. The repair stage on the routed database, which
met hold at every corner on run 08, is the place to close these, but it is not
in stepping A's chain yet. The port skew grew because a few port registers
(``u_id_map.data_e2[13]`` at 4.23 ns against a mean of 3.18 ns) sit on late
leaves of the trunk.

Stepping B on run 12
--------------------

``flow/eco.tcl`` ran with ``constraints/stepping_b.sdc`` on run 12's final
database into ``build/flow12/b`` (6 threads, 43 minutes, three antenna
rounds), followed by the final stage, the GDS and
``signoff run signoff/mta_b.toml --only slack,electrical,clocks,sdc,
constrained,exceptions,frozen,equiv,structure,placement,routing,antenna``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 with B's margins
     - Stepping B
   * - Hold with 60 ps, fast / typical / slow
     - -0.221 (113) / -0.197 (53) / -0.093 (10)
     - met at every corner
   * - Pins over 0.8 ns, slow / typical / fast
     - 2,076 / 294 / 2
     - 1,057 / 281 / 7
   * - Setup, slow
     - -1.125 ns
     - -1.820 ns, 169 endpoints
   * - Touched instances (``make eco-changes``)
     -
     - 944 of 74,320 (1.27%): 499 added, 445 resized, none moved, no flop or
       SRAM changed
   * - Hold buffers (``make hold-share``)
     - 2.07% after the clock trees
     - 3.00% of standard-cell area (2,457 cells)
   * - Frozen ports, pins, pin order, outline, clock tree and logic
     -
     - passed, and equiv passed
   * - Detailed routing
     -
     - 0 violations, 0 antenna nets, 1,044 nets rerouted

Stepping B met its hold margin and stayed within its change budget, but the
stage made setup 0.7 ns worse and left 1,057 pins over 0.8 ns: the repair
sees the nets that it adds without wires, because extracted and estimated
parasitics cannot be mixed in one session (EST-0104), and an estimate from
the global routes alone failed on a routed database (RSZ-0074). The stage also
stopped after saving its database, at the final extraction, because the
stage's name held a folder (fixed in 37530cd).

The repair stage on run 13, hold only
-------------------------------------

The stage ran on run 13's routed database with ``ECO_REPAIRS=hold`` (commit
eaf719b: transition and hold repair, no setup repair) into
``build/flow13e`` on 8 threads, in 21 minutes with two antenna rounds. Its own
extraction reads the same figures as sign-off before the repair (setup
-0.193 ns on 4 endpoints, hold -0.444 ns slow and -0.353 ns fast).

.. list-table::
   :header-rows: 1

   * - Figure (the stage's extraction)
     - Before
     - After
   * - Setup, slow
     - -0.193 ns, 4 endpoints
     - -1.140 ns, 740 endpoints, TNS -195 ns
   * - Hold, slow / typical / fast
     - -0.444 / -0.429 / -0.353 ns
     - +0.195 / +0.097 / +0.030 ns
   * - Pins over the transition limit, slow / typical
     - 48 / 0
     - 102 / 31
   * - Touched cells, rerouted nets
     -
     - 259 (230 added, 29 resized, 17 flops put back), 419 nets

Hold closed at every corner, but setup lost almost a nanosecond on 740
endpoints. The 230 hold buffers alone cannot explain that many endpoints. The
stage's transition repair comes first and buffers long nets as if the new
buffers' wires were empty, and after routing those buffers drive the long
wires: the transition misses doubled. The next trial leaves the transition
repair out and limits the hold repair to the route banks' pins. The result is
not used, and stepping A's chain still ends at the routed database.

.. figure:: 13-final-units.png

   Run 13, cells by unit after routing.

On run 13 the views were written (``make views``: LEF, Liberty and SPEF at
the slow, typical and fast corners, one session each, SDC, netlist, GDS), and
the own checks passed: scan flush through all 16 chains on the final netlist,
reset from an unknown start (1,021 clk_core and 210 clk_ring cycles), hold
buffers 2.93% of the cell area (2,393 cells), and no TopMetal2 shape. Not run
on run 13: DRC, LVS, IR, power, function and equivalence checks. Not run on stepping B: DRC, LVS, RTL comparison,
gate-level simulation, the views, the scan flush and the TopMetal2 check.
