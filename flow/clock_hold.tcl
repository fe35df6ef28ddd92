# Clock wires held through detailed routing

# The detailed router rips up and reroutes any net near a change, clock nets too: run 28's stepping B moved
# parts of 42 clock nets around its new cells. A held net's wire and guides are set aside and its instance
# pins taken off it, so the router has nothing of it to route, and blockages on its shapes keep other nets at
# spacing from them. Afterwards the pins, wire and guides are put back unchanged.
# Marking the held nets special instead crashed the router as it wrote their pins' access points (signal 11 in
# dbITerm::setAccessPoint), and taking a clock port off its net crashed it as it read the ports.

# List a wire's shapes as {layer xmin ymin xmax ymax}
# Segments and vias come from the path iterator. Patches (RECT) come from the raw wire data, since the
# decoder can't return their offsets to Tcl. Each patch sits at the last point, on the last path's layer.
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { error "wire of [[$wire getNet] getName] has a block via" }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # Walk the raw data for patches
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set patches {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == 12} break
    if {$opcode == 8} { lappend patches [list [[$decoder getLayer] getName] {*}[$decoder getPoint]] }
  }
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} continue
    lappend offsets [lmap step {0 1 2 3} { $wire getData [expr {$index + $step}] }]
  }
  if {[llength $offsets] != [llength $patches]} { error "wire of [[$wire getNet] getName]: patches do not decode" }
  foreach patch $patches offset $offsets {
    lassign $patch layer x y
    lassign $offset x1 y1 x2 y2
    lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $shapes
}

# Hold every routed clock net
# A net held once must have its wire at every later hold.
set clock_wired [dict create]
proc hold_clock_wires {} {
  global held_clock_wires
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set held_clock_wires {}
  set blockages 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[dict exists $::clock_wired [$net getName]]} { error "clock hold: [$net getName] has lost its wire" }
      continue
    }
    dict set ::clock_wired [$net getName] 1
    set obstructions {}
    foreach shape [lsort -unique [wire_shapes $wire]] {
      lassign $shape layer xmin ymin xmax ymax
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $xmin $ymin $xmax $ymax]
    }
    incr blockages [llength $obstructions]

    # Set the global routing guides aside too, which the router would read as a net to route (DRT-0218)
    set guides [lmap guide [$net getGuides] {
      list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isJumper] \
        [$guide isConnectedToTerm]
    }]
    $net clearGuides
    $wire detach
    set pins [$net getITerms]
    foreach iterm $pins { $iterm disconnect }
    lappend held_clock_wires [list $net $wire $obstructions $guides $pins [llength $obstructions]]
  }
  puts "clock hold: [llength $held_clock_wires] clock nets held with $blockages blockages"
}

# Give the held nets their wires back
proc release_clock_wires {} {
  global held_clock_wires
  foreach held $held_clock_wires {
    lassign $held net wire obstructions guides pins shapes
    foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
    foreach iterm $pins { $iterm connect $net }
    $wire attach $net
    if {[$net getWire] eq "NULL" || [llength [lsort -unique [wire_shapes [$net getWire]]]] != $shapes} {
      error "clock hold: the wire of [$net getName] did not come back whole"
    }
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper connected
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $connected
    }
  }
  puts "clock hold: [llength $held_clock_wires] clock nets released"
  set held_clock_wires {}
}

# Keep clock wires out of an incremental global route
# After a detailed route in the same session, the global router's incremental end takes the wire off every
# net whose route it redoes, clock nets released from a hold among them: trial b6's second round lost 2,720
# of 3,202 clock wires there, and a small routed design in the same steps lost all of them. The wires are
# set aside around that step and put back unchanged.
proc set_aside_clock_wires {} {
  global aside_clock_wires
  set aside_clock_wires {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    set shapes [llength [lsort -unique [wire_shapes $wire]]]
    $wire detach
    lappend aside_clock_wires [list $net $wire $shapes]
  }
  puts "clock hold: [llength $aside_clock_wires] clock wires set aside"
}
proc put_back_clock_wires {} {
  global aside_clock_wires
  foreach aside $aside_clock_wires {
    lassign $aside net wire shapes
    if {[$net getWire] ne "NULL"} { error "clock hold: [$net getName] was routed while its wire was set aside" }
    $wire attach $net
    if {[llength [lsort -unique [wire_shapes [$net getWire]]]] != $shapes} {
      error "clock hold: the wire of [$net getName] did not come back whole"
    }
  }
  puts "clock hold: [llength $aside_clock_wires] clock wires put back"
  set aside_clock_wires {}
}

