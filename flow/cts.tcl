# Clock trees of mta
source $::env(FLOW_DIR)/setup.tcl
load_stage placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tree settings and shared procedures
source $::env(FLOW_DIR)/clock_tree.tcl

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

# Find the long side of a spread
proc long_axis {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [expr {$width >= $height ? 0 : 1}] [expr {max($width, $height)}]]
}

# Find sinks that a wire from a point reaches only around a macro
# No vertical layer crosses an SRAM, so a sink whose two L-shaped paths from the point both cross a macro is
# reached by a detour. In run 34 such taps drove the correlator table's entry gate clones on both sides of the
# arrival stack, up to 450 um from their driver, and their registers read up to 1.19 ns late on the extracted routes.
set macro_boxes [lmap inst [find_macros] {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc run_blocked {axis at from to} {
  global macro_boxes
  if {$from > $to} { lassign [list $to $from] from to }
  foreach box $macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$axis == 0 && $at > $y_min && $at < $y_max && $to > $x_min && $from < $x_max} { return 1 }
    if {$axis == 1 && $at > $x_min && $at < $x_max && $to > $y_min && $from < $y_max} { return 1 }
  }
  return 0
}
proc detoured {x1 y1 x2 y2} {
  if {![run_blocked 0 $y1 $x1 $x2] && ![run_blocked 1 $x2 $y1 $y2]} { return 0 }
  return [expr {[run_blocked 1 $x1 $y1 $y2] || [run_blocked 0 $y2 $x1 $x2]}]
}
proc weighted_center {points} {
  set x 0.0
  set y 0.0
  set total 0
  foreach point $points {
    lassign $point point_x point_y iterm weight
    set x [expr {$x + $point_x * $weight}]
    set y [expr {$y + $point_y * $weight}]
    incr total $weight
  }
  return [list [expr {round($x / $total)}] [expr {round($y / $total)}] $total]
}
proc detoured_weight {points {x ""} {y ""}} {
  if {$x eq ""} { lassign [weighted_center $points] x y }
  set weight 0
  foreach point $points { if {[detoured $x $y {*}[lrange $point 0 1]]} { incr weight [lindex $point 3] } }
  return $weight
}

# Find the cut along a macro edge that leaves the fewest registers behind a macro from the centroids
# Each side keeps at least the given weight. Only a cut with fewer than the given detoured weight is returned.
proc macro_cut {points detour least} {
  global macro_boxes
  set found {}
  set best_balance 0
  foreach axis {0 1} {
    set edges {}
    foreach box $macro_boxes { lappend edges [lindex $box $axis] [lindex $box [expr {$axis + 2}]] }
    foreach edge [lsort -integer -unique $edges] {
      set below {}
      set above {}
      set below_weight 0
      set above_weight 0
      foreach point $points {
        if {[lindex $point $axis] < $edge} {
          lappend below $point
          incr below_weight [lindex $point 3]
        } else {
          lappend above $point
          incr above_weight [lindex $point 3]
        }
      }
      if {$below_weight < $least || $above_weight < $least} continue
      set cut_detour [expr {[detoured_weight $below] + [detoured_weight $above]}]
      set balance [expr {min($below_weight, $above_weight)}]
      if {$cut_detour < $detour || ($cut_detour == $detour && [llength $found] && $balance > $best_balance)} {
        set found [list $below $above]
        set detour $cut_detour
        set best_balance $balance
      }
    }
  }
  return $found
}

# Split a gate's sinks into clusters
# A cut goes at the widest gap along the long side if that gap is wide, else at the median.
proc gate_clusters {points} {
  global gate_cluster_span gate_cluster_gap gate_cluster_least dbu

  # cut first where the registers lie on both sides of a macro
  if {[llength $points] >= 2 * $gate_cluster_least} {
    set weighted [lmap point $points { list {*}$point 1 }]
    set halves [macro_cut $weighted [detoured_weight $weighted] $gate_cluster_least]
    if {[llength $halves]} {
      return [concat {*}[lmap half $halves { gate_clusters [lmap point $half { lrange $point 0 2 }] }]]
    }
  }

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
# The path runs in x first and then in y. Each branch is recorded for the delay fit of the trunk.
set trunk_count 0
set trunk_nets [dict create]
set trunk_branches {}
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
  global dbu trunk_repeater_span trunk_count trunk_branches
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set segments [expr {max(1, int(ceil($length / ($trunk_repeater_span * $dbu))))}]
  set start $net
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
  lappend trunk_branches [list $start $load [expr {$length / double($dbu)}] [expr {$segments - 1}]]
}

