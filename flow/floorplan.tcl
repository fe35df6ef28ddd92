# Floorplan of mta
source $::env(FLOW_DIR)/setup.tcl

# Read the netlist
read_verilog $build/synth.v
link_design $top
read_sdc $flow_sdc

# Remove synthesis buffers
# ABC's buffer trees are sized for a guessed load, so they are taken out and repair rebuilds them from placement.
remove_buffers

# Sum cell and macro area, counting each flop as its scan twin
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_df* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_flop_area}]
  } elseif {[string match sg13g2_tie* [$master getName]]} {
    # Count one tie cell per load, as the tie fanout repair below makes them
    set loads 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}] }
    }
    set cell_area [expr {$cell_area + max(1, $loads) * $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cell area %.0f um2 with scan flops, macro area %.0f um2" $cell_area $macro_area]

# Take the fixed outline, and keep the east macros clear of the last timing stack
set height $die_height
set margin $core_margin
set width $die_width
set west_edge 0.0
foreach {pattern x y orientation} $west_macros {
  set master [[lindex [find_macros $pattern] 0] getMaster]
  set west_edge [expr {max($west_edge, $x + [$master getWidth] / double($dbu))}]
}
set widest_east 0.0
foreach {pattern from_east y orientation} $east_macros { set widest_east [expr {max($widest_east, $from_east)}] }
if {$width < $west_edge + $event_link_gap + $widest_east} {
  error [format "the outline's %.1f um are below the macro arrangement's %.1f um" $width [expr {$west_edge + $event_link_gap + $widest_east}]]
}
set notch_x [expr {round($width * (1 - $notch_width_fraction) / 0.48) * 0.48}]
set notch_y [expr {$height * (1 - $notch_height_fraction)}]
puts [format "die %.2f x %.2f um, notch from x %.2f y %.2f" $width $height $notch_x $notch_y]

# Create the L-shaped die and core
set die_polygon [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core_polygon [list $margin $margin [expr {$width - $margin}] $margin \
  [expr {$width - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site CoreSite

# Create tracks
# Metal1 to Metal5 share one grid that the cells' pins sit on.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_layers

# Place macros by query
proc place_one {pattern x y orientation} {
  set found [find_macros $pattern]
  if {[llength $found] != 1} { error "macro pattern $pattern matches [llength $found] instances" }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  return $inst
}
set placed {}
foreach {pattern x y orientation} $west_macros {
  lappend placed [place_one $pattern $x $y $orientation]
}
foreach {pattern from_east y orientation} $east_macros {
  lappend placed [place_one $pattern [expr {$width - $from_east}] $y $orientation]
}
if {[llength $placed] != [llength [find_macros]]} {
  error "placed [llength $placed] of [llength [find_macros]] macros"
}

# Keep cells off the macros and their halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep cells out of narrow gaps between macros
# Repair buffers placed in the 40 um gaps between timing stacks overflowed global routing at the SRAM corners.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap_limit [expr {round($macro_gap_block * $dbu)}]
set macros [find_macros]
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set y0 [expr {max([$a yMin], [$b yMin])}]
    set y1 [expr {min([$a yMax], [$b yMax])}]
    set x0 [expr {max([$a xMin], [$b xMin])}]
    set x1 [expr {min([$a xMax], [$b xMax])}]
    if {$y1 > $y0 && $x0 - $x1 > 0 && $x0 - $x1 < $gap_limit} {
      odb::dbBlockage_create $block $x1 $y0 $x0 $y1
      puts "blocked the gap between [$first getName] and [$second getName]"
    } elseif {$x1 > $x0 && $y0 - $y1 > 0 && $y0 - $y1 < $gap_limit} {
      odb::dbBlockage_create $block $x0 $y1 $x1 $y0
      puts "blocked the gap between [$first getName] and [$second getName]"
    }
  }
}

# Spread pins evenly along one edge
# Edge south and notch_south are horizontal, west and notch_west vertical.
proc spread_pins {names edge from to} {
  global width height notch_x notch_y pin_layer_vertical pin_layer_horizontal
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      south       { set layer $pin_layer_vertical; set x [expr {round($along / 0.48) * 0.48}]; set y 0.5 }
      notch_south { set layer $pin_layer_vertical; set x [expr {round($along / 0.48) * 0.48}]; set y [expr {$notch_y - 0.5}] }
      west        { set layer $pin_layer_horizontal; set x 0.5; set y [expr {round($along / 0.42) * 0.42}] }
      notch_west  { set layer $pin_layer_horizontal; set x [expr {$notch_x - 0.5}]; set y [expr {round($along / 0.42) * 0.42}] }
    }
    if {$layer eq $pin_layer_vertical} { set size {0.2 1.0} } else { set size {1.0 0.2} }

    # Give the centre one half pin inside the edge
    # The tool's snap to the die boundary takes the bounding box, which would move notch pins to the north and east edges.
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -placed_status
    incr index
  }
}

# Collect port names in bit order
proc bus_ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  return [lsort -dictionary $names]
}

# Place CAN RX pins, one per channel slice up the west edge
spread_pins [bus_ports can_rx*] west $core_margin [expr {$height - $core_margin}]

# Place the PDU link on the notch's west-facing edge
lassign $pdu_pin_span pdu_from pdu_to
spread_pins [concat pdu_valid pdu_ready [bus_ports pdu_data*]] notch_west $pdu_from $pdu_to

# Place the event link on the notch's south-facing edge
spread_pins [concat event_valid event_ready [bus_ports event_data*]] notch_south [expr {$notch_x + 20}] [expr {$width - 20}]

# Place the ring and test pins on the south edge
set south_group [concat ring_in_valid [bus_ports ring_in_data*] ring_out_valid [bus_ports ring_out_data*] \
  scan_en test_mode [bus_ports scan_in*] [bus_ports scan_out*]]
lassign $ring_pin_span ring_from ring_to
spread_pins $south_group south $ring_from $ring_to
spread_pins {clk_ring rst_ring_n} south $ring_to [expr {$ring_to + 16}]

# Place clk_core and its reset in the gap between the first two timing stacks
lassign $core_clock_gap gap_from gap_to
spread_pins {clk_core rst_core_n} south $gap_from $gap_to

# Check that every port has a pin
foreach port [get_ports *] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} { error "port [get_full_name $port] has no pin" }
}

# Block the notch for placement and routing
# The router's grid spans the bounding box, so each signal layer gets an obstruction over the notch.
# It stands 1 um off the notch edges, clear of the link pins on them.
set block [ord::get_db_block]
set notch_box [list [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] [ord::microns_to_dbu $width] [ord::microns_to_dbu $height]]
odb::dbBlockage_create $block {*}$notch_box
lassign $notch_box x0 y0 x1 y1
set setback [ord::microns_to_dbu 1.0]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [expr {$x0 + $setback}] [expr {$y0 + $setback}] $x1 $y1
}

# Give every constant pin its own tie cell
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# Report utilization on the core L
set points [[[ord::get_db_block] getCoreAreaPolygon] getPoints]
set twice_area 0.0
for {set i 0} {$i < [$points size]} {incr i} {
  set a [$points get $i]
  set b [$points get [expr {($i + 1) % [$points size]}]]
  set twice_area [expr {$twice_area + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
}
set core_l_area [expr {abs($twice_area) / 2 / ($dbu * $dbu)}]
puts [format "core L area %.0f um2, utilization %.2f%%" $core_l_area [expr {100 * ($cell_area + $macro_area) / $core_l_area}]]
save_stage floorplan
