# Scan replacement of mta
source $::env(FLOW_DIR)/setup.tcl
load_stage floorplan

# Replace every flop by its scan twin
# Chains are stitched after global placement, when the flops' places are known.
scan_replace

# Check that no plain flop is left
set plain 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} { error "$plain flops were not replaced" }
puts "scan replacement left no plain flop"
save_stage scan
