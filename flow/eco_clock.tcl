# Clock tree repair on extracted parasitics

# Find the driver and the sinks of a net
proc clock_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}
proc clock_sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
  return $count
}

# Find an instance's center
proc clock_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tell clock gates and registers apart
proc is_clock_gate_cell {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}
proc is_clocked_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && ![is_clock_gate_cell $inst]}]
}

# Find the timer's pin for a database pin
proc clock_sta_pin {iterm} {
  return [sta::find_pin [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# Find the worst transition at a pin in the given scenes
proc clock_pin_slew {pin scenes} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([$vertex slew_scenes_string rise $scenes max 0 5], [$vertex slew_scenes_string fall $scenes max 0 5])}]
}

# Find the clock port and the nearest clock gate above a net
# Clones of a gate share its enable, so a gate is known by its name without the clone suffix.
proc clock_net_root {net} {
  set gate ""
  while {[set driver [clock_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {[is_clock_gate_cell $inst]} {
      if {$gate eq ""} { regsub {_clone_[0-9]+$} [$inst getName] "" gate }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $gate]
    }
    if {$net eq "NULL"} { return [list "" $gate] }
  }
  set ports [$net getBTerms]
  if {[llength $ports] != 1} { return [list "" $gate] }
  return [list [[lindex $ports 0] getName] $gate]
}

# Find the clock arrival at a pin, by corner
proc clock_pin_arrival {iterm clock} {
  set pin [clock_sta_pin $iterm]
  if {$pin eq "NULL"} { return {} }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock]} { return {} }
  return [dict get $found $clock]
}

# Find the mean clock arrival at a net's sinks, by corner
proc clock_net_arrival {net clock} {
  set times [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    dict for {corner time} [clock_pin_arrival $iterm $clock] { dict lappend times $corner $time }
  }
  return [dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

# Split clock nets with slow register clock pins at the typical corner
# Each round drives the registers nearer the farthest slow pin's group than the driver from a buffer at their centroid.
# Rounds repeat while a slow pin is left, because some leaves fan out two ways from their driver.
# sg13g2_buf_8 drives a group of 8 pins nearby easily and puts half the load of sg13g2_buf_16 on the long wire.
proc split_slow_leaves {limit} {
  global clock_fanout_limit
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set scenes [sta::find_scenes_matching typ]
  if {![llength $scenes]} { error "split_slow_leaves needs the typical corner" }

  # Collect slow register clock pins by net
  sta::worst_slack_cmd max
  set slow [dict create]
  set checked 0
  set worst 0.0
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    incr checked
    set slew [clock_pin_slew $pin $scenes]
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow [[$iterm getNet] getName] $iterm
  }
  if {!$checked} { error "split_slow_leaves found no register clock pin" }

  set split 0
  set buffers 0
  set index 0
  set skipped 0
  set resized 0
  dict for {name pending} $slow {
    set net [$block findNet $name]
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      incr skipped
      continue
    }

    # Size up a small leaf buffer first, which keeps its registers where they are in the tree
    # The clock tree sizes its leaves for their own load, and a later clock move can load one past its slew (run 25).
    set driver_inst [$driver getInst]
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
    set size [lsearch $sizes [[$driver_inst getMaster] getName]]
    if {$size >= 0 && $size < [llength $sizes] - 1} {
      foreach larger [lrange $sizes [expr {$size + 1}] end] {
        replace_cell [$driver_inst getName] $larger
        sta::worst_slack_cmd max
        set over 0
        foreach iterm $pending { if {[clock_pin_slew [clock_sta_pin $iterm] $scenes] > $limit} { incr over } }
        if {!$over} break
      }
      if {!$over} {
        incr resized
        continue
      }
    }
    lassign [clock_center [$driver getInst]] driver_x driver_y

    # List the registers on the net with their places
    set near {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![is_clocked_register [$iterm getInst]]} continue
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      lappend near [list {*}[clock_center [$iterm getInst]] $iterm]
    }

    set rounds 0
    while {[llength $pending]} {
      # Seed a group at the farthest slow pin
      set seed ""
      set farthest -1
      foreach point $near {
        lassign $point x y iterm
        if {$iterm ni $pending} continue
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $farthest} {
          set farthest $distance
          set seed $point
        }
      }
      if {$seed eq ""} break
      set pending [lsearch -all -inline -exact -not $pending [lindex $seed 2]]

      # Gather the registers nearer the group than the driver
      lassign $seed center_x center_y
      set group {}
      for {set pass 0} {$pass < 8} {incr pass} {
        set members {}
        foreach point $near {
          lassign $point x y
          if {abs($x - $center_x) + abs($y - $center_y) < abs($x - $driver_x) + abs($y - $driver_y)} { lappend members $point }
        }
        if {![llength $members] || $members eq $group} break
        set group $members
        set center_x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / double([llength $group]))}]
        set center_y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
      }
      if {![llength $group]} continue

      # Drive the group through a new buffer at its centroid
      while {[$block findInst clock_eco_split_$index] ne "NULL"} { incr index }
      set buffer [odb::dbInst_create $block $master clock_eco_split_$index]
      set below [odb::dbNet_create $block clock_eco_split_${index}_net]
      $below setSigType CLOCK
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $below
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $below
      $buffer setLocation [expr {$center_x - [$master getWidth] / 2}] [expr {$center_y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      if {[clock_sink_count $below] > $clock_fanout_limit} { error "clock net [$below getName] exceeds the fanout limit" }
      set near [lmap point $near { if {$point in $group} continue; set point }]
      set pending [lmap iterm $pending { if {[lsearch -exact -index 2 $group $iterm] >= 0} continue; set iterm }]
      incr buffers
      incr rounds
    }
    if {$rounds} { incr split }
  }
  puts [format "eco: split %d of %d clock nets with register clock pins over %.0f ps at typical (worst %.0f ps), %d buffers added, %d drivers sized up instead, %d nets without a driver skipped" \
    $split [dict size $slow] [expr {$limit * 1000}] [expr {$worst * 1000}] $buffers $resized $skipped]
  return [expr {$split + $resized}]
}

