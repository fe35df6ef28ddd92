# Clock trees of mta
source $::env(FLOW_DIR)/setup.tcl
load_stage placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tree settings
# A gate's registers are split where they lie farther apart than the span, or at a gap wider than the gap setting.
set gate_cluster_span 400.0
set gate_cluster_gap 100.0
set gate_cluster_least 4
set trunk_tap_sinks 256
set trunk_repeater_span 600.0
set tap_stages 3
set trunk_buffer sg13g2_buf_16
set clock_buffer sg13g2_buf_8
set port_skew_target 0.3
set sram_clock_lead 0.05
set port_register_reach 120.0
set untimed_ports [concat $asynchronous_ports scan_en test_mode]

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

# Find clock gates, sinks and centers
proc is_clock_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}
proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] { if {[is_clock_gate $inst]} { lappend gates $inst } }
  return $gates
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc sink_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend points [list {*}[center [$iterm getInst]] $iterm]
  }
  return $points
}
proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
proc long_axis {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [expr {$width >= $height ? 0 : 1}] [expr {max($width, $height)}]]
}

# Split a gate's sinks into clusters
# A cut goes at the widest gap along the long side if that gap is wide, else at the median.
proc gate_clusters {points} {
  global gate_cluster_span gate_cluster_gap gate_cluster_least dbu
  lassign [long_axis $points] axis length
  if {$length <= $gate_cluster_span * $dbu || [llength $points] < 2 * $gate_cluster_least} { return [list $points] }
  set sorted [lsort -integer -index $axis $points]
  set cut [expr {[llength $sorted] / 2}]
  set widest 0
  for {set i $gate_cluster_least} {$i <= [llength $sorted] - $gate_cluster_least} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set best $i
    }
  }
  if {$widest >= $gate_cluster_gap * $dbu} { set cut $best }
  return [concat [gate_clusters [lrange $sorted 0 [expr {$cut - 1}]]] [gate_clusters [lrange $sorted $cut end]]]
}

# Move an instance's center to a point
proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Clone and place clock gates
# Inner gates go first, so that a gate that clocks another sees it at its registers.
set pending [clock_gates]
set done [dict create]
set gate_count [llength $pending]
set clone_count 0
while {[llength $pending]} {
  set waiting {}
  foreach inst $pending {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set inner 0
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isOutputSignal] && [is_clock_gate $sink] && ![dict exists $done $sink]} { set inner 1 }
    }
    if {$inner} {
      lappend waiting $inst
      continue
    }
    set clusters [gate_clusters [sink_points $net]]
    lassign [centroid [lindex $clusters 0]] x y
    place_at $inst $x $y
    dict set done $inst 1
    for {set index 1} {$index < [llength $clusters]} {incr index} {
      set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone_$index"]
      foreach pin {CLK GATE SCE} { [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet] }
      set below [odb::dbNet_create $block "[$net getName]_clone_$index"]
      $below setSigType CLOCK
      [$clone findITerm GCLK] connect $below
      set cluster [lindex $clusters $index]
      foreach point $cluster {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $below
      }
      place_at $clone {*}[centroid $cluster]
      dict set done $clone 1
      incr clone_count
    }
  }
  if {[llength $waiting] == [llength $pending]} { error "clock gates clock each other in a loop" }
  set pending $waiting
}
global_connect
puts "clock gates $gate_count, clones $clone_count"

# Legalize the gates
detailed_placement

# Chain repeaters from a driver's net toward a load at most one span apart
# The path runs in x first and then in y, and every branch of a trunk level gets the same count.
set trunk_count 0
set trunk_nets [dict create]
proc new_buffer {name x y} {
  global block trunk_buffer trunk_nets
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  dict set trunk_nets $net 1
  [$buffer findITerm X] connect $net
  place_at $buffer $x $y
  return $buffer
}
proc drive_along {net from_x from_y to_x to_y load} {
  global dbu trunk_repeater_span trunk_count
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set segments [expr {max(1, int(ceil($length / ($trunk_repeater_span * $dbu))))}]
  for {set step 1} {$step < $segments} {incr step} {
    set along [expr {$length * $step / $segments}]
    set run_x [expr {min($along, abs($to_x - $from_x))}]
    set x [expr {$from_x + ($to_x >= $from_x ? $run_x : -$run_x)}]
    set run_y [expr {$along - $run_x}]
    set y [expr {$from_y + ($to_y >= $from_y ? $run_y : -$run_y)}]
    set repeater [new_buffer "clock_trunk_[incr trunk_count]" $x $y]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm X] getNet]
  }
  $load connect $net
}

