# Kit, macros and corners
source $::env(BLOCK_DIR)/settings.tcl
if {[info exists ::env(CORNERS)]} { set flow_corners $::env(CORNERS) }
set build $::env(BUILD_DIR)
set_thread_count $threads

# Find a macro view in the platform, else in the PDK
proc macro_view {master kind suffix} {
  global platform_dir sram_dir
  set view $platform_dir/$kind/$master$suffix
  if {![file exists $view]} { set view $sram_dir/$kind/$master$suffix }
  return $view
}

# Fix the SRAM output load limit
# The single-port views give max_capacitance as 6.4e-14 in a pF library, which stops repair_design (RSZ-0169).
# The run-time copy states the intended 0.064 pF, as the two-port views do.
proc timing_view {master suffix} {
  global build
  set view [macro_view $master lib $suffix]
  set handle [open $view]
  set text [read $handle]
  close $handle
  if {[regsub -all {max_capacitance(\s*):(\s*)"6\.4e-14"} $text {max_capacitance\1:\2 0.064} text] == 0} { return $view }
  file mkdir $build/views
  set copy $build/views/[file tail $view]
  set handle [open $copy.[pid] w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $copy.[pid] $copy
  return $copy
}

# Read layouts
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $macro_masters { read_lef [macro_view $master lef .lef] }

# Read timing views for the flow's corners
define_corners {*}$flow_corners
foreach {corner cells macros} $corner_files {
  if {$corner ni $flow_corners} continue
  read_liberty -corner $corner $platform_dir/lib/sg13g2_$cells.lib
  foreach master $macro_masters { read_liberty -corner $corner [timing_view $master _$macros.lib] }
}

# Set wire parasitics and routing layers
proc set_wire_values {} {
  global platform_dir layer_capacitance via_resistance
  source $platform_dir/setRC.tcl
  foreach {layer capacitance} $layer_capacitance { set_layer_rc -layer $layer -capacitance $capacitance }
  foreach via {Via1 Via2 Via3 Via4} { set_layer_rc -via $via -resistance $via_resistance }
}
proc set_layers {} {
  global signal_layers
  set_wire_values
  set_routing_layers -signal $signal_layers
  set_global_routing_layer_adjustment $signal_layers 0.3
}

# Load a saved stage with the flow constraints
proc load_stage {name} {
  global build flow_sdc
  read_db $build/$name.odb
  read_sdc $flow_sdc
  set_layers
}

# Save a stage
proc save_stage {name} {
  global build
  write_db $build/$name.odb
  puts "saved $build/$name.odb"
}

# Find macros by master and instance pattern
proc find_macros {{pattern *}} {
  global macro_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  return $found
}

# Report worst slack by corner and total negative slack
proc report_slack {} {
  foreach {delay corner label} {max slow setup min slow hold min fast hold} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
      puts "$corner corner worst $label slack: none"
      continue
    }
    puts [format "%s corner worst %s slack %.3f ns at %s" $corner $label [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  report_tns
}