# Find the registers on port paths of the timed ports
# Clock, asynchronous and scan control inputs are left out.
proc is_timed_port {port} {
  global asynchronous_ports
  set name [get_full_name $port]
  if {[llength [get_clocks -quiet [list $name]]]} { return 0 }
  foreach pattern [concat $asynchronous_ports scan_en test_mode] { if {[string match $pattern $name]} { return 0 } }
  return 1
}
proc clock_port_registers {} {
  set inputs [lmap port [all_inputs] { if {![is_timed_port $port]} continue; set port }]
  set outputs [lmap port [all_outputs] { if {![is_timed_port $port]} continue; set port }]
  set ends [concat \
    [lmap path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] { get_property $path endpoint }] \
    [lmap path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 100] { get_property $path startpoint }]]
  set registers [dict create]
  foreach pin $ends {
    if {[$pin instance] eq "NULL"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && [is_clocked_register $inst]} { dict set registers [$inst getName] 1 }
  }
  return $registers
}

# Find the worst offset from the mean arrival over the corners, in ns
proc clock_offset {arrivals means} {
  set worst 0.0
  dict for {corner mean} $means {
    if {![dict exists $arrivals $corner]} { return Inf }
    set worst [expr {max($worst, abs([dict get $arrivals $corner] - $mean) * 1e9)}]
  }
  return $worst
}

# Report the worst offset and the count beyond a limit at each corner
proc clock_offset_report {arrivals means limit} {
  set report {}
  dict for {corner mean} $means {
    set offsets [lmap times $arrivals { expr {abs([dict get $times $corner] - $mean) * 1e9} }]
    set over [llength [lmap offset $offsets { if {$offset <= $limit} continue; set offset }]]
    lappend report [format "%s %.3f ns (%d over %.2f)" $corner [tcl::mathfunc::max {*}$offsets] $over $limit]
  }
  return [join $report ", "]
}

