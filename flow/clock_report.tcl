# Clock report at the typical corner
source $::env(FLOW_DIR)/setup.tcl
load_stage cts
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report clock pin slew at the registers
set clock_slew_limit 0.150
if {$flow_corners ne "typ"} { error "the report needs the typical corner alone, not $flow_corners" }
set worst 0.0
set worst_pin ""
set over 0
set count 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  incr count
  if {$slew > $clock_slew_limit} { incr over }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$count == 0} { error "no register clock pin found" }
puts [format "clock pin slew at the typical corner: worst %.0f ps at %s, %d of %d pins over %.0f ps" \
  [expr {$worst * 1000}] $worst_pin $over $count [expr {$clock_slew_limit * 1000}]]

# Report power with default activity
report_power
