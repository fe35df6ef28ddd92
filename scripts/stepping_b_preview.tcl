# Stepping B preview on a routed database of stepping A
# Runs at one corner (CORNERS=slow or fast), on parasitics extracted as sign-off does.
source $::env(FLOW_DIR)/setup.tcl
if {[llength $flow_corners] != 1} { error "the preview needs exactly one corner, not $flow_corners" }
set corner [lindex $flow_corners 0]
set ::clock_tree_built 1
read_db $::env(PREVIEW_DB)
read_sdc $flow_sdc
set_layers
set block [ord::get_db_block]

# Extract parasitics
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
adjust_rc -cc_factor $scale -gndc_factor $scale
set spef $build/preview_$corner.spef
write_spef $spef
read_spef $spef

# Count instances, fill and taps aside
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  incr instances
}

# Find the drivers of pins over 0.8 ns at the slow corner
if {$corner eq "slow"} {
  set_max_transition 0.8 [current_design]
  set over 0
  set drivers {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} continue
      if {[get_property $pin slew_max] > 0.8} {
        incr over
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} { lappend drivers [[$other getInst] getName] }
        }
      }
    }
  }
  set drivers [lsort -unique $drivers]
  puts [format "PREVIEW pins_over_0.8ns %d drivers %d" $over [llength $drivers]]
  puts [format "PREVIEW instances %d touched_estimate_pct %.2f" $instances [expr {100.0 * [llength $drivers] / $instances}]]
}

# Count hold endpoints that 60 ps of uncertainty would break at the fast corner
if {$corner eq "fast"} {
  set_clock_uncertainty -hold 0.06 [all_clocks]
  set failing [sta::endpoint_violation_count min]
  puts [format "PREVIEW hold_endpoints_negative_at_60ps %d worst %.3f ns" $failing [expr {1e9 * [sta::worst_slack_cmd min]}]]
  puts [format "PREVIEW instances %d touched_estimate_pct %.2f" $instances [expr {100.0 * $failing / $instances}]]
}
