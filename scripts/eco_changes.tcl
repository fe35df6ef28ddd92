# Stepping B changes against stepping A
set limit_pct 5.0

proc finish {verdict message} {
  puts "ECO CHANGES $verdict: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach name {STEPPING_A_DB STEPPING_B_DB} {
  if {![info exists ::env($name)]} { finish FAIL "$name is not set" }
}
set start_file $::env(STEPPING_A_DB)
set eco_file $::env(STEPPING_B_DB)

# Sort an instance into fill, macro, register or logic
# Clock gates are held in place with the registers, because they belong to the clock tree.
proc instance_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "CORE_SPACER" || [string match *_fill_* $name] || [string match *decap* $name]} { return fill }
  if {[$master isBlock]} { return macro }
  if {[regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} $name]} { return register }
  return logic
}

# Read one database into a dictionary of name, master, kind and placement
proc read_instances {file} {
  if {![file exists $file]} { finish FAIL "no database $file" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { finish FAIL "$file holds no block" }
  set ::dbu [expr {double([[$chip getBlock] getDbUnitsPerMicron])}]
  set instances [dict create]
  foreach inst [[$chip getBlock] getInsts] {
    set kind [instance_kind $inst]
    if {$kind eq "fill"} continue
    set location [$inst getLocation]
    dict set instances [$inst getName] [list [[$inst getMaster] getName] $kind [lindex $location 0] [lindex $location 1] [$inst getOrient]]
  }
  puts "eco changes: read $file, [dict size $instances] instances without fill"
  return $instances
}

set start [read_instances $start_file]
set eco [read_instances $eco_file]
if {[dict size $start] == 0} { finish FAIL "$start_file holds no instance" }

# Compare instance by instance
# A master of the same family keeps its name up to the drive suffix (sg13g2_sdfrbpq_1 and _2).
set counts [dict create added 0 removed 0 resized 0 moved 0]
set fixed_changes {}
set kinds [dict create macro 0 register 0 logic 0]
set added_masters [dict create]
set added_hold 0
dict for {name record} $start {
  lassign $record master kind x y orient
  dict incr kinds $kind
  if {![dict exists $eco $name]} {
    dict incr counts removed
    if {$kind in {register macro}} { lappend fixed_changes "$kind $name ($master) removed" }
    continue
  }
  lassign [dict get $eco $name] eco_master - eco_x eco_y eco_orient
  set placed_same [expr {$x == $eco_x && $y == $eco_y && $orient eq $eco_orient}]
  if {$master ne $eco_master} {
    dict incr counts resized
  } elseif {!$placed_same} {
    dict incr counts moved
  }
  if {$kind ni {register macro}} continue
  set family [regsub {_[0-9]+$} $master ""]
  set eco_family [regsub {_[0-9]+$} $eco_master ""]
  set changes {}
  if {!$placed_same} {
    lappend changes [format "moved from (%.2f, %.2f) %s to (%.2f, %.2f) %s" \
      [expr {$x / $dbu}] [expr {$y / $dbu}] $orient [expr {$eco_x / $dbu}] [expr {$eco_y / $dbu}] $eco_orient]
  }
  if {$master ne $eco_master} { lappend changes "changed to $eco_master" }
  if {!$placed_same || ($kind eq "macro" && $master ne $eco_master) || $family ne $eco_family} {
    lappend fixed_changes "$kind $name ($master) [join $changes { and }]"
  }
}
dict for {name record} $eco {
  if {[dict exists $start $name]} continue
  lassign $record master kind
  dict incr counts added
  dict incr added_masters $master
  if {[string match hold* $name]} { incr added_hold }
  if {$kind in {register macro}} { lappend fixed_changes "$kind $name ($master) added" }
}

# Report
puts "eco changes: stepping A has [dict get $kinds macro] SRAMs, [dict get $kinds register] registers and clock gates, [dict get $kinds logic] other cells"
dict for {master count} $added_masters { puts [format "eco changes: added %-24s %6d" $master $count] }
puts "eco changes: $added_hold of the added cells are named hold*"
dict for {change count} $counts { puts [format "eco changes: %-8s %6d" $change $count] }
foreach change [lrange $fixed_changes 0 19] { puts "eco changes: $change" }
if {[llength $fixed_changes] > 20} { puts "eco changes: [expr {[llength $fixed_changes] - 20}] more SRAM or register changes" }
set touched [expr {[dict get $counts added] + [dict get $counts removed] + [dict get $counts resized] + [dict get $counts moved]}]
set share [expr {100.0 * $touched / [dict size $start]}]
set summary [format "touched %d of %d instances, %.2f%% (limit %.0f%%), %d SRAM or register changes" \
  $touched [dict size $start] $share $limit_pct [llength $fixed_changes]]

# Judge
if {[llength $fixed_changes] > 0 || $share > $limit_pct} { finish FAIL $summary }
finish PASS $summary