# Find the net within a distance that brings a clock pin nearest the mean, after an added delay
# The net must have room for one more sink and the same clock port and gate above it as the pin's own net.
proc clock_best_net {own x y distance means clock {delay {}}} {
  global clock_fanout_limit
  upvar 1 candidates candidates roots roots times times
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_offset Inf
  foreach candidate $candidates {
    lassign $candidate net net_x net_y
    if {$net eq $own || abs($net_x - $x) + abs($net_y - $y) > $distance * $dbu} continue
    if {[clock_sink_count $net] >= $clock_fanout_limit} continue
    if {![dict exists $roots $net]} { dict set roots $net [clock_net_root $net] }
    if {[dict get $roots $net] ne [dict get $roots $own]} continue
    if {![dict exists $times $net]} { dict set times $net [clock_net_arrival $net $clock] }
    set arrivals [dict get $times $net]
    if {[llength $delay]} { set arrivals [dict map {corner time} $arrivals { expr {$time + [dict get $delay $corner]} }] }
    set offset [clock_offset $arrivals $means]
    if {$offset < $best_offset} {
      set best $net
      set best_offset $offset
    }
  }
  return [list $best $best_offset]
}

# Remove the clock buffers that a net's last register left behind, and the tree builder's dummy loads on them
# Dummy loads are buffers and inverters without an output net. Trunk and tap buffers stay.
proc is_dummy_load {inst} {
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { return 0 }
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 } }
  return 1
}
proc prune_clock_net {net} {
  set removed 0
  while {[set driver [clock_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    if {[string match clock_trunk_* [$inst getName]] || [string match clock_tap_* [$inst getName]]} break
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {![is_dummy_load [$iterm getInst]]} { return $removed }
      lappend loads [$iterm getInst]
    }
    set above [[$inst findITerm A] getNet]
    foreach load [concat $loads [list $inst]] { odb::dbInst_destroy $load }
    odb::dbNet_destroy $net
    incr removed [expr {[llength $loads] + 1}]
    if {$above eq "NULL"} break
    set net $above
  }
  return $removed
}

# Move port registers to clock nets that reach them near the clock's mean arrival
# A register may join a buffer's net below its own clock gate or a clone of it, but no trunk, tap or SRAM clock net.
# Where no net in reach comes within the limit, a new buffer beside the register is fed from a net up to twice the
# reach away, so that the long wire ends at a buffer input. The buffer is taken to add the delay of the register's own leaf stage.
proc balance_port_registers {clock limit reach {names {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]

  # Measure the port registers against the mean
  if {![dict size $names]} { set names [clock_port_registers] }
  lassign [::clock_arrival::measure $clock] clock_name pins means
  if {![dict size $means]} { error "balance_port_registers: $clock has no propagated arrival" }
  set registers {}
  dict for {pin arrivals} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![dict exists $names [[$iterm getInst] getName]]} continue
    lappend registers [list [clock_offset $arrivals $means] $iterm $arrivals]
  }
  if {![llength $registers]} { error "balance_port_registers: no port register of $clock_name" }
  set registers [lsort -real -decreasing -index 0 $registers]
  puts "eco: $clock_name port registers [llength $registers], offset from the mean arrival\
    [clock_offset_report [lmap item $registers { lindex $item 2 }] $means $limit]"

  # List the nets that a register may join
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[string match clock_trunk_* [$inst getName]] || [string match clock_tap_* [$inst getName]]} continue
    set macro 0
    foreach iterm [$net getITerms] { if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 } }
    if {!$macro} { lappend candidates [list $net {*}[clock_center $inst]] }
  }

  set roots [dict create]
  set times [dict create]
  set estimates {}
  set moved 0
  set buffers 0
  set index 0
  set stranded 0
  set donors [dict create]
  foreach item $registers {
    lassign $item offset iterm arrivals
    if {$offset <= $limit} {
      lappend estimates $arrivals
      continue
    }
    set own [$iterm getNet]
    dict set roots $own [clock_net_root $own]
    lassign [clock_center [$iterm getInst]] x y

    # Look for a net in reach
    lassign [clock_best_net $own $x $y $reach $means $clock_name] best best_offset

    # Else feed a new buffer from a net farther away
    set driver [clock_driver $own]
    if {$best_offset > $limit && $driver ne "NULL"} {
      set input [[$driver getInst] findITerm [expr {[is_clock_gate_cell [$driver getInst]] ? "CLK" : "A"}]]
      set before [clock_pin_arrival $input $clock_name]
      if {[dict size $before] != [dict size $means]} { error "no clock arrival at [[$driver getInst] getName]" }
      set stage [dict map {corner time} $arrivals { expr {$time - [dict get $before $corner]} }]
      lassign [clock_best_net $own $x $y [expr {2 * $reach}] $means $clock_name $stage] source source_offset
      if {$source ne "" && $source_offset < min($best_offset, $offset)} {
        while {[$block findInst clock_eco_balance_$index] ne "NULL"} { incr index }
        set buffer [odb::dbInst_create $block $master clock_eco_balance_$index]
        set best [odb::dbNet_create $block clock_eco_balance_${index}_net]
        $best setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $best
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        dict set roots $best [dict get $roots $own]
        dict set times $best [dict map {corner time} [dict get $times $source] { expr {$time + [dict get $stage $corner]} }]
        lappend candidates [list $best $x $y]
        set best_offset $source_offset
        incr buffers
      }
    }

    # Move the clock pin if that brings it nearer the mean
    if {$best eq "" || $best_offset >= $offset} {
      lappend estimates $arrivals
      incr stranded
      continue
    }
    $iterm disconnect
    $iterm connect $best
    lappend estimates [dict get $times $best]
    dict set donors [$own getName] 1
    incr moved
  }

  # Remove branches left without a register
  set removed 0
  foreach name [dict keys $donors] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { incr removed [prune_clock_net $net] }
  }

  # Report the estimate
  # The moved pins have no extracted wire, so the figures hold only until the nets are routed again.
  puts "eco: moved $moved port registers to other clock nets, added $buffers buffers where no net in reach came within the limit,\
    removed $removed cells left without a register, $stranded registers found no better net"
  puts "eco: estimated offset after the moves [clock_offset_report $estimates $means $limit]"
  return $moved
}

