# Block settings for mta

# Kit and macros
set top mta
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
set corner_files {
  slow stdcell_slow_1p08V_125C slow_1p08V_125C
  fast stdcell_fast_1p32V_m40C fast_1p32V_m55C
  typ  stdcell_typ_1p20V_25C   typ_1p20V_25C
}
set flow_corners {slow fast}
set threads $::env(NUM_CORES)

# Constraints
set flow_sdc constraints/mta_flow.sdc

# Synthesis
set clock_period_ps 8333
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Layers
# Signals leave Metal1 to the cells' pins, because its resistance is four times Metal2's.
set signal_layers Metal2-Metal5
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set supply_pin_layer TopMetal1
set forbidden_layers {TopMetal2}

# Floorplan outline
# The outline was fixed at RTL freeze: the L whose bounding box 53% starting utilization gave the frozen netlist.
# The floorplan reports utilization on it, and the floorplan check holds that to 53%.
set target_utilization 0.53
set utilization_tolerance 0.01
set die_width 3879.36
set die_height 1710.0
set core_margin 15.0
set notch_width_fraction [expr {1.0 / 3.0}]
set notch_height_fraction 0.5
set scan_flop_area 63.504
set macro_halo 5.0

# Gaps under this width between two macros are kept free of cells for the wires that pass through them.
set macro_gap_block 65.0

# Macro columns anchored to the west edge
# Each entry: instance name pattern, x, y, orientation.
# The lower row holds the three timing stacks, pins facing the update stage in the channel between their rows.
# The arrival stack is the east one, nearest the correlator, which takes route flags and timestamps from it.
# Gaps of 60.5 um between the stacks carry the wires between the channel and the north half.
# In the north half the map column stands between a narrow free column beside the CAN receivers and the route
# banks. The correlator table fills the 360 um between map and banks and the banks' channel, and its records
# leave south through those 360 um, because the lower route bank closes the channel to the south.
# The route banks stand flush with the core's east edge beside the notch.
set west_macros {
  *u_counts*             570      20 MX
  *u_jitter*             570     500 R0
  *u_tolerance*      1316.16      20 MX
  *u_period*         1316.16     500 R0
  *u_arrival_high*   2062.08      20 MX
  *u_arrival_low*    2062.08     500 R0
  *u_map_way1*        829.92  875.22 MX
  *u_map_way3*        829.92    1151 R0
  *u_map_way0*        829.92 1290.22 MX
  *u_map_way2*        829.92    1571 R0
  *u_route_bank1*    1786.08     875 MX
  *u_route_bank0*    1786.08    1499 R0
}

# Event banks anchored to the east edge
# The event link leaves between them and the last timing stack.
# x is the distance of the macro's west side from the east die edge.
set east_macros {
  *u_event_bank1*        840      20 MX
  *u_event_bank0*        840     560 R0
}
set event_link_gap 55.0

# Pin ranges
set can_column_width 450.0
set ring_pin_span {40.0 430.0}
set core_clock_gap {1266.0 1306.0}
# The PDU pins face the route banks' channel, where no macro blocks Metal1 to Metal4 behind them.
set pdu_pin_span {1080.0 1485.0}

# Scan
set asynchronous_ports {can_rx* rst_core_n rst_ring_n}
set synchronizer_first_stages {*first_stage*}

# Placement
set place_density 0.60

# CAN receiver fences for global placement, one row each up the west strip
# The rows start above the ring pins on the south edge, where the ring station goes.
set can_region_x {15.0 565.0}
set can_region_y {140.0 1695.0}
set can_region_fanout 24

# Clock trees
# Leaf and clock gate clusters stay within Liberty's fanout limit of 8.
# No buffer distance is set, because at 100 um the register tree grew to 20 levels and 4.3 ns of latency.
# The tree builder's long-wire repair buffers the root instead.
set clock_fanout_limit 8
set cts_cluster_size 8
# At 40 um the clock reached the registers 1 ns later than at 60 um, and the clock pin slew at the correlator
# table's leaves hardly moved (run 09).
set cts_cluster_diameter 60
set sram_clock_pin_names {A_CLK B_CLK}

