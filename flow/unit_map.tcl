# Cell boxes by unit, for the unit map picture
# Writes one line per placed instance: unit, box in um. Reads the stage named by env(STAGE).
source $::env(FLOW_DIR)/setup.tcl
read_db $build/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $build/$::env(STAGE)_units.txt w]
set die [$block getDieArea]
puts $handle "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} continue
  set name [$inst getName]
  # The unit is the first level of hierarchy; clock, repair and hold buffers have none
  if {[$inst isBlock]} { set unit macro
  } elseif {[regexp {^([A-Za-z_]+)(\\?\[(\d+)\\?\])?\.} $name -> unit - index]} {
    if {$index ne ""} { append unit "\[$index\]" }
  } elseif {[string match clk* $name] || [string match delaybuf* $name]} { set unit clock
  } else { set unit other }
  set box [$inst getBBox]
  puts $handle [format "%s %.2f %.2f %.2f %.2f" $unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $handle
