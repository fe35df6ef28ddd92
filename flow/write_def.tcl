# Placed DEF for the layout picture
source $::env(FLOW_DIR)/setup.tcl
read_db $build/placed.odb
write_def $build/placed.def