# Clock late gated registers earlier by their gate
# In shift mode the scan enable makes every register a port register, held to the mean by the shift budget.
# Run 33 found the correlator table's entry gate clones on long wires from their clock nets, their registers
# up to 1.19 ns after the mean. A gate with a register beyond the limit moves its clock input to the clock
# net within reach that brings every register behind it within the limit with the smallest advance, or else
# nearest the mean. The net must hang from the same clock port and gate as the gate's own clock net, and takes
# one gate only, because the arrival of a net with several new loads is not known before it is routed.
proc clock_gate_above {net} {
  while {[set driver [clock_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {[is_clock_gate_cell $inst]} { return $inst }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return NULL }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return NULL }
  }
  return NULL
}
proc lead_late_gates {clock limit reach} {
  global clock_fanout_limit
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Group every register by the clock gate above it
  lassign [::clock_arrival::measure $clock] clock_name pins means
  if {![dict size $means]} { error "lead_late_gates: $clock has no propagated arrival" }
  set gates [dict create]
  set above [dict create]
  set all {}
  dict for {pin arrivals} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![is_clocked_register [$iterm getInst]]} continue
    lappend all $arrivals
    set net [$iterm getNet]
    if {![dict exists $above $net]} { dict set above $net [clock_gate_above $net] }
    set gate [dict get $above $net]
    if {$gate ne "NULL"} { dict lappend gates $gate $arrivals }
  }
  puts "eco: $clock_name registers [llength $all], offset from the mean arrival [clock_offset_report $all $means $limit]"

  # List the nets that a gate may join
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[string match clock_trunk_* [$inst getName]] || [string match clock_tap_* [$inst getName]]} continue
    set macro 0
    foreach iterm [$net getITerms] { if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 } }
    if {!$macro} { lappend candidates [list $net {*}[clock_center $inst]] }
  }

  set roots [dict create]
  set times [dict create]
  set used [dict create]
  set moved 0
  dict for {gate registers} $gates {
    set worst [tcl::mathfunc::max {*}[lmap arrivals $registers { clock_offset $arrivals $means }]]
    if {$worst <= $limit} continue
    set clock_pin [$gate findITerm CLK]
    set own [$clock_pin getNet]
    set root [clock_net_root $own]
    set before [clock_pin_arrival $clock_pin $clock_name]
    if {[dict size $before] != [dict size $means]} { error "no clock arrival at [$gate getName]/CLK" }
    lassign [clock_center $gate] x y

    # Take the net with the smallest advance that brings every register within the limit
    set best ""
    set best_advance Inf
    set best_worst $worst
    set nearest ""
    set nearest_worst $worst
    foreach candidate $candidates {
      lassign $candidate net net_x net_y
      if {$net eq $own || [dict exists $used $net] || abs($net_x - $x) + abs($net_y - $y) > $reach * $dbu} continue
      if {[clock_sink_count $net] >= $clock_fanout_limit} continue
      if {![dict exists $roots $net]} { dict set roots $net [clock_net_root $net] }
      if {[dict get $roots $net] ne $root} continue
      if {![dict exists $times $net]} { dict set times $net [clock_net_arrival $net $clock_name] }
      set net_times [dict get $times $net]
      if {[dict size $net_times] != [dict size $means]} continue
      set shift [dict map {corner time} $net_times { expr {$time - [dict get $before $corner]} }]
      set advance [expr {-[dict get $shift slow] * 1e9}]
      if {$advance <= 0} continue
      set after [tcl::mathfunc::max {*}[lmap arrivals $registers {
        clock_offset [dict map {corner time} $arrivals { expr {$time + [dict get $shift $corner]} }] $means }]]
      if {$after <= $limit && $advance < $best_advance} {
        set best $net
        set best_advance $advance
        set best_worst $after
      }
      if {$after < $nearest_worst} {
        set nearest $net
        set nearest_worst $after
      }
    }
    if {$best eq "" && $nearest ne ""} {
      set best $nearest
      set best_worst $nearest_worst
      set best_advance [expr {([dict get $before slow] - [dict get $times $nearest slow]) * 1e9}]
    }
    if {$best eq ""} {
      puts [format "eco: gate %s with %d registers up to %.3f ns from the mean, no clock net in reach clocks it earlier" \
        [$gate getName] [llength $registers] $worst]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    prune_clock_net $own
    dict set used $best 1
    puts [format "eco: gate %s with %d registers up to %.3f ns from the mean, moved to the net of %s, %.3f ns earlier at slow, estimated %.3f ns" \
      [$gate getName] [llength $registers] $worst [[[clock_driver $best] getInst] getName] $best_advance $best_worst]
    incr moved
  }
  return $moved
}

