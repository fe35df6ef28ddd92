# Bad placed database for the CI checks' self-test
source $::env(FLOW_DIR)/setup.tcl
read_db $build/placed.odb
set moved [lindex [find_macros *u_period*] 0]

# Move one SRAM onto its neighbour, or take its array supply off the grid
switch $::env(BREAK) {
  overlap {
    set target [lindex [find_macros *u_tolerance*] 0]
    $moved setPlacementStatus PLACED
    $moved setLocation [[$target getBBox] xMin] [[$target getBBox] yMin]
    $moved setPlacementStatus FIRM
    puts "moved [$moved getName] onto [$target getName]"
  }
  supply {
    [$moved findITerm VDDARRAY!] disconnect
    puts "disconnected [$moved getName]/VDDARRAY!"
  }
}
write_db $::env(CHECK_DB)
