# Reports of the post-route repair

# Describe a net by its pins and their cells' places
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,],[$inst getOrient],[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

# Print time since the start
proc eco_elapsed {step} {
  global started
  puts [format "eco: %s done at %.1f min" $step [expr {([clock seconds] - $started) / 60.0}]]
}

# Sum slack over the failing endpoints of one corner
# Each search frees the paths of the one before, so every list is read before the next search.
proc corner_slack {corner delay} {
  set ends [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  set count [llength $ends]
  set total 0.0
  foreach path $ends { set total [expr {$total + [get_property $path slack]}] }
  set worst_path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  set worst none
  if {$worst_path ne ""} { set worst [format %.3f [get_property $worst_path slack]] }
  return [list $worst [format %.2f $total] $count]
}

# Count electrical violators of one corner from the timer's report
# SRAM pins sit on the u_macro instances.
proc corner_violators {corner check file} {
  report_check_types -$check -violators -scenes $corner > $file
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set count 0
  set macro_count 0
  set macro_worst ""
  foreach line $lines {
    if {[string trim $line] eq "" || [regexp {^(max slew|max capacitance|Pin +Limit|-+$)} $line]} continue
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
      error "cannot read this line of $file: $line"
    }
    incr count
    if {![string match "*u_macro/*" $pin]} continue
    incr macro_count
    if {$macro_worst eq ""} { set macro_worst "(worst $pin $value, limit $limit)" }
  }
  return [list $count $macro_count $macro_worst]
}

# Count the pins of a violator report that corner_violators has read at or above a value
# The report gives two decimals, so a pin that reads the value itself may be just over it.
proc pins_over {file limit} {
  set handle [open $file]
  set count 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\S+\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $line -> value] && $value >= $limit - 0.005} { incr count }
  }
  close $handle
  return $count
}

# List the pins of a violator report that corner_violators has read
proc violating_pins {file} {
  set handle [open $file]
  set pins {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} { lappend pins $pin }
  }
  close $handle
  return $pins
}

# Find the worst transition at SRAM address pins
proc sram_address_slew {corner} {
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical *u_macro/*_ADDR*] {
    sta::redirect_string_begin
    report_slews -scenes $corner -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
      error "cannot read the slew of [get_full_name $pin]: $text"
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst_pin eq ""} { error "no SRAM address pin found" }
  return [list $worst $worst_pin]
}

# Report slack, transition and capacitance at each corner
proc eco_report {label prefix} {
  puts "eco: $label"
  foreach corner {slow typ fast} {
    lassign [corner_slack $corner max] setup_worst setup_total setup_count
    lassign [corner_slack $corner min] hold_worst hold_total hold_count
    puts [format "eco: %-4s setup WNS %s TNS %s (%d endpoints), hold WNS %s TNS %s (%d endpoints)" \
      $corner $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
    lassign [corner_violators $corner max_slew ${prefix}_slew_$corner.rpt] slews macro_slews macro_worst
    lassign [corner_violators $corner max_capacitance ${prefix}_capacitance_$corner.rpt] caps
    lassign [sram_address_slew $corner] address_slew address_pin
    puts [format "eco: %-4s %d pins over transition limits, %d of them SRAM pins %s; %d pins over capacitance limits" \
      $corner $slews $macro_slews $macro_worst $caps]
    puts [format "eco: %-4s worst SRAM address transition %.3f ns at %s" $corner $address_slew $address_pin]
  }
}

# List added, resized, moved and removed cells, fill aside
proc eco_touched {file} {
  global block masters places filler_cells
  set handle [open $file w]
  set counts [dict create added 0 resized 0 moved 0 removed 0]
  set present [dict create]
  set total 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $filler_cells} continue
    set name [$inst getName]
    dict set present $name 1
    incr total
    if {![dict exists $masters $name]} {
      set kind added
      puts $handle "added $name $master"
    } elseif {[dict get $masters $name] ne $master} {
      set kind resized
      puts $handle "resized $name [dict get $masters $name] $master"
    } elseif {[dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      set kind moved
      puts $handle "moved $name $master"
    } else {
      continue
    }
    dict incr counts $kind
  }
  dict for {name master} $masters {
    if {$master in $filler_cells || [dict exists $present $name]} continue
    puts $handle "removed $name $master"
    dict incr counts removed
  }
  close $handle
  set touched [expr {[dict get $counts added] + [dict get $counts resized] + [dict get $counts moved]}]
  puts [format "eco: touched %d of %d cells (%.2f%%): %d added, %d resized, %d moved; %d removed; list in %s" \
    $touched $total [expr {100.0 * $touched / $total}] [dict get $counts added] [dict get $counts resized] \
    [dict get $counts moved] [dict get $counts removed] $file]
  return $touched
}

# Read the design-wide transition limit that a list of constraint files sets last, following their source lines
proc sdc_transition_limit {files} {
  set limit ""
  foreach file $files {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
        set inner_limit [sdc_transition_limit [list $inner]]
        if {$inner_limit ne ""} { set limit $inner_limit }
      } elseif {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> value]} {
        set limit $value
      }
    }
    close $handle
  }
  return $limit
}

# Count the pins within reach of the design-wide transition limit at one corner, and list the worst
# The timer lists violators only, so the limit is lowered by the reach for the report and set back after it.
# Pins whose Liberty limit is below the design's are left out here; corner_violators covers them.
proc transition_distribution {corner limit working_limit file} {
  set reach 0.1
  set_max_transition [expr {$limit - $reach}] [current_design]
  report_check_types -max_slew -violators -scenes $corner -digits 4 > $file
  set_max_transition $working_limit [current_design]
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set bins {0.01 0.02 0.03 0.05 0.1}
  set counts [lrepeat [llength $bins] 0]
  set pins {}
  foreach line $lines {
    if {[string trim $line] eq "" || [regexp {^(max slew|Pin +Limit|-+$)} $line]} continue
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin pin_limit slew slack]} {
      error "cannot read this line of $file: $line"
    }
    if {abs($pin_limit - ($limit - $reach)) > 1e-4} continue
    set headroom [expr {$limit - $slew}]
    lappend pins [list $pin $slew $headroom]
    for {set i 0} {$i < [llength $bins]} {incr i} {
      if {$headroom < [lindex $bins $i]} { lset counts $i [expr {[lindex $counts $i] + 1}]; break }
    }
  }
  set text [join [lmap bin $bins count $counts { format "%d under %.0f ps" $count [expr {$bin * 1000}] }] ", "]
  puts [format "eco: %-4s pins within 100 ps of the %.3f ns transition limit: %d (%s)" $corner $limit [llength $pins] $text]
  foreach entry [lrange [lsort -real -index 1 -decreasing $pins] 0 4] {
    lassign $entry pin slew headroom
    puts [format "eco: %-4s   %.4f ns at %s, %.1f ps under the limit" $corner $slew $pin [expr {$headroom * 1000}]]
  }
  return [llength $pins]
}