# Clock the launch registers of failing setup paths earlier
# A register that launches a failing path moves to a clock net in reach that arrives earlier by the worst miss
# from it plus the margin, where its own input paths keep the margin at the slow corner after the advance and its
# output paths keep hold at the fast corner. Hold paths into endpoints with more setup slack than the repair room
# are left to the hold repair that follows, as the scan path to the next register of the chain is.
# Of the nets that serve, the one with the smallest advance is taken.
# Failing paths that start at a port, an SRAM or a gated register are left to the setup repair.
proc advance_late_launches {reach margin repair_room} {
  global clock_fanout_limit
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Collect the worst miss by launch register
  sta::worst_slack_cmd max
  set misses [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[$start instance] eq "NULL"} continue
    set inst [sta::sta_to_db_inst [$start instance]]
    if {$inst eq "NULL" || ![is_clocked_register $inst]} continue
    set name [$inst getName]
    set miss [expr {-[get_property $path slack]}]
    if {![dict exists $misses $name] || $miss > [dict get $misses $name]} { dict set misses $name $miss }
  }
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[$start instance] eq "NULL"} continue
    set inst [sta::sta_to_db_inst [$start instance]]
    if {$inst eq "NULL" || ![is_clocked_register $inst]} continue
    set name [$inst getName]
    set miss [expr {-[get_property $path slack]}]
    if {![dict exists $misses $name] || $miss > [dict get $misses $name]} { dict set misses $name $miss }
  }
  if {![dict size $misses]} {
    puts "eco: no failing setup path starts at a register"
    return 0
  }

  # List the nets that a register may join
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[string match clock_trunk_* [$inst getName]] || [string match clock_tap_* [$inst getName]]} continue
    set macro 0
    foreach iterm [$net getITerms] { if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 } }
    if {!$macro} { lappend candidates [list $net {*}[clock_center $inst]] }
  }

  set moved 0
  set roots [dict create]
  set times [dict create]
  dict for {name miss} $misses {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set own [$clock_pin getNet]
    set root [clock_net_root $own]
    if {[lindex $root 0] eq "" || [lindex $root 1] ne ""} {
      puts [format "eco: %s misses by %.3f ns, on a gated or unknown clock net, left to the setup repair" $name $miss]
      continue
    }
    dict set roots $own $root
    set label [string map {\\ ""} $name]

    # Measure the room on the register's input and output paths
    set inputs [lmap pin [get_pins -of_objects [get_cells $label] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "CLK"} continue; set pin }]
    set input_path [lindex [find_timing_paths -path_delay max -to $inputs -scenes slow -group_path_count 1 -sort_by_slack] 0]
    set input_room [expr {$input_path eq "" ? Inf : [get_property $input_path slack]}]
    set output_room Inf
    set holds {}
    foreach path [find_timing_paths -path_delay min -from [get_pins $label/CLK] -scenes fast -slack_max 1.0 \
      -group_path_count 100 -endpoint_path_count 1] {
      lappend holds [get_property $path endpoint] [get_property $path slack]
    }
    foreach {end slack} $holds {
      set end_path [lindex [find_timing_paths -path_delay max -to $end -scenes slow -group_path_count 1] 0]
      if {$end_path ne "" && [get_property $end_path slack] < $repair_room} { set output_room [expr {min($output_room, $slack)}] }
    }
    set arrivals [clock_pin_arrival $clock_pin [lindex $root 0]]
    if {![dict exists $arrivals slow] || ![dict exists $arrivals fast]} { error "no slow and fast clock arrival at $label/CLK" }

    # Take the net with the smallest advance that clears the miss
    set need [expr {$miss + $margin}]
    set best ""
    set best_advance Inf
    lassign [clock_center $inst] x y
    foreach candidate $candidates {
      lassign $candidate net net_x net_y
      if {$net eq $own || abs($net_x - $x) + abs($net_y - $y) > $reach * $dbu} continue
      if {[clock_sink_count $net] >= $clock_fanout_limit} continue
      if {![dict exists $roots $net]} { dict set roots $net [clock_net_root $net] }
      if {[dict get $roots $net] ne $root} continue
      if {![dict exists $times $net]} { dict set times $net [clock_net_arrival $net [lindex $root 0]] }
      set net_times [dict get $times $net]
      if {![dict exists $net_times slow] || ![dict exists $net_times fast]} continue
      set advance [expr {([dict get $arrivals slow] - [dict get $net_times slow]) * 1e9}]
      set fast_advance [expr {([dict get $arrivals fast] - [dict get $net_times fast]) * 1e9}]
      if {$advance < $need || $advance > $input_room - $margin || $fast_advance > $output_room - $margin} continue
      if {$advance < $best_advance} {
        set best $net
        set best_advance $advance
      }
    }
    if {$best eq ""} {
      puts [format "eco: %s misses by %.3f ns, no clock net in reach advances it within %.3f ns of input room and %.3f ns of hold" \
        $label $miss $input_room $output_room]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    prune_clock_net $own
    puts [format "eco: %s misses by %.3f ns, moved to the net of %s, %.3f ns earlier at slow (input room %.3f ns, hold %.3f ns)" \
      $label $miss [[[clock_driver $best] getInst] getName] $best_advance $input_room $output_room]
    incr moved
  }
  return $moved
}