# Split the sinks into tap groups by weighted medians
# Each level cuts its sinks across the long side into halves of equal register count, so every tap sits at
# the same depth. A gate counts for the registers behind it: counted by sinks, one tap took 1,700 of the CAN
# receivers' gated registers and came out 0.9 ns later than the others (run 24).
# Where the halves leave registers behind a macro from their centroid, a cut along a macro edge that leaves
# fewer takes its place, as long as each half keeps the least share of the registers. The tap chains make up
# for the uneven halves.
# Each tap is a chain of buffers in one place, and a gate can move up to the chain, ahead of the register tree below it.
# The taps come out in the order of a full binary tree, so taps 2k and 2k+1 are siblings.
set taps {}
set edge_cuts 0
set short_cuts 0
proc median_cut {points axis} {
  set sorted [lsort -integer -index $axis $points]
  set total [tcl::mathop::+ 0 {*}[lmap point $sorted { lindex $point 3 }]]
  set half 0
  set weight 0
  foreach point $sorted {
    if {$weight + [lindex $point 3] / 2.0 > $total / 2.0 && $half > 0} break
    incr weight [lindex $point 3]
    incr half
  }
  set half [expr {min($half, [llength $sorted] - 1)}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
proc tap_groups {points depth} {
  global taps tap_stages trunk_nets tap_share_least edge_cuts short_cuts
  if {$depth > 0} {
    lassign [long_axis $points] axis
    lassign [median_cut $points $axis] first second
    set detour [expr {[detoured_weight $first] + [detoured_weight $second]}]

    # try the short side, then the macro edges
    if {$detour > 0} {
      lassign [median_cut $points [expr {1 - $axis}]] short_first short_second
      set short_detour [expr {[detoured_weight $short_first] + [detoured_weight $short_second]}]
      if {$short_detour < $detour} {
        set first $short_first
        set second $short_second
        set detour $short_detour
        incr short_cuts
      }
    }
    if {$detour > 0} {
      set total [tcl::mathop::+ 0 {*}[lmap point $points { lindex $point 3 }]]
      set halves [macro_cut $points $detour [expr {$tap_share_least * $total}]]
      if {[llength $halves]} {
        lassign $halves first second
        incr edge_cuts
      }
    }
    tap_groups $first [expr {$depth - 1}]
    tap_groups $second [expr {$depth - 1}]
    return
  }

  # place the tap at the centroid of its registers
  # Where that leaves registers behind a macro, the tap moves to the sink that leaves the fewest, nearest the centroid.
  lassign [weighted_center $points] x y total
  set detour [detoured_weight $points]
  if {$detour > 0} {
    set step [expr {max(1, [llength $points] / 64)}]
    set best [list $detour 0 $x $y]
    for {set index 0} {$index < [llength $points]} {incr index $step} {
      lassign [lindex $points $index] sink_x sink_y
      set candidate [list [detoured_weight $points $sink_x $sink_y] [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $sink_x $sink_y]
      if {[lindex $candidate 0] < [lindex $best 0] || ([lindex $candidate 0] == [lindex $best 0] && [lindex $candidate 1] < [lindex $best 1])} {
        set best $candidate
      }
    }
    puts [format "  tap %d: %d of %d registers behind a macro from the centroid, %d from %.0f %.0f um" [llength $taps] $detour $total \
      [lindex $best 0] [expr {[lindex $best 2] / 1000.0}] [expr {[lindex $best 3] / 1000.0}]]
    lassign $best detour distance x y
  }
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
}

# Find the point at a distance along the path from one node to another, in x first and then in y
proc point_along {from_x from_y to_x to_y distance} {
  set run_x [expr {min($distance, abs($to_x - $from_x))}]
  set x [expr {$from_x + ($to_x >= $from_x ? $run_x : -$run_x)}]
  set run_y [expr {$distance - $run_x}]
  set y [expr {$from_y + ($to_y >= $from_y ? $run_y : -$run_y)}]
  return [list $x $y]
}

# Estimate the delay of a trunk branch from its length
# A branch of length l with n repeaters takes wire_base + wire_per_um * l + repeater_delay * n.
set wire_base 0.0
set wire_per_um 0.0005
set repeater_delay 0.15
proc branch_delay {length} {
  global wire_base wire_per_um repeater_delay trunk_repeater_span
  set repeaters [expr {max(0, int(ceil($length / $trunk_repeater_span)) - 1)}]
  return [expr {$wire_base + $wire_per_um * $length + $repeater_delay * $repeaters}]
}

# Merge the taps pairwise into the trunk, balanced by arrival
# A node is {x y input delay}, with the delay from its input to its registers. A parent sits on the path
# between its two children where both branches reach their registers at the same time, so the earlier
# child gets the longer branch. Where even the whole path cannot make up the difference, the parent sits
# at the later child and the difference is left over.
proc build_trunk {nodes} {
  global dbu trunk_count
  set left_over 0.0
  while {[llength $nodes] > 1} {
    set parents {}
    foreach {first second} $nodes {
      lassign $first x1 y1 input1 delay1
      lassign $second x2 y2 input2 delay2
      set length [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
      set low 0.0
      set high $length
      for {set step 0} {$step < 40} {incr step} {
        set middle [expr {($low + $high) / 2}]
        if {$delay1 + [branch_delay $middle] < $delay2 + [branch_delay [expr {$length - $middle}]]} {
          set low $middle
        } else {
          set high $middle
        }
      }
      set reach [expr {($low + $high) / 2}]
      set near [expr {$delay1 + [branch_delay $reach]}]
      set far [expr {$delay2 + [branch_delay [expr {$length - $reach}]]}]
      set left_over [expr {max($left_over, abs($near - $far))}]
      if {abs($near - $far) > 0.05} {
        puts [format "  merge over %.0f um leaves %.3f ns: %.3f and %.3f ns below" $length [expr {abs($near - $far)}] $delay1 $delay2]
      }
      lassign [point_along $x1 $y1 $x2 $y2 [expr {round($reach * $dbu)}]] x y
      set buffer [new_buffer "clock_trunk_[incr trunk_count]" $x $y]
      set net [[$buffer findITerm X] getNet]
      drive_along $net $x $y $x1 $y1 $input1
      drive_along $net $x $y $x2 $y2 $input2
      lappend parents [list $x $y [$buffer findITerm A] [expr {max($near, $far)}]]
    }
    set nodes $parents
  }
  return [list {*}[lindex $nodes 0] $left_over]
}

# Lay the taps and a first trunk with the branches balanced by length
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMax]
# Weigh each sink by the registers that it clocks, so that a gate counts for its registers
proc clocked_registers {iterm} {
  set inst [$iterm getInst]
  if {![is_clock_gate $inst]} { return 1 }
  set count 0
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$sink isOutputSignal]} { incr count [clocked_registers $sink] }
  }
  return [expr {max(1, $count)}]
}
set points [lmap point [sink_points $clock_net] { list {*}$point [clocked_registers [lindex $point 2]] }]
set weight [tcl::mathop::+ 0 {*}[lmap point $points { lindex $point 3 }]]
set depth [expr {max(0, int(ceil(log(double($weight) / $trunk_tap_registers) / log(2))))}]
tap_groups $points $depth
puts "tap groups cut across the short side: $short_cuts, along a macro edge: $edge_cuts"
proc tap_nodes {delays} {
  global taps
  set nodes {}
  foreach net $taps delay $delays {
    set driver [[ord::get_db_block] findInst [regsub {_stage_\d+_net$|_net$} [$net getName] {}]]
    lappend nodes [list {*}[center $driver] [$driver findITerm A] $delay]
  }
  return $nodes
}
lassign [build_trunk [tap_nodes [lrepeat [llength $taps] 0.0]]] root_x root_y root_input
drive_along $clock_net $port_x $port_y $root_x $root_y $root_input
global_connect
puts [format "trunk from the clk_core pin at %.1f um: %d sinks clocking %d registers, %d levels, %d taps, %d trunk buffers" \
  [expr {$port_x / double($dbu)}] [llength $points] $weight $depth [llength $taps] $trunk_count]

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
clock_tree_synthesis -clk_nets [join $tree_nets] -buf_list $tree_buffers -root_buf $tree_root_buffer \
  -sink_clustering_buffer $leaf_buffer -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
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

