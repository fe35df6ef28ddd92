# Clock trees of mta
source $::env(FLOW_DIR)/setup.tcl
load_stage placed
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock nets
# The tree builder would put them on a macro tree of their own, clocked apart from the registers at their pins.
# They are hung on the register tree after it is built.
set sram_clock_pins {}
foreach inst [find_macros] {
  foreach pin $sram_clock_pin_names {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend sram_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "took [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins off the clock nets"

# Build the trees
# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters hold at most 8 sinks.
set_dont_use $dont_use_cells
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -macro_clustering_size $cts_cluster_size \
  -repair_clock_nets -apply_ndr none

# Count the sinks of a net
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
  return $count
}

# Split clock nets over the fanout limit
# The root buffer of a gated tree can drive 16 branches, so each group of 8 by x gets a buffer of its own.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [sink_count $net] <= $clock_fanout_limit} continue
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    puts "clock net [$net getName] has [sink_count $net] sinks and no buffer to split"
    continue
  }
  set keyed {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend keyed [list $x $y $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set groups [expr {([llength $keyed] + $clock_fanout_limit - 1) / $clock_fanout_limit}]
  if {$groups > $clock_fanout_limit} { error "clock net [$net getName] has [llength $keyed] sinks" }
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $keyed [expr {$group * $clock_fanout_limit}] [expr {($group + 1) * $clock_fanout_limit - 1}]]
    set name "clock_split_${split}_$group"
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
    set below [odb::dbNet_create $block "${name}_net"]
    $below setSigType CLOCK
    set x_sum 0
    set y_sum 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $below
      incr x_sum $x
      incr y_sum $y
    }
    $buffer setLocation [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $below
  }
  puts "split clock net [$net getName] into $groups groups"
  incr split
}
global_connect

# Find the register tree's nets that drive leaf buffers
# Only buffers lead there from the clock port, so no clock gate lies above them.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && ![string match sg13g2_*lgcp_* [$master getName]]}]
}
proc branch_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set feeds_leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set below [[$inst findITerm X] getNet]
      if {$below eq "NULL"} continue
      lappend pending $below
      foreach sink [$below getITerms] {
        if {![$sink isOutputSignal] && [is_register [$sink getInst]]} { set feeds_leaf 1 }
      }
    }
    if {$feeds_leaf} { lappend found $net }
  }
  return $found
}

# Find the registers at an SRAM port
# These are the read registers at its data outputs, or for a write port the registers that drive its inputs.
proc net_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}
proc port_registers {inst port} {
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {[is_register [$sink getInst]]} { lappend registers [$sink getInst] }
    }
  }
  if {[llength $registers]} { return [lsort -unique $registers] }
  foreach iterm [$inst getITerms] {
    if {[string match ${port}_BIST* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    set driver [net_driver [$iterm getNet]]
    while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver ne "NULL" && [is_register [$driver getInst]]} { lappend registers [$driver getInst] }
  }
  return [lsort -unique $registers]
}

# Drive sinks through a new clock buffer placed at a point
proc buffer_sinks {net sinks x y name} {
  global block clock_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
  set below [odb::dbNet_create $block "${name}_net"]
  $below setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $below
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $below
  return $below
}
set clock_buffer sg13g2_buf_8
set dbu [$block getDbUnitsPerMicron]

# Hang each SRAM clock pin on the nearest branch with room
# The pin joins the net above the buffer that drives a branch of leaves, so the SRAM is clocked ahead of the registers around it.
# A pin over 150 um from its branch gets a buffer beside it, because the bare wire broke the pin's slew limit of 0.38 ns.
set branches [dict create]
foreach {iterm root} $sram_clock_pins {
  if {[dict exists $branches $root]} continue
  set found {}
  foreach net [branch_nets $root] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set above [[[$driver getInst] findITerm A] getNet]
    lappend found $above {*}[[$driver getInst] getLocation]
  }
  puts "[$root getName] tree: [expr {[llength $found] / 3}] branch nets"
  dict set branches $root $found
}
set hung {}
foreach {iterm root} $sram_clock_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set shortest 1e18
  foreach {net net_x net_y} [dict get $branches $root] {
    if {[sink_count $net] >= $clock_fanout_limit} continue
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $shortest} {
      set shortest $distance
      set nearest $net
    }
  }
  if {$nearest eq ""} { error "no branch net has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  $iterm connect $nearest
  set distance [expr {$shortest / double($dbu)}]
  if {$distance > 150.0} {
    set name "sram_clock_buffer_[expr {[llength $hung] / 3}]"
    set height [[[ord::get_db] findMaster $clock_buffer] getHeight]
    set macro_box [[$iterm getInst] getBBox]
    set middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    set buffer_y [expr {$y > $middle ? [$macro_box yMax] + 5 * $dbu : [$macro_box yMin] - 5 * $dbu - $height}]
    buffer_sinks $nearest [list $iterm] $x $buffer_y $name
  }
  lappend hung $iterm [$nearest getName] $distance
}

# Buffer clock gate outputs that run far
# A gate drives its tree's root buffer, which sits amid the gated registers, and the wire broke the 1.2 ns slew limit.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  lassign [$inst getLocation] x y
  set sinks {}
  set farthest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend sinks $iterm
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set farthest [expr {max($farthest, abs($sink_x - $x) + abs($sink_y - $y))}]
  }
  if {$farthest <= 150.0 * $dbu} continue
  buffer_sinks $net $sinks $x $y "clock_gate_buffer_$gate_buffers"
  incr gate_buffers
}
puts "clock gates with an output buffer: $gate_buffers"

# Propagate the clocks and read the constraints again
# The port budgets then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report SRAM clock arrival against the registers at their ports
proc arrival {pin} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  if {$latest eq ""} { error "no clock arrives at $pin" }
  return [expr {$latest * 1e9}]
}
sta::worst_slack_cmd max
set late_pins 0
foreach {iterm net distance} $hung {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set sram [arrival $name]
  set registers [port_registers [$iterm getInst] [string index [[$iterm getMTerm] getName] 0]]
  set times [lmap register $registers { arrival "[$register getName]/CLK" }]
  set earliest [tcl::mathfunc::min {*}$times]
  set mean [expr {[tcl::mathop::+ 0 {*}$times] / [llength $times]}]
  if {$sram > $earliest} { incr late_pins }
  puts [format "sram clock %-48s on %-30s %6.1f um away, %.3f ns, its %3d registers from %.3f mean %.3f ns" \
    $name $net $distance $sram [llength $times] $earliest $mean]
}
puts "SRAM clock pins later than the earliest register at their port: $late_pins"

# Report the trees
report_clock_skew -setup
report_clock_skew -hold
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

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack
report_clock_skew -setup
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage cts