# Find the latest clock arrival at a pin over the corners in the session
proc pin_arrival {name} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  if {$latest eq ""} { error "no clock arrives at $name" }
  return $latest
}

# Clock each SRAM ahead of the registers that take its read data
# A pin that the extracted tree clocks later than its earliest read register moves to a clock net within
# reach that arrives ahead of that register, so that the read keeps the margin that the tree was built for.
# The net must hang from the same clock port with no clock gate above it, as the SRAM's own net does.
# Tell whether a wire between two points must go round a macro
# No clock wire crosses an SRAM, so a pin whose two L-shaped paths from a driver both cross a macro is reached by a detour.
proc clock_run_blocked {axis at from to} {
  if {$from > $to} { lassign [list $to $from] from to }
  foreach inst [find_macros] {
    set box [$inst getBBox]
    if {$axis == 0 && $at > [$box yMin] && $at < [$box yMax] && $to > [$box xMin] && $from < [$box xMax]} { return 1 }
    if {$axis == 1 && $at > [$box xMin] && $at < [$box xMax] && $to > [$box yMin] && $from < [$box yMax]} { return 1 }
  }
  return 0
}
proc clock_detoured {x1 y1 x2 y2} {
  if {![clock_run_blocked 0 $y1 $x1 $x2] && ![clock_run_blocked 1 $x2 $y1 $y2]} { return 0 }
  return [expr {[clock_run_blocked 1 $x1 $y1 $y2] || [clock_run_blocked 0 $y2 $x1 $x2]}]
}

