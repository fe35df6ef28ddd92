# Constraints of one mode as read
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_db $build/final.odb

# Read the mode's files in order and write them back as one
foreach file $::env(MODE_SDC) { read_sdc $file }
write_sdc -no_timestamp $::env(MODE_SDC_OUT)
puts "wrote $::env(MODE_SDC_OUT) from $::env(MODE_SDC)"
