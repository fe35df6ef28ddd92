# Checks on the placed mta
# CHECK_DB and CHECK_SDC replace the placed database and the flow constraints, for the self-test.
source $::env(FLOW_DIR)/setup.tcl
if {[info exists ::env(CHECK_SDC)]} { set flow_sdc $::env(CHECK_SDC) }
if {[info exists ::env(CHECK_DB)]} { set placed_db $::env(CHECK_DB) } else { set placed_db $build/placed.odb }
puts "reading $placed_db and $flow_sdc"
read_db $placed_db
set block [ord::get_db_block]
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

# Read the constraints and catch names that match nothing
sta::redirect_string_begin
read_sdc $flow_sdc
set messages [sta::redirect_string_end]
set_layers
estimate_parasitics -placement
set unmatched 0
foreach line [split $messages "\n"] {
  if {[regexp {not found|matches nothing|no .* match} $line]} { puts "  $line"; incr unmatched }
}
verdict constraint_matches $unmatched

# Check the timing setup
sta::redirect_string_begin
check_setup -verbose
set messages [string trim [sta::redirect_string_end]]
set setup_problems 0
foreach line [split $messages "\n"] {
  if {[string match Warning* $line] || [string match Error* $line]} { puts "  $line"; incr setup_problems }
}
verdict check_setup $setup_problems

# Count unconstrained endpoints
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set messages [string trim [sta::redirect_string_end]]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $messages -> unconstrained
sta::redirect_string_begin
report_checks -unconstrained -path_delay max -format end
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] { if {[string match *unconstrained* $line]} { puts "  $line" } }
verdict unconstrained_endpoints $unconstrained

# Check macros: placed, fixed, inside the L, on the grid and apart
set macros [find_macros]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set grid_step [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macro_problems 0
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { puts "  $name is not fixed"; incr macro_problems }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "  $name leaves the core"; incr macro_problems
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid_step || $y % $grid_step} { puts "  $name is off the manufacturing grid"; incr macro_problems }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach first $boxes {
  foreach second $boxes {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {$name_a >= $name_b} continue
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} { puts "  $name_a overlaps $name_b"; incr macro_problems }
  }
}

# Check macros against the notch, which lies outside the die polygon
set notch_problems 0
set points [[$block getDieAreaPolygon] getPoints]
set die_corners {}
for {set i 0} {$i < [$points size]} {incr i} { lappend die_corners [[$points get $i] getX] [[$points get $i] getY] }
foreach box $boxes {
  lassign $box name x0 y0 x1 y1
  foreach {px py} [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1] {
    set inside 0
    set count [expr {[llength $die_corners] / 2}]
    for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
      set xi [lindex $die_corners [expr {2 * $i}]]; set yi [lindex $die_corners [expr {2 * $i + 1}]]
      set xj [lindex $die_corners [expr {2 * $j}]]; set yj [lindex $die_corners [expr {2 * $j + 1}]]
      if {($yi > $py) != ($yj > $py) && $px < ($xj - $xi) * ($py - $yi) / double($yj - $yi) + $xi} { set inside [expr {!$inside}] }
    }
    set on_edge [expr {$px == [$die xMax] || $py == [$die yMax]}]
    if {!$inside && !$on_edge} { puts "  $name reaches outside the L"; incr notch_problems; break }
  }
}
verdict macro_placement [expr {$macro_problems + $notch_problems}] "([llength $macros] macros)"

# Check legal placement of every cell
set placement_problems [catch {check_placement -verbose} message]
if {$placement_problems} { puts "  $message" }
verdict check_placement $placement_problems

# Check the supply grid and every macro supply pin
set grid_problems 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { puts "  $net: $message"; incr grid_problems }
}
foreach inst $macros {
  foreach pin {VDD! VDDARRAY! VSS!} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} { puts "  [$inst getName]/$pin has no supply net"; incr grid_problems }
  }
}
verdict supplies_connected $grid_problems

# Report slow-corner setup slack for the record
puts [format "FIGURE setup_slack_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "FIGURE hold_slack_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
