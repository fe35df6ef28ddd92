# Timing repair after the clock trees of mta
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage cts_tree
source $::env(FLOW_DIR)/clock_tree.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement
find_port_registers
report_slack

# Repair slew, capacitance and fanout on the signal nets
repair_design

# Repair setup at the slow corner
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -verbose
report_slack

# Repair hold at both corners
# The SRAM inputs need up to 1.38 ns of hold at the slow corner, which costs hundreds of delay cells.
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose

# Report the hold buffers and their area share
set dbu [$block getDbUnitsPerMicron]
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "hold buffers %d, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]

# Repair slew again
# The hold buffers and the gate clones load the enable and scan enable nets, whose slew then passed 1.2 ns.
repair_design

# Size up clock buffers once more, then legalize
# In run 24 an SRAM clock pin on a tap's last stage still saw 229 ps at the slow corner after the timing
# repair, so the check is repeated here, on the legal placement.
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
puts "clock buffers resized after the timing repair: [size_buffers [clock_buffers] 0]"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack
report_clock_skew -setup
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_arrival

# Report clock cells and leaf placement
set clock_buffers 0
set far_leaves 0
set farthest 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { incr clock_buffers }
  set points {}
  foreach point [sink_points $net] { if {[is_register [[lindex $point 2] getInst]]} { lappend points $point } }
  if {![llength $points]} continue
  lassign [centroid $points] x y
  lassign [center $inst] driver_x driver_y
  set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
  if {$distance > $cts_cluster_diameter} { incr far_leaves }
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "clock buffers %d, clock gates %d, leaf drivers over %d um from their registers' centroid: %d, farthest %.1f um" \
  $clock_buffers [llength [clock_gates]] $cts_cluster_diameter $far_leaves $farthest]
save_stage cts

# Report clock slew and power at the typical corner
# The flow's sessions hold only the slow and fast corners, so the report runs in a session of its own.
set ::env(CORNERS) typ
exec openroad -no_init -no_splash -threads $threads -exit $::env(FLOW_DIR)/clock_report.tcl >@ stdout 2>@ stderr
