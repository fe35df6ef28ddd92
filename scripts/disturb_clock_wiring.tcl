# Disturbed copies of a database's clock wiring
read_db $::env(CLOCK_WIRING_DB)
set block [ord::get_db_block]

# Pick the clock net with the most sinks that has a wire
set chosen ""
set most 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  set sinks [llength [$net getITerms]]
  if {$sinks > $most} {
    set most $sinks
    set chosen $net
  }
}
if {$chosen eq ""} { error "no routed clock net" }

# Apply the disturbance
switch $::env(DISTURB) {
  wire {
    odb::dbWire_destroy [$chosen getWire]
    puts "removed the wire of [$chosen getName]"
  }
  pin {
    set other ""
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK" && $net ne $chosen && [$net getWire] ne "NULL"} {
        set other $net
        break
      }
    }
    foreach iterm [$chosen getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $other
      puts "moved [[$iterm getInst] getName] from [$chosen getName] to [$other getName]"
      break
    }
  }
  default { error "unknown disturbance $::env(DISTURB)" }
}
write_db $::env(DISTURB_DB)
puts "wrote $::env(DISTURB_DB)"
