# Global routing of mta
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage balanced
source $::env(FLOW_DIR)/sram_diodes.tcl
set block [ord::get_db_block]

# Put antenna diodes at the SRAM inputs
# The macros' internal metal counts against the antenna limit but not in OpenROAD's check (see sram_diodes.tcl).
place_sram_diodes sram_diode
detailed_placement
check_placement -verbose
global_connect

# Set layer adjustments
# The placer ran with a flat 0.3, and routing takes its own per layer.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
# Overflow stops the stage here, with the congestion report, ahead of detailed routing.
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair slew and capacitance on the routed wires
# Routes around the SRAM stacks run far longer than the placement estimate, which broke slew limits by up to 2 ns.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt

# Repair setup and hold on the routed wires
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose

# Repair slew again, with a margin
# Delay cells from the hold repair drove the SRAM address pins over their limits after routing (run 08).
repair_design -slew_margin $route_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt

# Report the cells that the timing repair added
set dbu [$block getDbUnitsPerMicron]
set added 0
set added_area 0.0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set master [$inst getMaster]
  incr added
  set added_area [expr {$added_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
puts [format "timing repair on global routes added %d cells, %.0f um2" $added $added_area]
estimate_parasitics -global_routing
report_slack

# Put diodes at SRAM inputs whose nets the repairs split
global_route -start_incremental
place_sram_diodes sram_diode
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt
check_sram_diodes

# Repair antennas
# Diodes are placed by the global routes, then the changed nets are routed again.
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $build/antennas_global.rpt

# Fill the rows
# Fill goes in before detailed routing, so the router sees it.
filler_placement $filler_cells
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage global
