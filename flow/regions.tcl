# CAN receiver placement for global placement
# Each CAN receiver starts global placement in a row of its own beside its
# receive pin, so that its registers, its clock gates' trees and its logic stay
# together. Left to the placer alone, each receiver spread over 2 mm of the die.

# The unit of an instance by name: g_can[N] gives N, another unit its name, a cell of synthesis none
proc unit_key {name} {
  if {[regexp {^g_can\\?\[(\d+)\\?\]\.} $name -> channel]} { return $channel }
  if {[regexp {^(u_[A-Za-z_]+)\.} $name -> unit]} { return $unit }
  return ""
}

# Label the cells of each CAN receiver
# Named cells (registers, clock gates) carry their unit in their names. A cell
# without one joins a unit when every labelled cell that it shares a net with
# belongs to that unit; this repeats until nothing changes. A cell between two
# units stays free. Nets with more than max_fanout pins (resets, scan enable,
# configuration buses) are not followed.
proc label_can_cells {block max_fanout} {
  set label [dict create]
  set free {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set key [unit_key [$inst getName]]
    if {$key ne ""} {
      dict set label [$inst getName] $key
    } else {
      lappend free $inst
    }
  }

  # Neighbours of each free cell over its signal nets
  set neighbours [dict create]
  foreach inst $free {
    set names {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      set iterms [$net getITerms]
      if {[llength $iterms] > $max_fanout} continue
      foreach other $iterms {
        set other_inst [$other getInst]
        if {$other_inst ne $inst} { lappend names [$other_inst getName] }
      }
    }
    dict set neighbours [$inst getName] [lsort -unique $names]
  }

  # Grow the labels
  for {set pass 0} {$pass < 40} {incr pass} {
    set added 0
    dict for {name names} $neighbours {
      if {[dict exists $label $name]} continue
      set found {}
      foreach other $names {
        if {[dict exists $label $other]} { lappend found [dict get $label $other] }
      }
      set found [lsort -unique $found]
      if {[llength $found] == 1} {
        dict set label $name [lindex $found 0]
        incr added
      }
    }
    if {$added == 0} break
  }
  puts "unit labels: [dict size $label] cells after [expr {$pass + 1}] passes"
  return [dict filter $label value {[0-9]*}]
}

# Seed each receiver's cells in its row of the west strip
# Receiver N takes row N from the bottom, as its pin does on the west edge.
# Fences in global placement diverged (GPL-0305, with a negative target density
# in each region), so the cells are seeded instead: after the initial placement,
# each receiver's cells are spread evenly over its row in the order of their
# initial x and y, and the placer starts from there. Cells that no receiver
# owns keep their initial places.
proc seed_can_cells {block} {
  global can_region_x can_region_y can_region_fanout
  set dbu [$block getDbUnitsPerMicron]
  set label [label_can_cells $block $can_region_fanout]
  lassign $can_region_x x0 x1
  lassign $can_region_y y0 y1
  set step [expr {($y1 - $y0) / 16.0}]
  set members [dict create]
  dict for {name channel} $label { dict lappend members $channel [$block findInst $name] }
  dict for {channel insts} $members {
    set bottom [expr {$y0 + $channel * $step}]
    set count [llength $insts]
    set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [$inst getLocation] 0] }]]
    set by_y [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [$inst getLocation] 1] }]]
    set place_x [dict create]
    set rank 0
    foreach pair $by_x {
      dict set place_x [lindex $pair 0] [expr {$x0 + ($rank + 0.5) * ($x1 - $x0) / $count}]
      incr rank
    }
    set rank 0
    set area 0.0
    foreach pair $by_y {
      set inst [lindex $pair 0]
      set master [$inst getMaster]
      set y [expr {$bottom + ($rank + 0.5) * $step / $count}]
      set x [dict get $place_x $inst]
      $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
      $inst setPlacementStatus PLACED
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
      incr rank
    }
    puts [format "CAN receiver %d: %d cells, %.0f um2, seeded at %.1f%% of its row" $channel $count $area \
      [expr {100 * $area / (($x1 - $x0) * $step)}]]
  }
}
