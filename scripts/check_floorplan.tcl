# Floorplan and scan check
# CHECK_SETTINGS and CHECK_DB replace the block settings and the placed database, for the self-test.

if {[info exists ::env(CHECK_SETTINGS)]} { set settings_file $::env(CHECK_SETTINGS) } else { set settings_file $::env(BLOCK_DIR)/settings.tcl }
source $settings_file
set build $::env(BUILD_DIR)
if {[info exists ::env(CHECK_DB)]} { set placed_db $::env(CHECK_DB) } else { set placed_db $build/placed.odb }
set passed 0
set failed 0

# Report one check
proc verdict {name problems {detail ""}} {
  global passed failed
  if {$problems == 0} {
    puts "CHECK $name: PASS $detail"
    incr passed
  } else {
    puts "CHECK $name: FAIL $problems $detail"
    incr failed
  }
}

# Check the layer settings
puts "reading settings from $settings_file"
set layer_problems 0
if {[lindex [split $signal_layers -] end] ne "Metal5"} { puts "  signals reach [lindex [split $signal_layers -] end], not Metal5"; incr layer_problems }
if {[lindex [split $signal_layers -] 0] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} { puts "  signals start at [lindex [split $signal_layers -] 0], below Metal1 or above Metal5"; incr layer_problems }
if {$supply_pin_layer ne "TopMetal1"} { puts "  supply pins on $supply_pin_layer, not TopMetal1"; incr layer_problems }
if {"TopMetal2" ni $forbidden_layers} { puts "  TopMetal2 is not forbidden"; incr layer_problems }
foreach layer [list $pin_layer_vertical $pin_layer_horizontal] {
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { puts "  pins on $layer"; incr layer_problems }
}
verdict layer_settings $layer_problems "(signals $signal_layers, supply pins $supply_pin_layer)"

# Read the start database apart from the session
# Utilization is taken at the start, after scan replacement and before any repair.
set ::env(BLOCK_DIR) [file dirname $settings_file]
puts "reading $build/scan.odb"
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $build/scan.odb
set block [[$start_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

# Measure an odb polygon in um2
proc polygon_area {polygon} {
  global dbu
  set points [$polygon getPoints]
  set twice 0.0
  for {set i 0} {$i < [$points size]} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % [$points size]}]]
    set twice [expr {$twice + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
  }
  return [expr {abs($twice) / 2 / ($dbu * $dbu)}]
}

# Sum cell and macro area
proc design_area {block} {
  global dbu
  set cells 0.0
  set macros 0.0
  set plain 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} { set macros [expr {$macros + $area}]; continue }
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    if {[string match sg13g2_df* [$master getName]]} { incr plain }
    set cells [expr {$cells + $area}]
  }
  return [list $cells $macros $plain]
}

# Check utilization on the L
lassign [design_area $block] cells macros plain
set core_l [polygon_area [$block getCoreAreaPolygon]]
set utilization [expr {($cells + $macros) / $core_l}]
set off [expr {abs($utilization - $target_utilization) > $utilization_tolerance}]
verdict start_utilization $off [format "(%.2f%% of %.0f um2: cells %.0f, macros %.0f; target %.0f%% within %.0f%%)" \
  [expr {100 * $utilization}] $core_l $cells $macros [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# Read the placed database
puts "reading $placed_db"
source $::env(FLOW_DIR)/setup.tcl
read_db $placed_db
read_sdc $flow_sdc
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# Find the notch from the die polygon
set notch_x $width
set notch_y $height
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set x [expr {[[$points get $i] getX] / double($dbu)}]
  set y [expr {[[$points get $i] getY] / double($dbu)}]
  if {$x > 0 && $x < $width && $y > 0 && $y < $height} { set notch_x $x; set notch_y $y }
}
set corners [$points size]
if {[[$points get 0] getX] == [[$points get [expr {$corners - 1}]] getX] && [[$points get 0] getY] == [[$points get [expr {$corners - 1}]] getY]} { incr corners -1 }
verdict l_outline [expr {$corners != 6 || $notch_x == $width}] [format "(die %.2f x %.2f um, notch corner at %.2f %.2f)" $width $height $notch_x $notch_y]

# Check macro orientations against the settings
set orientation_problems 0
set expected {}
foreach {pattern x y orientation} $west_macros { lappend expected $pattern $orientation }
foreach {pattern x y orientation} $east_macros { lappend expected $pattern $orientation }
set macros [find_macros]
foreach {pattern orientation} $expected {
  set found [find_macros $pattern]
  if {[llength $found] != 1} { puts "  $pattern matches [llength $found] macros"; incr orientation_problems; continue }
  set actual [[lindex $found 0] getOrient]
  if {$actual ne $orientation} { puts "  [[lindex $found 0] getName] is $actual, not $orientation"; incr orientation_problems }
}
if {[llength $macros] != [llength $expected] / 2} { puts "  [llength $macros] macros, [expr {[llength $expected] / 2}] in the settings"; incr orientation_problems }
verdict macro_orientation $orientation_problems "([llength $macros] macros)"

# Check that no cell sits in a macro's halo
set halo [expr {round($macro_halo * $dbu)}]
set keepout_problems 0
set zones {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend zones [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {$keepout_problems < 5} { puts "  [$inst getName] lies in a macro halo" }
      incr keepout_problems
      break
    }
  }
}
verdict macro_keepout $keepout_problems "(halo $macro_halo um)"