# Find the registers below a clock net, through buffers only, or through gates too
proc tree_registers {net {gated 0}} {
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
      } elseif {$gated && [is_clock_gate $inst] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm GCLK] getNet]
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
  if {$best eq "" || [empties_tap [$iterm getNet] $best]} { return 0 }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $best
  prune $old
  return 1
}

# Tell whether moving a pin off its net to another would leave a tap's chain without a load
# The pruning would then remove the tap's stages, which the tap tuning needs. In a trial of run 35 every
# gate of one tap climbed into its chain.
proc empties_tap {net target} {
  while {$net ne $target && [sink_count $net] <= 1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return 0 }
    if {[string match clock_tap_* [[$driver getInst] getName]]} { return 1 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Balance the gated trees against the free registers
# A gate whose registers are late moves up its tree to the buffer input that takes off about that lateness.
# Outer gates go first, because an inner gate can move up only as far as the outer gate's output.
# A gate climbs no higher than its tap, and each net keeps a free place for an SRAM clock pin.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Find the buffers laid by script and the leaf buffers
proc scripted_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[regexp {^(clock_tap_|clock_gate_buffer_|clock_split_|sram_clock_buffer_)} [$inst getName]]} { lappend found $inst }
  }
  return $found
}
proc report_sizes {label insts} {
  set sizes [dict create]
  foreach inst $insts { dict incr sizes [[$inst getMaster] getName] }
  puts "$label: [llength $insts] buffers, $sizes"
}
proc leaf_buffers {} {
  set found {}
  foreach inst [clock_buffers] {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isOutputSignal] && ([is_register [$iterm getInst]] || [[[$iterm getInst] getMaster] isBlock])} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Size the leaf buffers and the buffers laid by script
