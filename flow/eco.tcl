# Post-route timing repair of mta

# Load the typical corner in this stage only
# The SRAM address pins have their tightest transition limits at the typical and fast corners.
# The stages before routing keep to slow and fast, where their repair was tuned.
set ::env(CORNERS) {slow typ fast}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_report.tcl
set ::clock_tree_built 1
set started [clock seconds]

# Choose input, constraints and output
set input_stage [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "routed"}]
set output_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
set eco_sdc $flow_sdc
if {[info exists ::env(ECO_SDC)] && [string trim $::env(ECO_SDC)] ne ""} { set eco_sdc $::env(ECO_SDC) }
puts "eco: $input_stage to $output_stage with [join $eco_sdc {, }]"

# Load the routed database
read_db $build/$input_stage.odb
foreach file $eco_sdc { read_sdc $file }
set_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {![grt::have_routes]} { error "$input_stage holds no global routes" }


# Extract parasitics as sign-off does, in a session of its own
# Extraction rewrites the wires in tree order and drops the router's patches, after which the router
# reads the saved wires back with diagonal steps (DRT-1010) and misses hundreds of thousands of shapes.
proc extract_corners {stage} {
  global build output_stage threads
  set prefix $build/${output_stage}_[file tail $stage]
  exec env EXTRACT_DB=$build/$stage.odb EXTRACT_PREFIX=$prefix \
    openroad -no_init -no_splash -threads $threads -exit $::env(FLOW_DIR)/eco_extract.tcl > $prefix.extract.log 2>@1
  foreach corner {typ slow fast} { read_spef -corner $corner ${prefix}_$corner.spef }
}
extract_corners $input_stage
eco_report "before repair" $build/${output_stage}_before
eco_elapsed "extraction"

# Record cells and nets
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set signatures [$net getName] [net_signature $net]
}

# Repair transition and capacitance at all corners
# The margins leave room for the rerouted nets, which the repair sees without wires.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
eco_elapsed "transition repair"

# Repair setup at the slow corner, then hold
# ECO_REPAIRS can leave setup out, because the repair sees its new nets without wires and setup can lose more than it gains.
set repairs [expr {[info exists ::env(ECO_REPAIRS)] ? $::env(ECO_REPAIRS) : "setup hold"}]
if {"setup" in $repairs} {
  repair_timing -setup -setup_margin 0.03 -skip_last_gasp -verbose
  eco_elapsed "setup repair"
}
repair_timing -hold -hold_margin 0.03 -max_buffer_percent $hold_buffer_percent -verbose
eco_elapsed "hold repair"

# Repair transition again behind the hold buffers
repair_design -slew_margin 10 -cap_margin 10

# Put back every flop that the repair resized
# A later stepping may move no flop, and a resized flop can move in legalization. Marking the flops
# dont_touch instead stops the repair at the first buffer before a flop's pin (RSZ-3006).
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  set master [$inst getMaster]
  if {[$master getName] eq [dict get $masters $name] || ![$master isSequential]} continue
  $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
  incr restored
}
puts "eco: flops put back to their own size: $restored"

# Legalize new and resized cells around the others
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

# Take the wires off nets whose pins changed or moved
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed
}
puts "eco: $changed nets to route again"
global_route -end_incremental -congestion_report_file $build/${output_stage}_congestion.rpt
eco_elapsed "legalization and global routing"

# Fill, then route in detail
filler_placement $filler_cells
check_placement -verbose
global_connect
set route_arguments [list -output_drc $build/${output_stage}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_arguments
eco_elapsed "detailed routing"

# Repair antennas on the new routes
set round 0
while {[check_antennas -report_file $build/${output_stage}_antennas.rpt] && $round < $antenna_iterations} {
  remove_fillers
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  filler_placement $filler_cells
  check_placement -verbose
  global_connect
  detailed_route {*}$route_arguments
  incr round
}
puts "eco: antenna rounds $round"
puts "eco: detailed route violations [detailed_route_num_drvs]"
puts "eco: antenna nets left [check_antennas -report_file $build/${output_stage}_antennas.rpt]"
if {![design_is_routed]} { error "the design has unrouted nets" }
eco_elapsed "antenna repair"

# List touched cells
eco_touched $build/${output_stage}_instances.txt

# Save the stage, then report timing on fresh extraction
report_design_area
save_stage $output_stage
extract_corners $output_stage
eco_report "after repair" $build/${output_stage}_after
eco_elapsed "stage"
