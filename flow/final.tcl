# Final database, netlist and DEF of mta
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "routed"}]

# Connect supplies of the cells added since the grid
global_connect
save_stage final

# Write the netlist without fill, and the DEF
write_verilog -remove_cells $filler_cells $build/final.v
write_def $build/final.def

# List the layouts for the GDS merge
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set layouts [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach master $macro_masters {
  lappend lefs [macro_view $master lef .lef]
  lappend layouts [macro_view $master gds .gds]
}
foreach {name files} [list lef_files.txt $lefs gds_files.txt $layouts] {
  set handle [open $build/$name w]
  puts $handle [join $files "\n"]
  close $handle
}

# Extract parasitics
# The extraction drops the router's patches, so the database and DEF are written first.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef
foreach corner $flow_corners { read_spef -corner $corner $build/final.spef }

# Report routed timing
report_slack
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end
report_design_area
