# Parasitics of a saved stage at three corners
source $::env(BLOCK_DIR)/settings.tcl
set_thread_count $threads
read_db $::env(EXTRACT_DB)

# Extract once, then scale the capacitance for each corner as sign-off does
# adjust_rc scales the extracted values, not the last adjusted ones, so each corner gets its own factor.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
foreach {corner scale} {typ 1.0 slow 1.12 fast 0.88} {
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $::env(EXTRACT_PREFIX)_$corner.spef
  puts "wrote $::env(EXTRACT_PREFIX)_$corner.spef"
}
