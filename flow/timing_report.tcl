# Timing of the placed mta
source $::env(FLOW_DIR)/setup.tcl
load_stage placed
estimate_parasitics -placement

# Report setup at the slow corner and hold at both, with scan flops and derates
proc worst_slack {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} { return "none" }
  return [format "%.3f ns at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts "slow corner worst setup slack [worst_slack max slow]"
puts "slow corner worst hold slack [worst_slack min slow]"
puts "fast corner worst hold slack [worst_slack min fast]"
report_tns
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