# Build the trunk by means and medians
# Each level cuts its sinks in halves across the long side, so every tap sits at the same depth.
# A parent sits midway between its two children, which makes both branches equally long.
# Each tap is a chain of buffers in one place, and a gate can move up to the chain, ahead of the register tree below it.
set taps {}
proc trunk {points depth} {
  global taps trunk_count tap_stages trunk_nets
  if {$depth == 0} {
    lassign [centroid $points] x y
    set name "clock_tap_[llength $taps]"
    set tap [new_buffer $name $x $y]
    set net [[$tap findITerm X] getNet]
    dict unset trunk_nets $net
    for {set stage 1} {$stage < $tap_stages} {incr stage} {
      set buffer [new_buffer "${name}_stage_$stage" $x $y]
      [$buffer findITerm A] connect $net
      set net [[$buffer findITerm X] getNet]
      dict unset trunk_nets $net
    }
    foreach point $points {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend taps $net
    return [list $x $y [$tap findITerm A]]
  }
  lassign [long_axis $points] axis
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set first [trunk [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}]]
  set second [trunk [lrange $sorted $half end] [expr {$depth - 1}]]
  set x [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
  set y [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
  set buffer [new_buffer "clock_trunk_[incr trunk_count]" $x $y]
  set net [[$buffer findITerm X] getNet]
  foreach child [list $first $second] { drive_along $net $x $y {*}$child }
  return [list $x $y [$buffer findITerm A]]
}
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]
set points [sink_points $clock_net]
set depth [expr {max(0, int(ceil(log(double([llength $points]) / $trunk_tap_sinks) / log(2))))}]
lassign [trunk $points $depth] root_x root_y root_input
set port_box [$clock_port getBBox]
drive_along $clock_net [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [$port_box yMax] $root_x $root_y $root_input
global_connect
puts [format "trunk from the clk_core pin at %.1f um: %d sinks, %d levels, %d taps, %d trunk buffers" \
  [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] [llength $points] $depth [llength $taps] $trunk_count]

# Legalize the trunk
detailed_placement

# Build the trees below the taps, the gates and the other clocks
# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters hold at most 8 sinks.
set tree_nets [lmap net $taps { $net getName }]
foreach inst [clock_gates] { lappend tree_nets [[[$inst findITerm GCLK] getNet] getName] }
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    if {$net ne $clock_net} { lappend tree_nets [$net getName] }
  }
}
set_dont_use $dont_use_cells
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $tree_nets] -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -macro_clustering_size $cts_cluster_size \
  -repair_clock_nets -apply_ndr none

# Place leaf buffers at their registers and gates
# The tree builder left some leaf buffers at branch points up to 420 um from the registers that they drive.
# Its dummy loads, cells with no output net, do not count.
proc is_dummy_load {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 } }
  return 1
}
set moved_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[is_dummy_load $inst]} {
      continue
    } elseif {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
      set points {}
      break
    } else {
      lappend points [list {*}[center $inst] $iterm]
    }
  }
  if {$driver eq "" || ![llength $points] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  place_at $driver {*}[centroid $points]
  incr moved_leaves
}
puts "leaf buffers placed at their sinks: $moved_leaves"
detailed_placement

# Count the sinks of a net
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
  return $count
}

# Split clock nets over the fanout limit
# A tree's root buffer can drive 16 branches, so each group of at most 7 by x gets a buffer of its own.
# The eighth place stays free for an SRAM clock pin.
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
  set count [llength $keyed]
  set groups [expr {($count + $clock_fanout_limit - 2) / ($clock_fanout_limit - 1)}]
  if {$groups > $clock_fanout_limit} { error "clock net [$net getName] has $count sinks" }
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $keyed [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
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
  return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && ![is_clock_gate $inst]}]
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