proc lead_sram_clocks {lead reach} {
  global block dbu sram_clock_pin_names
  sta::worst_slack_cmd max
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[lindex [clock_net_root $net] 1] ne ""} continue
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr sinks }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    if {$sinks >= 8} continue
    set box [[$driver getInst] getBBox]
    set time [pin_arrival "[string map {\\ ""} [[$driver getInst] getName]]/X"]
    lappend candidates [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $time]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name $sram_clock_pin_names {
      set clock_pin [$inst findITerm $pin_name]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
      set port [string index $pin_name 0]
      set readers {}
      foreach iterm [$inst getITerms] {
        if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach sink [[$iterm getNet] getITerms] {
          set register [$sink getInst]
          if {[$register findITerm CLK] ne "NULL" && ![[$register getMaster] isBlock]} { lappend readers $register }
        }
      }
      if {![llength $readers]} continue
      set name "[string map {\\ ""} [$inst getName]]/$pin_name"
      set sram_time [pin_arrival $name]
      set earliest [tcl::mathfunc::min {*}[lmap register [lsort -unique $readers] {
        pin_arrival "[string map {\\ ""} [$register getName]]/CLK" }]]
      set target [expr {$earliest - $lead * 1e-9}]
      if {$sram_time <= $target} continue
      set root [clock_net_root [$clock_pin getNet]]
      if {[lindex $root 1] ne "" || [lindex $root 0] eq ""} { error "$name is not on an ungated clock net" }
      set box [$clock_pin getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set best ""
      foreach candidate $candidates {
        lassign $candidate net x y time
        if {abs($x - $pin_x) + abs($y - $pin_y) > $reach * $dbu} continue
        if {$time > $target || $net eq [$clock_pin getNet]} continue
        if {[clock_net_root $net] ne $root} continue
        # A driver behind a macro put 258 ps on a map way's clock pin at typical (run 36).
        if {[clock_detoured $x $y $pin_x $pin_y]} continue
        if {$best eq "" || $time > [lindex $best 3]} { set best $candidate }
      }
      if {$best eq ""} {
        puts [format "eco: %s at %.3f ns, read registers from %.3f ns, no clock net in reach" $name \
          [expr {$sram_time * 1e9}] [expr {$earliest * 1e9}]]
        continue
      }
      $clock_pin disconnect
      $clock_pin connect [lindex $best 0]
      puts [format "eco: %s from %.3f ns to the net of %s at %.3f ns, read registers from %.3f ns" $name \
        [expr {$sram_time * 1e9}] [[lindex $best 0] getName] [expr {[lindex $best 3] * 1e9}] [expr {$earliest * 1e9}]]
      incr moved
    }
  }
  return $moved
}

# Report the port registers' offset from the mean arrival
proc report_clock_offsets {clock limit} {
  set names [clock_port_registers]
  lassign [::clock_arrival::measure $clock] clock_name pins means
  set arrivals {}
  dict for {pin times} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![dict exists $names [[$iterm getInst] getName]]} continue
    lappend arrivals $times
  }
  puts "$clock_name port registers [llength $arrivals], offset from the mean arrival\
    [clock_offset_report $arrivals $means $limit]"
}

# Report every register's offset from the mean arrival
# In shift mode the scan enable makes every register a port register.
proc report_register_offsets {clock limit} {
  lassign [::clock_arrival::measure $clock] clock_name pins means
  set arrivals {}
  set farthest {}
  dict for {pin times} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![is_clocked_register [$iterm getInst]]} continue
    lappend arrivals $times
    lappend farthest [list [clock_offset $times $means] $iterm]
  }
  puts "$clock_name registers [llength $arrivals], offset from the mean arrival\
    [clock_offset_report $arrivals $means $limit]"

  # list the farthest registers with their clock driver
  foreach item [lrange [lsort -real -decreasing -index 0 $farthest] 0 7] {
    lassign $item offset iterm
    set driver [[clock_driver [$iterm getNet]] getInst]
    lassign [clock_center [$iterm getInst]] x y
    lassign [clock_center $driver] driver_x driver_y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "  %.3f ns %s at %.0f %.0f um, driven by %s %.0f um away" $offset [[$iterm getInst] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$driver getName] \
      [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]]
  }
}
