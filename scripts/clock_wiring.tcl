# Clock wiring of stepping B against stepping A
source [file join [file dirname [info script]] .. flow clock_hold.tcl]

proc finish {verdict message} {
  puts "CLOCK WIRING $verdict: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach name {STEPPING_A_DB STEPPING_B_DB} {
  if {![info exists ::env($name)]} { finish FAIL "$name is not set" }
}

# Read the clock nets of one database: pins, wire length and vias by layer, and shapes
proc read_clock_nets {file} {
  if {![file exists $file]} { finish FAIL "no database $file" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { finish FAIL "$file holds no block" }
  set block [$chip getBlock]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    set shapes {}
    set lengths [dict create]
    set vias [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [lsort [wire_shapes $wire]]
      foreach shape $shapes {
        lassign $shape layer xmin ymin xmax ymax
        set layer_object [[$db getTech] findLayer $layer]
        if {[$layer_object getType] eq "CUT"} {
          dict incr vias $layer
        } else {
          if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
          dict set lengths $layer [expr {[dict get $lengths $layer] + max($xmax - $xmin, $ymax - $ymin) / $dbu}]
        }
      }
    }
    dict set nets [$net getName] [list $pins $shapes $lengths $vias]
  }
  if {![dict size $nets]} { finish FAIL "$file has no clock net" }
  puts "read [dict size $nets] clock nets from $file"
  return $nets
}

# Describe a net's wire by layer
proc wire_summary {lengths vias} {
  set parts {}
  foreach layer [lsort [dict keys $lengths]] { lappend parts [format "%s %.2f um" $layer [dict get $lengths $layer]] }
  foreach layer [lsort [dict keys $vias]] { lappend parts "$layer [dict get $vias $layer]" }
  return [join $parts ", "]
}

set stepping_a [read_clock_nets $::env(STEPPING_A_DB)]
set stepping_b [read_clock_nets $::env(STEPPING_B_DB)]

# Compare net by net
set differences 0
dict for {name a} $stepping_a {
  if {![dict exists $stepping_b $name]} {
    puts "clock net $name: missing in stepping B"
    incr differences
    continue
  }
  lassign $a pins_a shapes_a lengths_a vias_a
  lassign [dict get $stepping_b $name] pins_b shapes_b lengths_b vias_b
  set what {}
  if {$pins_a ne $pins_b} { lappend what "pins" }
  if {$shapes_a ne $shapes_b} {
    set only_a [llength [lmap shape $shapes_a { if {$shape in $shapes_b} continue; set shape }]]
    set only_b [llength [lmap shape $shapes_b { if {$shape in $shapes_a} continue; set shape }]]
    lappend what "wire ($only_a shapes only in A, $only_b only in B)"
  }
  if {![llength $what]} continue
  incr differences
  if {$differences <= 20} {
    puts "clock net $name differs in [join $what { and }]"
    puts "  A: [wire_summary $lengths_a $vias_a]"
    puts "  B: [wire_summary $lengths_b $vias_b]"
  }
}
foreach name [dict keys $stepping_b] {
  if {[dict exists $stepping_a $name]} continue
  puts "clock net $name: only in stepping B"
  incr differences
}

if {$differences} {
  finish FAIL "$differences of [dict size $stepping_a] clock nets differ between the steppings"
}
finish PASS "[dict size $stepping_a] clock nets, each with the same pins, wire segments and vias in both steppings"
