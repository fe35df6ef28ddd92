# Hold buffer share
set database $::env(HOLD_DB)
set limit_pct 10.0

proc finish {verdict message} {
  puts "HOLD SHARE $verdict: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {![file exists $database]} { finish FAIL "no database $database, so hold repair has not run yet" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { finish FAIL "$database holds no block" }
puts "hold share: read $database"

# Sum standard-cell area and the cells that hold repair inserted
# repair_timing names its hold buffers hold<N>. Delay cells under any other name are counted with them,
# because nothing but hold fixes uses them.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_named 0
set delay_other 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  if {[string match *fill* $name] || [string match *decap* $name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set named [string match hold* [$inst getName]]
  set delay [string match sg13g2_dlygate* $name]
  if {!$named && !$delay} continue
  if {$named} { incr hold_named } else { incr delay_other }
  set hold_area [expr {$hold_area + $area}]
  dict incr hold_masters $name
}
if {$cell_count == 0} { finish FAIL "$database holds no standard cell" }
puts [format "hold share: %d standard cells, %.1f um2 (macros, fill and decap left out)" $cell_count $cell_area]

# Report and judge
set hold_count [expr {$hold_named + $delay_other}]
dict for {name count} $hold_masters { puts [format "hold share: %-24s %6d" $name $count] }
puts "hold share: $hold_named cells named hold*, $delay_other other delay cells"
if {$hold_count == 0} { finish FAIL "no hold buffer found in $database, so hold repair did not run or named its cells otherwise" }
set share [expr {100.0 * $hold_area / $cell_area}]
set summary [format "%d hold buffers, %.1f um2, %.2f%% of standard-cell area (limit %.0f%%)" $hold_count $hold_area $share $limit_pct]
if {$share > $limit_pct} { finish FAIL $summary }
finish PASS $summary
