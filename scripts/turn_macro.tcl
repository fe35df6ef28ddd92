# Turn one SRAM for the floorplan check's self-test
source $::env(FLOW_DIR)/setup.tcl
read_db $build/placed.odb
set inst [lindex [find_macros *u_period*] 0]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient R180
$inst setPlacementStatus $status
puts "turned [$inst getName] to R180"
write_db $::env(CHECK_DB)
