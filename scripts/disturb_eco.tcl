# Bad stepping B database for the ECO change self-test
read_db $::env(STEPPING_A_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Find the first placed instance of a master
proc first_instance {pattern} {
  global block
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]] && [$inst isPlaced]} { return $inst }
  }
  error "no placed instance of $pattern"
}

switch $::env(DISTURB) {
  register {
    set inst [first_instance sg13g2_sdfrbpq_1]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 480}] $y
    puts "moved register [$inst getName] by 0.48 um"
  }
  sram {
    set inst [first_instance RM_IHPSG13_*]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 4200}]
    $inst setPlacementStatus FIRM
    puts "moved SRAM [$inst getName] by 4.2 um"
  }
  resize {
    set inst [first_instance sg13g2_sdfrbpq_1]
    $inst swapMaster [$db findMaster sg13g2_sdfrbpq_2]
    puts "resized register [$inst getName] to sg13g2_sdfrbpq_2"
  }
  master {
    # Replace the flop by a latch under its own name, because swapMaster refuses masters with other pins
    set inst [first_instance sg13g2_sdfrbpq_1]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dlhq_1] $name]
    $latch setOrient $orient
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    puts "replaced register $name by a sg13g2_dlhq_1"
  }
  default {
    # Add unplaced buffers up to the given share of the instances without fill
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER" || [string match *_fill_* [$master getName]]} continue
      incr count
    }
    set added [expr {int(ceil($::env(DISTURB) / 100.0 * $count))}]
    set buffer [$db findMaster sg13g2_buf_1]
    for {set index 1} {$index <= $added} {incr index} {
      odb::dbInst_create $block $buffer "eco_selftest_$index"
    }
    puts "added $added sg13g2_buf_1 cells, $::env(DISTURB)% of $count instances"
  }
}
write_db $::env(DISTURB_DB)