# Check pin sides by interface
proc pin_centre {name} {
  global block dbu
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc on_edge {name edge from to} {
  global width height notch_x notch_y
  lassign [pin_centre $name] x y
  set slack 1.0
  switch $edge {
    west        { return [expr {$x <= $slack && $y >= $from && $y <= $to}] }
    south       { return [expr {$y <= $slack && $x >= $from && $x <= $to}] }
    notch_west  { return [expr {abs($x - $notch_x) <= $slack && $y >= $from && $y <= $to}] }
    notch_south { return [expr {abs($y - $notch_y) <= $slack && $x >= $from && $x <= $to}] }
  }
}
lassign $ring_pin_span ring_from ring_to
lassign $core_clock_gap gap_from gap_to
set pin_rules [list \
  {can_rx*} west 0 $height \
  {pdu_*} notch_west $notch_y $height \
  {event_*} notch_south $notch_x $width \
  {ring_*} south $ring_from $ring_to \
  {scan_* test_mode} south $ring_from $ring_to \
  {clk_ring rst_ring_n} south $ring_from $can_column_width \
  {clk_core rst_core_n} south $gap_from $gap_to]
set pin_problems 0
set pin_count 0
set top_signal_level [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
foreach {patterns edge from to} $pin_rules {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set match 1 } }
    if {!$match || [$bterm getSigType] in {POWER GROUND}} continue
    incr pin_count
    if {![on_edge $name $edge $from $to]} { puts "  $name at [pin_centre $name] is not on $edge $from to $to"; incr pin_problems }
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > $top_signal_level} { puts "  $name is on [$layer getName]"; incr pin_problems }
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] { if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports } }
if {$pin_count != $signal_ports} { puts "  $pin_count of $signal_ports signal pins have a rule"; incr pin_problems }
verdict pin_sides $pin_problems "($pin_count pins)"

# Check that no shape of the block lies on a forbidden layer
set shape_problems 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set names [[$box getTechLayer] getName]
      }
      foreach name $names { if {$name in {TopMetal2 TopVia2}} { incr shape_problems } }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} { puts "  [$bterm getName] has a pin on [[$box getTechLayer] getName]"; incr shape_problems }
    }
  }
}
verdict forbidden_layers $shape_problems "(no TopMetal2, supply pins on $supply_pin_layer)"

# Check scan replacement
lassign [design_area $block] cells macros plain
verdict scan_replacement $plain "($plain plain flops)"

# Find the next scan flop and any scan output on a net, looking through buffers
proc scan_successor {net} {
  set next ""
  set port ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} { set next $inst }
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dly)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lassign [scan_successor [$output getNet]] buffered_next buffered_port
        if {$buffered_next ne ""} { set next $buffered_next }
        if {$buffered_port ne ""} { set port $buffered_port }
      }
    }
  }
  foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { set port [$bterm getName] } }
  return [list $next $port]
}

# Trace scan chains from scan_in to scan_out
set scan_problems 0
set chains {}
set on_chain [dict create]
set flop_clock [dict create]
foreach clock {clk_core clk_ring} {
  foreach cell [all_registers -clock $clock -edge_triggered] { dict lappend flop_clock [sta::sta_to_db_inst $cell] $clock }
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  dict set on_chain $inst 0
}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set members {}
  set ending ""
  while {$net ne "NULL"} {
    lassign [scan_successor $net] next port
    if {$port ne ""} { set ending $port }
    if {$next eq "" || [llength $members] > 100000} break
    lappend members $next
    dict incr on_chain $next
    set net [[$next findITerm Q] getNet]
  }
  if {![llength $members]} continue
  set domains {}
  foreach inst $members {
    if {[dict exists $flop_clock $inst]} { lappend domains {*}[dict get $flop_clock $inst] } else { lappend domains none }
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] != 1} { puts "  chain $index mixes $domains"; incr scan_problems }
  if {$ending ne "scan_out\[$index\]"} { puts "  chain $index ends at '$ending'"; incr scan_problems }

  # Check the chain end against synchronizer first stages
  set last [lindex $members end]
  set source [[$last findITerm D] getNet]
  set first_stage 0
  foreach pattern $synchronizer_first_stages { if {[string match $pattern [$last getName]]} { set first_stage 1 } }
  foreach bterm_in [$source getBTerms] {
    foreach pattern $asynchronous_ports { if {[string match $pattern [$bterm_in getName]]} { set first_stage 1 } }
  }
  foreach driver [$source getITerms] {
    if {![$driver isOutputSignal]} continue
    set driver_inst [$driver getInst]
    if {[dict exists $flop_clock $driver_inst] && [dict get $flop_clock $driver_inst] ne $domains} { set first_stage 1 }
  }
  if {$first_stage} { puts "  chain $index ends on synchronizer stage [$last getName]"; incr scan_problems }
  lappend chains $index $domains [llength $members]
}
set unchained 0
dict for {inst count} $on_chain { if {$count != 1} { incr unchained } }
if {$unchained} { puts "  $unchained scan flops are on no chain or on two"; incr scan_problems }
set core_chains 0
set ring_chains 0
foreach {index domain length} [lsort -integer -stride 3 -index 0 $chains] {
  puts [format "  chain %2d  %-8s %5d flops" $index $domain $length]
  if {$domain eq "clk_core"} { incr core_chains } elseif {$domain eq "clk_ring"} { incr ring_chains }
}
if {$core_chains != 15 || $ring_chains != 1} { puts "  $core_chains chains on clk_core and $ring_chains on clk_ring, expected 15 and 1"; incr scan_problems }
verdict scan_chains $scan_problems "([expr {[llength $chains] / 3}] chains)"

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
