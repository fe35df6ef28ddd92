# Cell count per unit
yosys -import
source $::env(BLOCK_DIR)/settings.tcl

set files $::env(RTL_FILES)
set report [open $::env(BUILD_DIR)/unit_cells.txt w]
set stdcell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {}
foreach cell $dont_use_cells { lappend dont_use -dont_use $cell }

# Synthesize each unit alone, mapped as the flow maps it but without buffers
set units {can_rx can_merge pdu_input event_arbiter deadline_scan time_base id_map timing_unit route_correlator event_buffer config_ring core_station mta}
foreach unit $units {
  design -reset
  read_liberty -lib $stdcell_lib
  foreach master $macro_masters {
    set view $platform_dir/lib/${master}_slow_1p08V_125C.lib
    if {![file exists $view]} { set view $sram_dir/lib/${master}_slow_1p08V_125C.lib }
    read_liberty -lib $view
  }
  read_slang -D SYNTHESIS --ignore-assertions --top $unit {*}$files
  synth -flatten -top $unit -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
  techmap -map $platform_dir/cells_latch.v
  dfflibmap -liberty $stdcell_lib {*}$dont_use
  opt
  abc -liberty $stdcell_lib {*}$dont_use -D $clock_period_ps
  opt_clean -purge
  tee -q -o $::env(BUILD_DIR)/unit_$unit.txt stat -liberty $stdcell_lib

  # Report cells, flops and area
  set handle [open $::env(BUILD_DIR)/unit_$unit.txt]
  set text [read $handle]
  close $handle
  regexp {(\d+)\s+\S+\s+cells\n} $text -> cells
  set flops 0
  foreach {match count} [regexp -all -inline {(\d+)\s+\S+\s+sg13g2_dfrbpq_1} $text] { incr flops $count }
  regexp {Chip area for module '\\?[^']*': ([0-9.]+)} $text -> area
  puts $report [format "%-18s %7d cells %6d flops %10.0f um2" $unit $cells $flops $area]
}
close $report