size_buffers [leaf_buffers] 1
size_buffers [scripted_buffers] 1
report_sizes "leaf buffers sized for [format %.0f [expr {$clock_node_slew * 1000}]] ps at the slow corner" [leaf_buffers]
report_sizes "scripted clock buffers" [scripted_buffers]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Find the registers below a tap, from its first stage on
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc tap_first {net} {
  return [[ord::get_db_block] findInst [regsub {_stage_\d+_net$|_net$} [$net getName] {}]]
}
proc tap_registers {net gated} {
  return [tree_registers [[[tap_first $net] findITerm X] getNet] $gated]
}

# Find a tap's delay from its input to the mean clock arrival of its registers
# A tap without registers of its own counts its gates' clock pins.
proc tap_delay {net registers} {
  set times [lmap register $registers { arrival "[$register getName]/CLK" }]
  if {![llength $times]} {
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { lappend times [arrival [pin_name $iterm]] } }
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times] - [arrival "[[tap_first $net] getName]/A"]}]
}
proc tap_delays {gated} {
  global taps
  return [lmap net $taps { tap_delay $net [tap_registers $net $gated] }]
}

# Fit the branch delay model to the trunk's branches
# Least squares on delay = wire_base + wire_per_um * length + repeater_delay * repeaters.
proc fit_branches {} {
  global trunk_branches wire_base wire_per_um repeater_delay
  set sums [lrepeat 3 [lrepeat 4 0.0]]
  set count 0
  foreach branch $trunk_branches {
    lassign $branch net load length repeaters
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set delay [expr {[arrival [pin_name $load]] - [arrival [pin_name $driver]]}]
    set row [list 1.0 $length $repeaters $delay]
    for {set i 0} {$i < 3} {incr i} {
      for {set j 0} {$j < 4} {incr j} {
        lset sums $i $j [expr {[lindex $sums $i $j] + [lindex $row $i] * [lindex $row $j]}]
      }
    }
    incr count
  }
  # solve by elimination
  for {set i 0} {$i < 3} {incr i} {
    set pivot [lindex $sums $i $i]
    if {abs($pivot) < 1e-12} { error "the trunk's branches do not fix the delay model" }
    for {set k 0} {$k < 3} {incr k} {
      if {$k == $i} continue
      set factor [expr {[lindex $sums $k $i] / $pivot}]
      for {set j 0} {$j < 4} {incr j} {
        lset sums $k $j [expr {[lindex $sums $k $j] - $factor * [lindex $sums $i $j]}]
      }
    }
  }
  set wire_base [expr {[lindex $sums 0 3] / [lindex $sums 0 0]}]
  set wire_per_um [expr {[lindex $sums 1 3] / [lindex $sums 1 1]}]
  set repeater_delay [expr {[lindex $sums 2 3] / [lindex $sums 2 2]}]
  puts [format "trunk branch delay from %d branches: %.3f ns + %.3f ns/mm + %.3f ns per repeater" \
    $count $wire_base [expr {$wire_per_um * 1000}] $repeater_delay]
}

