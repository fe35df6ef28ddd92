# Post-route timing repair of mta

# Load the typical corner in this stage only
# The SRAM address pins have their tightest transition limits at the typical and fast corners.
# The stages before routing keep to slow and fast, where their repair was tuned.
set ::env(CORNERS) {slow typ fast}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_report.tcl
source $::env(FLOW_DIR)/sram_diodes.tcl
source $::env(FLOW_DIR)/eco_clock.tcl
source $::env(FLOW_DIR)/clock_hold.tcl
set ::clock_tree_built 1
set started [clock seconds]

# Choose input, constraints and output
set input_stage [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "routed"}]
set output_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
set eco_sdc $flow_sdc
if {[info exists ::env(ECO_SDC)] && [string trim $::env(ECO_SDC)] ne ""} { set eco_sdc $::env(ECO_SDC) }
puts "eco: $input_stage to $output_stage with [join $eco_sdc {, }]"

# Load the routed database
read_db $build/$input_stage.odb
set_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![grt::have_routes]} { error "$input_stage holds no global routes" }

# Extract parasitics as sign-off does, in a session of its own
# Extraction rewrites the wires in tree order and drops the router's patches, after which the router
# reads the saved wires back with diagonal steps (DRT-1010) and misses hundreds of thousands of shapes.
proc extract_corners {stage} {
  global build output_stage threads
  set prefix $build/${output_stage}_[file tail $stage]
  exec env EXTRACT_DB=$build/$stage.odb EXTRACT_PREFIX=$prefix \
    openroad -no_init -no_splash -threads $threads -exit $::env(FLOW_DIR)/eco_extract.tcl > $prefix.extract.log 2>@1
  foreach corner {typ slow fast} { read_spef -corner $corner ${prefix}_$corner.spef }
}
extract_corners $input_stage

# Read the constraints on extracted parasitics
# The port budgets take the register nearest the mean clock arrival as their reference, and on unextracted
# wires the pick sat 125 ps off the fast corner's mean, which hid output hold misses from the repair.
foreach file $eco_sdc { read_sdc $file }
set_propagated_clock [all_clocks]

# Keep a margin under the constraints' design-wide transition limit
set transition_limit [sdc_transition_limit $eco_sdc]
if {$transition_limit eq ""} { error "no design-wide set_max_transition in [join $eco_sdc {, }]" }
set working_transition [expr {$transition_limit - $eco_transition_margin}]
set_max_transition $working_transition [current_design]
puts [format "eco: transition limit %.3f ns, repaired to %.3f ns" $transition_limit $working_transition]
eco_report "before repair" $build/${output_stage}_before
eco_elapsed "extraction"

# Record the cells as they came in
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# Choose the repairs
# ECO_REPAIRS can leave setup out. ECO_KEEP_FLOPS puts back every flop that the repair resized, for a
# stepping that may move no flop. ECO_CLOCKS lets the stage rework the clock tree's leaves.
set repairs [expr {[info exists ::env(ECO_REPAIRS)] ? $::env(ECO_REPAIRS) : "setup hold"}]
set keep_flops [expr {[info exists ::env(ECO_KEEP_FLOPS)] && $::env(ECO_KEEP_FLOPS)}]
set clock_repair [expr {[info exists ::env(ECO_CLOCKS)] && $::env(ECO_CLOCKS)}]
puts "eco: repairs $repairs, flops kept [expr {$keep_flops ? "yes" : "no"}], clock leaves [expr {$clock_repair ? "reworked" : "kept"}]"

# Find the next stronger cell of a master's family
# A delay cell has no stronger size and becomes a buffer, for which the hold repair that follows adds
# a delay cell at the load where hold needs one.
proc stronger_master {master} {
  if {[string match sg13g2_dlygate* [$master getName]]} { return sg13g2_buf_2 }
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family size]} { return "" }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp {^(.*)_([0-9]+)$} [$candidate getName] -> other other_size]} continue
      if {$other ne $family || $other_size <= $size} continue
      if {$best eq "" || $other_size < $best_size} {
        set best [$candidate getName]
        set best_size $other_size
      }
    }
  }
  return $best
}

