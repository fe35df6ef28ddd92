# Detailed routing of mta
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage global
if {![grt::have_routes]} { error "the global stage holds no global routes" }

# Route in detail
set route_arguments [list -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_arguments

# Repair antennas left by detailed routing
# Each round takes the fill out to make room for diodes, places them on the routed nets, fills again and routes again.
set round 0
while {[check_antennas -report_file $build/antennas_detail.rpt] && $round < $antenna_iterations} {
  remove_fillers
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  filler_placement $filler_cells
  check_placement -verbose
  global_connect
  detailed_route {*}$route_arguments
  incr round
}
puts "antenna rounds after detailed routing: $round"

# Report violations and antennas
puts "detailed route violations: [detailed_route_num_drvs]"
puts "antenna nets left: [check_antennas -report_file $build/antennas_detail.rpt]"
if {![design_is_routed]} { error "the design has unrouted nets" }
source $::env(FLOW_DIR)/sram_diodes.tcl
check_sram_diodes

report_design_area
save_stage routed
