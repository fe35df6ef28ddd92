# Clock wires held through detailed routing

# The detailed router rips up and reroutes any net near a change, clock nets too, and marking their wires
# FIXED or the nets dont_touch does not stop it. While a held net is special it is not routed, and blockages
# on its shapes keep other nets at spacing from them. Its own wire is set aside and put back unchanged.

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
proc hold_clock_wires {} {
  global held_clock_wires
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set held_clock_wires {}
  set blockages 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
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
    $net setSpecial
    lappend held_clock_wires [list $net $wire $obstructions $guides]
  }
  puts "clock hold: [llength $held_clock_wires] clock nets held with $blockages blockages"
}

# Give the held nets their wires back
proc release_clock_wires {} {
  global held_clock_wires
  foreach held $held_clock_wires {
    lassign $held net wire obstructions guides
    foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
    $net clearSpecial
    $wire attach $net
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