# Find the net of an input port at a reported pin: the port's own pin, or a load on the port's net
proc input_port_net {name} {
  global block
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { return NULL }
    set net [$bterm getNet]
  } else {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} { error "no instance $inst_name" }
    set net [[$inst findITerm $pin_name] getNet]
  }
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} { return NULL }
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return $net } }
  return NULL
}

# Find the instance that drives the net at a reported pin
proc pin_driver {name} {
  global block
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} { return NULL }
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} { error "no instance $inst_name" }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} { return NULL }
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return NULL
}

# Upsize the drivers of pins over their transition or capacitance limit
# Only a driver's size changes, so every net keeps its extracted parasitics. Inserted buffers would
# drive their new nets as if these had no wire, and the long nets then broke setup once routed.
proc size_drivers {} {
  global build output_stage keep_flops
  set total 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set drivers [dict create]
    foreach corner {slow typ fast} {
      foreach check {max_slew max_capacitance} {
        set file $build/${output_stage}_sizing_${check}_$corner.rpt
        corner_violators $corner $check $file
        foreach pin [violating_pins $file] {
          set inst [pin_driver $pin]
          if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
          if {$keep_flops && [[$inst getMaster] isSequential]} continue
          dict set drivers $inst 1
        }
      }
    }
    set resized 0
    foreach inst [dict keys $drivers] {
      set stronger [stronger_master [$inst getMaster]]
      if {$stronger eq ""} continue
      $inst swapMaster [[ord::get_db] findMaster $stronger]
      incr resized
    }
    puts "eco: sizing pass $pass, [dict size $drivers] drivers at violating pins, $resized resized"
    incr total $resized
    if {$resized == 0} break
  }
  return $total
}

# Buffer the nets whose drivers can't grow
# A driver that is at its largest size, or a flop that must keep its size, gets a buffer. On a short net the
# buffer sits beside the driver and takes every load. On a long one it sits halfway to the loads' centroid and
# takes the loads nearer to it than to the driver, so that each wire is about half as long.
# An input port's driver is outside the block: its net gets a buffer at the port, which takes every load, so
# that the port drives one short wire (run 25's stepping B kept ring_in_data[7] at 0.81 ns for want of it).
proc buffer_slow_nets {} {
  global block build output_stage keep_flops dbu
  set nets [dict create]
  foreach corner {slow typ fast} {
    foreach check {max_slew max_capacitance} {
      set file $build/${output_stage}_buffering_${check}_$corner.rpt
      corner_violators $corner $check $file
      foreach pin [violating_pins $file] {
        set port_net [input_port_net $pin]
        if {$port_net ne "NULL"} {
          dict set nets [$port_net getName] $port_net
          continue
        }
        set inst [pin_driver $pin]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        if {[stronger_master [$inst getMaster]] ne "" && !($keep_flops && [[$inst getMaster] isSequential])} continue
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set nets [[$iterm getNet] getName] [$iterm getNet] }
        }
      }
    }
  }
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set index 0
  set added 0
  dict for {name net} $nets {
    set driver ""
    set loads {}
    set port ""
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { set port $bterm } }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {($driver eq "" && $port eq "") || ![llength $loads]} continue
    if {$port ne ""} {
      set box [$port getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [[$driver getInst] getLocation] driver_x driver_y
    }
    set points {}
    foreach iterm $loads { lappend points [list $iterm {*}[[$iterm getInst] getLocation]] }
    set center_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / [llength $points]}]
    if {$port ne "" || abs($center_x - $driver_x) + abs($center_y - $driver_y) <= 100 * $dbu} {
      set buffer_x $driver_x
      set buffer_y $driver_y
      set moved $loads
    } else {
      set buffer_x [expr {($driver_x + $center_x) / 2}]
      set buffer_y [expr {($driver_y + $center_y) / 2}]
      set moved [lmap point $points {
        lassign $point iterm x y
        if {abs($x - $buffer_x) + abs($y - $buffer_y) >= abs($x - $driver_x) + abs($y - $driver_y)} continue
        set iterm
      }]
    }
    if {![llength $moved]} continue
    while {[$block findInst eco_slew_buffer_$index] ne "NULL"} { incr index }
    set buffer [odb::dbInst_create $block $master eco_slew_buffer_$index]
    set below [odb::dbNet_create $block eco_slew_buffer_${index}_net]
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $below
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $below
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "eco: [dict size $nets] nets with violating pins behind drivers that can't grow, $added buffers added"
  return $added
}

