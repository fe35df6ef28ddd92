# Clock leaves of mta balanced on global routes

# Load the typical corner too, at which the clock pin slew is judged
set ::env(CORNERS) {slow typ fast}
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage cts
source $::env(FLOW_DIR)/eco_clock.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route globally with the clock wire values fitted to extraction
# The clock-tree stage judges wires by the placement, which misses the trunk's detours around the SRAM rows,
# where no vertical layer crosses a macro, and the routed clock wires' low resistance. In run 28 the port
# registers came out 0.283 ns from the mean at the clock-tree stage and 0.555 ns on the extracted routes (89 over
# 0.35 ns, 84 of them early), which the repair stage after routing then mended by moving 88 registers.
# With the fitted values the global routes read those registers within 0.042 ns of the extraction, so the
# leaves are reworked here. The routes are thrown away, and the next stage routes the design again.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach {corner layer resistance capacitance} $clock_layer_rc {
  set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
}
global_route -congestion_report_file $build/congestion_balance.rpt
estimate_parasitics -global_routing
report_clock_offsets clk_core $route_port_offset
report_register_offsets clk_core $route_shift_offset

# Lead the SRAM clock pins and split slow leaves
global_route -start_incremental
puts "clock balance: SRAM clock pins moved: [lead_sram_clocks 0.1 300]"
puts "clock balance: clock nets split: [split_slow_leaves 0.135]"
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_balance.rpt

# Clock late gates, then single registers, earlier for the shift mode, and again on the new routes
# Every register must come within the shift mode's offset of the mean before the port registers are moved
# within the functional one, since the moves shift the mean.
set registers [dict create]
foreach inst [$block getInsts] { if {[is_clocked_register $inst]} { dict set registers [$inst getName] 1 } }
for {set pass 1} {$pass <= 2} {incr pass} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set gates [lead_late_gates clk_core $route_shift_offset $shift_gate_reach]
  set moved [balance_port_registers clk_core $route_shift_offset $route_port_reach $registers]
  puts "clock balance: shift pass $pass: clock gates moved: $gates, registers moved: $moved"
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/congestion_balance.rpt
  if {$gates + $moved == 0} break
}

# Move the port registers, and again where a moved register's new route put it back over the limit
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set moved [balance_port_registers clk_core $route_port_offset $route_port_reach]
  puts "clock balance: pass $pass: port registers moved: $moved"
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/congestion_balance.rpt
  if {$moved == 0} break
}
estimate_parasitics -global_routing
report_clock_offsets clk_core $route_port_offset
report_register_offsets clk_core $route_shift_offset
puts "clock balance: [split_slow_leaves 0.135] clock nets still over 135 ps at typical, split"
detailed_placement
check_placement -verbose
save_stage balanced
