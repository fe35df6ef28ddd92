# Timing repair on the routed database of mta
# Parasitics are extracted from the routed wires at both corners, slew,
# capacitance, setup and hold are repaired, the new and resized cells are
# legalized around the others, and the design is routed again in detail
# along the updated global routes.
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage routed
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extract parasitics at both corners
# The extraction rules are nominal; the slow corner takes their capacitance
# times 1.12 and the fast corner times 0.88, as sign-off does.
proc extract_corners {} {
  global extraction_rules build
  extract_parasitics -ext_model_file $extraction_rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $build/eco_slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef $build/eco_fast.spef
  read_spef -corner slow $build/eco_slow.spef
  read_spef -corner fast $build/eco_fast.spef
}
define_process_corner -ext_model_index 0 nominal
extract_corners
puts "before the repair:"
report_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco_electrical_before.rpt

# Record each cell's master
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# Repair on the extracted parasitics
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed] || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Fill the rows before routing, so the router sees the fill
filler_placement $filler_cells
check_placement -verbose
global_connect

# Take the wires off every signal net and route them again along the updated guides
# Routing only the changed nets failed: the router read saved wires at off-grid pins back with a diagonal
# step (DRT-1010), and with the other wires loaded it redid track assignment for every net.
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr rerouted
}
puts "nets to route again: $rerouted"

# Route, repair antennas, and fill
set route_arguments [list -output_drc $build/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_arguments
set round 0
while {[check_antennas -report_file $build/antennas_eco.rpt] && $round < $antenna_iterations} {
  remove_fillers
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  filler_placement $filler_cells
  check_placement -verbose
  global_connect
  detailed_route {*}$route_arguments
  incr round
}
puts "antenna rounds after the repair: $round"
puts "detailed route violations: [detailed_route_num_drvs]"
puts "antenna nets left: [check_antennas -report_file $build/antennas_eco.rpt]"
if {![design_is_routed]} { error "the design has unrouted nets" }

# Report the repaired timing on parasitics extracted again
extract_corners
puts "after the repair:"
report_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage eco