# Put back every flop that the repair resized
# Marking the flops dont_touch instead stops the repair at the first buffer before a flop's pin (RSZ-3006).
proc restore_flops {} {
  global block masters
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    set master [$inst getMaster]
    if {[$master getName] eq [dict get $masters $name] || ![$master isSequential]} continue
    $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
    incr restored
  }
  puts "eco: flops put back to their own size: $restored"
}

# Take delay cells off the worst paths of failing setup endpoints
# Hold repair before routing puts delay cells where a hold path meets a setup path, on a register's
# fanout net too, and they cost a failing path up to 1.2 ns at the slow corner. The hold repair that
# follows puts delay back at the loads that need it, within the setup slack.
# Cells that this stage added stay. A second round that took delay cells off crashed the global router
# (signal 11) in one trial, while the same round started from its saved database did not, which points at
# nets that an earlier round of the same session had made.
proc remove_setup_delay_cells {} {
  global block masters
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin instance] eq "NULL"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || ![dict exists $masters [$inst getName]]} continue
      if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} { dict set cells $inst 1 }
    }
  }
  set removed 0
  foreach inst [dict keys $cells] {
    set above [[$inst findITerm A] getNet]
    set below [[$inst findITerm X] getNet]
    if {$above eq "NULL" || $below eq "NULL" || [llength [$below getBTerms]]} continue
    set loads [lmap iterm [$below getITerms] { if {[$iterm getInst] eq $inst} continue; set iterm }]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $above
    }
    odb::dbNet_destroy $below
    incr removed
  }
  return $removed
}

# Repair sizes, setup and hold on the parasitics in the session
# Setup repair only resizes and swaps pins, for the reason given at size_drivers. Its buffer removal
# crashed on nets that remove_setup_delay_cells had joined (signal 11 in stitchTrees).
# Hold buffers sit at their loads, where the new nets are short.
proc repair_round {round} {
  global repairs hold_buffer_percent keep_flops clock_repair
  if {$clock_repair && "setup" in $repairs} {
    puts "eco: round $round: [advance_late_launches 150 0.05 1.0] launch registers clocked earlier"
  }
  puts "eco: round $round: [size_drivers] drivers upsized"
  puts "eco: round $round: [buffer_slow_nets] buffers added behind drivers that can't grow"
  eco_elapsed "round $round transition repair"
  if {"setup" in $repairs} {
    puts "eco: round $round: [remove_setup_delay_cells] delay cells taken off failing setup paths"
    repair_timing -setup -setup_margin 0.03 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
      -skip_last_gasp -verbose
    eco_elapsed "round $round setup repair"
  }
  if {"hold" in $repairs} {
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent $hold_buffer_percent -verbose
    eco_elapsed "round $round hold repair"
  }
  if {$keep_flops} { restore_flops }
}

