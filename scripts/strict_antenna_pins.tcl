# Name the instance and input pin at each gate that the strict antenna deck flagged
# A gate inside a standard cell is given the cell's input pin nearest to it. A gate inside a macro lies in its
# own circuit, away from the pins, so the macro is named with the input pin nearest to the gate along the
# pin edge, marked as not traced.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set in [open $::env(GATES)]
set out [open $::env(PINS) w]
set count 0
foreach line [split [read $in] "\n"] {
  if {[string trim $line] eq ""} continue
  lassign $line x_min y_min x_max y_max ratio rule
  set x [expr {round(($x_min + $x_max) / 2.0 * $dbu)}]
  set y [expr {round(($y_min + $y_max) / 2.0 * $dbu)}]
  set found ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    if {[[$inst getMaster] isFiller]} continue
    set best ""
    set best_distance 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
      set pin [$iterm getBBox]
      if {[[$inst getMaster] isBlock]} {
        set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $x)}]
      } else {
        set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $x) + abs(([$pin yMin] + [$pin yMax]) / 2 - $y)}]
      }
      if {$best eq "" || $distance < $best_distance} {
        set best [[$iterm getMTerm] getName]
        set best_distance $distance
      }
    }
    if {$best eq ""} { set best "(no connected input)" }
    set found "[$inst getName]/$best"
    if {[[$inst getMaster] isBlock]} { append found " (macro gate, nearest pin, not traced)" }
    break
  }
  if {$found eq ""} { set found "(no instance at the gate)" }
  puts $out "$line $found"
  incr count
}
close $in
close $out
puts "strict antenna: $count gates named"
