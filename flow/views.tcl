# Hand-off views of mta at one corner
# Each corner is written in a session of its own, because with several corners loaded every timing model gets the slow clock-to-output.
source $::env(FLOW_DIR)/setup.tcl
if {[llength $flow_corners] != 1} { error "views need exactly one corner, not $flow_corners" }
set corner [lindex $flow_corners 0]
set ::clock_tree_built 1
load_stage final
set views $build/handoff
file mkdir $views

# Write the abstract and constraints once
if {$corner eq [lindex $view_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $views/mta.lef
  write_sdc -no_timestamp $views/mta.sdc
  puts "wrote $views/mta.lef and $views/mta.sdc"
}

# Extract parasitics
# The rules are nominal, so the slow corner takes their capacitance times 1.12 and the fast corner times 0.88, as sign-off does.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $views/mta_$corner.spef
read_spef $views/mta_$corner.spef

# Report the worst slew at register and SRAM clock pins
set worst_slew 0.0
set worst_pin ""
set clock_pins [all_registers -clock_pins]
foreach inst [find_macros] {
  foreach name $sram_clock_pin_names {
    if {[$inst findITerm $name] ne "NULL"} { lappend clock_pins [sta::find_pin "[$inst getName]/$name"] }
  }
}
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "worst clock pin slew at the %s corner %.3f ns at %s" $corner $worst_slew $worst_pin]

# Write the timing model
# The input drivers are taken off first, since the neighbor's own driver is timed at the level above.
set_drive 0 [all_inputs]
write_timing_model -library_name mta_$corner -cell_name $top $views/mta_$corner.lib
puts "wrote $views/mta_$corner.lib"
