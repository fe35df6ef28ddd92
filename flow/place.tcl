# Global placement of mta
source $::env(FLOW_DIR)/setup.tcl
load_stage grid

# Place globally from CAN receivers seeded in their rows
# Timing-driven placement weights the SRAM read paths, which leave about 0.7 ns for the wire.
source $::env(FLOW_DIR)/regions.tcl
global_placement -skip_nesterov_place -density $place_density -pad_left 1 -pad_right 1
seed_can_cells [ord::get_db_block]
global_placement -skip_initial_place -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# Stitch scan chains by location
source $::env(FLOW_DIR)/stitch.tcl

# Buffer ports and repair slew, capacitance and fanout
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# Repair setup
# The fanout trees that repair_design builds from small buffers are resized and restructured here.
repair_timing -setup -skip_last_gasp

# Legalize
detailed_placement
check_placement -verbose
save_stage placed