# Check the clock pin slew at the typical corner
# The clock pins of registers and SRAMs count, as in sign-off's figure. Clock gate and buffer inputs do not: in
# run 28's stepping A they reached 377 and 342 ps where the register pins reached 131.8 ps.
proc check_clock_pin_slew {label} {
  global clock_pin_slew_limit
  set scenes [sta::find_scenes_matching typ]
  if {![llength $scenes]} { error "the clock pin slew check needs the typical corner" }
  sta::worst_slack_cmd max
  set worst 0.0
  set worst_pin ""
  set over 0
  set checked 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && ![is_clocked_register $inst]} continue
      set pin [clock_sta_pin $iterm]
      if {$pin eq "NULL"} continue
      set slew [clock_pin_slew $pin $scenes]
      incr checked
      if {$slew > $clock_pin_slew_limit} { incr over }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  if {!$checked} { error "no clock pin found for the slew check" }
  puts [format "eco: %s: clock pin slew at typical worst %.1f ps at %s, %d of %d pins over %.0f ps" \
    $label [expr {$worst * 1e3}] $worst_pin $over $checked [expr {$clock_pin_slew_limit * 1e3}]]
  if {$over} { error "$over clock pins over [expr {$clock_pin_slew_limit * 1e3}] ps at typical $label" }
}

# Legalize and route the changed nets
# Cells that kept their master stay locked in legalization, so only new and resized cells move.
proc route_changes {round masters_before signatures_before} {
  global block build output_stage filler_cells antenna_iterations antenna_diode antenna_ratio_margin route_end_iteration
  global clock_repair

  # Give SRAM inputs whose nets the round split or moved their diodes (see sram_diodes.tcl)
  puts "eco: round $round: [place_sram_diodes eco_sram_diode] diodes added at SRAM inputs"
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || ![dict exists $masters_before $name]} continue
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {!$clock_repair} {
    set changed_insts [lmap inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} continue
      set inst
    }]
    move_blocked_cells $changed_insts
  }
  check_placement -verbose

  # Take the wires off nets whose pins changed, moved or changed size
  # Where the stage leaves the clock tree alone, a clock net keeps its wire whatever its pins read.
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {!$clock_repair && [$net getSigType] eq "CLOCK"} continue
    set name [$net getName]
    if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
  puts "eco: round $round: $changed nets to route again"
  if {!$clock_repair} { set_aside_clock_wires }
  global_route -end_incremental -congestion_report_file $build/${output_stage}_congestion_$round.rpt
  if {!$clock_repair} { put_back_clock_wires }
  eco_elapsed "round $round legalization and global routing"

  # Fill, then route in detail
  # Where the stage leaves the clock tree alone, the clock wires are held until the antennas are repaired. Run
  # 28's stepping B rerouted parts of 42 clock nets around its new cells, and one leaf's clock pin slew rose from
  # 131.8 to 147.2 ps, in a tree whose latency and skew were signed off on stepping A.
  filler_placement $filler_cells
  check_placement -verbose
  global_connect
  if {!$clock_repair} { hold_clock_wires }
  set route_arguments [list -output_drc $build/${output_stage}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
  detailed_route {*}$route_arguments
  eco_elapsed "round $round detailed routing"

  # Repair antennas on the new routes
  set antenna_round 0
  while {[check_antennas -report_file $build/${output_stage}_antennas.rpt] && $antenna_round < $antenna_iterations} {
    remove_fillers
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    filler_placement $filler_cells
    check_placement -verbose
    global_connect
    detailed_route {*}$route_arguments
    incr antenna_round
  }
  if {!$clock_repair} { release_clock_wires }
  puts "eco: round $round: antenna rounds $antenna_round"
  puts "eco: round $round: detailed route violations [detailed_route_num_drvs]"
  puts "eco: round $round: antenna nets left [check_antennas -report_file $build/${output_stage}_antennas.rpt]"
  if {![design_is_routed]} { error "the design has unrouted nets" }
  eco_elapsed "round $round antenna repair"
}

# Record masters and net pins ahead of a round
proc round_state {} {
  global block
  set round_masters [dict create]
  foreach inst [$block getInsts] { dict set round_masters [$inst getName] [[$inst getMaster] getName] }
  set round_signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set round_signatures [$net getName] [net_signature $net]
  }
  return [list $round_masters $round_signatures]
}

