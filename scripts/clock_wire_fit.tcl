# Clock wire tables
set ::env(CORNERS) {slow typ fast}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_clock.tcl
set started [clock seconds]
proc progress {message} {
  puts [format "clock wire fit: %4d s %s" [expr {[clock seconds] - $::started}] $message]
  flush stdout
}

# Check the inputs
# FIT_PARASITICS is placement, global_routing or spef. FIT_SPEF is the prefix of the three corners' SPEF files,
# FIT_WIRE_RC a Tcl file of wire values (set_wire_rc or set_layer_rc) read after the flow's own, FIT_SLEWS a table
# of pin slews to annotate.
foreach name {FIT_DB FIT_PARASITICS FIT_OUT} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
set database $::env(FIT_DB)
set parasitics $::env(FIT_PARASITICS)
set out $::env(FIT_OUT)
set spef_prefix [expr {[info exists ::env(FIT_SPEF)] ? $::env(FIT_SPEF) : ""}]
set wire_rc [expr {[info exists ::env(FIT_WIRE_RC)] ? $::env(FIT_WIRE_RC) : ""}]
set slew_file [expr {[info exists ::env(FIT_SLEWS)] ? $::env(FIT_SLEWS) : ""}]
set write_spef [expr {[info exists ::env(FIT_WRITE_SPEF)] && $::env(FIT_WRITE_SPEF)}]
if {$parasitics ni {placement global_routing spef}} { error "FIT_PARASITICS must be placement, global_routing or spef" }
if {$parasitics eq "spef" && $spef_prefix eq ""} { error "FIT_PARASITICS spef needs FIT_SPEF" }
foreach file [concat $database $wire_rc $slew_file] {
  if {![file exists $file]} { error "no file $file" }
}
file mkdir [file dirname $out]

# Load the database with the flow constraints
set ::clock_tree_built 1
read_db $database
read_sdc $flow_sdc
set_layers
if {$wire_rc ne ""} {
  source $wire_rc
  progress "read clock wire values from $wire_rc"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
progress "read $database"

# Trace the clock networks from their ports
# Buffers, inverters and delay cells pass the clock on, a clock gate passes it from CLK to GCLK.
proc passes_clock {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[is_clock_gate_cell $inst]} {
    if {[[$iterm getMTerm] getName] ne "CLK"} { return NULL }
    return [[$inst findITerm GCLK] getNet]
  }
  if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return NULL }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} { return [$output getNet] }
  }
  return NULL
}
set clock_nets {}
set net_clock [dict create]
foreach clock {clk_core clk_ring} {
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $net_clock $net]} continue
    dict set net_clock $net $clock
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set below [passes_clock $iterm]
      if {$below ne "NULL"} { lappend pending $below }
    }
  }
}
progress "[llength $clock_nets] clock nets"

# Sort the nets into classes
# Port and trunk, tap chains, clock gates with their clones and output buffers, leaves (nets that reach a
# register or SRAM clock pin from a buffer) and the remaining tree nets.
proc net_class {net} {
  set driver [clock_driver $net]
  if {$driver eq "NULL"} { return trunk }
  set inst [$driver getInst]
  set name [$inst getName]
  if {[string match clock_trunk_* $name]} { return trunk }
  if {[string match clock_tap_* $name]} { return tap }
  if {[is_clock_gate_cell $inst] || [string match clock_gate_buffer_* $name]} { return gate }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    if {[is_clocked_register $sink] || [[$sink getMaster] isBlock]} { return leaf }
  }
  return tree
}

# Measure routed wire by layer and count vias
proc routed_wire {net} {
  set lengths [dict create]
  set vias 0
  set wire [$net getWire]
  if {$wire eq "NULL"} { return [list $lengths $vias] }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        set layer [[$decoder getLayer] getName]
        set previous {}
      } $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set junction [$wire getCoord [$decoder getJunctionValue]]
        set previous [list [$junction getX] [$junction getY]]
      } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $previous]} {
          set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
          dict incr lengths $layer $step
        }
        set previous $point
      } $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        incr vias
      }
  }
  return [list $lengths $vias]
}

# Annotate the parasitics
if {$parasitics eq "spef"} {
  foreach corner {slow typ fast} { read_spef -corner $corner ${spef_prefix}_$corner.spef }
} elseif {$write_spef} {
  estimate_parasitics -$parasitics -spef_file $out.spef
} else {
  estimate_parasitics -$parasitics
}
set_propagated_clock [all_clocks]
progress "parasitics from [expr {$parasitics eq "spef" ? "${spef_prefix}_*.spef" : "the $parasitics estimate"}]"

# Hold pin slews at given values
# Each line names a pin and its slews at the slow, typical and fast corners in ns.
if {$slew_file ne ""} {
  set handle [open $slew_file]
  set annotated 0
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name slow typ fast
    set pin [sta::find_pin [string map {\\ ""} $name]]
    if {$pin eq "NULL"} continue
    set vertex [lindex [$pin vertices] 0]
    foreach corner {slow typ fast} value [list $slow $typ $fast] {
      sta::set_annotated_slew $vertex [sta::find_scene $corner] all rise_fall [expr {$value * 1e-9}]
    }
    incr annotated
  }
  close $handle
  progress "annotated the slews of $annotated pins from $slew_file"
}
sta::worst_slack_cmd max