# Buffer clock gate outputs that run far
# A gate drives its tree's root buffer, which sits amid the gated registers, and the wire broke the 1.2 ns slew limit.
set gate_buffers 0
foreach inst [clock_gates] {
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

# Find the clock arrival at a pin
proc arrival {pin} {
  set vertex [lindex [[sta::find_pin [string map {\\ ""} $pin]] vertices] 0]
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

# Find the registers below a clock net, through buffers only
proc tree_registers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend found $inst
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# Remove clock buffers left without a load
proc prune {net} {
  while {[sink_count $net] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} return
    set above [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    set net $above
  }
}

# Mean clock arrival of registers
proc mean_arrival {registers} {
  set times [lmap register $registers { arrival "[$register getName]/CLK" }]
  return [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times]}]
}

# Move a clock pin up its tree by about a given time, or by at least that time
# The pin joins the buffer input nearest that gain, below the trunk and on a net that keeps room.
proc climb {iterm gain room {at_least 0} {reach 1e9}} {
  global trunk_nets dbu
  set pin_time [arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  lassign [center [$iterm getInst]] x y
  set net [$iterm getNet]
  set best ""
  set miss $gain
  while {[set driver [net_driver $net]] ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    if {[dict exists $trunk_nets $net]} break
    set above [net_driver $net]
    if {$above ne "NULL"} {
      lassign [center [$above getInst]] above_x above_y
      if {abs($above_x - $x) + abs($above_y - $y) > $reach * $dbu} continue
    }
    set step [expr {$pin_time - [arrival "[[$driver getInst] getName]/A"]}]
    if {$at_least} {
      if {$step < $gain || [sink_count $net] >= $room} continue
      set best $net
      break
    }
    if {$step > $gain + $miss} break
    if {[sink_count $net] < $room && abs($gain - $step) < $miss} {
      set best $net
      set miss [expr {abs($gain - $step)}]
    }
  }
  if {$best eq ""} { return 0 }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $best
  prune $old
  return 1
}

# Balance the gated trees against the free registers
# A gate whose registers are late moves up its tree to the buffer input that takes off about that lateness.
# Outer gates go first, because an inner gate can move up only as far as the outer gate's output.
# A gate climbs no higher than its tap, and each net keeps a free place for an SRAM clock pin.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set free_registers [tree_registers $clock_net]
set target [mean_arrival $free_registers]
puts [format "free registers: %d, mean clock arrival %.3f ns" [llength $free_registers] $target]
set levels [dict create]
foreach inst [clock_gates] {
  set depth 0
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [net_driver $net]] ne "NULL"} {
    if {[is_clock_gate [$driver getInst]]} { incr depth }
    set net [[[$driver getInst] findITerm [expr {[is_clock_gate [$driver getInst]] ? "CLK" : "A"}]] getNet]
  }
  dict lappend levels $depth $inst
}
set moved_gates 0
foreach depth [lsort -integer [dict keys $levels]] {
  foreach inst [dict get $levels $depth] {
    set registers [tree_registers [[$inst findITerm GCLK] getNet]]
    if {![llength $registers]} continue
    set late [expr {[mean_arrival $registers] - $target}]
    if {[climb [$inst findITerm CLK] $late [expr {$clock_fanout_limit - 1}]]} {
      incr moved_gates
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
puts "clock gates moved up their trees: $moved_gates"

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

# Find the registers on port paths of the main clock
proc is_untimed {name} {
  global untimed_ports
  foreach pattern $untimed_ports { if {[string match $pattern $name]} { return 1 } }
  return [expr {[llength [get_clocks -quiet [list $name]]] > 0}]
}
set port_registers [dict create]
set timed_inputs {}
set timed_outputs {}
foreach port [all_inputs] { if {![is_untimed [get_full_name $port]]} { lappend timed_inputs $port } }
foreach port [all_outputs] { if {![is_untimed [get_full_name $port]]} { lappend timed_outputs $port } }
proc add_port_register {pin} {
  global port_registers
  if {[$pin instance] eq "NULL"} return
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst ne "NULL" && [is_register $inst]} { dict set port_registers [$inst getName] 1 }
}
foreach path [find_timing_paths -from $timed_inputs -group_path_count 100000 -endpoint_path_count 1] {
  add_port_register [get_property $path endpoint]
}
foreach path [find_timing_paths -to $timed_outputs -group_path_count 100000 -endpoint_path_count 100] {
  add_port_register [get_property $path startpoint]
}

# Report clock arrival at the registers
proc report_arrival {} {
  global port_registers port_skew_target
  lassign [::clock_arrival::measure clk_core] name pins means
  set times {}
  set ports {}
  dict for {pin corners} $pins {
    set time [expr {[dict get $corners slow] * 1e9}]
    lappend times $time
    set register [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $port_registers $register]} { lappend ports [list $time $register] }
  }
  set mean [expr {[dict get $means slow] * 1e9}]
  puts [format "clk_core arrival at the slow corner: %d registers, min %.3f mean %.3f max %.3f ns" \
    [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  set worst 0.0
  set over 0
  foreach item $ports {
    lassign $item time register
    set offset [expr {abs($time - $mean)}]
    if {$offset > $port_skew_target} {
      incr over
      puts [format "  port register %s at %.3f ns" $register $time]
    }
    set worst [expr {max($worst, $offset)}]
  }
  puts [format "port registers: %d, worst %.3f ns from the mean, %d over %.2f ns" [llength $ports] $worst $over $port_skew_target]
}

# Move late port registers up their trees
# A register joins no net whose driver stands farther away than the reach, because the long wire broke the clock slew limit.
lassign [::clock_arrival::measure clk_core] name pins means
set mean [expr {[dict get $means slow] * 1e9}]
set moved_registers 0
dict for {pin corners} $pins {
  set register [sta::sta_to_db_inst [$pin instance]]
  if {![dict exists $port_registers [$register getName]]} continue
  set late [expr {[dict get $corners slow] * 1e9 - $mean}]
  if {$late > $port_skew_target / 2 && [climb [$register findITerm CLK] $late [expr {$clock_fanout_limit - 1}] 0 $port_register_reach]} {
    incr moved_registers
  }
}
estimate_parasitics -placement
puts "port registers moved up their trees: $moved_registers"

# Propagate the clocks and read the constraints again
# The port budgets then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report SRAM clock arrival against the registers at their ports
# A pin clocked after a register at its port moves up its tree.
sta::worst_slack_cmd max
set late_pins 0
foreach {iterm net distance} $hung {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set sram [arrival $name]
  set registers [port_registers [$iterm getInst] [string index [[$iterm getMTerm] getName] 0]]
  set times [lmap register $registers { arrival "[$register getName]/CLK" }]
  set earliest [tcl::mathfunc::min {*}$times]
  set mean [expr {[tcl::mathop::+ 0 {*}$times] / [llength $times]}]
  set climber $iterm
  set driver [net_driver [$iterm getNet]]
  if {[string match sram_clock_buffer_* [[$driver getInst] getName]]} { set climber [[$driver getInst] findITerm A] }
  if {$sram > $earliest - $sram_clock_lead && [climb $climber [expr {$sram - $earliest + $sram_clock_lead}] $clock_fanout_limit 1]} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set sram [arrival $name]
  }
  if {$sram > $earliest} { incr late_pins }
  puts [format "sram clock %-48s on %-30s %6.1f um away, %.3f ns, its %3d registers from %.3f mean %.3f ns" \
    $name [[$climber getNet] getName] $distance $sram [llength $times] $earliest $mean]
}
puts "SRAM clock pins later than the earliest register at their port: $late_pins"

# Report the trees
report_arrival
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

# Repair slew again
# The hold buffers and the gate clones load the enable and scan enable nets, whose slew then passed 1.2 ns.
repair_design

# Legalize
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
