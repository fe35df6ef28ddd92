# Antenna diodes at the SRAM inputs
#
# Each SRAM LEF gives an input pin's gate area (ANTENNAGATEAREA, 0.20085 um2 on the signal pins) and the
# cumulative ratio that the macro's own Metal1 and Metal2 already reach behind the pin (ANTENNAMAXAREACAR,
# 4 to 82). The kit's antenna rule counts that internal metal together with the routed wires, while
# OpenROAD's check_antennas starts the ratio at the pin and leaves it out, so its repair never sees a net
# that the internal part pushes over the limit of 200 (run 17: nine gates up to 271).
#
# The rule, applied before global routing and again wherever a later repair changed an SRAM input's net:
# - A pin whose net has a driver other than a tie cell (address, data, enable and clock pins) gets one
#   sg13g2_antennanp beside it. The repairs on the global and the detailed routes rebuffer and reroute
#   such nets, so their routed length is not known when the diode has to be placed. With the diode at the
#   pin the deck counts the diode's area against every layer, whatever route the net takes.
# - A pin tied to a constant has a two-pin net to its own tie cell. It gets a diode only where that net
#   could use up the pin's budget: the limit less the repair's ratio margin, less the internal ratio. The
#   bound on the routed ratio takes a route twice the net's half perimeter at the minimum width of 0.2 um.
# A pin whose net already has a diode within the reach below is left as it is.

# The kit's antenna limit without a diode and the reach within which a diode counts as the pin's
# Legalizing the first 855 diodes beside the pin edges moved cells by up to 45 um (trial on run 16's tree), and
# after the global-route repairs four diodes at route bank 1's data pins lay more than 30 um from their pins.
# A diode within reach joins the net on Metal2 or Metal3 before its route climbs; 100 um of minimum-width wire
# on one layer is a ratio of 100, which with the largest internal ratio of 82 stays under the limit.
set sram_antenna_limit 200.0
set sram_diode_reach 100.0
set sram_wire_width 0.2
set sram_route_detour 2.0

# Read each macro's input pins from its LEF in the kit: gate area and the largest internal ratio
proc sram_pin_antennas {} {
  global macro_masters
  set pins [dict create]
  foreach master $macro_masters {
    set file [macro_view $master lef .lef]
    set handle [open $file]
    set pin ""
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
        dict set pins $master $pin [dict create gate 0.0 internal 0.0]
      } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
        dict set pins $master $pin gate [expr {max([dict get $pins $master $pin gate], $area)}]
      } elseif {$pin ne "" && [regexp {^\s*ANTENNAMAXAREACAR\s+([0-9.eE+-]+)} $line -> ratio]} {
        dict set pins $master $pin internal [expr {max([dict get $pins $master $pin internal], $ratio)}]
      }
    }
    close $handle
    if {![dict exists $pins $master]} { error "no pins read from $file" }
  }
  return $pins
}

# Say whether a pin's net already has a diode within reach of the pin
proc sram_pin_has_diode {iterm pin_x pin_y} {
  global antenna_diode sram_diode_reach
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach other [[$iterm getNet] getITerms] {
    if {[[[$other getInst] getMaster] getName] ne $antenna_diode} continue
    lassign [[$other getInst] getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $sram_diode_reach * $dbu} { return 1 }
  }
  return 0
}

# Place the diodes that the rule asks for, unlegalized, and return how many were placed
# The caller legalizes them with detailed_placement. A diode goes just outside the macro's halo on the
# side of the macro where the pin is. With dry set, the pins that lack a diode are only counted.
proc place_sram_diodes {prefix {dry 0}} {
  global antenna_diode macro_halo antenna_ratio_margin sram_antenna_limit sram_wire_width sram_route_detour
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode_master [[ord::get_db] findMaster $antenna_diode]
  if {$diode_master eq "NULL"} { error "no master $antenna_diode" }
  set antennas [sram_pin_antennas]
  set halo [expr {round($macro_halo * $dbu)}]
  set budget_limit [expr {$sram_antenna_limit * (1.0 - $antenna_ratio_margin / 100.0)}]
  set counts [dict create driven 0 tied 0 covered 0 short 0]
  set index 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![dict exists $antennas [$master getName]]} { error "no antenna figures for [$master getName]" }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin_name [[$iterm getMTerm] getName]
      if {![dict exists $antennas [$master getName] $pin_name]} { error "no antenna figures for [$master getName] $pin_name" }
      set figures [dict get $antennas [$master getName] $pin_name]

      # Find the kind of driver
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
      }
      set pin [$iterm getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {[sram_pin_has_diode $iterm $pin_x $pin_y]} {
        dict incr counts covered
        continue
      }

      # Bound a tied pin's routed ratio by its net's half perimeter
      if {$tied} {
        set span [$net getTermBBox]
        set half_perimeter [expr {([$span xMax] - [$span xMin] + [$span yMax] - [$span yMin]) / double($dbu)}]
        set routed [expr {$sram_route_detour * $half_perimeter * $sram_wire_width / [dict get $figures gate]}]
        if {$routed <= $budget_limit - [dict get $figures internal]} {
          dict incr counts short
          continue
        }
      }

      # Place the diode on the pin's side of the macro, outside the halo
      if {$dry} {
        dict incr counts [expr {$tied ? "tied" : "driven"}]
        puts "sram diodes: [$inst getName]/$pin_name has no diode within reach"
        continue
      }
      if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        set y [expr {[$box yMin] - $halo - [$diode_master getHeight]}]
      } else {
        set y [expr {[$box yMax] + $halo}]
      }
      while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
      set diode [odb::dbInst_create $block $diode_master ${prefix}_$index]
      [$diode findITerm A] connect $net
      $diode setLocation [expr {$pin_x - [$diode_master getWidth] / 2}] $y
      $diode setPlacementStatus PLACED
      dict incr counts [expr {$tied ? "tied" : "driven"}]
    }
  }
  puts [format "sram diodes: %s%d beside driven pins, %d beside tied pins; %d pins had one, %d tied pins on short nets" \
    [expr {$dry ? "missing " : ""}] [dict get $counts driven] [dict get $counts tied] [dict get $counts covered] [dict get $counts short]]
  return [expr {[dict get $counts driven] + [dict get $counts tied]}]
}

# Check that every pin that the rule covers has its diode within reach after legalization
proc check_sram_diodes {} {
  set missing [place_sram_diodes sram_diode_check 1]
  if {$missing != 0} { error "$missing SRAM input pins lack the diode that the rule asks for" }
}
