# Clock power breakdown
source $::env(BLOCK_DIR)/settings.tcl
set started [clock seconds]
proc progress {message} {
  puts [format "power breakdown: %4d s %s" [expr {[clock seconds] - $::started}] $message]
  flush stdout
}

# Check the inputs
# An empty POWER_ACTIVITY runs without the workload, so that the summary can be seen to fail on it.
foreach name {POWER_DB POWER_SPEF POWER_ACTIVITY POWER_PORTS POWER_SDC POWER_OUT} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
foreach file [concat $::env(POWER_DB) $::env(POWER_SPEF) $::env(POWER_ACTIVITY) $::env(POWER_PORTS) $::env(POWER_SDC)] {
  if {![file exists $file]} { error "no file $file" }
}
set dump $::env(POWER_OUT)/dump
file mkdir $dump
file delete {*}[glob -nocomplain $dump/*]

# Make the SRAM read arcs combinational
# The views give each DOUT bus a rising_edge arc from its clock, and the power analysis then drops the workload's
# activity on the bus and on the registers that it feeds (1457 pins in stepping A). A run-time copy outside the
# repository carries the change.
proc power_view {master suffix} {
  global platform_dir sram_dir dump
  set view $platform_dir/lib/$master$suffix
  if {![file exists $view]} { set view $sram_dir/lib/$master$suffix }
  set handle [open $view]
  set text [read $handle]
  close $handle
  if {[regsub -all {timing_type(\s*):(\s*)rising_edge\s*;} $text {timing_type\1:\2combinational ;} text] == 0} {
    error "$view has no rising_edge arc to make combinational"
  }
  set copy $dump/[file tail $view]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

# Read the typical views
foreach {corner cells macros} $corner_files {
  if {$corner ne "typ"} continue
  read_liberty $platform_dir/lib/sg13g2_$cells.lib
  foreach master $macro_masters { read_liberty [power_view $master _$macros.lib] }
}

# Read the layout, its parasitics and the sign-off run's port loads
# Power is computed before the mode's clocks exist, because a clock on a pin replaces the workload's activity there.
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)
source $::env(POWER_PORTS)
progress "read $::env(POWER_DB) and $::env(POWER_SPEF)"

# Annotate the workload
if {$::env(POWER_ACTIVITY) ne ""} {
  namespace eval ::so {}
  source $::env(POWER_ACTIVITY)
  progress "read $::env(POWER_ACTIVITY)"
} else {
  progress "no activity file, every pin keeps the default activity"
}

# Strip the escapes from a name
proc plain {object} { string map {\\ {}} [get_full_name $object] }

# Find registers and their clock pins
set registers [dict create]
foreach inst [all_registers -cells] {
  if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} { dict set registers [plain $inst] $inst }
}
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] { dict set clock_pins [plain $pin] 1 }
progress "[dict size $registers] registers, [dict size $clock_pins] register clock pins"

# Compute cell power and write pins with activity and load
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set power {}
set masters [dict create]
set pins [open $dump/pins.tsv w]
puts $pins "instance\tpin\tdirection\tnet\tdensity\tduty\torigin\tcapacitance_f\tclock_pin"
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lappend power $name [$master getName] $area [lrange [sta::instance_power $inst $scene] 0 2] [$master isBlock]
  if {[$inst liberty_cell] ne "NULL"} { dict set masters [$master getName] [$inst liberty_cell] }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set port [$pin liberty_port]
    set capacitance 0
    if {$port ne "NULL"} { set capacitance [sta::capacitance_ui_sta [get_property $port capacitance]] }
    puts $pins [join [list $name [$pin port_name] [get_property $pin direction] [plain [$pin net]] \
      {*}[get_property $pin activity] $capacitance [dict exists $clock_pins [plain $pin]]] \t]
  }
}
foreach port [get_ports *] {
  if {[sta::port_direction $port] ni {input output}} continue
  set net [[$block findBTerm [plain $port]] getNet]
  if {$net eq "NULL"} continue
  puts $pins [join [list "" [plain $port] [sta::port_direction $port] [$net getName] \
    {*}[get_property [sta::get_port_pin $port] activity] 0 0] \t]
}
close $pins
progress "computed power of [expr {[llength $power] / 5}] cells"

# Write the logic function of every output pin in use
set functions [open $dump/functions.tsv w]
puts $functions "master\tpin\tfunction"
dict for {name cell} $masters {
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set function [$port function]
    if {$function ne ""} { puts $functions [join [list $name [$port name] $function] \t] }
  }
  $ports finish
}
close $functions

# Recompute register internal power on the clock alone
# Every other pin of a register keeps its duty and loses its transitions. The duties are read before any is set,
# because each change makes the next read propagate the activity of the whole design again.
set quiet {}
foreach inst [dict values $registers] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [dict exists $clock_pins [plain $pin]]} continue
    lappend quiet $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $quiet { sta::set_power_pin_activity $pin 0 $duty }
set clock_only [open $dump/clock_only.tsv w]
puts $clock_only "instance\tinternal_w"
dict for {name inst} $registers {
  puts $clock_only [join [list $name [lindex [sta::instance_power $inst $scene] 0]] \t]
}
close $clock_only
progress "register internal power on the clock alone, [expr {[llength $quiet] / 2}] pins quieted"

# Read the functional mode and mark the cells that carry a clock
# The SRAM read arcs are disabled again, so that the clock ends at the SRAM clock pins as in the kit's views.
set ::clock_tree_built 1
foreach file $::env(POWER_SDC) { source $file }
set_propagated_clock [all_clocks]
foreach master $macro_masters {
  foreach pin $sram_clock_pin_names {
    if {[llength [get_lib_pins -quiet */$master/$pin]]} { set_disable_timing -from $pin [get_lib_cells */$master] }
  }
}
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} { dict set clock_cells [plain [$pin instance]] [$pin instance] }
}
progress "read $::env(POWER_SDC), [dict size $clock_cells] cells carry a clock"

# Write the cells
set cells [open $dump/cells.tsv w]
puts $cells "instance\tmaster\tarea_um2\tinternal_w\tswitching_w\tleakage_w\tclock\tregister\tmacro"
foreach {name master area figures block} $power {
  puts $cells [join [list $name $master $area {*}$figures [dict exists $clock_cells $name] [dict exists $registers $name] $block] \t]
}
close $cells

# Write the load of every net that a clock cell drives
set nets [open $dump/nets.tsv w]
puts $nets "net\twire_f\tpins_f"
set written [dict create]
foreach inst [dict values $clock_cells] {
  foreach pin [get_pins -quiet -of_objects $inst -filter {direction == output}] {
    set net [$pin net]
    if {$net eq "NULL" || [dict exists $written [plain $net]]} continue
    dict set written [plain $net] 1
    puts $nets [join [list [plain $net] [$net wire_capacitance $scene max] [$net pin_capacitance $scene max]] \t]
  }
}
close $nets
progress "wrote [dict size $written] clock nets"
puts "power breakdown: dump written to $dump"
