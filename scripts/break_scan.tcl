# Bad scan chains for the flush self-test
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# List a chain's flops from scan_out back to scan_in
proc chain_flops {index} {
  global block
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  while {1} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} break
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "chain $index: net [$net getName] has no driver" }
    set master [[$driver getMaster] getName]
    if {[$driver findITerm SCD] ne "NULL"} {
      lappend flops $driver
      set net [[$driver findITerm SCD] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "chain $index: unexpected $master [$driver getName] on the chain"
    }
    if {$net eq "NULL"} { error "chain $index: open scan input" }
  }
  return $flops
}

# Skip one flop of chain 3, so that it is one flop short
set flops [chain_flops 3]
set target [lindex $flops 300]
set skipped [lindex $flops 301]
[$target findITerm SCD] connect [[$skipped findITerm SCD] getNet]
puts "chain 3: [$target getName] now skips [$skipped getName], [expr {[llength $flops] - 1}] flops left"

# Cut chain 9 at one flop
set flops [chain_flops 9]
set target [lindex $flops 300]
[$target findITerm SCD] disconnect
puts "chain 9: cut at [$target getName], [expr {[llength $flops] - 300}] flops from scan_in"

write_db $::env(BREAK_DB)