# Round 1: clock leaves, sizes, setup and hold on the routed database's parasitics
lassign [round_state] round_masters round_signatures
remove_fillers
global_route -start_incremental
if {$clock_repair} {
  puts "eco: SRAM clock pins moved: [lead_sram_clocks 0.1 300]"
  puts "eco: clock nets split: [split_slow_leaves 0.135]"
  puts "eco: port registers moved: [balance_port_registers clk_core 0.35 120]"
  puts "eco: clock gates moved for the shift mode: [lead_late_gates clk_core $shift_port_offset $shift_gate_reach]"
  set registers [dict create]
  foreach inst [$block getInsts] { if {[is_clocked_register $inst]} { dict set registers [$inst getName] 1 } }
  puts "eco: registers moved for the shift mode: [balance_port_registers clk_core $shift_port_offset 120 $registers]"
  eco_elapsed "clock repair"
}
repair_round 1
route_changes 1 $round_masters $round_signatures
save_stage ${output_stage}_round_1
extract_corners ${output_stage}_round_1
eco_report "after round 1" $build/${output_stage}_round_1
if {!$clock_repair} { check_clock_pin_slew "after round 1" }

# Rounds 2 to 6: sizes, setup and hold again on the new routes' parasitics
# The new cells of a round were sized without their wires. A further round runs only while setup or hold fails
# or a pin is over its transition or capacitance limit. Run 25's stepping B left 3 pins over 0.8 ns after its
# third round, whose own routes were never checked, so a fourth round may follow it. Run 33's stepping B still
# had 39 pins over the working limit after its third round and 3 over the constraint after its fourth, on nets
# that the fourth round's diodes and routes had loaded. From the fourth round on, the stage stops once no pin
# is over the constraint itself.
set last_round 6
for {set round 2} {$round <= $last_round} {incr round} {
  lassign [round_state] round_masters round_signatures
  remove_fillers
  global_route -start_incremental

  # Repair the leaves that round 1's clock moves loaded, on the parasitics of their new routes
  if {$clock_repair && $round == 2} { puts "eco: clock nets repaired after the moves: [split_slow_leaves 0.135]" }
  repair_round $round
  route_changes $round $round_masters $round_signatures
  if {$round == $last_round} break
  save_stage ${output_stage}_round_$round
  extract_corners ${output_stage}_round_$round
  if {!$clock_repair} { check_clock_pin_slew "after round $round" }
  set setup_slack [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0] slack]
  set hold_slack [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
  set violators 0
  set over_constraint 0
  foreach corner {slow typ fast} {
    foreach check {max_slew max_capacitance} {
      set file $build/${output_stage}_round_${round}_${check}_$corner.rpt
      incr violators [lindex [corner_violators $corner $check $file] 0]
      incr over_constraint [expr {$check eq "max_slew" ? [pins_over $file $transition_limit] : [llength [violating_pins $file]]}]
    }
  }
  puts [format "eco: after round %d: worst setup %.3f ns, worst hold %.3f ns, %d pins over transition or capacitance limits, %d over the constraints" \
    $round $setup_slack $hold_slack $violators $over_constraint]
  if {$setup_slack >= 0 && $hold_slack >= 0 && $violators == 0} break
  if {$setup_slack >= 0 && $hold_slack >= 0 && $round >= 4 && $over_constraint == 0} break
}

# Check the SRAM inputs' diodes, then list touched cells
check_sram_diodes
eco_touched $build/${output_stage}_instances.txt

# Save the stage, then report timing on fresh extraction
report_design_area
save_stage $output_stage
extract_corners $output_stage
eco_report "after repair" $build/${output_stage}_after
check_clock_pin_slew "after repair"
foreach corner {slow typ fast} {
  transition_distribution $corner $transition_limit $working_transition $build/${output_stage}_after_headroom_$corner.rpt
}
eco_elapsed "stage"