# Remove the trunk
proc remove_trunk {} {
  global block trunk_count trunk_branches
  foreach inst [$block getInsts] {
    if {![string match clock_trunk_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
  set trunk_count 0
  set trunk_branches {}
}

# Lay the trunk again from the taps' measured delays
# Given the fit, the delays and the placement of an earlier round, the round lays that round's trunk again. The
# placement is put back first, because legalizing each round's buffers moved other cells, and the trunk laid
# again from the kept round's fit alone read 0.602 ns of spread against the round's 0.448 ns (run 28).
proc rebalance_trunk {gated label {fit {}} {delays {}} {placement {}}} {
  global block clock_net port_x port_y trunk_nets wire_base wire_per_um repeater_delay
  if {![llength $delays]} { set delays [tap_delays $gated] }
  if {[llength $fit]} {
    lassign $fit wire_base wire_per_um repeater_delay
  } else {
    fit_branches
  }
  remove_trunk
  if {[llength $placement]} {
    foreach {inst x y orient} $placement {
      $inst setOrient $orient
      $inst setLocation $x $y
    }
  } else {
    foreach inst [$block getInsts] {
      if {[$inst isFixed]} continue
      lappend placement $inst {*}[$inst getLocation] [$inst getOrient]
    }
  }
  set used [list [list $wire_base $wire_per_um $repeater_delay] $delays $placement]
  lassign [build_trunk [tap_nodes $delays]] root_x root_y root_input root_delay left_over
  drive_along $clock_net $port_x $port_y $root_x $root_y $root_input
  global_connect
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set trunk_nets [dict create]
  foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]]} { dict set trunk_nets [[$inst findITerm X] getNet] 1 }
  }
  return [list [report_taps [format "%s, %.3f ns left over at the merges" $label $left_over] $gated] $used]
}

# Report the spread of the taps' mean register arrival
proc report_taps {label gated} {
  global taps
  set means {}
  foreach net $taps {
    set times [lmap register [tap_registers $net $gated] { arrival "[$register getName]/CLK" }]
    if {[llength $times]} { lappend means [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times]}] }
  }
  set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  puts [format "%s: tap means from %.3f to %.3f ns, spread %.3f ns" $label \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $spread]
  return $spread
}

