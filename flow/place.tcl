# Global placement of mta
source $::env(FLOW_DIR)/setup.tcl
load_stage grid

# Place globally from CAN receivers seeded in their rows
# Timing-driven placement weights the SRAM read paths, which leave about 0.7 ns for the wire.
source $::env(FLOW_DIR)/regions.tcl
global_placement -skip_nesterov_place -density $place_density -pad_left 1 -pad_right 1
seed_can_cells [ord::get_db_block]
global_placement -skip_initial_place -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# Put each SRAM read register at its data pin
# The read leaves about 0.7 ns for the wire, and the macro's output drives at most 64 fF.
# Timing-driven placement pulled these registers toward their loads, up to 1 mm away.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach macro [find_macros] {
  set box [$macro getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    foreach sink [[$iterm getNet] getITerms] {
      set register [$sink getInst]
      if {$register eq $macro || ![string match sg13g2_sdfrbpq* [[$register getMaster] getName]]} continue
      set master [$register getMaster]
      if {[$pin yMin] > $middle} {
        set y [expr {[$box yMax] + round(($macro_halo + 1) * $dbu)}]
      } else {
        set y [expr {[$box yMin] - round(($macro_halo + 1) * $dbu) - [$master getHeight]}]
      }
      $register setLocation [expr {$x - [$master getWidth] / 2}] $y
      incr moved
    }
  }
}
puts "SRAM read registers placed at their pins: $moved"

# Stitch scan chains by location
source $::env(FLOW_DIR)/stitch.tcl

# Buffer ports and repair slew, capacitance and fanout
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# Repair setup
# The fanout trees that repair_design builds from small buffers are resized and restructured here.
repair_timing -setup -skip_last_gasp

# Legalize
detailed_placement
check_placement -verbose
save_stage placed