# Timing repair after the tree and on the global routes
# Extraction after detailed routing read setup 0.7 ns and fast hold 0.06 ns worse than the global routes (run 08),
# so the repair on the global routes keeps that much in hand.
set setup_margin 0.1
set route_setup_margin 0.3
set hold_margin 0.12
set hold_buffer_percent 10
set route_slew_margin 20

# Transition margin of the post-route repair, in ns under the constraints' design-wide limit
# Run 16 ended 2 ps under stepping B's 0.8 ns and 27 ps under stepping A's 1.2 ns, where any later change of
# extraction or routing crosses the limit. The repair works to the limit less this margin.
set eco_transition_margin 0.03

# Clock pin slew at the typical corner, which the repair stage holds after each round
set clock_pin_slew_limit 0.150

# Wire parasitics for placement and global routing
# A fit of run 08's extracted nets against their global routes found Metal5 at twice the platform's capacitance
# (1.84e-4 against 0.86e-4 pF/um, nominal) and 20 ohm in each signal via against the platform's 2 ohm, so long
# Metal5 nets were repaired for half their load. Metal5 takes the fit, scaled for the estimate's longer wires and
# for the slow corner (1.55e-4 times 1.12); the other layers keep the platform's values.
set layer_capacitance {Metal5 1.74e-4}
set via_resistance 0.02

# Clock wires on the global routes, by corner: layer, resistance in kohm/um, capacitance in pF/um
# Fitted by least squares to the 3,155 extracted clk_core nets of run 28 (scripts/clock_wire_fit.py): 0.44 ohm/um on
# every layer, against the platform's 0.63 to 2.54, and 20 ohm a via. Capacitance fits each net within 22% rms.
set clock_layer_rc {
  slow Metal2 4.3413e-04 1.4298e-04
  slow Metal3 4.3907e-04 1.9366e-04
  slow Metal4 4.3592e-04 1.6931e-04
  slow Metal5 4.4025e-04 2.0750e-04
  typ  Metal2 4.3413e-04 1.2766e-04
  typ  Metal3 4.3907e-04 1.7291e-04
  typ  Metal4 4.3592e-04 1.5117e-04
  typ  Metal5 4.4025e-04 1.8527e-04
  fast Metal2 4.3413e-04 1.1234e-04
  fast Metal3 4.3907e-04 1.5217e-04
  fast Metal4 4.3592e-04 1.3303e-04
  fast Metal5 4.4025e-04 1.6304e-04
}

# Clock balance on the global routes
# Port registers are moved to within this offset of the mean, which leaves room for the 42 ps by which the
# global routes with the fitted values read run 28's port registers closer to the mean than extraction did.
# A register joins a clock net whose driver stands within the reach, or a new buffer fed from within twice
# the reach. At 120 um, as after routing, one register of run 31's trial v4 found neither and stayed 0.457 ns off.
set route_port_offset 0.30
set route_port_reach 200
# Every register comes within this offset of the mean for the shift mode. The global routes read run 33's
# registers 0.095 ns nearer the mean than extraction did (1.111 against 1.206 ns), so the offset leaves
# that and the repair stage's 0.9 ns some room.
set route_shift_offset 0.75

# Shift-mode port registers after routing
# In shift mode the scan enable puts every register on a port path, within 1.2 ns of the mean (3% of the 40 ns
# period). Run 33 ended at 1.21 ns, with the correlator table's registers behind entry gate clones that stand on
# long clock wires. The repair stage clocks such gates, then single registers, earlier until every register is
# within 0.9 ns, which leaves 0.3 ns for the stage's own routes and for stepping B.
set shift_port_offset 0.9
set shift_gate_reach 150

# Routing
# Metal2 and Metal3 keep more of their tracks free in global routing, so that detailed routing has room at the pins.
# At 0.65 and 0.5 on Metal2 and Metal3 the 40 um gaps between the timing stacks overflowed (run 04); the gaps are now 60.5 um.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 10
set route_end_iteration 64

# Fill
# The kit's decap cells break M1.b, so only plain fill is placed.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Final views
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
set view_corners {slow typ fast}