# Tune each tap's chain to one delay
# Every chain whose stages meet the node slew is tried, and each tap takes the one nearest the target.
# The target is the slowest tap's fastest chain, so that every tap can reach it.
proc tune_taps {gated} {
  global taps tap_chains clock_node_slew
  set options {}
  foreach net $taps {
    set stages [list [tap_first $net]]
    for {set stage 1} {$stage < [llength [lindex $tap_chains 0]]} {incr stage} {
      lappend stages [[ord::get_db_block] findInst "[[tap_first $net] getName]_stage_$stage"]
    }
    set registers [tap_registers $net $gated]
    set found {}
    foreach chain $tap_chains {
      foreach inst $stages master $chain { replace_cell [$inst getName] $master }
      sta::worst_slack_cmd max
      set fits 1
      foreach inst $stages { if {[load_slew $inst] > $clock_node_slew} { set fits 0 } }
      if {$fits} { lappend found [list [tap_delay $net $registers] $chain] }
    }
    if {![llength $found]} { set found [list [list [tap_delay $net $registers] [lindex $tap_chains 0]]] }
    lappend options [list $stages [lsort -real -index 0 $found]]
  }
  set target [tcl::mathfunc::max {*}[lmap option $options { lindex $option 1 0 0 }]]
  set worst 0.0
  foreach option $options {
    lassign $option stages found
    set best [lindex $found 0]
    foreach item $found { if {abs([lindex $item 0] - $target) < abs([lindex $best 0] - $target)} { set best $item } }
    foreach inst $stages master [lindex $best 1] { replace_cell [$inst getName] $master }
    set worst [expr {max($worst, abs([lindex $best 0] - $target))}]
    puts [format "  tap %-20s %2d chains fit, %.3f to %.3f ns, takes %.3f ns with %s" [[lindex $stages 0] getName] \
      [llength $found] [lindex $found 0 0] [lindex $found end 0] [lindex $best 0] [lmap master [lindex $best 1] { regsub sg13g2_buf_ $master {} }]]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  puts [format "tap chains tuned to %.3f ns from input to registers, farthest %.3f ns off" $target $worst]
}

# Balance the taps and the trunk by arrival on the free registers
report_taps "trunk balanced by length" 0
tune_taps 0
# The round with the least spread is laid again at the end.
set best ""
foreach round {1 2 3} {
  lassign [rebalance_trunk 0 "trunk balanced by arrival, round $round"] spread used
  if {$best eq "" || $spread < [lindex $best 0]} { set best [list $spread $used $round] }
}
if {[lindex $best 2] != 3} {
  rebalance_trunk 0 "trunk laid again as in round [lindex $best 2]" {*}[lindex $best 1]
}
puts "trunk buffers after balancing: $trunk_count"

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

# Size up the buffers that the gates loaded, then balance the taps and the trunk on every register below them
puts "clock buffers resized after the gates moved: [size_buffers [clock_buffers] 0]"
estimate_parasitics -placement
sta::worst_slack_cmd max
tune_taps 1
rebalance_trunk 1 "trunk balanced on all registers"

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
find_port_registers

# Move late port registers up their trees
# A register joins no net whose driver stands farther away than the reach, because the long wire broke the clock slew limit.
# The reach went from 120 to 200 um once the last sizing pass took up the slew: at 120 um one port register of
# run 24 stayed 1 ps over the 300 ps target.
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

# Size up the clock buffers that the SRAM pins and port registers loaded
puts "clock buffers resized for the SRAM pins and port registers: [size_buffers [clock_buffers] 0]"
estimate_parasitics -placement
sta::worst_slack_cmd max

# Report the trees
report_arrival
foreach net $taps {
  set registers [tree_registers $net]
  if {![llength $registers]} continue
  set times [lmap register $registers { arrival "[$register getName]/CLK" }]
  set driver [net_driver $net]
  puts [format "tap %-28s %4d free registers, clock %.3f at the tap, %.3f to %.3f mean %.3f ns" [$net getName] \
    [llength $times] [arrival "[[$driver getInst] getName]/X"] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times]}]]
}
report_clock_skew -setup
report_clock_skew -hold
report_slack

# Save the trees for the timing repair
# The repair runs in a session of its own. The resizer lists the drivers once, in the tree builder's clock net
# repair, and the buffers that this script deletes afterwards stay on that list, so repair_design stopped on a
# deleted pin in trials of run 35. The same database read in a new session repaired cleanly.
save_stage cts_tree
