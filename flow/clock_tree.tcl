# Clock tree settings and procedures of mta

# Tree settings
# A gate's registers are split where they lie farther apart than the span, or at a gap wider than the gap setting.
set gate_cluster_span 400.0
set gate_cluster_gap 100.0
set gate_cluster_least 4
set trunk_tap_registers 320
set trunk_repeater_span 600.0
set tap_stages 3
set tap_share_least 0.40
set trunk_buffer sg13g2_buf_16
set clock_buffer sg13g2_buf_8
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set tree_root_buffer sg13g2_buf_8
set leaf_buffer sg13g2_buf_2
set sized_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_node_slew 0.18
set sram_clock_slew 0.15
set tap_chains {
  {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16}
  {sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}
  {sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  {sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8}
  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8}
  {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
  {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_4}
  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4}
  {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4}
  {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2}
}
set port_skew_target 0.3
set sram_clock_lead 0.05
set port_register_reach 200.0
set untimed_ports [concat $asynchronous_ports scan_en test_mode]

# Find clock gates, sinks and centers
proc is_clock_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}
proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] { if {[is_clock_gate $inst]} { lappend gates $inst } }
  return $gates
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc sink_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend points [list {*}[center [$iterm getInst]] $iterm]
  }
  return $points
}
proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Count the sinks of a net
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
  return $count
}

# Tell registers from clock gates and macros
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && ![is_clock_gate $inst]}]
}

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}

# Drive sinks through a new clock buffer placed at a point
proc buffer_sinks {net sinks x y name} {
  global block clock_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
  set below [odb::dbNet_create $block "${name}_net"]
  $below setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $below
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $below
  return $below
}

# Size the leaf buffers, the taps and the buffers laid by script for their load
# Each takes the smallest size whose slew at its loads, at the slow corner, meets the node target.
# Deeper buffers go first, since a buffer's load holds the inputs below it, and a second pass
# takes in the slower input slews that the first pass gave. The trunk keeps its size for its long wires.
# The tree builder, given a list, took its largest buffer for nearly every node (run 24). Its inner
# nodes keep that size, because with every node at the smallest size the taps' delays spread further
# than their chains could make up.
proc buffer_depth {inst} {
  set depth 0
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && [set driver [net_driver $net]] ne "NULL"} {
    incr depth
    set above [$driver getInst]
    set input [expr {[is_clock_gate $above] ? "CLK" : "A"}]
    set net [[$above findITerm $input] getNet]
  }
  return $depth
}
proc load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
# An SRAM clock pin takes a tighter target, because its wire-bound slew grows less from the typical to
# the slow corner than a leaf's: at 180 ps at the slow corner an SRAM pin reached 150 ps typical (run 24).
proc node_slew {inst} {
  global clock_node_slew sram_clock_slew
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { return $sram_clock_slew }
  }
  return $clock_node_slew
}
# Give an SRAM clock pin a buffer of its own beside the macro
# Sizing up a driver that shares its net with an SRAM pin would move the registers on that net too, which
# put three port registers of run 24 (trial 16) over their target. The SRAM pin has the lead to spare.
set sram_split_count 0
proc buffer_sram_pin {iterm} {
  global dbu clock_buffer sram_split_count sized_buffers sram_clock_slew
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set height [[[ord::get_db] findMaster $clock_buffer] getHeight]
  set macro_box [[$iterm getInst] getBBox]
  set middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  set buffer_y [expr {$y > $middle ? [$macro_box yMax] + 5 * $dbu : [$macro_box yMin] - 5 * $dbu - $height}]
  set below [buffer_sinks [$iterm getNet] [list $iterm] $x $buffer_y "sram_clock_split_[incr sram_split_count]"]
  set buffer [[net_driver $below] getInst]
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach master $sized_buffers {
    replace_cell [$buffer getName] $master
    sta::worst_slack_cmd max
    if {[load_slew $buffer] <= $sram_clock_slew} break
  }
  return $buffer
}
proc size_buffers {insts from_smallest} {
  global sized_buffers
  set ordered [lsort -integer -decreasing -index 0 [lmap inst $insts { list [buffer_depth $inst] $inst }]]
  set changed 0
  foreach pass {1 2} {
    foreach item $ordered {
      set inst [lindex $item 1]
      set before [[$inst getMaster] getName]
      set index [expr {$from_smallest ? 0 : max(0, [lsearch $sized_buffers $before])}]
      set target [node_slew $inst]
      if {!$from_smallest && [load_slew $inst] <= $target} continue
      if {!$from_smallest} {
        set sram_pins {}
        set others 0
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
          if {[$iterm isOutputSignal]} continue
          if {[[[$iterm getInst] getMaster] isBlock]} { lappend sram_pins $iterm } else { incr others }
        }
        if {[llength $sram_pins] && $others} {
          foreach iterm $sram_pins { buffer_sram_pin $iterm }
          incr changed
          set target [node_slew $inst]
          if {[load_slew $inst] <= $target} continue
        }
      }
      foreach master [lrange $sized_buffers $index end] {
        replace_cell [$inst getName] $master
        if {[load_slew $inst] <= $target} break
      }
      if {[[$inst getMaster] getName] ne $before} { incr changed }
    }
  }
  return $changed
}

# Find the clock buffers below the trunk
proc clock_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clock_trunk_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend found $inst }
  }
  return $found
}

# Find the registers on port paths of the main clock
proc is_untimed {name} {
  global untimed_ports
  foreach pattern $untimed_ports { if {[string match $pattern $name]} { return 1 } }
  return [expr {[llength [get_clocks -quiet [list $name]]] > 0}]
}
proc add_port_register {pin} {
  global port_registers
  if {[$pin instance] eq "NULL"} return
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst ne "NULL" && [is_register $inst]} { dict set port_registers [$inst getName] 1 }
}
proc find_port_registers {} {
  global port_registers
  set port_registers [dict create]
  set timed_inputs {}
  set timed_outputs {}
  foreach port [all_inputs] { if {![is_untimed [get_full_name $port]]} { lappend timed_inputs $port } }
  foreach port [all_outputs] { if {![is_untimed [get_full_name $port]]} { lappend timed_outputs $port } }
  foreach path [find_timing_paths -from $timed_inputs -group_path_count 100000 -endpoint_path_count 1] {
    add_port_register [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to $timed_outputs -group_path_count 100000 -endpoint_path_count 100] {
    add_port_register [get_property $path startpoint]
  }
}

# Report clock arrival at the registers
proc report_arrival {} {
  global port_registers port_skew_target
  lassign [::clock_arrival::measure clk_core] name pins means
  set times {}
  set ports {}
  dict for {pin corners} $pins {
    set time [expr {[dict get $corners slow] * 1e9}]
    lappend times $time
    set register [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $port_registers $register]} { lappend ports [list $time $register] }
  }
  set mean [expr {[dict get $means slow] * 1e9}]
  puts [format "clk_core arrival at the slow corner: %d registers, min %.3f mean %.3f max %.3f ns" \
    [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  set worst 0.0
  set over 0
  foreach item $ports {
    lassign $item time register
    set offset [expr {abs($time - $mean)}]
    if {$offset > $port_skew_target} {
      incr over
      puts [format "  port register %s at %.3f ns" $register $time]
    }
    set worst [expr {max($worst, $offset)}]
  }
  puts [format "port registers: %d, worst %.3f ns from the mean, %d over %.2f ns" [llength $ports] $worst $over $port_skew_target]
}