# Move new and resized cells whose pins lie under clock wires
# A pin is reached by a via to Metal2 on one of the Metal2 tracks over it. Where clock wires on Metal2 cover
# every such track, the router can only reach the pin by moving the clock wire, which a held net forbids:
# run 28's stepping B, routed with held clock wires, kept 25 shorts between such vias and the wires, all at
# cells that the repair had resized or added. Such a cell is moved along its row, a site further each pass, up
# to 12 sites either way, then to the rows above and below, and legalized with every other cell locked each
# time, until each of its pins has a free track.
proc clock_metal2_bins {} {
  global clock_bin_size
  set bins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    foreach shape [wire_shapes [$net getWire]] {
      lassign $shape layer xmin ymin xmax ymax
      if {$layer ne "Metal2"} continue
      for {set bin [expr {$xmin / $clock_bin_size}]} {$bin <= $xmax / $clock_bin_size} {incr bin} {
        dict lappend bins $bin [list $xmin $ymin $xmax $ymax]
      }
    }
  }
  return $bins
}
proc pin_blocked {iterm bins} {
  global clock_bin_size
  set box [$iterm getBBox]
  set pitch 480
  set origin 480
  set clearance 360
  set free 0
  set first [expr {$origin + $pitch * int(ceil(double([$box xMin] - $origin) / $pitch))}]
  for {set x $first} {$x <= [$box xMax]} {incr x $pitch} {
    set covered 0
    foreach shape [expr {[dict exists $bins [expr {$x / $clock_bin_size}]] ? [dict get $bins [expr {$x / $clock_bin_size}]] : {}}] {
      lassign $shape xmin ymin xmax ymax
      if {$xmax < $x - $clearance || $xmin > $x + $clearance} continue
      if {$ymax < [$box yMin] - 210 || $ymin > [$box yMax] + 210} continue
      set covered 1
      break
    }
    if {!$covered} { set free 1 }
  }
  return [expr {!$free}]
}
proc blocked_cells {insts bins} {
  set blocked {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      if {[pin_blocked $iterm $bins]} {
        lappend blocked $inst
        break
      }
    }
  }
  return $blocked
}
set clock_bin_size 20000
proc move_blocked_cells {insts} {
  set block [ord::get_db_block]
  set bins [clock_metal2_bins]
  set blocked [blocked_cells $insts $bins]
  set found [llength $blocked]
  set origins [dict create]
  foreach inst $blocked { dict set origins $inst [$inst getLocation] }
  set movable [dict create]
  foreach inst $insts { dict set movable $inst 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [dict exists $movable $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  for {set pass 1} {$pass <= 32 && [llength $blocked]} {incr pass} {
    set rows [expr {$pass <= 24 ? 0 : ($pass % 2 ? 1 : -1) * (($pass - 23) / 2)}]
    set sites [expr {$pass <= 24 ? ($pass % 2 ? 1 : -1) * (($pass + 1) / 2) : 0}]
    foreach inst $blocked {
      lassign [dict get $origins $inst] x y
      $inst setLocation [expr {$x + $sites * 480}] [expr {$y + $rows * $row_height}]
    }
    detailed_placement
    set blocked [blocked_cells $blocked $bins]
  }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  puts "clock hold: $found new or resized cells with a pin under clock wires, [llength $blocked] left after moving\
    [join [lmap inst $blocked { $inst getName }] {, }]"
  return [llength $blocked]
}
