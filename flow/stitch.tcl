# Scan chains of mta
# Chains 0 to 14 take the clk_core flops and chain 15 the clk_ring flops, each domain cut by location.

set scan_domains {clk_core {0 14} clk_ring {15 15}}
set block [ord::get_db_block]

# Collect scan flops by clock
set flop_domain [dict create]
foreach {clock range} $scan_domains {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[dict exists $flop_domain $inst]} { error "[$inst getName] is clocked by two domains" }
    dict set flop_domain $inst $clock
  }
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $flop_domain $inst]} { error "[$inst getName] has no scan clock" }
}

# Find the first stage of each synchronizer
# It is named so in the synchronizer wrapper, or its D comes from an asynchronous port, from a flop of the other clock,
# or is a constant behind a reset port.
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] } }
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} continue
    set inst [$other getInst]

    # Look through repair buffers
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [driver_of [$inst findITerm A]] }
    return [list pin $other]
  }
  return {}
}
proc is_first_stage {inst} {
  global flop_domain synchronizer_first_stages
  foreach pattern $synchronizer_first_stages { if {[string match $pattern [$inst getName]]} { return 1 } }
  global asynchronous_ports
  lassign [driver_of [$inst findITerm D]] kind driver
  if {$kind eq "port"} {
    foreach pattern $asynchronous_ports { if {[string match $pattern $driver]} { return 1 } }
    return 0
  }
  if {$kind ne "pin"} { return 0 }
  set source [$driver getInst]
  if {[dict exists $flop_domain $source] && [dict get $flop_domain $source] ne [dict get $flop_domain $inst]} { return 1 }
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    lassign [driver_of [$inst findITerm RESET_B]] reset_kind reset_driver
    if {$reset_kind eq "port"} { return 1 }
  }
  return 0
}

# Find whether a flop's clock comes from a clock port, through buffers only
proc is_free_running {inst} {
  return [expr {[lindex [driver_of [$inst findITerm CLK]] 0] eq "port"}]
}

# Order flops in a serpentine over horizontal bands
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] { lappend ordered $item }
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered { lindex $item 2 }]
}

# Connect one pin to a net, creating the net if needed
proc net_of_output {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Take a scan output port off its tie cell
proc free_output {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set band_height 40.0
set dbu [$block getDbUnitsPerMicron]
set chain_lengths {}
set first_stages 0

foreach {clock range} $scan_domains {
  lassign $range first last
  set chain_count [expr {$last - $first + 1}]
  set insts [dict keys [dict filter $flop_domain value $clock]]
  set ordered [serpentine $insts [expr {int($band_height * $dbu)}]]
  set total [llength $ordered]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set index [expr {$first + $chain}]
    set from [expr {$chain * $total / $chain_count}]
    set to [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lrange $ordered $from $to]

    # End the chain on a free-running flop that is no synchronizer's first stage
    # Both ends are port registers in functional mode, and a gated flop there missed the port skew budget.
    set tail [llength $members]
    while {[incr tail -1] >= 0 && ([is_first_stage [lindex $members $tail]] || ![is_free_running [lindex $members $tail]])} {}
    if {$tail < 0} { error "chain $index has no free-running flop to end on" }
    set moved [lindex $members $tail]
    set members [lreplace $members $tail $tail]
    lappend members $moved

    # Start the chain on a free-running flop
    set head 0
    while {$head < [llength $members] - 1 && ![is_free_running [lindex $members $head]]} { incr head }
    if {$head == [llength $members] - 1} { error "chain $index has no free-running flop to start on" }
    set moved [lindex $members $head]
    set members [linsert [lreplace $members $head $head] 0 $moved]

    # Stitch from scan_in through the flops to scan_out
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $members {
      if {[is_first_stage $inst]} { incr first_stages }
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $scan_enable
      set previous [net_of_output [$inst findITerm Q] "scan_chain_${index}_[$inst getId]"]
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    free_output $out
    $out connect $previous
    lappend chain_lengths $index $clock [llength $members]
  }
}

# Report chains
foreach {index clock length} $chain_lengths {
  puts [format "scan chain %2d  %-8s  %5d flops" $index $clock $length]
}
puts "synchronizer first stages on chains: $first_stages"

# Record the chains
set handle [open $build/scan_chains.txt w]
foreach {index clock length} $chain_lengths { puts $handle "$index $clock $length" }
close $handle