# Measure the global routes of the clock nets, where the database holds them
# Each segment runs between gcell centers on one layer, or is a via where both ends share a place.
set global_lengths [dict create]
if {[grt::have_routes]} {
  grt::write_segments ${out}_segments.txt
  set wanted [dict create]
  foreach net $clock_nets { dict set wanted [$net getName] 0 }
  set handle [open ${out}_segments.txt]
  set name ""
  while {[gets $handle line] >= 0} {
    if {$line eq "(" || $line eq ""} continue
    if {$line eq ")"} {
      set name ""
    } elseif {[llength $line] == 6 && $name ne ""} {
      lassign $line x1 y1 - x2 y2 -
      dict incr global_lengths $name [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    } elseif {[llength $line] == 1} {
      set name [expr {[dict exists $wanted $line] ? $line : ""}]
    }
  }
  close $handle
  progress "global routes of [dict size $global_lengths] clock nets"
}

# Write the nets
set scenes [dict create]
foreach corner {slow typ fast} { dict set scenes $corner [sta::find_scene $corner] }
set handle [open ${out}_nets.tsv w]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
puts $handle [join [concat {clock net class driver master sinks wire_slow wire_typ wire_fast pins_slow} $layers vias global] \t]
foreach net $clock_nets {
  set driver [clock_driver $net]
  set sta_pin NULL
  foreach iterm [$net getITerms] {
    set sta_pin [clock_sta_pin $iterm]
    if {$sta_pin ne "NULL"} break
  }
  if {$sta_pin eq "NULL"} continue
  set sta_net [$sta_pin net]
  set row [list [dict get $net_clock $net] [$net getName] [net_class $net]]
  if {$driver eq "NULL"} {
    lappend row [[lindex [$net getBTerms] 0] getName] port
  } else {
    lappend row "[[$driver getInst] getName]/[[$driver getMTerm] getName]" [[[$driver getInst] getMaster] getName]
  }
  lappend row [clock_sink_count $net]
  foreach corner {slow typ fast} { lappend row [format %.4f [expr {[$sta_net wire_capacitance [dict get $scenes $corner] max] * 1e15}]] }
  lappend row [format %.4f [expr {[$sta_net pin_capacitance [dict get $scenes slow] max] * 1e15}]]
  lassign [routed_wire $net] lengths vias
  foreach layer $layers {
    lappend row [format %.3f [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) / double($dbu)}]]
  }
  lappend row $vias
  if {[dict exists $global_lengths [$net getName]]} {
    lappend row [format %.3f [expr {[dict get $global_lengths [$net getName]] / double($dbu)}]]
  } else {
    lappend row nan
  }
  puts $handle [join $row \t]
}
close $handle
progress "wrote ${out}_nets.tsv"

# Write the pins with arrival and slew by corner
# Arrivals are the rising clock edge's latest, as the repair stage reads them.
set handle [open ${out}_pins.tsv w]
puts $handle [join {pin net role kind x y arrival_slow arrival_typ arrival_fast slew_slow slew_typ slew_fast} \t]
foreach net $clock_nets {
  set clock [dict get $net_clock $net]
  foreach iterm [$net getITerms] {
    set pin [clock_sta_pin $iterm]
    if {$pin eq "NULL"} continue
    set inst [$iterm getInst]
    set role [expr {[$iterm isOutputSignal] ? "driver" : "sink"}]
    if {[is_clocked_register $inst]} {
      set kind register
    } elseif {[[$inst getMaster] isBlock]} {
      set kind macro
    } elseif {[is_clock_gate_cell $inst]} {
      set kind gate
    } elseif {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      set kind diode
    } elseif {$role eq "sink" && [passes_clock $iterm] eq "NULL"} {
      set kind dummy
    } else {
      set kind buffer
    }
    lassign [clock_center $inst] x y
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set row [list [get_full_name $pin] [$net getName] $role $kind [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    foreach corner {slow typ fast} {
      lappend row [expr {[dict exists $found $clock $corner] ? [format %.5f [expr {[dict get $found $clock $corner] * 1e9}]] : "nan"}]
    }
    set vertex [lindex [$pin vertices] 0]
    foreach corner {slow typ fast} {
      lappend row [format %.5f [$vertex slew_scenes_string rise [list [dict get $scenes $corner]] max 0 5]]
    }
    puts $handle [join $row \t]
  }
  foreach bterm [$net getBTerms] {
    set pin [sta::find_pin [$bterm getName]]
    if {$pin eq "NULL"} continue
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set box [$bterm getBBox]
    set row [list [$bterm getName] [$net getName] driver port [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu)}]]
    foreach corner {slow typ fast} {
      lappend row [expr {[dict exists $found $clock $corner] ? [format %.5f [expr {[dict get $found $clock $corner] * 1e9}]] : "nan"}]
    }
    lappend row 0 0 0
    puts $handle [join $row \t]
  }
}
close $handle
progress "wrote ${out}_pins.tsv"

# Write the port registers and the offsets as the repair stage reports them
set names [clock_port_registers]
lassign [::clock_arrival::measure clk_core] clock_name pins means
set arrivals {}
set handle [open ${out}_ports.tsv w]
dict for {pin times} $pins {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![dict exists $names [[$iterm getInst] getName]]} continue
  lappend arrivals $times
  puts $handle [get_full_name $pin]
}
close $handle
set report [format "%s port registers %d, offset from the mean arrival %s" $clock_name [llength $arrivals] \
  [clock_offset_report $arrivals $means 0.35]]
set handle [open ${out}_summary.txt w]
puts $handle "database $database"
puts $handle "parasitics $parasitics $spef_prefix"
puts $handle "wire_rc $wire_rc"
puts $handle "slews $slew_file"
dict for {corner mean} $means { puts $handle [format "mean %s %.5f" $corner [expr {$mean * 1e9}]] }
puts $handle "registers [dict size $pins]"
puts $handle $report
foreach corner {slow typ fast} {
  puts $handle [format "clock wire %s %.6e %.6e" $corner [est::wire_clk_resistance [dict get $scenes $corner]] \
    [est::wire_clk_capacitance [dict get $scenes $corner]]]
}
close $handle
progress $report
progress "done"
