# Database with added delay cells for the hold share self-test
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set dbu [$block getDbUnitsPerMicron]

# Add unplaced delay cells named as hold repair names them, up to the given share of standard-cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock] || [$cell getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
}
set delay_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set count [expr {int(ceil($::env(HOLD_SHARE_PCT) / (100.0 - $::env(HOLD_SHARE_PCT)) * $cell_area / $delay_area))}]
for {set index 1} {$index <= $count} {incr index} {
  odb::dbInst_create $block $master "hold_selftest_$index"
}
puts "added $count [$master getName] cells for $::env(HOLD_SHARE_PCT)% of the standard-cell area"
write_db $::env(HOLD_BAD_DB)
